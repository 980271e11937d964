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

# instances added, removed, resized and moved between two inventories
proc eco_compare {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $entry new_master new_x new_y new_orient
    if {$master ne $new_master} {
      dict lappend changes resized $name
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

# worst setup slack at the slow corner and worst hold slack over every corner, in ps
proc eco_slacks {corners setup_corner} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_corner] max]]
  set hold 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return [list $setup $hold]
}

# a round fails on a frozen object touched, too many instances touched, a router or
# antenna violation left, or negative slack
proc eco_check_round {round} {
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
