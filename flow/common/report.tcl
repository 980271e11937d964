set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area and utilization, fill left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && $type ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization_pct [expr {100.0 * $cell_area / $core_area}]

# setup at the slow corner
set slow [sta::find_scene $setup_corner]
set worst_slack [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set negative_slack [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > [file join $reports ${stage}_paths.rpt]
report_checks -path_delay max -corner $setup_corner -group_path_count 100 -format end > [file join $reports ${stage}_ends.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_limits.rpt]

set summary [open [file join $reports ${stage}_summary.txt] w]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $worst_slack)}]]
puts $summary [format "worst_slack_ps %.1f" $worst_slack]
puts $summary [format "tns_ps %.1f" $negative_slack]
puts $summary [format "utilization_pct %.2f" $utilization_pct]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $summary
puts [format "%s: worst setup slack %.1f ps, tns %.1f ps, utilization %.2f%%, %d cells" \
  $stage $worst_slack $negative_slack $utilization_pct $cells]
