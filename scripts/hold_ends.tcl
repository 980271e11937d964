# hold slack at FF of named ends of the top, as a layout session reads them
source [file join [file dirname [info script]] .. flow lathe_gsu settings.tcl]
set corners $::env(HOLD_ENDS_CORNERS)
foreach corner $corners {
  if {![info exists corner_tag($corner)]} {
    error "unknown corner $corner"
  }
}
read_db $::env(HOLD_ENDS_ODB)
source [file join $common libraries.tcl]
foreach corner $corners {
  read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set spef $::env(HOLD_ENDS_SPEF)
if {$spef eq ""} {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  set spef [file join [file dirname $::env(HOLD_ENDS_REPORT)] router.spef]
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
source [file join $common constraints.tcl]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# release 1.0's thinnest ends at FF
set ends {
  {u_sequencer/request_seen_low$_DFFE_PP_}
  {u_status_return/g_bank[1].stage_data[17]$_DFF_P_}
  {u_status_return/g_bank[7].stage_data[7]$_DFF_P_}
  {u_status_return/g_bank[7].stage_data[2]$_DFF_P_}
  {u_collector/g_lane[5].data[20]$_DFF_P_}
  {u_ring_station/rdata[88]$_SDFF_PP0_}
  {u_ring_station/in_frame[38]$_DFF_P_}
}
if {[info exists ::env(HOLD_ENDS_NAMES)] && $::env(HOLD_ENDS_NAMES) ne ""} {
  set ends $::env(HOLD_ENDS_NAMES)
}
set lines {}
foreach end $ends {
  set cell [get_cells -quiet $end]
  if {[llength $cell] != 1} {
    error "no register $end"
  }
  set pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set paths [find_timing_paths -path_delay min -corner ff -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path to $end"
  }
  lappend lines [format "%s %.1f" $end [get_property [lindex $paths 0] slack]]
}
set file [open $::env(HOLD_ENDS_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
