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
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
    dict set domain_of $inst $clock
}

# Serpentine order over bands from north to south, so that the chains end at
# the south edge where the scan ports and the APB logic lie.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($scan_band_height * $dbu)}]
proc serpentine {insts top band} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {($top - $y) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set clk_order [serpentine [dict get $domains clk] [$die yMax] $band]
set pclk_order [serpentine [dict get $domains pclk] [$die yMax] $band]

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
set order [concat $clk_order $pclk_order]

# Where a band is sparse the serpentine leaves a lone flop far from its
# neighbours. Such a flop moves to the place in the order, among flops of its
# own clock, where it adds the least wire.
proc cheapest_place {order inst domain_of} {
    set best ""
    set best_cost inf
    for {set i 1} {$i < [llength $order]} {incr i} {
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
for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set inst [lindex $order $i]
    if {max([step [lindex $order $i-1] $inst], [step $inst [lindex $order $i+1]]) <= $scan_relocate_step} continue
    set rest [lreplace $order $i $i]
    set place [cheapest_place $rest $inst $domain_of]
    if {$place eq "" || $place == $i} continue
    set order [linsert $rest $place $inst]
    incr relocated
    # A flop moved further on leaves its successor at this index.
    if {$place > $i} { incr i -1 }
}
puts "SCAN $relocated flops moved out of sparse bands"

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
set listing [open $build_dir/scan_chains.txt w]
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

global_connect
puts [format "SCAN %d elements in %d chains, %d lockup latches, longest step %.1f um" \
    $total $scan_chain_count $lockups $longest]

write_db $build_dir/3_2_scan_stitch.odb
