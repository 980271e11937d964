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
# The buffers and the clock gates, which the tree builder sizes, are SLVT. Against LVT
# that takes about 20 ps off the insertion delay at SS, and SLVT is freed for the tree
# alone. The tree builder gives each SRAM a leaf buffer of its own beside the register
# leaves, so the SRAMs stay on the register tree. The tree builder's levels jump with
# the slew aim; with the root at the pin (below), 50 ps gave the earliest latest sink.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gates [get_lib_cells ICG*_ASAP7_75t_SL]
set other_gates [get_lib_cells {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}]
unset_dont_use [get_lib_cells $clock_buffers]
unset_dont_use $clock_gates
set_dont_use $other_gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL -max_slew 50

# root buffer at the clk pin
# The tree builder puts the root at the middle of its first level, and the port's
# driver then drives that wire alone. At the pin, the root's strong
# output drives it.
set clk_term [$block findBTerm clk]
set root_inst {}
foreach iterm [[$clk_term getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_inst [$iterm getInst]
  }
}
if {[llength $root_inst] != 1} {
  error "clk drives [llength $root_inst] cells, expected the tree's root alone"
}
set pin_box [[lindex [$clk_term getBPins] 0] getBBox]
set root_x [expr {max([$pin_box xMax], [$core xMin]) + 2 * [[$root_inst getMaster] getWidth]}]
set root_y [expr {[$pin_box yCenter] - [[$root_inst getMaster] getHeight] / 2}]
$root_inst setLocation $root_x $root_y
$root_inst setPlacementStatus PLACED
puts "cts: root [$root_inst getName] at the clk pin"

# leaf buffers
# BUFx12f in place of the tree builder's BUFx8 leaves, in the stage of the latest sinks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match {[BI][UC][FG]*} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_SL
  }
}
detailed_placement
estimate_parasitics -placement

# gates onto their leaf buffers
# Where the tree builder put a lone buffer behind a clock gate, the gate is upsized to
# drive that buffer's loads itself, since these branches were the latest by one stage.
# remove_buffers gets exactly one cell here: given none, it strips every buffer.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $loads]
  if {![get_property $buffer is_buffer]} {
    continue
  }
  set name [get_full_name $buffer]
  remove_buffers $buffer
  replace_cell $gate ICGx8DC_ASAP7_75t_SL
  puts "cts: [get_full_name $gate] drives the loads of $name"
}

# no lone buffer ahead of a clock gate
# A tree buffer that drives one clock gate alone adds a stage to that gate's branch;
# the gate takes its input.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && lib_pin_name == CLK"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $driver]
  if {![get_property $buffer is_buffer] ||
      [llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]] != 1} {
    continue
  }
  set name [get_full_name $buffer]
  remove_buffers $buffer
  puts "cts: [get_full_name $gate] takes the input of $name"
}

# srams one level up the tree
# Each SRAM's own leaf buffer is moved from its parent's net to the net that feeds the
# parent, whose driver is upsized for the extra load. The SRAMs then clock about level
# with the registers that write them, and not 25 ps behind, because their inputs need
# 50 ps of hold. Their read paths gain as much.
foreach macro [get_cells -hierarchical -filter "is_memory"] {
  set clock_pin [get_pins -of_objects $macro -filter "is_register_clock"]
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  if {![get_property $leaf is_buffer]} {
    continue
  }
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]]
  if {![get_property $parent is_buffer]} {
    continue
  }
  set trunk_net [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == input"]]
  set trunk [get_cells -of_objects [get_pins -of_objects $trunk_net -filter "direction == output"]]
  set iterm [$block findITerm [get_full_name $leaf_input]]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name $trunk_net]]
  replace_cell $trunk BUFx16f_ASAP7_75t_SL
  puts "cts: [get_full_name $leaf] moved onto [get_full_name $trunk_net]"
}

set_dont_use [get_lib_cells $clock_buffers]
set_dont_use $clock_gates
unset_dont_use $other_gates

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
