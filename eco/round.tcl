source [file join [file dirname [info script]] inventory.tcl]
set stage eco

# The round's setup stage and its record. It opens the layout that the hold stage
# wrote (ECO_START), with both corners loaded and the router's own extraction,
# repairs setup at the slow corner up to the level's setup margin and any hold end
# that misses, and counts every change against the 820 MHz layout, whose figures
# eco/start.tcl wrote.
source [file join [file dirname [info script]] session.tcl]
source [file join $build eco_start.tcl]
source [file join $build eco_hold.tcl]
# a functional round's patch stage, where there was one
set patched [file exists [file join $build eco_patch.tcl]]
if {$patched} {
  source [file join $build eco_patch.tcl]
}

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build hold.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build hold.spef]
}
set slacks_before [eco_slacks $corners]
set setup_before [dict get $slacks_before setup $setup_corner]
set hold_before [eco_worst $slacks_before hold]
set setup_start [dict get $start_slacks setup $setup_corner]
puts [format "eco: after the hold stage, setup %.1f ps, hold %.1f ps; margin %.1f ps setup" \
  $setup_before $hold_before $eco_setup_margin]
set before [eco_inventory]
set frozen_names [eco_freeze]

# repair
# Only sizes, threshold swaps between the libraries loaded and buffers are allowed.
# The last-gasp steps would change the clock tree, which is frozen.
if {$setup_before < $eco_setup_margin || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer swap} -skip_last_gasp
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0 {*}$hold_repair_options
  set_case_analysis 0 [get_ports scan_en]
  eco_route_changes $before $route_layers [file join $reports ${stage}_drc.rpt] $fillers
} else {
  puts "eco: setup meets the round's margin and no hold end misses"
}

# instances touched since the 820 MHz layout, by both stages
set changes [eco_compare $start_inventory [eco_inventory]]
set touched [lsort -unique [concat {*}[dict values $changes]]]
set touched_pct [expr {100.0 * [llength $touched] / [dict size $start_inventory]}]
set file [open [file join $reports ${stage}_touched.txt] w]
foreach kind {added removed resized vt_swapped moved} {
  foreach name [dict get $changes $kind] {
    puts $file "$kind $name"
  }
}
close $file

# router and antenna checks
drt::check_drc -output_file [file join $reports ${stage}_drc.rpt]
set file [open [file join $reports ${stage}_drc.rpt]]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file [file join $reports ${stage}_antenna.rpt]]

write_db [file join $build route.odb]
write_def [file join $build final.def]
write_verilog -remove_cells [concat $fillers $tap_cell] [file join $build final.v]

# timing after the round, on the router's extraction; final.spef, which the views
# read, is extracted from final.def the way sign-off extracts (flow/common/extract.tcl)
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build round_router.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build round_router.spef]
}
set slacks_after [eco_slacks $corners]
set setup_after [dict get $slacks_after setup $setup_corner]
set hold_after [eco_worst $slacks_after hold]
source [file join $common report.tcl]
source [file join $common report_clock.tcl]

# round record, in the run record's tables
set level [[ord::get_db_block] getName]
set instances [dict size $start_inventory]
set summary [open [file join $reports ${stage}_round.txt] w]
puts $summary [format "%s at %s ps, setup margin %.1f ps, hold margin %.1f ps, touch share %.1f%% of %d instances" \
  $level $::env(CLK_PERIOD) $eco_setup_margin $eco_hold_margin $touch_limit_pct $instances]
puts $summary ""
if {$patched} {
  puts $summary [format "Patch stage: %d cells and %d registers added, %d compare points moved to them, %d cells that then drove nothing removed." \
    [dict get $patch_stage cells] [dict get $patch_stage registers] [dict get $patch_stage points] \
    [dict get $patch_stage removed]]
  foreach place [dict get $patch_stage register_places] {
    lassign $place register clock_net sink next distance
    puts $summary [format "Register %s on clock net %s beside %s, ahead of %s in its scan chain." \
      $register $clock_net $sink $next]
  }
  puts $summary ""
  set hold_parasitics "the flow's extraction of the patched layout"
} else {
  set hold_parasitics "sign-off's parasitics of the start"
}
puts $summary [format "Hold stage, %s alone on %s: worst hold %+.1f ps, %d ends under %.1f ps; %d cells added and %d resized, worst %+.1f ps as the repair left it (global routes for the changed nets)." \
  [dict get $hold_stage corner] $hold_parasitics [dict get $hold_stage worst_before] [dict get $hold_stage ends_before] \
  [dict get $hold_stage margin] [dict get $hold_stage added] [dict get $hold_stage resized] \
  [dict get $hold_stage worst_repaired]]
puts $summary ""
puts $summary ".. list-table::"
puts $summary "   :header-rows: 1"
puts $summary ""
puts $summary "   * - instances"
puts $summary "     - count"
puts $summary "     - of the level"
set added_label [expr {$patched ? "cells added" : "buffers added"}]
foreach {kind label} [list resized resized vt_swapped "threshold voltage swapped" added $added_label \
    removed removed moved moved] {
  set count [llength [dict get $changes $kind]]
  puts $summary "   * - $label"
  puts $summary "     - $count"
  puts $summary [format "     - %.2f%%" [expr {100.0 * $count / $instances}]]
}
# nets routed again by the round's stages; a stage that routed nothing wrote no list
set rerouted {}
foreach name {eco_patch eco_hold eco} {
  set path [file join $reports ${name}_rerouted.txt]
  if {[file exists $path]} {
    set file [open $path]
    lappend rerouted {*}[split [string trim [read $file]] \n]
    close $file
  }
}
set rerouted [lsort -unique [lsearch -all -inline -not -exact $rerouted {}]]
puts $summary "   * - touched, each once"
puts $summary "     - [llength $touched]"
puts $summary [format "     - %.2f%% (share %.1f%%)" $touched_pct $touch_limit_pct]
puts $summary ""
puts $summary ".. list-table::"
puts $summary "   :header-rows: 1"
puts $summary ""
puts $summary "   * - worst slack, router's extraction"
puts $summary "     - start"
puts $summary "     - after the hold stage"
puts $summary "     - after the round"
foreach check {setup hold} {
  foreach corner [dict keys [dict get $start_slacks $check]] {
    puts $summary "   * - $check at [string toupper $corner]"
    puts $summary [format "     - %+.1f ps" [dict get $start_slacks $check $corner]]
    puts $summary [format "     - %+.1f ps" [dict get $slacks_before $check $corner]]
    puts $summary [format "     - %+.1f ps" [dict get $slacks_after $check $corner]]
  }
}
puts $summary ""
set added_masters [lsort -unique [lmap name [dict get $changes added] {[[[ord::get_db_block] findInst $name] getMaster] getName}]]
puts $summary [format "SLVT share %.2f%% (%d of %d cells), router violations %d, antenna violations %d, %d nets routed again." \
  [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}] $slvt $cells $router_violations $antenna_violations [llength $rerouted]]
if {[llength $added_masters] > 0} {
  puts $summary "Cells added: [join $added_masters {, }]."
}
if {[llength $touched] == 0} {
  puts $summary "No instance was touched: the level meets its margins, and its layout is the start's."
}
close $summary
puts [format "eco: %d of %d instances touched (%.2f%%), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $touched] $instances $touched_pct $setup_start $setup_after \
  [eco_worst $start_slacks hold] $hold_after]

# round checks
eco_check_round [dict create touched $touched frozen $frozen_names touched_pct $touched_pct \
  touch_limit_pct $touch_limit_pct router_violations $router_violations \
  antenna_violations $antenna_violations setup $setup_after hold $hold_after \
  setup_before $setup_start setup_corner [string toupper $setup_corner] margin $eco_setup_margin \
  hold_before [dict get $hold_stage worst_before] hold_margin $eco_hold_margin]
