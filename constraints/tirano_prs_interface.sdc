source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so they get twice the margin.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# DRIVERS AND LOADS
# Write timing views with port_drivers set to 0, because a driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists port_drivers]} {
    set port_drivers 1
}
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# INGRESS (clk, west)
set clk_edge [at_mean_arrival clk]
set ingress_inputs [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_tag*}]
set_input_delay {*}$clk_edge -max 424 $ingress_inputs
set_input_delay {*}$clk_edge -min 0 $ingress_inputs
set_output_delay {*}$clk_edge -max 424 [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# RESULT (clk, east)
set_input_delay {*}$clk_edge -max 377 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data* res_tag*}]
set_output_delay {*}$clk_edge -max 377 $result_outputs
set_output_delay {*}$clk_edge -min 0 $result_outputs

# APB (pclk, south)
set pclk_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$pclk_edge -max [expr {$pclk_period / 2.0}] $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max [expr {$pclk_period / 2.0}] $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# TAP (tck, south)
set tck_edge [at_mean_arrival tck]
set_input_delay {*}$tck_edge -max [expr {$tck_period / 2.0}] [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
# TDO changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$tck_edge -clock_fall -max [expr {$tck_period / 2.0}] [get_ports tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports tdo]

# SCAN (clk, south)
# The chain ends are flops in every mode, so they keep the tester's strobe at half the clk period.
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2.0}] [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# RESETS
# Each reset is referred to the clock it resets with no delay of its own, so
# the max delay below is its only bound.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
set_input_delay {*}$tck_edge 0 [get_ports trst_n]
# The core reset is asynchronous and must reach its synchronizer, or the flops past the test-mode bypass, within one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No clock edge is related to the core reset, so hold is not checked
set_false_path -hold -from [get_ports rst_n]
# The APB reset is asynchronous and must reach its synchronizer, or the flops past the test-mode bypass, within one pclk period
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# No clock edge is related to the APB reset, so hold is not checked
set_false_path -hold -from [get_ports presetn]
# The TAP reset clears the TAP flops asynchronously and must arrive within one tck period
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# No clock edge is related to the TAP reset, so hold is not checked
set_false_path -hold -from [get_ports trst_n]
