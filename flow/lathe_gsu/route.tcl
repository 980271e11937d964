source [file join [file dirname [info script]] settings.tcl]

# hold at FF alone on sign-off's way of extraction, after detailed routing (droute.tcl)
# and the banks' balance on that extraction (balance.tcl)
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set shift_sdc [file join $root constraints ${design}_shift.sdc]
set hold_margin $route_hold_margin
set hold_source balance
source [file join $common route_hold.tcl]
