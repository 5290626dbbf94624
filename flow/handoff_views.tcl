# Integration views of the final layout

set work $::env(HANDOFF_WORK)
set design $::env(DESIGN_NAME)
read_db $::env(HANDOFF_DB)
puts "Handoff views of $::env(HANDOFF_DB)"

# Write the abstract
#
# Each layer in use is blocked over the whole die, and only the pins stand
# out. The default's bloated shapes left at least a quarter of M5 and two
# fifths of M7 open above the block's own wires, for the top to route into.
write_abstract_lef -bloat_occupied_layers $work/$design.lef
puts "Wrote $work/$design.lef"

# Write the netlist without supplies, taps, fill and decaps
#
# The netlist serves top-level timing and simulation. The kit's Liberty has
# no physical-only cells, and its models cover them in RVT alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
puts "Leaving [llength $physical] physical-only masters out of the netlist"
write_verilog -remove_cells $physical $work/$design.v
puts "Wrote $work/$design.v"

# Extract the wires once and write them for every corner
#
# The platform's rules file holds one model, so each corner takes a copy of
# the same extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set first [lindex $::env(HANDOFF_SPEF_CORNERS) 0]
write_spef $work/${design}_$first.spef
foreach corner [lrange $::env(HANDOFF_SPEF_CORNERS) 1 end] {
    file copy -force $work/${design}_$first.spef $work/${design}_$corner.spef
}
puts "Wrote the parasitics for $::env(HANDOFF_SPEF_CORNERS)"
