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

# Find the port registers and take their clock arrivals
source [file join [file dirname [info script]] port_clocks.tcl]
set port_registers [port_registers $mode]
dict for {register pin} $port_registers {
    set master [get_property [get_cells $register] ref_name]
    if {[string match DFFL* $master]} {
        puts "Error: $register ($master) samples on the falling edge, which this check does not measure"
    }
}
lassign [register_arrivals $port_registers ""] arrivals unclocked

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
