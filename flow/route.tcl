source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/4_2_cts_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Routes that pass the central macros climb over them on M4 to M7, so the
# upper layers keep a smaller reserve than the pin access layers.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
# The report is only written when some edge overflows.
file delete $build_dir/5_1_congestion.rpt
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
write_db $build_dir/5_1_global_route.odb

estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# ANTENNAS
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    check_antennas
}

# DETAILED ROUTE
set top_signal_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1
check_routes

# POST-ROUTE REPAIR
# Both corners are judged on extracted wires, setup at the slow one and hold
# at the fast one. The APB and TAP inputs keep their own hold margin, as in
# the clock tree stage.
set_input_delay {*}$pclk_edge -min [expr {$routed_hold_margin - $port_hold_margin}] $apb_inputs
set_input_delay {*}$tck_edge -min [expr {$routed_hold_margin - $port_hold_margin}] [get_ports {tms tdi}]
# The delay cell stays out of this repair, since on the header write data
# it would take the setup margin that the tree stage kept with buffers.
set_dont_use $hold_cells
repair_routed $routed_setup_margin $routed_hold_repair_margin $platform_dir/rcx_patterns.rules 1
check_routes
write_db $build_dir/5_2_route.odb
