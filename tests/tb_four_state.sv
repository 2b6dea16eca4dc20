// Four-state check: no control output is unknown once the resets have acted.
`timescale 1ns/1ps
module tb_four_state;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         tck = 1'b0;
    logic         rst_n = 1'bx;
    logic         presetn = 1'bx;
    logic         trst_n = 1'bx;
    logic         skip_core_reset;
    logic         clock_run = 1'b1;
    integer       reset_edges = -1;

    wire          in_ready;
    wire          res_valid;
    wire [255:0]  res_data;
    wire [15:0]   res_tag;
    wire [31:0]   prdata;
    wire          pready;
    wire          pslverr;
    wire          tdo;
    wire [15:0]   scan_out;

    // CLOCKS
    always #0.4715 clk = clock_run ? ~clk : 1'b0;
    always #2.5 pclk = ~pclk;

    // tck stays idle: the TAP must come out of trst_n alone
    tirano_prs dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   (512'd0),
        .in_sop    (1'b0),
        .in_eop    (1'b0),
        .in_bytes  (7'd0),
        .in_tag    (16'd0),
        .res_valid (res_valid),
        .res_ready (1'b1),
        .res_data  (res_data),
        .res_tag   (res_tag),
        .pclk      (pclk),
        .presetn   (presetn),
        .paddr     (12'd0),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .tck       (tck),
        .trst_n    (trst_n),
        .tms       (1'b1),
        .tdi       (1'b0),
        .tdo       (tdo),
        .scan_en   (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    // RESET SEQUENCE
    integer unknown = 0;

    initial begin
        skip_core_reset = $test$plusargs("skip_core_reset");
        void'($value$plusargs("reset_edges=%d", reset_edges));
        if (reset_edges >= 0) begin
            clock_run = 1'b0;
        end
        #1;
        trst_n = 1'b0;
        presetn = 1'b0;
        if (!skip_core_reset) begin
            rst_n = 1'b0;
        end
        #40;

        // CLOCK IN RESET
        // +reset_edges=N gives clk exactly N rising edges while rst_n is low
        // and releases rst_n with clk stopped. The outputs are sampled before
        // clk starts again.
        if (reset_edges >= 0) begin
            repeat (reset_edges) begin
                clock_run = 1'b1;
                @(posedge clk);
                @(negedge clk);
                clock_run = 1'b0;
            end
            #5;
            rst_n = 1'b1;
            #1;
            if ($isunknown({in_ready, res_valid})) begin
                unknown = unknown + 1;
                $display("unknown core output after %0d edges in reset: in_ready=%b res_valid=%b",
                         reset_edges, in_ready, res_valid);
            end
            clock_run = 1'b1;
        end

        trst_n = 1'b1;
        presetn = 1'b1;
        if (!skip_core_reset) begin
            rst_n = 1'b1;
        end
        #60;

        // CHECK
        repeat (50) begin
            @(negedge clk);
            if ($isunknown({in_ready, res_valid})) begin
                unknown = unknown + 1;
                $display("unknown core output: in_ready=%b res_valid=%b at %t", in_ready, res_valid, $realtime);
            end
            if ($isunknown({pready, pslverr, tdo})) begin
                unknown = unknown + 1;
                $display("unknown APB or TAP output: pready=%b pslverr=%b tdo=%b at %t", pready, pslverr, tdo, $realtime);
            end
        end

        if (unknown == 0) begin
            $display("four-state: 1 passed, 0 failed");
        end else begin
            $error("four-state: %0d unknown samples", unknown);
            $display("four-state: 0 passed, 1 failed");
        end
        $finish;
    end

endmodule
