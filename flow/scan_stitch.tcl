source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    global centers
    if {![info exists centers($inst)]} {
        set box [$inst getBBox]
        set centers($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centers($inst)
}

# Manhattan distance between two cells, in microns
proc step {first second} {
    lassign [center $first] x0 y0
    lassign [center $second] x1 y1
    ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# SCAN ELEMENTS
set run_start [clock milliseconds]
proc elapsed {} {
    global run_start
    format "%.1f s" [expr {([clock milliseconds] - $run_start) / 1000.0}]
}
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
    dict set domain_of $inst $clock
}

puts "SCAN elements found by clock at [elapsed]"

# Serpentine order over bands from north to south, so that the chains end at
# the south edge where the scan ports and the APB logic lie.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($scan_band_height * $dbu)}]
# A band with an empty stretch that could make a step longer than the limit,
# such as one that runs past a macro or misses one end of the core, is joined
# to the band below it, so that the pair is crossed as one.
proc serpentine {insts top band left right} {
    global scan_max_step dbu
    set rows {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {($top - $y) / $band}] [list $x $inst]
    }
    set limit [expr {$scan_max_step * $dbu - $band}]
    set groups {}
    set group {}
    foreach row [lsort -integer [dict keys $rows]] {
        lappend group {*}[dict get $rows $row]
        set gap 0
        set previous $left
        foreach entry [lsort -integer -index 0 $group] {
            set gap [expr {max($gap, [lindex $entry 0] - $previous)}]
            set previous [lindex $entry 0]
        }
        set gap [expr {max($gap, $right - $previous)}]
        if {$gap <= $limit} {
            lappend groups $group
            set group {}
        }
    }
    # The last bands have none below them, so they join the band above.
    if {[llength $group] && [llength $groups]} {
        lset groups end [concat [lindex $groups end] $group]
    } elseif {[llength $group]} {
        lappend groups $group
    }
    set order {}
    set index 0
    foreach group $groups {
        set sorted [lsort -integer -index 0 $group]
        if {$index % 2} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap entry $sorted { lindex $entry 1 }]
        incr index
    }
    return $order
}
set core [$block getCoreArea]
set clk_order [serpentine [dict get $domains clk] [$die yMax] $band [$core xMin] [$core xMax]]
set pclk_order [serpentine [dict get $domains pclk] [$die yMax] $band [$core xMin] [$core xMax]]

# The pclk flops close the last chain, after one lockup latch, and start
# from the end nearer to the last clk flop.
if {[llength $pclk_order]} {
    lassign [center [lindex $clk_order end]] x y
    lassign [center [lindex $pclk_order 0]] x0 y0
    lassign [center [lindex $pclk_order end]] x1 y1
    if {hypot($x1 - $x, $y1 - $y) < hypot($x0 - $x, $y0 - $y)} {
        set pclk_order [lreverse $pclk_order]
    }
}

# Chain 15 ends on one named pclk register whatever the placement, because
# the crossing entry of scan_out in the sign-off configuration names it.
set tail_index [lsearch -exact [lmap inst $pclk_order {$inst getName}] $scan_tail]
if {$tail_index < 0} {
    error "scan tail $scan_tail is not a pclk scan flop"
}
set pclk_order [concat [lreplace $pclk_order $tail_index $tail_index] [lrange $pclk_order $tail_index $tail_index]]
set order [concat $clk_order $pclk_order]

# Where a band is sparse the serpentine leaves a lone flop far from its
# neighbours. Such a flop moves to the place in the order, among flops of its
# own clock, where it adds the least wire. Only places next to its nearest
# flops are tried: a search over the whole order for each moved flop took
# most of an hour once the placement left many sparse bands.
set bin [expr {round($scan_band_height * $dbu)}]
foreach inst $order {
    lassign [center $inst] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
}
proc neighbours {inst} {
    global bins bin
    lassign [center $inst] x y
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set found {}
    for {set ring 1} {$ring <= 4 && [llength $found] < 8} {incr ring} {
        set found {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                set key [list [expr {$bx + $i}] [expr {$by + $j}]]
                if {[dict exists $bins $key]} { lappend found {*}[dict get $bins $key] }
            }
        }
    }
    return [lsearch -all -inline -not -exact $found $inst]
}
proc cheapest_place {order inst domain_of {candidates {}}} {
    set best ""
    set best_cost inf
    if {[llength $candidates]} {
        set places {}
        foreach other $candidates {
            set index [lsearch -exact $order $other]
            if {$index < 0} continue
            lappend places $index [expr {$index + 1}]
        }
    } else {
        set places {}
        for {set i 1} {$i < [llength $order]} {incr i} { lappend places $i }
    }
    foreach i [lsort -integer -unique $places] {
        if {$i < 1 || $i >= [llength $order]} continue
        set before [lindex $order $i-1]
        set after [lindex $order $i]
        if {[dict get $domain_of $before] ne [dict get $domain_of $inst] ||
            [dict get $domain_of $after] ne [dict get $domain_of $inst]} continue
        set cost [expr {[step $before $inst] + [step $inst $after] - [step $before $after]}]
        if {$cost < $best_cost} {
            set best $i
            set best_cost $cost
        }
    }
    return $best
}
set relocated 0
set started [clock milliseconds]
set moved_flops {}
for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set inst [lindex $order $i]
    set before [lindex $order $i-1]
    set after [lindex $order $i+1]
    if {max([step $before $inst], [step $inst $after]) <= $scan_relocate_step} continue
    if {[dict exists $moved_flops $inst]} continue
    set candidates [neighbours $inst]
    if {![llength $candidates]} continue
    set rest [lreplace $order $i $i]
    set place [cheapest_place $rest $inst $domain_of $candidates]
    if {$place eq "" || $place == $i} continue

    # Two flops on one spot once swapped places for ever, so a flop moves
    # only once, and only where it adds less wire than where it is.
    set here [expr {[step $before $inst] + [step $inst $after] - [step $before $after]}]
    set there [expr {[step [lindex $rest $place-1] $inst] + [step $inst [lindex $rest $place]] \
        - [step [lindex $rest $place-1] [lindex $rest $place]]}]
    if {$there >= $here - 0.01} continue
    set order [linsert $rest $place $inst]
    dict set moved_flops $inst 1
    incr relocated
    # A flop moved further on leaves its successor at this index.
    if {$place > $i} { incr i -1 }
}
puts [format "SCAN %d flops moved out of sparse bands in %.1f s" $relocated [expr {([clock milliseconds] - $started) / 1000.0}]]

puts "SCAN order done at [elapsed]"

# CHAINS
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain >= $scan_chain_count - $total % $scan_chain_count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on the first stage of a synchronizer, so such
    # tails move to the places in the chain where they add the least wire.
    set moved {}
    while {[string match $sync_first_stage [[lindex $members end] getName]]} {
        lappend moved [lindex $members end]
        set members [lrange $members 0 end-1]
    }
    foreach flop $moved {
        set members [linsert $members [cheapest_place [lrange $members 0 end-1] $flop $domain_of] $flop]
    }
    lappend chains $members
}

# STITCHING
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set longest 0.0
set listing [open $build_dir/scan_chains_placed.txt w]
puts $listing "chain position instance inverted"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous ""
    set position 0
    set source [$block findNet "scan_in\[$chain\]"]
    foreach flop [lindex $chains $chain] {
        if {$previous ne ""} {
            set source [[$previous findITerm QN] getNet]
            set previous_element $previous
            set from [dict get $domain_of $previous]
            set to [dict get $domain_of $flop]
            if {$from ne $to} {
                # The latch holds the launching flop's bit through the high phase,
                # so the other clock can take it without a hold race.
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                lassign [center $previous] x0 y0
                lassign [center $flop] x1 y1
                $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $latch setPlacementStatus PLACED
                set source $latch_net
                set longest [expr {max($longest, [step $previous $latch])}]
                set previous_element $latch
                incr lockups
                puts "SCAN chain $chain: lockup latch between [$previous getName] ($from) and [$flop getName] ($to)"
            }
            set longest [expr {max($longest, [step $previous_element $flop])}]
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        puts $listing "$chain $position [$flop getName] [expr {$position % 2 ? "yes" : "no"}]"
        set previous $flop
        incr position
    }

    # The port buffer that drove the tied output now takes the chain tail.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    set tail [[$previous findITerm QN] getNet]
    if {$port_buffer eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $tail
    puts $listing "$chain $position scan_out\[$chain\] [expr {$position % 2 ? "yes" : "no"}]"
    puts "SCAN chain $chain: [llength [lindex $chains $chain]] flops, head [[lindex $chains $chain 0] getName], tail [$previous getName]"
}
close $listing
puts "SCAN stitched at [elapsed]"

global_connect
puts [format "SCAN %d elements in %d chains, %d lockup latches, longest step %.1f um" \
    $total $scan_chain_count $lockups $longest]

write_db $build_dir/3_2_scan_stitch.odb
puts "SCAN written at [elapsed]"
