# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The rails on M1 and M2 are tied by M3 straps and by stacks up to M5. M5
# and M6 keep the platform's pitch, M7 doubles it, and M8 and M9 carry power
# only. The M9 straps are laid out for the bumps (50 um pitch, a
# checkerboard of VDD and VSS from 25 um): VSS centres at 2.5 + 5.4k um and
# VDD centres at 5.2 + 5.4k um from the block origin, so that each 16 um pad
# covers two or three straps of its own net. At a 10 um pitch the functional
# workload dropped 4.9% of VDD at the write buffer row, against 2.4% allowed.
# Straps 1.6 um wide need 1.0 um of spacing on M8 and M9, so the pitch is
# 5.4 um rather than 5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set top_width 1.6
set top_pitch 5.4
# pdngen measures a strap's offset to its centre, from the core's corner
proc strap_offset {centre origin pitch} {
    set offset [expr {$centre - $origin}]
    return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.27 -pitch 10.8 -offset 2.61
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_pitch [expr {[info exists ::env(PDN_M6_PITCH_UM)] ? $::env(PDN_M6_PITCH_UM) : 5.4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [strap_offset 2.5 $core_y0 $top_pitch] \
    -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [strap_offset 2.5 $core_x0 $top_pitch] \
    -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and pdngen's default arrays between
# M6 and M7 stand 34 nm apart. Between M8 and M9 the default arrays break
# the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
#
# The SRAMs' supply pins are M4 bars across the macro, which the core's M5
# straps cross. The halo keeps M1 to M3 clear of the pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
