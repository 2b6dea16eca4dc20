// APB register file with table access and stop bit across to the core clock.
module prs_apb_regs (
    input  wire        pclk,
    input  wire        preset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,                   // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         tt_wr_valid,
    output reg  [4:0]  tt_wr_index,
    output reg  [47:0] tt_wr_data,
    output wire [4:0]  tt_rd_index,
    input  wire [47:0] tt_rd_data,
    output reg         st_wr_valid,
    output reg  [4:0]  st_wr_index,
    output reg  [45:0] st_wr_data,
    output reg         st_rd_req,
    output reg  [4:0]  st_rd_index,
    input  wire        st_rd_done,
    input  wire [45:0] st_rd_data,
    output reg         stop,
    input  wire        stop_set,
    input  wire        core_idle,
    input  wire        bist_drain,
    input  wire        bist_active,
    input  wire        result_taken,
    input  wire [2:0]  result_reason,
    input  wire        beat_offered,            // in_valid
    input  wire        ingress_ready            // in_ready before the reset force
);

    localparam [31:0] BLOCK_ID = 32'h5052_5301;

    localparam [1:0] KIND_CONTROL = 2'd0;
    localparam [1:0] KIND_TRANS   = 2'd1;
    localparam [1:0] KIND_STATE   = 2'd2;

    localparam [2:0] REASON_MISS         = 3'd2;
    localparam [2:0] REASON_LAYER_LIMIT  = 3'd4;
    localparam [2:0] REASON_WINDOW_ERROR = 3'd5;

    // ------------------------------------------------------------------
    // PCLK SIDE
    // ------------------------------------------------------------------

    localparam [1:0] P_IDLE = 2'd0;
    localparam [1:0] P_WAIT = 2'd1;
    localparam [1:0] P_DONE = 2'd2;

    reg  [1:0]  p_state;
    reg         request;                        // held until the acknowledge is seen
    reg  [1:0]  request_kind;
    reg         request_write;
    reg         request_high;                   // read returns the HI word
    reg  [4:0]  request_index;
    reg  [47:0] request_data;
    reg  [31:0] trans_low;                      // TRANS_LO staging
    reg  [31:0] state_low;                      // STATE_LO staging
    reg  [31:0] read_word;
    reg         ready_flag;
    reg         error_flag;

    // answer from the clk side, stable while acknowledge_flag is 1
    reg         acknowledge_flag;
    reg  [47:0] result_data;                    // kept through a core reset
    reg         result_error;                   // kept through a core reset

    // status crossing
    reg         idle_flag;
    wire [4:0]  status_clk = {bist_active, bist_drain, idle_flag, stop, ~rst_n};
    wire [4:0]  status_pclk;
    wire        acknowledge_pclk;

    prs_sync #(.WIDTH(5)) u_status_sync (
        .clk (pclk),
        .d   (status_clk),
        .q   (status_pclk)
    );

    prs_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge_flag),
        .q   (acknowledge_pclk)
    );

    wire core_reset  = status_pclk[0];
    wire bist_macros = status_pclk[4];

    // address decode
    wire       page_control = paddr[11:8] == 4'h0;
    wire       page_trans   = paddr[11:8] == 4'h1;
    wire       page_state   = paddr[11:8] == 4'h2;
    wire       is_id        = page_control && paddr[7:2] == 6'd0;
    wire       is_control   = page_control && paddr[7:2] == 6'd1;
    wire       is_status    = page_control && paddr[7:2] == 6'd2;
    wire       is_events    = page_control && paddr[7:2] == 6'd3;
    wire       is_table     = page_trans || page_state;
    wire       is_high      = paddr[2];
    wire       is_command   = is_control || is_events;   // control kind, index 0 or 1
    wire       is_core      = is_command || is_table;
    wire       stage_only   = is_table && !is_high && pwrite;
    wire [1:0] kind         = is_command ? KIND_CONTROL : (page_trans ? KIND_TRANS : KIND_STATE);

    // entry sent with a HI write
    wire [47:0] write_entry = is_command ? {47'd0, pwdata[0]} :
                              page_trans ? {pwdata[15:0], trans_low} :
                                           {2'd0, pwdata[13:0], state_low};

    // word returned by a core read
    wire [31:0] core_word = result_error                 ? 32'd0 :
                            request_kind == KIND_CONTROL ? {28'd0, result_data[3:0]} :
                            request_high                 ? {16'd0, result_data[47:32]} :
                                                           result_data[31:0];

    always @(posedge pclk) begin
        if (!preset_n) begin
            p_state <= P_IDLE;
            request <= 1'b0;
            request_kind <= KIND_CONTROL;
            request_write <= 1'b0;
            request_high <= 1'b0;
            request_index <= 5'd0;
            request_data <= 48'd0;
            trans_low <= 32'd0;
            state_low <= 32'd0;
            read_word <= 32'd0;
            ready_flag <= 1'b0;
            error_flag <= 1'b0;
        end else begin
            case (p_state)
                P_IDLE: begin
                    if (psel) begin
                        if (is_id || is_status) begin
                            read_word <= is_id ? BLOCK_ID : {27'd0, status_pclk};
                            error_flag <= 1'b0;
                            ready_flag <= 1'b1;
                            p_state <= P_DONE;
                        end else if (!is_core) begin
                            read_word <= 32'd0;
                            error_flag <= 1'b1;
                            ready_flag <= 1'b1;
                            p_state <= P_DONE;
                        end else if (core_reset || (stage_only && page_state && bist_macros)) begin
                            read_word <= 32'd0;
                            error_flag <= 1'b1;
                            ready_flag <= 1'b1;
                            p_state <= P_DONE;
                        end else if (stage_only) begin
                            if (page_trans)
                                trans_low <= pwdata;
                            else
                                state_low <= pwdata;
                            read_word <= 32'd0;
                            error_flag <= 1'b0;
                            ready_flag <= 1'b1;
                            p_state <= P_DONE;
                        end else if (!acknowledge_pclk) begin
                            // A request after presetn waits here until an acknowledge left
                            // over from a cut handshake has dropped.
                            request <= 1'b1;
                            request_kind <= kind;
                            request_write <= pwrite;
                            request_high <= is_high;
                            request_index <= paddr[7:3];
                            request_data <= write_entry;
                            p_state <= P_WAIT;
                        end
                    end
                end

                P_WAIT: begin
                    if (acknowledge_pclk) begin
                        request <= 1'b0;
                        read_word <= request_write ? 32'd0 : core_word;
                        error_flag <= result_error;
                        ready_flag <= 1'b1;
                        p_state <= P_DONE;
                    end else if (core_reset) begin
                        request <= 1'b0;
                        read_word <= 32'd0;
                        error_flag <= 1'b1;
                        ready_flag <= 1'b1;
                        p_state <= P_DONE;
                    end
                end

                default: begin
                    if (!psel || penable) begin
                        ready_flag <= 1'b0;
                        error_flag <= 1'b0;
                        p_state <= P_IDLE;
                    end
                end
            endcase
        end
    end

    assign pready = ready_flag & preset_n;
    assign pslverr = error_flag;
    assign prdata = read_word;

    // ------------------------------------------------------------------
    // CLK SIDE
    // ------------------------------------------------------------------

    localparam [1:0] C_IDLE        = 2'd0;
    localparam [1:0] C_EXECUTE     = 2'd1;
    localparam [1:0] C_STATE_WRITE = 2'd2;
    localparam [1:0] C_STATE_READ  = 2'd3;

    reg  [1:0]  c_state;
    reg         withdrawn;                      // request dropped by presetn while in work
    reg  [1:0]  active_kind;
    reg         active_write;
    reg  [2:0]  events;                         // WINDOW_ERROR, LAYER_LIMIT, MISS
    reg         backpressure;                   // EVENTS bit 3
    reg         started;                        // started and BIST not selected, one cycle back
    reg         request_cleared;                // request seen low since the core reset
    reg  [4:0]  reset_age;                      // cycles since the core reset, up to 31

    wire        request_clk;

    prs_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_clk)
    );

    // A request still up when the core reset ends belongs to a transfer that the
    // reset cut, and it is never carried out. The pclk side drops such a request
    // within about two pclk cycles of the release, on the reset or on an
    // acknowledge from before it. One still up 31 cycles after the release came
    // through a reset too short for the status synchronizer, and it is answered
    // with an error. The wait keeps that answer off an acknowledge that the pclk
    // side is still taking and off the next transfer.
    wire stale         = c_state == C_IDLE && request_clk && !request_cleared && !acknowledge_flag
                         && reset_age == 5'd31;
    wire accept        = c_state == C_IDLE && request_clk && request_cleared && !acknowledge_flag;
    wire execute       = c_state == C_EXECUTE;
    wire read_trans    = execute && active_kind == KIND_TRANS && !active_write;
    wire read_control  = execute && active_kind == KIND_CONTROL && !active_write;
    wire write_control = execute && active_kind == KIND_CONTROL && active_write;
    wire read_events   = read_control && tt_wr_index[0];
    wire state_done    = c_state == C_STATE_READ && st_rd_done;
    wire load_result   = read_trans || read_control || state_done;

    // A request cut by presetn is finished but not acknowledged, so its late answer is
    // never taken for the next request.
    wire answer        = request_clk && !withdrawn;

    // payload and result registers
    // They change only when a request is taken or answered, so they sit behind a clock
    // gate. The request payload is stable for two clk cycles when request_clk rises.
    // The result is kept through a core reset, because an acknowledge cut short by the
    // reset can still be seen on the pclk side, which then samples the result.
    wire gated_clk;

    prs_clock_gate u_payload_gate (
        .clk_in      (clk),
        .enable      (accept | load_result | ~rst_n),
        .scan_enable (scan_en),
        .clk_out     (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            tt_wr_index <= 5'd0;
            tt_wr_data <= 48'd0;
            active_kind <= KIND_CONTROL;
            active_write <= 1'b0;
        end else begin
            if (accept) begin
                tt_wr_index <= request_index;
                tt_wr_data <= request_data;
                active_kind <= request_kind;
                active_write <= request_write;
            end
            if (read_trans)
                result_data <= tt_rd_data;
            else if (read_events)
                result_data <= {44'd0, backpressure, events};
            else if (read_control)
                result_data <= {47'd0, stop};
            else if (state_done)
                result_data <= {2'd0, st_rd_data};
        end
    end

    // one index and entry register serves both tables
    always @(*) begin
        st_wr_index = tt_wr_index;
        st_rd_index = tt_wr_index;
        st_wr_data = tt_wr_data[45:0];
    end

    assign tt_rd_index = tt_wr_index;

    // The state-table strobe is decoded in its own cycle against bist_active, because
    // the March can take the macros in the cycle after the request was checked.
    always @(*) begin
        st_wr_valid = c_state == C_STATE_WRITE && !bist_active;
    end

    // EVENTS
    // A read clears the bits that it returns, and a result taken in the same cycle
    // sets its bit again for the next read.
    wire [2:0]  event_set = {result_taken && result_reason == REASON_WINDOW_ERROR,
                             result_taken && result_reason == REASON_LAYER_LIMIT,
                             result_taken && result_reason == REASON_MISS};

    always @(posedge clk) begin
        if (!rst_n) begin
            events <= 3'd0;
            started <= 1'b0;
        end else begin
            events <= (read_events ? 3'd0 : events) | event_set;
            started <= !stop && !bist_drain;
        end
    end

    // BACKPRESSURE
    // It counts a beat refused while in_ready was decided with the core started
    // and BIST not selected. in_ready is registered, so that is the state of the
    // cycle before, which 'started' holds. in_valid comes late from the west
    // port, so both outcomes are made from registers, the core reset included,
    // and in_valid only selects one of them in the cycle of the refusal. Both are
    // kept as nets, so that synthesis does not fold in_valid back into them.
    (* keep *) wire backpressure_kept = rst_n && backpressure && !read_events;
    (* keep *) wire backpressure_refused = backpressure_kept || (rst_n && started && !ingress_ready);

    always @(posedge clk) begin
        backpressure <= beat_offered ? backpressure_refused : backpressure_kept;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            c_state <= C_IDLE;
            acknowledge_flag <= 1'b0;
            withdrawn <= 1'b0;
            tt_wr_valid <= 1'b0;
            st_rd_req <= 1'b0;
            stop <= 1'b1;
            idle_flag <= 1'b1;
            request_cleared <= 1'b0;
            reset_age <= 5'd0;
        end else begin
            idle_flag <= core_idle;
            tt_wr_valid <= 1'b0;

            if (!request_clk)
                request_cleared <= 1'b1;
            if (reset_age != 5'd31)
                reset_age <= reset_age + 5'd1;

            if (stop_set)
                stop <= 1'b1;
            else if (write_control && !tt_wr_index[0])
                stop <= tt_wr_data[0];

            if (accept)
                withdrawn <= 1'b0;
            else if (c_state != C_IDLE && !request_clk)
                withdrawn <= 1'b1;

            case (c_state)
                C_IDLE: begin
                    if (accept) begin
                        c_state <= C_EXECUTE;
                    end else if (stale) begin
                        result_error <= 1'b1;
                        acknowledge_flag <= 1'b1;
                    end else if (acknowledge_flag && !request_clk) begin
                        acknowledge_flag <= 1'b0;
                    end
                end

                C_EXECUTE: begin
                    if (active_kind == KIND_STATE && active_write) begin
                        c_state <= C_STATE_WRITE;
                    end else if (active_kind == KIND_STATE && bist_active) begin
                        result_error <= 1'b1;
                        acknowledge_flag <= answer;
                        c_state <= C_IDLE;
                    end else if (active_kind == KIND_STATE) begin
                        st_rd_req <= 1'b1;
                        c_state <= C_STATE_READ;
                    end else begin
                        tt_wr_valid <= active_kind == KIND_TRANS && active_write;
                        result_error <= 1'b0;
                        acknowledge_flag <= answer;
                        c_state <= C_IDLE;
                    end
                end

                C_STATE_WRITE: begin
                    result_error <= bist_active;
                    acknowledge_flag <= answer;
                    c_state <= C_IDLE;
                end

                default: begin
                    if (st_rd_done) begin
                        st_rd_req <= 1'b0;
                        result_error <= bist_active;
                        acknowledge_flag <= answer;
                        c_state <= C_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
