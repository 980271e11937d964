source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank_clock.tcl]
set stage droute

read_db [file join $build cts.odb]
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $::env(LAYOUT_HOOKS) route.tcl]

# The top routes over the banks on M7 alone. Where a bank's abstract leaves a layer
# below M7 open, a blockage over the bank closes it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $bank_master} {
    continue
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer_name &&
          [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
          [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
        set covered 1
      }
    }
    if {!$covered} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts "route: blockage on $layer_name over [$inst getName]"
    }
  }
}

# global route
global_route -congestion_report_file [file join $reports ${stage}_congestion.rpt]

# repair on global routes
# The estimates leave out nets under case analysis, so scan_en is freed for the repair
# of slew and load, which then reaches its tree too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired with scan_en free, so that the shift paths are padded too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_global_route {*}$hold_repair_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route

# detailed route, M2 to M7
# M1 stays with the cells: a router jog on M1 between two vias of one pin widens the
# pin around the cell's V0 and breaks V0.M1.AUX.3.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file join $reports ${stage}_drc.rpt] -verbose 1

# banks and hold on extracted wires
# Detailed routing takes more hold slack from shift paths whose clocks part early in
# the tree than a margin on global routes covers. The banks' clock
# buffers and this repair's hold buffers are routed in incremental passes, up to three,
# and the banks are measured again after each, since new nets have no wires until then.
# The constraints are read again on the extracted wires, so that the ports are timed
# from the same register as at sign-off.
set tree_paths [clock_tree_paths]
for {set pass 1} {$pass <= 3} {incr pass} {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef [file join $build route.spef]
  foreach corner $corners {
    read_spef -corner $corner [file join $build route.spef]
  }
  source [file join $common constraints.tcl]
  global_route -start_incremental
  set changes 0
  foreach bank $banks {
    lassign [delay_bank_clock $bank [talking_registers $bank] $tree_paths 0.0 {}] removed added off
    puts [format "route: pass %d, %s loses %d and gets %d clock buffers, %+.1f ps off its aim" \
      $pass $bank $removed $added $off]
    incr changes [expr {$removed + $added}]
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin_extracted {*}$hold_repair_options
  detailed_placement
  global_route -end_incremental
  set_case_analysis 0 [get_ports scan_en]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [file join $reports ${stage}_drc.rpt] -verbose 1
  if {$changes == 0} {
    break
  }
}

# fill every row
# Decap cells placed after routing can break spacing to the wires, so the router's
# check below runs on the filled layout.
set fillers {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# router and antenna checks
drt::check_drc -output_file [file join $reports ${stage}_drc.rpt]
set file [open [file join $reports ${stage}_drc.rpt]]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file [file join $reports ${stage}_antenna.rpt]]

# Extraction drops the router's patches, so the layout is written first. The routing
# stage (route.tcl) then repairs hold on the extraction of this DEF.
write_db [file join $build droute.odb]
write_def [file join $build droute.def]

# timing on extracted wires, read for each corner
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build droute_router.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build droute_router.spef]
}
source [file join $common report.tcl]
source [file join $common report_clock.tcl]
set summary [open [file join $reports ${stage}_summary.txt] a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary

if {$router_violations > 0} {
  puts "warning: the router left $router_violations violations, listed in ${stage}_drc.rpt"
}
foreach key [array names hold_slack] {
  if {$hold_slack($key) < 0} {
    puts [format "warning: hold slack %.1f ps in %s" $hold_slack($key) $key]
  }
}
if {$worst_slack < $wns_limit} {
  error [format "setup slack %.1f ps is below %.1f ps" $worst_slack $wns_limit]
}
