source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

# KIT
# One corner a session: with both loaded, the fast corner's figures can take
# the slow corner's delays.
set_thread_count $thread_count
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
source $platform_dir/setRC.tcl

read_db $::env(DESIGN_DB)

# PARASITICS
# Before routing there is no SPEF, and the wires are estimated from the
# placement. That serves only to try the reports out.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted ([file tail $::env(SPEF)])"
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ANALYSIS
# As sign-off times: on-chip variation with pessimism removal, recovery and
# removal checks, and gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source tools/timing_hook.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# SLACK BY CLOCK
# Worst slack, total negative slack and failing endpoints of the paths that
# each clock captures, in ps. Crossings and resets under set_max_delay, and
# recovery and removal, form path groups of their own and are counted with the
# clock at their endpoint.
proc slack_summary {clock side} {
    set worst [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1]
    if {![llength $worst]} {
        return [list .. .. 0]
    }
    set slacks [lmap end $worst { get_property $end slack }]
    set failing [find_timing_paths -path_delay $side -to [get_clocks $clock] -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
    }
    list [format %+.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f $total] [llength $failing]
}

set report_dir $::env(REPORT_DIR)
set name ${top}_${mode}_$corner
set report [open $report_dir/$name.rpt w]
puts $report "Timing of $top, mode $mode, corner $corner ($process Liberty), wires $wires"
puts $report ""
set row "%-6s  %10s  %12s  %8s  %10s  %12s  %8s"
puts $report [format $row clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [slack_summary $clock max] setup_worst setup_total setup_failing
    lassign [slack_summary $clock min] hold_worst hold_total hold_failing
    puts $report [format $row $clock $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    puts "TIMING $mode $corner $clock setup $setup_worst ps ($setup_failing failing), hold $hold_worst ps ($hold_failing failing)"
}
puts $report ""

# WORST BY CHECK
# Over every endpoint, by the kind of check, so that each can be set beside
# sign-off's own. Every path to an output counts as an output check, also one
# under set_max_delay, as sign-off counts it.
set worst {}
foreach {side word} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set check [$end check_role]
        if {[[$end pin] is_top_level_port]} {
            set check "output $word"
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 1]} {
            dict set worst $check [list $side $slack [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]]
        }
    }
}
puts $report "Worst slack by check, ps"
puts $report [format "%-14s %4s %11s  %s  %s" check side slack endpoint startpoint]
dict for {check found} $worst {
    lassign $found side slack endpoint startpoint
    puts $report [format "%-14s %4s %+11.3f  %s  %s" $check $side $slack $endpoint $startpoint]
}
puts $report ""

# SLACK BY INPUT
# The worst setup and hold path from each data input, so that the top can set
# the block's input arcs beside its own budget.
puts $report "Slack by input, ps"
puts $report [format "%-16s %11s %11s  %s" input setup hold "hold endpoint"]
foreach port [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
    set setup [find_timing_paths -from [get_ports $port] -path_delay max]
    set hold [find_timing_paths -from [get_ports $port] -path_delay min]
    if {![llength $setup] || ![llength $hold]} {
        continue
    }
    puts $report [format "%-16s %+11.3f %+11.3f  %s" $port [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $hold endpoint]]]
}
puts $report ""

# PORT REFERENCES
# The register of each clock from whose arrival the port budgets count, with
# its early and late arrival of the rising edge.
puts $report "Port budgets count from, ps"
puts $report [format "%-6s %9s %9s  %s" clock early late register]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        continue
    }
    set pin [get_full_name [lindex $words $at+1]]
    with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        puts $report [format "%-6s %9.3f %9.3f  %s" $clock $early $late $pin]
    }
}
puts $report ""
close $report
report_parasitic_annotation >> $report_dir/$name.rpt

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/$name.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/$name.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_dir/$name.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_dir/$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$name.rpt
