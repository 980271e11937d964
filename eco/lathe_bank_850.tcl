source [file join [file dirname [info script]] .. flow lathe_bank settings.tcl]

# the bank routes on M2 to M6, and a round may touch 3% of its instances
set route_layers {-bottom_routing_layer M2 -top_routing_layer M6}
set touch_limit_pct 3.0

# power recovery
# At 850 MHz the top's static drop read 1.502% of its 1.5% share, nearly all of it
# at the banks' supply pins, so the bank round lowers the bank's own power.
set eco_recover_power 10

source [file join [file dirname [info script]] round.tcl]
