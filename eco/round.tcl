source [file join [file dirname [info script]] inventory.tcl]
set stage eco

# The round starts from the routed 820 MHz level and times it at the period of the
# environment's CLK_PERIOD, which the make rule sets to 850 MHz.
read_db $::env(ECO_START)
source [file join $common libraries.tcl]
if {[info exists bank_master]} {
  foreach corner $corners {
    read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
  }
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source [file join $common constraints.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# round limits
# Setup is repaired to 20 ps on the router's own extraction, a margin against the
# differences to sign-off's extraction and to flat timing across the levels. Hold
# is only repaired where it misses, since the period does not move it.
set eco_setup_margin 20
set eco_hold_margin 0
if {![info exists eco_recover_power]} {
  set eco_recover_power 0
}
if {[info exists ::env(ECO_RECOVER_POWER)]} {
  set eco_recover_power $::env(ECO_RECOVER_POWER)
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_TOUCH_LIMIT_PCT)]} {
  set touch_limit_pct [expr {min($touch_limit_pct, $::env(ECO_TOUCH_LIMIT_PCT))}]
}

# timing of the frozen layout
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build start.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build start.spef]
}
lassign [eco_slacks $corners $setup_corner] setup_before hold_before
puts [format "eco: start at %s ps, setup %.1f ps, hold %.1f ps" $::env(CLK_PERIOD) $setup_before $hold_before]
set before [eco_inventory]

# frozen objects
# The clock network and the SRAMs are kept out of every repair.
set block [ord::get_db_block]
set frozen_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend frozen_insts [$iterm getInst]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_insts $inst
  }
}
set frozen_names {}
foreach inst [lsort -unique $frozen_insts] {
  $inst setDoNotTouch 1
  lappend frozen_names [$inst getName]
}

# repair
# Only sizes, threshold swaps between the libraries loaded and buffers are allowed.
# The last-gasp steps would change the clock tree, which is frozen.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $eco_recover_power > 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer swap} -skip_last_gasp
  }
  # Power is recovered only on the cells that drew most in the 820 MHz sign-off's
  # workload (its per-instance power report, ECO_POWER_REPORT), as many as nine tenths
  # of the round's share, so that the count stays within it.
  if {$eco_recover_power > 0} {
    set frozen_set [dict create]
    foreach name $frozen_names {
      dict set frozen_set $name 1
    }
    set file [open $::env(ECO_POWER_REPORT)]
    set header [split [gets $file] "\t"]
    if {[lindex $header 0] ne "instance" || [lindex $header 5] ne "total_w"} {
      error "unexpected columns in $::env(ECO_POWER_REPORT): $header"
    }
    set ranked {}
    while {[gets $file line] >= 0} {
      lassign [split $line "\t"] name cell internal switching leakage total
      if {[string match DECAP* $cell] || [string match FILLER* $cell]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$name of the power report is not in the database"
      }
      if {[dict exists $frozen_set $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lappend ranked [list $total $name]
    }
    close $file
    set count [expr {int(0.9 * $touch_limit_pct / 100.0 * [dict size $before])}]
    set candidates [dict create]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]] {
      dict set candidates [lindex $entry 1] 1
    }
    set held_for_power {}
    foreach inst [$block getInsts] {
      if {![dict exists $candidates [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_for_power $inst
      }
    }
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_setup_margin
    foreach inst $held_for_power {
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  set_case_analysis 0 [get_ports scan_en]

  # only new and resized cells move
  set changes [eco_compare $before [eco_inventory]]
  set changed [concat [dict get $changes added] [dict get $changes resized]]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a changed or moved cell are routed again
  set changes [eco_compare $before [eco_inventory]]
  set block [ord::get_db_block]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc [file join $reports ${stage}_drc.rpt] -verbose 1

  set fillers {}
  foreach vt $vt_list {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
} else {
  puts "eco: nothing misses the round's margins, so the layout is kept as it is"
}

# instances touched
set changes [eco_compare $before [eco_inventory]]
set touched [lsort -unique [concat {*}[dict values $changes]]]
set touched_pct [expr {100.0 * [llength $touched] / [dict size $before]}]
set file [open [file join $reports ${stage}_touched.txt] w]
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    puts $file "$kind $name"
  }
}
close $file

# router and antenna checks
drt::check_drc -output_file [file join $reports ${stage}_drc.rpt]
set file [open [file join $reports ${stage}_drc.rpt]]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file [file join $reports ${stage}_antenna.rpt]]

set fillers {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
write_db [file join $build route.odb]
write_def [file join $build final.def]
write_verilog -remove_cells [concat $fillers $tap_cell] [file join $build final.v]

# timing after the round
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build final.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build final.spef]
}
lassign [eco_slacks $corners $setup_corner] setup_after hold_after
source [file join $common report.tcl]
source [file join $common report_clock.tcl]

set summary [open [file join $reports ${stage}_round.txt] w]
puts $summary "period_ps $::env(CLK_PERIOD)"
puts $summary [format "setup_before_ps %.1f" $setup_before]
puts $summary [format "setup_after_ps %.1f" $setup_after]
puts $summary [format "setup_gained_ps %.1f" [expr {$setup_after - $setup_before}]]
puts $summary [format "hold_before_ps %.1f" $hold_before]
puts $summary [format "hold_after_ps %.1f" $hold_after]
puts $summary "instances [dict size $before]"
foreach kind {added removed resized moved} {
  puts $summary "$kind [llength [dict get $changes $kind]]"
}
puts $summary "touched [llength $touched]"
puts $summary [format "touched_pct %.2f" $touched_pct]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts [format "eco: %d of %d instances touched (%.2f%%), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $touched] [dict size $before] $touched_pct $setup_before $setup_after $hold_before $hold_after]

# round checks
eco_check_round [dict create touched $touched frozen $frozen_names touched_pct $touched_pct \
  touch_limit_pct $touch_limit_pct router_violations $router_violations \
  antenna_violations $antenna_violations setup $setup_after hold $hold_after]
