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
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set sdc [readable [file join $root constraints lathe_gsu_$mode.sdc]]
# a revision's own constraints, read after the mode's (TIMING_EXTRA_SDC_func and _shift)
set extra_sdc {}
if {[info exists ::env(TIMING_EXTRA_SDC_$mode)] && $::env(TIMING_EXTRA_SDC_$mode) ne ""} {
  set extra_sdc [readable $::env(TIMING_EXTRA_SDC_$mode)]
}
set bank_netlist [readable [setting BANK_FINAL_NETLIST]]
set top_netlist [readable [setting GSU_FINAL_NETLIST]]
set bank_spef [readable [file join [setting BANK_PARASITICS] $corner.spef]]
set top_spef [readable [file join [setting GSU_PARASITICS] $corner.spef]]
set reports [setting TIMING_REPORTS]
file mkdir $reports
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# libraries of the corner, every threshold voltage
set folder [file join $platform lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [readable [file join $folder asap7sc7p5t_[format $group $vt $corner]]]
  }
}
# the SRAMs have a typical view only, used at both corners
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [readable [file join $folder $macro.lib]]
}

# both levels, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
link_design lathe_gsu
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {[llength $cell] == 0} {
    error "$top_netlist has no $bank"
  }
  if {[get_property $cell ref_name] ne "lathe_bank" || [llength [get_cells -quiet $bank/*]] == 0} {
    error "$bank is not linked to the netlist of lathe_bank"
  }
}

# cells without a timing view
set missing {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] cells have no Liberty view, such as [lrange $missing 0 4]"
}

# parasitics, the top first
# A bank's SPEF joins each of its port nets to the top's wire at the bank pin. A top SPEF
# read after it would replace those nets with the top's half alone.
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# unannotated nets
# A driver whose net has no load has no wire, so it is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}

# constraints of the mode on the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
foreach file $extra_sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# worst slack
set unit [sta::unit_scale_abbrev_suffix time]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set name flat_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > [file join $reports ${name}_setup.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > [file join $reports ${name}_hold.rpt]
set summary [format "%s %s: worst setup slack %.1f %s, worst hold slack %.1f %s, %d unannotated and %d partly annotated nets" \
  $mode $corner $setup $unit $hold $unit [llength $unannotated] [llength $partial]]
set file [open [file join $reports $name.txt] w]
puts $file $summary
close $file
puts $summary

# verdict
set findings {}
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack > 1e20} {
    lappend findings "no path has a $check check"
  } elseif {$slack < 0} {
    lappend findings [format "%s slack %.1f %s is negative" $check $slack $unit]
  }
}
if {[llength $unannotated] > 0} {
  lappend findings "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}
if {[llength $partial] > 0} {
  lappend findings "[llength $partial] nets lack parasitics to some loads, such as [lrange $partial 0 4]"
}
if {[llength $findings] > 0} {
  error "FAIL flat timing $mode $corner: [join $findings {; }]"
}
puts "PASS flat timing $mode $corner"
