# Timing model of one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
puts "Timing model at $corner from $::env(HANDOFF_SDC)"

# Load this corner alone
#
# With a second corner in the session the fast model took the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $handoff/${design}_$corner.spef

# Read the functional constraints after the tree, without input drivers
#
# A driving cell on the clock port is counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set model $work/${design}_func_$corner.lib
write_timing_model -library_name ${design}_func_$corner $model
puts "Wrote $model"
