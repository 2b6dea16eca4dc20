# CLOCKS
# The core period in ps is the mode's: 833 for the 1.2 GHz grade, 943 for
# 1.06 GHz. The sign-off configuration gives it as a mode variable and the
# flow from make; without it the constraints stop.
if {![info exists ::env(CORE_PERIOD)]} { error "CORE_PERIOD (the core period in ps) is not set" }
set clk_period $::env(CORE_PERIOD)
set pclk_period 5000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are read only while shifting
set_case_analysis 0 [get_ports scan_in*]
# The layout is read flat, so the TAP's test-mode register is found by name
set test_mode_pin [get_pins -of_objects [get_cells u_tap.mode_bit*] -filter "direction == output && name =~ Q*"]
# The kit flop has only an inverted output, so the pin carries the
# complement of test mode there.
set test_mode_inverted [string equal [get_property $test_mode_pin name] QN]
# Test mode is clear while BIST runs
set_case_analysis [expr {0 ^ $test_mode_inverted}] $test_mode_pin
# The March owns the macros. Its active register and the copy for each header
# macro are named exactly, and each output pin takes its polarity as above.
set bist_active_cells [get_cells -regexp {u_mbist\.(active|active_header\[[0-3]\])(\$.*)?}]
if {[llength $bist_active_cells] != 5} { error "[llength $bist_active_cells] BIST active registers found, not 5" }
foreach bist_active_pin [get_pins -of_objects $bist_active_cells -filter "direction == output && name =~ Q*"] {
    set_case_analysis [expr {1 ^ [string equal [get_property $bist_active_pin name] QN]}] $bist_active_pin
}

source constraints/tirano_prs_interface.sdc

# CROSSINGS
# The APB request reaches the core through a two-flop synchronizer, with entry and index held stable while it is up
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk have no fixed phase, so hold is not checked from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and status reach APB through two-flop synchronizers, with read data held stable while the acknowledge is up
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk have no fixed phase, so hold is not checked from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# BIST select reaches the core through a two-flop synchronizer
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# tck and clk have no fixed phase, so hold is not checked from tck to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done reaches the TAP through a two-flop synchronizer, and the fail bits are captured only once done is seen, when they are stable
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to [get_clocks tck]
# clk and tck have no fixed phase, so hold is not checked from clk to tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
