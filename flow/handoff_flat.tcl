# Flat port timing of one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
source [file join [file dirname [info script]] handoff_paths.tcl]
puts "Flat port timing at $corner from $::env(HANDOFF_SDC)"

# Time the final layout as the model saw it
read_corner $corner

# Write the ports and their loads, which the model session repeats
set table [open $work/ports_$corner.tsv w]
puts $table "port\tdirection\tload"
foreach port [get_ports *] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    puts $table "[get_full_name $port]\t[get_property $port direction]\t[format %.4f $load]"
}
close $table

# Write the clocks, each on its own port
#
# The model session gives them the default waveform, as the mode does.
set table [open $work/clocks_$corner.tsv w]
puts $table "clock\tport\tperiod"
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[get_property $clock is_generated] || [llength $sources] != 1 \
            || [get_ports -quiet [get_full_name $sources]] eq ""} {
        error "clock [get_name $clock] is not one port's clock"
    }
    puts $table "[get_name $clock]\t[get_full_name $sources]\t[get_property $clock period]"
}
close $table

# Choose the ports of each interface
#
# Every single-bit port is taken. Of each bus, the two end bits and the bits
# with the least setup and the least hold slack.
proc least_slack {ports property} {
    set least {}
    foreach port $ports {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && ($least eq "" || $slack < [lindex $least 0])} {
            set least [list $slack $port]
        }
    }
    return [lindex $least 1]
}

set chosen {}
foreach {group pattern} {w w_* e e_* ahb ahb_* tap tap_*} {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        error "no port matches $pattern"
    }
    set buses [dict create]
    foreach port $ports {
        if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
            dict lappend buses $bus [list $bit $port]
        } else {
            lappend chosen [list $group $port]
        }
    }
    dict for {bus bits} $buses {
        set bits [lsort -integer -index 0 $bits]
        set members [lmap bit $bits {lindex $bit 1}]
        set picks [list [lindex $members 0] [lindex $members end] \
            [least_slack $members slack_max] [least_slack $members slack_min]]
        foreach port [lsort -unique $picks] {
            if {$port ne ""} {
                lappend chosen [list $group $port]
            }
        }
    }
}
puts "Chose [llength $chosen] ports"

# Report each chosen port
set table [open $work/flat_$corner.tsv w]
puts $table "group\tport\tcheck\tclock\tvalue\tslack"
set count 0
foreach pick $chosen {
    lassign $pick group port
    set checks [expr {[get_property $port direction] eq "input" ? {setup hold} : {clock_to_out_max clock_to_out_min}}]
    foreach check $checks {
        set figures [port_figures $port $check]
        if {![llength $figures]} {
            puts $table "$group\t[get_full_name $port]\t$check\t-\t-\t-"
        }
        foreach figure $figures {
            puts $table "$group\t[get_full_name $port]\t$check\t[join $figure \t]"
            incr count
        }
    }
}
close $table
puts "Wrote $count flat figures to $work/flat_$corner.tsv"
