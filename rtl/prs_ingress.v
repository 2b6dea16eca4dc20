// Ingress beat capture, packet framing and per-slot packet state.
module prs_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // west port
    input  wire         in_valid,
    output wire         ready,             // in_ready before the reset force
    input  wire [511:0] in_data,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [6:0]   in_bytes,
    input  wire [15:0]  in_tag,
    // core control
    input  wire         stop,
    input  wire         bist_drain,
    input  wire         bist_active,
    // arbiter
    input  wire         new_ok_idle,       // a new packet may start next cycle
    input  wire         new_ok_claim,      // same, when this cycle claims a slot
    input  wire [4:0]   claim_slot,
    input  wire         claim_entry,
    output wire         claim,
    // header buffer
    input  wire [1:0]   bank_room,
    input  wire [3:0]   done_valid,
    input  wire [19:0]  done_slot,
    input  wire [11:0]  done_half,
    output reg          beat_valid,
    output reg          beat_first,
    output reg  [2:0]   beat_line,         // 4 = past the fourth beat
    output reg  [4:0]   beat_slot,
    output reg  [511:0] beat_data,
    // first-beat entries, entry e in slice e
    output wire [1023:0] first_data,
    output wire [13:0]  first_bytes,
    output wire [1:0]   first_eop,
    // slot state
    output wire [287:0] slot_length,
    output wire [31:0]  slot_complete,
    output wire [255:0] slot_written,
    output wire [31:0]  slot_drained,      // complete, and every needed half-line written
    // tag lookup
    input  wire [4:0]   tag_slot,
    output wire [15:0]  tag_data
);

    integer s;
    integer m;
    integer t;
    integer h;

    // BEAT ACCEPT
    reg       ready_q;
    reg       in_packet;
    reg [4:0] open_slot;
    reg [2:0] next_line;

    assign ready = ready_q;

    wire accept = in_valid & ready_q;
    assign claim = accept & ~in_packet & in_sop;
    wire continued = accept & in_packet;

    wire [6:0] last_bytes = (in_bytes == 7'd0 || in_bytes > 7'd64) ? 7'd64 : in_bytes;

    wire       packet_next = claim ? ~in_eop : (continued & in_eop) ? 1'b0 : in_packet;
    wire [4:0] slot_next = claim ? claim_slot : open_slot;
    wire [2:0] line_next = claim ? 3'd1 : (continued & ~next_line[2]) ? next_line + 3'd1 : next_line;

    // in_ready for the next cycle
    // The port's inputs arrive late, so the outcome of each kind of beat is made
    // from registers first, the core reset included, and in_valid, in_sop and
    // in_eop only select one. A beat without in_sop outside a packet is dropped.
    // A BIST drain lets the open packet's beats in despite STOP. The arbiter
    // refuses the next packet.
    wire       admit = rst_n & ~(stop & ~bist_drain) & ~bist_active;
    wire [2:0] line_more = next_line[2] ? next_line : next_line + 3'd1;
    wire       room_kept = next_line[2] | bank_room[next_line[0] ^ open_slot[0]];
    wire       room_more = line_more[2] | bank_room[line_more[0] ^ open_slot[0]];
    wire       room_claim = bank_room[~claim_slot[0]];

    wire ready_last = admit & (in_packet ? new_ok_idle : new_ok_claim);
    wire ready_open = admit & (in_packet ? room_more : room_claim);

    // Both values are kept as nets, so that synthesis does not fold the port's
    // inputs back into the logic behind them.
    (* keep *) wire ready_kept = admit & (in_packet ? room_kept : new_ok_idle);

    // by {in_sop, in_eop}, for a beat offered while in_ready is high
    wire [3:0] ready_taken = {ready_last, ready_open,
                              in_packet ? ready_last : ready_kept,
                              in_packet ? ready_open : ready_kept};
    (* keep *) wire [3:0] ready_offered = ready_q ? ready_taken : {4{ready_kept}};

    always @(posedge clk) begin
        ready_q <= in_valid ? ready_offered[{in_sop, in_eop}] : ready_kept;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            open_slot <= 5'd0;
            next_line <= 3'd0;
            beat_valid <= 1'b0;
        end else begin
            in_packet <= packet_next;
            open_slot <= slot_next;
            next_line <= line_next;
            beat_valid <= claim | continued;
        end
    end

    // BEAT REGISTER
    wire beat_clk;
    reg  [6:0]  beat_bytes;
    reg         beat_eop;
    reg  [15:0] beat_tag;
    reg         beat_entry;

    prs_clock_gate u_beat_gate (
        .clk_in      (clk),
        .enable      (accept),
        .scan_enable (scan_en),
        .clk_out     (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_first <= claim;
        beat_line <= claim ? 3'd0 : next_line;
        beat_slot <= slot_next;
        beat_bytes <= in_eop ? last_bytes : 7'd64;
        beat_eop <= in_eop;
        beat_tag <= in_tag;
        beat_entry <= claim_entry;
        beat_data <= in_data;
    end

    // FIRST BEATS
    // Every first beat is copied into the entry the arbiter named at acceptance,
    // whether its first pass was granted then or is held. The realign and the
    // line 0 write read the copy.
    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_first
            wire [0:0] position = g;
            wire       entry_clk;
            reg [511:0] data;
            reg [6:0]   bytes;
            reg         eop;

            prs_clock_gate u_gate (
                .clk_in      (clk),
                .enable      (beat_valid & beat_first & (beat_entry == position)),
                .scan_enable (scan_en),
                .clk_out     (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= beat_data;
                bytes <= beat_bytes;
                eop <= beat_eop;
            end

            assign first_data[512*g +: 512] = data;
            assign first_bytes[7*g +: 7] = bytes;
            assign first_eop[g] = eop;
        end
    endgenerate

    // SLOT STATE
    reg [15:0] tag [0:31];
    reg [8:0]  length [0:31];
    reg [31:0] complete;
    reg [7:0]  written [0:31];

    wire [8:0] beat_length = {2'b00, beat_bytes};
    wire       beat_open = beat_valid & beat_first;
    wire       beat_more = beat_valid & ~beat_first;

    // half-lines written into the macros this cycle
    reg [7:0] written_set [0:31];

    always @(*) begin
        for (s = 0; s < 32; s = s + 1) begin
            written_set[s] = 8'd0;
        end
        for (m = 0; m < 4; m = m + 1) begin
            if (done_valid[m]) begin
                written_set[done_slot[5*m +: 5]][done_half[3*m +: 3]] = 1'b1;
            end
        end
    end

    reg [8:0]  length_next [0:31];
    reg [31:0] complete_next;
    reg [7:0]  written_next [0:31];
    reg [31:0] drained_next;
    reg [31:0] drained;

    always @(*) begin
        for (t = 0; t < 32; t = t + 1) begin
            length_next[t] = length[t];
            complete_next[t] = complete[t];
            written_next[t] = written[t] | written_set[t];
            if (beat_open && beat_slot == t[4:0]) begin
                length_next[t] = beat_length;
                complete_next[t] = beat_eop;
                written_next[t] = written_set[t];
            end else begin
                if (beat_more && beat_slot == t[4:0] && !beat_line[2]) begin
                    length_next[t] = length[t] + beat_length;
                end
                if (beat_more && beat_slot == t[4:0] && beat_eop) begin
                    complete_next[t] = 1'b1;
                end
            end

            // A slot's drained bit is decided a cycle ahead, so the arbiter's free
            // list reads a flop instead of the length compares.
            drained_next[t] = complete_next[t];
            for (h = 0; h < 8; h = h + 1) begin
                if (length_next[t] > 32 * h && !written_next[t][h]) begin
                    drained_next[t] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (s = 0; s < 32; s = s + 1) begin
                length[s] <= 9'd0;
                written[s] <= 8'd0;
            end
            complete <= {32{1'b1}};
            drained <= {32{1'b1}};
        end else begin
            for (s = 0; s < 32; s = s + 1) begin
                length[s] <= length_next[s];
                written[s] <= written_next[s];
            end
            complete <= complete_next;
            drained <= drained_next;
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 32; s = s + 1) begin
            if (beat_open && beat_slot == s[4:0]) begin
                tag[s] <= beat_tag;
            end
        end
    end

    assign tag_data = tag[tag_slot];

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_slot
            assign slot_length[9*g +: 9] = length[g];
            assign slot_written[8*g +: 8] = written[g];
        end
    endgenerate

    assign slot_complete = complete;
    assign slot_drained = drained;

endmodule
