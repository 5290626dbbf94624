# Scan ECO on a routed database

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(SCAN_ECO_STEP)
file mkdir $results $reports

# Read both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

# Read the step's database and time it in the step's mode
#
# SCAN_ECO_SDC is flow for the flow's constraints, which leave scan_en free
# so that the scan inputs are timed at the functional clock, or a sign-off
# mode's constraints. Each hold session carries on from the last.
set sdc $::env(SCAN_ECO_SDC)
if {$step eq "stitch"} {
    set start_db $::env(SCAN_ECO_BASE)/6_final.odb
} elseif {[file exists $results/9_2_hold.odb]} {
    set start_db $results/9_2_hold.odb
} else {
    set start_db $results/9_1_stitch.odb
}
read_db $start_db
set block [ord::get_db_block]
set tech_db [ord::get_db]
if {$sdc eq "flow"} {
    read_sdc $results/6_final.sdc
} else {
    set ::clock_tree_built 1
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
puts "Scan ECO, step $step, on $start_db with the constraints of $sdc"
source [file join [file dirname [info script]] eco_steps.tcl]

# Read the stitch list
set plan {}
set handle [open $::env(SCAN_ECO_PLAN)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lappend plan [split $line "\t"]
}
close $handle
puts "Stitch list: [llength $plan] flops"

# Time the new scan flops' pins
proc report_new_flops {title} {
    global plan
    puts "Slack of the new scan flops, $title"
    foreach entry $plan {
        set name [string map {[ \\[ ] \\]} [lindex $entry 0]]
        foreach pin {D SI} {
            set path_pin [get_pins $name/$pin]
            puts [format "  %-44s %-2s setup %9.1f ps  hold %9.1f ps" [lindex $entry 0] $pin \
                [get_property $path_pin slack_max] [get_property $path_pin slack_min]]
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

if {$step eq "stitch"} {
    # Note each cell's master and place, to list the changes at the end
    set listing [open $results/9_start_cells.tsv w]
    foreach inst [$block getInsts] {
        puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]"
    }
    close $listing

    # Open an incremental global route before any edit, with the flow's layers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental -allow_congestion

    # Swap each flop for its scan twin under the same name and put it into
    # its chain: the scan input takes the net that fed the next flop's scan
    # input, which then reads the new flop's QN, and SE joins the next flop's
    # scan enable
    set touched {}
    set new_insts {}
    foreach entry $plan {
        lassign $entry name master_name before_name after_name
        set flop [find_inst $name]
        set after [find_inst $after_name]
        set master [$tech_db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$flop findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name has no net on $pin"
            }
            dict set nets $pin $net
        }
        set scan_in [[$after findITerm SI] getNet]
        set scan_enable [[$after findITerm SE] getNet]
        lassign [$flop getLocation] x y
        set orient [$flop getOrient]
        set db_name [$flop getName]
        odb::dbInst_destroy $flop

        set scan_flop [odb::dbInst_create $block $master $db_name]
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus PLACED
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$after findITerm SI] disconnect
        [$scan_flop findITerm SI] connect $scan_in
        [$after findITerm SI] connect [dict get $nets QN]
        foreach net [list {*}[dict values $nets] $scan_in $scan_enable] {
            dict set touched [$net getName] 1
        }
        lappend new_insts $scan_flop
        puts "Stitched $name ($master_name) between $before_name and $after_name"
    }

    # Free the fill and decap cells around each new flop and legalize the new
    # flops alone, with every other cell locked
    set freed [free_fill $new_insts [expr {int($::env(LIMIT_FILL_WINDOW_X) * 1000)}] \
        [expr {int($::env(LIMIT_FILL_WINDOW_Y) * 1000)}]]
    puts "Removed $freed fill and decap cells in the windows of the new flops"
    legalize_only $new_insts
    foreach flop $new_insts {
        lassign [$flop getLocation] x y
        puts [format "Placed %s (%s) at %.3f %.3f" [$flop getName] [[$flop getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }

    # Route the touched nets again
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set listing [open $reports/9_scan_nets.tsv w]
    foreach name [lsort [dict keys $touched]] {
        puts $listing "rerouted\t$name"
    }
    close $listing
    puts "Routing [dict size $touched] nets again"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $reports/9_1_route_drc.rpt -droute_end_iter 64 -verbose 1
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_new_flops "after stitching"

    # Move a new flop whose data input now keeps less than the setup margin
    # to the next faster threshold, at the same size and footprint
    #
    # The scan mux in front of D costs the completion flags, which end paths
    # across the whole tracker, the last few ps of their margin.
    set faster {R L L SL}
    set swapped 0
    foreach entry $plan {
        set flop [find_inst [lindex $entry 0]]
        set name [[$flop getMaster] getName]
        set slack [get_property [get_pins [string map {[ \\[ ] \\]} [lindex $entry 0]]/D] slack_max]
        if {$slack >= $::env(LIMIT_SETUP_MARGIN) || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
            continue
        }
        set master [$tech_db findMaster $stem[dict get $faster $vt]]
        $flop swapMaster $master
        incr swapped
        puts [format "Moved %s from %s to %s, with %.1f ps of setup slack on D" [lindex $entry 0] $name \
            [$master getName] $slack]
    }
    if {$swapped} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        report_new_flops "after the threshold moves"
    }
    write_db $results/9_1_stitch.odb
}

if {$step eq "hold"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_new_flops "before the hold repair"

    # Let the repair pad only the new links of the chains
    #
    # Every cell and net is marked dont_touch but the nets into the new
    # flops' scan inputs and out of their QN, which now feeds the next scan
    # input, so the repair can only put delay cells in front of pins on
    # those nets. The cells of the layout stay where they are while it legalizes
    # them.
    set kept [protect_all]
    set opened {}
    foreach entry $plan {
        foreach pin {SI QN} {
            set net [[[find_inst [lindex $entry 0]] findITerm $pin] getNet]
            unset_dont_touch [get_nets [$net getName]]
            lappend opened [$net getName]
        }
    }
    puts "The hold repair may pad [llength $opened] nets: $opened"
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set hold_cells {}
    foreach size {1 2 3 4} {
        foreach vt {R L} {
            lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
        }
    }
    unset_dont_use $hold_cells
    source $::env(SCAN_HOLD_REPAIR_TCL)
    set_dont_use $hold_cells
    foreach inst $held {
        if {![catch {$inst getName}]} {
            $inst setPlacementStatus PLACED
        }
    }
    restore_marks $kept
    report_new_flops "after the hold repair"
    write_db $results/9_2_hold.odb
}

if {$step eq "finish"} {
    # Fill the rows again and tie the new cells to the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # List the cells added, removed, resized and moved against the start
    set start_cells {}
    set handle [open $results/9_start_cells.tsv]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name master x y
        dict set start_cells $name [list $master $x $y]
    }
    close $handle
    set counts [write_cell_changes $start_cells $reports/9_scan_cells.tsv]
    puts "Cells against the start: $counts"

    # Check the final wiring and save the final views
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_new_flops "at the end"
    write_final $results $reports "Scan ECO"
}
