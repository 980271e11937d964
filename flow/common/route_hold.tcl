# hold at FF alone, on the extraction of the routed DEF
# With both corners loaded, the port budgets' reference register is picked once for
# both, where sign-off picks it at each corner alone; so this stage loads FF alone.
set stage route
# set by the level's script
foreach name {route_layers hold_margin shift_sdc hold_source} {
  if {![info exists $name]} {
    error "the level's script sets no $name"
  }
}
set hold_corner ff
set corners [list $hold_corner]
set spef [file join $build $hold_source.spef]

read_db [file join $build $hold_source.odb]
source [file join $common libraries.tcl]
if {[info exists bank_master]} {
  read_liberty -corner $hold_corner [file join $bank_views ${bank_master}_$hold_corner.lib]
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $::env(LAYOUT_HOOKS) route.tcl]
source [file join $root eco inventory.tcl]

set fillers {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}

# A mode's constraints are read between two readings of the parasitics, as sign-off
# reads them: the port budgets' reference register is then picked on them, and a load
# that the constraints set is timed with the wires again.
proc read_mode {mode} {
  set ::sdc [expr {$mode eq "func" ? $::func_sdc : $::shift_sdc}]
  read_spef -corner $::hold_corner $::spef
  uplevel #0 [list source [file join $::common constraints.tcl]]
  read_spef -corner $::hold_corner $::spef
}

# worst hold slack and the ends under the margin; in the functional mode scan_en is
# freed, so that the shift paths are counted there too
proc hold_ends {mode} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  set ends [llength [find_timing_paths -corner $::hold_corner -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::hold_margin]]
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::hold_corner] min]]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  return [list $ends $worst]
}

set func_sdc $sdc
set modes {func shift}
read_mode func
eco_check_annotation $spef

set before [eco_inventory]
set lines {}
set repaired 0
foreach mode $modes {
  read_mode $mode
  lassign [hold_ends $mode] ends worst
  lappend lines [format "%s before: worst hold %.1f ps at FF, %d ends under %.1f ps" $mode $worst $ends $hold_margin]
  puts "route: [lindex $lines end]"
  if {$ends == 0} {
    continue
  }
  if {!$repaired} {
    remove_fillers
    global_route -start_incremental
    set repaired 1
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  lassign [hold_ends $mode] ends worst
  lappend lines [format "%s repaired: worst hold %.1f ps at FF, %d ends under %.1f ps, before routing" \
    $mode $worst $ends $hold_margin]
  puts "route: [lindex $lines end]"
}

set changes [eco_compare $before [eco_inventory]]
set added [llength [dict get $changes added]]
set resized [expr {[llength [dict get $changes resized]] + [llength [dict get $changes vt_swapped]]}]
if {$repaired} {
  if {$added + $resized == 0} {
    error "hold ends miss the margin at FF and the repair found no change"
  }
  eco_route_changes $before $route_layers [file join $reports ${stage}_drc.rpt] $fillers
}
lappend lines "cells added $added, resized $resized"

# router and antenna checks on the filled layout
drt::check_drc -output_file [file join $reports ${stage}_drc.rpt]
set file [open [file join $reports ${stage}_drc.rpt]]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file [file join $reports ${stage}_antenna.rpt]]
lappend lines "router_violations $router_violations" "antenna_violations $antenna_violations"

write_db [file join $build route.odb]
write_def [file join $build final.def]
write_verilog -remove_cells [concat $fillers $tap_cell] [file join $build final.v]

set file [open [file join $reports ${stage}_hold.txt] w]
puts $file [join $lines "\n"]
close $file
if {$router_violations > 0} {
  puts "warning: the router left $router_violations violations, listed in ${stage}_drc.rpt"
}
