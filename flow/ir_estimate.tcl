# Static drop of a placed layout, for comparing grid designs before routing.
# It is an estimate beside sign-off, not a substitute. The instance powers are
# a sign-off run's per-instance table, or else fixed totals spread by cell area.
#   DESIGN_DB        placed database
#   SOURCES          sign-off sources file (power_sources*.toml)
#   GRID_SETTINGS    optional Tcl file of grid settings; the grid is then rebuilt
#   MACRO_COUNT      command (default) or required
#   INSTANCE_POWERS  optional power/instances.tsv of a sign-off run, see below
source flow/settings.tcl
source flow/read_kit.tcl
read_db $::env(DESIGN_DB)

# RESISTANCES
# Sign-off gives M8 and M9 0.4 ohm a square, with their 0.04 um minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# GRID
if {[info exists ::env(GRID_SETTINGS)] && $::env(GRID_SETTINGS) ne ""} {
    source $::env(GRID_SETTINGS)
    pdngen -ripup
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    source flow/grid.tcl
    pdngen
}

# POWERS
# Sign-off's count for the macros is the view's own power at the workload plus
# the specification's figure; the required count is that figure alone. With
# INSTANCE_POWERS (a sign-off run's power/instances.tsv) every instance takes
# its own power from that run, and the macros add STATED_MW.
set block [ord::get_db_block]
if {[info exists ::env(INSTANCE_POWERS)] && $::env(INSTANCE_POWERS) ne ""} {
    set stated [expr {[info exists ::env(STATED_MW)] ? $::env(STATED_MW) :
                      "fakeram7_64x256 4.53 fakeregfile_64x64 1.70 fakeregfile_32x46 0.91"}]
    set table [open $::env(INSTANCE_POWERS)]
    gets $table
    set known 0
    while {[gets $table line] >= 0} {
        lassign [split $line "\t"] name master internal switching leakage total
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[dict exists $stated $master]} {
            set total [expr {$total + [dict get $stated $master] * 1e-3}]
        }
        set_pdnsim_inst_power -inst $name -power $total
        incr known
    }
    close $table
    puts "ir_estimate: $known instance powers from $::env(INSTANCE_POWERS)"
} else {
    set count [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : "command"}]
    if {$count eq "command"} {
        set macro_mw {fakeram7_64x256 7.0 fakeregfile_64x64 7.3 fakeregfile_32x46 6.6}
    } else {
        set macro_mw {fakeram7_64x256 4.0 fakeregfile_64x64 1.5 fakeregfile_32x46 0.8}
    }
    set logic_mw 20.3
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        } elseif {[string match *TAPCELL* [$master getName]]} {
            continue
        } else {
            set power [expr {$logic_mw * 1e-3 * [$master getWidth] * double([$master getHeight]) / $cell_area}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}

# SOURCES
set text [read [open $::env(SOURCES)]]
foreach net {VDD VSS} {
    set file [file join [file dirname $::env(DESIGN_DB)] ir_sources_$net.csv]
    set out [open $file w]
    set section [lindex [regexp -inline "sources.$net = \\\[(.*?)\\n\\\]" $text] 1]
    foreach {all x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $section] {
        puts $out "$x,$y,0.5,[expr {$net eq "VDD" ? 0.7 : 0.0}]"
    }
    close $out
    analyze_power_grid -net $net -vsrc $file
}
