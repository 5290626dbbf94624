# Hold repair of the scan ECO's new scan inputs

# The router's own repair, in the shift mode, on the nets that the caller
# leaves open. Setup in shift has the 10 ns period in hand and slew is not
# at issue on these nets, so only hold is repaired.
repair_routed_timing -setup_margin 0 -hold_margin $::env(SCAN_ECO_HOLD_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
