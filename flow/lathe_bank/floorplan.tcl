source [file join [file dirname [info script]] settings.tcl]

# libraries and netlist
foreach lef $lef_files {
  read_lef $lef
}
source [file join $common libraries.tcl]
read_verilog $netlist
link_design $design

# size from the synthesized area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [dict exists $scan_map $base]} {
    set scan [$db findMaster [dict get $scan_map $base]_$suffix]
    set scan_area [expr {$scan_area + double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu - $area}]
  }
}
set core_target [expr {(($cell_area + $scan_area) * $area_growth + $sram_area) / ($utilization / 100.0)}]

# core on whole rows and sites
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set rows [expr {2 * int(ceil(sqrt($core_target / $aspect) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, srams %.1f um2, core %.3f x %.3f um" \
  $cell_area $scan_area $sram_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

# scan flops
source [file join $common scan_swap.tcl]

# sram band
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set band_bottom [expr {$core_bottom + round(($core_height - $band_height) / 2.0 / $row_height) * $row_height}]
set param_srams {}
set acc_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend param_srams [$inst getName] }
    fakeram_256x64 { lappend acc_srams [$inst getName] }
  }
}
set param_srams [lsort -dictionary $param_srams]
set acc_srams [lsort -dictionary $acc_srams]
if {[llength $param_srams] != 4 || [llength $acc_srams] != 4} {
  error "expected four SRAMs of each kind, found [llength $param_srams] and [llength $acc_srams]"
}
# sram columns and channels, west to east
source $band_script

# halos and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source [file join [file dirname [info script]] pins.tcl]

write_db [file join $build floorplan.odb]
write_def [file join $build floorplan.def]
report_design_area
