# Functional ECO on a routed database

set base $::env(LIMIT_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set cone_file $::env(LIMIT_CONES)
set prefix $::env(LIMIT_PREFIX)
file mkdir $results $reports

# Read both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

# Read the routed database and time it with the flow's constraints
read_db $base/6_final.odb
set block [ord::get_db_block]
set tech_db [ord::get_db]
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
puts "Functional ECO on $base/6_final.odb with $cone_file"
source [file join [file dirname [info script]] eco_steps.tcl]

# Note each cell's master and place, to list the changes at the end
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Find a port's net by its netlist name
proc find_port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$port eq "NULL"} {
        error "no port $name in the database"
    }
    return [$port getNet]
}

# Take an input port's signal behind its port buffer and any hold buffers,
# where the logic of the database reads it
proc find_port_signal {name} {
    set net [find_port_net $name]
    set hops 0
    while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            break
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        incr hops
    }
    if {$hops == 0} {
        error "input port $name has no port buffer"
    }
    return $net
}

# Record a net whose pins change, so that it is routed again
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Read the cone file
set leaves {}
set cells {}
set pins {}
set endpoints {}
set anchors {}
set handle [open $cone_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        leaf { lappend leaves [lrange $fields 1 end] }
        cell { lappend cells [lrange $fields 1 end] }
        pin { lappend pins [lrange $fields 1 end] }
        endpoint { lappend endpoints [lrange $fields 1 end] }
        place { dict set anchors [lindex $fields 1] [lindex $fields 2] }
        default { error "unknown line in $cone_file: $line" }
    }
}
close $handle
puts "Cone file: [llength $cells] cells, [llength $leaves] leaves, [llength $endpoints] endpoints"

# Time the changed endpoints on extracted wires
proc report_endpoints {title} {
    global endpoints
    puts "Slack of the changed endpoints, $title"
    foreach endpoint $endpoints {
        lassign $endpoint kind name pin
        set path_pin [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
        puts [format "  %-48s setup %8.1f ps  hold %8.1f ps" $name \
            [get_property $path_pin slack_max] [get_property $path_pin slack_min]]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Time the start database alone, when only that is asked for
#
# An extraction here would change the repair's start, so the ECO itself
# runs without one.
if {[info exists ::env(LIMIT_REPORT_ONLY)] && $::env(LIMIT_REPORT_ONLY)} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_endpoints "before the ECO"
    exit
}

# Open an incremental global route before any edit, with the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental -allow_congestion

# Map each leaf to the net that the database has for it
set net_of {}
foreach leaf $leaves {
    lassign $leaf cone_net kind name pin
    if {$kind eq "port"} {
        set net [find_port_signal $name]
    } elseif {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the database"
        }
    } else {
        set net [[[find_inst $name] findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
        error "leaf $name $pin drives no net"
    }
    dict set net_of $cone_net $net
}

# Create the cone's cells and their inner nets
set new_insts {}
foreach cell $cells {
    lassign $cell name master_name
    if {[dict exists $start_cells $name]} {
        error "cell $name is in the database already"
    }
    set master [$tech_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    # A name with a bus index takes the escapes that the netlist reader gives
    # the database's own registers, so that the DEF and the netlists name it
    # alike
    lappend new_insts [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}

# Start the new cells on one threshold when the settings name one, so that
# the repair below spends faster cells only where a path needs them
if {[info exists ::env(LIMIT_CELL_VT)] && $::env(LIMIT_CELL_VT) ne ""} {
    set swapped 0
    foreach inst $new_insts {
        set name [[$inst getMaster] getName]
        set target [regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$::env(LIMIT_CELL_VT)"]
        set master [$tech_db findMaster $target]
        if {$target ne $name && $master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
    puts "Moved $swapped new cells to threshold $::env(LIMIT_CELL_VT)"
}
foreach pin $pins {
    lassign $pin name pin_name cone_net
    if {![dict exists $net_of $cone_net]} {
        dict set net_of $cone_net [odb::dbNet_create $block $cone_net]
    }
    set net [dict get $net_of $cone_net]
    [[find_inst $name] findITerm $pin_name] connect $net
    touch $net
}

# Move each endpoint onto its new cone, and keep the nets it leaves
set left_nets {}
foreach endpoint $endpoints {
    lassign $endpoint kind name pin cone_net
    set net [dict get $net_of $cone_net]
    if {$kind eq "pin"} {
        set iterm [[find_inst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    } else {
        error "output port $name changed, which this script does not handle"
    }
    touch $old
    touch $net
    lappend left_nets $old
}
puts "Moved [llength $endpoints] endpoints onto [llength $new_insts] new cells"
write_db $results/8_1_cones.odb

# Remove the cells that no longer drive anything
#
# The sweep walks back from the nets that the endpoints left and stops at
# registers, clock gates, macros and cells marked dont_touch.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set work $left_nets
while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}] || [has_load $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]
            || [string match "ICG*" [$master getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        touch $input
        lappend work $input
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "Removed [llength $removed] cells that drove nothing"
write_db $results/8_2_sweep.odb

# Place each new cell at the middle of its pins' cells, then legalize it
#
# A cell that the cone file anchors starts at its anchor's place instead.
# Ports do not count, and a place stays inside the core. A cell between new
# cells waits until they have a place. Fill and decap
# cells give way only in a window around each new cell, so that the rest of
# the fill stays as it is. Every other cell is locked while the placer runs,
# so only new cells move.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [expr {[$core xMax] - 2000}]
set core_y1 [expr {[$core yMax] - 1000}]
set pending $new_insts
set located {}
while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
        if {[dict exists $anchors [$inst getName]]} {
            set anchor [find_inst [dict get $anchors [$inst getName]]]
            lassign [$anchor getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set located $inst 1
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set is_new [expr {[lsearch -exact $new_insts $other_inst] >= 0}]
                if {$other_inst ne $inst && (($is_new && [dict exists $located $other_inst])
                        || (!$is_new && [$other_inst getPlacementStatus] ne "NONE"))} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr {[llength $xs] / 2}]
        set x [expr {min(max([lindex $xs $middle], $core_x0), $core_x1)}]
        set y [expr {min(max([lindex $ys $middle], $core_y0), $core_y1)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set located $inst 1
    }
    if {[llength $waiting] == [llength $pending]} {
        error "new cells without a placed neighbour: [llength $waiting]"
    }
    set pending $waiting
}
set freed [free_fill $new_insts [expr {int($::env(LIMIT_FILL_WINDOW_X) * 1000)}] \
    [expr {int($::env(LIMIT_FILL_WINDOW_Y) * 1000)}]]
puts "Removed $freed fill and decap cells in the windows of the new cells"

legalize_only $new_insts
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
write_db $results/8_3_place.odb

# Repair the new cells on placed wires first, when the settings ask for it
#
# A large cone has paths that only sizing and buffering on placed wires can
# bring near the clock; the repair after routing then has little left. As
# there, every cell and net of the layout is marked dont_touch meanwhile.
if {[info exists ::env(LIMIT_PLACE_REPAIR)] && $::env(LIMIT_PLACE_REPAIR)} {
    set marked_cells {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0} {
            $inst setDoNotTouch 1
            lappend marked_cells $inst
        }
    }
    set marked_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            continue
        }
        set driver_new 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
                set driver_new 1
            }
        }
        if {!$driver_new} {
            $net setDoNotTouch 1
            lappend marked_nets $net
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # Bar the cells that the settings name from this repair, such as the
    # fastest threshold, whose leakage the repair on placed wires would
    # otherwise spend freely; the platform's own bars are set again after it
    set barred [expr {[info exists ::env(LIMIT_PLACE_REPAIR_BAR)] && $::env(LIMIT_PLACE_REPAIR_BAR) ne ""}]
    if {$barred} {
        set_dont_use [get_lib_cells $::env(LIMIT_PLACE_REPAIR_BAR)]
        puts "The repair on placed wires does not use $::env(LIMIT_PLACE_REPAIR_BAR)"
    }
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(LIMIT_SETUP_MARGIN)
    if {$barred} {
        unset_dont_use [get_lib_cells $::env(LIMIT_PLACE_REPAIR_BAR)]
        set_dont_use $::env(DONT_USE_CELLS)
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $marked_cells {
        $inst setDoNotTouch 0
    }
    foreach net $marked_nets {
        $net setDoNotTouch 0
    }

    # Take the repair's buffers in with the new cells, without the cells
    # that it removed, and legalize them
    set new_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend new_insts $inst
        }
    }
    legalize_only $new_insts
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    puts "Repaired on placed wires: [llength $new_insts] new cells"
    report_worst_slack -max -digits 1
    write_db $results/8_3_place_repair.odb
}

# Route again only the nets whose pins changed, of those that still exist
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set listing [open $reports/8_eco_nets.tsv w]
foreach name [lsort [dict keys $touched]] {
    puts $listing "rerouted\t$name"
}
close $listing
puts "Routing [dict size $touched] nets again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/8_4_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $results/8_4_route.odb

# Time the changed endpoints again on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_endpoints "after routing"

# Repair timing on the new cells and the nets they drive
#
# Every other cell and net is marked dont_touch, so the repair can only size
# the new cells and buffer or pad their output nets. The marks that the
# database had before are put back afterwards.
set kept [protect_all]
foreach inst $new_insts {
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            unset_dont_touch [get_nets [[$iterm getNet] getName]]
        }
    }
}

# Let the repair buffer the layout's nets that the cones read, when the
# settings allow it, so that new loads far from a net's driver can hang on a
# buffer of their own; the drivers themselves stay as they are
if {[info exists ::env(LIMIT_BUFFER_LEAVES)] && $::env(LIMIT_BUFFER_LEAVES)} {
    set opened 0
    dict for {cone_net net} $net_of {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
            unset_dont_touch [get_nets [$net getName]]
            incr opened
        }
    }
    puts "The repair may buffer $opened layout nets that the cones read"
}

# Hold the start layout's cells where they are during that repair, when the
# settings ask for it: the repair legalizes the buffers that it adds, which
# can otherwise shift a neighbouring cell of the start layout by a site
set held_cells {}
if {[info exists ::env(LIMIT_HOLD_PLACEMENT)] && $::env(LIMIT_HOLD_PLACEMENT)} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held_cells $inst
        }
    }
    puts "Held [llength $held_cells] cells of the start layout in place for the repair"
}
source $::env(LIMIT_REPAIR_TCL)
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
restore_marks $kept
report_endpoints "after repair"
write_db $results/8_5_repair.odb

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# List the cells added, removed, resized and moved against the start database
set counts [write_cell_changes $start_cells $reports/8_eco_cells.tsv]
puts "Cells against the start: $counts"

# Check the wiring and save the final views
write_final $results $reports "Functional ECO"
