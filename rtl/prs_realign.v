// Realign: builds the step-1 pass bundle and the 64-byte window at its base.
module prs_realign (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    // grant (G)
    input  wire          grant_valid,
    input  wire          grant_first,
    input  wire          grant_entry,
    input  wire          grant_tblrd,
    input  wire [4:0]    grant_tblrd_index,
    input  wire [4:0]    grant_slot,
    input  wire [8:0]    grant_base,
    input  wire [8:0]    grant_length,
    input  wire          grant_complete,
    // first beats of new packets, from the ingress copies (G+2)
    input  wire [1023:0] first_data,
    input  wire [13:0]   first_bytes,
    input  wire [1:0]    first_eop,
    // context (G+1)
    input  wire [4:0]    ctx_state,
    input  wire [4:0]    ctx_layers,
    input  wire [3:0]    ctx_passes,
    input  wire [3:0]    ctx_flags,
    // header buffer macro outputs (G+2)
    input  wire [1023:0] line_data,
    // step-1 bundle (G+3)
    output reg           out_valid,
    output reg           out_tblrd,
    output reg  [4:0]    out_tblrd_index,
    output reg  [4:0]    out_slot,
    output reg           out_first,
    output reg  [8:0]    out_base,
    output reg  [4:0]    out_state,
    output reg  [4:0]    out_layers,
    output reg  [3:0]    out_passes,
    output reg  [3:0]    out_flags,
    output reg  [8:0]    out_length,
    output reg           out_complete,
    // window (G+4)
    output reg  [511:0]  out_window
);

    // GRANT STAGE (G+1)
    reg       grant_q;
    reg       tblrd_q;
    reg [4:0] tblrd_index_q;
    reg       first_q;
    reg       entry_q;
    reg [4:0] slot_q;
    reg [8:0] base_q;
    reg [8:0] length_q;
    reg       complete_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            tblrd_q <= 1'b0;
        end else begin
            grant_q <= grant_valid;
            tblrd_q <= grant_tblrd;
        end
    end

    always @(posedge clk) begin
        tblrd_index_q <= grant_tblrd_index;
        first_q <= grant_first;
        entry_q <= grant_entry;
        slot_q <= grant_slot;
        base_q <= grant_base;
        length_q <= grant_length;
        complete_q <= grant_complete;
    end

    // macro of each window half-line
    wire [1:0] half = base_q[6:5];
    wire [1:0] half_1 = half + 2'd1;
    wire [1:0] half_2 = half + 2'd2;
    wire [5:0] source_next = {half_2[1] ^ slot_q[0], half_2[0],
                              half_1[1] ^ slot_q[0], half_1[0],
                              half[1] ^ slot_q[0], half[0]};

    // CONTEXT STAGE (G+2)
    reg       pass_r;
    reg       tblrd_r;
    reg [4:0] tblrd_index_r;
    reg       first_r;
    reg       entry_r;
    reg [4:0] slot_r;
    reg [8:0] base_r;
    reg [4:0] state_r;
    reg [4:0] layers_r;
    reg [3:0] passes_r;
    reg [3:0] flags_r;
    reg [8:0] length_r;
    reg       complete_r;
    reg [5:0] source_r;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_r <= 1'b0;
            tblrd_r <= 1'b0;
        end else begin
            pass_r <= grant_q;
            tblrd_r <= tblrd_q;
        end
    end

    always @(posedge clk) begin
        tblrd_index_r <= tblrd_index_q;
        first_r <= first_q;
        entry_r <= entry_q;
        slot_r <= slot_q;
        base_r <= base_q;
        state_r <= first_q ? 5'd0 : ctx_state;
        layers_r <= first_q ? 5'd0 : ctx_layers;
        passes_r <= first_q ? 4'd0 : ctx_passes;
        flags_r <= first_q ? 4'd0 : ctx_flags;
        length_r <= length_q;
        complete_r <= complete_q;
        source_r <= source_next;
    end

    // ROTATOR STAGE 1 (G+2)
    // Only the half-line placement is done here, because this path starts at the
    // macro outputs.
    wire [511:0] first_beat = first_data[512*entry_r +: 512];
    wire [255:0] part_0 = first_r ? first_beat[255:0] : line_data[256*source_r[1:0] +: 256];
    wire [255:0] part_1 = first_r ? first_beat[511:256] : line_data[256*source_r[3:2] +: 256];
    wire [255:0] part_2 = line_data[256*source_r[5:4] +: 256];

    wire         stage_clk;
    reg  [767:0] stage;

    prs_clock_gate u_stage_gate (
        .clk_in      (clk),
        .enable      (pass_r),
        .scan_enable (scan_en),
        .clk_out     (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage <= {part_2, part_1, part_0};
    end

    // BUNDLE STAGE (G+3)
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_tblrd <= 1'b0;
        end else begin
            out_valid <= pass_r;
            out_tblrd <= tblrd_r;
        end
    end

    always @(posedge clk) begin
        out_tblrd_index <= tblrd_index_r;
        out_slot <= slot_r;
        out_first <= first_r;
        out_base <= base_r;
        out_state <= state_r;
        out_layers <= layers_r;
        out_passes <= passes_r;
        out_flags <= flags_r;
        out_length <= first_r ? {2'b00, first_bytes[7*entry_r +: 7]} : length_r;
        out_complete <= first_r ? first_eop[entry_r] : complete_r;
    end

    // ROTATOR STAGE 2 (G+3)
    wire [511:0] rotated = stage[{2'b00, out_base[4:0], 3'b000} +: 512];

    wire window_clk;

    prs_clock_gate u_window_gate (
        .clk_in      (clk),
        .enable      (out_valid),
        .scan_enable (scan_en),
        .clk_out     (window_clk)
    );

    always @(posedge window_clk) begin
        out_window <= rotated;
    end

endmodule
