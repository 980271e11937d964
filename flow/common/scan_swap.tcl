set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# swap by name, keeping every connection
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} {
    continue
  }
  if {![dict exists $scan_map $base]} {
    continue
  }
  set master [$db findMaster [dict get $scan_map $base]_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# every register must now be a scan flop
set plain {}
foreach cell [all_registers -cells] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![string match SDF* $master] && $master ni $macros} {
    lappend plain "[get_full_name $cell] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped"
