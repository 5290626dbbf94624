# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

# Walk a clock net back to the ports that drive it
proc clock_ports {net} {
    set ports {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set driver_master [[$driver getMaster] getName]
            if {[regexp {^(DFF|SDF)} $driver_master]} {
                continue
            }

            # A clock gate passes only its clock input
            set inputs [$driver getITerms]
            if {[$driver findITerm CLK] ne "NULL"} {
                set inputs [list [$driver findITerm CLK]]
            }
            foreach input $inputs {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $ports]
}

# Swap each rising-edge flop for the scan flop of its size and threshold,
# under the same name, with SE on scan_en. SI stays open until the chains are
# stitched. Flops with an asynchronous reset have no scan twin, and flops
# clocked from tck (the TAP) stay plain because shifting them would change
# the test setup.
set swapped 0
set kept {}
set roots {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $roots $clock_name]} {
        dict set roots $clock_name [clock_ports $clock_net]
    }
    if {"tck" in [dict get $roots $clock_name]} {
        lappend kept [$inst getName]
        continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

puts "Scan swap: $swapped flops became scan flops, [llength $kept] tck-domain flops stay plain"
