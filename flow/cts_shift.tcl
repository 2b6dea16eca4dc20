source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/4_1_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# SHIFT HOLD
# The functional constraints cut the scan paths by case analysis and leave
# clk and pclk unrelated. Shift runs both clocks in phase, so this session
# holds the shift constraints alone. The scan enable is left free so that
# the functional inputs of the flops keep their hold checks too.
set ::clock_tree_built 1
read_sdc $shift_sdc_file
unset_case_analysis [get_ports scan_en]
# The enable itself is held in every mode of the sign-off, so its own paths are left out.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# This session cannot see the functional setup of the paths it pads (the
# chain tails to scan_out, the APB crossings), so it keeps to buffers.
set_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_dont_use $hold_cells
set_dont_use $dont_use_cells

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/4_2_cts_shift.odb
write_def $build_dir/4_2_cts_shift.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns -min
foreach corner {slow fast} {
    puts "SHIFT corner $corner"
    report_checks -corner $corner -path_delay min -format slack_only
}
