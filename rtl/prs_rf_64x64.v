// Two-port 64x64 register file with its BIST mux and compare.
module prs_rf_64x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wmask,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        bist_active,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output reg         bist_mismatch
);

    // BIST MUX
    wire        macro_wen   = bist_active ? bist_we : wen;
    wire [5:0]  macro_waddr = bist_active ? bist_addr : waddr;
    wire [63:0] macro_wmask = bist_active ? {64{1'b1}} : wmask;
    wire [63:0] macro_wdata = bist_active ? {64{bist_data}} : wdata;
    wire        macro_ren   = bist_active ? bist_re : ren;
    wire [5:0]  macro_raddr = bist_active ? bist_addr : raddr;

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wmask_in  (macro_wmask),
        .wdata_in  (macro_wdata),
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata)
    );

    // COMPARE
    always @(posedge clk) begin
        bist_mismatch <= bist_check & (rdata != {64{bist_expect}});
    end

endmodule
