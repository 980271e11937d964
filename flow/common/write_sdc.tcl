source $::env(LAYOUT_SETTINGS)
set sdc $::env(VIEW_SDC)

read_db [file join $build route.odb]
source [file join $common libraries.tcl]
if {[info exists bank_master]} {
  foreach corner $corners {
    read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
  }
}
source [file join $platform setRC.tcl]
foreach corner $corners {
  read_spef -corner $corner [file join $build final.spef]
}

set ::clock_tree_built 1
source [file join $common constraints.tcl]
write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC_OUT)
