// One parse step of the pass pipeline, with its own copy of the state table.
module prs_parse_step #(
    parameter STEP  = 1,
    parameter STEPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // pass bundle in, A cycle
    input  wire                 in_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire                 in_tblrd,         // step 1 only
    input  wire [4:0]           in_tblrd_index,   // step 1 only
    // verilator lint_on UNUSEDSIGNAL
    input  wire [4:0]           in_slot,
    input  wire                 in_first,
    input  wire [8:0]           in_base,
    input  wire [8:0]           in_offset,
    input  wire [4:0]           in_state,
    input  wire [4:0]           in_layers,
    input  wire [3:0]           in_passes,
    input  wire [3:0]           in_flags,
    input  wire [8:0]           in_length,
    input  wire                 in_complete,
    input  wire [2:0]           in_reason,
    input  wire                 in_pass_end,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [STEPS-1:0]     in_rec_valid,     // slots of this and later steps are empty
    input  wire [15*STEPS-1:0]  in_rec_data,
    input  wire [4*STEPS-1:0]   in_rec_index,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [511:0]         in_window,        // B cycle

    // pass bundle out, registered at the end of the C cycle
    output reg                  out_valid,
    output reg  [4:0]           out_slot,
    output reg                  out_first,
    output reg  [8:0]           out_base,
    output reg  [8:0]           out_offset,
    output reg  [4:0]           out_state,
    output reg  [4:0]           out_layers,
    output reg  [3:0]           out_passes,
    output reg  [3:0]           out_flags,
    output reg  [8:0]           out_length,
    output reg                  out_complete,
    output reg  [2:0]           out_reason,
    output reg                  out_pass_end,
    output wire [STEPS-1:0]     out_rec_valid,
    output wire [15*STEPS-1:0]  out_rec_data,
    output wire [4*STEPS-1:0]   out_rec_index,
    output wire [511:0]         out_window,       // next step's B cycle

    // state-table writes
    input  wire                 st_wr_valid,
    input  wire [4:0]           st_wr_index,
    input  wire [45:0]          st_wr_data,

    // APB state-table read, step 1 only
    output wire                 st_rd_done,
    output wire [45:0]          st_rd_data,

    // transition lookup, key in the B cycle and result in the C cycle
    output wire [20:0]          tt_key,
    output wire                 tt_parsing,       // B cycle, the key is needed
    input  wire                 tt_hit,
    input  wire [4:0]           tt_next,          // zero without a hit

    // BIST
    input  wire                 bist_active,
    input  wire                 bist_we,
    input  wire                 bist_re,
    input  wire [5:0]           bist_addr,
    input  wire                 bist_data,
    input  wire                 bist_check,
    input  wire                 bist_expect,
    output wire                 bist_mismatch
);

    localparam SLOT = STEP - 1;                   // own record slot

    // Only step 1 returns reads, so the other steps drop the reserved bits.
    localparam ENTRY_BITS = (STEP == 1) ? 46 : 42;

    localparam [2:0] ACCEPT       = 3'd1;
    localparam [2:0] MISS         = 3'd2;
    localparam [2:0] DATA_END     = 3'd3;
    localparam [2:0] LAYER_LIMIT  = 3'd4;
    localparam [2:0] WINDOW_ERROR = 3'd5;

    // one-hot value rotated up by a one-hot amount
    function [7:0] rotate_hot;
        input [7:0] value;
        input [7:0] amount;
        integer i, k;
        begin
            rotate_hot = 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    rotate_hot[i] = rotate_hot[i] | (value[k] & amount[(i-k) & 7]);
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // A CYCLE: STATE-TABLE READ
    // ------------------------------------------------------------------

    // Step 1 takes every pass from the realign with reason 0 and pass_end 0.
    wire       parsing_a   = in_valid & ((STEP == 1) | ((in_reason == 3'd0) & ~in_pass_end));

    wire       table_read  = (STEP == 1) & in_tblrd;
    wire       read_enable = parsing_a | table_read;
    wire [4:0] read_index  = table_read ? in_tblrd_index : in_state;

    // A read of the word written on the same edge is undefined in the macro,
    // so the write data is kept and used in place of the read data.
    wire       forward = st_wr_valid & read_enable & (st_wr_index == read_index);

    wire [8:0] relative = in_offset - in_base;

    // verilator lint_off UNUSEDSIGNAL
    wire [45:0] table_data;
    // verilator lint_on UNUSEDSIGNAL

    prs_rf_32x46 u_state_table (
        .clk           (clk),
        .scan_en       (scan_en),
        .wen           (st_wr_valid),
        .waddr         (st_wr_index),
        .wmask         ({46{1'b1}}),
        .wdata         (st_wr_data),
        .ren           (read_enable),
        .raddr         (read_index),
        .rdata         (table_data),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch)
    );

    // ------------------------------------------------------------------
    // PIPELINE CLOCK GATES
    // ------------------------------------------------------------------

    reg  valid_b;
    reg  valid_c;

    wire clock_b;
    wire clock_c;
    wire clock_o;
    wire clock_f;

    prs_clock_gate u_gate_b (.clk_in(clk), .enable(in_valid),    .scan_enable(scan_en), .clk_out(clock_b));
    prs_clock_gate u_gate_c (.clk_in(clk), .enable(valid_b),     .scan_enable(scan_en), .clk_out(clock_c));
    prs_clock_gate u_gate_o (.clk_in(clk), .enable(valid_c),     .scan_enable(scan_en), .clk_out(clock_o));
    prs_clock_gate u_gate_f (.clk_in(clk), .enable(st_wr_valid), .scan_enable(scan_en), .clk_out(clock_f));

    // STILL PARSING
    // A pass that has ended only carries its records and context to the exit,
    // so the table read, the window copies and the parse registers wait for
    // a pass that still parses. In step 1 that is every pass.
    wire parsing_b;
    wire clock_parse_c;

    generate
        if (STEP == 1) begin : g_parse_first
            assign parsing_b     = valid_b;
            assign clock_parse_c = clock_c;
        end else begin : g_parse_later
            reg parsing;

            always @(posedge clk) begin
                if (!rst_n) begin
                    parsing <= 1'b0;
                end else begin
                    parsing <= parsing_a;
                end
            end

            prs_clock_gate u_gate_parse_c (.clk_in(clk), .enable(parsing), .scan_enable(scan_en), .clk_out(clock_parse_c));

            assign parsing_b = parsing;
        end
    endgenerate

    assign tt_parsing = parsing_b;

    // ------------------------------------------------------------------
    // A TO B REGISTERS
    // ------------------------------------------------------------------

    reg         forward_b;
    reg  [ENTRY_BITS-1:0] forward_data;

    reg  [4:0]  slot_b;
    reg         first_b;
    reg  [8:0]  base_b;
    reg  [8:0]  offset_b;
    reg  [4:0]  state_b;
    reg  [4:0]  layers_b;
    reg  [3:0]  passes_b;
    reg  [3:0]  flags_b;
    reg  [8:0]  length_b;
    reg         complete_b;
    reg  [2:0]  reason_b;
    reg         pass_end_b;
    reg  [5:0]  relative_b;
    reg         outside_b;                        // offset beyond the window

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_b <= 1'b0;
        end else begin
            valid_b <= in_valid;
        end
    end

    always @(posedge clk) begin
        forward_b <= forward;
    end

    always @(posedge clock_f) begin
        forward_data <= st_wr_data[ENTRY_BITS-1:0];
    end

    always @(posedge clock_b) begin
        slot_b     <= in_slot;
        first_b    <= in_first;
        base_b     <= in_base;
        offset_b   <= in_offset;
        state_b    <= in_state;
        layers_b   <= in_layers;
        passes_b   <= in_passes;
        flags_b    <= in_flags;
        length_b   <= in_length;
        complete_b <= in_complete;
        reason_b   <= in_reason;
        pass_end_b <= in_pass_end;
        relative_b <= relative[5:0];
        outside_b  <= |relative[8:6];
    end

    // ------------------------------------------------------------------
    // B CYCLE: FIELD EXTRACTION
    // ------------------------------------------------------------------

    wire [ENTRY_BITS-1:0] entry_b = forward_b ? forward_data : table_data[ENTRY_BITS-1:0];

    wire [5:0]  length_offset_b = entry_b[20:15];
    wire [5:0]  select_offset_b = entry_b[30:25];

    // window bytes and big-endian byte pairs
    wire [7:0]  window_byte [0:63];
    wire [15:0] window_pair [0:63];

    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_byte
            assign window_byte[b] = in_window[8*b +: 8];
            if (b < 63) begin : g_pair
                assign window_pair[b] = {in_window[8*b +: 8], in_window[8*b+8 +: 8]};
            end else begin : g_last
                assign window_pair[b] = {in_window[8*b +: 8], 8'd0};
            end
        end
    endgenerate

    // The offsets come late from the macro, and the relative offset is known
    // a cycle early. A byte position (offset + relative) mod 64 is taken as a
    // row and a column of eight, each the offset's one-hot part rotated by the
    // early part, and the row moves on by one where the column wraps. This
    // keeps the late offsets off a 64-wide rotator. A position past byte 63
    // wraps, and the window check discards it.
    wire [7:0]  column_turn = 8'd1 << relative_b[2:0];
    wire [7:0]  row_turn    = 8'd1 << relative_b[5:3];
    wire [7:0]  column_wrap = column_turn - 8'd1;

    wire [7:0]  length_column = rotate_hot(8'd1 << length_offset_b[2:0], column_turn);
    wire [7:0]  length_row    = rotate_hot(8'd1 << length_offset_b[5:3], row_turn);
    wire [7:0]  select_column = rotate_hot(8'd1 << select_offset_b[2:0], column_turn);
    wire [7:0]  select_row    = rotate_hot(8'd1 << select_offset_b[5:3], row_turn);

    wire [63:0] length_pick;
    wire [63:0] select_pick;

    genvar row, column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            for (column = 0; column < 8; column = column + 1) begin : g_column
                assign length_pick[8*row+column] = length_column[column] &
                    (column_wrap[column] ? length_row[(row+7)%8] : length_row[row]);
                assign select_pick[8*row+column] = select_column[column] &
                    (column_wrap[column] ? select_row[(row+7)%8] : select_row[row]);
            end
        end
    endgenerate

    reg  [7:0]   length_byte_b;
    reg  [15:0]  select_field_b;

    integer p;
    always @* begin
        length_byte_b  = 8'd0;
        select_field_b = 16'd0;
        for (p = 0; p < 64; p = p + 1) begin
            length_byte_b  = length_byte_b  | ({8{length_pick[p]}}  & window_byte[p]);
            select_field_b = select_field_b | ({16{select_pick[p]}} & window_pair[p]);
        end
    end

    // data end, from the registered offset and length
    wire       ended_b      = offset_b >= length_b;
    wire [8:0] end_distance = length_b - offset_b - 9'd1;

    // ------------------------------------------------------------------
    // B TO C REGISTERS
    // ------------------------------------------------------------------

    reg  [4:0]  slot_c;
    reg         first_c;
    reg  [8:0]  base_c;
    reg  [8:0]  offset_c;
    reg  [4:0]  state_c;
    reg  [4:0]  layers_c;
    reg  [3:0]  passes_c;
    reg  [3:0]  flags_c;
    reg  [8:0]  length_c;
    reg         complete_c;
    reg  [2:0]  reason_c;
    reg         pass_end_c;
    reg  [5:0]  relative_c;
    reg         outside_c;
    reg  [41:0] entry_c;                          // reserved bits dropped
    reg  [7:0]  length_byte_c;
    reg         ended_c;                          // offset at or past the received length
    reg         end_near_c;                       // last received byte within 63 of the offset
    reg  [5:0]  end_distance_c;                   // from the offset to that byte

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_c <= 1'b0;
        end else begin
            valid_c <= valid_b;
        end
    end

    always @(posedge clock_c) begin
        slot_c         <= slot_b;
        first_c        <= first_b;
        base_c         <= base_b;
        offset_c       <= offset_b;
        state_c        <= state_b;
        layers_c       <= layers_b;
        passes_c       <= passes_b;
        flags_c        <= flags_b;
        length_c       <= length_b;
        complete_c     <= complete_b;
        reason_c       <= reason_b;
        pass_end_c     <= pass_end_b;
    end

    // These keep the last parsing pass's values while an ended pass is in the
    // C cycle, and stay X until a pass first parses here. Every use below is
    // masked by active, and record_data takes them only with record_valid 0.
    always @(posedge clock_parse_c) begin
        relative_c     <= relative_b;
        outside_c      <= outside_b;
        entry_c        <= entry_b[41:0];
        length_byte_c  <= length_byte_b;
        ended_c        <= ended_b;
        end_near_c     <= ~|end_distance[8:6];
        end_distance_c <= end_distance[5:0];
    end

    // ------------------------------------------------------------------
    // C CYCLE: PARSE RULES
    // ------------------------------------------------------------------

    wire [6:0] hdr_type      = entry_c[6:0];
    wire [7:0] fixed_len     = entry_c[14:7];
    wire [5:0] len_off       = entry_c[20:15];
    wire [1:0] len_mode      = entry_c[22:21];
    wire [1:0] len_shift     = entry_c[24:23];
    wire [5:0] sel_off       = entry_c[30:25];
    wire [4:0] default_next  = entry_c[35:31];
    wire       default_valid = entry_c[36];
    wire       accept        = entry_c[37];
    wire [3:0] flag_set      = entry_c[41:38];

    // The table matches the state a cycle ahead and keeps its own copies of
    // the field, so the key leaves in the B cycle.
    assign tt_key = {state_b, select_field_b};

    // bytes the header needs
    wire       need_length = |len_mode;
    wire       need_select = ~accept;

    // data end, tested on each needed byte instead of on their maximum
    wire       length_end = len_off > end_distance_c;
    wire       select_end = sel_off >= end_distance_c;

    wire       data_end = complete_c & (ended_c | (end_near_c & ((need_length & length_end) |
                                                                 (need_select & select_end))));

    // window check, against the bytes left after the relative offset (63 - relative)
    wire       length_past = len_off > ~relative_c;
    wire       select_past = sel_off >= ~relative_c;

    wire       window_miss = outside_c | (need_length & length_past) | (need_select & select_past);

    // header length
    reg  [7:0] length_field;

    always @* begin
        case (len_mode)
            2'd1:    length_field = {4'd0, length_byte_c[3:0]};
            2'd2:    length_field = {4'd0, length_byte_c[7:4]};
            2'd3:    length_field = length_byte_c;
            default: length_field = 8'd0;
        endcase
    end

    wire [10:0] length_shifted = {3'd0, length_field} << len_shift;
    wire [11:0] header_length  = {4'd0, fixed_len} + {1'b0, length_shifted};
    wire [11:0] offset_sum     = {3'd0, offset_c} + header_length;
    wire [8:0]  offset_next    = (|offset_sum[11:9]) ? 9'd511 : offset_sum[8:0];

    // layer count
    wire [4:0] layers_next = layers_c + 5'd1;

    // outcome
    wire active    = (reason_c == 3'd0) & ~pass_end_c;
    wire parse     = active & ~window_miss & ~data_end;
    wire cut_short = active & window_miss;

    reg  [2:0] reason_hit;                        // with a table hit

    always @* begin
        if (!active) begin
            reason_hit = reason_c;
        end else if (window_miss) begin
            reason_hit = (STEP == 1) ? WINDOW_ERROR : 3'd0;
        end else if (data_end) begin
            reason_hit = DATA_END;
        end else if (accept) begin
            reason_hit = ACCEPT;
        end else if (layers_next[4]) begin
            reason_hit = LAYER_LIMIT;
        end else begin
            reason_hit = 3'd0;
        end
    end

    // The table's hit arrives last, so it only selects between values that
    // are settled without it.
    wire       miss_open      = parse & ~accept & ~default_valid;
    wire [2:0] reason_next    = (miss_open & ~tt_hit) ? MISS : reason_hit;
    wire [4:0] state_fallback = parse ? default_next : state_c;
    wire [4:0] state_next     = ({5{parse}} & tt_next) | ({5{~(parse & tt_hit)}} & state_fallback);

    // ------------------------------------------------------------------
    // C TO OUT REGISTERS
    // ------------------------------------------------------------------

    reg         record_valid;
    reg  [14:0] record_data;
    reg  [3:0]  record_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_c;
        end
    end

    always @(posedge clock_o) begin
        out_slot     <= slot_c;
        out_first    <= first_c;
        out_base     <= base_c;
        out_offset   <= parse ? offset_next : offset_c;
        out_state    <= state_next;
        out_layers   <= parse ? layers_next : layers_c;
        out_passes   <= passes_c;
        out_flags    <= parse ? (flags_c | flag_set) : flags_c;
        out_length   <= length_c;
        out_complete <= complete_c;
        out_reason   <= reason_next;
        out_pass_end <= pass_end_c | ((STEP != 1) & cut_short);
        record_valid <= parse;
        record_data  <= {hdr_type, offset_c[7:0]};
        record_index <= layers_c[3:0];
    end

    // ------------------------------------------------------------------
    // RECORDS
    // ------------------------------------------------------------------

    assign out_rec_valid[SLOT]          = record_valid;
    assign out_rec_data[15*SLOT +: 15]  = record_data;
    assign out_rec_index[4*SLOT +: 4]   = record_index;

    generate
        if (STEP < STEPS) begin : g_later
            assign out_rec_valid[STEPS-1:STEP]      = {(STEPS-STEP){1'b0}};
            assign out_rec_data[15*STEPS-1:15*STEP] = {(15*(STEPS-STEP)){1'b0}};
            assign out_rec_index[4*STEPS-1:4*STEP]  = {(4*(STEPS-STEP)){1'b0}};
        end

        // records of earlier steps ride along with the pass
        if (STEP > 1) begin : g_earlier
            reg [SLOT-1:0]    valid_b_rec;
            reg [15*SLOT-1:0] data_b_rec;
            reg [4*SLOT-1:0]  index_b_rec;
            reg [SLOT-1:0]    valid_c_rec;
            reg [15*SLOT-1:0] data_c_rec;
            reg [4*SLOT-1:0]  index_c_rec;
            reg [SLOT-1:0]    valid_o_rec;
            reg [15*SLOT-1:0] data_o_rec;
            reg [4*SLOT-1:0]  index_o_rec;

            always @(posedge clock_b) begin
                valid_b_rec <= in_rec_valid[SLOT-1:0];
                data_b_rec  <= in_rec_data[15*SLOT-1:0];
                index_b_rec <= in_rec_index[4*SLOT-1:0];
            end

            always @(posedge clock_c) begin
                valid_c_rec <= valid_b_rec;
                data_c_rec  <= data_b_rec;
                index_c_rec <= index_b_rec;
            end

            always @(posedge clock_o) begin
                valid_o_rec <= valid_c_rec;
                data_o_rec  <= data_c_rec;
                index_o_rec <= index_c_rec;
            end

            assign out_rec_valid[SLOT-1:0]   = valid_o_rec;
            assign out_rec_data[15*SLOT-1:0] = data_o_rec;
            assign out_rec_index[4*SLOT-1:0] = index_o_rec;
        end
    endgenerate

    // ------------------------------------------------------------------
    // WINDOW DELAY
    // ------------------------------------------------------------------

    generate
        if (STEP < STEPS) begin : g_window
            wire        clock_parse_o;
            wire        clock_w;
            reg [511:0] window_c;
            reg [511:0] window_o;
            reg [511:0] window_next;

            // the next step's still-parsing bit in its A cycle
            wire        parsing_next = out_valid & (out_reason == 3'd0) & ~out_pass_end;

            if (STEP == 1) begin : g_first
                assign clock_parse_o = clock_o;
            end else begin : g_later
                reg parsing_c;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        parsing_c <= 1'b0;
                    end else begin
                        parsing_c <= parsing_b;
                    end
                end

                prs_clock_gate u_gate_parse_o (.clk_in(clk), .enable(parsing_c), .scan_enable(scan_en),
                                               .clk_out(clock_parse_o));
            end

            prs_clock_gate u_gate_w (.clk_in(clk), .enable(parsing_next), .scan_enable(scan_en), .clk_out(clock_w));

            always @(posedge clock_parse_c) begin
                window_c <= in_window;
            end

            always @(posedge clock_parse_o) begin
                window_o <= window_c;
            end

            always @(posedge clock_w) begin
                window_next <= window_o;
            end

            assign out_window = window_next;
        end else begin : g_no_window
            assign out_window = 512'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // APB READ RETURN
    // ------------------------------------------------------------------

    generate
        if (STEP == 1) begin : g_table_read
            reg         table_read_b;
            reg         read_done;
            reg  [45:0] read_data;
            wire        clock_r;

            prs_clock_gate u_gate_r (.clk_in(clk), .enable(table_read_b), .scan_enable(scan_en), .clk_out(clock_r));

            always @(posedge clk) begin
                if (!rst_n) begin
                    table_read_b <= 1'b0;
                    read_done    <= 1'b0;
                end else begin
                    table_read_b <= table_read;
                    read_done    <= table_read_b;
                end
            end

            always @(posedge clock_r) begin
                read_data <= entry_b;
            end

            assign st_rd_done = read_done;
            assign st_rd_data = read_data;
        end else begin : g_no_table_read
            assign st_rd_done = 1'b0;
            assign st_rd_data = 46'd0;
        end
    endgenerate

endmodule
