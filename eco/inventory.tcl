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
