// Result store writes at every exit, done queue and east output buffer.
module prs_result_assembly #(
    parameter STEPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // exit bundle
    input  wire                 ex_valid,
    input  wire [4:0]           ex_slot,
    input  wire                 ex_first,
    input  wire [4:0]           ex_layers,
    input  wire [3:0]           ex_passes,
    input  wire [3:0]           ex_flags,
    input  wire [2:0]           ex_reason,
    input  wire [STEPS-1:0]     ex_rec_valid,
    input  wire [15*STEPS-1:0]  ex_rec_data,
    input  wire [4*STEPS-1:0]   ex_rec_index,

    // tag lookup
    output wire [4:0]           tag_slot,
    input  wire [15:0]          tag_data,

    // east port, res_valid before the reset force
    output wire                 res_valid,
    input  wire                 res_ready,
    output wire [255:0]         res_data,
    output wire [15:0]          res_tag,

    // result taken, with its end reason
    output wire                 taken,
    output wire [2:0]           taken_reason,

    // slot release
    output wire                 release_valid,
    output wire [4:0]           release_slot,
    output wire                 idle,

    // BIST
    input  wire                 bist_active,
    input  wire                 bist_we,
    input  wire                 bist_re,
    input  wire [5:0]           bist_addr,
    input  wire                 bist_data,
    input  wire                 bist_check,
    input  wire                 bist_expect,
    output wire [3:0]           bist_mismatch
);

    // ------------------------------------------------------------------
    // EXIT WRITE
    // ------------------------------------------------------------------

    // A first pass writes the whole word, so record positions it did not
    // fill are cleared. A later pass writes its own records and the flags.
    reg [255:0] write_data;
    reg [255:0] write_mask;

    integer i;
    integer k;
    always @* begin
        write_data = 256'd0;
        write_mask = {256{ex_first}};
        for (i = 0; i < 16; i = i + 1) begin
            for (k = 0; k < STEPS; k = k + 1) begin
                if (ex_rec_valid[k] && (ex_rec_index[4*k +: 4] == i[3:0])) begin
                    write_data[15*i +: 15] = write_data[15*i +: 15] | ex_rec_data[15*k +: 15];
                    write_mask[15*i +: 15] = {15{1'b1}};
                end
            end
        end
        write_data[255:240] = {ex_reason, ex_layers, ex_passes, ex_flags};
        write_mask[255:240] = {16{1'b1}};
    end

    // ------------------------------------------------------------------
    // DONE QUEUE
    // ------------------------------------------------------------------

    // Every slot is queued at most once, so 32 entries never overflow.
    reg  [4:0] queue_slot [0:31];
    reg  [4:0] queue_head;
    reg  [4:0] queue_tail;
    reg  [5:0] queue_count;

    reg        head_valid;
    reg        skid_valid;
    reg        third_valid;
    reg        read_pending;

    wire       push = ex_valid & (ex_reason != 3'd0);

    // A read is issued only if its data will find room even when nothing is
    // taken meanwhile, which keeps res_ready off the read path. The third place
    // of the output buffer lets a read go out while the head waits and another
    // read is in flight, so one result leaves every cycle.
    wire       read_issue = (queue_count != 6'd0) & ~third_valid & ~(skid_valid & read_pending);
    wire [4:0] read_slot_next = queue_slot[queue_head];

    always @(posedge clk) begin
        if (push) begin
            queue_slot[queue_tail] <= ex_slot;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 5'd0;
            queue_tail  <= 5'd0;
            queue_count <= 6'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 5'd1;
            end
            if (read_issue) begin
                queue_head <= queue_head + 5'd1;
            end
            queue_count <= queue_count + {5'd0, push} - {5'd0, read_issue};
        end
    end

    // ------------------------------------------------------------------
    // RESULT STORE
    // ------------------------------------------------------------------

    wire [255:0] read_data;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_store
            prs_rf_64x64 u_store (
                .clk           (clk),
                .scan_en       (scan_en),
                .wen           (ex_valid),
                .waddr         ({1'b0, ex_slot}),
                .wmask         (write_mask[64*j +: 64]),
                .wdata         (write_data[64*j +: 64]),
                .ren           (read_issue),
                .raddr         ({1'b0, read_slot_next}),
                .rdata         (read_data[64*j +: 64]),
                .bist_active   (bist_active),
                .bist_we       (bist_we),
                .bist_re       (bist_re),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data),
                .bist_check    (bist_check),
                .bist_expect   (bist_expect),
                .bist_mismatch (bist_mismatch[j])
            );
        end
    endgenerate

    reg [4:0] read_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_slot <= read_slot_next;
        end
    end

    assign tag_slot = read_slot;

    // ------------------------------------------------------------------
    // OUTPUT BUFFER
    // ------------------------------------------------------------------

    // Head drives the port. Skid and third hold results that arrive while the
    // head is still waiting, in order, and move up as the head is taken. Data
    // never arrives while all three are full.
    reg  [255:0] head_data;
    reg  [15:0]  head_tag;
    reg  [4:0]   head_slot;
    reg  [2:0]   head_reason;                   // copy of res_data[255:253] for EVENTS
    reg  [255:0] skid_data;
    reg  [15:0]  skid_tag;
    reg  [4:0]   skid_slot;
    reg  [255:0] third_data;
    reg  [15:0]  third_tag;
    reg  [4:0]   third_slot;

    wire take       = head_valid & res_ready;
    wire head_load  = (read_pending & (~head_valid | take)) | (take & skid_valid);
    wire skid_load  = take ? (skid_valid & (third_valid | read_pending)) : (head_valid & ~skid_valid & read_pending);
    wire third_load = ~take & skid_valid & read_pending;

    wire clock_head;
    wire clock_skid;
    wire clock_third;

    prs_clock_gate u_gate_head (.clk_in(clk), .enable(head_load), .scan_enable(scan_en), .clk_out(clock_head));
    prs_clock_gate u_gate_skid (.clk_in(clk), .enable(skid_load), .scan_enable(scan_en), .clk_out(clock_skid));
    prs_clock_gate u_gate_third (.clk_in(clk), .enable(third_load), .scan_enable(scan_en), .clk_out(clock_third));

    always @(posedge clock_head) begin
        if (skid_valid) begin
            head_data   <= skid_data;
            head_reason <= skid_data[255:253];
            head_tag    <= skid_tag;
            head_slot   <= skid_slot;
        end else begin
            head_data   <= read_data;
            head_reason <= read_data[255:253];
            head_tag    <= tag_data;
            head_slot   <= read_slot;
        end
    end

    always @(posedge clock_skid) begin
        if (third_valid) begin
            skid_data <= third_data;
            skid_tag  <= third_tag;
            skid_slot <= third_slot;
        end else begin
            skid_data <= read_data;
            skid_tag  <= tag_data;
            skid_slot <= read_slot;
        end
    end

    always @(posedge clock_third) begin
        third_data <= read_data;
        third_tag  <= tag_data;
        third_slot <= read_slot;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            skid_valid  <= 1'b0;
            third_valid <= 1'b0;
        end else begin
            head_valid  <= take ? (skid_valid | read_pending) : (head_valid | read_pending);
            skid_valid  <= take ? (third_valid | (skid_valid & read_pending)) : (skid_valid | (head_valid & read_pending));
            third_valid <= ~take & (third_valid | (skid_valid & read_pending));
        end
    end

    // The port pins carry no other load, so the head registers can sit by the
    // east edge.
    assign res_valid = head_valid;
    assign res_data  = head_data;
    assign res_tag   = head_tag;

    assign taken        = take;
    assign taken_reason = head_reason;

    // ------------------------------------------------------------------
    // SLOT RELEASE
    // ------------------------------------------------------------------

    reg       released;
    reg [4:0] released_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            released_slot <= head_slot;
        end
    end

    assign release_valid = released;
    assign release_slot  = released_slot;

    assign idle = (queue_count == 6'd0) & ~read_pending & ~head_valid & ~skid_valid & ~third_valid;

endmodule
