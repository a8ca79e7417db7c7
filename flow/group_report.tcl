# setup slack of every endpoint below a bound, with the start of its worst path, for the group table of
# scripts/group_summary.py; a placed stage is timed on estimated wires, a routed one on its SPEF
foreach lib $::env(GROUP_REPORT_LIBS) { read_liberty $lib }
read_db $::env(GROUP_REPORT_DB)
if {[info exists ::env(GROUP_REPORT_SPEF)] && $::env(GROUP_REPORT_SPEF) ne ""} {
  read_spef $::env(GROUP_REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(GROUP_REPORT_SDC)

set bound $::env(GROUP_REPORT_SLACK)
set file [open $::env(GROUP_REPORT_OUT) w]
puts $file "# setup at [lindex $::env(GROUP_REPORT_LIBS) 0], endpoints below $bound ps"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $file [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
puts $file "# endpoints $count"
close $file
