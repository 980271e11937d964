# connectivity of a netlist, flattened as the layout flattens it, for
# eco/discard_plan.py: one line for each instance, pin and port
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
foreach lef [setting DUMP_LEFS] {
  read_lef $lef
}
read_verilog [setting DUMP_NETLIST]
link_design [setting DUMP_TOP]

set block [ord::get_db_block]
set file [open [setting DUMP_OUT] w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  puts $file [list port [$port getName] [$port getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach inst [$block getInsts] {
  puts $file [list inst [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $file [list pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]]
  }
}
close $file
puts "dump: [llength [$block getInsts]] instances of [setting DUMP_NETLIST]"
