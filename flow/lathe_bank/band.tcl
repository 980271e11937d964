set param_width [expr {double([[$db findMaster fakeram_256x128] getWidth]) / $dbu}]
set acc_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set acc_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
set logic_width [expr {$core_width - 2 * $acc_width - 4 * $param_width}]
set channel {}
foreach {name share} $channel_shares {
  dict set channel $name [expr {round($share * $logic_width / $site_width) * $site_width}]
}

# accumulator srams, adam channel, parameter srams in two pairs with the lookup channel between
set x [expr {$core_left + [dict get $channel west]}]
foreach column {0 1} orient {R0 MY} {
  # The upper sram of a stack stands one row above the lower one: its rd_out[0]
  # pin lies 48 nm above its edge, and an abutting obstruction leaves no legal M4 wire onto it.
  foreach row {0 1} {
    set inst [lindex $acc_srams [expr {2 * $row + $column}]]
    place_macro -macro_name $inst -orientation $orient \
      -location [list $x [expr {$band_bottom + $row * ($acc_height + $row_height)}]]
  }
  set x [expr {$x + $acc_width}]
}
set x [expr {$x + [dict get $channel adam]}]
foreach index {0 1 2 3} orient {R0 MY R0 MY} {
  place_macro -macro_name [lindex $param_srams $index] -orientation $orient -location [list $x $band_bottom]
  set x [expr {$x + $param_width}]
  if {$index == 1} {
    set x [expr {$x + [dict get $channel lookup]}]
  }
}
foreach inst [concat $acc_srams $param_srams] {
  [$block findInst $inst] setPlacementStatus FIRM
}
