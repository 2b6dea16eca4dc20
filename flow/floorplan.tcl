source flow/settings.tcl
source flow/read_kit.tcl

read_verilog $netlist
link_design $top
read_sdc $sdc_file
set_dont_use $dont_use_cells

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
set rams {}
set contexts {}
set results {}
set tables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend rams $name }
        fakeregfile_32x46 { lappend tables $name }
        fakeregfile_64x64 {
            if {[string match $context_pattern $name]} { lappend contexts $name } else { lappend results $name }
        }
    }
}
set rams [lsort -dictionary $rams]
set tables [lsort -dictionary $tables]
set results [lsort -dictionary $results]
if {[llength $rams] != 4 || [llength $tables] != 4 || [llength $results] != 4 || [llength $contexts] != 1} {
    error "macros found: [llength $rams] header, [llength $tables] state table, [llength $results] result, [llength $contexts] context"
}
set pin_faces {}

# Header column, flush west, pins turned east
set ram_width 33.25
set ram_height 46.8
set ram_y [expr {$core_y0 + ($core_height - 4 * $ram_height - 3 * $ram_gap) / 2}]
foreach name $rams {
    place_macro -macro_name $name -location [list $core_x0 $ram_y] -orientation MY
    lappend pin_faces [list east $core_x0 $ram_y $ram_width $ram_height]
    set ram_y [expr {$ram_y + $ram_height + $ram_gap}]
}
set ram_east [expr {$core_x0 + $ram_width}]

# Context store beside the column at mid-height, pins turned east
set regfile_width 8.36
set regfile_height 28.0
set context_x [expr {$ram_east + $ram_channel}]
set context_y [expr {$core_y0 + ($core_height - $regfile_height) / 2}]
place_macro -macro_name [lindex $contexts 0] -location [list $context_x $context_y] -orientation MY
lappend pin_faces [list east $context_x $context_y $regfile_width $regfile_height]

# State tables from the column towards the centre, one per step, pins turned
# east. Odd steps sit above the context macro and even steps below, so that
# neighbours never share rows and leave no short row between them.
set table_width 6.08
set table_height 16.8
set table_pitch [expr {max(($core_x0 + $core_width / 2 - $context_x - $table_width) / 3.0, ($narrow_channel + $table_width) / 2.0)}]
set step 0
foreach name $tables {
    set x [expr {$context_x + $step * $table_pitch}]
    if {$step % 2 == 0} {
        set y [expr {$context_y + $regfile_height + $table_gap_y}]
    } else {
        set y [expr {$context_y - $table_gap_y - $table_height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    lappend pin_faces [list east $x $y $table_width $table_height]
    incr step
}

# Result store column, flush east, pins facing west as drawn
set result_x [expr {$core_x1 - $regfile_width}]
set result_y [expr {$core_y0 + ($core_height - 4 * $regfile_height - 3 * $result_gap) / 2}]
foreach name $results {
    place_macro -macro_name $name -location [list $result_x $result_y] -orientation R0
    lappend pin_faces [list west $result_x $result_y $regfile_width $regfile_height]
    set result_y [expr {$result_y + $regfile_height + $result_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows are cut one halo away from every macro when the taps go in. Gaps in the
# two stacked columns that would still hold short rows get a hard blockage.
set dbu [$block getDbUnitsPerMicron]
foreach {x width names gap} [list $core_x0 $ram_width $rams $ram_gap $result_x $regfile_width $results $result_gap] {
    if {$gap >= $narrow_channel || $gap <= 2 * $macro_halo} continue
    foreach lower [lrange $names 0 end-1] {
        set box [[$block findInst $lower] getBBox]
        odb::dbBlockage_create $block [expr {round($x * $dbu)}] [$box yMax] \
            [expr {round(($x + $width) * $dbu)}] [expr {[$box yMax] + round($gap * $dbu)}]
    }
}

# Hold buffers for the macro inputs go along the pin faces, so those strips
# are only partly filled by global placement. The strips are soft, because
# taps stand in them. A strip starts past the end cap, which
# lands up to one site further out than the halo.
set hold_strips {}
set endcap_width [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]] + $site_width}]
foreach face $pin_faces {
    lassign $face side x y width height
    if {$side eq "east"} {
        set strip_x0 [expr {$x + $width + $macro_halo + $endcap_width}]
    } else {
        set strip_x0 [expr {$x - $macro_halo - $endcap_width - $hold_strip}]
    }
    set strip [odb::dbBlockage_create $block [expr {round($strip_x0 * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($strip_x0 + $hold_strip) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    $strip setMaxDensity $hold_strip_density
    $strip setSoft
    lappend hold_strips [list $strip_x0 $y [expr {$strip_x0 + $hold_strip}] [expr {$y + $height}]]
}
odb::dbStringProperty_create $block hold_strips $hold_strips

# PINS
# Every pin keeps its place from release 1.2, so the chip's floorplan takes
# either grade. Release 1.0 placed them with the clock on the M4 track
# nearest mid-height, the west, east and south groups on their edges, and
# rst_n, in_ready and in_valid side by side.
source flow/pin_places_1_2.tcl

# HEADER CORNERS
# The corners above and below the header column are closed off by the macros
# on the east, so cells there sit 30 um or more from any other logic and break
# the scan chain's step. Their rows are cut back to the column's east side.
set corner_x1 [expr {[[[$block findInst [lindex $rams 0]] getBBox] xMax] + round($macro_halo * $dbu)}]
set corner_y0 [[[$block findInst [lindex $rams 0]] getBBox] yMin]
set corner_y1 [[[$block findInst [lindex $rams end]] getBBox] yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $corner_y0 && [$box yMin] < $corner_y1} continue
    if {[$box xMin] >= $corner_x1} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set x0 [expr {[$box xMin] + int(ceil(double($corner_x1 - [$box xMin]) / $site_dbu)) * $site_dbu}]
    set sites [expr {([$box xMax] - $x0) / $site_dbu}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_dbu
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_1_floorplan.odb
