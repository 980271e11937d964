set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# the bits of one port, lowest first
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# pins on one edge, one pitch apart from a start along the edge, snapped to the layer's tracks
proc place_edge {ports edge layer start step} {
  global die_width die_height pin_depth dbu tech block
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set position $start
  foreach name $ports {
    set along [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $along] -pin_size [list $pin_depth $width] }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_depth / 2}] $along] -pin_size [list $pin_depth $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth] }
    }
    set position [expr {$position + $step}]
  }
}

# west edge: clock and reset in the middle, requests above, commands and status below
set middle [expr {$die_height / 2}]
place_edge {clk rst_n} west $pin_layer_west_east $middle [expr {-$pin_pitch}]
set requests {}
foreach port {req_valid req_opcode req_lane req_entry req_grad} {
  lappend requests {*}[port_bits $port]
}
place_edge $requests west $pin_layer_west_east [expr {$middle + $pin_pitch}] $pin_pitch
set commands {}
foreach port {cmd_valid cmd_op cmd_addr cmd_data sts_busy sts_data} {
  lappend commands {*}[lreverse [port_bits $port]]
}
place_edge $commands west $pin_layer_west_east [expr {$middle - 2 * $pin_pitch}] [expr {-$pin_pitch}]

# east edge: responses centered
set responses {}
foreach port {rsp_valid rsp_lane rsp_feature} {
  lappend responses {*}[port_bits $port]
}
place_edge $responses east $pin_layer_west_east [expr {$middle - ([llength $responses] - 1) * $pin_pitch / 2}] $pin_pitch

# south edge: each chain's ends under its half of the bank
place_edge {scan_in[0] scan_out[0]} south $pin_layer_south [expr {$die_width / 4}] $pin_pitch
place_edge {scan_en} south $pin_layer_south [expr {$die_width / 2}] $pin_pitch
place_edge {scan_in[1] scan_out[1]} south $pin_layer_south [expr {3 * $die_width / 4}] $pin_pitch

# every port must have its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
