# Clock trace of chosen registers, stage by stage
#
# Reads one routed database at one corner in one mode, with its parasitics,
# and traces the clock from the root to the registers that TRACE_REGISTERS
# names (a glob on instance names). Prints, between BEGIN and END lines:
#   register  arrival of each register's clock pin (midway between early and
#             late, as the clock check takes it), offset from the mean arrival
#             of the port registers of TRACE_CLOCK,
#             its leaf buffer and the number of tree stages below the root
#   stage     each buffer on the way to the registers later than
#             TRACE_LATE_PS after the mean: cell, fanout, load, routed wire
#             length of the net it drives, input and output arrival, stage
#             delay (wire to its input included), output slew, and how many
#             registers and late registers it clocks
#   leaf      each late register's leaf net: driver place, the box round its
#             sinks and the farthest sink
# and the expanded clock paths of the latest register and of the port
# register nearest the mean.

set started [clock seconds]
set database $::env(TRACE_DB)
set mode $::env(TRACE_MODE)
set corner $::env(TRACE_CORNER)
set spef $::env(TRACE_SPEF)
set pattern $::env(TRACE_REGISTERS)
set trace_clock $::env(TRACE_CLOCK)
set late_ps $::env(TRACE_LATE_PS)
set window_share $::env(TRACE_WINDOW_SHARE)
set window_floor $::env(TRACE_WINDOW_FLOOR)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc constraints/kaersutite_ha_$mode.sdc
set_propagated_clock [all_clocks]

# Read the routed wires, or estimate the placed ones as the tree builder did
if {$spef ne ""} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set spef "placement estimate"
}
puts "Clock trace: $database, mode $mode, corner $corner, parasitics $spef"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the mean arrival of the port registers
source [file join [file dirname [info script]] port_clocks.tcl]
lassign [register_arrivals [port_registers $mode] ""] arrivals unclocked
if {![dict exists $arrivals $trace_clock]} {
    error "no port register of $trace_clock"
}
set entries [dict get $arrivals $trace_clock]
set times [lmap entry $entries {lindex $entry 0}]
set mean_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set reference ""
set nearest ""
foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $mean_ps)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set reference [file dirname [lindex $entry 1]]
    }
}
puts [format "Clock trace: %d port registers of %s, mean %.2f ps, window %.2f ps, nearest %s" \
    [llength $entries] $trace_clock $mean_ps [port_window $trace_clock $window_share $window_floor] $reference]

# Clock arrival at a pin, rising, on the early or late side, from the
# clock's source edge; empty where no propagated clock reaches it
proc clock_arrival {name side} {
    set pin [get_pins $name]
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\(clock prop} [$path tag]]} {
                continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
                set best $time
            }
        }
        $paths finish
    }
    return $best
}

proc middle_arrival {name} {
    set early [clock_arrival $name min]
    set late [clock_arrival $name max]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock input of a tree cell; for a group mux the input with the latest clock
proc trace_input {inst} {
    set found [clock_input $inst]
    if {$found ne ""} {
        return $found
    }
    set best_time ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set time [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" max]
        if {$time ne "" && ($best_time eq "" || $time > $best_time)} {
            set found $iterm
            set best_time $time
        }
    }
    return $found
}

proc net_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace every matching register
set registers {}
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    error "no register matches $pattern"
}
puts "Clock trace: [llength $registers] registers match $pattern"

puts "BEGIN CLOCK_TRACE"
puts "mode\t$mode"
puts "corner\t$corner"
puts [format "mean\t%.2f\t%.2f\t%d" $mean_ps [port_window $trace_clock $window_share $window_floor] [llength $entries]]
set late_cells {}
set late_count {}
set all_count {}
set late_registers {}
set latest ""
set latest_time ""
set port_names {}
foreach entry $entries {
    dict set port_names [file dirname [lindex $entry 1]] 1
}
foreach inst $registers {
    set name [$inst getName]
    set time [middle_arrival $name/CLK]
    if {$time eq ""} {
        puts "register\t$name\tunclocked"
        continue
    }
    set chain [clock_chain $inst]
    set offset [expr {$time - $mean_ps}]
    set port [expr {[dict exists $port_names [string map {\\ {}} $name]] ? "port" : "-"}]
    puts [format "register\t%s\t%.2f\t%+.2f\t%s\t%d\t%s" $name $time $offset [[lindex $chain 0] getName] [llength $chain] $port]
    foreach cell $chain {
        dict incr all_count [$cell getName]
    }
    if {$offset > $late_ps} {
        lappend late_registers $inst
        foreach cell $chain {
            dict incr late_count [$cell getName]
            dict set late_cells [$cell getName] $cell
        }
    }
    if {$latest_time eq "" || $time > $latest_time} {
        set latest $name
        set latest_time $time
    }
}

# Registers clocked below each late-branch cell, whatever their name
proc registers_below {cell} {
    set count 0
    set todo [list $cell]
    while {[llength $todo]} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set out [output_term $current]
        if {$out eq "" || [$out getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [[$sink getMaster] isBlock]} {
                incr count
            } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                lappend todo $sink
            }
        }
    }
    return $count
}

# One line a stage on the late branches, root first
set order {}
dict for {name cell} $late_cells {
    set out [output_term $cell]
    set out_name "$name/[[$out getMTerm] getName]"
    set in [trace_input $cell]
    set in_name "$name/[[$in getMTerm] getName]"
    lappend order [list [clock_arrival $out_name max] $name $cell $in_name $out_name]
}
foreach item [lsort -real -index 0 $order] {
    lassign $item out_time name cell in_name out_name
    set in_time [clock_arrival $in_name max]
    set net [[output_term $cell] getNet]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set load [sta::format_capacitance [[get_nets [$net getName]] capacitance [sta::cmd_corner] max] 2]
    set driver_in [net_driver [[trace_input $cell] getNet]]
    set in_delay ""
    if {$driver_in ne ""} {
        set driver_out "[[$driver_in getInst] getName]/[[$driver_in getMTerm] getName]"
        set in_delay [expr {$in_time - [clock_arrival $driver_out max]}]
    }
    lassign [$cell getLocation] x y
    puts [format "stage\t%s\t%s\t%d\t%s\t%.1f\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%d\t%d\t%.1f\t%.1f" \
        $name [[$cell getMaster] getName] [net_sinks $net] $load $length $in_time $out_time \
        [expr {$out_time - $in_time}] [expr {$in_delay eq "" ? "-" : [format %.2f $in_delay]}] \
        [get_property [get_pins $out_name] slew_max] \
        [registers_below $cell] [dict get $late_count $name] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The late registers' leaf nets: driver place, sink box, farthest sink
set leaf_nets {}
foreach inst $late_registers {
    dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
}
foreach name [dict keys $leaf_nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    lassign [[$driver getInst] getLocation] dx dy
    set xs {}
    set ys {}
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts [format "leaf\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name [[[$driver getInst] getMaster] getName] \
        [llength $xs] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
        [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $ys 0]) / $dbu}] \
        [expr {double([lindex $xs end]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] \
        [expr {double($far) / $dbu}]]
}
puts "latest\t$latest\t[format %.2f $latest_time]"
puts "END CLOCK_TRACE"

# Expanded clock paths: the latest register and the reference, each as the
# launch of its worst path
foreach name [list $latest [string map {[ \\[ ] \\]} $reference]] {
    puts "BEGIN CLOCK_PATH $name"
    report_checks -from [get_pins $name/CLK] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 2
    puts "END CLOCK_PATH $name"
}
puts "Clock trace: session took [expr {[clock seconds] - $started}] s"
