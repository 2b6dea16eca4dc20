source flow/settings.tcl
source flow/read_kit.tcl
read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
set misses {}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]

# FLOORPLAN
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {abs($die_height - $die_aspect * $die_width) > $row_height} {
    lappend misses "die $die_width x $die_height um is not three tall by two wide within a row"
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "TARGETS utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    lappend misses [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# MACROS
set expected {fakeram7_64x256 {4 MY} fakeregfile_32x46 {4 MY} fakeregfile_64x64 {5 {MY R0}}}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
dict for {master rule} $expected {
    lassign $rule count orientations
    set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    if {[llength $found] != $count} {
        lappend misses "$master: [llength $found] placed, $count expected"
    }
    foreach inst $found {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ni $orientations} {
            lappend misses "$name turned [$inst getOrient]"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend misses "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend misses "$name lies outside the core"
        }
        if {$master eq "fakeram7_64x256" && [$box xMin] != [$core xMin]} {
            lappend misses "$name is not flush with the west core edge"
        }
        if {$master eq "fakeregfile_64x64" && [$inst getOrient] eq "R0" && [$box xMax] != [$core xMax]} {
            lappend misses "$name is not flush with the east core edge"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend misses "[$first getName] overlaps [$second getName]"
        }
    }
}

# KEEP-OUTS
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend misses "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

# A layout counts as routed once any signal net has wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The strips along the pin faces keep room for hold buffers. Once routed they
# hold those buffers, so they are checked on the placement alone.
set strips [odb::dbStringProperty_find $block hold_strips]
if {$routed} {
} elseif {$strips eq "NULL"} {
    lappend misses "no hold strips recorded"
} else {
    set fullest 0.0
    foreach strip [$strips getValue] {
        lassign $strip x0 y0 x1 y1
        set filled 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
            lassign [$inst getLocation] x y
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            set filled [expr {$filled + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        set share [expr {100.0 * $filled / (($x1 - $x0) * ($y1 - $y0))}]
        set fullest [expr {max($fullest, $share)}]
        if {$share > $hold_strip_density + $hold_strip_tolerance} {
            lappend misses [format "hold strip at (%.1f, %.1f) is %.0f%% full" $x0 $y0 $share]
        }
    }
    puts [format "TARGETS fullest hold strip %.0f%%" $fullest]
}

# PINS
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set step [expr {round([$block getDbUnitsPerMicron])}]
foreach {side patterns} [list west [concat clk $west_ports] east $east_ports south $south_ports] {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMin] <= [$die yMin] ? "south" : "north"}]
        if {$at ne $side} {
            lappend misses "[$bterm getName] is on the $at edge"
        }
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        if {[$layer getName] ni [list $pin_layer_horizontal $pin_layer_vertical]} {
            lappend misses "[$bterm getName] is on [$layer getName]"
        }
    }
}
set clk_box [[$block findBTerm clk] getBBox]
if {abs(([$clk_box yMin] + [$clk_box yMax]) / 2 - $die_mid_y) > 2 * $step} {
    lappend misses "clk is not at mid-height of the west edge"
}

# ROUTING LAYERS
if {$signal_layers ne "M2-M7"} {
    lappend misses "signal routing on $signal_layers"
}
set supply_only_layers {M8 M9 V7 V8}
if {$routed} {
    set high 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] in $supply_only_layers} {
                incr high
                break
            }
        }
    }
    puts "TARGETS $high signal nets above M7"
    if {$high} {
        lappend misses "$high signal nets wired above M7"
    }
}

# SLVT SHARE
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
}
set slvt_share [expr {100.0 * $fast_cells / $cells}]
puts [format "TARGETS SLVT %d of %d cells, %.1f%%" $fast_cells $cells $slvt_share]
if {$slvt_share > $max_slvt_share} {
    lappend misses [format "SLVT share %.1f%% over %.0f%%" $slvt_share $max_slvt_share]
}

# CELL COUNTS OF RELEASE 2.1
# Hold cells, SLVT cells and placed cells without fill, taps and macros,
# each against its release target. They bind on the final layout alone
# (FINAL_LAYOUT=1), since power recovery after the tree takes SLVT cells
# back out of the placed netlist.
set hold_cells 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr placed
    if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts [format "TARGETS %d hold cells, %d SLVT cells, %d placed cells" $hold_cells $fast_cells $placed]
set final_layout [expr {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)}]
if {$final_layout && $hold_cells > $max_hold_cells} {
    lappend misses "$hold_cells hold cells over $max_hold_cells"
}
if {$final_layout && $fast_cells > $max_slvt_cells} {
    lappend misses "$fast_cells SLVT cells over $max_slvt_cells"
}
if {$final_layout && $placed > $max_placed_cells} {
    lappend misses "$placed placed cells over $max_placed_cells"
}

# SCAN
set plain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {[regexp {^DFF[HL]QN} $master] && !$excluded} {
        incr plain
    }
    if {[regexp {^SDF} $master] && $excluded} {
        lappend misses "$name is scanned"
    }
}
if {$plain} {
    lappend misses "$plain flops without scan"
}

# SCAN CHAINS
# Each chain is traced in the netlist from its scan_in port, through buffers
# and the lockup latch, to its scan_out port.
proc element_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan inputs and scan ports reached from a net, with the number of inverters
# on the way, and the latches passed. Repair can put a pair of inverters
# between two scan elements, which keeps their polarity.
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
                continue
            }
            if {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set flip [string match INV* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inverted ^ $flip}]
                }
            }
        }
    }
    return $found
}

set lengths {}
set longest_step 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    while {1} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] + [llength $ports] != 1} {
            lappend misses "chain $chain branches or breaks after $length flops"
            break
        }
        if {[lindex [concat $next $ports] 0 2]} {
            lappend misses "chain $chain inverts once more after $length flops"
        }
        set elements [concat [lsearch -all -inline -index 0 $loads latch] $next]
        foreach element $elements {
            set inst [lindex $element 1]
            if {$previous ne ""} {
                lassign [element_location $previous] x0 y0
                lassign [element_location $inst] x1 y1
                set step [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
                set longest_step [expr {max($longest_step, $step)}]
                if {$step > $scan_max_step} {
                    lappend misses [format "chain %d: %.1f um from %s to %s" $chain $step [$previous getName] [$inst getName]]
                }
            }
            set previous $inst
        }
        if {[llength $ports]} {
            if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
                lappend misses "chain $chain ends at [lindex $ports 0 1]"
            }
            if {[string match $sync_first_stage [$previous getName]]} {
                lappend misses "chain $chain ends on the synchronizer stage [$previous getName]"
            }
            break
        }
        incr length
        set net [[[lindex $next 0 1] findITerm QN] getNet]
        if {$length > 100000} break
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "TARGETS scan chains %d to %d flops, longest step %.1f um" $shortest $longest $longest_step]
if {$longest - $shortest > 1} {
    lappend misses "chain lengths from $shortest to $longest flops"
}

# SPARE CELLS
# Every cluster is complete, its gates and ties held, its flop free for the
# tree builder and off the chains, and every input tied low.
set spare_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        dict lappend spare_cells $cluster [list $kind $inst]
    }
}
set expected_kinds [list tie 2]
foreach {master count} $spare_mix {
    lappend expected_kinds [string tolower $master] $count
}
dict for {cluster members} $spare_cells {
    set kinds {}
    foreach member $members {
        lassign $member kind inst
        dict incr kinds $kind
        set master [[$inst getMaster] getName]
        set flop [string match SDF* $master]
        if {$flop && [$inst isDoNotTouch]} {
            lappend misses "[$inst getName] is dont_touch"
        }
        if {!$flop && ![$inst isDoNotTouch]} {
            lappend misses "[$inst getName] is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_${cluster}_tie_*_low [$net getName]]} {
                lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
            }
        }
        if {$kind eq "tie"} {
            set loads [expr {[llength [[[$inst findITerm L] getNet] getITerms]] - 1}]
            if {$loads > $spare_tie_fanout} {
                lappend misses "[$inst getName] drives $loads inputs"
            }
        }
    }
    foreach {kind count} $expected_kinds {
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        if {$found != $count} {
            lappend misses "spare cluster $cluster has $found of $count $kind"
        }
    }
}
puts "TARGETS [dict size $spare_cells] spare clusters"
if {[dict size $spare_cells] != $spare_clusters} {
    lappend misses "[dict size $spare_cells] spare clusters, not $spare_clusters"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
    }
}
if {$open} {
    lappend misses "$open supply pins unconnected"
}

if {[llength $misses]} {
    error "floorplan and scan targets:\n[join $misses \n]"
}
puts "TARGETS met"
