set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# unconstrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::teeStringEnd]
if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count] && $count > 0} {
  set pins [regexp -all -inline -line {^\s+\S+$} $messages]
  error "$count unconstrained endpoints, such as [lmap pin [lrange $pins 0 9] {string trim $pin}]"
}

# macros: placed, upright, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# supply pins
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are not connected, such as [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# standard cells
check_placement -verbose
