source $::env(FLOW_PROJECT_DIR)/constraints/func.sdc
# names a port that the design does not have
set_false_path -to [get_ports no_such_port]
