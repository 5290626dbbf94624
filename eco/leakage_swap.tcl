# Leakage recovery by threshold swap

set base $::env(ECO_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set setup_margin $::env(ECO_SWAP_SETUP_MARGIN)
set slew_limit $::env(ECO_SWAP_SLEW_LIMIT)
set tight_loss $::env(ECO_SWAP_TIGHT_LOSS)
file mkdir $results $reports

# Endpoints held to a larger margin than the swap's, one regular expression
# of endpoint pin names and its margin in ps a line, after a header line;
# ECO_SWAP_GUARD_FILE empty or unset holds none
set guards {}
if {[info exists ::env(ECO_SWAP_GUARD_FILE)] && $::env(ECO_SWAP_GUARD_FILE) ne ""} {
    set handle [open $::env(ECO_SWAP_GUARD_FILE)]
    set header [gets $handle]
    if {$header ne "endpoint\tmargin_ps"} {
        error "Threshold swap: $::env(ECO_SWAP_GUARD_FILE) has no endpoint and margin_ps header"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "Threshold swap: unparsed line in $::env(ECO_SWAP_GUARD_FILE): $line"
        }
        lappend guards $fields
    }
    close $handle
    if {![llength $guards]} {
        error "Threshold swap: no endpoint in $::env(ECO_SWAP_GUARD_FILE)"
    }
}

# Read both corners' libraries
#
# Each scene below names its own corner's files, so the delays of the
# library read last do not leak into the other corner.
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach file [concat $slow_libs $fast_libs] {
    read_liberty $file
}

# Read release 1.0's routed database and its extracted wires
read_db $base/6_final.odb
read_spef -name routed $base/6_final.spef
puts "Threshold swap on $base/6_final.odb"

# Load the three modes, setup at SS and hold at FF
#
# The scenes of a mode exist before its constraints are read, so that the
# port budgets find the mean clock arrival of the routed tree.
set ::clock_tree_built 1
set modes {func shift capture}
set scenes {}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef routed
    read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/kaersutite_ha_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    lappend scenes ${mode}_slow ${mode}_fast
}

# Slack and violation figures for the record
proc scene_figures {label} {
    global scenes reports
    set figures {}
    foreach scene $scenes {
        set late [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set early [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set worst_late [tcl::mathfunc::min {*}[lmap end $late {expr {[$end slack] * 1e12}}]]
        set worst_early [tcl::mathfunc::min {*}[lmap end $early {expr {[$end slack] * 1e12}}]]
        set negative [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        set tns [tcl::mathop::+ 0.0 {*}[lmap end $negative {expr {[$end slack] * 1e12}}]]
        set early_negative [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        set early_tns [tcl::mathop::+ 0.0 {*}[lmap end $early_negative {expr {[$end slack] * 1e12}}]]
        puts [format "%-8s %-14s setup WNS %8.1f ps TNS %8.1f ps  hold WNS %8.1f ps TNS %8.1f ps" \
            $label $scene $worst_late $tns $worst_early $early_tns]
        lappend figures [list $scene $worst_late $tns $worst_early $early_tns]
    }
    set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    puts [format "%-8s slew, capacitance and fanout violations: %s" $label [join $electrical ", "]]
    return [list $figures $electrical]
}

# Late endpoints under the margin, with their slack in ps
proc tight_endpoints {} {
    global scenes setup_margin
    set found {}
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_margin \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set name "$scene [get_full_name [$end pin]]"
            dict set found $name [expr {[$end slack] * 1e12}]
        }
    }
    return $found
}

set before [scene_figures before]
# Guarded late endpoints under their own margin, with their slack and margin
# in ps
proc guarded_endpoints {} {
    global scenes guards
    set found {}
    if {![llength $guards]} {
        return $found
    }
    set widest [tcl::mathfunc::max {*}[lmap guard $guards {lindex $guard 1}]]
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $widest \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            foreach guard $guards {
                lassign $guard pattern margin
                if {[regexp -- $pattern $pin] && $slack < $margin} {
                    dict set found "$scene $pin" [list $slack $margin]
                    break
                }
            }
        }
    }
    return $found
}

set tight_before [tight_endpoints]
puts "Endpoints under the [format %.0f $setup_margin] ps margin before the swap: [dict size $tight_before]"
set guarded_before [guarded_endpoints]

# Each cell in the fan-in of a guarded endpoint keeps that endpoint's margin
# through it in the swap passes, the largest where several meet
#
# The walk goes back from the endpoints over each net to its driver and over
# each cell to its inputs, and stops at registers.
proc fanin_cells {pins} {
    set seen {}
    set queue $pins
    while {[llength $queue]} {
        set next {}
        foreach pin $queue {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                set inst [$driver instance]
                set name [get_full_name $inst]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {![get_property $inst is_sequential]} {
                    lappend next {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
                }
            }
        }
        set queue $next
    }
    return [dict keys $seen]
}
set cell_margins {}
if {[llength $guards]} {
    puts "Guarded endpoints under their margin before the swap: [dict size $guarded_before]"
    set data_pins [all_registers -data_pins]
    foreach guard $guards {
        lassign $guard pattern margin
        set ends [lmap pin $data_pins {expr {[regexp -- $pattern [get_full_name $pin]] ? $pin : [continue]}}]
        if {![llength $ends]} {
            error "Threshold swap: no register data pin matches the guard $pattern"
        }
        set cone [fanin_cells $ends]
        foreach name $cone {
            if {![dict exists $cell_margins $name] || [dict get $cell_margins $name] < $margin} {
                dict set cell_margins $name $margin
            }
        }
        puts "Guard $pattern: [llength $ends] endpoints, [llength $cone] cells in their fan-in at $margin ps"
    }
}

# Find the footprint of each master
#
# A swap is taken only between masters of equal size, pins and obstructions,
# so that no wire, via or access point changes. The implant obstruction that
# marks each master's threshold is left out, since that is the change.
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shape [list OBS [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shape
}

set db [ord::get_db]
set block [ord::get_db_block]
proc slower_master {name} {
    global db footprints
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
        return ""
    }
    set target [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
    if {![info exists footprints($name,$target)]} {
        set from [$db findMaster $name]
        set to [$db findMaster $target]
        set footprints($name,$target) [expr {$to ne "NULL" && [footprint $from] eq [footprint $to]}]
        if {!$footprints($name,$target)} {
            puts "Footprint of $target differs from $name, or it is missing: no swap"
        }
    }
    return [expr {$footprints($name,$target) ? $target : ""}]
}

# Worst late slack through a cell, over every scene, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst output slew of a cell, over every scene, in ps
proc cell_slew {inst} {
    set worst 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Collect the cells that may change
#
# Registers, synchronizers, clock gates, every cell on a clock network in any
# mode (tree buffers, group muxes, stagger delay lines) and the cells held
# don't-touch by the layout scripts stay as they are.
set candidates {}
set kept {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL || ref_name =~ *_ASAP7_75t_L"] {
    set name [get_full_name $inst]
    set reason ""
    if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate]
        || [get_property $inst is_macro] || [get_property $inst is_memory]} {
        set reason sequential
    } elseif {[regexp {^(TIE|DECAP|TAPCELL|FILLER)} [get_property $inst ref_name] -> kind]} {
        set reason [string tolower $kind]
    } elseif {[[$block findInst $name] isDoNotTouch]} {
        set reason dont_touch
    }
    if {$reason eq ""} {
        lappend candidates $inst
    } else {
        dict incr kept $reason
    }
}
foreach mode $modes {
    set_mode $mode
    set remaining {}
    foreach inst $candidates {
        set clock 0
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                set clock 1
                break
            }
        }
        if {$clock} {
            dict incr kept clock_network
        } else {
            lappend remaining $inst
        }
    }
    set candidates $remaining
}
puts "Swap candidates: [llength $candidates]; kept: $kept"

# Write each candidate's slack before the swap, for the leakage analysis
set list [open $reports/eco_candidates.tsv w]
puts $list "instance\tmaster\tslack_ps"
foreach inst $candidates {
    puts $list [join [list [get_full_name $inst] [get_property $inst ref_name] [format %.1f [cell_slack $inst]]] \t]
}
close $list

# Swap one threshold step at a time, largest cells first
#
# A swap stands only if every path through the cell keeps the margin, since
# the router's extraction and sign-off's differ by a few ps per path.
proc swap_pass {label from_vt} {
    global candidates setup_margin slew_limit swaps cell_margins
    set pass {}
    foreach inst $candidates {
        set master [get_property $inst ref_name]
        if {[string match *_ASAP7_75t_$from_vt $master]} {
            lappend pass [list $inst $master [get_property $inst area]]
        }
    }
    set pass [lsort -real -decreasing -index 2 $pass]
    set taken 0
    set refused 0
    set started [clock seconds]
    foreach item $pass {
        lassign $item inst master
        set target [slower_master $master]
        if {$target eq ""} {
            continue
        }
        set margin $setup_margin
        set name [get_full_name $inst]
        if {[dict exists $cell_margins $name]} {
            set margin [dict get $cell_margins $name]
        }
        set slack [cell_slack $inst]
        if {$slack < $margin} {
            incr refused
            continue
        }
        replace_cell $inst $target
        set after [cell_slack $inst]
        if {$after < $margin || [cell_slew $inst] > $slew_limit} {
            replace_cell $inst $master
            incr refused
            continue
        }
        lappend swaps [list [get_full_name $inst] $master $target $slack $after]
        incr taken
        if {$taken % 1000 == 0} {
            puts "  $label: $taken swapped, $refused refused, [expr {[clock seconds] - $started}] s"
        }
    }
    puts "Pass $label: [llength $pass] cells, $taken swapped, $refused refused, [expr {[clock seconds] - $started}] s"
}

set swaps {}
swap_pass "SLVT to LVT" SL
swap_pass "LVT to RVT" L

# Undo swaps behind endpoints that lost slack under the margin
#
# A swap also changes the load of its driver and the slew that it gives the
# cells it drives, so paths that do not pass the cell can move. An endpoint
# under the margin, or a guarded one under its own, may lose up to
# tight_loss. Beyond that, the swapped cells
# of its worst path, the swapped loads of that path's nets and the swapped
# drivers of the path cells' other inputs go back to their first master.
proc swapped_cells {} {
    global swaps
    set found {}
    foreach swap $swaps {
        if {![dict exists $found [lindex $swap 0]]} {
            dict set found [lindex $swap 0] [lindex $swap 1]
        }
    }
    return $found
}
for {set round 1} {$round <= 8} {incr round} {
    set worse {}
    set largest 0
    dict for {key slack} [tight_endpoints] {
        set old [expr {[dict exists $tight_before $key] ? [dict get $tight_before $key] : $setup_margin}]
        if {$slack < $old - $tight_loss} {
            lappend worse $key
            set largest [expr {max($largest, $old - $slack)}]
        }
    }
    dict for {key figures} [guarded_endpoints] {
        lassign $figures slack margin
        set old [expr {[dict exists $guarded_before $key] ? [lindex [dict get $guarded_before $key] 0] : $margin}]
        if {$slack < $old - $tight_loss && $key ni $worse} {
            lappend worse $key
            set largest [expr {max($largest, $old - $slack)}]
        }
    }
    puts [format "Round %d: %d endpoints under the margin lost up to %.2f ps" $round [llength $worse] $largest]
    if {![llength $worse]} {
        break
    }
    set swapped [swapped_cells]
    set undone {}
    foreach key $worse {
        lassign $key scene pin
        set end [lindex [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] \
                             -group_path_count 1 -endpoint_path_count 1] 0]
        foreach point [[$end path] pins] {
            if {[get_property $point is_port]} {
                continue
            }
            set cells [list [get_full_name [$point instance]]]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point] -filter "direction == input"] {
                lappend cells [get_full_name [$load instance]]
            }
            foreach input [get_pins -quiet -of_objects [$point instance] -filter "direction == input"] {
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                    lappend cells [get_full_name [$driver instance]]
                }
            }
            foreach cell $cells {
                if {[dict exists $swapped $cell] && ![dict exists $undone $cell]} {
                    replace_cell [get_cells $cell] [dict get $swapped $cell]
                    dict set undone $cell 1
                }
            }
        }
    }
    set swaps [lmap swap $swaps {expr {[dict exists $undone [lindex $swap 0]] ? [continue] : $swap}}]
    puts "Round $round: [dict size $undone] swaps taken back"
}
if {[llength $worse]} {
    error "Threshold swap: endpoints under the margin still lost more than $tight_loss ps after eight rounds"
}

set after [scene_figures after]

# Undo swaps on nets whose slew now breaks a limit
#
# A swapped load adds a little input capacitance, and a swapped driver gives
# a slower edge, which can take a pin near its limit past it. The slew at a
# far load can be over its limit while the driver's own is not, and the
# SRAM inputs allow only 227 ps. Every net that a swapped cell sits on and
# on which some pin's slew is over the lower of ECO_SWAP_SLEW_LIMIT and the
# worst violation's own limit gets its swapped cells back to their first
# master, until the count of slew violations is no higher than before the
# swap.
for {set round 1} {$round <= 8 && [lindex $after 1 0] > [lindex $before 1 0]} {incr round} {
    set threshold [expr {min($slew_limit, [sta::max_slew_check_limit])}]
    set swapped [swapped_cells]
    set undone {}
    dict for {cell master} $swapped {
        foreach pin [get_pins -of_objects [get_cells $cell]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set net_pins [get_pins -quiet -of_objects $net]
            set over 0
            foreach other $net_pins {
                set slew [get_property $other slew_max]
                if {$slew ne "" && $slew > $threshold} {
                    set over 1
                    break
                }
            }
            if {!$over} {
                continue
            }
            foreach other $net_pins {
                set other_cell [get_full_name [$other instance]]
                if {[dict exists $swapped $other_cell] && ![dict exists $undone $other_cell]} {
                    replace_cell [get_cells $other_cell] [dict get $swapped $other_cell]
                    dict set undone $other_cell 1
                }
            }
        }
    }
    set swaps [lmap swap $swaps {expr {[dict exists $undone [lindex $swap 0]] ? [continue] : $swap}}]
    puts "Slew round $round: [dict size $undone] swaps taken back on nets over [format %.0f $threshold] ps"
    if {![dict size $undone]} {
        break
    }
    set after [scene_figures after]
}

# Stop if hold or the electrical limits got worse
#
# A slower cell only delays data, so hold may only rise.
foreach old [lindex $before 0] new [lindex $after 0] {
    lassign $old scene - - hold_before
    lassign $new - - - hold_after
    if {$hold_after < $hold_before - 0.5} {
        error "Threshold swap: hold in $scene fell from $hold_before to $hold_after ps"
    }
}
foreach old [lindex $before 1] new [lindex $after 1] kind {slew capacitance fanout} {
    if {$new > $old} {
        error "Threshold swap: $kind violations rose from $old to $new"
    }
}

# Write the swap list and the figures
set list [open $reports/eco_swaps.tsv w]
puts $list "instance\tfrom\tto\tslack_before_ps\tslack_after_ps"
foreach swap $swaps {
    puts $list [join [list {*}[lrange $swap 0 2] [format %.1f [lindex $swap 3]] [format %.1f [lindex $swap 4]]] \t]
}
close $list
set table [open $reports/eco_slack.tsv w]
puts $table "stage\tscene\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
foreach label {before after} figures [list [lindex $before 0] [lindex $after 0]] {
    foreach row $figures {
        puts $table [join [list $label {*}[lmap value $row {expr {[string is double $value] ? [format %.1f $value] : $value}}]] \t]
    }
}
close $table
puts "Threshold swap: [llength $swaps] cells swapped, list in $reports/eco_swaps.tsv"

# Save the database, the DEF, the netlist and the parasitics
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
puts "ECO written to $results/6_final.odb, .def, .v and .spef"
