# Scan chain stitching

set block [ord::get_db_block]

# Keep the chains of a netlist that has them, with the map they were
# stitched by, and time the delay lines as the stitch does
if {[info exists ::env(SCAN_FROM_NETLIST)] && $::env(SCAN_FROM_NETLIST)} {
    file copy -force $::env(SCAN_MAP_SOURCE) $::env(RESULTS_DIR)/scan_map.tsv
    set_false_path -setup -from [get_cells scan_head_*]
    write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
    puts "Scan stitch: chains kept from the netlist, map copied from $::env(SCAN_MAP_SOURCE)"
    return
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains_per_group 4
set band_height [expr {10.8 * $dbu}]

# Delay cells of one clock step, from the first stagger delay line
set step_cells [lsort [lmap inst [$block getInsts] {
    if {[string match {u_clock_ctrl*step_1*} [$inst getName]]} { set inst } else { continue }
}]]
set step_count [llength $step_cells]
if {$step_count == 0} {
    utl::error FLW 920 "No stagger delay line found under u_clock_ctrl"
}
set delay_master [[lindex $step_cells 0] getMaster]

# A step is 1.2 ns at the fast corner. The margin covers the early derate
# and the mismatch of the group trees. A data delay cell drives less wire
# than a cell of the clock steps and was about 15% faster, so the margin is a
# whole step: at 0.7 ns, chain 12 missed hold into group 3 by 17 ps at the
# slow corner.
set margin_cells $step_count
puts "Scan stitch: $step_count [$delay_master getName] cells a step, $margin_cells more as margin"

# Walk a clock net back to the group clock mux that drives it
proc group_of {net} {
    global group_cache
    set start [$net getName]
    if {[info exists group_cache($start)]} {
        return $group_cache($start)
    }
    set todo [list $net]
    set seen {}
    set group ""
    while {[llength $todo] && $group eq ""} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[regexp {group_mux\D*(\d+)} [$driver getName] -> group]} {
                break
            }
            if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
                continue
            }
            set inputs [$driver getITerms]
            if {[$driver findITerm CLK] ne "NULL"} {
                set inputs [list [$driver findITerm CLK]]
            }
            foreach input $inputs {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    set group_cache($start) $group
    return $group
}

# Sort the scan flops into their groups
array unset group_cache
set members {0 {} 1 {} 2 {} 3 {}}
set group_clock ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set group [group_of [[$inst findITerm CLK] getNet]]
    if {$group eq ""} {
        utl::error FLW 921 "Scan flop [$inst getName] reaches no group clock mux"
    }
    dict lappend members $group $inst
}

# Find group 0's clock at its mux output
foreach inst [$block getInsts] {
    if {[regexp {group_mux\D*0\M} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ![string match INV* [[$inst getMaster] getName]]} {
                set group_clock [$iterm getNet]
            }
        }
    }
}
if {$group_clock eq ""} {
    utl::error FLW 922 "Group 0's clock mux has no output net"
}

# Order a group's flops: columns by x, then rows of bands that turn at each
# end. A synchronizer's first stage is kept right before its second, which is
# the only flop that it may feed.
proc chain_order {insts chains band} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set per_chain [expr {int(ceil(double([llength $located]) / $chains))}]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set rows {}
        foreach item $column {
            lassign $item x y inst
            dict lappend rows [expr {int($y / $band)}] $item
        }
        set ordered {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {$turn} {
                set items [lreverse $items]
            }
            set turn [expr {!$turn}]
            foreach item $items {
                lappend ordered [lindex $item 2]
            }
        }
        lappend result [pair_synchronizers $ordered]
    }
    return $result
}

proc pair_synchronizers {insts} {
    set names {}
    foreach inst $insts {
        dict set names [$inst getName] $inst
    }
    set placed {}
    set result {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            continue
        }
        if {[regsub {sync_stage2} $name {sync_stage1} first] && [dict exists $names $first]} {
            continue
        }
        lappend result $inst
        dict set placed $name 1
        if {[regsub {sync_stage1} $name {sync_stage2} second] && [dict exists $names $second]} {
            lappend result [dict get $names $second]
            dict set placed $second 1
        }
    }
    return $result
}

# Port net, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 923 "Port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the buffers and tie cells before it
proc drop_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_dead $input
        }
    }
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_inst {master name} {
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Stitch four chains in each group (chains 4g to 4g+3). A chain starts at a
# head flop on scan_in and ends at a tail flop on scan_out, both on group 0's
# clock, so that every port register sees one clock arrival. The head feeds a
# group g chain through a data delay line of g clock steps and a margin, so
# that the data arrives after group g's delayed edge. The tail samples the
# chain on the next group 0 edge.
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set map_file [open $::env(RESULTS_DIR)/scan_map.tsv w]
puts $map_file "chain\tposition\tgroup\tpolarity\tinstance"
set scan_en_net [[$block findBTerm scan_en] getNet]

foreach group {0 1 2 3} {
    set chains [chain_order [dict get $members $group] $chains_per_group $band_height]
    for {set local 0} {$local < $chains_per_group} {incr local} {
        set chain [expr {$group * $chains_per_group + $local}]
        set flops [lindex $chains $local]

        # Head flop on scan_in, clocked by group 0
        set head [new_inst $flop_master scan_head_$chain]
        [$head findITerm CLK] connect $group_clock
        [$head findITerm D] connect [port_net "scan_in\[$chain\]"]
        set data [new_net scan_chain_${chain}_head]
        [$head findITerm QN] connect $data
        puts $map_file "$chain\thead\t0\tsame\tscan_head_$chain"

        # Data delay line into a delayed group
        set cells [expr {$group == 0 ? 0 : $group * $step_count + $margin_cells}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            set delay [new_inst $delay_master scan_delay_${chain}_$cell]
            [$delay findITerm A] connect $data
            set data [new_net scan_chain_${chain}_delay_$cell]
            [$delay findITerm Y] connect $data
            $delay setDoNotTouch 1
        }

        # Chain through the group's flops, each QN into the next SI
        set position 0
        foreach flop $flops {
            [$flop findITerm SI] connect $data
            set data [[$flop findITerm QN] getNet]
            if {$data eq "NULL"} {
                set data [new_net scan_q_[$flop getId]]
                [$flop findITerm QN] connect $data
            }
            set polarity [expr {$position % 2 ? "same" : "inverted"}]
            puts $map_file "$chain\t$position\t$group\t$polarity\t[string map {\\ {}} [$flop getName]]"
            incr position
        }

        # Tail flop on scan_out
        set tail [new_inst $flop_master scan_tail_$chain]
        [$tail findITerm CLK] connect $group_clock
        [$tail findITerm D] connect $data
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            drop_dead $old_net
        }
        set tail_net [new_net scan_chain_${chain}_tail]
        [$tail findITerm QN] connect $tail_net

        # Buffer the port, as every other output has its buffer
        set port_buffer [new_inst $buffer_master scan_out_buffer_$chain]
        [$port_buffer findITerm A] connect $tail_net
        set out_net [new_net scan_out_$chain]
        [$port_buffer findITerm Y] connect $out_net
        $port_buffer setDoNotTouch 1
        $out_term connect $out_net
        set polarity [expr {$position % 2 ? "same" : "inverted"}]
        puts $map_file "$chain\ttail\t0\t$polarity\tscan_tail_$chain"
        puts [format "  chain %2d group %d: %5d flops, %3d delay cells" $chain $group [llength $flops] $cells]
    }
}
close $map_file

# The data delay lines hold several ns by design and are timed for setup in
# the shift mode at 10 ns, so the flow repairs only their hold. Later stages
# read the floorplan's constraints, which are written again with this.
set_false_path -setup -from [get_cells scan_head_*]
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc

puts "Scan stitch: map written to $::env(RESULTS_DIR)/scan_map.tsv"
