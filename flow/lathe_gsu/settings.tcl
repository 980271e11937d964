set design lathe_gsu
set root [file normalize [file join [file dirname [info script]] .. ..]]
set common [file join $root flow common]
set platform [file join $::env(FLOW_HOME) platforms asap7]

# inputs and outputs
set build [file join $root build $design]
if {[info exists ::env(GSU_BUILD)]} {
  set build $::env(GSU_BUILD)
}
set netlist [file join $build synth $design.v]
if {[info exists ::env(GSU_NETLIST)]} {
  set netlist $::env(GSU_NETLIST)
}
set sdc [file join $root constraints ${design}_func.sdc]
if {[info exists ::env(GSU_SDC)]} {
  set sdc $::env(GSU_SDC)
}
set bank_views [file join $root build lathe_bank views]
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_views $::env(BANK_VIEWS)
}
set reports [file join $build reports]
file mkdir $reports

# run
set threads 8
set_thread_count $threads

# libraries
# SLVT is read for the clock tree, as in the bank, and libraries.tcl bars it elsewhere.
# It stays in vt_list because the fill beside SLVT cells must be SLVT too.
set vt_list {R L SL}
set clock_only_vt_list {SL}
set corners {ss ff}
set setup_corner ss
set corner_tag(ss) SS
set corner_tag(ff) FF
# The banks are the only macros. Their views are read for each corner after the cells,
# so the list of platform macros stays empty.
set macros {}
set bank_master lathe_bank
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set lef_files [list [file join $platform lef asap7_tech_1x_201209.lef]]
foreach vt $vt_list {
  lappend lef_files [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
lappend lef_files [file join $bank_views $bank_master.lef]
set site asap7sc7p5t

# floorplan
set core_margin 1.08
set strip_west 30.0
set strip_east 25.0
set strip_north 20.0
set strip_south 10.8
set channel_limit 12.0
# Bank corners sit on whole rows and sites and on the M4 and M5 tracks, so that the bank
# pins lie on the top's tracks. Channels are the widest that this step allows under the limit.
set bank_step_x 0.432
set bank_step_y 2.16
set macro_halo 2.0
# crossbar and collector regions reach this far beyond their pins
set region_margin 4.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers, M1 for cell pins only
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_layer_west_east M4
set pin_layer_north_south M5
# Four tracks a pin keep the 384 request pins within 74 um, beside a compact crossbar.
set pin_pitch 0.192
set pin_depth 0.5

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.72 pitch 5.4 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
# pdngen puts V6 cuts 34 nm apart, closer than the rule deck allows (45 nm), so the vias
# between M6 and M7 get a cut pitch of their own.
set via_m6_m7_pitch 0.08

# scan
set scan_chains 9
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.50
set slew_margin 10
set cap_margin 10

# The setup margin is what the 850 MHz timing ECO will need, so the ECO stays small.
set setup_margin 45
# the stage fails below 5% of the period
set wns_limit -61

# clock tree
# The bank registers' clock is the pin's arrival plus the midway of the clock tree
# paths in the bank's model, at the pin's slew, and the registers' mean against that
# midway (clock_mean.tcl of the bank). The farthest banks come out of routing later
# against the top's registers than the tree stage's estimates put them, so the clock
# tree stage leaves each bank early by bank_clock_early, and the routing stages trim
# the others with buffers at their pins.
set bank_clock_cells [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {format BUFx%s_ASAP7_75t_SL $size}]
set bank_clock_early 24.0
set bank_clock_tolerance 2.0
set banks {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend banks u_bank$index
}

# Hold margins of the three repairs. Ports are timed from the register nearest the
# mean clock arrival, which the flow picked on estimates and sign-off on extracted
# wires: at FF the flow's last repair read 3.6 to 8.4 ps where sign-off read 0.7 to
# 2.8. The routing stage now picks it on extracted wires too. The first margin need
# only spare the later repairs.
set hold_margin_tree 5
set hold_margin_global_route 6
set hold_margin_extracted 6

# Hold margin of the routing stage's last repair, at FF alone on sign-off's way of
# extraction (flow/common/route_hold.tcl): the 12 ps that the specification derives for
# the 850 MHz rounds, and 1 ps for the wires of the nets that the repair changes, which
# are routed after it.
set route_hold_margin 13

# A derivative's sizes and files, read last so that they replace the ones above.
if {[info exists ::env(GSU_DERIVATIVE_SETTINGS)]} {
  source $::env(GSU_DERIVATIVE_SETTINGS)
}
