source [file join [file dirname [info script]] settings.tcl]
set stage cts

read_db [file join $build place.odb]
source [file join $common libraries.tcl]
source [file join $platform setRC.tcl]
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at about 51 ohm/um, nearly three times M5's, and the
# tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a buffer at each data input that meets logic
# Sign-off wants a buffer between a port and any gate behind it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set logic 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] && ![get_property $cell is_buffer] && ![get_property $cell is_macro]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  puts "cts: buffer at [get_full_name $port]"
}
detailed_placement

# tree
# LVT buffers of x8 and up keep the insertion delay under 200 ps at SS. The tree builder
# gives each SRAM a leaf buffer of its own beside the register leaves, so the SRAMs
# stay on the register tree.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L

# port budgets against the built tree
set ::clock_tree_built 1
source [file join $common constraints.tcl]
estimate_parasitics -placement

# setup, then hold at the fast corner
# Hold is repaired with scan_en free, so that the shift paths from QN to SI are
# padded too. The SRAM inputs need about 50 ps of hold.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement

source [file join $common checks.tcl]
source [file join $common report.tcl]
source [file join $common report_clock.tcl]

write_db [file join $build cts.odb]
write_def [file join $build cts.def]

if {$worst_slack < $wns_limit} {
  error [format "setup slack %.1f ps is below %.1f ps" $worst_slack $wns_limit]
}
