module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wmask_in,
    input  wire [63:0] wdata_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:63];
    reg        fault;
    wire [63:0] stored = memory[raddr_in] | {{63{1'b0}}, fault && raddr_in == 6'd5};

    // +fault_fakeregfile_64x64 holds bit 0 of word 5 at 1 in every instance
    initial fault = $test$plusargs("fault_fakeregfile_64x64");

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // READ PORT
    // A read of the word written on the same edge returns the old word inverted, so a
    // missing bypass shows up in every simulator. wclk and rclk are one net in every
    // wrapper, so a high wclk here means the write is on this edge.
    always @(posedge rclk) begin
        if (ren_in && wen_in && wclk && waddr_in == raddr_in)
            rdata_out <= ~stored;
        else if (ren_in)
            rdata_out <= stored;
    end

endmodule
