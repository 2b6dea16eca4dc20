# Placement into the free sites of a filled layout. Fill and decap cells are
# removed only where a new cell goes, and the rest of their span is filled
# again at the end.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Rows as lists of open spans {x0 x1} in database units, from the fill and
# decap cells and the gaps between cells.
proc index_rows {} {
    set ::row_height [[lindex [$::block getRows] 0] getBBox]
    set ::row_height [expr {[$::row_height yMax] - [$::row_height yMin]}]
    set ::site [[[lindex [$::block getRows] 0] getSite] getWidth]
    array unset ::row_cells
    array unset ::row_fill
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set ::row_span([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        set box [$inst getBBox]
        set y [$box yMin]
        if {![info exists ::row_span($y)]} { continue }
        if {[string match FILLER_* [$inst getName]] || [string match ECO_FILL_* [$inst getName]]} {
            lappend ::row_fill($y) [list [$box xMin] [$box xMax] $inst]
        } else {
            lappend ::row_cells($y) [list [$box xMin] [$box xMax]]
        }
    }
    foreach y [array names ::row_span] {
        lassign $::row_span($y) x0 x1
        set taken [lsort -integer -index 0 [expr {[info exists ::row_cells($y)] ? $::row_cells($y) : {}}]]
        set open {}
        set cursor $x0
        foreach cell $taken {
            lassign $cell c0 c1
            if {$c0 > $cursor} { lappend open [list $cursor $c0] }
            set cursor [expr {max($cursor, $c1)}]
        }
        if {$cursor < $x1} { lappend open [list $cursor $x1] }
        set ::row_open($y) $open
    }
}

# Nearest open span in reach of (x, y), in microns; returns the distance, or
# -1 with nothing within the reach.
proc nearest_site {width x y reach} {
    set dbu 1000.0
    set best {}
    set best_cost 1e12
    set tx [expr {round($x * $dbu)}]
    set ty [expr {round($y * $dbu)}]
    foreach row_y [array names ::row_open] {
        set dy [expr {abs($row_y + $::row_height / 2 - $ty)}]
        if {$dy > $reach * $dbu} { continue }
        foreach span $::row_open($row_y) {
            lassign $span s0 s1
            if {$s1 - $s0 < $width} { continue }
            set px [expr {$tx - $width / 2}]
            set px [expr {max($s0, min($px, $s1 - $width))}]
            set px [expr {$s0 + (($px - $s0) / $::site) * $::site}]
            set cost [expr {abs($px + $width / 2 - $tx) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row_y $px]
            }
        }
    }
    if {$best eq "" || $best_cost > $reach * $dbu} {
        return [list -1]
    }
    return [list [expr {$best_cost / $dbu}] {*}$best]
}

proc place_near {inst x y {reach 40.0}} {
    set width [[$inst getMaster] getWidth]
    set found [nearest_site $width $x $y $reach]
    if {[lindex $found 0] < 0} {
        error "ECO: no free site within $reach um of $x $y for [$inst getName]"
    }
    lassign $found distance row_y px
    set right [expr {$px + $width}]

    # fill under the new cell goes
    set kept {}
    set freed {}
    if {[info exists ::row_fill($row_y)]} {
        foreach fill $::row_fill($row_y) {
            lassign $fill f0 f1 fill_inst
            if {$f0 < $right && $f1 > $px} {
                odb::dbInst_destroy $fill_inst
                incr ::fill_removed
            } else {
                lappend kept $fill
            }
        }
        set ::row_fill($row_y) $kept
    }
    lassign $::row_span($row_y) x0 x1 orient
    $inst setOrient $orient
    $inst setLocation $px $row_y
    $inst setPlacementStatus PLACED

    # the open span splits around the new cell
    set open {}
    foreach span $::row_open($row_y) {
        lassign $span s0 s1
        if {$s0 <= $px && $right <= $s1} {
            if {$px > $s0} { lappend open [list $s0 $px] }
            if {$s1 > $right} { lappend open [list $right $s1] }
        } else {
            lappend open $span
        }
    }
    set ::row_open($row_y) $open
    return $distance
}
