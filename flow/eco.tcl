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

set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
extract_both $build_dir/5_4_eco_before.spef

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
global_route -end_incremental
set top_signal_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/5_4_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1
check_wiring
puts "ECO $removed hold cells taken out of the scan output chains"

# CHECK
extract_both $build_dir/5_4_eco_after.spef
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    set slack [port_hold_slack $port]
    if {$slack < $routed_hold_margin} {
        error [format "ECO %s: shift hold at FF %.1f ps, under the margin" $port $slack]
    }
}
write_db $build_dir/5_4_eco.odb
