source [file join [file dirname [info script]] settings.tcl]

# one corner a session
# With several corners loaded, every view would take the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
set corner_tag(tt) TT
if {![info exists corner_tag($view_corner)]} {
  error "unknown corner $view_corner, expected one of [array names corner_tag]"
}
set corners [list $view_corner]
set views [file join $build views_routed]
if {[info exists ::env(BANK_ROUTED_VIEWS)]} {
  set views $::env(BANK_ROUTED_VIEWS)
}
file mkdir $views

read_db [file join $build route.odb]
source [file join $common libraries.tcl]
source [file join $platform setRC.tcl]

# constraints of the views
# The port drivers are left out, since write_timing_model counts a driving cell into
# every arc of the model. scan_en is left free, so that the model keeps the checks of
# the scan ports, which the top needs in its shift mode.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*scan_en}]
set sdc [file join $views ${design}_$view_corner.sdc]
set file [open $sdc w]
puts -nonewline $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
source [file join $common constraints.tcl]
# the extraction of the final DEF, made the way sign-off extracts (flow/common/extract.tcl)
read_spef [file join $build final.spef]

source [file join [file dirname [info script]] clock_mean.tcl]

# timing model, and the abstract once
write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
  [file join $views ${design}_$view_corner.lib]
if {$view_corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
