# Global route usage by gcell

# Write the capacity and usage of every gcell on every routing layer, so that
# the congestion map can be drawn outside the router
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set usage_file [expr {[info exists ::env(CONGESTION_USAGE)] ? $::env(CONGESTION_USAGE) : "$::env(REPORTS_DIR)/5_1_grt_usage.tsv"}]
set out [open $usage_file w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
puts $out "grid\t[llength $xs]\t[llength $ys]\t[expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]\t[expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]"

# List the macros for the outline
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro\t[$inst getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}

# Dump each layer's gcells that carry any wire
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set name [$layer getName]
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set use [$grid getUsage $layer $i $j]
            if {$use > 0} { puts $out "$name\t$i\t$j\t[$grid getCapacity $layer $i $j]\t$use" }
        }
    }
}
close $out
puts "Global route usage written to $usage_file"
