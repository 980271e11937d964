# The opening of every session of a round: the database at ECO_START, the
# libraries and bank views of the session's corners, the constraints at the period
# of the environment's CLK_PERIOD (850 MHz, set by the make rule), and the level's
# margins and share.
read_db $::env(ECO_START)
source [file join $common libraries.tcl]
if {[info exists bank_master]} {
  foreach corner $corners {
    read_liberty -corner $corner [file join $bank_views ${bank_master}_$corner.lib]
  }
}
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
# A session on given parasitics (session_spef, at its one corner) reads them before
# the constraints, as sign-off does, so that the port budgets' reference registers
# are picked on them, and again after, since a load that the constraints set is
# timed wrongly until the parasitics are read again.
if {[info exists session_spef]} {
  read_spef -corner $corners $session_spef
}
source [file join $common constraints.tcl]
if {[info exists session_spef]} {
  read_spef -corner $corners $session_spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $::env(LAYOUT_HOOKS) eco.tcl]

# round limits, set by the level's script; a trial may override them
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
foreach name {eco_setup_margin eco_hold_margin hold_corner touch_limit_pct route_layers} {
  if {![info exists $name]} {
    error "the level's script sets no $name"
  }
}
if {[info exists ::env(ECO_TOUCH_LIMIT_PCT)]} {
  set touch_limit_pct [expr {min($touch_limit_pct, $::env(ECO_TOUCH_LIMIT_PCT))}]
}
set fillers {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
