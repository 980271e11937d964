source [file join [file dirname [info script]] settings.tcl]
set stage place

read_db [file join $build pdn.odb]
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
source [file join $platform setRC.tcl]
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density

# The regions of the floorplan guide global placement alone. The legalizer keeps every
# other cell out of a region, and repair buffers join their driver's region, so long
# wires out of a region would lose their buffers to it. The regions go before the repairs.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan flops by domain
set dbu [$block getDefUnits]
# the timer's names and the database's differ in their escapes
set ring {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring [string map {\\ {}} [get_full_name $cell]] 1
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $ring [string map {\\ {}} [$inst getName]]]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $ring_flops] == 0} {
  error "no scan flop found on ring_clk"
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain i runs from scan_in[i] through both chains of bank i, then through a share of the
# core registers to scan_out[i]. The shares are equal, and each takes the registers nearest
# its bank first. Chain 8 holds the ring registers.
set share_size [expr {int(ceil([llength $core_flops] / 8.0))}]
set pairs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [center [$block findInst u_bank$chain]] bank_x bank_y
  foreach inst $core_flops {
    lassign [center $inst] x y
    lappend pairs [list [expr {abs($x - $bank_x) + abs($y - $bank_y)}] $chain $inst]
  }
}
set members [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain inst
  if {[dict exists $taken $inst]} {
    continue
  }
  if {[dict exists $members $chain] && [llength [dict get $members $chain]] >= $share_size} {
    continue
  }
  dict set taken $inst 1
  dict lappend members $chain $inst
}
dict set members 8 $ring_flops

# The order runs back from the scan output port, always to the nearest flop, so that the
# chain ends beside its port. A chain must not end on the first stage of a synchronizer,
# so synchronizer flops at the end move to the front.
proc chain_order {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[center $inst]]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    set order [linsert $order 0 $inst]
    set left [lreplace $left $best $best]
  }
  for {set moved 0} {$moved < [llength $order] && [string match *_sync/* [[lindex $order end] getName]]} {incr moved} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# a net that nothing reads goes, with the cells that drove only it
proc remove_unread {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr outputs
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {$outputs == 0} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unread $input
      }
    }
  }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < 8} {
    # the bank's last scan output leaves the port's net for a link of its own
    set start [[$block findInst u_bank$chain] findITerm "scan_out\[1\]"]
    $start disconnect
    set previous [odb::dbNet_create $block "scan_bank_$chain"]
    $start connect $previous
  } else {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set previous [$start getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $start connect $previous
    }
  }
  set order [chain_order [dict get $members $chain] {*}[center [$block findBTerm "scan_out\[$chain\]"]]]

  # QN to SI along the chain
  set link 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_$link"]
      $output connect $previous
    }
    incr link
  }

  # the last QN takes over scan_out, and a tie-off that drove it goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  $port connect $previous
  puts "scan: chain $chain has [llength $order] flops of the top"
}

# repair with the margin for the faster clock to come
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
estimate_parasitics -placement

source [file join $common checks.tcl]
source [file join $common report.tcl]

# die and channels
set die [$block getDieArea]
set south_west [[$block findInst u_bank0] getBBox]
set south_east [[$block findInst u_bank1] getBBox]
set north_west [[$block findInst u_bank2] getBBox]
set summary [open [file join $reports ${stage}_summary.txt] a]
puts $summary [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "channel_columns_um %.3f" [expr {double([$south_east xMin] - [$south_west xMax]) / $dbu}]]
puts $summary [format "channel_rows_um %.3f" [expr {double([$north_west yMin] - [$south_west yMax]) / $dbu}]]
close $summary

write_db [file join $build place.odb]
write_def [file join $build place.def]
write_verilog [file join $build place.v]

if {$worst_slack < $wns_limit} {
  error [format "setup slack %.1f ps is below %.1f ps" $worst_slack $wns_limit]
}
