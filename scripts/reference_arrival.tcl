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
set corner [setting ARRIVAL_CORNER]
if {$corner ni {SS TT FF}} {
  error "corner $corner is not one of SS, TT, FF"
}
set sdc [readable [file join $root constraints lathe_gsu_func.sdc]]
# a revision's own constraints, read after the mode's
set extra_sdc {}
if {[info exists ::env(ARRIVAL_EXTRA_SDC)] && $::env(ARRIVAL_EXTRA_SDC) ne ""} {
  set extra_sdc [readable $::env(ARRIVAL_EXTRA_SDC)]
}
set netlist [readable [setting GSU_FINAL_NETLIST]]
set spef [readable [file join [setting GSU_PARASITICS] $corner.spef]]
set bank_lib [readable [file join [setting ARRIVAL_BANK_VIEWS] lathe_bank_[string tolower $corner].lib]]
# the constraints as sign-off resolved them, which name its reference registers
set effective [readable [setting ARRIVAL_EFFECTIVE_SDC]]
set report [setting ARRIVAL_REPORT]

# sign-off's reference register of each clock
set file [open $effective]
set text [read $file]
close $file
set references {}
foreach {all clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
foreach clock {clk ring_clk} {
  if {![dict exists $references $clock]} {
    error "$effective names no reference register of $clock"
  }
  set pins [lsort -unique [dict get $references $clock]]
  if {[llength $pins] != 1} {
    error "$effective names [llength $pins] reference registers of $clock: $pins"
  }
  dict set references $clock [lindex $pins 0]
}

# libraries of the corner, and the bank's view of that corner, as sign-off reads the top
set folder [file join $platform lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [readable [file join $folder asap7sc7p5t_[format $group $vt $corner]]]
  }
}
read_liberty $bank_lib
read_verilog $netlist
link_design lathe_gsu
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# midway between early and late arrival of the rising edge
set lines {}
foreach clock {clk ring_clk} {
  set name [dict get $references $clock]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name in the netlist"
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set out [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $out -> early late]} {
    error "no rising $clock arrival at $name:\n$out"
  }
  lappend lines [format "%s %s %.1f %s" $corner $clock [expr {($early + $late) / 2.0}] $name]
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
