source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_power_grid.odb
