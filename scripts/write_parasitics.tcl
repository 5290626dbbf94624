# Parasitics of the routed layout

read_db $::env(TIMING_CHECK_DB)
puts "Parasitics: $::env(TIMING_CHECK_DB)"

# Extract with the platform's rules and write them for the timer
extract_parasitics -ext_model_file $::env(TIMING_CHECK_RULES)
write_spef $::env(TIMING_CHECK_SPEF)
puts "Parasitics: wrote $::env(TIMING_CHECK_SPEF)"
