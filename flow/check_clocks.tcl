source flow/settings.tcl
set both_corners 1
source flow/read_kit.tcl
read_db $::env(DESIGN_DB)

if {[info exists ::env(MAX_INSERTION)]} { set max_insertion $::env(MAX_INSERTION) }
if {[info exists ::env(MAX_SKEW)]} { set max_skew $::env(MAX_SKEW) }
set block [ord::get_db_block]

# PARASITICS
# The final layout comes with its extracted SPEF, and anything earlier is
# estimated.
set_wire_rc -clock -layer $clock_estimate_layer
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# SINKS
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_pins "[$inst getName]/$pin"
        }
    }
}

# Late arrival of the rising clk edge at a pin, in ps
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

set misses {}
foreach mode {func capture} {
    set ::clock_tree_built 1
    read_sdc constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]
    set pins [concat [lmap pin [all_registers -rise_clock clk -clock_pins] { get_full_name $pin }] $macro_pins]
    foreach corner {slow fast} {
        set arrivals {}
        set missing 0
        foreach pin $pins {
            set time [arrival [get_pins $pin] $corner]
            if {$time eq ""} {
                incr missing
                continue
            }
            lappend arrivals [list $time $pin]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest first_pin
        lassign [lindex $arrivals end] latest last_pin
        set skew [expr {$latest - $earliest}]
        puts [format "CLOCKS clk %s %s: %d sinks, insertion %.1f ps (%s), skew %.1f ps (earliest %.1f ps at %s)" \
            $mode $corner [llength $arrivals] $latest $last_pin $skew $earliest $first_pin]
        set macro_times [lmap entry $arrivals { expr {[lindex $entry 1] in $macro_pins ? [lindex $entry 0] : [continue]} }]
        if {[llength $macro_times]} {
            puts [format "CLOCKS clk %s %s: macro clock pins %.1f to %.1f ps" $mode $corner \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        if {$missing} {
            lappend misses "$mode $corner: $missing clock pins without a clk arrival"
        }
        if {$latest > $max_insertion} {
            lappend misses [format "%s %s: insertion %.1f ps over %s ps" $mode $corner $latest $max_insertion]
        }
        if {$skew > $max_skew} {
            lappend misses [format "%s %s: skew %.1f ps over %s ps" $mode $corner $skew $max_skew]
        }
    }
}

if {[llength $misses]} {
    error "clock targets:\n[join $misses \n]"
}
puts "CLOCKS met"
