# ROUTED TIMING REPAIR
# Rounds of setup, hold and limit repair on extracted wires, each routed again and kept only
# when it gains.
# A fill share above 0.002 puts ten times the share on wire capacitance near the target, so
# FINAL_CAP_SHARE 0.012 repairs against the slow corner's 12% of extra capacitance.
repair_routed_timing -rounds 6 -more_rounds -all_gains -fill_share $::env(FINAL_CAP_SHARE) \
    -setup_margin $::env(FINAL_SETUP_MARGIN) -hold_margin $::env(FINAL_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)] \
    -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
