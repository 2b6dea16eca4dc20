// Header buffer: four line macros with their own write queues and window reads.
module prs_header_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    // window read, grant cycle
    input  wire          rd_valid,
    input  wire [4:0]    rd_slot,
    input  wire [8:0]    rd_base,
    input  wire [8:0]    rd_length,
    // line 0 write of a first pass, grant cycle
    input  wire          first_valid,
    input  wire          first_held,
    input  wire          first_entry,
    input  wire [4:0]    first_slot,
    input  wire [1023:0] first_data,
    // beat from the ingress, one cycle after it was taken
    input  wire          beat_valid,
    input  wire          beat_first,
    input  wire [2:0]    beat_line,
    input  wire [4:0]    beat_slot,
    input  wire [511:0]  beat_data,
    output wire [1:0]    bank_room,
    // half-lines written this cycle
    output wire [3:0]    done_valid,
    output wire [19:0]   done_slot,
    output wire [11:0]   done_half,
    // macro outputs, macro m in bits 256m+255:256m
    output wire [1023:0] line_data,
    // BIST, with select and data copied per macro
    input  wire [3:0]    bist_active,
    input  wire          bist_we,
    input  wire          bist_re,
    input  wire [5:0]    bist_addr,
    input  wire [3:0]    bist_data,
    input  wire          bist_check,
    input  wire          bist_expect,
    output wire [3:0]    bist_mismatch
);

    localparam DEPTH = 4;                 // entries per queue, pointers wrap at two bits

    integer p;

    // READ DECODE
    // The window at base b needs half-lines b/32 to b/32+2 (two when b is a
    // multiple of 32). Half-line j is line j/2, byte half j%2, so its macro is
    // {bank (j/2 + slot) % 2, j%2} at address {slot, j/4}.
    reg [3:0] read_next;
    reg [5:0] read_addr_next [0:3];

    always @(*) begin : read_decode
        reg [4:0] half;
        reg       wanted;
        reg [1:0] macro;
        read_next = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            read_addr_next[p] = 6'd0;
        end
        for (p = 0; p < 3; p = p + 1) begin
            half = {1'b0, rd_base[8:5]} + p[4:0];
            wanted = rd_valid & (p < 2 || rd_base[4:0] != 5'd0) & ({1'b0, rd_length} > {half, 5'd0});
            macro = {half[1] ^ rd_slot[0], half[0]};
            if (wanted) begin
                read_next[macro] = 1'b1;
                read_addr_next[macro] = {rd_slot, half[2]};
            end
        end
    end

    reg [3:0] read_q;
    reg [5:0] read_addr_q [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 4'd0;
        end else begin
            read_q <= read_next;
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            read_addr_q[p] <= read_addr_next[p];
        end
    end

    // LINE 0 WRITE
    // Line 0 goes in the cycle after the first pass is granted, into both macros
    // of its bank. That grant was not a re-entry, so no window read competes. A
    // first pass granted at acceptance takes the data from the beat register, a
    // held one from the first-beat copy. The selects are registered per macro
    // below, so that each macro's copy drives only its own write data.
    reg [4:0] zero_slot_q;

    always @(posedge clk) begin
        zero_slot_q <= first_slot;
    end

    wire [5:0] zero_addr = {zero_slot_q, 1'b0};

    // BEAT TARGET
    wire       beat_store = beat_valid & ~beat_first & ~beat_line[2];
    wire       beat_bank = beat_line[0] ^ beat_slot[0];
    wire [5:0] beat_addr = {beat_slot, beat_line[1]};

    // MACROS AND QUEUES
    wire [2:0] count_next [0:3];

    genvar m;
    genvar e;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            reg  [2:0]   count;
            reg  [1:0]   head;
            reg  [1:0]   tail;
            wire [5:0]   entry_addr [0:DEPTH-1];
            wire [255:0] entry_data [0:DEPTH-1];
            wire [1:0]   index = m;
            wire [255:0] beat_half = beat_data[256*(m % 2) +: 256];

            // line 0 selects of this macro
            reg zero;                             // line 0 is written here
            reg zero_held;                        // from the first-beat copy
            reg zero_entry;

            always @(posedge clk) begin
                if (!rst_n) begin
                    zero <= 1'b0;
                    zero_held <= 1'b0;
                end else begin
                    zero <= first_valid & (first_slot[0] == index[1]);
                    zero_held <= first_valid & first_held & (first_slot[0] == index[1]);
                end
            end

            always @(posedge clk) begin
                zero_entry <= first_entry;
            end

            wire [511:0] zero_beat = first_data[512*zero_entry +: 512];
            wire [255:0] first_half = zero_beat[256*(m % 2) +: 256];

            // schedule: window read, else line 0, else oldest queued, else the beat itself
            wire here = beat_store & (beat_bank == index[1]);
            wire write_beat = ~read_q[m] & ~zero & here & (count == 3'd0);
            wire pop = ~read_q[m] & ~zero & (count != 3'd0);
            wire push = here & ~write_beat;

            wire         ce = read_q[m] | zero | write_beat | pop;
            wire         we = zero | write_beat | pop;
            wire [5:0]   addr = read_q[m] ? read_addr_q[m] : zero ? zero_addr : write_beat ? beat_addr : entry_addr[head];
            wire [255:0] wdata = zero_held ? first_half : (zero | write_beat) ? beat_half : entry_data[head];

            assign count_next[m] = count + {2'b00, push} - {2'b00, pop};

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 3'd0;
                    head <= 2'd0;
                    tail <= 2'd0;
                end else begin
                    count <= count_next[m];
                    if (pop) begin
                        head <= head + 2'd1;
                    end
                    if (push) begin
                        tail <= tail + 2'd1;
                    end
                end
            end

            for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
                wire [1:0]   position = e;
                wire         entry_clk;
                reg  [5:0]   stored_addr;
                reg  [255:0] stored_data;

                prs_clock_gate u_gate (
                    .clk_in      (clk),
                    .enable      (push & (tail == position)),
                    .scan_enable (scan_en),
                    .clk_out     (entry_clk)
                );

                always @(posedge entry_clk) begin
                    stored_addr <= beat_addr;
                    stored_data <= beat_half;
                end

                assign entry_addr[e] = stored_addr;
                assign entry_data[e] = stored_data;
            end

            assign done_valid[m] = we;
            assign done_slot[5*m +: 5] = addr[5:1];
            assign done_half[3*m +: 3] = {addr[0], index[1] ^ addr[1], index[0]};

            prs_sram_64x256 u_sram (
                .clk           (clk),
                .scan_en       (scan_en),
                .ce            (ce),
                .we            (we),
                .addr          (addr),
                .wdata         (wdata),
                .rdata         (line_data[256*m +: 256]),
                .bist_active   (bist_active[m]),
                .bist_we       (bist_we),
                .bist_re       (bist_re),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data[m]),
                .bist_check    (bist_check),
                .bist_expect   (bist_expect),
                .bist_mismatch (bist_mismatch[m])
            );
        end
    endgenerate

    // the next beat goes to one bank, which must have room in both queues
    assign bank_room[0] = (count_next[0] < DEPTH) & (count_next[1] < DEPTH);
    assign bank_room[1] = (count_next[2] < DEPTH) & (count_next[3] < DEPTH);

endmodule
