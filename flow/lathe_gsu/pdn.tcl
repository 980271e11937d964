source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build floorplan.odb]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5, M6 straps in the strips and channels, M7 straps over the whole die, pins on M7
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch [dict get $strap_m7 pitch] -offset [dict get $strap_m7 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_pitch

# banks: their M6 supply pins meet the M7 straps
define_pdn_grid -name bank -macro -cells $bank_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $via_m6_m7_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [file join $build pdn.odb]
write_def [file join $build pdn.def]
