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

    // test mode hands the reset to the tester
    assign rst_out_n = bypass ? rst_in_n : stable;

endmodule
