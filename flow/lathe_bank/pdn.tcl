source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build floorplan.odb]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps over the whole bank, pins on the M6 straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: their M4 supply stripes meet the M5 straps
define_pdn_grid -name sram -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# sram vias clear of the pin edges
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(($sram_via_clearance + 0.06) * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  # R0 puts the pins on the west edge, MY on the east edge
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y > [$box yMin] && $y < [$box yMax] && abs($x - $pin_edge) < $reach} {
          incr crowded
        }
      }
    }
  }
}
if {$crowded > 0} {
  error "$crowded sram supply vias lie within $sram_via_clearance um of a pin edge; move the M5 strap offset"
}
puts "sram supply vias clear of the pin edges"

write_db [file join $build pdn.odb]
write_def [file join $build pdn.def]
