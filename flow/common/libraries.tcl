define_corners {*}$corners

set folder [file join $platform lib NLDM]
foreach corner $corners {
  set tag $corner_tag($corner)
  foreach vt $vt_list {
    read_liberty -corner $corner [file join $folder asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz]
    read_liberty -corner $corner [file join $folder asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz]
    read_liberty -corner $corner [file join $folder asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz]
    read_liberty -corner $corner [file join $folder asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
    read_liberty -corner $corner [file join $folder asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz]
  }

  # the macros have a typical view only, used at both corners
  foreach macro $macros {
    read_liberty -corner $corner [file join $folder $macro.lib]
  }
}

set_dont_use $dont_use

# flavors for the clock tree alone, which cts.tcl frees while it builds the tree
if {[info exists clock_only_vt_list]} {
  foreach vt $clock_only_vt_list {
    set_dont_use [get_lib_cells *_ASAP7_75t_$vt]
  }
}
