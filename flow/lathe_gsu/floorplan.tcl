source [file join [file dirname [info script]] settings.tcl]

# libraries and netlist
foreach lef $lef_files {
  read_lef $lef
}
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
read_verilog $netlist
link_design $design

# banks by query
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "bank [$inst getName] has no index"
    }
    lappend banks [list $index [$inst getName]]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lmap bank $banks {lindex $bank 1}]"
}
set master [$db findMaster $bank_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# die from the bank size: two columns of four banks, strips around them
set column_pitch [expr {floor(($bank_width + $channel_limit) / $bank_step_x) * $bank_step_x}]
set row_pitch [expr {floor(($bank_height + $channel_limit) / $bank_step_y) * $bank_step_y}]
set array_left [expr {ceil($strip_west / $bank_step_x) * $bank_step_x}]
set array_bottom [expr {ceil($strip_south / $bank_step_y) * $bank_step_y}]
set array_right [expr {$array_left + $column_pitch + $bank_width}]
set array_top [expr {$array_bottom + 3 * $row_pitch + $bank_height}]

foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set sites [expr {int(round(($array_right + $strip_east - 2 * $core_margin) / $site_width))}]
set rows [expr {2 * int(round(($array_top + $strip_north - 2 * $core_margin) / $row_height / 2.0))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, banks %.2f x %.2f um, channels %.3f um between columns and %.3f um between rows" \
  $die_width $die_height $bank_width $bank_height [expr {$column_pitch - $bank_width}] [expr {$row_pitch - $bank_height}]]
puts [format "floorplan: strips %.3f um west, %.3f um east, %.3f um north, %.3f um south" \
  $array_left [expr {$die_width - $array_right}] [expr {$die_height - $array_top}] $array_bottom]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

# scan flops
# The timer counts the banks as registers. They keep their own chains, so the swap passes them.
set macros [list $bank_master]
source [file join $common scan_swap.tcl]

# banks: bank b in column b[0] and row b[2:1], counted from the south west
foreach bank $banks {
  lassign $bank index name
  set x [expr {$array_left + ($index & 1) * $column_pitch}]
  set y [expr {$array_bottom + ($index >> 1) * $row_pitch}]
  place_macro -macro_name $name -orientation R0 -location [list $x $y] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# halos and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source [file join [file dirname [info script]] pins.tcl]

# placement regions, a guide for global placement
proc add_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell for region $name"
  }
}

# the span of the pins whose names start alike, widened by the margin
proc pin_span {prefix} {
  global region_margin dbu
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first $prefix [$bterm getName]] == 0} {
      set box [$bterm getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  set margin [expr {round($region_margin * $dbu)}]
  return [list [expr {$low - $margin}] [expr {$high + $margin}]]
}

# lane buffers and crossbar beside the request pins, so that the arbitration loop stays short
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set south_west [[$block findInst u_bank0] getBBox]
set south_east [[$block findInst u_bank1] getBBox]
lassign [pin_span req_] low high
add_region crossbar [list [$core xMin] $low [expr {[$south_west xMin] - $halo}] $high] {g_lane[ u_crossbar/}

# return collector beside the feature pins
lassign [pin_span feat_] low high
add_region collector [list [expr {[$south_east xMax] + $halo}] $low [$core xMax] $high] {u_collector/}

# ring station and sequencer in the north strip
set top_bank [[$block findInst u_bank6] getBBox]
add_region north [list [$core xMin] [expr {[$top_bank yMax] + $halo}] [$core xMax] [$core yMax]] {u_ring_station/ u_sequencer/}

# the east column's last distribution and the west column's first return registers in the
# center channel, beside their bank's pins
for {set row 0} {$row < 4} {incr row} {
  set west [[$block findInst u_bank[expr {2 * $row}]] getBBox]
  set east [[$block findInst u_bank[expr {2 * $row + 1}]] getBBox]
  add_region center_$row [list [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]] \
    [list "g_bank\[[expr {2 * $row}]\].u_response_stage1/" "g_bank\[[expr {2 * $row + 1}]\].u_request_stage2/"]
}

write_db [file join $build floorplan.odb]
write_def [file join $build floorplan.def]
report_design_area
