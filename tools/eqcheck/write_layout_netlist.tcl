# Layout netlist for the equivalence check

read_db $::env(LAYOUT_DB)

# Leave out cells without logic (taps, fill, decaps, end caps)
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^CORE_(WELLTAP|SPACER|ANTENNACELL)$|^ENDCAP} [$master getType]] \
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
puts "Layout netlist: leaving out [llength $physical_masters] physical-only masters"

write_verilog -remove_cells $physical_masters $::env(LAYOUT_NETLIST)
