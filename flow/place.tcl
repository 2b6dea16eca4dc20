source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/2_3_scan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SYNCHRONIZERS
# Global placement pulls a synchronizer's first stage towards its source in
# the other clock domain, once 150 um from its second stage. Each first stage
# goes beside its second stage, so that the node that may go metastable has
# the shortest wire, and scan finds it among its own clock's flops.
set block [ord::get_db_block]
set pulled 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $sync_first_stage $name] && ![string match $reset_sync_first_stage $name]} continue
    set second [$block findInst [regsub {\.meta} $name .stable]]
    if {$second eq "NULL"} {
        error "no second stage for $name"
    }
    $inst setLocation {*}[$second getLocation]
    incr pulled
}
puts "PLACE $pulled synchronizer first stages moved beside their second stages"

# SPARE CELLS
source flow/spares.tcl

write_db $build_dir/3_1_global_place.odb
