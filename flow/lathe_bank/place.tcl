source [file join [file dirname [info script]] settings.tcl]
set stage place

read_db [file join $build pdn.odb]
source [file join $common libraries.tcl]
source [file join $platform setRC.tcl]
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density

# scan chains by place
source [file join $common scan_stitch.tcl]

# repair with the margin for the faster clock to come
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
estimate_parasitics -placement

source [file join $common checks.tcl]
source [file join $common report.tcl]

# static drop at the slow corner, srams at their own power
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner $setup_corner
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists sram_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power($master) -corner $setup_corner
  }
}
set summary [open [file join $reports ${stage}_summary.txt] a]
foreach net {VDD VSS} reference [list $supply_voltage 0.0] {
  set voltages [file join $reports ${stage}_[string tolower $net].csv]
  analyze_power_grid -net $net -corner $setup_corner -voltage_file $voltages
  set drop 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] end] - $reference))}]
  }
  close $file
  set drop_pct [expr {100.0 * $drop / $supply_voltage}]
  puts $summary [format "ir_%s_pct %.2f" [string tolower $net] $drop_pct]
  if {$drop_pct > $ir_limit_pct} {
    puts [format "warning: static drop on %s is %.2f%%, over %.1f%%" $net $drop_pct $ir_limit_pct]
  }
}
close $summary

write_db [file join $build place.odb]
write_def [file join $build place.def]
write_verilog [file join $build place.v]

if {$worst_slack < $wns_limit} {
  error [format "setup slack %.1f ps is below %.1f ps" $worst_slack $wns_limit]
}
