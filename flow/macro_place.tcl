# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(WRITE_BUFFER_CHANNEL_UM)

# Find the SRAMs by master and instance name
set banks {}
set payload {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match u_write_buffer.* $name] && $master_name eq "fakeram7_256x32"} {
        if {![regexp {slice\D*(\d+)} $name -> slice] || ![regexp {bank\D*(\d+)} $name -> bank]} {
            utl::error FLW 910 "Cannot read slice and bank from $name"
        }
        dict set banks $slice $bank $inst
    } elseif {[string match u_payload.* $name]} {
        lappend payload $inst
    } else {
        utl::error FLW 911 "SRAM $name ($master_name) belongs to no known group"
    }
}
set slices [lsort -integer [dict keys $banks]]
if {[llength $slices] != 9 || [llength $payload] != 3} {
    utl::error FLW 912 "Expected 9 write buffer slices and 3 payload SRAMs, found [llength $slices] and [llength $payload]"
}

proc macro_width {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a coordinate to the site grid of the core
proc on_sites {x origin} {
    set site 0.054
    return [expr {$origin + round(($x - $origin) / $site) * $site}]
}

# Place one macro and fix it. place_macro puts the pins on the M4 tracks,
# which can lift a macro by part of a track; step it down until it lies
# inside the core.
proc put_macro {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_top [[$block getCoreArea] yMax]
    while 1 {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set lift [expr {[[$inst getBBox] yMax] - $core_top}]
        if {$lift <= 0} {
            break
        }
        set y [expr {$y - double($lift) / $dbu}]
    }
    set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
    $inst setPlacementStatus FIRM
    puts [format "  %-45s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Write buffer: nine face-to-face pairs flush with the south edge
#
# Bank 0 of a slice is mirrored (MY) so that its pins, which sit on the left
# edge of the master, face bank 1 (R0) across a shared channel. Pairs abut
# back to back, so no narrow row is left between them.
set bank_width [macro_width [dict get $banks [lindex $slices 0] 0]]
set bank_height [macro_height [dict get $banks [lindex $slices 0] 0]]
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {[llength $slices] * $pair_width}]
# A strip of rows beside the SRAMs needs 14 um outside their halo, or its
# rows get no tap cells
set halo_x $::env(MACRO_ROWS_HALO_X)
set spare [expr {$core_x1 - $core_x0 - $row_width}]
if {$spare / 2 - $halo_x < 14} {
    utl::error FLW 913 "The write buffer row ($row_width um) leaves under 14 um of rows at each end of the core"
}
set row_x0 [on_sites [expr {$core_x0 + $spare / 2}] $core_x0]

puts "Write buffer row from x $row_x0, pair width $pair_width um, channel $channel um"
set channels {}
foreach slice $slices {
    set x [expr {$row_x0 + $slice * $pair_width}]
    put_macro [dict get $banks $slice 0] $x $core_y0 MY
    put_macro [dict get $banks $slice 1] [expr {$x + $bank_width + $channel}] $core_y0 R0
    lappend channels [list [expr {$x + $bank_width}] $core_y0 [expr {$x + $bank_width + $channel}] [expr {$core_y0 + $bank_height}]]
}

# Payload: three SRAMs flush with the north edge, east of the centre
#
# The two 64-bit words face each other across a channel. The 32-bit word sits
# back to back with the second and faces east, into the scheduler.
set wide {}
set narrow {}
foreach inst $payload {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend wide [list [$inst getName] $inst]
    } else {
        lappend narrow [list [$inst getName] $inst]
    }
}
lassign [lsort -index 0 $wide] word0 word1
set word0 [lindex $word0 1]
set word1 [lindex $word1 1]
set word2 [lindex $narrow 0 1]
set top_y [expr {$core_y1 - [macro_height $word0]}]
set payload_offset [expr {[info exists ::env(PAYLOAD_OFFSET_UM)] ? $::env(PAYLOAD_OFFSET_UM) : 20}]
set payload_x0 [on_sites [expr {($core_x0 + $core_x1) / 2 + $payload_offset}] $core_x0]

puts "Payload from x $payload_x0"
put_macro $word0 $payload_x0 $top_y MY
set x [expr {$payload_x0 + [macro_width $word0] + $channel}]
lappend channels [list [expr {$x - $channel}] $top_y $x $core_y1]
put_macro $word1 $x $top_y R0
set x [expr {$x + [macro_width $word1]}]
put_macro $word2 $x $top_y MY
if {$core_x1 - ($x + [macro_width $word2]) - $halo_x < 14} {
    utl::error FLW 914 "The payload SRAMs leave under 14 um of rows to the east edge"
}

# Keep cells out of the pin channels, and keep the mouth of each channel
# clear for the wires that leave it
set mouth 5.4
foreach box $channels {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
    if {$y0 <= $core_y0} {
        create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $mouth}]] -soft
    } else {
        create_blockage -region [list $x0 [expr {$y0 - $mouth}] $x1 $y0] -soft
    }
}
puts "Blocked [llength $channels] pin channels and their mouths"
