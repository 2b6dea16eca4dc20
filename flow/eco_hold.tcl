source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD TO THE RELEASE GOAL
# The routing stage repairs hold to its own margin, and sign-off reads some
# ends 1.5 ps lower, under the release's 7 ps goal. Upsized clock leaves
# also move their registers earlier. The routed repair runs again with a
# margin above the goal, with buffers as in the routing stage, and the APB
# and TAP inputs keep their own margin.
set_input_delay {*}$pclk_edge -min [expr {$eco_hold_margin - $port_hold_margin}] $apb_inputs
set_input_delay {*}$tck_edge -min [expr {$eco_hold_margin - $port_hold_margin}] [get_ports {tms tdi}]
set_dont_use $hold_cells
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
check_wiring
write_db $build_dir/5_5_eco_hold.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_hold.spef
read_spef -corner fast $build_dir/5_5_eco_hold.spef
read_spef -corner slow $build_dir/5_5_eco_hold.spef
foreach corner {slow fast} {
    puts "ECO HOLD corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
