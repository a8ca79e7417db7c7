source $::env(FLOW_PROJECT_DIR)/constraints/func.sdc
# takes the bound off the APB reset pin, which then leaves its two first stages unconstrained
unset_path_exceptions -from [get_ports rst_apb_n] -to [get_cells {apb_reset.released_first* control_crossing.source_reset_sync.meta*}]
