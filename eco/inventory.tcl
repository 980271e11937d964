# master and place of every instance, fill and taps left out
proc eco_inventory {} {
  set inventory [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set inventory [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  return $inventory
}

# instances added, removed, resized, swapped to another threshold voltage and moved
# between two inventories
proc eco_compare {before after} {
  set changes [dict create added {} removed {} resized {} vt_swapped {} moved {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $entry new_master new_x new_y new_orient
    if {$master ne $new_master} {
      if {[eco_cell_base $master] eq [eco_cell_base $new_master]} {
        dict lappend changes vt_swapped $name
      } else {
        dict lappend changes resized $name
      }
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# cell name without its threshold-voltage suffix
proc eco_cell_base {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}

# worst setup and hold slack at each corner, in ps
proc eco_slacks {corners} {
  set slacks [dict create]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set slacks setup $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set slacks hold $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}

# worst of one check over every corner
proc eco_worst {slacks check} {
  return [tcl::mathfunc::min {*}[dict values [dict get $slacks $check]]]
}

# A round fails when its repair found no change for a level under its margins,
# changed a frozen object, touched too many instances, left a router or antenna
# violation, or ends with negative slack. A level that meets its margins keeps its
# layout unchanged.
proc eco_check_round {round} {
  if {[llength [dict get $round touched]] == 0} {
    if {[dict get $round setup_before] < [dict get $round margin] || [dict get $round hold] < 0 \
        || [dict get $round hold_before] < [dict get $round hold_margin]} {
      error [format "the round changed nothing (setup %.1f ps at %s, margin %.1f ps; hold %.1f ps, margin %.1f ps): the repair found no change" \
        [dict get $round setup_before] [dict get $round setup_corner] [dict get $round margin] \
        [dict get $round hold_before] [dict get $round hold_margin]]
    }
    puts [format "eco: this level needs no change (setup %.1f ps at %s, hold %.1f ps), its layout is kept" \
      [dict get $round setup_before] [dict get $round setup_corner] [dict get $round hold_before]]
    return
  }
  set frozen_touched {}
  foreach name [dict get $round touched] {
    if {$name in [dict get $round frozen]} {
      lappend frozen_touched $name
    }
  }
  if {[llength $frozen_touched] > 0} {
    error "the round changed clock-tree cells or SRAMs: [lrange $frozen_touched 0 9]"
  }
  if {[dict get $round touched_pct] > [dict get $round touch_limit_pct]} {
    error [format "the round touched %.2f%% of the instances, over %.1f%%" \
      [dict get $round touched_pct] [dict get $round touch_limit_pct]]
  }
  set router [dict get $round router_violations]
  set antenna [dict get $round antenna_violations]
  if {$router > 0 || $antenna > 0} {
    error "the round left $router router and $antenna antenna violations"
  }
  if {[dict get $round setup] < 0 || [dict get $round hold] < 0} {
    error [format "the round ends with setup %.1f ps and hold %.1f ps" [dict get $round setup] [dict get $round hold]]
  }
}

# The clock network and the SRAMs and banks are kept out of every repair; returns
# the names of the instances held so.
proc eco_freeze {} {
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
  return $frozen_names
}

# After the repairs of a session (which opened with remove_fillers and
# global_route -start_incremental): only new and resized cells move, the wires of
# every net on a cell changed or moved since the inventory 'before', and of the
# nets named in extra_nets, are routed again, and the rows are filled.
proc eco_route_changes {before route_layers drc_report fillers {extra_nets {}}} {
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

  set changes [eco_compare $before [eco_inventory]]
  set block [ord::get_db_block]
  set rerouted {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes vt_swapped] \
      [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
  # nets routed again, beside the router's report
  set file [open [string map {_drc.rpt _rerouted.txt} $drc_report] w]
  puts $file [join [lsort -unique $rerouted] \n]
  close $file
  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc $drc_report -verbose 1
  filler_placement $fillers
  global_connect
}

# Every driver of a loaded net must carry parasitics from the SPEF just read. An
# output that drives nothing (a full adder's unused carry) has no wire to extract.
proc eco_check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> \
      missing listed partial]} {
    error "report_parasitic_annotation gave no counts for $spef: $text"
  }
  set block [ord::get_db_block]
  set loaded {}
  set pins [regexp -all -inline {\S+} $listed]
  if {[llength $pins] != $missing} {
    error "report_parasitic_annotation counted $missing unannotated drivers and listed [llength $pins]"
  }
  foreach pin $pins {
    set pin [string map {\\ {}} $pin]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      lappend loaded $pin
      continue
    }
    # an output left without a net, such as an adder's unused carry, drives nothing
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $pin
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    error "$spef leaves [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]) and $partial partially annotated"
  }
  puts "eco: $spef annotates every loaded driver; $missing drive nothing"
}

# hold ends under a slack at one corner, in every mode (scan_en free)
proc eco_hold_ends {corner slack_ps} {
  unset_case_analysis [get_ports scan_en]
  set ends [llength [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_ps]]
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set_case_analysis 0 [get_ports scan_en]
  return [list $ends $worst]
}
