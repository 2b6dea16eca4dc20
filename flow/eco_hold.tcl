source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD AFTER THE CLOCK EDITS
# An upsized clock leaf moves its registers earlier, so a scan link or data
# path from a later neighbour can lose hold: on one layout of 2.2 sign-off
# read +3.6 ps against the release's 7 ps goal. The routed repair then runs
# again in the functional mode, with a margin above the goal, buffers as in
# the routing stage, and the APB and TAP inputs at their own margin. It
# buffers only the ends under its margin, since the ends above it already
# carry the routing stage's padding. ECO_HOLD=always runs it without a clock
# edit, to show what it does on a layout.
set record [open $build_dir/5_4_eco_leaves.txt]
set upsized [string trim [read $record]]
close $record
set forced [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "always"}]
if {$upsized > 0 || $forced} {
    set_input_delay {*}$pclk_edge -min [expr {$eco_hold_margin - $port_hold_margin}] $apb_inputs
    set_input_delay {*}$tck_edge -min [expr {$eco_hold_margin - $port_hold_margin}] [get_ports {tms tdi}]
    set_dont_use $hold_cells
    repair_routed $routed_setup_margin $eco_hold_margin $platform_dir/rcx_patterns.rules 1
    check_routes
} else {
    puts "ECO HOLD no clock buffer was upsized, so hold stands as routed"
}
write_db $build_dir/5_5_eco_hold.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_hold.spef
read_spef -corner fast $build_dir/5_5_eco_hold.spef
read_spef -corner slow $build_dir/5_5_eco_hold.spef
foreach corner {slow fast} {
    puts "ECO HOLD corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
