# midway between early and late arrival of the rising clk edge, for each corner
proc clock_arrivals {pin} {
  set arrivals {}
  foreach corner $::corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    dict set arrivals $corner [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# clock tree paths at the bank's clk pin, {corner {min|max {slews values} offset ps}}, where
# offset is the bank registers' mean arrival less the paths' midway (clock_mean.tcl of the
# bank; 0 for placed views, whose clock is ideal)
proc clock_tree_paths {} {
  set paths {}
  foreach corner $::corners {
    set name [file join $::bank_views ${::bank_master}_$corner.lib]
    set file [open $name]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
      error "$name has no clk pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $side]
      if {![regexp $pattern $pin -> template values]} {
        error "$name has no ${side}_clock_tree_path at clk"
      }
      set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template]
      if {![regexp $pattern $text -> slews]} {
        error "template $template of $name is not indexed by slew"
      }
      dict set paths $corner $side [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $values] ,]]
    }
    # the registers' mean arrival against the paths' midway, both at an ideal clk
    set name [file join $::bank_views ${::bank_master}_${corner}_clock.txt]
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {mean ([-0-9.]+) earliest} $text -> mean]} {
      error "$name gives no mean arrival"
    }
    set midway [expr {([table_at [dict get $paths $corner min] 0.0] + [table_at [dict get $paths $corner max] 0.0]) / 2.0}]
    dict set paths $corner offset [expr {$midway > 0.0 ? $mean - $midway : 0.0}]
  }
  return $paths
}

proc table_at {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 1}]
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews $last])}]
  for {set i 0} {$i < $last} {incr i} {
    set low [lindex $slews $i]
    set high [lindex $slews $i+1]
    if {$slew <= $high} {
      return [expr {[lindex $values $i] + ($slew - $low) / ($high - $low) * ([lindex $values $i+1] - [lindex $values $i])}]
    }
  }
  return [lindex $values $last]
}

# clock pins of the top's registers that launch into the bank or capture from it
proc talking_registers {bank} {
  set found {}
  set inputs [get_pins $bank/* -filter "direction == input && is_clock == 0"]
  set outputs [get_pins $bank/* -filter "direction == output"]
  foreach pin [concat [get_fanin -flat -startpoints_only -to $inputs] [get_fanout -flat -endpoints_only -from $outputs]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0 || [get_property $cell is_macro]} {
      continue
    }
    set clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"]
    if {[llength $clock] == 1} {
      dict set found [get_full_name $clock] $clock
    }
  }
  if {[dict size $found] == 0} {
    error "no register of the top talks to $bank"
  }
  return [dict values $found]
}

# how much later the bank's registers are clocked than the top's that talk to it,
# averaged over the corners
proc bank_lateness {bank registers paths} {
  set pin [get_pins $bank/clk]
  set arrival [clock_arrivals $pin]
  set slew(ss) [get_property $pin slew_max]
  set slew(ff) [get_property $pin slew_min]
  set sum 0.0
  foreach corner $::corners {
    set inside [expr {([table_at [dict get $paths $corner min] $slew($corner)] +
                       [table_at [dict get $paths $corner max] $slew($corner)]) / 2.0 + [dict get $paths $corner offset]}]
    set top 0.0
    foreach register $registers {
      set top [expr {$top + [dict get [clock_arrivals $register] $corner]}]
    }
    set sum [expr {$sum + [dict get $arrival $corner] + $inside - $top / [llength $registers]}]
  }
  return [expr {$sum / [llength $::corners]}]
}

# A late bank first loses the buffers that an earlier pass put at its clk pin. Buffers
# are then added there while they bring it nearer the aim, and the last one takes the
# size that comes nearest. refresh brings new parasitics.
proc delay_bank_clock {bank registers paths aim refresh} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $bank] findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDefUnits]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set off [expr {[bank_lateness $bank $registers $paths] - $aim}]
  set removed 0
  while {$off > $::bank_clock_tolerance} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match bank_clock* [[$driver getInst] getName]]} {
      break
    }
    set name [[$driver getInst] getName]
    unset_dont_touch [get_cells $name]
    remove_buffers $name
    eval $refresh
    incr removed
    set off [expr {[bank_lateness $bank $registers $paths] - $aim}]
  }
  set added {}
  while {$off < -$::bank_clock_tolerance} {
    set buffer [insert_buffer -buffer_cell [lindex $::bank_clock_cells 0] -load_pins [get_pins $bank/clk] \
      -location $location -buffer_name bank_clock -net_name bank_clock]
    eval $refresh
    set next [expr {[bank_lateness $bank $registers $paths] - $aim}]
    # Where a level sets bank_clock_trim_sizes, a buffer that overshoots in the smallest
    # size tries the others before it is taken away, since a stronger one adds less delay.
    if {abs($next) >= abs($off) && [info exists ::bank_clock_trim_sizes] && $::bank_clock_trim_sizes} {
      set name [get_full_name $buffer]
      set best [list [expr {abs($next)}] [lindex $::bank_clock_cells 0]]
      foreach cell [lrange $::bank_clock_cells 1 end] {
        replace_cell [get_cells $name] $cell
        eval $refresh
        set trial [expr {abs([bank_lateness $bank $registers $paths] - $aim)}]
        if {$trial < [lindex $best 0]} {
          set best [list $trial $cell]
        }
      }
      replace_cell [get_cells $name] [lindex $best 1]
      eval $refresh
      set next [expr {[bank_lateness $bank $registers $paths] - $aim}]
    }
    if {abs($next) >= abs($off)} {
      remove_buffers [get_full_name $buffer]
      eval $refresh
      break
    }
    lappend added [get_full_name $buffer]
    set off $next
  }

  # The tree builder gives nets into blocks double spacing, which made the router
  # detour these short nets by up to 100 um around the bank's pin.
  foreach name $added {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term isOutputSignal]} {
        [$term getNet] setNonDefaultRule NULL
      }
    }
  }
  if {[llength $added] > 0} {
    set last [get_cells [lindex $added end]]
    set best [list [expr {abs($off)}] [get_property $last ref_name]]
    foreach cell $::bank_clock_cells {
      replace_cell $last $cell
      eval $refresh
      set next [expr {abs([bank_lateness $bank $registers $paths] - $aim)}]
      if {$next < [lindex $best 0]} {
        set best [list $next $cell]
      }
    }
    replace_cell $last [lindex $best 1]
    eval $refresh
    set_dont_touch [get_cells $added]
    set off [expr {[bank_lateness $bank $registers $paths] - $aim}]
  }
  # A bank still off its aim with no trim buffer added now gives the buffer that drives
  # its clk pin alone (a tree leaf or an earlier trim buffer) the size that brings it
  # nearest: a late bank may have no trim buffer to take away, and one more buffer may
  # overshoot an early one.
  set driver [[$iterm getNet] getFirstOutput]
  if {abs($off) > $::bank_clock_tolerance && [llength $added] == 0 && $driver ne "NULL" &&
      [llength [[$iterm getNet] getITerms]] == 2 &&
      ([string match clkbuf_* [[$driver getInst] getName]] || [string match bank_clock* [[$driver getInst] getName]])} {
    set leaf [get_cells [[$driver getInst] getName]]
    set trim [string match bank_clock* [get_full_name $leaf]]
    if {$trim} {
      unset_dont_touch $leaf
    }
    set best [list [expr {abs($off)}] [get_property $leaf ref_name]]
    foreach cell $::bank_clock_cells {
      replace_cell $leaf $cell
      eval $refresh
      set next [expr {abs([bank_lateness $bank $registers $paths] - $aim)}]
      if {$next < [lindex $best 0]} {
        set best [list $next $cell]
      }
    }
    replace_cell $leaf [lindex $best 1]
    if {$trim} {
      set_dont_touch $leaf
    }
    eval $refresh
    set off [expr {[bank_lateness $bank $registers $paths] - $aim}]
    puts [format "%s: the leaf %s takes %s" $bank [get_full_name $leaf] [lindex $best 1]]
  }
  return [list $removed [llength $added] $off]
}
