# Pins of the compact derivative
#
# Every signal pin goes on the edge and in the order that release 1.2 gives
# it (flow/compact_pins.tsv, written from release 1.2's final DEF by
# scripts/pin_order.py). A pin's place along its edge is its release 1.2
# place scaled to the shorter edge and put on a track of its layer; where
# scaling brings two pins closer than MIN_PIN_TRACKS tracks, the later one
# moves on, and the last pins move back again if that pushes them past the
# end of the edge. On the edges in RAISED_PIN_EDGES the lower half's pins
# then move up together until the last one is at the middle of the edge.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set min_tracks $::env(MIN_PIN_TRACKS)
set raised [expr {[info exists ::env(RAISED_PIN_EDGES)] ? $::env(RAISED_PIN_EDGES) : ""}]

# Read the table
set table [open $::env(COMPACT_PINS_TSV)]
set old_width ""
set pins [dict create]
while {[gets $table line] >= 0} {
    if {[regexp {^# die_um\t([0-9.]+)\t([0-9.]+)} $line -> old_width old_height]} {
        continue
    }
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] edge order port layer position
    dict lappend pins $edge [list $order $port $layer $position]
}
close $table
if {$old_width eq ""} {
    utl::error FLW 940 "The pin table gives no die size"
}

# Tracks of a layer across the edge, as {origin step} in um
proc track_pattern {layer_name vertical_edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 941 "No tracks on $layer_name"
    }
    set lines [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Keep the log to one line an edge: every pin is moved onto the die's edge
suppress_message PPL 70

set placed 0
foreach edge {west east north south} {
    if {![dict exists $pins $edge]} {
        continue
    }
    set list [lsort -integer -index 0 [dict get $pins $edge]]
    set vertical_edge [expr {$edge in {west east}}]
    set layer [lindex $list 0 2]
    lassign [track_pattern $layer $vertical_edge] origin step
    if {$vertical_edge} {
        set scale [expr {$die_y1 / $old_height}]
        set length $die_y1
        set old_half [expr {$old_height / 2}]
    } else {
        set scale [expr {$die_x1 / $old_width}]
        set length $die_x1
        set old_half ""
    }

    # Split the west and east edges at their middle, where the pin groups
    # change, so that no pin crosses into the other half
    set first [expr {int(ceil((0.5 - $origin) / $step))}]
    set last [expr {int(floor(($length - 0.5 - $origin) / $step))}]
    if {$old_half ne ""} {
        set middle [expr {$length / 2}]
        set lower_last [expr {int(ceil(($middle - $origin) / $step)) - 1}]
        set segments [list lower $first $lower_last upper [expr {$lower_last + 1}] $last]
    } else {
        set segments [list all $first $last]
    }
    set moved 0
    foreach {side low high} $segments {
        set part {}
        foreach pin $list {
            set position [lindex $pin 3]
            if {$side eq "all" || ($side eq "lower") == ($position < $old_half)} {
                lappend part $pin
            }
        }
        if {![llength $part]} {
            continue
        }

        # Raise a lower half's pins, where the settings ask, so that the last
        # one sits at the middle of the edge
        set shift 0.0
        if {$side eq "lower" && $edge in $raised} {
            set top [expr {[lindex $part end 3] * $scale}]
            set shift [expr {$origin + $high * $step - $top}]
        }

        # Scale onto tracks, keep the spacing forward, then pull back from the end
        set index {}
        foreach pin $part {
            lassign $pin order port pin_layer position
            if {$pin_layer ne $layer} {
                utl::error FLW 942 "Pin $port is on $pin_layer, the other pins of the $edge edge on $layer"
            }
            lappend index [expr {min($high, max($low, round(($position * $scale + $shift - $origin) / $step)))}]
        }
        for {set i 1} {$i < [llength $index]} {incr i} {
            set least [expr {[lindex $index [expr {$i - 1}]] + $min_tracks}]
            if {[lindex $index $i] < $least} {
                lset index $i $least
            }
        }
        for {set i [expr {[llength $index] - 1}]} {$i >= 0} {incr i -1} {
            set most [expr {$i == [llength $index] - 1 ? $high : [lindex $index [expr {$i + 1}]] - $min_tracks}]
            if {[lindex $index $i] > $most} {
                lset index $i $most
            }
        }
        if {[lindex $index 0] < $low} {
            utl::error FLW 943 "Part of the $edge edge cannot hold [llength $part] pins $min_tracks tracks apart"
        }

        foreach pin $part i $index {
            lassign $pin order port pin_layer position
            set along [expr {$origin + $i * $step}]
            if {abs($along - $position * $scale - $shift) > $step} {
                incr moved
            }
            switch $edge {
                west  {set location [list 0 $along]; set size {0.084 0.024}}
                east  {set location [list $die_x1 $along]; set size {0.084 0.024}}
                north {set location [list $along $die_y1]; set size {0.024 0.084}}
                south {set location [list $along 0]; set size {0.024 0.084}}
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr placed
        }
        if {$shift != 0.0} {
            puts [format "  %-5s lower half raised by %.3f um" $edge $shift]
        }
    }
    puts [format "  %-5s %4d pins on %s, scale %.4f, %d moved over a track to keep %d tracks apart" \
        $edge [llength $list] $layer $scale $moved $min_tracks]
}

# Every signal port must have been placed
set missing 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "  not in the pin table: [$bterm getName]"
        incr missing
    }
}
if {$missing} {
    utl::error FLW 944 "$missing ports are not in the pin table"
}
unsuppress_message PPL 70
puts "Pins: $placed ports placed in release 1.2's order"
