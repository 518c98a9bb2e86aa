# ROUTED TIMING REPAIR
# Rounds of setup, hold and limit repair on extracted wires, each routed again and kept only
# when it gains.
repair_routed_timing -rounds 6 -more_rounds -all_gains \
    -setup_margin $::env(FINAL_SETUP_MARGIN) -hold_margin $::env(FINAL_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)] \
    -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
