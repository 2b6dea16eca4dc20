# CLOCKS
set clk_period 10000
set pclk_period 10000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The layout is read flat, so the TAP's test-mode register is found by name
set test_mode_pin [get_pins -of_objects [get_cells u_tap.mode_bit*] -filter "direction == output && name =~ Q*"]
# The kit flop has only an inverted output, so the pin carries the
# complement of test mode there.
set test_mode_inverted [string equal [get_property $test_mode_pin name] QN]
# Test mode is set, so the resets bypass their synchronizers
set_case_analysis [expr {1 ^ $test_mode_inverted}] $test_mode_pin
# The resets bypass their synchronizers in test mode, so the tester holds them
# inactive while shifting and applies a reset only with the clocks stopped.
set_case_analysis 1 [get_ports {rst_n presetn trst_n}]

source constraints/tirano_prs_interface.sdc

# SCAN
set_input_delay {*}$clk_edge -max [expr {$clk_period / 2.0}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_in*}]

# CROSSINGS
# The tester drives clk and pclk in phase while shifting, so only tck stands apart.
# BIST select reaches the core through a two-flop synchronizer
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# tck and clk have no fixed phase, so hold is not checked from tck to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done reaches the TAP through a two-flop synchronizer, and the fail bits are captured only once done is seen, when they are stable
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to [get_clocks tck]
# clk and tck have no fixed phase, so hold is not checked from clk to tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
