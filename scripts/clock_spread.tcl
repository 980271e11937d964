proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [setting FLOW_HOME] platforms asap7]
set corner [setting SPREAD_CORNER]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set sdc [readable [file join $root constraints lathe_gsu_func.sdc]]
set bank_netlist [readable [setting BANK_FINAL_NETLIST]]
set top_netlist [readable [setting GSU_FINAL_NETLIST]]
set bank_spef [readable [file join [setting BANK_PARASITICS] $corner.spef]]
set top_spef [readable [file join [setting GSU_PARASITICS] $corner.spef]]
set reports [setting SPREAD_REPORTS]
file mkdir $reports
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# libraries of the corner
set folder [file join $platform lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [readable [file join $folder asap7sc7p5t_[format $group $vt $corner]]]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $folder $macro.lib]]
}

# both levels, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
link_design lathe_gsu
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {[llength $cell] == 0 || [get_property $cell ref_name] ne "lathe_bank"
      || [llength [get_cells -quiet $bank/*]] == 0} {
    error "$bank is not linked to the netlist of lathe_bank"
  }
}

# The bank's SPEF goes after the top's, which would else replace the port nets.
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# midway between early and late arrival of the rising clk edge
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc in_bank {name} {
  regexp {^u_bank[0-7]/} $name
}

proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"]
  if {[llength $pins] != 1} {
    return {}
  }
  return $pins
}

# registers of clk, without memories and clock gates
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]] > 0} {
    continue
  }
  dict set registers [get_full_name $pin] $pin
}
if {[dict size $registers] == 0} {
  error "clk reaches no register"
}

proc summary {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# each bank against the top's registers that talk to it
set rows {}
set all_bank {}
set all_top {}
foreach bank $banks {
  set inside {}
  dict for {name pin} $registers {
    if {[string match $bank/* $name]} {
      lappend inside [arrival $pin]
    }
  }

  set talking {}
  # sta crashes on is_clock of a hierarchical pin, so clk is left out by name
  set inputs [get_pins -quiet $bank/* -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet $bank/* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "$bank has no data pins"
  }
  foreach start [get_fanin -flat -startpoints_only -to $inputs] {
    if {[sta::object_type $start] ne "Pin"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] == 0 || [in_bank [get_full_name $cell]]} {
      continue
    }
    set pin [clock_pin $cell]
    if {$pin ne "" && [dict exists $registers [get_full_name $pin]]} {
      dict set talking [get_full_name $pin] $pin
    }
  }
  foreach end [get_fanout -flat -endpoints_only -from $outputs] {
    if {[sta::object_type $end] ne "Pin"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] == 0 || [in_bank [get_full_name $cell]]} {
      continue
    }
    set pin [clock_pin $cell]
    if {$pin ne "" && [dict exists $registers [get_full_name $pin]]} {
      dict set talking [get_full_name $pin] $pin
    }
  }
  set top {}
  dict for {name pin} $talking {
    lappend top [arrival $pin]
  }
  if {[llength $inside] == 0 || [llength $top] == 0} {
    error "$bank: [llength $inside] bank registers and [llength $top] top registers on clk"
  }

  lassign [summary $inside] bank_count bank_mean bank_min bank_max
  lassign [summary $top] top_count top_mean top_min top_max
  lappend rows [list $bank $bank_count $bank_mean $bank_min $bank_max $top_count $top_mean $top_min $top_max \
    [expr {$bank_mean - $top_mean}]]
  lappend all_bank {*}$inside
  lappend all_top {*}$top
}

# table
set lines {}
lappend lines "clock arrival of clk at $corner, func mode, ps (midway between early and late)"
lappend lines [format "%-8s %6s %8s %8s %8s %6s %8s %8s %8s %8s" \
  bank regs mean earliest latest regs mean earliest latest difference]
lappend lines [format "%-8s %33s %35s" "" "bank registers" "top registers at the bank"]
foreach row $rows {
  lappend lines [format "%-8s %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %+8.1f" {*}$row]
}
lassign [summary $all_bank] bank_count bank_mean bank_min bank_max
lassign [summary $all_top] top_count top_mean top_min top_max
lappend lines [format "%-8s %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %+8.1f" all \
  $bank_count $bank_mean $bank_min $bank_max $top_count $top_mean $top_min $top_max [expr {$bank_mean - $top_mean}]]
set differences [lmap row $rows {lindex $row end}]
lappend lines [format "difference over the banks: mean %+.1f, least %+.1f, most %+.1f" \
  [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
  [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]

set file [open [file join $reports clock_spread_$corner.txt] w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
