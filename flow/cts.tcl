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

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins come off now and go onto the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "CTS [llength $macro_clocks] macro clock pins taken off the clock nets"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_tree_skew
set_propagated_clock [all_clocks]

# Each macro gets a clock buffer of its own, just outside its pin face. It
# is fed one level above the leaf buffer of its clock that stands nearest,
# because its own buffer and the heavy macro clock pins take about one more
# stage than a leaf. The buffer goes by the pins, since a long wire to them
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

set macro_roots {}
set macro_feeds {}
foreach entry $macro_clocks {
    lassign $entry iterm root
    dict lappend macro_roots [list [$iterm getInst] $root] $iterm
}
dict for {key pins} $macro_roots {
    lassign $key macro root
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
    set feed [[$best findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    foreach iterm $pins {
        $iterm connect $feed
    }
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
    puts [format "CTS %s fed from %s, above %s, %.1f um from its clock pins" [$macro getName] [$feed getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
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
    while {$now < $register_latest - $macro_clock_window && $stages < $macro_delay_stages} {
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
repair_timing -hold -hold_margin $hold_margin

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
