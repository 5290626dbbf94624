# Workload power and static IR drop

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "IR FAIL: $message"
    exit 1
}

set workload [setting POWER_WORKLOAD shift]
if {$workload ni {shift functional}} {
    fail "unknown workload $workload, expected shift or functional"
}
set results [setting POWER_RESULTS build/flow/results/asap7/kaersutite_ha/base]
set work [setting POWER_WORK build/power/$workload]
set summary_path [setting POWER_SUMMARY handoff/ir_$workload.txt]
file mkdir $work
puts "IR: workload $workload"

# Pick the newest database of the flow
set database [setting POWER_DB ""]
if {$database eq ""} {
    set newest 0
    foreach stage {3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 6_final} {
        set candidate $results/$stage.odb
        if {[file exists $candidate] && [file mtime $candidate] >= $newest} {
            set database $candidate
            set newest [file mtime $candidate]
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    fail "no database in $results"
}
set stage [file rootname [file tail $database]]
set database_time [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
puts "IR: database $database ($database_time)"

# Read the typical corner, which sign-off also takes for power
#
# The SRAMs have a typical view only. Their power from this view is replaced
# below by the fixed figures of the power budget.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {INVBUF_%s_TT_nldm_220122 SIMPLE_%s_TT_nldm_211120 AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set supply_v 0.7

read_db $database
set block [ord::get_db_block]

# Constrain the workload's mode
if {$workload eq "shift"} {
    read_sdc constraints/kaersutite_ha_shift.sdc
} else {
    read_sdc constraints/kaersutite_ha_func.sdc
}
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
set clock_period [get_property [get_clocks clk] period]

# Load parasitics, extracted where the flow wrote them
source $platform/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "IR: parasitics $parasitics"

# Give each net the activity that the simulation counted for it
#
# The netlist is flat, so the file's nets are not pins of the design. Each
# net's count is put on every pin of that net, and on the port of the same
# name.
proc annotate_saif {path scope period} {
    set scale [dict create s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3]
    set stack {}
    set in_net 0
    set tick_ps 1.0
    set duration 0
    set nets 0
    set pins 0
    set missing 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\w+)\)} $line -> number unit]} {
            set tick_ps [expr {$number * [dict get $scale $unit]}]
        } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend stack [string map {\\ ""} $name]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set stack [lrange $stack 0 end-1]
            }
        } elseif {$in_net && [join $stack /] eq $scope \
                      && [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} \
                              $line -> name t0 t1 tx toggles]} {
            if {$duration <= 0} {
                fail "$path has no duration ahead of its nets"
            }
            set name [string map {\\ ""} $name]
            set activity [expr {double($toggles) * $period / ($duration * $tick_ps)}]
            set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
            set net [sta::find_net $name]
            if {$net eq "NULL"} {
                incr missing
                continue
            }
            set net_pins [get_pins -quiet -of_objects $net]
            if {[llength $net_pins]} {
                set_power_activity -pins $net_pins -activity $activity -duty $duty -clock clk
                incr pins [llength $net_pins]
            }
            set port [get_ports -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input"} {
                set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk
            }
            incr nets
        }
    }
    close $file
    if {$nets == 0} {
        fail "$path has no nets under $scope"
    }
    puts "IR: $nets nets and $pins pins annotated from $path over [format %.1f [expr {$duration * $tick_ps / 1000.0}]] ns, $missing nets not in the design"
    return [format "%s, %d nets over %.1f ns" $path $nets [expr {$duration * $tick_ps / 1000.0}]]
}

set activity_file [setting POWER_ACTIVITY ""]
set scope [setting POWER_SCOPE kaersutite_ha_tb/dut]
set estimate 0
if {$activity_file ne ""} {
    if {![file exists $activity_file]} {
        fail "activity file $activity_file is missing"
    }
    if {[string match *.saif $activity_file]} {
        set activity_source [annotate_saif $activity_file $scope $clock_period]
    } else {
        read_vcd -scope $scope $activity_file
        set activity_source "$activity_file"
    }
} elseif {$workload eq "shift"} {
    # Estimate the shift activity without a simulation
    #
    # The tester holds every input but scan_in, scan_en and the resets. Each
    # flop takes random scan data, and the TAP registers keep TESTCFG while
    # tck is stopped. The timer propagates the gated clocks through the
    # gate's enable and ignores the held test enable, so the gate outputs are
    # set to the full clock rate by hand.
    set estimate 1
    set_power_activity -input -activity 0 -duty 0
    set_power_activity -input_ports [get_ports {scan_en rst_n hresetn trst_n}] -activity 0 -duty 1
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set tap_registers [all_registers -clock tck -edge_triggered]
    set shift_registers {}
    foreach register [all_registers -edge_triggered] {
        if {[lsearch -exact $tap_registers $register] < 0} {
            lappend shift_registers $register
        }
    }
    set_power_activity -pins [get_pins -of_objects $shift_registers -filter "direction == output"] \
        -activity 0.5 -duty 0.5
    set_power_activity -pins [get_pins -of_objects $tap_registers -filter "direction == output"] \
        -activity 0 -duty 0
    foreach register [get_cells -hierarchical {u_tap*test_mode* u_tap*stagger_on*}] {
        set_power_activity -pins [get_pins -quiet [get_full_name $register]/Q] -activity 0 -duty 1
        set_power_activity -pins [get_pins -quiet [get_full_name $register]/QN] -activity 0 -duty 0
    }
    set gate_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                          -filter "direction == output"]
    set_power_activity -pins $gate_outputs -activity 2 -duty 0.5
    set activity_source "ESTIMATE: [llength $shift_registers] flop outputs at 0.5 toggles a cycle,\
        [llength $gate_outputs] clock gates open, clk at [format %.0f [expr {1e6 / $clock_period}]] MHz"
    puts "IR: no shift simulation given, activity estimated"
} else {
    fail "the functional workload needs its simulation's activity (POWER_ACTIVITY)"
}

# Count the pins whose activity was given
set annotation $work/annotation.txt
report_activity_annotation > $annotation
set file [open $annotation]
set given 0
set unannotated 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
        if {$origin eq "unannotated"} {
            set unannotated $count
        } else {
            incr given $count
        }
    }
}
close $file
if {$given + $unannotated == 0} {
    fail "no activity annotation counted"
}
set annotated_pct [expr {100.0 * $given / ($given + $unannotated)}]
puts [format "IR: activity given on %.1f %% of %d pins" $annotated_pct [expr {$given + $unannotated}]]
if {!$estimate && $annotated_pct < 95.0} {
    fail [format "the activity covers only %.1f %% of the pins, and sign-off asks for 95 %%" $annotated_pct]
}

# Price the SRAMs at the budget's figures
#
# Every write buffer bank is accessed in every functional cycle, and each
# payload SRAM about every other cycle (written once and read once a line).
# In shift every SRAM is idle. The idle share of a cycle costs the idle
# figure. With POWER_SRAM=liberty the Liberty power stays instead, as in
# sign-off's own power check.
set sram_source [setting POWER_SRAM budget]
if {$sram_source ni {budget liberty}} {
    fail "unknown SRAM power source $sram_source, expected budget or liberty"
}
set sram_active_mw [dict create fakeram7_256x32 2.0 fakeram_256x64 3.0]
set sram_idle_mw 0.1
set sram_mw 0.0
set sram_count 0
set sram_budget [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_active_mw $master]} {
        continue
    }
    set name [$inst getName]
    if {$workload eq "shift"} {
        set rate 0.0
    } elseif {[string match u_write_buffer.bank* $name]} {
        set rate 1.0
    } else {
        set rate 0.5
    }
    set power [expr {$rate * [dict get $sram_active_mw $master] + (1.0 - $rate) * $sram_idle_mw}]
    if {$sram_source eq "budget"} {
        set_pdnsim_inst_power -inst $name -power [expr {$power * 1e-3}]
    }
    set sram_mw [expr {$sram_mw + $power}]
    set group [expr {[string match u_write_buffer.* $name] ? "write buffer" : "payload"}]
    dict set sram_budget $name [list "$group $master" $power]
    incr sram_count
}
if {$sram_count != 21} {
    fail "found $sram_count SRAMs, expected 21"
}

# Report power by group
report_power
set power_json $work/power.json
report_power -format json > $power_json
set file [open $power_json]
set text [read $file]
close $file
foreach group {Sequential Combinational Clock Macro Total} {
    set start [string first "\"$group\"" $text]
    if {$start < 0 || ![regexp {"total"\s*:\s*([-0-9.eE+]+)} [string range $text $start end] -> watts]} {
        fail "no $group total in $power_json"
    }
    set group_mw($group) [expr {$watts * 1e3}]
}
set cells_mw [expr {$group_mw(Sequential) + $group_mw(Combinational)}]

# Compare each SRAM group's budget with its Liberty power
set sram_json $work/sram_power.json
report_power -instances [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -format json > $sram_json
set file [open $sram_json]
set text [read $file]
close $file
set sram_groups [dict create]
foreach chunk [lrange [split [string map [list {"name"} \x01] $text] \x01] 1 end] {
    if {![regexp {^\s*:\s*"([^"]+)"} $chunk -> name] || ![regexp {"total"\s*:\s*([-0-9.eE+]+)} $chunk -> watts]} {
        fail "unreadable SRAM power in $sram_json"
    }
    lassign [dict get $sram_budget $name] group budget
    dict update sram_groups $group entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count budget_sum liberty_sum
        set entry [list [incr count] [expr {$budget_sum + $budget}] [expr {$liberty_sum + $watts * 1e3}]]
    }
}
set sram_used_mw [expr {$sram_source eq "budget" ? $sram_mw : $group_mw(Macro)}]
set total_mw [expr {$cells_mw + $group_mw(Clock) + $sram_used_mw}]

# Tie every cell's supply pins to the grid
#
# Cells added after the grid (scan heads, clock tree and repair buffers)
# keep unconnected supply pins until the flow connects them again. They are
# connected here so that their current counts, and their number is reported.
proc unconnected_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
                break
            }
        }
    }
    return $count
}
set unconnected [unconnected_cells $block]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set still_unconnected [unconnected_cells $block]
puts "IR: $unconnected cells had an unconnected supply pin, $still_unconnected after global_connect"
if {$still_unconnected} {
    fail "$still_unconnected cells are still off the supply nets"
}

# Set M8 and M9 to the sign-off resistance
#
# The technology LEF gives no resistance, and the platform's RC file stops
# at M7. 0.01 kohm per um at the layers' 0.04 um width is sign-off's 0.4 ohm
# a square, above the extraction rules' 8.4e-3 and 8.9e-3.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Read the limit from the locked limits
set limits [open signoff/kaersutite_ha.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limit_text -> limit_pct]} {
    fail "no ir_drop_pct in the limits"
}

# Write each net's feed points as voltage sources
set sources_path [setting POWER_SOURCES signoff/power_sources.toml]
if {![file exists $sources_path]} {
    fail "feed points $sources_path are missing"
}
set file [open $sources_path]
set net ""
array set points {VDD {} VSS {}}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
        continue
    }
    if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        if {$layer ne "M9"} {
            fail "feed point of $net on $layer, but the sources sit on the top layer, M9"
        }
        lappend points($net) [list $layer $x $y]
    }
}
close $file

# Solve each rail
#
# Sign-off feeds each strap at a point, so each source is a 0.2 um square on
# the strap. A source as wide as the strap reads about 0.1 % less.
set source_size 0.2
set over 0
foreach net {VDD VSS} {
    if {[llength $points($net)] == 0} {
        fail "no feed points for $net in $sources_path"
    }
    set nominal [expr {$net eq "VDD" ? $supply_v : 0.0}]
    set vsrc $work/$net.vsrc
    set file [open $vsrc w]
    foreach point $points($net) {
        lassign $point layer x y
        puts $file "$x, $y, $source_size, $nominal"
    }
    close $file

    set_pdnsim_net_voltage -net $net -voltage $nominal
    set voltages $work/$net.voltage.csv
    if {[catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages} message]} {
        fail "analyze_power_grid on $net: $message"
    }

    # Take the worst and mean pin voltage
    set file [open $voltages]
    gets $file
    set worst 0.0
    set sum 0.0
    set count 0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {abs($voltage - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
        }
        set sum [expr {$sum + $drop}]
        incr count
    }
    close $file
    if {$count == 0} {
        fail "no pin voltages for $net"
    }
    set drop_mv($net) [expr {$worst * 1e3}]
    set drop_pct($net) [expr {100.0 * $worst / $supply_v}]
    set mean_mv($net) [expr {1e3 * $sum / $count}]
    set sources($net) [llength $points($net)]
    if {$drop_pct($net) > $limit_pct} {
        set over 1
    }
    puts [format "IR: %s worst %.2f mV (%.3f %% of %.2f V), mean %.2f mV, %d feed points" \
              $net $drop_mv($net) $drop_pct($net) $supply_v $mean_mv($net) $sources($net)]
}

# Write the summary
set lines {}
lappend lines "Static IR drop, $workload workload"
lappend lines ""
lappend lines "Generated by scripts/shift_ir.tcl, run by make [expr {$workload eq "shift" ? "shift-ir" : "functional-ir"}]."
lappend lines "Database: $database ($database_time)"
lappend lines "Liberty: typical corner (TT, 0.70 V, 25 C), as sign-off's default power corner"
lappend lines "Parasitics: $parasitics"
lappend lines "Activity: $activity_source"
lappend lines [format "Pins with an activity of their own: %.1f %%, the rest propagated by the timer" $annotated_pct]
lappend lines "Feed points: $sources_path"
lappend lines ""
lappend lines [format "%-40s %10s" "Power" "mW"]
lappend lines [format "%-40s %10.2f" "Registers and logic" $cells_mw]
lappend lines [format "%-40s %10.2f" "Clock tree" $group_mw(Clock)]
lappend lines [format "%-40s %10.2f" "SRAMs, [expr {$sram_source eq "budget" ? "budget figures" : "Liberty"}] (estimate)" $sram_used_mw]
lappend lines [format "%-40s %10.2f" "Total" $total_mw]
if {$sram_source eq "budget"} {
    lappend lines [format "%-40s %10.2f" "SRAMs from their Liberty (not used)" $group_mw(Macro)]
} else {
    lappend lines [format "%-40s %10.2f" "SRAMs at the budget figures (not used)" $sram_mw]
}
lappend lines ""
lappend lines [format "%-32s %6s %14s %14s" "SRAM group" "Count" "Budget mW" "Liberty mW"]
foreach group [lsort [dict keys $sram_groups]] {
    lassign [dict get $sram_groups $group] count budget_sum liberty_sum
    lappend lines [format "%-32s %6d %14.3f %14.3f" $group $count [expr {$budget_sum / $count}] [expr {$liberty_sum / $count}]]
}
lappend lines "(mW for each SRAM; the Liberty figure is at this workload's activity)"
lappend lines ""
lappend lines [format "%-6s %10s %10s %12s %12s" "Rail" "Worst mV" "Worst %" "Mean mV" "Feed points"]
foreach net {VDD VSS} {
    lappend lines [format "%-6s %10.2f %10.3f %12.2f %12d" $net $drop_mv($net) $drop_pct($net) $mean_mv($net) $sources($net)]
}
lappend lines ""
lappend lines "Limit: $limit_pct % of $supply_v V at the workload (ir_drop_pct)"
if {$unconnected} {
    lappend lines "Note: $unconnected cells had an unconnected supply pin in the database and were connected for this run."
}
if {$estimate} {
    lappend lines "Note: the activity is an estimate, not a simulation."
}
lappend lines "Note: the SRAM figures rest on typical-only models and are estimates."
lappend lines "Result: [expr {$over ? "FAIL, over the limit" : "PASS"}]"
file mkdir [file dirname $summary_path]
set file [open $summary_path w]
puts $file [join $lines \n]
close $file
puts "IR: summary in $summary_path"

if {$over} {
    puts "IR FAIL: drop over $limit_pct %"
    exit 1
}
puts "IR PASS"
