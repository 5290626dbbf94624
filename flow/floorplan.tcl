# Floorplan outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the clock muxes and stagger delay lines as the RTL places them. Buffer
# removal and repair would otherwise dissolve the delay lines.
set kept 0
foreach inst [$block getInsts] {
    if {[string match u_clock_ctrl.* [$inst getName]] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Kept $kept clock mux and delay cells as the RTL places them"

# Swap in the scan flops first, so that the outline counts their area. A
# netlist that already has its scan chains, as the compact derivative's has,
# keeps them, and its scan delay lines and port buffers are kept as well.
if {[info exists ::env(SCAN_FROM_NETLIST)] && $::env(SCAN_FROM_NETLIST)} {
    foreach inst [$block getInsts] {
        if {[string match scan_delay_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "Scan chains kept from the netlist, $kept cells kept as they are"
} else {
    source $::env(PROJECT_DIR)/flow/scan_swap.tcl
}

# Sum standard cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive a core of the target utilization at the given aspect, rounded up
# to an even number of rows and a whole number of sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set height_needed [expr {sqrt($core_needed / $aspect)}]
set rows [expr {int(ceil($height_needed / $row_height / 2.0)) * 2}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $core_height / $site_width - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "Outline derivation"
set cell_count [expr {[llength [$block getInsts]] - $macro_count}]
puts [format "  %-44s %10.1f um2" "standard cells, $cell_count with scan flops" $cell_area]
puts [format "  %-44s %10.1f um2" "SRAMs, $macro_count" $macro_area]
puts [format "  %-44s %10.1f um2" "core for [format %g [expr {100 * $utilization}]]% utilization" $core_needed]
puts [format "  %-44s %10.3f um" "height, sqrt(core / $aspect)" $height_needed]
puts [format "  %-44s %10.3f um" "height, $rows rows of $row_height um" $core_height]
puts [format "  %-44s %10.3f um" "width, $aspect x height in $sites sites of $site_width um" $core_width]
puts [format "  %-44s %10.2f %%" "utilization of the core" $core_util]
puts [format "  %-44s %.3f x %.3f um" "die with a margin of $margin um" $die_width $die_height]

# A frozen outline in the settings wins over the derived one
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "  frozen outline used: die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
    set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
    set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
