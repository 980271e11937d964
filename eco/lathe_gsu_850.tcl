source [file join [file dirname [info script]] .. flow lathe_gsu settings.tcl]

# the top routes on M2 to M7, and a round may touch 5% of its instances
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set touch_limit_pct 5.0

# power recovery, for the static drop at 850 MHz as in the bank's round
set eco_recover_power 10

source [file join [file dirname [info script]] round.tcl]
