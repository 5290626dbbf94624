# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
#
# The platform prices clock wires at about 51 ohm/um, where M5, on which the
# trunks are routed, has about 19.
set_wire_rc -clock -layer M5

# Keep the delay lines and clock muxes out of the tree
#
# The floorplan hook already keeps these cells. Their nets are kept too, so
# that no buffer lands inside a stagger step.
set kept_nets 0
foreach inst [$block getInsts] {
    if {![string match u_clock_ctrl.* [$inst getName]] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
            $net setDoNotTouch 1
            incr kept_nets
        }
    }
}
puts "Clock tree: $kept_nets delay line nets kept"

# Take the SRAM clock pins off group 0's clock
#
# Left on the root, the tree builder clocks them on a macro tree of their
# own, well before the registers. Each gets a buffer of its own below group
# 0's tree once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend sram_pins [list $inst [$net getName]]
    $iterm disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins taken off the root"

# Build the trees from clk, hclk and tck
#
# The build command carries an option of the router's own tree builder, so it
# stands in the hook that TREE_BUILD_TCL names.
source $::env(TREE_BUILD_TCL)

# Find a leaf net of a group's tree: a clock net that a tree buffer drives
# and that reaches register clock pins
proc tree_leaves {root} {
    set leaves {}
    set todo [list $root]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                incr flops
            } elseif {[regexp {^(BUF|INV)} $master] && ![string match u_clock_ctrl.* [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Give each SRAM a clock buffer of its own at its pin channel
#
# The buffer takes its clock two levels above the nearest leaf, because the
# wire from the channel mouth to the pin costs about one level. A leaf net
# itself would carry up to 60 um of extra wire to the pin, with a slew of
# over 250 ps and an arrival up to 120 ps late.
set group0 [[[$block findInst u_clock_ctrl.u_group_mux_0.u_ao22] findITerm Y] getNet]
set leaves {}
foreach net [tree_leaves $group0] {
    set at [driver_location $net]
    if {$at ne ""} {
        lappend leaves [list $net {*}$at]
    }
}
if {![llength $leaves]} {
    utl::error FLW 940 "Group 0's tree has no leaf net"
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set core [$block getCoreArea]
set offset [expr {round(6.0 * $dbu)}]
set index 0
foreach item $sram_pins {
    lassign $item inst old_name
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y

    # Find the nearest leaf and the net that feeds its buffer
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set source $best
    for {set level 0} {$level < 2} {incr level} {
        foreach driver_term [$source getITerms] {
            if {[$driver_term isOutputSignal] && [string match clkbuf_* [[$driver_term getInst] getName]]} {
                set source [[[$driver_term getInst] findITerm A] getNet]
                break
            }
        }
    }

    # Place the buffer just outside the SRAM, at the mouth of its pin channel
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin]} {
        set by [expr {[$box yMax] + $offset}]
    } else {
        set by [expr {[$box yMin] - $offset}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $by
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "  %-40s from %-28s %6.1f um to its leaf" [$inst getName] [$source getName] \
        [expr {double($best_distance) / $dbu}]]
    incr index
}
puts "Clock tree: [llength $sram_pins] SRAM clock buffers on [llength $leaves] leaves of group 0"
