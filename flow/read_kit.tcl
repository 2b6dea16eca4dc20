set_thread_count $thread_count

# LEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# LIBERTY
# Up to placement only the slow corner is loaded. Stages that repair hold set
# both_corners first and get the fast corner beside it.
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    set corner_libraries {slow SS fast FF}
} else {
    set corner_libraries {{} SS}
}
foreach {corner process} $corner_libraries {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
        }
    }
    # The macros have a typical view only, which stands in at both corners.
    foreach macro $macro_masters {
        read_liberty {*}$option $lib_dir/$macro.lib
    }
}

# WIRES
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LAYOUT TOOL STEPS
source tools/layout.tcl
