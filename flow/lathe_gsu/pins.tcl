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
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $pin_depth / 2}]] -pin_size [list $width $pin_depth] }
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth] }
    }
    set position [expr {$position + $step}]
  }
}

# pins centered on a point of an edge
proc place_centered {ports edge layer middle} {
  global pin_pitch
  place_edge $ports $edge $layer [expr {$middle - ([llength $ports] - 1) * $pin_pitch / 2}] $pin_pitch
}

# west edge: request lanes in order from the south, centered
set valid [port_bits req_valid]
set data [port_bits req_data]
set ready [port_bits req_ready]
set requests {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend requests [lindex $valid $lane] {*}[lrange $data [expr {46 * $lane}] [expr {46 * $lane + 45}]] [lindex $ready $lane]
}
place_centered $requests west $pin_layer_west_east [expr {$die_height / 2}]

# east edge: feature lanes in order from the south, centered
set valid [port_bits feat_valid]
set data [port_bits feat_data]
set features {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend features [lindex $valid $lane] {*}[lrange $data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
place_centered $features east $pin_layer_west_east [expr {$die_height / 2}]

# north edge: clocks and resets in the middle, ring inputs to the west, ring outputs to the east
set middle [expr {$die_width / 2}]
set clocks {rst_n clk ring_clk ring_rst_n}
place_centered $clocks north $pin_layer_north_south $middle
set ring_inputs [concat [port_bits ring_in_valid] [port_bits ring_in_data] [port_bits ring_id]]
place_edge [lreverse $ring_inputs] north $pin_layer_north_south [expr {$middle - 3 * $pin_pitch}] [expr {-$pin_pitch}]
set ring_outputs [concat [port_bits ring_out_ready] [port_bits ring_out_valid] [port_bits ring_out_data]]
place_edge $ring_outputs north $pin_layer_north_south [expr {$middle + 3 * $pin_pitch}] $pin_pitch

# south edge: each bank chain's ends below the ends of its bank's own chains, the ring chain
# and the enable in the middle of the center channel
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
for {set chain 0} {$chain < 8} {incr chain} {
  set inst [$block findInst "u_bank$chain"]
  set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set width [expr {double([[$inst getBBox] dx]) / $dbu}]
  set offset [expr {(($chain >> 1) - 1.5) * 2 * $pin_pitch}]
  place_edge [list [lindex $scan_in $chain]] south $pin_layer_north_south [expr {$left + $width / 4 + $offset}] $pin_pitch
  place_edge [list [lindex $scan_out $chain]] south $pin_layer_north_south [expr {$left + 3 * $width / 4 + $offset}] $pin_pitch
}
set west_column [[$block findInst u_bank0] getBBox]
set east_column [[$block findInst u_bank1] getBBox]
set center [expr {([$west_column xMax] + [$east_column xMin]) / 2.0 / $dbu}]
place_centered [list [lindex $scan_in 8] scan_en [lindex $scan_out 8]] south $pin_layer_north_south $center

# every port must have its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
