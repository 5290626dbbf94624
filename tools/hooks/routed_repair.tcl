# Repair on extracted wires

# The router's own repair extracts, repairs and routes the changes in rounds
# on the routed database. hold_margin is set by the caller for its mode.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
