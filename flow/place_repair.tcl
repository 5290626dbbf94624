# Setup repair after placement

# Repair setup on the placed netlist and legalize what moved. It runs once
# after global placement and again after detailed placement, since
# legalization lengthens some wires. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
