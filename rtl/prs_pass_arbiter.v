// Pass arbiter: slot allocation, re-entry grants and ingress admission.
module prs_pass_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    // core control
    input  wire         stop,
    input  wire         bist_drain,
    input  wire         bist_active,
    // slot state from the ingress
    input  wire [287:0] slot_length,
    input  wire [31:0]  slot_complete,
    input  wire [255:0] slot_written,
    input  wire [31:0]  slot_drained,
    // new packets
    input  wire         claim,
    output wire [4:0]   claim_slot,
    output wire         claim_entry,
    output wire         new_ok_idle,
    output wire         new_ok_claim,
    // exit bundle
    input  wire         ex_valid,
    input  wire [2:0]   ex_reason,
    input  wire [4:0]   ex_slot,
    input  wire [8:0]   ex_offset,
    // result taken
    input  wire         release_valid,
    input  wire [4:0]   release_slot,
    // state-table read from APB
    input  wire         st_rd_req,
    input  wire [4:0]   st_rd_index,
    // grant
    output wire         grant_valid,
    output wire         grant_first,
    output wire         grant_held,
    output wire         grant_entry,
    output wire         reentry,
    output wire [4:0]   reentry_slot,      // grant_slot when reentry is set
    output wire [4:0]   grant_slot,
    output wire [8:0]   grant_base,
    output wire [8:0]   grant_length,
    output wire         grant_complete,
    output wire         grant_tblrd,
    output wire [4:0]   grant_tblrd_index,
    output wire         core_idle
);

    integer i;

    reg [31:0] busy;
    reg [31:0] pending;
    reg [31:0] eligible;
    reg [8:0]  base [0:31];
    reg [4:0]  last_grant;
    reg        release_q;
    reg [4:0]  release_slot_q;
    reg        rd_req_q;
    reg        bubble;
    reg [1:0]  held_valid;
    reg [4:0]  held_slot [0:1];
    reg        write_entry;
    reg        read_entry;

    // WINDOW COVERAGE
    // A half-line counts as present once it is in its macro, or when it lies past
    // the end of a complete packet. Queued half-lines do not count, so a window
    // read never needs forwarding from the write queues.
    wire [31:0] exit_hit;
    wire [31:0] ready_next;
    wire [8:0]  base_next [0:31];

    assign exit_hit = (ex_valid && ex_reason == 3'd0) ? (32'd1 << ex_slot) : 32'd0;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_slot
            wire [8:0]  length = slot_length[9*g +: 9];
            wire        complete = slot_complete[g];
            wire [7:0]  needed;
            wire [7:0]  present;
            wire [17:0] present_ext;
            wire [2:0]  present_at;

            genvar j;
            for (j = 0; j < 8; j = j + 1) begin : g_half
                assign needed[j] = length > 32 * j;
            end

            assign present = slot_written[8*g +: 8] | ({8{complete}} & ~needed);

            assign base_next[g] = exit_hit[g] ? ex_offset : base[g];
            assign present_ext = {{10{complete}}, present};
            assign present_at = present_ext[{1'b0, base_next[g][8:5]} +: 3];
            assign ready_next[g] = present_at[0] & present_at[1] & (base_next[g][4:0] == 5'd0 | present_at[2]);
        end
    endgenerate

    // FREE SLOTS
    wire [31:0] release_hot = release_q ? (32'd1 << release_slot_q) : 32'd0;
    wire [31:0] free = ~busy & slot_drained;
    wire [31:0] claim_hot = free & ~(free - 32'd1);
    wire [31:0] free_after = ~(busy & ~release_hot) & slot_drained;

    reg [4:0] lowest_free;

    always @(*) begin
        lowest_free = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (free[i]) begin
                lowest_free = i[4:0];
            end
        end
    end

    assign claim_slot = lowest_free;
    assign core_idle = &free;

    // RE-ENTRY GRANT
    wire [31:0] upper = ~((32'd2 << last_grant) - 32'd1);
    wire [31:0] eligible_upper = eligible & upper;
    wire [31:0] candidates = (|eligible_upper) ? eligible_upper : eligible;

    reg [4:0] pick;

    always @(*) begin
        pick = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (candidates[i]) begin
                pick = i[4:0];
            end
        end
    end

    // A BIST drain overrides STOP, so the packets in flight finish before the
    // March, while new packets stay refused.
    wire halted = stop & ~bist_drain;

    assign reentry = (|eligible) & ~halted & ~bist_active & ~bubble;

    // FIRST PASSES
    // A new packet that loses its acceptance cycle to a re-entry, a read bubble
    // or STOP is held and granted in the next cycle without a re-entry, ahead of
    // any new packet. Every new packet takes the next entry in turn, granted at
    // once or not, so the oldest held one is at read_entry.
    wire held = held_valid[read_entry];
    wire open_grant = ~(|eligible) & ~halted & ~bist_active & ~bubble;
    wire direct_ok = open_grant & ~held;
    wire direct = claim & direct_ok;

    assign grant_held = held & open_grant;
    assign grant_valid = reentry | grant_held | direct;
    assign grant_first = ~reentry;
    assign reentry_slot = pick;
    assign grant_slot = reentry ? pick : held ? held_slot[read_entry] : lowest_free;
    assign grant_entry = read_entry;
    assign claim_entry = write_entry;
    assign grant_base = reentry ? base[pick] : 9'd0;
    assign grant_length = slot_length[9*pick +: 9];
    assign grant_complete = slot_complete[pick];
    assign grant_tblrd = bubble;
    assign grant_tblrd_index = st_rd_index;

    // ADMISSION FOR NEXT CYCLE
    // An entry is written one cycle after acceptance and read up to two cycles
    // after its grant, so the next entry must have had its grant by the end of
    // this cycle.
    wire [31:0] grant_hot = reentry ? (32'd1 << pick) : 32'd0;
    wire [31:0] pending_next = (pending & ~grant_hot) | exit_hit;
    wire [31:0] eligible_next = pending_next & ready_next;
    wire        bubble_next = st_rd_req & ~rd_req_q;
    wire        admit = ~stop & ~bist_drain & ~bist_active;

    wire room_idle = ~(&held_valid) | grant_held;
    wire room_claim = ~(|held_valid) | (~(&held_valid) & grant_held);

    assign new_ok_idle = admit & (|free_after) & room_idle;
    assign new_ok_claim = admit & (|(free_after & ~claim_hot)) & room_claim;

    // STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 32'd0;
            pending <= 32'd0;
            eligible <= 32'd0;
            last_grant <= 5'd0;
            release_q <= 1'b0;
            release_slot_q <= 5'd0;
            rd_req_q <= 1'b0;
            bubble <= 1'b0;
            held_valid <= 2'b00;
            write_entry <= 1'b0;
            read_entry <= 1'b0;
        end else begin
            busy <= (busy & ~release_hot) | (claim ? claim_hot : 32'd0);
            pending <= pending_next;
            eligible <= eligible_next;
            if (reentry) begin
                last_grant <= pick;
            end
            release_q <= release_valid;
            release_slot_q <= release_slot;
            rd_req_q <= st_rd_req;
            bubble <= bubble_next;
            for (i = 0; i < 2; i = i + 1) begin
                if (claim && !direct_ok && write_entry == i[0]) begin
                    held_valid[i] <= 1'b1;
                end else if (grant_held && read_entry == i[0]) begin
                    held_valid[i] <= 1'b0;
                end
            end
            if (claim) begin
                write_entry <= ~write_entry;
            end
            if (direct || grant_held) begin
                read_entry <= ~read_entry;
            end
        end
    end

    // A free entry at write_entry follows the lowest free slot until a packet
    // takes it, which keeps the late claim off these enables.
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (write_entry == i[0] && !held_valid[i]) begin
                held_slot[i] <= lowest_free;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            base[i] <= base_next[i];
        end
    end

endmodule
