# repair of the last setup and hold misses on extracted wires, once the detailed routes stand; each round
# routes the changed nets again and is undone if it loses
define_process_corner -ext_model_index 0 X

# the stock detailed-route stage bars no cell, and without this the hold repair took the small HB cells
set_dont_use $::env(DONT_USE_CELLS)

# hold is padded to the margin and no further, as after global routing
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)]
