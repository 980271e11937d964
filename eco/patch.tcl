source [file join [file dirname [info script]] inventory.tcl]
set stage eco_patch

# The functional patch: the cells and registers that eco/discard_plan.py found in the
# patched synthesis go into the routed layout, the changed compare points are moved
# to them, and the logic that no longer drives anything is removed.
source [file join [file dirname [info script]] session.tcl]
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]

# The earlier rounds marked the clock network and the macros dont_touch, which
# refuses every new connection. The hold and setup stages mark them again.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set before [eco_inventory]
set instances_before [dict size $before]
remove_fillers
global_route -start_incremental

# lookups by the names of the synthesized netlist
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc patch_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# the net of a plan source: {new NET}, {leaf INSTANCE PIN} or {port NAME}
proc patch_source {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    new {
      set net [$block findNet [lindex $source 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $source 1]]
      }
      return $net
    }
    leaf {
      set iterm [patch_iterm [patch_inst [lindex $source 1]] [lindex $source 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[lindex $source 1]_[lindex $source 2]_eco"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set port [$block findBTerm [lindex $source 1]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no connected port [lindex $source 1]"
      }
      return [$port getNet]
    }
  }
  error "unknown plan source $source"
}

proc patch_connect {inst connections} {
  foreach connection $connections {
    lassign $connection pin direction kind
    set iterm [patch_iterm $inst $pin]
    if {$direction eq "out"} {
      $iterm connect [patch_source [list new [lindex $connection 2]]]
    } else {
      $iterm connect [patch_source [lrange $connection 2 end]]
    }
  }
}

proc patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets whose wires lost a pin, routed again after the patch
set touched_nets {}

# cells
set added_cells {}
foreach cell $plan_cells {
  lassign $cell name master_name synthesized connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend added_cells [odb::dbInst_create $block $master $name]
}
foreach cell $plan_cells inst $added_cells {
  patch_connect $inst [lindex $cell 3]
}

# registers, as scan flops of the same size and threshold voltage
set added_registers {}
foreach register $plan_registers {
  lassign $register name master_name clock connections
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix] || ![dict exists $scan_map $base]} {
    error "register $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster [dict get $scan_map $base]_$suffix]
  set inst [odb::dbInst_create $block $master $name]
  patch_connect $inst $connections
  lappend added_registers [list $inst $clock]
}

# compare points moved to the patched logic
set old_nets {}
foreach root $plan_roots {
  set iterm [patch_iterm [patch_inst [lindex $root 0]] [lindex $root 1]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [patch_source [lrange $root 2 end]]
}

# logic that drives nothing any more, back to registers, macros and ports
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    lappend touched_nets [$net getName]
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] \
      || [$master getType] ne "CORE"} {
    lappend touched_nets [$net getName]
    continue
  }
  set outputs_loaded 0
  foreach iterm [$driver getITerms] {
    set output_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $output_net ne "NULL" && $output_net ne $net \
        && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
      set outputs_loaded 1
    }
  }
  if {$outputs_loaded} {
    lappend touched_nets [$net getName]
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {![$iterm isOutputSignal]} {
      lappend inputs $input_net
    } elseif {[llength [$input_net getITerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input_net $inputs {
    lappend pending [$input_net getName]
  }
}
puts "eco: [llength $added_cells] cells and [llength $added_registers] registers added, [llength $plan_roots] compare points moved, [llength $removed] cells removed"

# places of new cells: the middle of what they connect to, in passes from the
# placed neighbours inward
set unplaced $added_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
          lassign [patch_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "no place found for [llength $unplaced] new cells: [lmap inst [lrange $unplaced 0 4] {$inst getName}]"
}

# clock network below a source, through its buffers and inverters alone
proc patch_clock_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# every scan flop clocked from a port, through buffers, inverters and clock gates
proc patch_domain {port_name} {
  set block [ord::get_db_block]
  set flops {}
  set seen [dict create]
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# the port that a clock source hangs from
proc patch_clock_port {clock} {
  set block [ord::get_db_block]
  if {[lindex $clock 0] eq "port"} {
    return [lindex $clock 1]
  }
  set iterm [patch_iterm [patch_inst [lindex $clock 1]] CLK]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock of [lindex $clock 1] has no port"
    }
    set iterm "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set iterm $other
      }
    }
    if {$iterm eq "NULL"} {
      error "clock of [lindex $clock 1] passes [$driver getName], neither a buffer nor a clock gate"
    }
  }
}

set register_record {}
foreach entry $added_registers {
  lassign $entry inst clock

  # the middle of its data connections
  set xs {}
  set ys {}
  foreach pin {D QN} {
    foreach other [[[$inst findITerm $pin] getNet] getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [patch_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "register [$inst getName] has no placed data connection"
  }
  set data_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set data_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

  # the clock net of its source that has a register nearest that middle
  if {[lindex $clock 0] eq "port"} {
    set source [[$block findBTerm [lindex $clock 1]] getNet]
  } else {
    set source [[patch_iterm [patch_inst [lindex $clock 1]] [lindex $clock 2]] getNet]
  }
  set best ""
  foreach net [patch_clock_nets $source] {
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![string match SDF* [[$neighbour getMaster] getName]] || [[$other getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [patch_center $neighbour] x y
      set distance [expr {abs($x - $data_x) + abs($y - $data_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $neighbour]
      }
    }
  }
  if {$best eq ""} {
    error "no register is clocked from [lindex $clock 1], so [$inst getName] has no clock net"
  }
  lassign $best distance clock_net sink
  [$inst findITerm CLK] connect $clock_net
  $inst setLocation {*}[$sink getLocation]
  $inst setPlacementStatus PLACED

  # scan: inserted ahead of the nearest scan flop of its clock domain, with its enable
  set port [patch_clock_port $clock]
  lassign [patch_center $inst] x y
  set next ""
  foreach flop [patch_domain $port] {
    if {$flop eq $inst} {
      continue
    }
    lassign [patch_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$next eq "" || $distance < [lindex $next 0]} {
      set next [list $distance $flop]
    }
  }
  if {$next eq ""} {
    error "no scan flop in the domain of $port for [$inst getName]"
  }
  set next [lindex $next 1]
  set scan_input [$next findITerm SI]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  lappend touched_nets [$chain_net getName]
  [$inst findITerm SI] connect $chain_net
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  lappend register_record [list [$inst getName] [$clock_net getName] [$sink getName] [$next getName] \
    [format %.1f [expr {$distance / double([$block getDefUnits])}]]]
  puts [format "eco: register %s on clock net %s beside %s, ahead of %s in its chain (%s)" \
    [$inst getName] [$clock_net getName] [$sink getName] [$next getName] $port]
}

# slew, load and fanout of the patched nets, repaired as the flow repairs them, with
# every other net held; the copied cones can hang far loads on a net of the layout
set patch_nets [dict create]
foreach inst [concat $added_cells [lmap entry $added_registers {lindex $entry 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set patch_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}

# only new cells move, and every net that gained or lost a pin is routed again
set after [eco_inventory]
eco_route_changes $before $route_layers [file join $reports ${stage}_drc.rpt] $fillers \
  [lsort -unique $touched_nets]

write_db [file join $build patch.odb]
write_def [file join $build patch.def]

set file [open [file join $build eco_patch.tcl] w]
puts $file "# written by eco/patch.tcl: the functional patch"
puts $file [list set patch_stage [dict create cells [llength $added_cells] registers [llength $added_registers] \
  points [llength $plan_roots] removed [llength $removed] register_places $register_record]]
close $file
puts "eco: patch written, [llength $removed] cells removed"
