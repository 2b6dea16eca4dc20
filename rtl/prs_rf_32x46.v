// Two-port 32x46 register file with its BIST mux and compare.
module prs_rf_32x46 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [45:0] wmask,
    input  wire [45:0] wdata,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata,
    input  wire        bist_active,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output reg         bist_mismatch
);

    reg upper_read;                                 // last BIST read was above word 31

    // BIST MUX
    // The March runs over 64 words, so operations on the upper half are dropped here.
    wire        bist_lower  = ~bist_addr[5];
    wire        macro_wen   = bist_active ? (bist_we & bist_lower) : wen;
    wire [4:0]  macro_waddr = bist_active ? bist_addr[4:0] : waddr;
    wire [45:0] macro_wmask = bist_active ? {46{1'b1}} : wmask;
    wire [45:0] macro_wdata = bist_active ? {46{bist_data}} : wdata;
    wire        macro_ren   = bist_active ? (bist_re & bist_lower) : ren;
    wire [4:0]  macro_raddr = bist_active ? bist_addr[4:0] : raddr;

    // MACRO CLOCK GATE
    // The macro draws its clock pins' energy on every edge, enabled or not,
    // so its clock runs only in the cycles of an access. Both pins stay on one
    // net, which the views' read-during-write model relies on.
    wire macro_clock;

    prs_clock_gate u_gate (.clk_in(clk), .enable(macro_wen | macro_ren), .scan_enable(scan_en), .clk_out(macro_clock));

    fakeregfile_32x46 u_macro (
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
    // The check comes one cycle after its read, when bist_addr has already moved on, so
    // the skip decision is taken from the address of the read itself.
    always @(posedge clk) begin
        if (bist_re)
            upper_read <= bist_addr[5];
    end

    always @(posedge clk) begin
        bist_mismatch <= bist_check & ~upper_read & (rdata != {46{bist_expect}});
    end

endmodule
