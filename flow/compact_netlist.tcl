# Compact derivative netlist

# The derivative keeps release 1.2's logic, scan chains included, so that
# only sizes and buffers differ. It starts from release 1.0's routed
# netlist, whose logic release 1.2 keeps, without the cells that a layout
# adds: taps, fill, the clock tree, and every repair and hold buffer.
source $::env(PROJECT_DIR)/scripts/corner_libraries.tcl
read_corner_libraries SS
read_db $::env(COMPACT_SOURCE_DB)
set block [ord::get_db_block]
puts "Compact netlist from $::env(COMPACT_SOURCE_DB): [llength [$block getInsts]] instances"

# Take out taps and fill
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "  $physical tap and fill cells taken out"

# Take out the clock tree by hand first, with every cell free: the tree's
# buffers that drive the clock muxes cannot be taken out while those are
# dont_touch. Each buffer's loads move to its input net.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
        continue
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr clock_buffers
}
puts "  $clock_buffers clock tree buffers taken out"

# Keep the cells whose delay or place is their function: the clock muxes and
# stagger delay lines, the scan data delay lines and the scan_out buffers
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {([string match u_clock_ctrl.* $name] && ![regexp {^(DFF|SDF)} $master])
        || [string match scan_delay_* $name] || [string match scan_out_buffer_* $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "  $kept delay, mux and scan port cells kept"

# Take out every other buffer
set before [llength [$block getInsts]]
remove_buffers
puts "  [expr {$before - [llength [$block getInsts]]}] buffers taken out"

# Count what is left of buffers and delay cells
set left [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr left [expr {[$inst isDoNotTouch] ? "kept" : "other"}]
    }
}
puts "  buffers and delay cells left: [dict get [dict merge {kept 0 other 0} $left] kept] kept,\
[dict get [dict merge {kept 0 other 0} $left] other] other"
if {[dict exists $left other] && [dict get $left other] > 0} {
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            puts "    left: [$inst getName] [[$inst getMaster] getName]"
        }
    }
    utl::error FLW 950 "[dict get $left other] buffers could not be taken out"
}

write_verilog $::env(COMPACT_NETLIST)
puts "Compact netlist written to $::env(COMPACT_NETLIST): [llength [$block getInsts]] instances"
