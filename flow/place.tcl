source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/2_3_scan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global_place.odb
