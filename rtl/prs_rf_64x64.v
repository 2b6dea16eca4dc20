// Two-port 64x64 register file with its BIST mux and compare.
module prs_rf_64x64 (
    input  wire        clk,
    input  wire        scan_en,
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

    // MACRO CLOCK GATE
    // The macro draws its clock pins' energy on every edge, enabled or not,
    // so its clock runs only in the cycles of an access. Both pins stay on one
    // net, which the views' read-during-write model relies on.
    wire macro_clock;

    prs_clock_gate u_gate (.clk_in(clk), .enable(macro_wen | macro_ren), .scan_enable(scan_en), .clk_out(macro_clock));

    fakeregfile_64x64 u_macro (
        .wclk      (macro_clock),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wmask_in  (macro_wmask),
        .wdata_in  (macro_wdata),
        .rclk      (macro_clock),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata)
    );

    // COMPARE
    always @(posedge clk) begin
        bist_mismatch <= bist_check & (rdata != {64{bist_expect}});
    end

endmodule
