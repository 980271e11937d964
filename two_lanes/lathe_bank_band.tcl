set param_width [expr {double([[$db findMaster fakeram_256x128] getWidth]) / $dbu}]
set acc_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set acc_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
set logic_width [expr {$core_width - 2 * $acc_width - 4 * $param_width}]
set channel {}
foreach {name share} $channel_shares {
  dict set channel $name [expr {round($share * $logic_width / $site_width) * $site_width}]
}

# one column of accumulator srams, pins toward the lane's channel
# The upper sram of a stack stands one row above the lower one: its rd_out[0]
# pin lies 48 nm above its edge, and an abutting obstruction leaves no legal M4 wire onto it.
proc place_accumulator_column {pairs orient x} {
  global acc_srams band_bottom acc_height row_height
  foreach pair $pairs row {0 1} {
    place_macro -macro_name [lindex $acc_srams $pair] -orientation $orient \
      -location [list $x [expr {$band_bottom + $row * ($acc_height + $row_height)}]]
  }
}

# lane 0: accumulators of pairs 0 and 2, its channel, parameters of pairs 0 and 2
set x [expr {$core_left + [dict get $channel west]}]
place_accumulator_column {0 2} MY $x
set x [expr {$x + $acc_width + [dict get $channel lane0]}]
foreach pair {0 2} orient {R0 MY} {
  place_macro -macro_name [lindex $param_srams $pair] -orientation $orient -location [list $x $band_bottom]
  set x [expr {$x + $param_width}]
}

# lookup channel, then lane 1 mirrored: parameters of pairs 1 and 3, its channel, accumulators
set x [expr {$x + [dict get $channel lookup]}]
foreach pair {1 3} orient {R0 MY} {
  place_macro -macro_name [lindex $param_srams $pair] -orientation $orient -location [list $x $band_bottom]
  set x [expr {$x + $param_width}]
}
set x [expr {$x + [dict get $channel lane1]}]
place_accumulator_column {1 3} R0 $x

foreach inst [concat $acc_srams $param_srams] {
  [$block findInst $inst] setPlacementStatus FIRM
}
