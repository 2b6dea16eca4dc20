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
# While shifting, a scan flop's D input has no hold check in the sign-off,
# whose check there holds only with the scan enable low. Only this session
# runs pclk and clk in phase, so their functional crossings would take long
# hold chains that no mode needs.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"]
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
check_wiring
write_db $build_dir/5_3_route_shift.odb
