# Exception check by mode

set started [clock seconds]
set database $::env(TIMING_CHECK_DB)
set mode $::env(TIMING_CHECK_MODE)
set corner $::env(TIMING_CHECK_CORNER)

# Read one corner
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database
puts "Exception check: $database, mode $mode, corner $corner"

namespace eval exception_check {
    variable records {}
    variable top_file ""
    variable top_lines {}
    variable top_starts {}
}

# Find the start line of each top-level command of a file
proc exception_check::command_starts {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set starts {}
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $line "\n"
        if {[info complete $command]} {
            if {[string trim $command] ne ""} {
                lappend starts $first
            }
            set command ""
        }
    }
    return [list $lines $starts]
}

# Locate a command of the top file by its text and its line within the
# top-level command around it
#
# The router reads the top file one command at a time, so its frames carry
# the text of the call and a line counted from the start of the enclosing
# top-level command, but no file and no line of the file.
proc exception_check::top_line {text relative} {
    variable top_file
    variable top_lines
    variable top_starts
    set wanted [regsub -all {\s+} [string trim $text] " "]
    for {set number 1} {$number <= [llength $top_lines]} {incr number} {
        if {($number - $relative + 1) ni $top_starts} {
            continue
        }
        set chunk [join [lrange $top_lines $number-1 $number+20] "\n"]
        set chunk [regsub -all {\s+} [regsub -all {\\\n\s*} [string trim $chunk] " "] " "]
        if {[string first $wanted $chunk] == 0} {
            return $top_file:$number
        }
    }
    return $top_file:?
}

# Note a constraint and the chain of lines that set it, innermost first
#
# The source commands that read one constraint file from another are left
# out of the chain, so that a line of the shared file is the same exception
# in every mode.
proc exception_check::note {command arguments} {
    variable records
    set sites {}
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : ""}]
        if {[string match read_sdc* $text]} {
            break
        }
        if {[string match "source *" $text]} {
            continue
        }
        if {[dict exists $frame file]} {
            lappend sites [dict get $frame file]:[dict get $frame line]
        } elseif {[dict get $frame type] eq "eval"} {
            lappend sites [top_line $text [dict get $frame line]]
        }
    }
    lappend records [list $command $sites $arguments]
}

# Record every exception as the constraints set it
#
# Each command is renamed and called through a wrapper that notes its
# arguments and the lines that called it, so that the check sees exactly
# the objects that the mode's constraints gave.
set noted {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
    set_disable_timing set_clock_groups create_clock create_generated_clock}
foreach command $noted {
    rename ::$command ::exception_check::original_$command
    proc ::$command {args} [format {
        ::exception_check::note %1$s $args
        uplevel 1 [list ::exception_check::original_%1$s {*}$args]
    } $command]
}

# Read the mode's constraints after the tree
set ::clock_tree_built 1
set sdc constraints/kaersutite_ha_$mode.sdc
if {[info exists ::env(TIMING_CHECK_SDC)] && $::env(TIMING_CHECK_SDC) ne ""} {
    set sdc $::env(TIMING_CHECK_SDC)
}
set exception_check::top_file [file normalize $sdc]
lassign [exception_check::command_starts $sdc] exception_check::top_lines exception_check::top_starts
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Exception check: constraints $sdc, [llength $exception_check::records] commands noted"

# Split a command's words into keyed values and plain words
proc exception_check::split_words {words valued} {
    set keys {}
    set plain {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                dict lappend keys [string map {-rise_ - -fall_ -} $word] [lindex $words [incr index]]
            } else {
                dict set keys $word 1
            }
        } else {
            lappend plain $word
        }
    }
    return [list $keys $plain]
}

# Resolve objects and names to {kind object} pairs
proc exception_check::objects {items} {
    set found {}
    foreach item [concat {*}$items] {
        if {[regexp {_p_(\w+)$} $item -> kind]} {
            lappend found [list $kind $item]
            continue
        }
        foreach {kind command} {Clock get_clocks Port get_ports Pin get_pins Instance get_cells} {
            set matched [$command -quiet $item]
            if {[llength $matched]} {
                foreach object $matched {
                    lappend found [list $kind $object]
                }
                break
            }
        }
    }
    return $found
}

proc exception_check::names {pins} {
    set names {}
    foreach pin $pins {
        dict set names [get_full_name $pin] 1
    }
    return $names
}

proc exception_check::output_pins {instance} {
    get_pins -quiet -of_objects $instance -filter "direction == output"
}

# Pins where paths from the objects start
proc exception_check::start_pins {objects} {
    set pins {}
    foreach entry $objects {
        lassign $entry kind object
        switch $kind {
            Clock { lappend pins {*}[all_registers -clock $object -output_pins] }
            Port { lappend pins $object }
            Pin {
                if {[get_property $object is_register_clock]} {
                    lappend pins {*}[output_pins [get_cells -of_objects $object]]
                } else {
                    lappend pins $object
                }
            }
            Instance { lappend pins {*}[output_pins $object] }
            Net { lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == output"] }
        }
    }
    return $pins
}

# Pins where paths to the objects end
proc exception_check::end_pins {objects} {
    set pins {}
    foreach entry $objects {
        lassign $entry kind object
        switch $kind {
            Clock { lappend pins {*}[all_registers -clock $object -data_pins] }
            Port - Pin { lappend pins $object }
            Instance { lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == input"] }
            Net { lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == input"] }
        }
    }
    return $pins
}

proc exception_check::through_pins {objects} {
    set pins {}
    foreach entry $objects {
        lassign $entry kind object
        switch $kind {
            Port - Pin { lappend pins $object }
            Instance - Net { lappend pins {*}[get_pins -quiet -of_objects $object] }
        }
    }
    return $pins
}

# Path starts behind the given pins: input ports and register outputs
proc exception_check::startpoints_before {pins} {
    set starts {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
        if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
            lappend starts $pin
        } elseif {[get_property $pin is_register_clock]} {
            lappend starts {*}[output_pins [get_cells -of_objects $pin]]
        }
    }
    return $starts
}

# Match a path exception
#
# A path exception matches when a path runs, over the arcs that the mode
# leaves enabled, from a start of its -from objects through one pin of each
# -through group in turn to an end of its -to objects. A clock stands for
# the outputs of its registers as a start and their data and check pins as
# an end. Without -from the walk starts at the input ports and register
# outputs behind the next group, and without -to any endpoint will do. The
# walk follows the netlist's arcs and does not ask whether the timer holds
# a check of that kind (setup or hold) at the end.
proc exception_check::match_path {words} {
    lassign [split_words $words {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}] keys
    set groups {}
    if {[dict exists $keys -through]} {
        foreach group [dict get $keys -through] {
            lappend groups [through_pins [objects [list $group]]]
        }
    }
    set ends {}
    if {[dict exists $keys -to]} {
        set ends [end_pins [objects [dict get $keys -to]]]
        if {![llength $ends]} {
            return {0 "no end in the -to objects"}
        }
    }
    if {[dict exists $keys -from]} {
        set starts [start_pins [objects [dict get $keys -from]]]
    } else {
        set starts [startpoints_before [lindex [concat $groups [list $ends]] 0]]
    }
    if {![llength $starts]} {
        return {0 "no start in the -from objects"}
    }
    set described "[llength $starts] starts"
    set start_names [names $starts]
    foreach group $groups {
        set reached [names [get_fanout -from $starts -flat]]
        set starts {}
        foreach pin $group {
            if {[dict exists $reached [get_full_name $pin]]} {
                lappend starts $pin
            }
        }
        if {![llength $starts]} {
            return [list 0 "$described, no path to a -through group"]
        }
        append described ", [llength $starts] through"
    }
    set reached {}
    foreach pin [get_fanout -from $starts -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {![dict exists $start_names $name]} {
            dict set reached $name 1
        }
    }
    if {![llength $ends]} {
        return [list [expr {[dict size $reached] > 0}] "$described, [dict size $reached] endpoints reached"]
    }
    set hit 0
    foreach pin $ends {
        if {[dict exists $reached [get_full_name $pin]]} {
            incr hit
        }
    }
    return [list [expr {$hit > 0}] "$described, $hit of [llength $ends] ends reached"]
}

# Match case analysis
#
# A constant matches when the held pin or port reaches an endpoint over any
# delay arc, so that the constant can switch off or fix some path.
proc exception_check::match_case {words} {
    lassign [split_words $words {}] keys plain
    set pins [through_pins [objects [lrange $plain 1 end]]]
    if {![llength $pins]} {
        return {0 "no pin or port"}
    }
    set held [names $pins]
    set count 0
    foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs all] {
        if {![dict exists $held [get_full_name $pin]]} {
            incr count
        }
    }
    return [list [expr {$count > 0}] "[llength $pins] held, $count endpoints behind them"]
}

# Match a disabled arc
#
# A disabled arc matches when some instance in the layout has the arc
# between the named pins, or any arc at all when no pins are named. For
# library cells that means one instance of one of the cells.
proc exception_check::instance_has_arc {instance from to} {
    set name [get_full_name $instance]
    if {$from ne "" && $to ne ""} {
        set from_pin [get_pins -quiet $name/$from]
        set to_pin [get_pins -quiet $name/$to]
        if {![llength $from_pin] || ![llength $to_pin]} {
            return 0
        }
        return [expr {[llength [get_timing_edges -from $from_pin -to $to_pin]] > 0}]
    }
    if {$from ne ""} {
        set pin [get_pins -quiet $name/$from]
        return [expr {[llength $pin] && [llength [get_timing_edges -from $pin]] > 0}]
    }
    if {$to ne ""} {
        set pin [get_pins -quiet $name/$to]
        return [expr {[llength $pin] && [llength [get_timing_edges -to $pin]] > 0}]
    }
    return [expr {[llength [get_timing_edges -of_objects $instance]] > 0}]
}

proc exception_check::match_disabled {words} {
    lassign [split_words $words {-from -to}] keys plain
    set from [expr {[dict exists $keys -from] ? [lindex [dict get $keys -from] 0] : ""}]
    set to [expr {[dict exists $keys -to] ? [lindex [dict get $keys -to] 0] : ""}]
    set arc "[expr {$from eq "" ? "*" : $from}] to [expr {$to eq "" ? "*" : $to}]"
    set items [concat {*}$plain]
    if {![llength $items]} {
        return {0 "no object"}
    }
    foreach item $items {
        regexp {_p_(\w+)$} $item -> kind
        switch $kind {
            LibertyCell {
                set cell_name [get_name $item]
                foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell_name"] {
                    if {[instance_has_arc $instance $from $to]} {
                        return [list 1 "arc $arc at [get_full_name $instance] ($cell_name)"]
                    }
                }
            }
            Instance {
                if {[instance_has_arc $item $from $to]} {
                    return [list 1 "arc $arc at [get_full_name $item]"]
                }
            }
            Pin - Port {
                if {[llength [get_timing_edges -from $item]] || [llength [get_timing_edges -to $item]]} {
                    return [list 1 "arcs at [get_full_name $item]"]
                }
            }
        }
    }
    return [list 0 "no instance has the arc $arc"]
}

# Match a clock created on an inner pin by the registers that it clocks
#
# Clocks on ports are no exceptions and give an empty result.
proc exception_check::match_clock {words} {
    lassign [split_words $words {-name -source -period -waveform -divide_by -multiply_by -duty_cycle -edges -edge_shift -master_clock -comment}] keys plain
    set pins {}
    foreach entry [objects $plain] {
        if {[lindex $entry 0] eq "Pin"} {
            lappend pins [lindex $entry 1]
        }
    }
    if {![llength $pins]} {
        return {}
    }
    set name [expr {[dict exists $keys -name] ? [lindex [dict get $keys -name] 0] : [get_full_name [lindex $pins 0]]}]
    set count [llength [all_registers -clock [get_clocks $name]]]
    return [list [expr {$count > 0}] "$name clocks $count registers"]
}

# Match clock groups by a path between two of the groups
proc exception_check::match_groups {words} {
    lassign [split_words $words {-name -group -comment}] keys
    set groups [dict get $keys -group]
    for {set first 0} {$first < [llength $groups]} {incr first} {
        for {set second 0} {$second < [llength $groups]} {incr second} {
            if {$first == $second} {
                continue
            }
            set starts [start_pins [objects [list [lindex $groups $first]]]]
            set ends [names [end_pins [objects [list [lindex $groups $second]]]]]
            if {![llength $starts] || ![dict size $ends]} {
                continue
            }
            foreach pin [get_fanout -from $starts -endpoints_only -flat] {
                if {[dict exists $ends [get_full_name $pin]]} {
                    return [list 1 "path from group [expr {$first + 1}] to group [expr {$second + 1}]"]
                }
            }
        }
    }
    return {0 "no path between two groups"}
}

# Match every exception the mode set
puts "BEGIN EXCEPTIONS"
foreach record $exception_check::records {
    lassign $record command sites words
    switch $command {
        set_case_analysis { set result [exception_check::match_case $words] }
        set_disable_timing { set result [exception_check::match_disabled $words] }
        set_clock_groups { set result [exception_check::match_groups $words] }
        create_clock - create_generated_clock {
            set result [exception_check::match_clock $words]
            if {![llength $result]} {
                continue
            }
        }
        default { set result [exception_check::match_path $words] }
    }
    lassign $result matched detail
    puts [join [list exception $command [join $sites " < "] [expr {$matched ? "matched" : "unmatched"}] $detail] "\t"]
}
puts "END EXCEPTIONS"
puts "Exception check: session took [expr {[clock seconds] - $started}] s"
