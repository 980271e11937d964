proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# The specification gives the bank 54% without a tolerance, so a bank within 2 points
# of it passes, as at placement.
set target_pct 54.0
set tolerance_pct 2.0
set channel_limit 12.0

set lef [file join [setting FLOW_HOME] platforms asap7 lef]
set bank_def [readable [setting ROUTED_BANK_DEF]]
set top_def [readable [setting PLACED_TOP_DEF]]
set bank_abstract [readable [setting BANK_ABSTRACT]]
set kit_lefs [list [readable [file join $lef asap7_tech_1x_201209.lef]]]
foreach vt {R L SL} {
  lappend kit_lefs [readable [file join $lef asap7sc7p5t_28_${vt}_1x_220121a.lef]]
}
set findings {}

# bank utilization
# OpenROAD counts standard cells, taps and macros over the core and leaves out fill.
foreach file $kit_lefs {
  read_lef $file
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef [readable [file join $lef $macro.lef]]
}
read_def $bank_def
set block [ord::get_db_block]
if {[$block getName] ne "lathe_bank"} {
  error "$bank_def holds [$block getName], not lathe_bank"
}
report_design_area
set utilization [expr {100.0 * [rsz::utilization]}]
puts [format "lathe_bank: utilization %.2f%%, target %.1f%% +-%.1f" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  lappend findings [format "bank utilization %.2f%% is not within %.1f points of %.1f%%" \
    $utilization $tolerance_pct $target_pct]
}

# bank instances of the placed top
# The top goes into a database of its own, beside the bank's.
set db [odb::dbDatabase_create]
foreach file $kit_lefs {
  odb::read_lef $db $file
}
odb::read_lef $db $bank_abstract
set chip [odb::read_def [$db getTech] $top_def]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  error "cannot read $top_def"
}
set top [$chip getBlock]
set dbu [$top getDefUnits]
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$top findInst u_bank$bank]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lathe_bank"} {
    error "$top_def has no lathe_bank instance u_bank$bank"
  }
  if {![$inst isPlaced]} {
    error "u_bank$bank is not placed"
  }
  set box($bank) [$inst getBBox]
}

# channels between banks
# Bank b stands in column b[0] and row b[2:1], so its east neighbour is b + 1 and its
# north neighbour b + 2.
set channels {}
for {set row 0} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set east [expr {$west + 1}]
  lappend channels columns u_bank$west u_bank$east \
    [expr {double([$box($east) xMin] - [$box($west) xMax]) / $dbu}]
}
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    set south [expr {2 * $row + $column}]
    set north [expr {$south + 2}]
    lappend channels rows u_bank$south u_bank$north \
      [expr {double([$box($north) yMin] - [$box($south) yMax]) / $dbu}]
  }
}
foreach {kind first second width} $channels {
  puts [format "lathe_gsu: channel between %s, %s to %s, %.3f um" $kind $first $second $width]
  if {$width <= 0} {
    lappend findings "$first and $second overlap or are out of order"
  } elseif {$width > $channel_limit} {
    lappend findings [format "channel between %s, %s to %s, is %.3f um, over %.1f um" $kind $first $second $width $channel_limit]
  }
}

if {[llength $findings] > 0} {
  error "FAIL [join $findings {; }]"
}
puts "PASS bank utilization and channels"
