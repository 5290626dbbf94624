# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set half [expr {$die_height / 2}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Place the pins by the data flow, which runs west to east. Headers and
# completions take the upper half of the west edge and beats its lower half.
# On the east edge the request header, handshakes and acks take the upper half
# and the beat data and byte enables the lower half, above the write buffer.
# Clocks, resets, AHB, TAP and scan are on the north edge.
set west_upper [port_names {w_hdr* w_cpl* w_credit*}]
set west_lower [port_names {w_beat*}]
set east_upper [port_names {e_req_hdr* e_req_valid e_req_ready e_req_last e_ack*}]
set east_lower [port_names {e_req_data* e_req_be*}]
set north [port_names {ahb_* hclk hresetn tap_* tck trst_n scan_* clk rst_n}]

set_io_pin_constraint -pin_names $west_upper -region left:$half-$die_height
set_io_pin_constraint -pin_names $west_lower -region left:0-$half
set_io_pin_constraint -pin_names $east_upper -region right:$half-$die_height
set_io_pin_constraint -pin_names $east_lower -region right:0-$half
set_io_pin_constraint -pin_names $north -region top:*

set placed [expr {[llength $west_upper] + [llength $west_lower] + [llength $east_upper] + [llength $east_lower] + [llength $north]}]
puts "Pin sides: $placed ports constrained"
puts "  west upper [llength $west_upper], west lower [llength $west_lower]"
puts "  east upper [llength $east_upper], east lower [llength $east_lower], north [llength $north]"
