# Repair of the functional ECO's cells

# The router's own repair extracts, repairs and routes the changes in rounds.
# Cells outside the ECO are marked dont_touch by the caller.
repair_routed_timing -setup_margin $::env(LIMIT_SETUP_MARGIN) -hold_margin $::env(LIMIT_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
