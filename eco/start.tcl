source [file join [file dirname [info script]] inventory.tcl]
set stage eco_start

# The 820 MHz layout as the round finds it: its worst slacks at 850 MHz on the
# router's extraction at both corners, and every instance, for the round's record
# and its count of instances touched.
source [file join [file dirname [info script]] session.tcl]
file delete {*}[glob -nocomplain [file join $reports *_rerouted.txt]]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build start.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build start.spef]
}
set start_slacks [eco_slacks $corners]
set file [open [file join $build eco_start.tcl] w]
puts $file "# written by eco/start.tcl: the start layout's worst slacks in ps and its instances"
puts $file [list set start_slacks $start_slacks]
puts $file [list set start_inventory [eco_inventory]]
close $file
puts [format "eco: start at %s ps, setup %.1f ps at %s, hold %.1f ps, on the router's extraction" \
  $::env(CLK_PERIOD) [dict get $start_slacks setup $setup_corner] [string toupper $setup_corner] \
  [eco_worst $start_slacks hold]]
