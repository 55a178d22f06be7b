# cells that repair added join the supply nets
global_connect

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]
foreach {corner side} {slow max fast min} {
  puts $channel "$corner $side: worst slack [format %.1f [worst_slack -corner $corner -$side]] ps, total [format %.1f [total_negative_slack -corner $corner -$side]] ps"
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
