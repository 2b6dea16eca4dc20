# ROUTE THE CHANGE
# Sourced after the netlist edits, in the same session.
proc route_change {round} {
    global eco_dir signal_layers
    global_route -end_incremental -congestion_report_file $eco_dir/2_congestion_$round.rpt -verbose
    detailed_route -output_drc $eco_dir/2_route_drc_$round.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    check_wiring
}
route_change 0
write_db $eco_dir/2_route.odb

# HOLD ON THE NEW PINS
# The new flops hang on an existing leaf, so a scan or data path into them can
# come early. Delay buffers go before any new register pin with less than the
# target at the fast corner, on the router's own extraction.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
source tools/timing_hook.tcl
set hold_target 10.0
set hold_buffer_cell BUFx2
set hold_buffer_delay 8.0
# The APB inputs had the least hold margin of the 1.0 layout (6.5 ps at the
# fast corner), and a chip-level timing of the block reads hold inside it a
# few ps worse. A delay buffer after the port buffer of each input under the
# port target adds margin for every path from it.
set port_hold_target 12.0

# A delay buffer between a net and some of its loads. The wires of the split
# net stay on the pins that moved, and the router then shorts the two nets,
# so both are routed anew.
set buffers 0
proc delay_buffer {name net loads} {
    foreach iterm $loads {
        $iterm disconnect
    }
    set out [gate $::hold_buffer_cell $name [list A $net]]
    foreach iterm $loads {
        $iterm connect $out
    }
    foreach side [list $net $out] {
        if {[$side getWire] ne "NULL"} {
            odb::dbWire_destroy [$side getWire]
        }
    }
    return [lindex $::added end]
}
set apb_inputs {}
foreach port [get_ports {paddr* pwdata* pwrite psel penable}] {
    lappend apb_inputs [get_full_name $port]
}
set new_pins {}
foreach inst $added {
    if {[[$inst getMaster] isSequential]} {
        foreach pin {D SI} {
            lappend new_pins [$inst getName]/$pin
        }
    }
}
for {set round 1} {$round <= 3} {incr round} {
    # read back from a file, as the final reports do: the extraction held
    # in memory read this path 12 ps longer
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/hold_round.spef
    read_spef $eco_dir/hold_round.spef
    set short {}
    foreach name $new_pins {
        set pin [get_pins $name]
        set path [find_timing_paths -to $pin -path_delay min -corner fast]
        set slack [get_property $path slack]
        puts [format "ECO hold round %d: %s %.2f ps" $round $name $slack]
        if {$slack < $hold_target} {
            lappend short $name [expr {int(ceil(($hold_target - $slack) / $hold_buffer_delay))}]
        }
    }
    set short_ports {}
    foreach name $apb_inputs {
        # paddr[1:0] are not read
        set path [find_timing_paths -from [get_ports $name] -path_delay min -corner fast]
        if {![llength $path]} { continue }
        set slack [get_property $path slack]
        if {$slack < $port_hold_target} {
            puts [format "ECO hold round %d: port %s %.2f ps" $round $name $slack]
            lappend short_ports $name [expr {int(ceil(($port_hold_target - $slack) / $hold_buffer_delay))}]
        }
    }
    if {![llength $short] && ![llength $short_ports]} { break }
    global_route -start_incremental
    index_rows
    foreach {name count} $short_ports {
        # halfway from the port buffer to its loads, out of the crowded pin
        # access at the die's edge
        set port_buffer_net [port_net $name]
        set sum_x 0.0
        set sum_y 0.0
        set load_count 0
        foreach iterm [$port_buffer_net getITerms] {
            lassign [inst_center [$iterm getInst]] px py
            if {[$iterm isOutputSignal]} {
                set source [list $px $py]
            } else {
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr load_count
            }
        }
        set x [expr {([lindex $source 0] + $sum_x / $load_count) / 2}]
        set y [expr {([lindex $source 1] + $sum_y / $load_count) / 2}]
        for {set k 0} {$k < $count} {incr k} {
            set loads [lmap iterm [$port_buffer_net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            set inst [delay_buffer eco_port_hold_${round}_[incr buffers] $port_buffer_net $loads]
            place_near $inst $x $y
            puts "ECO hold round $round: [$inst getName] after the port buffer of $name"
        }
    }
    foreach {name count} $short {
        for {set k 0} {$k < $count} {incr k} {
            set pin_inst [find_inst [string range $name 0 [string last / $name]-1]]
            set iterm [$pin_inst findITerm [string range $name [string last / $name]+1 end]]
            set inst [delay_buffer eco_hold_${round}_[incr buffers] [$iterm getNet] [list $iterm]]
            place_near $inst {*}[inst_center $pin_inst]
            puts "ECO hold round $round: [$inst getName] before $name"
        }
    }
    filler_placement -prefix ECO_FILL_${round}_ $fill_cells
    route_change $round
}
if {[llength $short] || [llength $short_ports]} {
    puts "ECO hold: still short after three rounds: $short $short_ports"
}
