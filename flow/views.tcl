source flow/settings.tcl

# One corner a session: with several loaded, a view can take the slow corner's
# clock to output.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set view_dir $::env(VIEW_DIR)

set_thread_count $thread_count
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
source $platform_dir/setRC.tcl

read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

source tools/timing_hook.tcl

# No driving cell on the ports, since the view would count the clock port's
# driver into every arc.
set port_drivers 0
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_sdc $view_dir/${top}_func.sdc
}
