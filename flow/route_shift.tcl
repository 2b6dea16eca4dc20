source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/5_2_route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SHIFT HOLD
# As after the tree, the shift constraints are held alone in this session,
# with the scan enable free, and repaired on extracted wires.
set ::clock_tree_built 1
read_sdc $shift_sdc_file
unset_case_analysis [get_ports scan_en]
# The enable itself is held in every mode of the sign-off, so its own paths are left out.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
# As on the tree, this session keeps to buffers.
set_dont_use $hold_cells
repair_routed $routed_setup_margin $routed_hold_repair_margin $platform_dir/rcx_patterns.rules 1
check_routes
write_db $build_dir/5_3_route_shift.odb
