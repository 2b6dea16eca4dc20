source flow/settings.tcl
source flow/read_kit.tcl
read_db $build_dir/2_2_power_grid.odb

# Every plain flop becomes the scan flop of the same edge, drive and Vt. Until
# the chains are stitched each scan input reads its own flop's output, so the
# flop keeps its function whatever scan_en does.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, left $kept plain"

write_db $build_dir/2_3_scan.odb
