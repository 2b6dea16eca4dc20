source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
source eco/place.tcl

set start_dir build/eco/flow
set eco2_dir build/eco2/flow
if {[info exists ::env(ECO2_LAYOUT_DIR)]} {
    set eco2_dir $::env(ECO2_LAYOUT_DIR)
}
read_db $start_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The router follows every edit from here. Only the nets that the edits touch
# lose their wires, and nothing else is placed, moved or sized.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -start_incremental

# NETLIST EDITS
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_out {name} {
    return [pin_net [find_inst $name] QN]
}

set touched {}
set used {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Moves an input of a placed cell to another net, and marks both nets.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A spare cell takes the given inputs in place of its ties. Its output gets a
# new net, named after the function.
proc spare {cluster master index name inputs {output Y}} {
    set inst [find_inst [format "spare_%02d_%s_%d" $cluster [string tolower $master] $index]]
    return [use_spare $inst $name $inputs $output]
}

proc use_spare {inst name inputs {output Y}} {
    if {[lsearch -exact $::used $inst] >= 0} {
        error "ECO: [$inst getName] is used twice"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        if {$net ne "NULL" && ![string match spare_*_tie_*_low [$net getName]]} {
            error "ECO: [$inst getName] is not a free spare"
        }
    }
    foreach {pin net} $inputs {
        rewire $inst $pin $net
    }
    lappend ::used $inst
    if {$output eq ""} {
        return $inst
    }
    set net [odb::dbNet_create $::block eco2_$name]
    [$inst findITerm $output] connect $net
    touch $net
    return $net
}

# Nets of a buffer tree below a root net, each with its polarity.
proc tree_nets {root} {
    set result [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} {
                set flip 0
            } elseif {[string match INV* $cell]} {
                set flip 1
            } else {
                continue
            }
            set out [pin_net $inst Y]
            set polarity [expr {$inverted ^ $flip}]
            lappend result $out $polarity
            lappend queue $out $polarity
        }
    }
    return $result
}

# The copy of a signal of the given polarity whose loads or driver lie
# nearest to a point.
proc nearest_copy {root polarity x y} {
    set best ""
    set best_distance 1e9
    foreach {net inverted} [tree_nets $root] {
        if {$inverted != $polarity} { continue }
        foreach iterm [$net getITerms] {
            lassign [inst_center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no copy of polarity $polarity below [$root getName]"
    }
    return $best
}

proc cluster_center {cluster} {
    return [inst_center [find_inst [format "spare_%02d_sdfhx1_0" $cluster]]]
}

# The net behind a port's input buffer.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "ECO: port $name has [llength $loads] loads, expected its buffer"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

proc bypass_gate_out {sync_flop} {
    set net [pin_net [find_inst $sync_flop] QN]
    while 1 {
        set load [lindex [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set inst [$load getInst]
        set net [pin_net $inst Y]
        if {![string match INV* [[$inst getMaster] getName]]} {
            return $net
        }
    }
}

# CLUSTERS
# The started state and the flag sit north by the ingress registers, the
# read-back in the south by the answer and read-word registers. The flag's
# way south is buffered in the clusters on the column between.
set started_cluster 24
set flag_cluster 25
set answer_cluster 2
set clear_repeater 21
set south_repeaters {21 16 7}
lassign [cluster_center $started_cluster] started_x started_y
lassign [cluster_center $flag_cluster] flag_x flag_y

# EXISTING SIGNALS
set regs u_apb_regs
set stop_bar [register_out $regs.stop\$_DFFE_PP_]
set drain_bar [register_out u_mbist.drain\$_DFFE_PP_]
set ready_bar [register_out u_ingress.ready_q\$_DFF_P_]
set in_valid [port_net in_valid]
set core_reset_root [bypass_gate_out u_core_reset.stable\$_DFF_PN0_]
set stop_near [nearest_copy $stop_bar 0 $started_x $started_y]
set drain_near [nearest_copy $drain_bar 0 $started_x $started_y]
set ready_near [nearest_copy $ready_bar 0 $started_x $started_y]
set reset_started [nearest_copy $core_reset_root 0 $started_x $started_y]
set reset_flag [nearest_copy $core_reset_root 0 $flag_x $flag_y]
set clear_north [find_net eco_events_clear_north_out]
set keep [find_net eco_events_keep_out]
set no_answer [find_net eco_events_no_answer_out]
set answer_flop [find_inst $regs.result_data\[3\]\$_DFFE_PP_]
set read_flop [find_inst $regs.read_word\[3\]\$_DFFE_PP_]
foreach {name net} [list stop_bar $stop_near drain_bar $drain_near ready_bar $ready_near reset_started $reset_started \
        reset_flag $reset_flag in_valid $in_valid] {
    puts "ECO: $name from [$net getName]"
}

# STARTED STATE
# Out of core reset, STOP 0 and BIST not selected, one cycle back. The flop
# has only QN, so it holds the state and gives its inverse.
set started_flop [spare $started_cluster SDFHx1 0 started {} ""]
set halted [spare $started_cluster NAND2x1 0 halted [list A $stop_near B $drain_near]]
set started_next [spare $started_cluster NOR2x1 0 started_next [list A $reset_started B $halted]]
rewire $started_flop D $started_next
set started_bar [odb::dbNet_create $block eco2_started_bar]
[$started_flop findITerm QN] connect $started_bar
touch $started_bar

# A beat offered and refused, counted only with the started state
set not_refused [spare $started_cluster NAND2x1 1 not_refused [list A $in_valid B $ready_near]]
set refused [spare $started_cluster NOR2x1 1 refused [list A $started_bar B $not_refused]]

# FLAG
# Held until the clearing read, set by a refusal in any cycle including that
# one, cleared by the core reset.
set clear_near [spare $clear_repeater BUFx2 0 clear_near [list A $clear_north]]
set flag_flop [spare $flag_cluster SDFHx1 0 flag {} ""]
set flag_bar [odb::dbNet_create $block eco2_flag_bar]
[$flag_flop findITerm QN] connect $flag_bar
touch $flag_bar
set hold [spare $flag_cluster NOR2x1 0 hold [list A $flag_bar B $clear_near]]
set next_bar [spare $flag_cluster NOR2x1 1 next_bar [list A $hold B $refused]]
set next [spare $flag_cluster NOR2x1 2 next [list A $next_bar B $reset_flag]]
rewire $flag_flop D $next

# READ-BACK
# The answer register takes the flag in the clearing read, as bits 0 to 2
# do, and a control-kind read returns bit 3 of the answer.
set far $flag_bar
set repeater_index 1
foreach cluster $south_repeaters {
    set far [spare $cluster BUFx2 [expr {$cluster == $clear_repeater ? $repeater_index : 0}] flag_bar_$cluster [list A $far]]
}
set answer_old [pin_net $answer_flop D]
set answer_value [spare $answer_cluster NOR2x1 0 answer_value [list A $keep B $far]]
set answer_next [spare $answer_cluster AO22x1 0 answer_next [list A1 $keep A2 $answer_old B1 $answer_value B2 $answer_value]]
rewire $answer_flop D $answer_next
set read_old [pin_net $read_flop D]
set read_value [spare $answer_cluster NOR2x1 1 read_value [list A $no_answer B [pin_net $answer_flop QN]]]
set read_next [spare $answer_cluster AO22x1 1 read_next [list A1 $read_old A2 $read_old B1 $read_value B2 $read_value]]
rewire $read_flop D $read_next

# CLOCK
# Each flop joins the nearest ungated clk leaf that already clocks a
# register reading an ingress port, so it sits in the port window. A new sink
# comes late on its leaf, so a leaf qualifies only with every register
# arrival at least window_margin inside the window at both corners, timed on
# the 1.1 layout's own extraction.
foreach bterm [$block getBTerms] {
    if {[string match in_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        set ingress_net([port_net [$bterm getName]]) 1
    }
}

set queue [array names ingress_net]
array set seen {}
set port_registers {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} { continue }
    set seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D" && ![string match spare_* [$inst getName]]} {
                lappend port_registers [$inst getName]
            }
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
set port_registers [lsort -unique $port_registers]

proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "ECO: no clk arrival at [get_full_name $pin]"
    }
    return $late
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $start_dir/final.spef
set window_margin 5.0
foreach corner {slow fast} {
    set times [lmap name $port_registers { arrival [get_pins $name/CLK] $corner }]
    set window($corner) [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts [format "ECO window %s on 1.1: %d port registers, clk arrival %.1f to %.1f ps" \
        $corner [llength $times] {*}$window($corner)]
}

proc inside_window {leaf} {
    foreach corner {slow fast} {
        lassign $::window($corner) low high
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set time [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
            if {$time < $low + $::window_margin || $time > $high - $::window_margin} {
                return 0
            }
        }
    }
    return 1
}

proc clock_root {net} {
    set gated 0
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set gated 1
            set net [pin_net $driver CLK]
        } else {
            set net [pin_net $driver A]
        }
    }
}

set port_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm D] eq "NULL"} { continue }
    set leaf [$clock getNet]
    if {[lsearch -exact $port_leaves $leaf] >= 0} { continue }
    lassign [inst_center $inst] x y
    if {abs($x - $started_x) + abs($y - $started_y) > 60.0} { continue }
    if {[clock_root $leaf] ne {clk 0}} { continue }
    if {[lsearch -exact -sorted $port_registers [$inst getName]] >= 0} {
        if {[inside_window $leaf]} {
            lappend port_leaves $leaf
        } else {
            puts "ECO: [$leaf getName] has registers at the window's edge"
        }
    }
}
puts "ECO: ungated leaves with port registers near the ingress: [lmap net $port_leaves {$net getName}]"

proc nearest_leaf {flop} {
    lassign [inst_center $flop] x y
    set best ""
    set best_distance 1e9
    foreach leaf $::port_leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm getInst] eq $flop} { continue }
            lassign [inst_center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

foreach flop [list $started_flop $flag_flop] {
    lassign [nearest_leaf $flop] leaf distance
    rewire $flop CLK $leaf
    puts [format "ECO: [$flop getName] joins [$leaf getName], %.1f um from its nearest pin" $distance]
}

# SCAN
# Each flop joins its own chain among those one flop short, between two clk
# flops, at the gap that adds the least wire. Its scan enable comes from the
# flop after it in the chain.
proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set listing [open $start_dir/scan_chains.txt]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] chain position name
    lappend chain_members($chain) $name
}
close $listing
set longest_chain 0
foreach chain [array names chain_members] {
    set longest_chain [expr {max($longest_chain, [llength $chain_members($chain)])}]
}
set short_chains {}
foreach chain [lsort -integer [array names chain_members]] {
    if {[llength $chain_members($chain)] < $longest_chain} {
        lappend short_chains $chain
    }
}
puts "ECO: chains one flop short: $short_chains"

set flops [list $started_flop $flag_flop]
foreach flop $flops {
    foreach chain $short_chains {
        set members $chain_members($chain)
        for {set position 0} {$position < [llength $members] - 2} {incr position} {
            set previous [$block findInst [lindex $members $position]]
            set following [$block findInst [lindex $members $position+1]]
            if {$previous eq "NULL" || $following eq "NULL"} { continue }
            if {[lindex [clock_root [pin_net $previous CLK]] 0] ne "clk"
                || [lindex [clock_root [pin_net $following CLK]] 0] ne "clk"} { continue }
            set before [distance $previous $flop]
            set after [distance $flop $following]
            if {$before > $scan_max_step || $after > $scan_max_step} { continue }
            set cost [expr {$before + $after - [distance $previous $following]}]
            if {![info exists gap($flop,$chain)] || $cost < [lindex $gap($flop,$chain) 0]} {
                set gap($flop,$chain) [list $cost [expr {$position + 1}] [expr {max($before, $after)}]]
            }
        }
    }
}
set best_total 1e9
foreach first $short_chains {
    foreach second $short_chains {
        if {$first == $second} { continue }
        if {![info exists gap($started_flop,$first)] || ![info exists gap($flag_flop,$second)]} { continue }
        set total [expr {[lindex $gap($started_flop,$first) 0] + [lindex $gap($flag_flop,$second) 0]}]
        if {$total < $best_total} {
            set best_total $total
            set choice [list $first $second]
        }
    }
}
if {![info exists choice]} {
    error "ECO: no chain gap within $scan_max_step um of the new flops"
}
foreach flop $flops chain $choice {
    lassign $gap($flop,$chain) cost position step
    set members $chain_members($chain)
    set following [find_inst [lindex $members $position]]
    set scan_in [pin_net $following SI]
    rewire $flop SI $scan_in
    rewire $following SI [pin_net $flop QN]
    rewire $flop SE [pin_net $following SE]
    set chain_members($chain) [linsert $members $position [$flop getName]]
    puts [format "ECO: [$flop getName] joins chain %d at %d, %.1f um more wire, longest step %.1f um" \
        $chain $position $cost $step]
}
set listing [open $eco2_dir/scan_chains.txt w]
puts $listing "chain position instance inverted"
foreach chain [lsort -integer [array names chain_members]] {
    set position 0
    foreach name $chain_members($chain) {
        puts $listing "$chain $position $name [expr {$position % 2 ? "yes" : "no"}]"
        incr position
    }
}
close $listing

# WIRES
# Every net whose pins changed is routed anew, tie nets included.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $used] spare cells used, [llength $touched] nets to route"
foreach inst $used {
    puts "ECO: used [$inst getName] [[$inst getMaster] getName] at [inst_center $inst]"
}
write_db $eco2_dir/1_netlist.odb
puts "ECO: netlist written"
