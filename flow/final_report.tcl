# Final timing at both corners

# Read the extracted wires into each corner
#
# The stock report reads the SPEF once, into the first corner, which left the
# fast corner's hold a few ps off sign-off. ASAP7 has one set of extraction
# rules, so both corners take the same file.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Report each corner, and print the worst setup and hold slack of each
# over the reported paths
proc worst_slack_in {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set worst "none"
    foreach {line slack} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    foreach {check kind} {max setup min hold} {
        set path $reports/6_${corner}_$kind.rpt
        report_checks -path_delay $check -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 > $path
        puts "Final $kind slack at the $corner corner: [worst_slack_in $path] ps"
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_design_area
