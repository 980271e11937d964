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
source [file join $::env(LAYOUT_HOOKS) eco.tcl]

# round limits
# Setup at SS and hold at both corners are repaired up to the level's margins
# (eco_setup_margin and eco_hold_margin, set by the level's script) on the router's
# own extraction. Hold repair touches only the ends under its margin.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
foreach name {eco_setup_margin eco_hold_margin} {
  if {![info exists $name]} {
    error "the level's script sets no $name"
  }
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
set slacks_before [eco_slacks $corners]
set setup_before [dict get $slacks_before setup $setup_corner]
set hold_before [eco_worst $slacks_before hold]
puts [format "eco: start at %s ps, setup %.1f ps, hold %.1f ps, margins %.1f ps setup, %.1f ps hold" \
  $::env(CLK_PERIOD) $setup_before $hold_before $eco_setup_margin $eco_hold_margin]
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
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer swap} -skip_last_gasp
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_case_analysis 0 [get_ports scan_en]

  # only new and resized cells move
  set changes [eco_compare $before [eco_inventory]]
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes vt_swapped]]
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
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes vt_swapped] \
      [dict get $changes moved]] {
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
  puts "eco: nothing misses the round's margins"
}

# instances touched
set changes [eco_compare $before [eco_inventory]]
set touched [lsort -unique [concat {*}[dict values $changes]]]
set touched_pct [expr {100.0 * [llength $touched] / [dict size $before]}]
set file [open [file join $reports ${stage}_touched.txt] w]
foreach kind {added removed resized vt_swapped moved} {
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
set slacks_after [eco_slacks $corners]
set setup_after [dict get $slacks_after setup $setup_corner]
set hold_after [eco_worst $slacks_after hold]
source [file join $common report.tcl]
source [file join $common report_clock.tcl]

# round record, in the run record's tables
set level [[ord::get_db_block] getName]
set instances [dict size $before]
set summary [open [file join $reports ${stage}_round.txt] w]
puts $summary [format "%s at %s ps, setup margin %.1f ps, hold margin %.1f ps, touch share %.1f%% of %d instances" \
  $level $::env(CLK_PERIOD) $eco_setup_margin $eco_hold_margin $touch_limit_pct $instances]
puts $summary ""
puts $summary ".. list-table::"
puts $summary "   :header-rows: 1"
puts $summary ""
puts $summary "   * - instances"
puts $summary "     - count"
puts $summary "     - of the level"
foreach {kind label} {resized resized vt_swapped "threshold voltage swapped" added "buffers added" \
    removed removed moved moved} {
  set count [llength [dict get $changes $kind]]
  puts $summary "   * - $label"
  puts $summary "     - $count"
  puts $summary [format "     - %.2f%%" [expr {100.0 * $count / $instances}]]
}
puts $summary "   * - touched, each once"
puts $summary "     - [llength $touched]"
puts $summary [format "     - %.2f%% (share %.1f%%)" $touched_pct $touch_limit_pct]
puts $summary ""
puts $summary ".. list-table::"
puts $summary "   :header-rows: 1"
puts $summary ""
puts $summary "   * - worst slack, router's extraction"
puts $summary "     - start"
puts $summary "     - after the round"
foreach check {setup hold} {
  foreach corner $corners {
    puts $summary "   * - $check at [string toupper $corner]"
    puts $summary [format "     - %+.1f ps" [dict get $slacks_before $check $corner]]
    puts $summary [format "     - %+.1f ps" [dict get $slacks_after $check $corner]]
  }
}
puts $summary ""
set added_masters [lsort -unique [lmap name [dict get $changes added] {[[[ord::get_db_block] findInst $name] getMaster] getName}]]
puts $summary [format "SLVT share %.2f%% (%d of %d cells), router violations %d, antenna violations %d." \
  [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}] $slvt $cells $router_violations $antenna_violations]
if {[llength $added_masters] > 0} {
  puts $summary "Cells added: [join $added_masters {, }]."
}
if {[llength $touched] == 0} {
  puts $summary "No instance was touched: the level meets its margins, and its layout is the start's."
}
close $summary
puts [format "eco: %d of %d instances touched (%.2f%%), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $touched] $instances $touched_pct $setup_before $setup_after $hold_before $hold_after]

# round checks
eco_check_round [dict create touched $touched frozen $frozen_names touched_pct $touched_pct \
  touch_limit_pct $touch_limit_pct router_violations $router_violations \
  antenna_violations $antenna_violations setup $setup_after hold $hold_after \
  setup_before $setup_before setup_corner [string toupper $setup_corner] margin $eco_setup_margin \
  hold_before $hold_before hold_margin $eco_hold_margin]
