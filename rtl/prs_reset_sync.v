// Reset synchronizer: asynchronous assert, release after two clock edges.
module prs_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire bypass,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // TEST BYPASS
    // Test mode hands the reset to the tester. The bypass is built of kit
    // gates, so that test mode held at 0 stops the reset input at the AND
    // gate for timing. Synthesis merged a plain mux into a complex gate, which
    // left the pin's way into every core flop timed in functional mode.
    wire bypass_n;
    wire tester_reset_n;
    wire held_reset_n;

    INVx1_ASAP7_75t_L u_bypass_invert (.A(bypass), .Y(bypass_n));
    AND2x2_ASAP7_75t_L u_bypass_tester (.A(bypass), .B(rst_in_n), .Y(tester_reset_n));
    AND2x2_ASAP7_75t_L u_bypass_held (.A(bypass_n), .B(stable), .Y(held_reset_n));
    OR2x2_ASAP7_75t_L u_bypass_select (.A(tester_reset_n), .B(held_reset_n), .Y(rst_out_n));

endmodule
