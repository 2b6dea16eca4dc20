// Tirano-PRS deep header parser, one flat hardened level.
module tirano_prs #(
    parameter STEPS = 4
) (
    // core
    input  wire         clk,
    input  wire         rst_n,
    // ingress stream
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [6:0]   in_bytes,
    input  wire [15:0]  in_tag,
    // result stream
    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire [15:0]  res_tag,
    // APB
    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    // TAP
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    // scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // RESETS
    wire test_mode;
    wire rst_core_n;
    wire rst_apb_n;

    prs_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .bypass    (test_mode),
        .rst_out_n (rst_core_n)
    );

    prs_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .bypass    (test_mode),
        .rst_out_n (rst_apb_n)
    );

    // PORT FORCES
    // in_ready and res_valid fall with rst_n through one gate each, taken from
    // the pin rather than from the synchronizer and its tree. The registers
    // behind them are clear until the synchronized release, because STOP is set.
    wire ingress_ready;
    wire result_valid;

    assign in_ready = rst_n & ingress_ready;
    assign res_valid = rst_n & result_valid;

    // TEST
    wire        bist_select;
    wire        bist_drain;
    wire        bist_active;
    wire        bist_stop_set;
    wire        bist_done;
    wire [12:0] bist_fail;
    wire        bist_we;
    wire        bist_re;
    wire [5:0]  bist_addr;
    wire        bist_data;
    wire        bist_check;
    wire        bist_expect;
    wire [12:0] bist_mismatch;
    wire [3:0]  bist_active_header;
    wire [3:0]  bist_data_header;

    // the chains are stitched in the layout
    assign scan_out = 16'd0;

    wire [15:0] unused_scan_in = scan_in;

    prs_tap u_tap (
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .test_mode   (test_mode),
        .bist_select (bist_select),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    wire core_idle;
    wire assembly_idle;

    // A cycle with in_ready high between packets may still claim a slot, so the
    // March waits for in_ready to fall as well.
    wire bist_idle = core_idle & assembly_idle & ~ingress_ready;

    prs_mbist u_mbist (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .bist_select   (bist_select),
        .core_idle     (bist_idle),
        .drain         (bist_drain),
        .active        (bist_active),
        .stop_set      (bist_stop_set),
        .done          (bist_done),
        .fail          (bist_fail),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .active_header    (bist_active_header),
        .bist_data_header (bist_data_header),
        .bist_mismatch (bist_mismatch)
    );

    // REGISTERS
    wire        tt_wr_valid;
    wire [4:0]  tt_wr_index;
    wire [47:0] tt_wr_data;
    wire [4:0]  tt_rd_index;
    wire [47:0] tt_rd_data;
    wire        st_wr_valid;
    wire [4:0]  st_wr_index;
    wire [45:0] st_wr_data;
    wire        st_rd_req;
    wire [4:0]  st_rd_index;
    wire        st_rd_done;
    wire [45:0] st_rd_data;
    wire        stop;

    wire        result_taken;
    wire [2:0]  result_reason;

    prs_apb_regs u_apb_regs (
        .pclk        (pclk),
        .preset_n    (rst_apb_n),
        .paddr       (paddr),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .tt_wr_valid (tt_wr_valid),
        .tt_wr_index (tt_wr_index),
        .tt_wr_data  (tt_wr_data),
        .tt_rd_index (tt_rd_index),
        .tt_rd_data  (tt_rd_data),
        .st_wr_valid (st_wr_valid),
        .st_wr_index (st_wr_index),
        .st_wr_data  (st_wr_data),
        .st_rd_req   (st_rd_req),
        .st_rd_index (st_rd_index),
        .st_rd_done  (st_rd_done),
        .st_rd_data  (st_rd_data),
        .stop        (stop),
        .stop_set    (bist_stop_set),
        .core_idle   (core_idle),
        .bist_drain  (bist_drain),
        .bist_active (bist_active),
        .result_taken  (result_taken),
        .result_reason (result_reason),
        .beat_offered  (in_valid),
        .ingress_ready (ingress_ready)
    );

    // INGRESS
    wire         new_ok_idle;
    wire         new_ok_claim;
    wire [4:0]   claim_slot;
    wire         claim;
    wire [1:0]   bank_room;
    wire [3:0]   done_valid;
    wire [19:0]  done_slot;
    wire [11:0]  done_half;
    wire         beat_valid;
    wire         beat_first;
    wire [2:0]   beat_line;
    wire [4:0]   beat_slot;
    wire [511:0] beat_data;
    wire [1023:0] first_data;
    wire [13:0]  first_bytes;
    wire [1:0]   first_eop;
    wire         claim_entry;
    wire [287:0] slot_length;
    wire [31:0]  slot_complete;
    wire [255:0] slot_written;
    wire [31:0]  slot_drained;
    wire [4:0]   tag_slot;
    wire [15:0]  tag_data;

    prs_ingress u_ingress (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .ready         (ingress_ready),
        .in_data       (in_data),
        .in_sop        (in_sop),
        .in_eop        (in_eop),
        .in_bytes      (in_bytes),
        .in_tag        (in_tag),
        .stop          (stop),
        .bist_drain    (bist_drain),
        .bist_active   (bist_active),
        .new_ok_idle   (new_ok_idle),
        .new_ok_claim  (new_ok_claim),
        .claim_slot    (claim_slot),
        .claim_entry   (claim_entry),
        .claim         (claim),
        .bank_room     (bank_room),
        .done_valid    (done_valid),
        .done_slot     (done_slot),
        .done_half     (done_half),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_line     (beat_line),
        .beat_slot     (beat_slot),
        .beat_data     (beat_data),
        .first_data    (first_data),
        .first_bytes   (first_bytes),
        .first_eop     (first_eop),
        .slot_length   (slot_length),
        .slot_complete (slot_complete),
        .slot_written  (slot_written),
        .slot_drained  (slot_drained),
        .tag_slot      (tag_slot),
        .tag_data      (tag_data)
    );

    // ARBITER
    wire         ex_valid;
    wire [4:0]   ex_slot;
    wire         ex_first;
    wire [8:0]   ex_offset;
    wire [4:0]   ex_state;
    wire [4:0]   ex_layers;
    wire [3:0]   ex_passes;
    wire [3:0]   ex_flags;
    wire [2:0]   ex_reason;
    wire [STEPS-1:0]    ex_rec_valid;
    wire [15*STEPS-1:0] ex_rec_data;
    wire [4*STEPS-1:0]  ex_rec_index;
    wire         release_valid;
    wire [4:0]   release_slot;
    wire         grant_valid;
    wire         grant_first;
    wire         grant_held;
    wire         grant_entry;
    wire         reentry;
    wire [4:0]   reentry_slot;
    wire [4:0]   grant_slot;
    wire [8:0]   grant_base;
    wire [8:0]   grant_length;
    wire         grant_complete;
    wire         grant_tblrd;
    wire [4:0]   grant_tblrd_index;

    prs_pass_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .stop              (stop),
        .bist_drain        (bist_drain),
        .bist_active       (bist_active),
        .slot_length       (slot_length),
        .slot_complete     (slot_complete),
        .slot_written      (slot_written),
        .slot_drained      (slot_drained),
        .claim             (claim),
        .claim_slot        (claim_slot),
        .claim_entry       (claim_entry),
        .new_ok_idle       (new_ok_idle),
        .new_ok_claim      (new_ok_claim),
        .ex_valid          (ex_valid),
        .ex_reason         (ex_reason),
        .ex_slot           (ex_slot),
        .ex_offset         (ex_offset),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .st_rd_req         (st_rd_req),
        .st_rd_index       (st_rd_index),
        .grant_valid       (grant_valid),
        .grant_first       (grant_first),
        .grant_held        (grant_held),
        .grant_entry       (grant_entry),
        .reentry           (reentry),
        .reentry_slot      (reentry_slot),
        .grant_slot        (grant_slot),
        .grant_base        (grant_base),
        .grant_length      (grant_length),
        .grant_complete    (grant_complete),
        .grant_tblrd       (grant_tblrd),
        .grant_tblrd_index (grant_tblrd_index),
        .core_idle         (core_idle)
    );

    // HEADER BUFFER
    // Window and context reads take their slot from the re-entry pick alone, which
    // keeps the free-slot search off the macros' read addresses.
    wire [1023:0] line_data;

    prs_header_buffer u_header_buffer (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .rd_valid      (reentry),
        .rd_slot       (reentry_slot),
        .rd_base       (grant_base),
        .rd_length     (grant_length),
        .first_valid   (grant_valid & grant_first),
        .first_held    (grant_held),
        .first_entry   (grant_entry),
        .first_slot    (grant_slot),
        .first_data    (first_data),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_line     (beat_line),
        .beat_slot     (beat_slot),
        .beat_data     (beat_data),
        .bank_room     (bank_room),
        .done_valid    (done_valid),
        .done_slot     (done_slot),
        .done_half     (done_half),
        .line_data     (line_data),
        .bist_active   (bist_active_header),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data_header),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[3:0])
    );

    // CONTEXT STORE
    wire [4:0] ctx_state;
    wire [4:0] ctx_layers;
    wire [3:0] ctx_passes;
    wire [3:0] ctx_flags;

    prs_context_store u_context_store (
        .clk           (clk),
        .scan_en       (scan_en),
        .ex_valid      (ex_valid),
        .ex_reason     (ex_reason),
        .ex_slot       (ex_slot),
        .ex_state      (ex_state),
        .ex_offset     (ex_offset),
        .ex_layers     (ex_layers),
        .ex_passes     (ex_passes),
        .ex_flags      (ex_flags),
        .rd_valid      (reentry),
        .rd_slot       (reentry_slot),
        .rd_state      (ctx_state),
        .rd_layers     (ctx_layers),
        .rd_passes     (ctx_passes),
        .rd_flags      (ctx_flags),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[8])
    );

    // REALIGN
    wire         front_valid;
    wire         front_tblrd;
    wire [4:0]   front_tblrd_index;
    wire [4:0]   front_slot;
    wire         front_first;
    wire [8:0]   front_base;
    wire [4:0]   front_state;
    wire [4:0]   front_layers;
    wire [3:0]   front_passes;
    wire [3:0]   front_flags;
    wire [8:0]   front_length;
    wire         front_complete;
    wire [511:0] front_window;

    prs_realign u_realign (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .grant_valid       (grant_valid),
        .grant_first       (grant_first),
        .grant_entry       (grant_entry),
        .grant_tblrd       (grant_tblrd),
        .grant_tblrd_index (grant_tblrd_index),
        .grant_slot        (grant_slot),
        .grant_base        (grant_base),
        .grant_length      (grant_length),
        .grant_complete    (grant_complete),
        .first_data        (first_data),
        .first_bytes       (first_bytes),
        .first_eop         (first_eop),
        .ctx_state         (ctx_state),
        .ctx_layers        (ctx_layers),
        .ctx_passes        (ctx_passes),
        .ctx_flags         (ctx_flags),
        .line_data         (line_data),
        .out_valid         (front_valid),
        .out_tblrd         (front_tblrd),
        .out_tblrd_index   (front_tblrd_index),
        .out_slot          (front_slot),
        .out_first         (front_first),
        .out_base          (front_base),
        .out_state         (front_state),
        .out_layers        (front_layers),
        .out_passes        (front_passes),
        .out_flags         (front_flags),
        .out_length        (front_length),
        .out_complete      (front_complete),
        .out_window        (front_window)
    );

    // PARSE STEPS
    // Bundle k feeds step k+1, bundle 0 comes from the realign and bundle STEPS is
    // the exit.
    wire [STEPS:0]            chain_valid;
    wire [5*(STEPS+1)-1:0]    chain_slot;
    wire [STEPS:0]            chain_first;
    wire [9*(STEPS+1)-1:0]    chain_base;
    wire [9*(STEPS+1)-1:0]    chain_offset;
    wire [5*(STEPS+1)-1:0]    chain_state;
    wire [5*(STEPS+1)-1:0]    chain_layers;
    wire [4*(STEPS+1)-1:0]    chain_passes;
    wire [4*(STEPS+1)-1:0]    chain_flags;
    wire [9*(STEPS+1)-1:0]    chain_length;
    wire [STEPS:0]            chain_complete;
    wire [3*(STEPS+1)-1:0]    chain_reason;
    wire [STEPS:0]            chain_pass_end;
    wire [STEPS*(STEPS+1)-1:0]    chain_rec_valid;
    wire [15*STEPS*(STEPS+1)-1:0] chain_rec_data;
    wire [4*STEPS*(STEPS+1)-1:0]  chain_rec_index;
    wire [512*(STEPS+1)-1:0]      chain_window;

    assign chain_valid[0] = front_valid;
    assign chain_slot[4:0] = front_slot;
    assign chain_first[0] = front_first;
    assign chain_base[8:0] = front_base;
    assign chain_offset[8:0] = front_base;
    assign chain_state[4:0] = front_state;
    assign chain_layers[4:0] = front_layers;
    assign chain_passes[3:0] = front_passes;
    assign chain_flags[3:0] = front_flags;
    assign chain_length[8:0] = front_length;
    assign chain_complete[0] = front_complete;
    assign chain_reason[2:0] = 3'd0;
    assign chain_pass_end[0] = 1'b0;
    assign chain_rec_valid[STEPS-1:0] = {STEPS{1'b0}};
    assign chain_rec_data[15*STEPS-1:0] = {15*STEPS{1'b0}};
    assign chain_rec_index[4*STEPS-1:0] = {4*STEPS{1'b0}};
    assign chain_window[511:0] = front_window;

    wire [21*STEPS-1:0] tt_key;
    wire [STEPS-1:0]    tt_parsing;
    wire [STEPS-1:0]    tt_hit;
    wire [5*STEPS-1:0]  tt_next;
    wire [STEPS-1:0]    step_rd_done;
    wire [46*STEPS-1:0] step_rd_data;
    wire [STEPS-1:0]    step_mismatch;

    genvar k;
    generate
        for (k = 0; k < STEPS; k = k + 1) begin : g_step
            prs_parse_step #(
                .STEP  (k + 1),
                .STEPS (STEPS)
            ) u_step (
                .clk            (clk),
                .rst_n          (rst_core_n),
                .scan_en        (scan_en),
                .in_valid       (chain_valid[k]),
                .in_tblrd       (k == 0 ? front_tblrd : 1'b0),
                .in_tblrd_index (front_tblrd_index),
                .in_slot        (chain_slot[5*k +: 5]),
                .in_first       (chain_first[k]),
                .in_base        (chain_base[9*k +: 9]),
                .in_offset      (chain_offset[9*k +: 9]),
                .in_state       (chain_state[5*k +: 5]),
                .in_layers      (chain_layers[5*k +: 5]),
                .in_passes      (chain_passes[4*k +: 4]),
                .in_flags       (chain_flags[4*k +: 4]),
                .in_length      (chain_length[9*k +: 9]),
                .in_complete    (chain_complete[k]),
                .in_reason      (chain_reason[3*k +: 3]),
                .in_pass_end    (chain_pass_end[k]),
                .in_rec_valid   (chain_rec_valid[STEPS*k +: STEPS]),
                .in_rec_data    (chain_rec_data[15*STEPS*k +: 15*STEPS]),
                .in_rec_index   (chain_rec_index[4*STEPS*k +: 4*STEPS]),
                .in_window      (chain_window[512*k +: 512]),
                .out_valid      (chain_valid[k+1]),
                .out_slot       (chain_slot[5*(k+1) +: 5]),
                .out_first      (chain_first[k+1]),
                .out_base       (chain_base[9*(k+1) +: 9]),
                .out_offset     (chain_offset[9*(k+1) +: 9]),
                .out_state      (chain_state[5*(k+1) +: 5]),
                .out_layers     (chain_layers[5*(k+1) +: 5]),
                .out_passes     (chain_passes[4*(k+1) +: 4]),
                .out_flags      (chain_flags[4*(k+1) +: 4]),
                .out_length     (chain_length[9*(k+1) +: 9]),
                .out_complete   (chain_complete[k+1]),
                .out_reason     (chain_reason[3*(k+1) +: 3]),
                .out_pass_end   (chain_pass_end[k+1]),
                .out_rec_valid  (chain_rec_valid[STEPS*(k+1) +: STEPS]),
                .out_rec_data   (chain_rec_data[15*STEPS*(k+1) +: 15*STEPS]),
                .out_rec_index  (chain_rec_index[4*STEPS*(k+1) +: 4*STEPS]),
                .out_window     (chain_window[512*(k+1) +: 512]),
                .st_wr_valid    (st_wr_valid),
                .st_wr_index    (st_wr_index),
                .st_wr_data     (st_wr_data),
                .st_rd_done     (step_rd_done[k]),
                .st_rd_data     (step_rd_data[46*k +: 46]),
                .tt_key         (tt_key[21*k +: 21]),
                .tt_parsing     (tt_parsing[k]),
                .tt_hit         (tt_hit[k]),
                .tt_next        (tt_next[5*k +: 5]),
                .bist_active    (bist_active),
                .bist_we        (bist_we),
                .bist_re        (bist_re),
                .bist_addr      (bist_addr),
                .bist_data      (bist_data),
                .bist_check     (bist_check),
                .bist_expect    (bist_expect),
                .bist_mismatch  (step_mismatch[k])
            );
        end
    endgenerate

    // the table read goes through step 1 only
    assign st_rd_done = step_rd_done[0];
    assign st_rd_data = step_rd_data[45:0];

    wire [47*STEPS-48:0] unused_rd = {step_rd_done[STEPS-1:1], step_rd_data[46*STEPS-1:46]};

    // exit bundle
    assign ex_valid = chain_valid[STEPS];
    assign ex_slot = chain_slot[5*STEPS +: 5];
    assign ex_first = chain_first[STEPS];
    assign ex_offset = chain_offset[9*STEPS +: 9];
    assign ex_state = chain_state[5*STEPS +: 5];
    assign ex_layers = chain_layers[5*STEPS +: 5];
    assign ex_passes = chain_passes[4*STEPS +: 4];
    assign ex_flags = chain_flags[4*STEPS +: 4];
    assign ex_reason = chain_reason[3*STEPS +: 3];
    assign ex_rec_valid = chain_rec_valid[STEPS*STEPS +: STEPS];
    assign ex_rec_data = chain_rec_data[15*STEPS*STEPS +: 15*STEPS];
    assign ex_rec_index = chain_rec_index[4*STEPS*STEPS +: 4*STEPS];

    // A pass without an end reason re-enters, whether or not it ended early, and the
    // last window copy has no reader.
    wire [531:0] unused_exit = {chain_window[512*STEPS +: 512], chain_base[9*STEPS +: 9],
                                chain_length[9*STEPS +: 9], chain_complete[STEPS],
                                chain_pass_end[STEPS]};

    // state-table macros of steps 1 to STEPS are BIST macros 9 and up
    assign bist_mismatch[8+STEPS:9] = step_mismatch;

    generate
        if (STEPS < 4) begin : g_unused_bist
            assign bist_mismatch[12:9+STEPS] = {(4-STEPS){1'b0}};
        end
    endgenerate

    // TRANSITION TABLE
    prs_transition_table #(
        .STEPS (STEPS)
    ) u_transition_table (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .tt_wr_valid (tt_wr_valid),
        .tt_wr_index (tt_wr_index),
        .tt_wr_data  (tt_wr_data),
        .tt_rd_index (tt_rd_index),
        .tt_rd_data  (tt_rd_data),
        .key         (tt_key),
        .parsing     (tt_parsing),
        .hit         (tt_hit),
        .next        (tt_next)
    );

    // RESULT ASSEMBLY
    prs_result_assembly #(
        .STEPS (STEPS)
    ) u_result_assembly (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .ex_valid      (ex_valid),
        .ex_slot       (ex_slot),
        .ex_first      (ex_first),
        .ex_layers     (ex_layers),
        .ex_passes     (ex_passes),
        .ex_flags      (ex_flags),
        .ex_reason     (ex_reason),
        .ex_rec_valid  (ex_rec_valid),
        .ex_rec_data   (ex_rec_data),
        .ex_rec_index  (ex_rec_index),
        .tag_slot      (tag_slot),
        .tag_data      (tag_data),
        .res_valid     (result_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .res_tag       (res_tag),
        .taken         (result_taken),
        .taken_reason  (result_reason),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .idle          (assembly_idle),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[7:4])
    );

endmodule
