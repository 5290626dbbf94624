# Timing model of one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
puts "Timing model at $corner from $::env(HANDOFF_SDC)"

# Load this corner alone, without input drivers
source [file join [file dirname [info script]] handoff_paths.tcl]
read_corner $corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set model $work/${design}_func_$corner.lib
write_timing_model -library_name ${design}_func_$corner $model
puts "Wrote $model"
