set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_IN)

# About 250 pixels across, small enough to commit
save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG_OUT)
