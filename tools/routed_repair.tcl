# repair of the last setup and hold misses on extracted wires, once the detailed routes stand; each round
# routes the changed nets again and is undone if it loses
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
