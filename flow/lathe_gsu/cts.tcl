source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank_clock.tcl]
set stage cts

read_db [file join $build place.odb]
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
source [file join $platform setRC.tcl]
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $::env(LAYOUT_HOOKS) cts.tcl]

# The platform prices clock wires at about 51 ohm/um, nearly three times M5's, and the
# trees are routed on M4 to M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a buffer at each data input that drives more than buffers
# Sign-off counts a register or a bank at a port as logic too (ring_rst_n into its
# synchronizer, scan_in[1] straight into a bank).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set logic 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_buffer]} {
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
  incr port_buffers
}
puts "cts: $port_buffers port buffers"
# Setup repair takes out buffers that gain no time, which left ring_rst_n bare.
if {$port_buffers > 0} {
  set_dont_touch [get_cells port_buffer*]
}

# scan enable tree
# The buffers that placement left on scan_en grew as chains, twenty deep. They go, and the
# loads are split in halves by place until each part is small enough for one buffer,
# level by level up to the port.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $found
}

proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# remove_buffers with no names would strip every buffer of the design
set scan_net [[$block findBTerm scan_en] getNet]
set old_buffers [tree_buffers $scan_net]
if {[llength $old_buffers] > 0} {
  remove_buffers {*}$old_buffers
}
set level 0
foreach {size cell} {24 BUFx4_ASAP7_75t_R 8 BUFx8_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 8 BUFx16f_ASAP7_75t_R} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$scan_net getName]] -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [$box xCenter] [$box yCenter]]
  }
  if {[llength $loads] <= 1} {
    break
  }
  set parts [split_loads $loads $size]
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / double([llength $part] * $dbu)}]
    insert_buffer -buffer_cell $cell -load_pins [lmap load $part {lindex $load 0}] -location [list $x $y] \
      -buffer_name scan_enable_$level -net_name scan_enable_$level
  }
  puts "cts: scan_en level $level drives [llength $loads] loads from [llength $parts] $cell"
  incr level
}
detailed_placement

# Long wires of the tree get repeaters. The estimates leave out nets under case analysis,
# so scan_en is freed for the repair, and the smaller buffers are barred to keep the
# repeater chains short.
set_dont_touch [get_cells scan_enable_*]
unset_case_analysis [get_ports scan_en]
set small_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx5_*}
set_dont_use $small_buffers
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $small_buffers
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair takes out buffers that gain no time, and scan_en is constant in both
# modes, so the whole tree stays dont_touch.
set_dont_touch [get_cells [tree_buffers $scan_net]]
estimate_parasitics -placement

# trees of clk and ring_clk
# The tree's buffers and clock gates are SLVT, as in the bank, so that the top's tree
# and the banks' trees scale alike from FF to SS. With an LVT top over SLVT banks, a
# bank level with the top's registers at one corner was off at the other.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gates [get_lib_cells -quiet ICG*_ASAP7_75t_SL]
set other_gates [get_lib_cells -quiet {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}]
set tree_cells [concat [get_lib_cells $clock_buffers] [get_lib_cells $bank_clock_cells] $clock_gates]
unset_dont_use $tree_cells
set_dont_use $other_gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL

# port budgets against the built trees
set ::clock_tree_built 1
source [file join $common constraints.tcl]
estimate_parasitics -placement

# banks against the top's registers
# The tree builder reckons the banks' insertion delay short and ignores set_clock_latency
# on pins, so the banks come out late. Every branch of the tree that leads to no bank
# gets a buffer, one level at a time, until the latest bank is early enough, and each
# bank then gets buffers at its clk pin.
set tree_paths [clock_tree_paths]
set talking {}
foreach bank $banks {
  dict set talking $bank [talking_registers $bank]
}

set bank_nets {}
set bank_terms {}
foreach bank $banks {
  set term [[$block findInst $bank] findITerm clk]
  while {$term ne ""} {
    set net [$term getNet]
    dict set bank_nets [$net getName] $net
    dict set bank_terms [$term getInst] [[$term getMTerm] getName]
    set driver [$net getFirstOutput]
    set term {}
    if {$driver ne "NULL" && [get_property [get_cells [[$driver getInst] getName]] is_buffer]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set term $input
        }
      }
    }
  }
}

proc latest_bank {} {
  tcl::mathfunc::max {*}[lmap bank $::banks {bank_lateness $bank [dict get $::talking $bank] $::tree_paths}]
}

set shift_buffers {}
for {set level 0} {$level < 4} {incr level} {
  set latest [latest_bank]
  puts [format "cts: latest bank %+.1f ps against the top's registers" $latest]
  if {$latest <= $bank_clock_tolerance - $bank_clock_early} {
    break
  }
  set level_buffers {}
  foreach net [dict values $bank_nets] {
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [dict exists $bank_terms [$term getInst]]} {
        continue
      }
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lassign [$term getAvgXY] ok x y
      lappend level_buffers [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name tree_delay -net_name tree_delay]]
    }
  }
  estimate_parasitics -placement
  lappend shift_buffers {*}$level_buffers

  # a level that overshoots takes the size that lands nearest
  set best [list [expr {abs([latest_bank] + $bank_clock_early)}] BUFx12f_ASAP7_75t_SL]
  if {[latest_bank] < -$bank_clock_early - $bank_clock_tolerance} {
    foreach cell $bank_clock_cells {
      foreach name $level_buffers {
        replace_cell [get_cells $name] $cell
      }
      estimate_parasitics -placement
      set next [expr {abs([latest_bank] + $bank_clock_early)}]
      if {$next < [lindex $best 0]} {
        set best [list $next $cell]
      }
    }
    foreach name $level_buffers {
      replace_cell [get_cells $name] [lindex $best 1]
    }
    estimate_parasitics -placement
  }
}
puts [format "cts: %d buffers delay the branches without banks, latest bank %+.1f ps" \
  [llength $shift_buffers] [latest_bank]]
if {[llength $shift_buffers] > 0} {
  set_dont_touch [get_cells $shift_buffers]
}

foreach bank $banks {
  lassign [delay_bank_clock $bank [dict get $talking $bank] $tree_paths -$bank_clock_early {estimate_parasitics -placement}] \
    removed added off
  puts [format "cts: %s gets %d clock buffers, %+.1f ps off its aim" $bank $added $off]
}

set_dont_use $tree_cells
unset_dont_use $other_gates

# setup, then hold at the fast corner
# Hold is repaired with scan_en free, so that the shift paths from QN to SI are
# padded too.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_tree {*}$hold_repair_options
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
