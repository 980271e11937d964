set block [ord::get_db_block]

# hold with scan_en held low and free
# With scan_en free, the shift paths from QN to SI are timed too.
set summary [open [file join $reports ${stage}_summary.txt] a]
foreach state {func scan} {
  if {$state eq "scan"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach corner $corners {
    set hold_slack($state,$corner) [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts $summary [format "hold_%s_%s_ps %.1f" $state $corner $hold_slack($state,$corner)]
  }
}
set_case_analysis 0 [get_ports scan_en]

# mean arrival at the registers and at each macro
foreach corner $corners {
  puts $summary [format "clock_mean_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
  set arrivals {}
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend arrivals [format "%s %.1f" $corner [expr {($early + $late) / 2}]]
  }
  puts $summary "clock_macro [get_full_name $pin] [join $arrivals {, }]"
}
close $summary

set file [file join $reports ${stage}_clock.rpt]
report_clock_latency -digits 1 > $file
report_clock_skew -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > [file join $reports ${stage}_hold.rpt]
