# Arguments: output folder, constraints file, then the RTL files.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 4

# LIBRARIES
# LVT comes first, so flops and clock buffers are taken from it. SLVT is only
# for late paths, and macros come last so the cells set the units (ps, fF).
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef -library $lef_dir/$macro.lef
}

# CELLS
# Flops without a scan twin of the same polarity stay out, so every register
# can be swapped for an SDFH later. Scan flops and latches come in after
# synthesis only, and the fractional drives are barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_* ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*}

# REGISTERS
# Registers stay one to one with the RTL, with the same polarity, so the
# sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The constraints take the core period from CORE_PERIOD (ps), and an SDC line
# that fails is only a warning here, so its absence stops the run.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD (the core period in ps) is not set"
}
read_rtl -top tirano_prs {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/tirano_prs.v
