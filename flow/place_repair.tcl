# Setup repair after placement

# Repair setup on the placed netlist and legalize what moved. It runs once
# after global placement and again after detailed placement, since
# legalization lengthens some wires. Hold waits for the clock tree. With
# REPAIR_KEEP_LOGIC set, as the compact derivative sets it, the repair keeps the
# logic as it is and only sizes and buffers.
set repair_options [expr {[info exists ::env(REPAIR_KEEP_LOGIC)] && $::env(REPAIR_KEEP_LOGIC) ? "-skip_pin_swap" : ""}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$repair_options
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
