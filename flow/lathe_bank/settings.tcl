set design lathe_bank
set root [file normalize [file join [file dirname [info script]] .. ..]]
set common [file join $root flow common]
set platform [file join $::env(FLOW_HOME) platforms asap7]

# inputs and outputs
set build [file join $root build $design]
if {[info exists ::env(BANK_BUILD)]} {
  set build $::env(BANK_BUILD)
}
set netlist [file join $build synth $design.v]
if {[info exists ::env(BANK_NETLIST)]} {
  set netlist $::env(BANK_NETLIST)
}
set sdc [file join $root constraints ${design}_func.sdc]
if {[info exists ::env(BANK_SDC)]} {
  set sdc $::env(BANK_SDC)
}
set reports [file join $build reports]
file mkdir $reports

# run
set threads 8
set_thread_count $threads

# libraries
# SLVT is read for the clock tree, and libraries.tcl bars it elsewhere. It stays in
# vt_list because the fill beside SLVT cells must be SLVT too.
set vt_list {R L SL}
set clock_only_vt_list {SL}
set corners {ss ff}
set setup_corner ss
set corner_tag(ss) SS
set corner_tag(ff) FF
set macros {fakeram_256x128 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set lef_files [list [file join $platform lef asap7_tech_1x_201209.lef]]
foreach vt $vt_list {
  lappend lef_files [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  lappend lef_files [file join $platform lef $macro.lef]
}
set site asap7sc7p5t

# floorplan
set utilization 54.0
set aspect 1.6
# taps, repair and the clock tree grow the scan netlist by about this much
set area_growth 1.12
set core_margin 1.08
# two stacked 256x64 srams and the row between them
set band_height 84.27
# shares of the width beside the srams; the east strip takes the rest
set channel_shares {west 0.40 adam 0.36 lookup 0.12}
set band_script [file join $root flow $design band.tcl]
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers, M1 for cell pins only
set signal_layers M2-M6
set clock_layers M4-M6

# pins
set pin_layer_west_east M4
set pin_layer_south M5
set pin_pitch 0.576
set pin_depth 0.5

# power grid
set rail_width 0.018
set rail_pitch 0.54
# Most of the static drop is in the rails between M5 straps: at a pitch of 2.7 um
# the placed bank read 1.54% on VSS.
# The offset keeps every M5 strap at least 0.1 um from the ends of the srams'
# M4 supply stripes at their pin edges, where a via's M4 stood 36 nm from the
# router's wires onto the pins (M4.S.2); pdn.tcl checks it.
set strap_m5 {width 0.12 spacing 0.072 pitch 1.8 offset 0.522}
set sram_via_clearance 0.1
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_voltage 0.63
set sram_power(fakeram_256x128) 3.0e-3
set sram_power(fakeram_256x64) 1.8e-3
set ir_limit_pct 1.0

# scan
set scan_chains 2
# height of the serpentine stripes that order each chain
set scan_stripe 5.4
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.40
set slew_margin 10
set cap_margin 10

# The setup margin is what the 850 MHz timing ECO will need, so the ECO stays small.
set setup_margin 45
# the stage fails below 5% of the period
set wns_limit -61

# Hold margin of the routing stage's last repair, at FF alone on sign-off's way of
# extraction (flow/common/route_hold.tcl): the 12 ps that the specification derives for
# the 850 MHz rounds, and 1 ps for the wires of the nets that the repair changes, which
# are routed after it.
set route_hold_margin 13

# A derivative's sizes and files, read last so that they replace the ones above.
if {[info exists ::env(BANK_DERIVATIVE_SETTINGS)]} {
  source $::env(BANK_DERIVATIVE_SETTINGS)
}
