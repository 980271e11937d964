set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stripe [expr {round($scan_stripe * $dbu)}]

# remove a cell that drives nothing, then whatever fed only it
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# flops by place: split into chains west to east, each chain up its west half and down its east half
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $stripe}]
      set key_x [expr {$row % 2 ? -$x : $x}]
      set key_y [expr {$direction eq "up" ? $row : -$row}]
      lappend keyed [list $inst $key_y $key_x]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }

  # scan_in to the first flop, QN to SI along the chain
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  set link 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_$link"]
      $output connect $previous
    }
    incr link
  }

  # the last QN takes over scan_out from its tie-off
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    foreach inst $drivers {
      remove_unloaded $inst
    }
  }
  $port connect $previous
  puts "scan: chain $chain has [llength $order] flops"
}
