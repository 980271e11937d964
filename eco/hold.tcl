source [file join [file dirname [info script]] inventory.tcl]
set stage eco_hold

# Hold, at the fast corner where it binds, on the 820 MHz layout.
# Sign-off times one corner a session on its own extraction, and its port budgets
# count from the register nearest the clock's mean arrival at that corner alone. A
# session with both corners loaded picks one register for both, and the router's
# extraction differs from sign-off's, so there the top's hold ends read 5 to 6 ps
# higher than sign-off reads them. This stage therefore loads the fast corner
# alone and reads sign-off's parasitics of the same layout (ECO_SIGNOFF_SPEF), and
# repairs the ends under the level's hold margin.
set corners [list $hold_corner]
set session_spef $::env(ECO_SIGNOFF_SPEF)
source [file join [file dirname [info script]] session.tcl]
eco_check_annotation $session_spef

set before [eco_inventory]
lassign [eco_hold_ends $hold_corner $eco_hold_margin] ends_before worst_before
puts [format "eco: hold at %s on sign-off's parasitics %.1f ps, %d ends under the %.1f ps margin" \
  [string toupper $hold_corner] $worst_before $ends_before $eco_hold_margin]
set frozen_names [eco_freeze]

set added 0
set resized 0
set worst_repaired $worst_before
if {$ends_before > 0} {
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_case_analysis 0 [get_ports scan_en]
  # as the repair left it: sign-off's parasitics and global routes for changed nets
  lassign [eco_hold_ends $hold_corner $eco_hold_margin] ends_repaired worst_repaired
  set changes [eco_compare $before [eco_inventory]]
  set added [llength [dict get $changes added]]
  set resized [expr {[llength [dict get $changes resized]] + [llength [dict get $changes vt_swapped]]}]
  if {$added + $resized == 0} {
    error [format "hold is %.1f ps at %s, under the %.1f ps margin, and the repair found no change" \
      $worst_before [string toupper $hold_corner] $eco_hold_margin]
  }
  eco_route_changes $before $route_layers [file join $reports ${stage}_drc.rpt] $fillers
}
write_db [file join $build hold.odb]

# the stage's figures, for the round's record
set file [open [file join $build eco_hold.tcl] w]
puts $file "# written by eco/hold.tcl: the hold stage at the fast corner alone, on sign-off's parasitics"
puts $file [list set hold_stage [dict create corner [string toupper $hold_corner] margin $eco_hold_margin \
  worst_before $worst_before ends_before $ends_before worst_repaired $worst_repaired \
  added $added resized $resized]]
close $file
puts [format "eco: hold stage added %d cells and resized %d, hold %.1f to %.1f ps before routing" \
  $added $resized $worst_before $worst_repaired]
