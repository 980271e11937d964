# Extraction of a routed layout in OpenROAD, for the flow's hold stage and reports
# The router's own extraction differs from sign-off's net by net (the top's clock
# trunks carried 10 to 20% less capacitance, and its hold ends read up to 6 ps high).
# This session reads the layout as DEF with its LEFs, as sign-off does, gives the cut
# layers the platform's via resistances, and extracts with the platform's rules.
# Environment: EXTRACT_LEFS (technology LEF first), EXTRACT_DEF, EXTRACT_SPEF.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
set platform [file join [setting FLOW_HOME] platforms asap7]
foreach lef [setting EXTRACT_LEFS] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]
# set_layer_rc needs the units of a library
read_liberty [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
source [file join $platform setRC.tcl]
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "cut layer $layer has no resistance"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
# Flat instance names hold '/', so the divider is '|', as in sign-off's SPEF.
set spef [setting EXTRACT_SPEF]
write_spef $spef.part
set in [open $spef.part]
set out [open $spef w]
set replaced 0
while {[gets $in line] >= 0} {
  if {!$replaced && [string match {\*DIVIDER *} $line]} {
    set line {*DIVIDER |}
    set replaced 1
  }
  puts $out $line
}
close $in
close $out
file delete $spef.part
if {!$replaced} {
  error "no *DIVIDER line in the extracted SPEF"
}
puts "extract: wrote $spef"
