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
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    error "check_setup in $mode mode:\n$findings"
}
puts "CONSTRAINTS $mode clean"
