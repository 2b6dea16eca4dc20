// Single-port 64x256 macro with its BIST mux and compare.
module prs_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata,
    input  wire         bist_active,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    output reg          bist_mismatch
);

    // BIST MUX
    wire         macro_ce    = bist_active ? (bist_we | bist_re) : ce;
    wire         macro_we    = bist_active ? bist_we : we;
    wire [5:0]   macro_addr  = bist_active ? bist_addr : addr;
    wire [255:0] macro_wdata = bist_active ? {256{bist_data}} : wdata;

    // MACRO CLOCK GATE
    // The macro draws its clock pin's energy on every edge, enabled or not, so
    // its clock runs only in the cycles of an access.
    wire macro_clock;

    prs_clock_gate u_gate (.clk_in(clk), .enable(macro_ce), .scan_enable(scan_en), .clk_out(macro_clock));

    fakeram7_64x256 u_macro (
        .clk     (macro_clock),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // COMPARE
    always @(posedge clk) begin
        bist_mismatch <= bist_check & (rdata != {256{bist_expect}});
    end

endmodule
