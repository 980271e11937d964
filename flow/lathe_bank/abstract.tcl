source [file join [file dirname [info script]] settings.tcl]

# one corner a session
# With both corners loaded, the fast view takes the slow clock-to-output, which would hide
# hold misses at the top.
set view_corner $::env(VIEW_CORNER)
if {$view_corner ni $corners} {
  error "unknown corner $view_corner, expected one of $corners"
}
set corners [list $view_corner]
set view_source place
if {[info exists ::env(VIEW_SOURCE)]} {
  set view_source $::env(VIEW_SOURCE)
}
set views [file join $build views]
if {[info exists ::env(BANK_VIEWS)]} {
  set views $::env(BANK_VIEWS)
}
file mkdir $views

read_db [file join $build $view_source.odb]
source [file join $common libraries.tcl]
source [file join $platform setRC.tcl]

# constraints of the views
# A driving cell on the clock port would add its delay to every arc of the model, so the
# port drivers are left out. scan_en is left free, so that the model keeps the checks of
# the scan ports for the top's shift mode.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*scan_en}]
set sdc [file join $views ${design}_$view_corner.sdc]
set file [open $sdc w]
puts -nonewline $file [join $lines "\n"]
close $file
source [file join $common constraints.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_mean.tcl]

# timing model, and the abstract once
write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
  [file join $views ${design}_$view_corner.lib]
if {$view_corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
