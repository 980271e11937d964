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
set netlist [readable [setting INSERTION_NETLIST]]
set spef [readable [setting INSERTION_SPEF]]
set sdc [readable [file join $root constraints lathe_bank_func.sdc]]
# a revision's own constraints, read after the mode's
set extra_sdc {}
if {[info exists ::env(INSERTION_EXTRA_SDC)] && $::env(INSERTION_EXTRA_SDC) ne ""} {
  set extra_sdc [readable $::env(INSERTION_EXTRA_SDC)]
}
set report [setting INSERTION_REPORT]
# the specification's bound on the bank's insertion delay at SS, in ps, or a derivative's own
set limit 200.0
if {[info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne ""} {
  set limit $::env(INSERTION_LIMIT)
}

# libraries of the slow corner, every threshold voltage
set folder [file join $platform lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [readable [file join $folder asap7sc7p5t_[format $group $vt SS]]]
  }
}
# the SRAMs have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $folder $macro.lib]]
}

read_verilog $netlist
link_design lathe_bank
read_spef $spef

# every net of the clock tree must have its wires
set clock_nets {}
foreach pin [get_pins -hierarchical -quiet -filter "is_clock == true"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    lappend clock_nets [get_full_name $net]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
    # an output without a net, such as an adder's unused carry, is listed as a NULL net
    if {$net ne "" && $net ne "NULL" && [get_full_name $net] in $clock_nets} {
      lappend bare [get_full_name $net]
    }
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] clock nets have no parasitics, such as [lrange $bare 0 4]"
}

# the func mode on the built tree
set ::clock_tree_built 1
read_sdc $sdc
foreach file $extra_sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# sinks: every flop's clock pin and every SRAM's
set sinks [all_registers -edge_triggered -clock_pins]
set names [lmap pin $sinks {get_full_name $pin}]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $srams] == 0} {
  error "no SRAM found in $netlist"
}
foreach sram $srams {
  if {"[get_full_name $sram]/clk" ni $names} {
    error "the clock pin of [get_full_name $sram] is no sink"
  }
}
set srams [llength $srams]
if {[llength $sinks] <= $srams} {
  error "no flop clock pin found"
}

# late and early arrival of the rising edge at each sink
set latest -1e30
set earliest 1e30
set sum 0.0
set count 0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20} {
    error "[get_full_name $pin] has no clock arrival"
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
  set sum [expr {$sum + ($late + $early) / 2.0}]
  incr count
}
set mean [expr {$sum / $count}]

set lines [list \
  [format "sinks: %d flop and %d SRAM clock pins" [expr {$count - $srams}] $srams] \
  [format "latest arrival: %.1f ps at %s" $latest $latest_pin] \
  [format "earliest arrival: %.1f ps at %s" $earliest $earliest_pin] \
  [format "mean arrival, midway between early and late: %.1f ps" $mean]]
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {$latest > $limit} {
  error [format "FAIL insertion delay: latest arrival %.1f ps at SS, more than %.0f ps" $latest $limit]
}
puts [format "PASS insertion delay: latest arrival %.1f ps at SS, at most %.0f ps" $latest $limit]
