# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival at the port registers. The chain
# exception that the scan stitch added stays in force.
set ::clock_tree_built 1
read_sdc $::env(KAERSUTITE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with the usual cells, keeping the logic where REPAIR_KEEP_LOGIC asks
set repair_options [expr {[info exists ::env(REPAIR_KEEP_LOGIC)] && $::env(REPAIR_KEEP_LOGIC) ? "-skip_pin_swap" : ""}]
repair_timing -setup -repair_tns 100 -verbose {*}$repair_options

# Repair hold with the delay cells freed
#
# The platform bars every xp cell, the HB delay cells among them. They give
# about twice the hold delay of a BUFx2 for the same area, so hold repair may
# take them. They are barred again afterwards, so that later repairs keep to
# the usual buffers.
set hold_cells {}
foreach size {1 2 3 4} {
    foreach vt {R L SL} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
    }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells

detailed_placement
estimate_parasitics -placement

# Report slack and the hold cells added
report_worst_slack -max
report_worst_slack -min
report_tns
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
puts [format "Hold cells: %d, %.1f um2" $hold_count $hold_area]
