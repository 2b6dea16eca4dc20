# RUN
set thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# STAGE_DIR puts a stage's databases in a folder of their own, for a trial.
set build_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/flow"}]
set netlist build/synth/tirano_prs.v
set sdc_file constraints/tirano_prs_func.sdc
set top tirano_prs

# KIT
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# Cells kept out of every stage, each group for its own reason:
# - DFFHQx4 and DFFLQx4 have no scan twin, and every flop becomes an SDFH
#   after the floorplan.
# - NAND2x1p5 and NOR2x1p5, and the fractional drives (xp25 to xp75) of the
#   inverter and logic cells, have stayed out since release 1.0, as in the
#   kit's platform. Their weak drive is slow at SS on this block's wires, and
#   no layout here has tried them.
# - The delay cells HB1xp67 to HB3xp67, and every SLVT delay cell: in a trial
#   on the 2.0 layout (r19) hold repair chose HB1xp67 at nearly every end,
#   which saved no cells, since most ends take one. SLVT ones leak more and
#   count against the SLVT budget.
# HB4xp67 in LVT routed clean through detailed routing in that trial, with
# no pin-access fault, so it stays free for hold repair.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_*
    *x1p*_ASAP7_*
    INVxp*_ASAP7_* HAxp*_ASAP7_* MAJIxp*_ASAP7_* NAND*xp*_ASAP7_* NOR*xp*_ASAP7_*
    XNOR*xp*_ASAP7_* XOR*xp*_ASAP7_* A2O1A1*xp*_ASAP7_* O2A1O1*xp*_ASAP7_*
    AOI*xp*_ASAP7_* OAI*xp*_ASAP7_*
    HB1xp67_ASAP7_* HB2xp67_ASAP7_* HB3xp67_ASAP7_* HB4xp67_ASAP7_75t_SL
}
# Hold repair on the tree pads with the delay cell alone, and with buffers
# alone where a delay cell would cost setup.
set hold_only_dont_use {BUF*_ASAP7_*}
set hold_cells {HB4xp67_ASAP7_*}

# FLOORPLAN
# The outline was fixed at RTL freeze from 54% utilization of the placed cells
# and macros, and is kept as numbers since then. The die is 3:2, height over
# width, on whole sites and rows.
set die_width 150.120               ;# 2780 sites
set die_height 225.180              ;# 834 rows
set die_aspect 1.5
set max_utilization 0.70            ;# cells, taps and macros over the core after placement
set core_margin 2.16                ;# core to die, room for pin vias
set site_width 0.054
set macro_halo 1.08                 ;# hard keep-out around every macro
set narrow_channel 14.0             ;# rows shorter than this get no taps
set ram_gap 2.16                    ;# between the stacked header macros
set ram_channel 15.12               ;# header pin face to the context macro
set table_gap_y 8.64                ;# context macro to the state tables
set result_gap 2.16                 ;# between the stacked result macros
set hold_strip 5.0                  ;# strip along each pin face kept part free
set hold_strip_density 40           ;# percent of that strip open to placement
set hold_strip_tolerance 15         ;# percent over that which detailed placement may leave
set context_pattern *context*       ;# context store among the 64x64 macros

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {rst_n in_valid in_ready in_data* in_sop in_eop in_bytes* in_tag*}
set east_ports {res_valid res_ready res_data* res_tag*}
set south_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr
                 tck trst_n tms tdi tdo scan_en scan_in* scan_out*}

# POWER GRID
set tap_distance 25
set bump_pitch 50.0
set bump_offset 25.0                ;# VSS bumps from VDD bumps, in x and y
set bump_pad 16.0
set top_strap_width 2.0             ;# M8 and M9, the widest M8 allows
set top_strap_step 3.125            ;# between neighbouring M8 or M9 straps
set m8_strap_nets {VDD VSS VSS}     ;# VSS has two bump columns on the die to VDD's three
set m9_strap_nets {VDD VSS}
set m7_strap_width 0.544
set m7_strap_pitch 4.32
set m6_strap_width 0.416              ;# VDD
# Release 2.2: at full rate VSS dropped 2.21% at the result store, fed from
# the bump column 44 um west, so VSS takes the widest M6 that the deck
# allows (M6.W.2) and the result store twice the M5 straps.
set m6_vss_strap_width 0.64
set m6_strap_pitch 2.16
set m5_strap_width 0.12
set macro_m5_strap_width 0.216
set result_store_instances {^u_result_assembly\..*u_macro$}
set result_m5_strap_width 0.408
set result_m5_strap_pitch 1.08

# SCAN
set scan_exclude {u_tap.* u_core_reset.* u_apb_reset.*}
set scan_chain_count 16
set scan_band_height 5.4            ;# serpentine band, twenty rows
set scan_max_step 50.0              ;# between consecutive chain elements
set scan_relocate_step 25.0         ;# longer steps around a flop get it moved
set sync_first_stage {*_sync.meta*} ;# never a chain tail
set reset_sync_first_stage {u_*_reset.meta*}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_tail {u_apb_regs.trans_low\[4\]$_SDFFE_PP0P_}   ;# last flop of the last chain, named in the crossing of scan_out
set scan_order_run 32               ;# chain flops regrouped by clock leaf at a time, after the tree
set max_slvt_share 35.0             ;# percent of standard cells
# Release 2.1's own counts: 60% of 2.0's 16,596 hold cells, 2.0's SLVT
# cells, placed cells without fill, taps and macros
set max_hold_cells 9957
set max_slvt_cells 5597
set max_placed_cells 76000

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set port_buffer_cell BUFx3_ASAP7_75t_L

# SPARE CELLS
set spare_pitch 27.0                ;# grid from half a pitch in, as in release 1.1
set spare_mix {INVx2 3 BUFx2 3 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 XOR2x1 2 AO22x1 2 SDFHx1 1}
set spare_tie_fanout 24
set spare_reach 4.0                 ;# a grid point needs a row this near
# Release 1.1 found no free site at these points beside the macro pin faces,
# so they stay empty and the clusters keep 1.1's places and numbers.
set spare_skip {{40.5 121.5} {40.5 148.5} {67.5 148.5}}
set spare_clusters 33
set spare_pattern spare_*

# CLOCK TREE
set clock_layers M4-M7
set clock_estimate_layer M5
# SLVT buffers keep the insertion under its limit with gated branches added.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_tree_skew 40              ;# ps, half the budget, the rest for the macros and routing
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set macro_clock_window 60            ;# ps a macro's clock may come before the latest register's
# The header macros' write data is the worst setup path, and their clock
# may come later.
set macro_clock_windows {fakeram7_64x256 30}
set macro_delay_buffer BUFx2_ASAP7_75t_L
set macro_delay_stages 3
set max_insertion 350               ;# ps on clk, at every corner
set max_skew 80                     ;# ps on clk, macro clock pins included
set shift_sdc_file constraints/tirano_prs_shift.sdc
set setup_margin 25                 ;# ps kept for routing and sign-off
set hold_margin 5
set port_hold_margin 12             ;# ps of hold kept on the APB and TAP inputs for the top

# ROUTING
set pin_access_layers M2-M3
set pin_access_adjustment 0.25      ;# global route capacity held back for pin access
set upper_layers M4-M7
set upper_adjustment 0.10           ;# the detours over the central macros need these tracks
set routed_setup_margin 12          ;# ps, on extracted wires
set routed_hold_margin 5           ;# ps; sign-off reads hold about 1 ps below the final report
set eco_hold_spare 3                ;# ps over that margin kept by a scan output chain after the ECO
set eco_skew_spare 8                ;# ps under the skew limit, above which a leaf's buffer is upsized by the ECO
set eco_hold_margin 9               ;# ps; sign-off read 1.5 ps under the final report on layout 2.2
# The routed repairs buffer only the ends under this margin. With the layout
# tool's default they also padded ends that met 5 ps narrowly, which took
# 2,843 buffers for 21 ends on the 2.4 netlist and broke the hold-cell count.
# At 9 ps sign-off read hold 1.6 ps under the final report (+7.47 ps).
set routed_hold_repair_margin 10    ;# ps

# FILL
# Each Vt needs its own fill, since rows of SLVT cells end in SLVT implant.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set physical_only_cells {*/DECAP* */FILLER* */TAPCELL*}
