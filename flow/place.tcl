source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/2_3_scan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global_place.odb

# The hold strips only steer global placement. They go now, because a DEF
# with a soft blockage that also has a density cannot be read back.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
write_db $build_dir/3_2_repair.odb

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
