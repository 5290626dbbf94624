# Port register skew repair by clock buffer threshold

set base $::env(ECO_CLOCK_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set guard $::env(ECO_CLOCK_WINDOW_GUARD)
set setup_floor $::env(ECO_CLOCK_SETUP_FLOOR)
set hold_floor $::env(ECO_CLOCK_HOLD_FLOOR)
set tight_loss $::env(ECO_CLOCK_TIGHT_LOSS)
set slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
set max_swaps $::env(ECO_CLOCK_MAX_SWAPS)
set window_share $::env(CLOCK_WINDOW_SHARE)
set window_floor $::env(CLOCK_WINDOW_FLOOR_PS)
file mkdir $results $reports
source $::env(PROJECT_DIR)/scripts/port_clocks.tcl

# Read both corners' libraries
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach file [concat $slow_libs $fast_libs] {
    read_liberty $file
}

# Read release 1.1's routed database and its extracted wires
read_db $base/6_final.odb
read_spef -name routed $base/6_final.spef
puts "Clock skew repair on $base/6_final.odb"

# Load the three modes, setup at SS and hold at FF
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

# Find each mode's port registers
#
# The set follows the netlist and the mode's case analysis, which the ECO
# leaves alone, so it is found once.
set ports {}
foreach mode $modes {
    set_mode $mode
    dict set ports $mode [port_registers $mode]
}

# Port register windows of every scene and clock
#
# Returns rows {scene clock count mean earliest latest window} and, for each
# register outside the window less the guard, {excess scene clock pin}, the
# excess in ps beyond the guarded window on either side.
proc port_windows {} {
    global modes ports guard window_share window_floor
    set rows {}
    set misses {}
    foreach mode $modes {
        set_mode $mode
        foreach scene [list ${mode}_slow ${mode}_fast] {
            lassign [register_arrivals [dict get $ports $mode] $scene] arrivals unclocked
            if {[llength $unclocked]} {
                error "[llength $unclocked] port registers without a propagated clock in $scene"
            }
            dict for {clock entries} $arrivals {
                set times [lmap entry $entries {lindex $entry 0}]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set window [port_window $clock $window_share $window_floor]
                set limit [expr {$window - $guard}]
                lappend rows [list $scene $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] \
                    [tcl::mathfunc::max {*}$times] $window]
                foreach entry $entries {
                    set offset [expr {[lindex $entry 0] - $mean}]
                    if {abs($offset) > $limit} {
                        lappend misses [list [expr {abs($offset) - $limit}] $scene $clock [lindex $entry 1] \
                            [expr {$offset > 0 ? "late" : "early"}]]
                    }
                }
            }
        }
    }
    return [list $rows [lsort -real -decreasing -index 0 $misses]]
}

# Endpoints under a floor, with their slack in ps
proc tight_endpoints {side floor} {
    global scenes
    set found {}
    set suffix [expr {$side eq "max" ? "_slow" : "_fast"}]
    foreach scene $scenes {
        if {![string match *$suffix $scene]} {
            continue
        }
        foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            dict set found "$scene [get_full_name [$end pin]]" [expr {[$end slack] * 1e12}]
        }
    }
    return $found
}

# Endpoints that lost more than the allowed slack against a start set
proc worse_endpoints {side floor start} {
    global tight_loss
    set worse {}
    dict for {key slack} [tight_endpoints $side $floor] {
        set old [expr {[dict exists $start $key] ? [dict get $start $key] : $floor}]
        if {$slack < $old - $tight_loss} {
            dict set worse $key [list $old $slack]
        }
    }
    return $worse
}

# Slack and violation figures for the record
proc scene_figures {label} {
    global scenes
    set figures {}
    foreach scene $scenes {
        set late [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set early [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set worst_late [tcl::mathfunc::min {*}[lmap end $late {expr {[$end slack] * 1e12}}]]
        set worst_early [tcl::mathfunc::min {*}[lmap end $early {expr {[$end slack] * 1e12}}]]
        puts [format "%-8s %-14s setup WNS %8.1f ps  hold WNS %8.1f ps" $label $scene $worst_late $worst_early]
        lappend figures [list $scene $worst_late $worst_early]
    }
    set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    puts [format "%-8s slew, capacitance and fanout violations: %s" $label [join $electrical ", "]]
    return [list $figures $electrical]
}

proc print_windows {label rows} {
    foreach row $rows {
        lassign $row scene clock count mean earliest latest window
        puts [format "%-8s %-14s %-8s %5d registers, mean %7.2f ps, %+7.2f to %+7.2f ps, window %.2f ps" \
            $label $scene $clock $count $mean [expr {$earliest - $mean}] [expr {$latest - $mean}] $window]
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
proc faster_master {name} {
    global db footprints
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        return ""
    }
    set target [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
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

proc vt_rank {master} {
    return [expr {[string match *_75t_R $master] ? 2 : ([string match *_75t_L $master] ? 1 : 0)}]
}

# Worst output slew of a cell, over every scene, in ps
proc cell_slew {name} {
    set worst 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Tree buffers that may change
#
# Only the buffers that the tree builder added are taken. The group muxes,
# the stagger delay lines, the clock gates and the SRAM clock buffers, which
# the layout scripts hold don't-touch, keep their cells.
proc tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] && ![$inst isDoNotTouch]
                  && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

set before [scene_figures before]
lassign [port_windows] windows_before misses
print_windows before $windows_before
puts "Port registers outside the window less $guard ps before the repair: [llength $misses]"
set setup_start [tight_endpoints max $setup_floor]
set hold_start [tight_endpoints min $hold_floor]
puts "Endpoints under the floors before the repair: [dict size $setup_start] setup, [dict size $hold_start] hold"

# Speed up the clock of the latest port register, one buffer at a time
#
# The buffer is taken from the register's own chain, the slowest threshold
# first and the one nearest the register among equals, so that as few other
# registers as possible move. A swap stands if the register's excess falls,
# no port register leaves its window anywhere, hold keeps its floor and the
# buffer's slew its limit. Setup of the paths that the earlier clocks
# capture is mended in the next step.
set clock_swaps {}
set refused {}
set started [clock seconds]
while {[llength $misses]} {
    if {[llength $clock_swaps] >= $max_swaps} {
        error "Clock skew repair: $max_swaps swaps and still [llength $misses] registers outside the window"
    }
    lassign [lindex $misses 0] excess scene clock pin side
    if {$side ne "late"} {
        error "Clock skew repair: $pin is $excess ps early beyond the guarded window in $scene, which this repair does not mend"
    }
    set register [$block findInst [file dirname $pin]]
    if {$register eq "NULL"} {
        set register [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    }
    set choices {}
    set depth 0
    foreach cell [clock_chain $register] {
        set master [[$cell getMaster] getName]
        if {[tree_buffer $cell] && ![dict exists $refused [$cell getName]] && [faster_master $master] ne ""} {
            lappend choices [list [vt_rank $master] $depth $cell]
        }
        incr depth
    }
    if {![llength $choices]} {
        error "Clock skew repair: no buffer left to swap on the clock of $pin ($excess ps late beyond the guarded window in $scene)"
    }
    set choices [lsort -integer -increasing -index 1 $choices]
    set choices [lsort -integer -decreasing -index 0 $choices]
    set cell [lindex $choices 0 2]
    set name [$cell getName]
    set master [[$cell getMaster] getName]
    set target [faster_master $master]
    replace_cell [get_cells $name] $target

    # Judge the swap
    lassign [port_windows] rows new_misses
    set reason ""
    set now ""
    foreach miss $new_misses {
        lassign $miss new_excess new_scene new_clock new_pin new_side
        if {$new_scene eq $scene && $new_pin eq $pin} {
            set now $new_excess
        }
        if {$new_side eq "early"} {
            set reason "$new_pin leaves the window early in $new_scene"
        }
    }
    if {$now ne "" && $now >= $excess - 0.1} {
        set reason "the excess of $pin stays at [format %.2f $now] ps"
    }
    set hold_worse [worse_endpoints min $hold_floor $hold_start]
    if {$reason eq "" && [dict size $hold_worse]} {
        set reason "hold falls at [dict size $hold_worse] endpoints, first [lindex [dict keys $hold_worse] 0]"
    }
    if {$reason eq "" && [cell_slew $name] > $slew_limit} {
        set reason "its slew of [format %.1f [cell_slew $name]] ps is over $slew_limit ps"
    }
    if {$reason ne ""} {
        replace_cell [get_cells $name] $master
        dict set refused $name 1
        puts "  refused $name $master -> $target: $reason"
        continue
    }
    lappend clock_swaps [list $name $master $target $pin $excess [expr {$now eq "" ? 0.0 : $now}]]
    set misses $new_misses
    puts [format "  swapped %s %s -> %s for %s (%.2f -> %.2f ps beyond), %d outside, %d s" $name $master $target \
        $pin $excess [expr {$now eq "" ? 0.0 : $now}] [llength $misses] [expr {[clock seconds] - $started}]]
}
lassign [port_windows] windows_clock misses
puts "Clock swaps: [llength $clock_swaps], [dict size $refused] refused, every port register within its guarded window"

# Mend setup behind the earlier clocks by faster data cells
#
# Each endpoint that fell under the setup floor, or lost more than the
# allowed slack below it, takes a faster threshold at equal footprint on the
# cells of its worst path, from the endpoint back, until it is mended. A swap
# stands if the endpoint gains, hold keeps its floor and the slew its limit.
proc data_cell {inst} {
    global block
    if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate]
        || [get_property $inst is_macro] || [get_property $inst is_memory]} {
        return 0
    }
    if {[regexp {^(TIE|DECAP|TAPCELL|FILLER)} [get_property $inst ref_name]]} {
        return 0
    }
    if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst] {
        foreach mode {func shift capture} {
            set_mode $mode
            if {[sta::is_clock $pin]} {
                return 0
            }
        }
    }
    return 1
}

proc endpoint_slack {scene pin} {
    set end [lindex [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {[$end slack] * 1e12}]
}

set data_swaps {}
for {set round 1} {$round <= 6} {incr round} {
    set worse [worse_endpoints max $setup_floor $setup_start]
    puts "Setup round $round: [dict size $worse] endpoints under the floor of $setup_floor ps or worse by over $tight_loss ps"
    if {![dict size $worse]} {
        break
    }
    dict for {key values} $worse {
        lassign $key scene pin
        lassign $values goal slack
        set goal [expr {min($goal, $setup_floor)}]
        set end [lindex [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] \
                             -group_path_count 1 -endpoint_path_count 1] 0]
        set cells {}
        foreach point [lreverse [[$end path] pins]] {
            if {[get_property $point is_port] || [get_property $point direction] ne "output"} {
                continue
            }
            set inst [$point instance]
            if {[data_cell $inst]} {
                lappend cells [get_full_name $inst]
            }
        }
        foreach name $cells {
            if {$slack >= $goal} {
                break
            }
            set master [get_property [get_cells $name] ref_name]
            set target [faster_master $master]
            if {$target eq ""} {
                continue
            }
            replace_cell [get_cells $name] $target
            set now [endpoint_slack $scene $pin]
            set hold_worse [worse_endpoints min $hold_floor $hold_start]
            if {$now < $slack + 0.2 || [dict size $hold_worse] || [cell_slew $name] > $slew_limit} {
                replace_cell [get_cells $name] $master
                continue
            }
            lappend data_swaps [list $name $master $target $pin $slack $now]
            puts [format "  swapped %s %s -> %s for %s in %s (%.2f -> %.2f ps)" $name $master $target $pin $scene $slack $now]
            set slack $now
        }
    }
}
set worse [worse_endpoints max $setup_floor $setup_start]
if {[dict size $worse]} {
    dict for {key values} $worse {
        puts "  still under: $key, [format %.2f [lindex $values 1]] ps against [format %.2f [lindex $values 0]] ps"
    }
    error "Clock skew repair: [dict size $worse] endpoints still under the setup floor after six rounds"
}

# Check the end state
set after [scene_figures after]
lassign [port_windows] windows_after misses
print_windows after $windows_after
if {[llength $misses]} {
    error "Clock skew repair: [llength $misses] port registers outside the guarded window after the setup repair"
}
foreach old [lindex $before 1] new [lindex $after 1] kind {slew capacitance fanout} {
    if {$new > $old} {
        error "Clock skew repair: $kind violations rose from $old to $new"
    }
}
set hold_worse [worse_endpoints min $hold_floor $hold_start]
if {[dict size $hold_worse]} {
    error "Clock skew repair: hold fell at [dict size $hold_worse] endpoints"
}

# Write the swap lists and the figures
set list [open $reports/clock_swaps.tsv w]
puts $list "kind\tinstance\tfrom\tto\tfor\tbefore_ps\tafter_ps"
foreach kind {clock data} swaps [list $clock_swaps $data_swaps] {
    foreach swap $swaps {
        puts $list [join [list $kind {*}[lrange $swap 0 3] [format %.2f [lindex $swap 4]] [format %.2f [lindex $swap 5]]] \t]
    }
}
close $list
set table [open $reports/clock_windows.tsv w]
puts $table "stage\tscene\tclock\tregisters\tmean_ps\tearliest_ps\tlatest_ps\twindow_ps"
foreach label {before after} rows [list $windows_before $windows_after] {
    foreach row $rows {
        lassign $row scene clock count mean earliest latest window
        puts $table [join [list $label $scene $clock $count [format %.2f $mean] [format %+.2f [expr {$earliest - $mean}]] \
            [format %+.2f [expr {$latest - $mean}]] [format %.2f $window]] \t]
    }
}
close $table
set table [open $reports/clock_slack.tsv w]
puts $table "stage\tscene\tsetup_wns_ps\thold_wns_ps"
foreach label {before after} figures [list [lindex $before 0] [lindex $after 0]] {
    foreach row $figures {
        puts $table [join [list $label [lindex $row 0] [format %.1f [lindex $row 1]] [format %.1f [lindex $row 2]]] \t]
    }
}
close $table
puts "Clock skew repair: [llength $clock_swaps] clock and [llength $data_swaps] data cells swapped, list in $reports/clock_swaps.tsv"

# Save the database, the DEF, the netlist and the parasitics
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
puts "ECO written to $results/6_final.odb, .def, .v and .spef"
