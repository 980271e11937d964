source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank_clock.tcl]
set stage balance

# banks against the top's registers, on the extraction of the routed DEF
# The detailed-routing stage balances them on the router's own extraction, which gives
# the clock trunks less capacitance than sign-off's.
read_db [file join $build droute.odb]
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set spef [file join $build droute.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}
source [file join $common constraints.tcl]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $::env(LAYOUT_HOOKS) route.tcl]
source [file join $root eco inventory.tcl]
eco_check_annotation $spef

set fillers {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}

set before [eco_inventory]
remove_fillers
global_route -start_incremental
set tree_paths [clock_tree_paths]
set lines {}
foreach bank $banks {
  set registers [talking_registers $bank]
  set was [bank_lateness $bank $registers $tree_paths]
  lassign [delay_bank_clock $bank $registers $tree_paths 0.0 {}] removed added off
  lappend lines [format "%s %+.1f ps before, loses %d and gets %d trim buffers, %+.1f ps after" \
    $bank $was $removed $added $off]
  puts "balance: [lindex $lines end]"
}
set changes [eco_compare $before [eco_inventory]]
lappend lines "cells added [llength [dict get $changes added]], resized [llength [dict get $changes resized]], removed [llength [dict get $changes removed]]"
eco_route_changes $before {-bottom_routing_layer M2 -top_routing_layer M7} [file join $reports ${stage}_drc.rpt] $fillers

write_db [file join $build balance.odb]
write_def [file join $build balance.def]
set file [open [file join $reports ${stage}.txt] w]
puts $file [join $lines "\n"]
close $file
