source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $build_dir/5_3_route_shift.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SCAN OUTPUT CHAINS
# The shift session pads each chain tail to its scan_out against clk on
# placement estimates, and the same path must reach the port within half a
# functional period. Where the routed shift hold at FF stands well over the
# margin, hold cells come out of the chain from its port end, as many as
# keep the margin.
proc port_hold_slack {port} {
    with_output_to_variable text {report_checks -to [get_ports $port] -path_delay min -corner fast}
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no hold path to $port"
    }
    return $slack
}

proc fast_delay {inst} {
    set name [$inst getName]
    set in [get_property [get_pins $name/A] arrival_min_rise]
    set out [get_property [get_pins $name/Y] arrival_min_rise]
    return [expr {$out - $in}]
}

# Each corner takes the extracted wires from a SPEF of its own, since the
# extraction alone leaves the fast corner without them.
proc extract_both {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner fast $spef
    read_spef -corner slow $spef
}

# LATE CLOCK LEAVES
# The tree is built on estimated wires. A leaf below a long clock gate net,
# such as a header write queue's 262 registers along the header column, can
# come out of routing later than the skew limit allows after the earliest
# clock pin. Such a leaf and the buffer that drives it take the largest
# clock buffer.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}

proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} continue
        set pins {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
                lappend pins "[[$load getInst] getName]/CLK"
            }
        }
        if {[llength $pins]} { lappend leaves [list $inst $pins] }
    }
    return $leaves
}

# Earliest clock pin, latest register and the late leaves
proc clock_spread {leaves} {
    set earliest inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set time [clock_arrival [get_pins [$inst getName]/$pin]]
                if {$time eq ""} { error "no clk arrival at [$inst getName]/$pin" }
                set earliest [expr {min($earliest, $time)}]
            }
        }
    }
    set latest_of {}
    foreach leaf $leaves {
        lassign $leaf inst pins
        set latest 0.0
        foreach pin $pins {
            set time [clock_arrival [get_pins $pin]]
            if {$time eq ""} continue
            set earliest [expr {min($earliest, $time)}]
            set latest [expr {max($latest, $time)}]
        }
        lappend latest_of [list $inst $latest]
    }
    return [list $earliest $latest_of]
}

# Clock arrivals are the shift mode's, whose constraints force every gate on
# and reach the same pins as the functional ones.
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
extract_both $build_dir/5_4_eco_before.spef
set largest_clock_buffer [lindex $clock_buffers end]
lassign [clock_spread [clock_leaves]] earliest latest_of
set late_leaves {}
set register_latest 0.0
foreach entry $latest_of {
    lassign $entry inst latest
    set register_latest [expr {max($register_latest, $latest)}]
    if {$latest <= $earliest + $max_skew - $eco_skew_spare} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    foreach buffer [list $inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]] {
        if {$buffer eq "" || [lsearch -exact $clock_buffers [[$buffer getMaster] getName]] < 0} continue
        if {[[$buffer getMaster] getName] ne $largest_clock_buffer && [lsearch -exact $late_leaves $buffer] < 0} {
            lappend late_leaves $buffer
        }
    }
    puts [format "ECO late leaf %s (%s): registers up to %.1f ps" [$inst getName] [[$inst getMaster] getName] $latest]
}
puts [format "ECO clock before: earliest %.1f ps, latest register %.1f ps, skew %.1f ps" $earliest $register_latest \
    [expr {$register_latest - $earliest}]]

set plan {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    set slack [port_hold_slack $port]
    set output_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
    set next [[[$output_buffer getInst] findITerm A] getNet]
    set spare [expr {$slack - $routed_hold_margin - $eco_hold_spare}]
    set cells {}
    while {1} {
        set driver [$next getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
        set cell [$driver getInst]
        set delay [fast_delay $cell]
        if {$delay > $spare} break
        set spare [expr {$spare - $delay}]
        lappend cells $cell
        set next [[$cell findITerm A] getNet]
    }
    if {[llength $cells]} {
        lappend plan $port $slack $cells
    }
}

# EDITS
global_route -start_incremental
set touched {}
set removed 0
foreach {port slack cells} $plan {
    foreach cell $cells {
        set input_net [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm Y] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $cell} { lappend loads $iterm }
        }
        odb::dbInst_destroy $cell
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        incr removed
    }
    # Cells come out from the port end, so each one's input net is the next
    # one's output, and only the last stays.
    lappend touched $input_net
    puts [format "ECO %s: %d hold cells out of its chain, shift hold at FF was %.1f ps" $port [llength $cells] $slack]
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $late_leaves {
    replace_cell [$inst getName] $largest_clock_buffer
}
if {[llength $late_leaves]} {
    detailed_placement
    check_placement
}
global_route -end_incremental
set top_signal_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/5_4_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1
check_routes
puts "ECO $removed hold cells taken out of the scan output chains, [llength $late_leaves] clock buffers of late leaves upsized"

# CHECK
extract_both $build_dir/5_4_eco_after.spef
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    set slack [port_hold_slack $port]
    if {$slack < $routed_hold_margin} {
        error [format "ECO %s: shift hold at FF %.1f ps, under the margin" $port $slack]
    }
}
lassign [clock_spread [clock_leaves]] earliest latest_of
set register_latest [tcl::mathfunc::max {*}[lmap entry $latest_of { lindex $entry 1 }]]
puts [format "ECO clock after: earliest %.1f ps, latest register %.1f ps, skew %.1f ps" $earliest $register_latest \
    [expr {$register_latest - $earliest}]]

set record [open $build_dir/5_4_eco_leaves.txt w]
puts $record [llength $late_leaves]
close $record
write_db $build_dir/5_4_eco.odb
