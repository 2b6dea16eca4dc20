// Context store: parse state of each slot between passes.
module prs_context_store (
    input  wire        clk,
    input  wire        scan_en,
    // exit bundle
    input  wire        ex_valid,
    input  wire [2:0]  ex_reason,
    input  wire [4:0]  ex_slot,
    input  wire [4:0]  ex_state,
    input  wire [8:0]  ex_offset,
    input  wire [4:0]  ex_layers,
    input  wire [3:0]  ex_passes,
    input  wire [3:0]  ex_flags,
    // read at the grant, data one cycle later
    input  wire        rd_valid,
    input  wire [4:0]  rd_slot,
    output wire [4:0]  rd_state,
    output wire [4:0]  rd_layers,
    output wire [3:0]  rd_passes,
    output wire [3:0]  rd_flags,
    // BIST
    input  wire        bist_active,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_mismatch
);

    // WRITE AT A RE-ENTERING EXIT
    wire       write = ex_valid & (ex_reason == 3'd0);
    wire [3:0] passes_next = (ex_passes == 4'd15) ? 4'd15 : ex_passes + 4'd1;
    wire [63:0] word = {37'd0, ex_flags, passes_next, ex_layers, ex_offset, ex_state};

    wire [63:0] data;

    prs_rf_64x64 u_rf (
        .clk           (clk),
        .scan_en       (scan_en),
        .wen           (write),
        .waddr         ({1'b0, ex_slot}),
        .wmask         ({64{1'b1}}),
        .wdata         (word),
        .ren           (rd_valid),
        .raddr         ({1'b0, rd_slot}),
        .rdata         (data),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch)
    );

    assign rd_state = data[4:0];
    assign rd_layers = data[18:14];
    assign rd_passes = data[22:19];
    assign rd_flags = data[26:23];

    // the offset is also held as the window base in the arbiter
    wire [8:0]  unused_offset = data[13:5];
    wire [36:0] unused_upper = data[63:27];

endmodule
