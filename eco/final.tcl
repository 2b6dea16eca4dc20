# FINAL VIEWS
global_connect
check_placement -verbose
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_only_cells] $eco_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

# REPORTS
report_design_area
foreach corner {slow fast} {
    puts "FINAL corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -to [get_pins -hierarchical u_apb_regs.events*/D] -corner slow -path_delay max
report_checks -to [get_pins -hierarchical u_apb_regs.events*/D] -corner fast -path_delay min
