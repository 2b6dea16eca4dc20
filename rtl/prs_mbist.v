// March C- engine driving the shared BIST bus of all 13 macros.
module prs_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_select,
    input  wire        core_idle,
    output reg         drain,
    output reg         active,
    output reg         stop_set,
    output reg         done,
    output reg  [12:0] fail,
    output reg         bist_we,
    output reg         bist_re,
    output reg  [5:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_check,
    output reg         bist_expect,
    // Each header macro takes these from copies of its own, which are placed at
    // its write-data pins rather than fanning out across all four.
    output reg  [3:0]  active_header,           // active, one copy per header macro
    output reg  [3:0]  bist_data_header,        // bist_data, one copy per header macro
    input  wire [12:0] bist_mismatch
);

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_DRAIN  = 3'd1;
    localparam [2:0] S_RUN    = 3'd2;
    localparam [2:0] S_FINISH = 3'd3;
    localparam [2:0] S_DONE   = 3'd4;

    reg  [2:0] state;
    reg  [2:0] element;                         // March element 0..5
    reg        phase;                           // second operation of a two-operation element
    reg        compare;                         // bist_mismatch is valid this cycle

    wire       selected;

    prs_sync #(.WIDTH(1)) u_select_sync (
        .clk (clk),
        .d   (bist_select),
        .q   (selected)
    );

    // MARCH SEQUENCE
    // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire       single      = element == 3'd0 || element == 3'd5;
    wire       descending  = element == 3'd3 || element == 3'd4;
    wire       element_end = single || phase;
    wire       address_end = descending ? bist_addr == 6'd0 : bist_addr == 6'd63;
    wire       march_end   = element == 3'd5 && address_end;

    reg  [2:0] next_element;
    reg        next_phase;
    reg  [5:0] next_addr;

    always @(*) begin
        next_element = element;
        next_phase = 1'b0;
        next_addr = bist_addr;
        if (!element_end) begin
            next_phase = 1'b1;
        end else if (address_end) begin
            next_element = element + 3'd1;
            next_addr = (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
        end else if (descending) begin
            next_addr = bist_addr - 6'd1;
        end else begin
            next_addr = bist_addr + 6'd1;
        end
    end

    // operation decode
    wire next_single = next_element == 3'd0 || next_element == 3'd5;
    wire next_write  = next_element == 3'd0 || (next_phase && !next_single);
    wire next_value  = next_element[0] ? next_phase : (next_element == 3'd2 || next_element == 3'd4) && !next_phase;

    // ENGINE
    // Nothing moves here while BIST is deselected, so the engine runs on a gated clock.
    wire engine_clk;

    prs_clock_gate u_engine_gate (
        .clk_in      (clk),
        .enable      (state != S_IDLE || selected || !rst_n),
        .scan_enable (scan_en),
        .clk_out     (engine_clk)
    );

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            element <= 3'd0;
            phase <= 1'b0;
            compare <= 1'b0;
            drain <= 1'b0;
            active <= 1'b0;
            stop_set <= 1'b0;
            done <= 1'b0;
            fail <= 13'd0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_addr <= 6'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
            active_header <= 4'd0;
            bist_data_header <= 4'd0;
        end else begin
            stop_set <= 1'b0;

            // read data is compared one cycle after the read, the result lands one later
            bist_check <= bist_re;
            bist_expect <= bist_data;
            compare <= bist_check;
            if (compare)
                fail <= fail | bist_mismatch;

            if (!selected) begin
                state <= S_IDLE;
                drain <= 1'b0;
                active <= 1'b0;
                active_header <= 4'd0;
                bist_we <= 1'b0;
                bist_re <= 1'b0;
                bist_check <= 1'b0;
                compare <= 1'b0;
            end else begin
                case (state)
                    S_IDLE: begin
                        drain <= 1'b1;
                        done <= 1'b0;
                        fail <= 13'd0;
                        state <= S_DRAIN;
                    end

                    S_DRAIN: begin
                        if (core_idle) begin
                            active <= 1'b1;
                            active_header <= 4'hf;
                            stop_set <= 1'b1;
                            element <= 3'd0;
                            phase <= 1'b0;
                            bist_addr <= 6'd0;
                            bist_we <= 1'b1;
                            bist_re <= 1'b0;
                            bist_data <= 1'b0;
                            bist_data_header <= 4'd0;
                            state <= S_RUN;
                        end
                    end

                    S_RUN: begin
                        if (march_end) begin
                            bist_we <= 1'b0;
                            bist_re <= 1'b0;
                            phase <= 1'b0;
                            state <= S_FINISH;
                        end else begin
                            element <= next_element;
                            phase <= next_phase;
                            bist_addr <= next_addr;
                            bist_we <= next_write;
                            bist_re <= !next_write;
                            bist_data <= next_value;
                            bist_data_header <= {4{next_value}};
                        end
                    end

                    // two cycles for the last read to reach the fail bits
                    S_FINISH: begin
                        phase <= 1'b1;
                        if (phase) begin
                            active <= 1'b0;
                            active_header <= 4'd0;
                            done <= 1'b1;
                            state <= S_DONE;
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
