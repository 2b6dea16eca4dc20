source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/5_5_eco_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_only_cells] $build_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# REPORTS
report_design_area
report_tns
report_tns -min
foreach corner {slow fast} {
    puts "FINAL corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -corner slow
