source $::env(FLOW_SCRIPTS)/global_route_prepare.tcl

# by default the hold repair keeps slack in hand past HOLD_SLACK_MARGIN at every end that it pads, which with
# both corners put five or six buffers on each bit of the through bus where three or four meet the margin;
# the stage calls the stock helper, so that helper is wrapped
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
  repair_timing_stock {*}$args -hold_missed_only
}
