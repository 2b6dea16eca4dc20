# SCAN ORDER BY CLOCK LEAF
# A chain link between flops on different clock leaves loses the derate on
# the parts of their clock paths that differ, and most such links in a
# chain stitched by place alone needed a hold cell at the scan input. Once
# the tree is built, each run of neighbouring clk flops in a chain is
# regrouped by clock net, groups in order of falling clock arrival, so that
# most links share a leaf. Chain heads, tails, the flops beside the lockup
# latch and the pclk flops keep their places, so every chain keeps its
# length and its ends.

proc arrival_or_none {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}

proc compare_latest {latest first second} {
    set a [dict get $latest $first]
    set b [dict get $latest $second]
    if {$a > $b} { return -1 }
    if {$a < $b} { return 1 }
    string compare $first $second
}

proc scan_step {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
    set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
    ord::dbu_to_microns [expr {$dx + $dy}]
}

set listing [open $build_dir/scan_chains_placed.txt]
gets $listing
set chains {}
set tails {}
while {[gets $listing line] >= 0} {
    lassign $line chain position name
    if {[string match scan_out* $name]} {
        dict set tails $chain $line
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan element $name not found" }
    dict lappend chains $chain $inst
}
close $listing

set reordered 0
set windows 0
set kept 0
dict for {chain members} $chains {
    set count [llength $members]
    set arrivals {}
    set movable {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $members $i]
        set arrival [arrival_or_none [get_pins [$inst getName]/CLK]]
        lappend arrivals $arrival
        set source [[$inst findITerm SI] getNet]
        set after_latch [string match scan_lockup_* [$source getName]]
        lappend movable [expr {$i > 0 && $i < $count - 1 && $arrival ne "" && !$after_latch}]
    }
    # The flop ahead of a lockup latch clocks the latch, so it stays too.
    for {set i 0} {$i < $count - 1} {incr i} {
        set next_source [[[lindex $members $i+1] findITerm SI] getNet]
        if {[string match scan_lockup_* [$next_source getName]]} { lset movable $i 0 }
    }

    set order $members
    set i 0
    while {$i < $count} {
        if {![lindex $movable $i]} { incr i; continue }
        set end $i
        while {$end + 1 < $count && [lindex $movable $end+1] && $end - $i < $scan_order_run - 1} { incr end }
        set groups {}
        set latest {}
        for {set k $i} {$k <= $end} {incr k} {
            set inst [lindex $members $k]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend groups $leaf $inst
            if {![dict exists $latest $leaf] || [lindex $arrivals $k] > [dict get $latest $leaf]} {
                dict set latest $leaf [lindex $arrivals $k]
            }
        }
        set sorted {}
        foreach leaf [lsort -command [list compare_latest $latest] [dict keys $groups]] {
            lappend sorted {*}[dict get $groups $leaf]
        }
        set trial [concat [lrange $order 0 $i-1] $sorted [lrange $order $end+1 end]]
        set longest 0.0
        for {set k [expr {max($i, 1)}]} {$k <= $end + 1 && $k < $count} {incr k} {
            set longest [expr {max($longest, [scan_step [lindex $trial $k-1] [lindex $trial $k]])}]
        }
        incr windows
        if {$longest <= $scan_max_step} {
            set order $trial
            incr reordered
        } else {
            incr kept
        }
        set i [expr {$end + 1}]
    }

    # STITCH AGAIN
    for {set k 1} {$k < $count} {incr k} {
        set flop [lindex $order $k]
        set scan_input [$flop findITerm SI]
        if {[string match scan_lockup_* [[$scan_input getNet] getName]]} continue
        set source [[[lindex $order $k-1] findITerm QN] getNet]
        if {[$scan_input getNet] ne $source} {
            $scan_input disconnect
            $scan_input connect $source
        }
    }
    dict set chains $chain $order
}

set listing [open $build_dir/scan_chains.txt w]
puts $listing "chain position instance inverted"
dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        puts $listing "$chain $position [$inst getName] [expr {$position % 2 ? "yes" : "no"}]"
        incr position
    }
    puts $listing [dict get $tails $chain]
}
close $listing
puts "SCAN ORDER $reordered of $windows runs regrouped by clock leaf, $kept kept for step length"
