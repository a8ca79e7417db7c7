source $::env(FLOW_PROJECT_DIR)/constraints/func.sdc
# leaves one output without a budget
unset_output_delay -clock clk_core [get_ports car_valid]
