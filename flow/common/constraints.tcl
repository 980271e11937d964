utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]

# a constraint on an object that is not there fails the stage
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|does nothing}]
if {[llength $unmatched] > 0} {
  error "constraints that match nothing in $sdc:\n[join $unmatched "\n"]"
}
