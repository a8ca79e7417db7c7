# worst slack of the extracted layout at each corner, and the clock arrival at the port registers and SRAMs
set ::env(CLOCK_REPORT_STAGE) final
source $::env(FLOW_SCRIPTS)/clock_report.tcl

set summary [open $::env(REPORTS_DIR)/6_slack.txt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack] 0]
    puts $summary [format "%s %s worst slack %.1f" $scene $side [get_property $worst slack]]
  }
}
with_output_to_variable total { report_tns -max -digits 1 }
puts $summary "setup [string trim $total]"
with_output_to_variable total { report_tns -min -digits 1 }
puts $summary "hold [string trim $total]"
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_slack.txt]
