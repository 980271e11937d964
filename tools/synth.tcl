lassign $argv level out_dir sdc threads
set sources [lrange $argv 4 end]
set_thread_count $threads

# libraries, slow corner, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {R L} {
  read_liberty \
    $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# cells
# Flops are swapped for scan flops after the floorplan, so only flops with an
# SDFH or SDFL twin of the same output may be used. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# sources
if {$level eq "lathe_gsu"} {
  read_rtl -top lathe_gsu -blackbox lathe_bank $sources
} else {
  read_rtl -top $level $sources
}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay modules, optimized across their borders
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# The layout derates late paths by 5%. Synthesis takes 10%, which leaves room for
# what placement and repair lose.
set_timing_derate -late -cell_delay 1.10

# An always-enabled clock gate would be folded away without dont_touch. Registers
# (named with a $_ tag) are passed over, as they have no cell yet.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {![string match {*$_*} [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

# cells by unit and by threshold voltage
set units [dict create]
set copies [dict create]
set flavors [dict create]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {$ref eq "lathe_bank"} {
    continue
  }
  set name [get_full_name $cell]
  set unit "(own)"
  if {[string first / $name] >= 0} {
    set unit [regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {[*]}]
    dict set copies $unit [lindex [split $name /] 0] 1
  }
  dict incr units $unit
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $ref -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict incr flavors macro
  }
}
set total 0
dict for {unit count} $units {
  incr total $count
}
set report [open $out_dir/units.txt w]
puts $report [format "%-40s %8s %9s" unit cells instances]
foreach unit [lsort [dict keys $units]] {
  set count [expr {[dict exists $copies $unit] ? [dict size [dict get $copies $unit]] : 1}]
  puts $report [format "%-40s %8d %9d" $unit [dict get $units $unit] $count]
}
puts $report [format "%-40s %8d" total $total]
puts $report ""
puts $report [format "%-40s %8s %9s" threshold cells share]
dict for {flavor count} $flavors {
  puts $report [format "%-40s %8d %8.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report

write_netlist $out_dir/$level.v
