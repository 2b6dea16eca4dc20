# ROUTE THE CHANGE
# Sourced after the netlist edits, in the same session. Signal routing stays
# on M2 to M7, so M1 and the grid's layers keep their shapes.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
proc route_change {round} {
    global eco2_dir bottom_layer top_layer
    global_route -end_incremental -congestion_report_file $eco2_dir/2_congestion_$round.rpt -verbose
    detailed_route -output_drc $eco2_dir/2_route_drc_$round.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_wiring
}
route_change 0
write_db $eco2_dir/2_route.odb

# HOLD ON THE NEW PINS
# Timed as sign-off times, at the fast corner on the router's extraction.
# A pin under the target gets spare buffers between it and its net, taken
# from the nearest cluster that still has one.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
source tools/timing_hook.tcl
set hold_target 10.0
set hold_buffer_delay 15.0

set new_pins {}
foreach inst $used {
    if {[[$inst getMaster] isSequential]} {
        foreach pin {D SI} {
            lappend new_pins [$inst getName]/$pin
        }
    }
}
foreach name {{u_apb_regs.result_data\[3\]$_DFFE_PP_} {u_apb_regs.read_word\[3\]$_DFFE_PP_}} {
    lappend new_pins $name/D
}

proc free_buffer {x y} {
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {![string match spare_*_bufx2_* [$inst getName]] || [lsearch -exact $::used $inst] >= 0} { continue }
        lassign [inst_center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no spare buffer left"
    }
    return $best
}

set buffers 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco2_dir/hold_round.spef
    read_spef $eco2_dir/hold_round.spef
    set short {}
    foreach name $new_pins {
        set path [find_timing_paths -to [get_pins $name] -path_delay min -corner fast]
        set slack [get_property $path slack]
        puts [format "ECO hold round %d: %s %.2f ps" $round $name $slack]
        if {$slack < $hold_target} {
            lappend short $name [expr {int(ceil(($hold_target - $slack) / $hold_buffer_delay))}]
        }
    }
    if {![llength $short]} { break }
    global_route -start_incremental
    foreach {name count} $short {
        set pin_inst [find_inst [string range $name 0 [string last / $name]-1]]
        set pin [string range $name [string last / $name]+1 end]
        for {set k 0} {$k < $count} {incr k} {
            set buffer [free_buffer {*}[inst_center $pin_inst]]
            set net [pin_net $pin_inst $pin]
            set delayed [use_spare $buffer hold_[incr buffers] [list A $net]]
            rewire $pin_inst $pin $delayed
            puts "ECO hold round $round: [$buffer getName] before $name"
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_change $round
}
if {[llength $short]} {
    puts "ECO hold: still short after three rounds: $short"
}
