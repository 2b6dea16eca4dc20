# Setup paths of a placed or routed layout in the functional mode at SS, one
# line an endpoint, for sorting by class (flow/path_classes.py).
#   DESIGN_DB   database
#   SPEF        optional; wires are estimated from the placement without it
#   SLACK_MAX   endpoints up to this slack (ps), default 0
#   PATH_OUT    output file
source flow/settings.tcl
source flow/read_kit.tcl
read_db $::env(DESIGN_DB)

# ANALYSIS
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}
read_sdc $sdc_file
if {[info exists ::env(SPEF)]} {
    set_propagated_clock [all_clocks]
}

# PATHS
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(PATH_OUT) w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [llength [get_property $path points]]
    puts $out [format "%.1f %s %s %d" [get_property $path slack] $start $end $points]
}
close $out
puts "PATHS [llength $paths] endpoints at or below $slack_max ps"
