# Placed timing report

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]

# Read the slow corner
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $results/$stage.odb
read_sdc constraints/kaersutite_ha_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Time the functional mode with scan flops, clock gates, derates and uncertainty
puts "Placed timing, functional mode, slow corner, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Write the DEF for the pictures and the floorplan check
write_def $results/$stage.def
