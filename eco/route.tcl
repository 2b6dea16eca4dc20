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
set hold_target 10.0
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_delay 8.0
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
    if {![llength $short]} { break }
    global_route -start_incremental
    index_rows
    foreach {name count} $short {
        for {set k 0} {$k < $count} {incr k} {
            set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
                -buffer_name eco_hold_${round}_ -net_name eco_hold_${round}_]
            if {[catch {$buffer getName} buffer_name]} {
                set buffer_name [get_full_name $buffer]
            }
            set inst [$block findInst $buffer_name]
            lassign [inst_center [find_inst [string range $name 0 [string last / $name]-1]]] x y
            place_near $inst $x $y
            lappend added $inst
            puts "ECO hold round $round: [$inst getName] before $name"
        }
    }
    filler_placement -prefix ECO_FILL_${round}_ $fill_cells
    route_change $round
}
if {[llength $short]} {
    puts "ECO hold: pins still short after three rounds: $short"
}
