# mean register clock arrival, for the view's corner
# The model gives only the earliest and latest clock tree paths at clk. Gated branches
# and the SRAMs' leaves sit early, so the registers' mean is not their midway, and the
# top balances a bank on the mean.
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
