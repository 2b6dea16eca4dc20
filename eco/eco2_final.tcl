# FINAL VIEWS
write_db $eco2_dir/final.odb
write_def $eco2_dir/final.def
write_verilog -remove_cells [get_lib_cells $physical_only_cells] $eco2_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco2_dir/final.spef
read_spef $eco2_dir/final.spef

# REPORTS
report_design_area
foreach corner {slow fast} {
    puts "FINAL corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
foreach pin $new_pins {
    report_checks -to [get_pins $pin] -corner slow -path_delay max
    report_checks -to [get_pins $pin] -corner fast -path_delay min
}

# PORT WINDOW
# The clk arrival at each new flop against the arrivals at the registers
# that read the ingress ports.
set window_misses 0
foreach corner {slow fast} {
    set times [lmap name $port_registers { arrival [get_pins $name/CLK] $corner }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "ECO window %s: %d port registers, clk arrival %.1f to %.1f ps" $corner [llength $times] $low $high]
    foreach inst $used {
        if {![[$inst getMaster] isSequential]} { continue }
        set time [arrival [get_pins [$inst getName]/CLK] $corner]
        set inside [expr {$time >= $low && $time <= $high}]
        puts [format "ECO window %s: %s %.1f ps, %s" $corner [$inst getName] $time [expr {$inside ? "inside" : "OUTSIDE"}]]
        if {!$inside} { incr window_misses }
    }
}
if {$window_misses} {
    error "ECO: $window_misses new flop arrivals outside the port window"
}
