# Bump feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH_UM)
set offset_x [expr {[info exists ::env(BUMP_OFFSET_X_UM)] ? $::env(BUMP_OFFSET_X_UM) : $::env(BUMP_OFFSET_UM)}]
set offset_y [expr {[info exists ::env(BUMP_OFFSET_Y_UM)] ? $::env(BUMP_OFFSET_Y_UM) : $::env(BUMP_OFFSET_UM)}]
set half_pad [expr {$::env(BUMP_PAD_UM) / 2.0}]

# Collect the M9 straps of each net as {x0 x1 y0 y1} in um
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($name) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# Feed each strap of the bump's net under its pad, at the bump's centre line.
# Bumps sit at BUMP_OFFSET_X_UM + 50i and BUMP_OFFSET_Y_UM + 50j um from the
# block origin (BUMP_OFFSET_UM, 25, for both in the slice), VDD where i + j
# is even and VSS where it is odd. A bump's pad lies wholly on the die.
set points(VDD) {}
set points(VSS) {}
set bumps 0
for {set i 0} {$offset_x + $i * $pitch + $half_pad <= $die_x1} {incr i} {
    for {set j 0} {$offset_y + $j * $pitch + $half_pad <= $die_y1} {incr j} {
        set x [expr {$offset_x + $i * $pitch}]
        set y [expr {$offset_y + $j * $pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        incr bumps
        set fed 0
        foreach strap $straps($net) {
            lassign $strap x0 x1 y0 y1
            if {$x1 > $x - $half_pad && $x0 < $x + $half_pad && $y0 <= $y && $y1 >= $y} {
                lappend points($net) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
                incr fed
            }
        }
        if {!$fed} {
            utl::error FLW 930 "The $net bump at ($x, $y) sits over no $net strap on M9"
        }
    }
}

# Write them where sign-off's configuration includes them
set path $::env(PROJECT_DIR)/[expr {[info exists ::env(POWER_SOURCES_FILE)] ? $::env(POWER_SOURCES_FILE) : "signoff/power_sources.toml"}]
set out [open $path w]
puts $out "# Bump feed points on M9, written by flow/power_sources.tcl"
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[\n    [join $points($net) ",\n    "],\n\]"
}
close $out
puts "Power sources: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points in $path"
