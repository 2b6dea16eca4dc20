module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];
    reg         fault;
    wire        stuck = fault && addr_in == 6'd5;

    // +fault_fakeram7_64x256 holds bit 0 of word 5 at 1 in every instance
    initial fault = $test$plusargs("fault_fakeram7_64x256");

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        else if (ce_in)
            rd_out <= memory[addr_in] | {255'd0, stuck};
    end

endmodule
