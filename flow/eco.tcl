# Timing repair on the routed layout

set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

# Read the slow and fast corners, with the SRAMs' one view in each
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

# Time one mode: the flow's constraints, or a sign-off mode's after the tree
read_db $results/6_final.odb
set sdc $::env(ECO_SDC)
if {$sdc eq "flow"} {
    read_sdc $results/6_final.sdc
} else {
    set ::clock_tree_built 1
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "ECO with the constraints of $sdc"
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Take the fillers out, so that new cells find room
remove_fillers

# Repair on extracted wires, route the changes and extract again
#
# Hold repair may take the HB delay cells here too, as after the clock tree.
set hold_cells {}
foreach size {1 2 3 4} {
    foreach vt {R L SL} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
    }
}
unset_dont_use $hold_cells
set hold_margin [expr {$sdc eq "flow" ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_TEST_HOLD_MARGIN)}]

# Run the repair of the hook that ROUTED_REPAIR_TCL names
#
# The routed repair is a command of the router's own, so it stands in tools/.
source $::env(ROUTED_REPAIR_TCL)
set_dont_use $hold_cells

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the worst slacks of the last round, which CI holds against the
# pending list
if {$sdc eq "flow"} {
    set result [open $::env(REPORTS_DIR)/7_eco_slack.txt w]
    puts $result [format "setup_ps %.1f" [sta::worst_slack -max]]
    puts $result [format "hold_ps %.1f" [sta::worst_slack -min]]
    close $result
}

# Save the database, the DEF that sign-off reads, and the netlist and
# parasitics of the repaired layout
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
puts "ECO written to $results/6_final.odb, .def, .v and .spef"
