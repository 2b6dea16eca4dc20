set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# CLUSTERS
# The cells of a cluster go in rows about this wide around the grid point,
# and detailed placement legalizes them with the rest.
set cluster_width [expr {round(6.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set clusters 0
set spares 0
for {set gy [expr {$spare_pitch / 2}]} {$gy * $dbu < [$die yMax]} {set gy [expr {$gy + $spare_pitch}]} {
    for {set gx [expr {$spare_pitch / 2}]} {$gx * $dbu < [$die xMax]} {set gx [expr {$gx + $spare_pitch}]} {
        set x [expr {min(max(round($gx * $dbu), [$core xMin] + $cluster_width / 2), [$core xMax] - $cluster_width / 2)}]
        set y [expr {min(max(round($gy * $dbu), [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
        set blocked 0
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1 }
        }
        if {$blocked} continue
        if {[lsearch -exact $spare_skip [list $gx $gy]] >= 0} continue

        # The header corners have no rows, so a point there gets no cluster
        # either, as at release 1.1.
        set near_row 0
        set gx_dbu [expr {round($gx * $dbu)}]
        set gy_dbu [expr {round($gy * $dbu)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set dx [expr {max(0, max([$box xMin] - $gx_dbu, $gx_dbu - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $gy_dbu, $gy_dbu - [$box yMax]))}]
            if {$dx + $dy <= $reach} {
                set near_row 1
                break
            }
        }
        if {!$near_row} continue

        # Inputs tied low, outputs open, the flop off the chains
        set prefix spare_[format %02d $clusters]
        set ties {}
        set tied 0
        set cells {}
        foreach {master count} $spare_mix {
            for {set k 0} {$k < $count} {incr k} {
                set cell [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${prefix}_[string tolower $master]_$k]
                lappend cells $cell
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
                    if {$tied % $spare_tie_fanout == 0} {
                        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_[llength $ties]]
                        set tie_net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]_low]
                        [$tie findITerm L] connect $tie_net
                        lappend ties $tie
                    }
                    $iterm connect $tie_net
                    incr tied
                }
            }
        }

        set members [concat $ties $cells]
        set cursor_x [expr {$x - $cluster_width / 2}]
        set cursor_y [expr {$y - $row_height}]
        foreach cell $members {
            set width [[$cell getMaster] getWidth]
            if {$cursor_x + $width > $x + $cluster_width / 2} {
                set cursor_x [expr {$x - $cluster_width / 2}]
                incr cursor_y $row_height
            }
            $cell setLocation $cursor_x $cursor_y
            $cell setPlacementStatus PLACED
            incr cursor_x $width
            incr spares
        }

        # A dont_touch flop stops the tree builder (ODB-0370), so only the
        # gates and ties are held.
        foreach cell $members {
            if {![string match SDF* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
        }
        foreach tie $ties {
            [[$tie findITerm L] getNet] setDoNotTouch 1
        }
        incr clusters
    }
}
global_connect
puts "SPARES $spares cells in $clusters clusters"
