# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival at the port registers. The chain
# exception that the scan stitch added stays in force.
set ::clock_tree_built 1
read_sdc $::env(KAERSUTITE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
