source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
source eco/place.tcl

set eco_dir build/eco/flow
if {[info exists ::env(ECO_LAYOUT_DIR)]} {
    set eco_dir $::env(ECO_LAYOUT_DIR)
}
read_db $build_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set added {}

# The router follows every edit from here, and reroutes only the nets that
# they touch.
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

# A new cell, placed later. Inputs are pin and net pairs. The output net is
# named after the cell.
proc gate {master name inputs {output Y}} {
    set lib_master [$::db findMaster ${master}_ASAP7_75t_L]
    if {$lib_master eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm $output] connect $net
    lappend ::added $inst
    return $net
}

# Moves one load pin to another net.
proc move_load {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Loads of a net whose cell drives the given net.
proc loads_driving {net target} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] eq $target} {
                    lappend found $iterm
                }
            }
        }
    }
    return $found
}

# The net behind a port's input buffer.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "ECO: port $name has [llength $loads] loads, expected its buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    return [pin_net $buffer Y]
}

# Nets of a buffer tree below a root net, each with its polarity against the
# root, so that a load can take the nearest copy.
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

proc nearest_tree_net {root polarity x y} {
    set best ""
    set best_distance 1e9
    foreach {net inverted} [tree_nets $root] {
        if {$inverted != $polarity} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            lassign [inst_center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no net of polarity $polarity below [$root getName]"
    }
    return $best
}

# EXISTING SIGNALS
set regs u_apb_regs
set result u_result_assembly
foreach {key name} {
    p_state0 p_state[0]$_DFFE_PP_
    p_state1 p_state[1]$_DFFE_PP_
    request_write request_write$_DFFE_PP_
    result_error result_error$_DFFE_PP_
    request_kind0 request_kind[0]$_DFFE_PP_
    request_kind1 request_kind[1]$_DFFE_PP_
    acknowledge u_acknowledge_sync.stable$_DFF_P_
    c_state0 c_state[0]$_DFFE_PP_
    c_state1 c_state[1]$_DFFE_PP_
    active_kind0 active_kind[0]$_DFFE_PP_
    active_kind1 active_kind[1]$_DFFE_PP_
    active_write active_write$_DFFE_PP_
    index0 tt_wr_index[0]$_DFFE_PP_
    stop stop$_DFFE_PP_
    tt_data0 tt_wr_data[0]$_DFFE_PP_
} {
    set q_bar($key) [register_out $regs.$name]
}
foreach bit {0 1 2} {
    set result_flop($bit) [find_inst $regs.result_data\[$bit\]\$_DFFE_PP_]
    set q_bar(result$bit) [pin_net $result_flop($bit) QN]
}
foreach bit {1 2} {
    set read_flop($bit) [find_inst $regs.read_word\[$bit\]\$_DFFE_PP_]
}
foreach {bit position} {0 253 1 254 2 255} {
    set q_bar(reason$bit) [register_out $result.head_data\[$position\]\$_DFF_P_]
}
set head_valid [find_inst $result.head_valid\$_DFF_P_]
set released [find_inst $result.released\$_DFF_P_]
set stop_flop [find_inst $regs.stop\$_DFFE_PP_]
set index_flop [find_inst $regs.request_index\[0\]\$_DFFE_PP_]

# The released flag loads exactly res_valid and res_ready, so its D net is the
# taken strobe, hold buffers on res_ready included.
set taken [pin_net $released D]

# Reset roots: the test bypass gate after each reset synchronizer. The APB
# one gives the active-low reset, the core one the active-high reset.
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
set apb_run [bypass_gate_out u_apb_reset.stable\$_DFF_PN0_]
set core_reset_root [bypass_gate_out u_core_reset.stable\$_DFF_PN0_]

# PLACES
# The read side sits by the APB registers in the south, the event flags by
# the result port in the north east.
lassign [inst_center [find_inst $regs.read_word\[1\]\$_DFFE_PP_]] read_x read_y
lassign [inst_center [find_inst $regs.c_state\[0\]\$_DFFE_PP_]] core_x core_y
lassign [inst_center [find_inst $regs.result_data\[1\]\$_DFFE_PP_]] answer_x answer_y
lassign [inst_center $head_valid] port_x port_y
lassign [inst_center $index_flop] decode_x decode_y
set core_reset_south [nearest_tree_net $core_reset_root 0 $core_x $core_y]
set core_reset_north [nearest_tree_net $core_reset_root 0 $port_x $port_y]

# ADDRESS DECODE
# EVENTS at 0x00C is decoded as CONTROL at 0x004, so it takes the same
# handshake and errors. Only the request index keeps paddr[3], which tells the
# core which of the two is read.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set paddr($bit) [port_net paddr\[$bit\]]
}
set high_page [gate OR4x1 eco_events_high_page [list A $paddr(8) B $paddr(9) C $paddr(10) D $paddr(11)]]
set high_word [gate OR4x1 eco_events_high_word [list A $paddr(4) B $paddr(5) C $paddr(6) D $paddr(7)]]
set low_page [gate NOR2x1 eco_events_low_page [list A $high_page B $high_word]]
set not_command [gate NAND2x1 eco_events_not_command [list A $low_page B $paddr(2)]]
set decode_bit [gate AND2x2 eco_events_decode_bit [list A $paddr(3) B $not_command]]
set index_pins [loads_driving $paddr(3) [pin_net $index_flop D]]
if {[llength $index_pins] != 1} {
    error "ECO: paddr\[3\] reaches the request index through [llength $index_pins] pins"
}
foreach iterm [$paddr(3) getITerms] {
    if {[$iterm isInputSignal] && $iterm ne [lindex $index_pins 0]
        && [[$iterm getInst] getName] ne "eco_events_decode_bit"} {
        move_load [$iterm getInst] [[$iterm getMTerm] getName] $decode_bit
    }
}
foreach name {high_page high_word low_page not_command decode_bit} {
    set target(eco_events_$name) [list $decode_x $decode_y]
}

# READ WORD
# The answer of a control-kind read returns bits 2:1 of the result as well.
# Those bits are 0 there before the change.
set wait_acknowledged [gate NOR2x1 eco_events_wait_acknowledged [list A $q_bar(p_state0) B $q_bar(acknowledge)]]
set plain_read [gate AND4x1 eco_events_plain_read \
    [list A $q_bar(p_state1) B $q_bar(request_write) C $q_bar(result_error) D $q_bar(request_kind0)]]
set answer [gate AND4x1 eco_events_answer \
    [list A $wait_acknowledged B $plain_read C $q_bar(request_kind1) D $apb_run]]
set no_answer [gate INVx1 eco_events_no_answer [list A $answer]]
foreach name {wait_acknowledged plain_read answer no_answer} {
    set target(eco_events_$name) [list $read_x $read_y]
}
foreach bit {1 2} {
    set old [pin_net $read_flop($bit) D]
    set value [gate NOR2x1 eco_events_read_value$bit [list A $no_answer B $q_bar(result$bit)]]
    set next [gate OR2x2 eco_events_read_next$bit [list A $old B $value]]
    move_load $read_flop($bit) D $next
    set target(eco_events_read_value$bit) [list $read_x $read_y]
    set target(eco_events_read_next$bit) [list $read_x $read_y]
}

# CLEAR STROBE
# A control-kind read with index 1 in the execute cycle, out of core reset.
set execute_events [gate NOR2x1 eco_events_execute [list A $q_bar(c_state0) B $q_bar(index0)]]
set control_read [gate AND4x1 eco_events_control_read \
    [list A $q_bar(c_state1) B $q_bar(active_kind0) C $q_bar(active_kind1) D $q_bar(active_write)]]
set not_read [gate NAND2x1 eco_events_not_read [list A $execute_events B $control_read]]
set clear [gate NOR2x2 eco_events_clear [list A $not_read B $core_reset_south]]
set keep [gate INVx1 eco_events_keep [list A $clear]]
set clear_north [gate BUFx4 eco_events_clear_north [list A $clear]]
foreach name {execute control_read not_read clear keep} {
    set target(eco_events_$name) [list $core_x $core_y]
}
set target(eco_events_clear_north) [list [expr {($core_x + $port_x) / 2}] [expr {($core_y + $port_y) / 2}]]

# STOP BIT
# A control-kind write with index 1 writes the stop bit's own value back.
proc fanin_pins {net depth} {
    set pins {}
    if {$depth == 0} { return $pins }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { continue }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pins $input
                lappend pins {*}[fanin_pins [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $pins
}

set data_pins {}
foreach iterm [fanin_pins [pin_net $stop_flop D] 3] {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]
            && [pin_net [$driver getInst] A] eq $q_bar(tt_data0)} {
            lappend data_pins $iterm
        }
    }
}
if {[llength $data_pins] != 1} {
    error "ECO: the stop bit reads tt_wr_data\[0\] through [llength $data_pins] pins"
}
set index_true [gate INVx1 eco_events_index [list A $q_bar(index0)]]
set stop_data [gate AOI22x1 eco_events_stop_data \
    [list A1 $index_true A2 $q_bar(stop) B1 $q_bar(index0) B2 $q_bar(tt_data0)]]
set data_pin [lindex $data_pins 0]
move_load [$data_pin getInst] [[$data_pin getMTerm] getName] $stop_data
lassign [inst_center $stop_flop] stop_x stop_y
set target(eco_events_index) [list $stop_x $stop_y]
set target(eco_events_stop_data) [list $stop_x $stop_y]

# EVENT FLAGS
# Set by a result taken with its end reason, cleared by the read, held in
# core reset at 0. A set in the clearing cycle wins.
foreach bit {0 1 2} {
    set reason($bit) [gate INVx1 eco_events_reason$bit [list A $q_bar(reason$bit)]]
    set target(eco_events_reason$bit) [list $port_x $port_y]
}
# MISS 2, LAYER_LIMIT 4, WINDOW_ERROR 5
set set_net(0) [gate AND4x1 eco_events_set0 [list A $taken B $q_bar(reason2) C $reason(1) D $q_bar(reason0)]]
set set_net(1) [gate AND4x1 eco_events_set1 [list A $taken B $reason(2) C $q_bar(reason1) D $q_bar(reason0)]]
set set_net(2) [gate AND4x1 eco_events_set2 [list A $taken B $reason(2) C $q_bar(reason1) D $reason(0)]]
set clock_net [pin_net $head_valid CLK]
set scan_enable [pin_net $head_valid SE]
foreach bit {0 1 2} {
    # brackets escaped, as in every other register's name
    set name "$regs.events\\\[$bit\\\]\$_DFF_P_"
    set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
    lappend added $flag
    set flag_bar [odb::dbNet_create $block eco_events_flag${bit}_bar]
    [$flag findITerm QN] connect $flag_bar
    [$flag findITerm CLK] connect $clock_net
    [$flag findITerm SE] connect $scan_enable
    set flops($bit) $flag
    set hold [gate NOR2x1 eco_events_hold$bit [list A $flag_bar B $clear_north]]
    set next_bar [gate NOR2x1 eco_events_next_bar$bit [list A $hold B $set_net($bit)]]
    set next [gate NOR2x1 eco_events_next$bit [list A $next_bar B $core_reset_north]]
    [$flag findITerm D] connect $next
    set far [gate BUFx4 eco_events_far$bit [list A $flag_bar]]
    foreach name [list set$bit hold$bit next_bar$bit next$bit far$bit] {
        set target(eco_events_$name) [list $port_x $port_y]
    }
    set target([$flag getName]) [list $port_x $port_y]

    # the answer register takes the flag in a clearing read
    set old [pin_net $result_flop($bit) D]
    set value [gate NOR2x1 eco_events_answer_value$bit [list A $keep B $far]]
    set next_answer [gate AO21x1 eco_events_answer_next$bit [list A1 $keep A2 $old B $value]]
    move_load $result_flop($bit) D $next_answer
    set target(eco_events_answer_value$bit) [list $answer_x $answer_y]
    set target(eco_events_answer_next$bit) [list $answer_x $answer_y]
}

# PLACE THE NEW CELLS
set fill_removed 0
index_rows
set farthest 0.0
foreach inst $added {
    set name [$inst getName]
    if {![info exists target($name)]} {
        error "ECO: no place given for $name"
    }
    lassign $target($name) x y
    set distance [place_near $inst $x $y]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "ECO: %d cells placed, farthest %.1f um from its place" [llength $added] $farthest]

# SCAN
# Each flag joins its own chain among those one flop short, between two clk
# flops, where it adds the least wire.
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        set net [pin_net $driver [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
    }
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set listing [open $build_dir/scan_chains.txt]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] chain position name
    lappend chain_members($chain) $name
}
close $listing
set short_chains {}
set longest_chain 0
foreach chain [array names chain_members] {
    set longest_chain [expr {max($longest_chain, [llength $chain_members($chain)])}]
}
foreach chain [lsort -integer [array names chain_members]] {
    if {[llength $chain_members($chain)] < $longest_chain} {
        lappend short_chains $chain
    }
}
puts "ECO: chains one flop short: $short_chains"

# cheapest gap of each chain for each flag
foreach bit {0 1 2} {
    foreach chain $short_chains {
        set best_cost 1e9
        set members $chain_members($chain)
        for {set position 0} {$position < [llength $members] - 2} {incr position} {
            set previous [$block findInst [lindex $members $position]]
            set next [$block findInst [lindex $members $position+1]]
            if {$previous eq "NULL" || $next eq "NULL"} { continue }
            if {[clock_root $previous] ne "clk" || [clock_root $next] ne "clk"} { continue }
            set before [distance $previous $flops($bit)]
            set after [distance $flops($bit) $next]
            if {$before > $scan_max_step || $after > $scan_max_step} { continue }
            set cost [expr {$before + $after - [distance $previous $next]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set gap($bit,$chain) [list $cost [expr {$position + 1}]]
            }
        }
    }
}
set best_total 1e9
foreach first $short_chains {
    foreach second $short_chains {
        foreach third $short_chains {
            if {$first == $second || $first == $third || $second == $third} { continue }
            set total 0.0
            set ok 1
            foreach bit {0 1 2} chain [list $first $second $third] {
                if {![info exists gap($bit,$chain)]} { set ok 0; break }
                set total [expr {$total + [lindex $gap($bit,$chain) 0]}]
            }
            if {$ok && $total < $best_total} {
                set best_total $total
                set choice [list $first $second $third]
            }
        }
    }
}
if {![info exists choice]} {
    error "ECO: no chain gap within $scan_max_step um for the event flags"
}
foreach bit {0 1 2} chain $choice {
    lassign $gap($bit,$chain) cost position
    set members $chain_members($chain)
    set next [$block findInst [lindex $members $position]]
    set scan_in [$next findITerm SI]
    set source [$scan_in getNet]
    [$flops($bit) findITerm SI] connect $source
    $scan_in disconnect
    $scan_in connect [pin_net $flops($bit) QN]
    set chain_members($chain) [linsert $members $position [$flops($bit) getName]]
    puts [format "ECO: [$flops($bit) getName] joins chain %d at %d, %.1f um more wire" $chain $position $cost]
}
set listing [open $eco_dir/scan_chains.txt w]
puts $listing "chain position instance inverted"
foreach chain [lsort -integer [array names chain_members]] {
    set position 0
    foreach name $chain_members($chain) {
        puts $listing "$chain $position $name [expr {$position % 2 ? "yes" : "no"}]"
        incr position
    }
}
close $listing

# SPARE CELLS
# Clusters on a regular grid over the standard-cell area, inputs tied low
# through their own tie cells, outputs open, the flop off the chains with its
# clock tied.
set spare_pitch 27.0
set spare_mix {INVx2 3 BUFx2 3 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 XOR2x1 2 AO22x1 2 SDFHx1 1}
set spare_tie_fanout 24
set die [$block getDieArea]
set die_x [expr {[$die xMax] / 1000.0}]
set die_y [expr {[$die yMax] / 1000.0}]
set inverter_width [[$db findMaster INVx2_ASAP7_75t_L] getWidth]
set clusters 0
set spares 0
for {set gy [expr {$spare_pitch / 2}]} {$gy < $die_y} {set gy [expr {$gy + $spare_pitch}]} {
    for {set gx [expr {$spare_pitch / 2}]} {$gx < $die_x} {set gx [expr {$gx + $spare_pitch}]} {
        # a grid point over a macro or its halo gets no cluster
        if {[lindex [nearest_site $inverter_width $gx $gy 4.0] 0] < 0} { continue }
        set prefix spare_[format %02d $clusters]
        set ties {}
        set tied 0
        set cells {}
        foreach {master count} $spare_mix {
            for {set k 0} {$k < $count} {incr k} {
                set cell [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${prefix}_[string tolower $master]_$k]
                lappend cells $cell
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal] && ![$iterm isClocked]} { continue }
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
        foreach cell [concat $ties $cells] {
            place_near $cell $gx $gy 15.0
            incr spares
        }
        incr clusters
    }
}
puts "ECO: $spares spare cells in $clusters clusters, $fill_removed fill and decap cells removed"

# FILL AND WRITE
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
write_db $eco_dir/1_netlist.odb
write_def $eco_dir/1_netlist.def
puts "ECO: netlist written"
