# Final DEF

set results $::env(FLOW_RESULTS)
read_db $results/6_final.odb

# Write the DEF that sign-off reads
write_def $results/6_final.def
puts "Wrote $results/6_final.def"
