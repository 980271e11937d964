# the bank's mean register clock arrival beside the model's clock tree paths
# write_timing_model gives the earliest and latest clock tree path at clk, and the top
# balances a bank by their midway. The registers' mean lies elsewhere: gated branches
# and the SRAMs' leaves sit early, so on the routed bank the mean was about 8 ps later
# than the midway at FF and SS. This writes, for the view's corner, the mean, earliest
# and latest arrival over every register and SRAM clock pin, with the view's constraints
# (no driving cell at clk), to views/lathe_bank_CORNER_clock.txt.
set sinks [all_registers -edge_triggered -clock_pins]
set sum 0.0
set earliest 1e30
set latest -1e30
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20} {
    error "[get_full_name $pin] has no clock arrival"
  }
  set sum [expr {$sum + ($late + $early) / 2.0}]
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
set file [open [file join $views ${design}_${view_corner}_clock.txt] w]
puts $file [format "corner %s sinks %d mean %.2f earliest %.2f latest %.2f" \
  $view_corner [llength $sinks] [expr {$sum / [llength $sinks]}] $earliest $latest]
close $file
