# Kaersutite-HA synthesis

# Run by tools/flow.mk from the project root: gatesyn tools/synth.tcl OUT_DIR
set out_dir [lindex $argv 0]
file mkdir $out_dir
set top kaersutite_ha
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Fix the thread count so that runs repeat exactly
set_thread_count 8

# Read the slow corner, flops from the first threshold, SRAMs last
set vt_list {RVT LVT SLVT}
set libs {}
foreach vt $vt_list {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib

# Bar DFFHQx4 and DFFLQx4, which have no scan twin, the scan flops, which
# are swapped in after the floorplan, and the small cells that the flow
# bars to ease routing. Clock gates and delay cells come from the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
read_liberty -dont_use $dont_use {*}$libs

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeram7_256x32.lef $lef_dir/fakeram_256x64.lef

# Read the RTL
set rtl_options {}
if {[info exists ::env(TRACKER_ENTRIES)] && $::env(TRACKER_ENTRIES) ne ""} {
    lappend rtl_options -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES)
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff constraints/kaersutite_ha_func.sdc

# Keep the kit cells that the RTL places (clock gates, clock muxes, delay lines)
set placed_cells [get_cells -hierarchical * -filter "ref_name =~ *_ASAP7_75t_*"]
puts "Kit cells placed by the RTL: [llength $placed_cells]"
set_dont_touch $placed_cells

synthesize

# Write the netlist and the reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_results
