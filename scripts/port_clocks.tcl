# Port registers and their clock arrivals

# Find the registers on port paths of the current mode
#
# The walk goes forward from the inputs and back from the outputs over the
# arcs that the mode leaves enabled, so ports held by case analysis (scan_en,
# and scan_in outside shift) reach nothing. Clock ports are left out. Outside
# shift the chain tails on scan_out are bounded by set_max_delay alone and
# have no budget against the clock, so their registers are left out too.
# Asynchronous set and clear pins are left out of the data pins, so the
# resets, which reach only their synchronizers' clear pins, find no register.
# Returns a dict from register name to its clock pin.
proc port_registers {mode} {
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

    set inputs [all_inputs -no_clocks]
    set outputs {}
    foreach port [all_outputs] {
        if {$mode eq "shift" || ![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $register_of $name]} {
            dict set found [dict get $register_of $name] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $register_of $name] && [dict exists $clock_pin_of [dict get $register_of $name]]} {
            dict set found [dict get $register_of $name] 1
        }
    }
    set registers {}
    dict for {register unused} $found {
        dict set registers $register [dict get $clock_pin_of $register]
    }
    puts "Port registers: [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $registers] registers in $mode"
    return $registers
}

proc source_edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    return [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

# Take each register's clock arrival by clock, in ps
#
# The arrival counts from the clock's source edge named in the path tag, so
# that a register behind an inverted branch (the TAP's falling-edge
# registers) is measured from the falling edge. It is taken midway between
# the early and late arrival, so that the derates cancel. Only paths of the
# named scene count; an empty name takes every scene, for a session with one.
# Returns a dict with the arrivals (clock to a list of {time pin}) and the
# registers that no propagated clock reaches.
proc register_arrivals {registers scene} {
    set arrivals {}
    set unclocked {}
    dict for {register pin} $registers {
        set latest {}
        set earliest {}
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_scene clock edge]} {
                    continue
                }
                if {$scene ne "" && $path_scene ne $scene} {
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
    return [list $arrivals $unclocked]
}

# Window of a clock's port registers round their mean, in ps: the larger of
# a share of the period and a floor
proc port_window {clock share floor} {
    set period [get_property [lindex [get_clocks $clock] 0] period]
    return [expr {max($share * $period, $floor)}]
}

# Driver of a net: an instance terminal, or empty at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock input of a tree cell: A of a buffer or inverter, CLK of a clock
# gate, none for any other cell
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [$inst findITerm A]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

# Cells from a register's clock pin up to the first cell that is neither a
# buffer, an inverter nor a clock gate (a group mux) or to the port, leaf first
proc clock_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "" && [$iterm getNet] ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        lappend chain $cell
        set iterm [clock_input $cell]
        if {[llength $chain] > 40} {
            error "clock chain of [$inst getName] longer than 40 stages"
        }
    }
    return $chain
}
