# Port figures from timing reports

# Load one corner alone, the final layout, its parasitics and the model's
# constraints after the tree
#
# With a second corner in the session the fast model took the slow corner's
# clock-to-output, which hides hold misses at the top. A driving cell on the
# clock port would be counted into every arc of the model, so the
# constraints have none.
proc read_corner {corner} {
    foreach file $::env(HANDOFF_LIBS) {
        read_liberty $file
    }
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
}

# Report the worst paths from an input or to an output and return, for each
# clock, the port's figure and the slack. An input gives its setup or hold
# requirement against the clock at its port (clock uncertainty and
# pessimism removal taken out), an output its clock-to-output time from the
# launching edge.
proc port_figures {port check} {
    set direction [get_property $port direction]
    set side [expr {$check in {setup clock_to_out_max} ? "max" : "min"}]
    if {$direction eq "input"} {
        set ends [list -from $port]
    } else {
        set ends [list -from [all_clocks] -to $port]
    }
    with_output_to_variable text [list report_checks {*}$ends -path_delay $side -format full -digits 3]
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set name [get_full_name $port]
    set figures {}
    set blocks [lrange [split [string map [list "\nStartpoint:" "\x01Startpoint:"] "\n$text"] "\x01"] 1 end]
    if {![llength $blocks]} {
        error "unreadable report for $name $check:\n$text"
    }
    foreach block $blocks {
        if {$direction eq "input" && [regexp {Endpoint: \S+\s+\(output port} $block]} {
            error "$name runs through to an output port, which the figures do not cover:\n$block"
        }
        set edges {}
        set found {}
        foreach line [split $block "\n"] {
            # Take the delay and time columns, or the time alone
            if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$} $line -> delay time what]
                    && ![regexp {^\s*()(-?[\d.]+)\s+(.*\S)\s*$} $line -> delay time what]} {
                continue
            }
            if {[regexp {^clock (\S+?)'? \((rise|fall) edge\)$} $what -> clock edge]} {
                lappend edges [list $clock $time]
            } elseif {$what in [list "^ $name (in)" "v $name (in)"] && ![dict exists $found port]} {
                dict set found port $time
            } elseif {$what in {"data arrival time" "data required time"} && ![dict exists $found $what]} {
                dict set found $what $time
            } elseif {$what in {"clock uncertainty" "clock reconvergence pessimism"} && [llength $edges] == 2} {
                dict set found $what $delay
            } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $what]} {
                dict set found slack $time
            }
        }

        # Every figure must be read, or the report is not understood
        set needed [list "data arrival time" "data required time" slack]
        if {$direction eq "input"} {
            lappend needed port
        }
        foreach key $needed {
            if {![dict exists $found $key]} {
                error "no $key in the report for $name $check:\n$block"
            }
        }
        if {[llength $edges] != 2} {
            error "[llength $edges] clock edges in the report for $name $check:\n$block"
        }
        lassign [lindex $edges 0] launch_clock launch_time
        lassign [lindex $edges 1] capture_clock capture_time
        set arrival [dict get $found "data arrival time"]
        set required [dict get $found "data required time"]
        set uncertainty [expr {[dict exists $found "clock uncertainty"] ? [dict get $found "clock uncertainty"] : 0}]
        set pessimism [expr {[dict exists $found "clock reconvergence pessimism"] ? \
            [dict get $found "clock reconvergence pessimism"] : 0}]

        # Express the figure against the clock edge at the block's port
        if {$direction eq "input"} {
            set path_delay [expr {$arrival - [dict get $found port]}]
            set clock_side [expr {$required - $capture_time - $uncertainty - $pessimism}]
            set value [expr {$check eq "setup" ? $path_delay - $clock_side : $clock_side - $path_delay}]
            set clock $capture_clock
        } else {
            set value [expr {$arrival - $launch_time}]
            set clock $launch_clock
        }
        lappend figures [list $clock [format %.3f $value] [format %.3f [dict get $found slack]]]
    }
    return $figures
}
