# Stagger group clock separation

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(STAGGER_DB)
set least_separation 1000.0
set groups {0 1 2 3}
set chains_per_group 4
set failed 0

# Read one corner
#
# Each corner runs in a session of its own, because pin arrivals with several
# corners loaded are the worst over all of them.
set corner $::env(STAGGER_CORNER)
set tag [dict get {ss SS ff FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
}

# The SRAMs have one typical view, which serves both corners
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $database
read_sdc constraints/kaersutite_ha_shift.sdc

# Give groups 1 to 3 a clock each at their mux outputs, as group 0 has in
# the shift constraints, so that each group's flops can be found by clock
foreach group {1 2 3} {
    foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_${group}*"] {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
            create_generated_clock -name clk_sg$group -source [get_ports clk] -divide_by 1 -combinational \
                [get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}
set_propagated_clock [all_clocks]
puts "Stagger report: $database, shift mode, corner $corner"

# Take one group's clock straight from clk, to see the check fail
set forced [expr {[info exists ::env(STAGGER_FORCE_GROUP)] ? $::env(STAGGER_FORCE_GROUP) : ""}]
if {$forced ne ""} {
    foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_${forced}*"] {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
            unset_disable_timing -from A1 -to Y $cell
            set_disable_timing -from B1 -to Y $cell
        }
    }
    puts "Stagger report: group $forced forced onto clk"
}

# Extracted wires where the run wrote them, else estimates
set spef [expr {[info exists ::env(STAGGER_SPEF)] ? $::env(STAGGER_SPEF) : ""}]
if {$spef eq "" && [string match *6_final.odb $database]} {
    set candidate [file join [file dirname $database] 6_final.spef]
    if {[file exists $candidate]} {
        set spef $candidate
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    # Price clock wires on M5, as the clock tree step does
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "Stagger report: parasitics $parasitics"

# Earliest and latest rising edge at each group's flops, and at its SRAMs
proc group_arrivals {clock} {
    set flops {"" "" "" ""}
    set macros {"" "" "" ""}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_property $cell liberty_cell] name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[regexp {^(SDF|DFF)} $master]} {
            set extremes flops
        } elseif {[string match fakeram* $master]} {
            set extremes macros
        } else {
            continue
        }
        lassign [set $extremes] earliest earliest_pin latest latest_pin
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        set $extremes [list $earliest $earliest_pin $latest $latest_pin]
    }
    return [list $flops $macros]
}

# Derate spread of the path that two neighbouring groups share
#
# Group g's clock passes the delay lines of groups 1 to g-1 before its own,
# so the latest edge of group g-1 and the earliest of group g differ on that
# shared part only by the derates. That spread is given back, as common path
# pessimism removal does for a timing check. It is zero for groups 0 and 1,
# which share only the clk port.
proc shared_spread {group} {
    if {$group < 2} {
        return 0.0
    }
    set previous [expr {$group - 1}]
    foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_${previous}*"] {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
            set pin [get_pins [get_full_name $cell]/B1]
            return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
        }
    }
    error "no clock mux for group $previous"
}

puts ""
puts "Group clock arrival at the flops, rising edge, derates included (ps)"
puts [format "%-6s %-6s %9s %9s %9s %9s %11s  %s" corner group earliest latest shared raw separation result]
set previous_late ""
set extremes {}
set macro_lines {}
foreach group $groups {
    lassign [group_arrivals clk_sg$group] flops macros
    lassign $flops early early_pin late late_pin
    set shared [format %.1f [shared_spread $group]]
    set raw "-"
    set separation "-"
    set verdict ""
    if {$previous_late ne ""} {
        set raw [format %.1f [expr {$early - $previous_late}]]
        set separation [format %.1f [expr {$raw + $shared}]]
        if {$separation < $least_separation} {
            set verdict "below [format %.0f $least_separation]"
            set failed 1
        } else {
            set verdict "ok"
        }
    }
    puts [format "%-6s %-6s %9.1f %9.1f %9s %9s %11s  %s" $corner $group $early $late $shared $raw $separation $verdict]
    lappend extremes [format "%-6s %-6s earliest at %s, latest at %s" $corner $group $early_pin $late_pin]

    # SRAMs of the group, reported against the flops of the group before
    lassign $macros macro_early macro_early_pin macro_late macro_late_pin
    if {$macro_early ne ""} {
        set note ""
        if {$previous_late ne ""} {
            set note [format ", %.1f after the latest flop of group %d" [expr {$macro_early - $previous_late + $shared}] [expr {$group - 1}]]
        }
        lappend macro_lines [format "%-6s %-6s SRAM clocks %.1f to %.1f%s (latest %s)" $corner $group $macro_early $macro_late $note $macro_late_pin]
    }
    set previous_late $late
}
puts ""
puts [join $extremes "\n"]
puts ""
puts "SRAM clock pins, not part of the check"
puts [join $macro_lines "\n"]

# Scan data delay lines
#
# A head register launches on group 0's edge, and its data must reach the
# first flop of a group g chain after that group's edge. The margin is the
# hold slack of that path.
proc first_scan_flop {chain} {
    set block [ord::get_db_block]
    set head [$block findInst scan_head_$chain]
    if {$head eq "NULL"} {
        return ""
    }
    set net [[$head findITerm QN] getNet]
    set visited {}
    while {$net ne "NULL" && [lsearch -exact $visited [$net getName]] < 0} {
        lappend visited [$net getName]
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [$inst getName]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    return ""
}

puts ""
puts "Scan data delay line margin, hold slack at the first flop of each chain (ps)"
puts [format "%-6s %-6s %-6s %10s  %s" corner chain group margin first]
foreach group $groups {
    for {set local 0} {$local < $chains_per_group} {incr local} {
        set chain [expr {$group * $chains_per_group + $local}]
        set first [first_scan_flop $chain]
        if {$first eq ""} {
            puts [format "%-6s %-6d %-6d %10s  %s" $corner $chain $group "-" "no first flop found"]
            set failed 1
            continue
        }
        set name [string map {\\ {}} $first]
        set paths [find_timing_paths -from [get_pins scan_head_$chain/CLK] -to [get_pins $first/SI] -path_delay min]
        if {[llength $paths] == 0} {
            puts [format "%-6s %-6d %-6d %10s  %s" $corner $chain $group "-" "untimed path to $name"]
            set failed 1
            continue
        }
        set margin [get_property [lindex $paths 0] slack]
        if {$margin < 0} {
            set failed 1
        }
        puts [format "%-6s %-6d %-6d %10.1f  %s" $corner $chain $group $margin $name]
    }
}

puts ""
if {$failed} {
    puts "STAGGER FAIL"
    exit 1
}
puts "STAGGER PASS"
