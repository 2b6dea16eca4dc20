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

set report $build_dir/check_setup_$mode.rpt
report_setup_findings $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel

# The spare flops have their clock tied low on purpose, so they alone are
# taken out of the unclocked pins.
set clock_report $build_dir/check_setup_${mode}_no_clock.rpt
check_setup -verbose -no_clock > $clock_report
set channel [open $clock_report]
set pins {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match $spare_pattern $pin]} {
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
set findings [string trim $findings]

if {$findings ne ""} {
    error "check_setup in $mode mode:\n$findings"
}
puts "CONSTRAINTS $mode clean"
