# Sourced by flow/read_kit.tcl. The layout scripts reach the layout tool's own
# commands and options only through these procedures.

# TRACKS
proc align_routing_tracks {} {
    align_tracks
}

# CLOCK TREE
# The leaves aim at a slew a third above the libraries' pace, so that each
# drives more registers and the tree takes fewer buffers (867 against 997 at
# the default on this netlist), within the insertion and skew limits.
proc build_clock_tree {buffers max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -load_ratio 0.8
}

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes again and extracts again. By default the hold
# repair also pads ends that meet the hold margin narrowly; on the routed 2.2
# layout that took 1,204 buffers where one end missed a 9 ps margin. With
# missed_only set, only ends under the margin get buffers.
proc repair_routed {setup_margin hold_margin rules {missed_only 0}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]]
    if {$missed_only} {
        lappend options -hold_args -hold_missed_only
    }
    repair_routed_timing {*}$options
}

# WIRING
proc check_routes {} {
    check_wiring
}

# CONSTRAINT SETUP
proc report_setup_findings {report} {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
        -generated_clocks -clock_gating > $report
}
