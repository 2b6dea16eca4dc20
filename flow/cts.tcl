source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/3_3_place.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Clock wires are routed on the upper layers, so they are estimated on M5
# rather than with the platform's mean clock wire.
set_wire_rc -clock -layer $clock_estimate_layer

# MACRO CLOCK GATES
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each macro's clock comes through its own clock
# gate, whose clock pin comes off now and goes onto the register tree
# afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set gate ""
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend pins $iterm
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        set gate [$driver getInst]
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $inst $pins $gate $gate_clock [$gate_clock getNet]]
    $gate_clock disconnect
}
puts "CTS [llength $macro_gates] macro clock gates taken off the clock nets"

# CLOCK TREE
build_clock_tree $clock_buffers $clock_tree_skew
set_propagated_clock [all_clocks]

# Each macro gets a clock buffer of its own, just outside its pin face,
# behind its gate. The buffer goes by the pins, since a long wire to them
# ruins their slew.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set registers 0
            foreach load [[$output getNet] getITerms] {
                if {[string match *DF* [[[$load getInst] getMaster] getName]]} { incr registers }
            }
            if {$registers} {
                lappend leaves $inst
            } else {
                lappend pending [$output getNet]
            }
        }
    }
    return $leaves
}

set macro_feeds {}
foreach entry $macro_gates {
    lassign $entry macro pins gate gate_clock root
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf [leaf_buffers $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf below [$root getName] for [$macro getName]"
    }
    # The gate and the macro's own buffer take two stages, and the heavy
    # clock pins about one more, so the gate is fed three levels above the
    # leaf, where the tree has them.
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < 2} {incr level} {
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set feed [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }
    $gate_clock connect $feed
    set box [$macro getBBox]
    set clearance [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    if {$x - [$box xMin] > [$box xMax] - $x} {
        set buffer_x [expr {[$box xMax] + $clearance}]
    } else {
        set buffer_x [expr {[$box xMin] - $clearance}]
    }
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [lmap iterm $pins { get_pins "[$macro getName]/[[$iterm getMTerm] getName]" }] \
        -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "CTS %s gated by %s, fed from %s, above %s, %.1f um from its clock pins" [$macro getName] \
        [$gate getName] [$feed getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    lappend macro_feeds [list $macro $pins $best]
}

# A macro whose clock pins come so early that the skew over registers and
# macros would near its limit gets delay stages ahead of its own buffer, one
# at a time, until it lies within the window. The registers' latest arrival
# is taken from every register clock pin.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return $late
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latest 0.0
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set register_latest [expr {max($register_latest, [clock_arrival $pin])}]
}
set staged 0
foreach entry $macro_feeds {
    lassign $entry macro pins
    set pin [get_pins "[$macro getName]/[[[lindex $pins 0] getMTerm] getName]"]
    set before [clock_arrival $pin]
    set now $before
    set stages 0
    set window $macro_clock_window
    if {[dict exists $macro_clock_windows [[$macro getMaster] getName]]} {
        set window [dict get $macro_clock_windows [[$macro getMaster] getName]]
    }
    while {$now < $register_latest - $window && $stages < $macro_delay_stages} {
        set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_macro_delay -net_name clknet_macro_delay
        estimate_parasitics -placement
        set now [clock_arrival $pin]
        incr stages
    }
    if {$stages} {
        puts [format "CTS %s: %d delay stages, clock pins at %.1f ps, then %.1f ps, latest register %.1f ps" \
            [$macro getName] $stages $before $now $register_latest]
        incr staged
    }
}
puts "CTS $staged macros given delay stages"

source flow/scan_order.tcl

# TIMING REPAIR
# Port budgets now follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# The top launches the APB and TAP inputs at the mean clock arrival, and its
# flat timing reads hold 4 to 6 ps worse than the block alone, so these
# inputs are repaired to port_hold_margin. Only this session sees the
# earlier launch.
set_input_delay {*}$pclk_edge -min [expr {$hold_margin - $port_hold_margin}] $apb_inputs
set_input_delay {*}$tck_edge -min [expr {$hold_margin - $port_hold_margin}] [get_ports {tms tdi}]

repair_timing -setup -setup_margin $setup_margin
# Slack beyond the margin goes back to power: cells leave SLVT and shrink,
# which keeps the SLVT count under 2.0's.
repair_timing -recover_power 100 -setup_margin $setup_margin
# Hold is repaired with the kit's delay cell, which gives twice a buffer's
# delay for its area. The header macros' write data is the worst setup path,
# and a delay cell there slows it by 70 ps at the slow corner, so these pins
# are padded with buffers in a second pass.
set header_data_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "name =~ wd_in*"]
set_false_path -hold -to $header_data_pins
set_dont_use $hold_only_dont_use
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_dont_use $hold_only_dont_use
set_dont_use $dont_use_cells
unset_path_exceptions -hold -to $header_data_pins
set_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_dont_use $hold_cells
set_dont_use $dont_use_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_tns -min
foreach corner {slow fast} {
    puts "CTS corner $corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner fast
