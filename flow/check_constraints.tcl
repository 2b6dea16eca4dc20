source flow/settings.tcl
source flow/read_kit.tcl
set mode $::env(MODE)
read_db $::env(DESIGN_DB)

# A query in the constraints that finds nothing stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command strict_$command
    proc $command {args} [format {
        set found [strict_%1$s {*}$args]
        if {![llength $found]} { error "%1$s $args matches nothing" }
        return $found
    } $command]
}
read_sdc constraints/${top}_$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename strict_$command $command
}

# GATES HELD SHUT
# In the bist mode the March holds the state-table write forwarding's clock
# gates shut, so those registers have no clock there. Registers behind a gate
# whose enables are both held at 0 are collected through the clock buffers,
# and they and the endpoints that only they launch are taken out below.
set held_cells {}
if {$mode eq "bist"} {
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set enable [get_pins -of_objects $gate -filter "name == ENA"]
        set test [get_pins -of_objects $gate -filter "name == SE"]
        if {[sta::pin_sim_logic_value $enable] ne "0" || [sta::pin_sim_logic_value $test] ne "0"} {
            continue
        }
        set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend held_cells [get_full_name $cell]
                }
            }
        }
    }
    puts "[llength $held_cells] registers behind clock gates held shut"
}

set report $build_dir/check_setup_$mode.rpt
report_setup_findings $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
set findings ""
set section ""
set kept {}
foreach line [concat $lines [list "end of report"]] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && [string match "*unconstrained endpoints*" $section]} {
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set sources [lmap source [get_fanin -to [get_pins $pin] -startpoints_only -only_cells -trace_arcs all -flat] {get_full_name $source}]
        set others [lmap source $sources {expr {$source in $held_cells ? [continue] : $source}}]
        if {$cell ni $held_cells && ([llength $others] || ![llength $sources])} {
            lappend kept $pin
        }
        continue
    }
    if {[llength $kept]} {
        append findings "\n[llength $kept] unconstrained endpoints:\n  [join $kept "\n  "]"
        set kept {}
    }
    if {![regexp {^\s} $line]} {
        set section $line
    }
    if {$line ne "end of report" && ![string match "*unconstrained endpoints*" $line]} {
        append findings "\n$line"
    }
}
set findings [string trim $findings]

# The spare flops have their clock tied low on purpose, so they alone are
# taken out of the unclocked pins.
set clock_report $build_dir/check_setup_${mode}_no_clock.rpt
check_setup -verbose -no_clock > $clock_report
set channel [open $clock_report]
set pins {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match $spare_pattern $pin]
        && [get_full_name [get_cells -of_objects [get_pins $pin]]] ni $held_cells} {
        lappend pins $pin
    }
}
close $channel
if {[llength $pins]} {
    append findings "\n[llength $pins] register or latch clock pins without a clock:\n  [join $pins "\n  "]"
    set findings [string trim $findings]
}
# TEST MODE
# The case value is set on the test-mode flop's output pin, whose polarity
# depends on the mapped cell, so the value that reaches the reset bypasses
# is checked against the mode.
set test_mode [dict get {func 0 bist 0 shift 1 capture 1} $mode]
foreach reset {u_core_reset u_apb_reset} {
    set select [get_pins $reset.u_bypass_tester/A]
    set value [sta::pin_sim_logic_value $select]
    if {$value ne $test_mode} {
        append findings "\ntest mode at $reset is $value, not $test_mode"
    }
}

# BIST SELECT
# In the bist mode every macro must take its address from the March. The
# active register found in each macro's address cone must carry the value
# that selects the March, taken through the pin's polarity, and only the
# March's address register may still reach the address pins.
if {$mode eq "bist"} {
    set macros [get_cells -filter "ref_name =~ fake*" *]
    if {[llength $macros] != 13} {
        append findings "\n[llength $macros] macros found, not 13"
    }
    foreach macro $macros {
        set macro_name [get_full_name $macro]
        set address_pins [get_pins -of_objects $macro -filter "direction == input && name =~ *addr_in*"]
        set cone [get_fanin -to $address_pins -startpoints_only -only_cells -trace_arcs all -flat]
        set selects [lsearch -all -inline -regexp [lmap cell $cone {get_full_name $cell}] {^u_mbist\.active}]
        if {![llength $selects]} {
            append findings "\nno BIST active register reaches $macro_name"
        }
        foreach select $selects {
            set pin [get_pins -of_objects [get_cells $select] -filter "direction == output && name =~ Q*"]
            set wanted [expr {[get_property $pin name] eq "QN" ? 0 : 1}]
            set value [sta::pin_sim_logic_value $pin]
            if {$value ne $wanted} {
                append findings "\nBIST select of $macro_name at [get_full_name $pin] is $value, not $wanted (March off)"
            }
        }
        set sources [lmap cell [get_fanin -to $address_pins -startpoints_only -only_cells -trace_arcs enabled -flat] {get_full_name $cell}]
        set others [lsearch -all -inline -not -regexp $sources {^u_mbist\.bist_addr}]
        if {![llength $sources] || [llength $others]} {
            append findings "\n$macro_name address reached from [llength $others] registers other than the March's, first [lindex $others 0]"
        }
    }
    puts "BIST select checked at [llength $macros] macros"
}
set findings [string trim $findings]

if {$findings ne ""} {
    error "check_setup in $mode mode:\n$findings"
}
puts "CONSTRAINTS $mode clean"
