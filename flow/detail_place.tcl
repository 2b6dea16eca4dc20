source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/3_2_scan_stitch.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# The hold strips only steer global placement. They go now, because a DEF
# with a soft blockage that also has a density cannot be read back.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# REPAIR
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out inputs under case analysis, as the scan inputs are
# in functional mode, so they get their buffers here.
foreach port [get_ports scan_in*] {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
        -buffer_name scan_in_buffer -net_name scan_in_buffered
}

# Every port but the clocks keeps the buffer it now has. Timing repair after
# the clock tree once wired trst_n straight to the TAP flops again.
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] in {clk pclk tck}} continue
    set_dont_touch [get_nets -of_objects $port]
}

# Slew and capacitance limits hold in every mode, so the nets that the
# functional constraints hold constant (scan enable, scan inputs, test mode)
# are repaired too, with their wires estimated afresh. One such net, from the
# TAP to the reset bypass, ran 145 um from a single small inverter.
unset_case_analysis [get_ports {scan_en scan_in*}]
unset_case_analysis [get_pins -of_objects [get_cells u_tap.mode_bit*] -filter "direction == output"]
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
