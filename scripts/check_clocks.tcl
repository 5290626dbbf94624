# Clock check by mode and corner

set started [clock seconds]
set database $::env(TIMING_CHECK_DB)
set mode $::env(TIMING_CHECK_MODE)
set corner $::env(TIMING_CHECK_CORNER)
set spef $::env(TIMING_CHECK_SPEF)

# Read one corner
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database
puts "Clock check: $database, mode $mode, corner $corner"

# Read the mode's constraints after the tree
set ::clock_tree_built 1
set sdc constraints/kaersutite_ha_$mode.sdc
if {[info exists ::env(TIMING_CHECK_SDC)] && $::env(TIMING_CHECK_SDC) ne ""} {
    set sdc $::env(TIMING_CHECK_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Clock check: constraints $sdc"

# Read the routed wires
#
# The wires are extracted once for the layout with the flow's rules file and
# written to this SPEF, which every session reads. The rules hold one model,
# so the same extraction serves all three corners.
read_spef $spef
puts "Clock check: parasitics $spef"

# Collect the clock pins of registers, SRAMs and clock gates
#
# The timer does not list clock gates among the registers. The kit's clock
# gates are the ICG cells, with the clock on CLK.
set clock_pins [all_registers -clock_pins]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
    lappend clock_pins [get_pins [get_full_name $gate]/CLK]
}
puts "Clock check: [llength $clock_pins] clock pins, [llength $gates] of them on clock gates"

# Find the worst clock pin slew
set worst_slew ""
set worst_pin ""
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}

# Map data and clock pins to their registers
#
# Asynchronous set and clear pins are left out of the data pins, so the
# resets, which reach only their synchronizers' clear pins, find no register.
set async {}
foreach pin [all_registers -async_pins] {
    dict set async [get_full_name $pin] 1
}
set register_of {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $async $name]} {
        dict set register_of $name [get_full_name [get_cells -of_objects $pin]]
    }
}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    dict set register_of [get_full_name $pin] $register
    dict set clock_pin_of $register $pin
}

# Find the registers on port paths
#
# The walk goes forward from the inputs and back from the outputs over the
# arcs that the mode leaves enabled, so ports held by case analysis (scan_en,
# and scan_in outside shift) reach nothing. Clock ports are left out. Outside
# shift the chain tails on scan_out are bounded by set_max_delay alone and
# have no budget against the clock, so their registers are left out too.
set inputs [all_inputs -no_clocks]
set outputs {}
foreach port [all_outputs] {
    if {$mode eq "shift" || ![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $register_of $name]} {
        dict set port_registers [dict get $register_of $name] 1
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $register_of $name] && [dict exists $clock_pin_of [dict get $register_of $name]]} {
        dict set port_registers [dict get $register_of $name] 1
    }
}
puts "Clock check: [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $port_registers] registers"

# Take each port register's clock arrival by clock
#
# The arrival counts from the clock's source edge named in the path tag, so
# that a register behind an inverted branch (the TAP's falling-edge
# registers) is measured from the falling edge. It is taken midway between
# the early and late arrival, so that the derates cancel. Every register
# used here samples on the rising edge at its clock pin.
proc source_edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    return [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

set arrivals {}
set unclocked {}
dict for {register unused} $port_registers {
    set pin [dict get $clock_pin_of $register]
    set master [get_property [get_cells $register] ref_name]
    if {[string match DFFL* $master]} {
        puts "Error: $register ($master) samples on the falling edge, which this check does not measure"
    }
    set latest {}
    set earliest {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock edge]} {
                continue
            }
            set time [expr {[$path arrival] - [source_edge_time $clock $edge]}]
            if {$side eq "min"} {
                if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
                    dict set earliest $clock $time
                }
            } elseif {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
                dict set latest $clock $time
            }
        }
        $paths finish
    }
    if {![dict size $latest]} {
        lappend unclocked $register
    }
    dict for {clock late} $latest {
        if {[dict exists $earliest $clock]} {
            set middle [sta::time_sta_ui [expr {([dict get $earliest $clock] + $late) / 2}]]
            dict lappend arrivals $clock [list $middle [get_full_name $pin]]
        }
    }
}

# Print the figures
puts "BEGIN CLOCK_FIGURES"
puts "mode\t$mode"
puts "corner\t$corner"
puts "slew\t[format %.2f $worst_slew]\t$worst_pin\t[llength $clock_pins]"
puts "port_registers\t[dict size $port_registers]\t[llength $unclocked]"
foreach register [lrange $unclocked 0 9] {
    puts "unclocked\t$register"
}
dict for {clock entries} $arrivals {
    set sorted [lsort -real -index 0 $entries]
    set times [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set period [get_property [lindex [get_clocks $clock] 0] period]
    puts [join [list arrival $clock [format %.2f $period] [llength $times] [format %.2f $mean] \
        [format %.2f $earliest] [format %.2f $latest] $earliest_pin $latest_pin] "\t"]
    foreach entry [lrange $sorted 0 49] {
        puts [join [list early $clock [format %.2f [lindex $entry 0]] [lindex $entry 1]] "\t"]
    }
    foreach entry [lrange $sorted end-49 end] {
        puts [join [list late $clock [format %.2f [lindex $entry 0]] [lindex $entry 1]] "\t"]
    }
}
puts "END CLOCK_FIGURES"
puts "Clock check: session took [expr {[clock seconds] - $started}] s"
