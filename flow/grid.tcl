# Bumps and the M8/M9 straps share one origin in die coordinates, and a strap
# offset places its centre line. A strap list gives the nets of one period,
# from the strap under a VDD bump north (M8) or east (M9), so a whole strap of
# each net lies under any pad of either reading.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set top_strap_spacing [expr {$top_strap_step - $top_strap_width}]
set m8_period [expr {[llength $m8_strap_nets] * $top_strap_step}]
set m9_period [expr {[llength $m9_strap_nets] * $top_strap_step}]
set m8_offset [expr {fmod($bump_offset - $core_y0 + 10 * $m8_period, $m8_period)}]
set m9_offset [expr {fmod($bump_offset - $core_x0 + 10 * $m9_period, $m9_period)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.16 -offset 1.5
foreach {net width offset} [list VSS $m6_vss_strap_width 1.504 VDD $m6_strap_width [expr {1.504 + $m6_strap_pitch / 2}]] {
    add_pdn_stripe -grid core -layer M6 -width $width -pitch $m6_strap_pitch -offset $offset -nets $net
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $m8_period -offset $m8_offset -nets $m8_strap_nets
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $m9_period -offset $m9_offset -nets $m9_strap_nets
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RESULT STORE GRID
# VSS is fed from 44 um west of these four macros, so their own straps are
# the widest that a V4 array has a cut class for.
define_pdn_grid -macro -instances $result_store_instances -name result_store -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid result_store -layer M5 -width $result_m5_strap_width -spacing 0.072 -pitch $result_m5_strap_pitch \
    -offset 1.5
add_pdn_connect -grid result_store -layers {M4 M5}
add_pdn_connect -grid result_store -layers {M5 M6}

# MACRO GRID
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_strap_width -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

