# Repair on extracted wires

# The router's own repair extracts, repairs and routes the changes in rounds
# on the routed database. hold_margin is set by the caller for its mode.
# ECO_FLOW_REPAIR_ARGS adds options to the round of the flow's constraints,
# and with REPAIR_KEEP_LOGIC set the repair keeps the logic as it is.
set repair_options {}
if {$sdc eq "flow" && [info exists ::env(ECO_FLOW_REPAIR_ARGS)]} {
    set repair_options $::env(ECO_FLOW_REPAIR_ARGS)
}
if {[info exists ::env(REPAIR_KEEP_LOGIC)] && $::env(REPAIR_KEEP_LOGIC)} {
    lappend repair_options -repair_args -skip_pin_swap
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$repair_options
