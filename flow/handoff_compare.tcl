# Timing model against flat timing at one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
source [file join [file dirname [info script]] handoff_paths.tcl]
set model $handoff/${design}_func_$corner.lib
puts "Comparing $model with the flat timing at $corner"

# Read a table of the flat session, one dictionary a row
proc read_table {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set header [split [lindex $lines 0] "\t"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} {
            error "$path: unreadable line '$line'"
        }
        set row {}
        foreach key $header field $fields {
            dict set row $key $field
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        error "$path holds no rows"
    }
    return $rows
}

set ports [read_table $work/ports_$corner.tsv]
set clocks [read_table $work/clocks_$corner.tsv]
set flat [read_table $work/flat_$corner.tsv]

# Write a top that holds the model alone, with the block's signal ports
set directions [dict create]
set bits [dict create]
foreach row $ports {
    if {[dict get $row direction] ni {input output}} {
        continue
    }
    set name [dict get $row port]
    set bus $name
    set bit {}
    regexp {^(.+)\[(\d+)\]$} $name -> bus bit
    dict set directions $bus [dict get $row direction]
    if {$bit ne ""} {
        dict lappend bits $bus $bit
    }
}
set top ${design}_model_top
set verilog [open $work/${top}_$corner.v w]
puts $verilog "module $top ([join [dict keys $directions] {, }]);"
dict for {bus direction} $directions {
    set range ""
    if {[dict exists $bits $bus]} {
        set indices [lsort -integer [dict get $bits $bus]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $verilog "  $direction $range$bus;"
}
puts $verilog "  $design u_block ([join [lmap bus [dict keys $directions] {format ".%s(%s)" $bus $bus}] {, }]);"
puts $verilog "endmodule"
close $verilog

# Link the top on the model
read_liberty $model
read_verilog $work/${top}_$corner.v
link_design $top

# Give the top the flat clocks and the same loads
#
# The clocks must be propagated. On an ideal clock the timer takes the
# model's clock tree path off every arc, as for a macro whose insertion a
# later tree will balance, which moved the figures by 170 to 540 ps.
foreach row $clocks {
    create_clock -name [dict get $row clock] -period [dict get $row period] [get_ports [dict get $row port]]
}
set_propagated_clock [all_clocks]
foreach row $ports {
    if {[dict get $row direction] eq "output"} {
        set_load [dict get $row load] [get_ports [dict get $row port]]
    }
}

# Constrain each compared port against the clocks of its flat paths
set delays [dict create]
foreach row $flat {
    if {[dict get $row clock] ne "-"} {
        dict set delays [dict get $row port] [dict get $row clock] 1
    }
}
dict for {name clocks_of_port} $delays {
    set port [get_ports $name]
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    set add {}
    foreach clock [dict keys $clocks_of_port] {
        $command 0 -clock [get_clocks $clock] {*}$add $port
        set add -add_delay
    }
}

# Time the model as written, then with the block's cell derates on it
#
# The model's setup and hold checks hold the derates of the constraints, but
# its delay arcs do not. A top that exempts the instance from its cell
# derates therefore reads late outputs too early and early outputs too late.
# A cell delay derate on the instance changes its delay arcs alone.
proc model_figures {flat} {
    set figures {}
    set faults {}
    foreach row $flat {
        dict with row {
            set found [port_figures [get_ports $port] $check]
            if {$clock eq "-"} {
                if {[llength $found]} {
                    lappend faults "$port $check: timed by the model alone"
                }
                lappend figures {}
                continue
            }
            set match [lsearch -inline -index 0 $found $clock]
            if {$match eq ""} {
                lappend faults "$port $check: no $clock path in the model"
            }
            lappend figures [lindex $match 1]
        }
    }
    return [list $figures $faults]
}

puts "Timing [dict size $delays] ports on the model as written"
lassign [model_figures $flat] plain faults
set_timing_derate -early $::env(HANDOFF_DERATE_EARLY) -cell_delay [get_cells u_block]
set_timing_derate -late $::env(HANDOFF_DERATE_LATE) -cell_delay [get_cells u_block]
puts "Timing them again with cell derates on the model"
lassign [model_figures $flat] derated derated_faults
lappend faults {*}$derated_faults

# Gather the differences
#
# A positive difference makes the model stricter than the flat layout for
# setup, hold and late outputs, and looser for early outputs.
set results {}
foreach row $flat plain_value $plain derated_value $derated {
    if {[dict get $row clock] eq "-" || $plain_value eq "" || $derated_value eq ""} {
        continue
    }
    dict with row {
        set plain_difference [expr {$plain_value - $value}]
        set derated_difference [expr {$derated_value - $value}]
        set shift [expr {$check eq "clock_to_out_min" ? $derated_difference : -$derated_difference}]
        lappend results [list $group $port $check $clock $value $plain_value $plain_difference \
            $derated_value $derated_difference $slack [expr {$slack + $shift}]]
    }
}

# Write the table and the largest differences of each interface
set path $work/model_compare_$corner.txt
set report [open $path w]
puts $report "Timing model ${design}_func_$corner.lib against flat timing of the final layout at $corner"
puts $report ""
puts $report "Times are in ps. Setup and hold are the requirements at the port against the clock at the"
puts $report "block's clock port, and clock-to-output counts from the launching edge there. The derated"
puts $report "model has cell delay derates of $::env(HANDOFF_DERATE_EARLY) early and $::env(HANDOFF_DERATE_LATE) late on its instance. Slacks keep"
puts $report "the flat budgets, and the derated model's slack is the flat slack moved by its difference."
puts $report ""
set format "%-5s %-16s %-16s %-5s %9s %9s %9s %9s %9s %9s %9s"
puts $report [format $format group port check clock flat model diff derated diff "flat" "derated"]
puts $report [format $format "" "" "" "" "" "" "" "" "" slack slack]
foreach result $results {
    lassign $result group port check clock value plain_value plain_difference derated_value derated_difference \
        slack derated_slack
    puts $report [format $format $group $port $check $clock $value $plain_value [format %.3f $plain_difference] \
        $derated_value [format %.3f $derated_difference] $slack [format %.3f $derated_slack]]
}
puts $report ""

# Find the largest difference of each interface and of all
if {![llength $results]} {
    close $report
    error "no figure of the flat layout was compared"
}
set largest {}
foreach result $results {
    lassign $result group port check clock value plain_value plain_difference derated_value derated_difference
    foreach key [list $group all] {
        foreach {kind difference} [list plain $plain_difference derated $derated_difference] {
            set size [expr {abs($difference)}]
            if {![dict exists $largest $key $kind] || $size > [lindex [dict get $largest $key $kind] 0]} {
                dict set largest $key $kind [list $size "$port $check"]
            }
        }
    }
}
set format "%-5s %12s  %-34s %12s  %s"
puts $report "Largest differences"
puts $report [format $format group model where derated where]
foreach key [concat [lsearch -all -inline -exact -not [dict keys $largest] all] all] {
    set kinds [dict get $largest $key]
    lassign [dict get $kinds plain] plain_size plain_where
    lassign [dict get $kinds derated] derated_size derated_where
    set line [format $format $key [format %.3f $plain_size] $plain_where [format %.3f $derated_size] $derated_where]
    puts $report $line
    puts "Largest difference $line"
}
puts $report ""
puts $report "Compared [llength $results] figures of [dict size $delays] ports"
set untimed {}
foreach row $flat {
    if {[dict get $row clock] eq "-"} {
        lappend untimed [dict get $row port]
    }
}
set untimed [lsort -unique $untimed]
if {[llength $untimed]} {
    puts $report "Untimed in the flat layout and the model: [join $untimed {, }]"
}

# The derated model must follow the flat layout
set limit $::env(HANDOFF_COMPARE_LIMIT_PS)
set worst [lindex [dict get $largest all derated] 0]
if {$worst > $limit} {
    lappend faults "the derated model is $worst ps from the flat layout, over the limit of $limit ps"
}
foreach fault $faults {
    puts $report "FAULT $fault"
}
puts $report [expr {[llength $faults] ? "MODEL COMPARE FAIL" : "MODEL COMPARE PASS, limit $limit ps"}]
close $report
puts "Wrote $path"

if {[llength $faults]} {
    error "[llength $faults] faults in the model comparison, first: [lindex $faults 0]"
}
