# Layout pictures

set results [file normalize $::env(FLOW_RESULTS)]
set reports [file normalize $::env(FLOW_REPORTS)]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $results/$stage.def

set no_supply [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

# Placement with the power grid
save_image -width 1600 $reports/${stage}_grid.png

# Placement alone
save_image -width 1600 {*}$no_supply $reports/${stage}_cells.png

# Estimated congestion of the signal nets
save_image -width 1600 {*}$no_supply -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $reports/${stage}_congestion.png
puts "Pictures written to $reports"
