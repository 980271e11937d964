# extraction of a routed DEF, as sign-off extracts it
# The router's own extraction differs from sign-off's net by net, so the hold and
# balance stages read this one.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
set platform [file join [setting FLOW_HOME] platforms asap7]
# technology LEF first
foreach lef [setting EXTRACT_LEFS] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]
# set_layer_rc needs the units of a library
read_liberty [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
source [file join $platform setRC.tcl]
# A cut layer that setRC.tcl missed would extract its vias with no resistance.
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
