# Steps shared by the ECO scripts

# Find a cell by its netlist name
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

# Take out the fill and decap cells that reach into a window around any of
# the cells, and return how many
proc free_fill {insts window_x window_y} {
    set block [ord::get_db_block]
    set windows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
    }
    set freed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr freed
                break
            }
        }
    }
    return $freed
}

# Legalize the cells alone, with every other placed cell locked
proc legalize_only {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Mark every cell and net dont_touch, and return the marks that the database
# had before
proc protect_all {} {
    set block [ord::get_db_block]
    set kept_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept_cells $inst
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept_nets $net
        }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    return [list $kept_cells $kept_nets]
}

# Lift every dont_touch mark and put back the marks that protect_all kept
proc restore_marks {kept} {
    lassign $kept kept_cells kept_nets
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    foreach inst $kept_cells {
        $inst setDoNotTouch 1
    }
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    puts "Kept the dont_touch marks of [llength $kept_cells] cells and [llength $kept_nets] nets"
}

# Write the cells added, removed, resized and moved against the start cells
# ({name {master x y}}), and return the counts
proc write_cell_changes {start_cells path} {
    set listing [open $path w]
    set counts {added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0}
    set end_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set end_cells $name 1
        set fill [string match "FILLER*" $master]
        if {![dict exists $start_cells $name]} {
            dict incr counts [expr {$fill ? "fill_added" : "added"}]
            if {!$fill} {
                puts $listing "added\t$name\t$master"
            }
            continue
        }
        lassign [dict get $start_cells $name] start_master x y
        if {$start_master ne $master} {
            dict incr counts resized
            puts $listing "resized\t$name\t$start_master\t$master"
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict incr counts moved
            puts $listing "moved\t$name\t$master"
        }
    }
    dict for {name start} $start_cells {
        if {![dict exists $end_cells $name]} {
            set fill [string match "FILLER*" [lindex $start 0]]
            dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
            puts $listing "removed\t$name\t[lindex $start 0]"
        }
    }
    close $listing
    return $counts
}

# Check the final wiring, write the worst slacks of the router's view, and
# save the database, the DEF, the netlist and the parasitics
proc write_final {results reports title} {
    drt::check_drc -output_file $reports/8_6_drc.rpt
    set result [open $reports/8_eco_slack.txt w]
    puts $result [format "setup_ps %.1f" [sta::worst_slack -max]]
    puts $result [format "hold_ps %.1f" [sta::worst_slack -min]]
    close $result

    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_final.spef
    puts "$title written to $results/6_final.odb, .def, .v and .spef"
}
