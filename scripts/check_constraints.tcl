# Constraint check by mode and corner

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Read one corner
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
foreach library $libraries {
    read_liberty $library
}

# The SRAMs have one typical view, which serves every corner
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $database
puts "Constraint check: $database, mode $mode, corner $corner"

# Read the mode's constraints after the tree
#
# The log judge fails on any warning between the markers, since a constraint
# whose objects match nothing warns as it is read, and a clean read gives none.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/kaersutite_ha_$mode.sdc"}]
puts "BEGIN CONSTRAINTS $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "END CONSTRAINTS"

# Check unclocked registers, unconstrained endpoints, loops and generated clocks
puts "BEGIN CHECK_SETUP"
check_setup -verbose
puts "END CHECK_SETUP"
