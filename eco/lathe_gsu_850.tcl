source [file join [file dirname [info script]] .. flow lathe_gsu settings.tcl]

# the top routes on M2 to M7, and a round may touch 5% of its instances
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set touch_limit_pct 5.0

# setup margin for the second stepping, the bank's
set eco_setup_margin 90

# hold margin for the second stepping, derived in the specification, at the fast
# corner where hold binds
set eco_hold_margin 12
set hold_corner ff

# the round's sessions: start, hold, round (ECO_STAGE, set by the make rule)
source [file join [file dirname [info script]] $::env(ECO_STAGE).tcl]
