source [file join [file dirname [info script]] settings.tcl]
set stage droute

read_db [file join $build cts.odb]
source [file join $common libraries.tcl]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
global_route -congestion_report_file [file join $reports ${stage}_congestion.rpt]
estimate_parasitics -global_routing

# repair on global routes
# The finish of setup repair is left out. It sizes every cell for area once all ends
# meet, and takes the slack the tree left down to about the margin. Hold is repaired with scan_en free, so that the shift paths are padded
# too. Its margin covers what detailed routing takes, since the routed bank is not
# repaired.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route

# detailed route, M2 to M6
# M1 stays with the cells: a router jog on M1 between two vias of one pin widens
# the pin around the cell's V0 and breaks V0.M1.AUX.3.
set route_layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route {*}$route_layers -output_drc [file join $reports ${stage}_drc.rpt] -verbose 1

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

# timing on extracted wires
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build droute_router.spef]
read_spef [file join $build droute_router.spef]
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
