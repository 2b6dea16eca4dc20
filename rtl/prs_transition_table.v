// Ternary transition table in flops, with one compare bank per parse step.
module prs_transition_table #(
    parameter STEPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 tt_wr_valid,
    input  wire [4:0]           tt_wr_index,
    input  wire [47:0]          tt_wr_data,
    input  wire [4:0]           tt_rd_index,
    output wire [47:0]          tt_rd_data,
    input  wire [21*STEPS-1:0]  key,
    input  wire [STEPS-1:0]     parsing,          // the key's pass still parses
    output wire [STEPS-1:0]     hit,
    output wire [5*STEPS-1:0]   next
);

    // ------------------------------------------------------------------
    // ENTRIES
    // ------------------------------------------------------------------

    wire [48*32-1:0] entries;                     // entry i in [48i+47:48i]
    wire [31:0]      entry_write;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_entry
            wire        write = tt_wr_valid & (tt_wr_index == i);
            wire        entry_clock;
            reg  [46:0] fields;
            reg         valid;

            assign entry_write[i] = write;

            // The gate also opens during reset so the valid bit clears.
            prs_clock_gate u_gate (
                .clk_in      (clk),
                .enable      (write | ~rst_n),
                .scan_enable (scan_en),
                .clk_out     (entry_clock)
            );

            always @(posedge entry_clock) begin
                fields <= tt_wr_data[46:0];
            end

            always @(posedge entry_clock) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= tt_wr_data[47];
                end
            end

            assign entries[48*i +: 48] = {valid, fields};
        end
    endgenerate

    assign tt_rd_data = entries[48*tt_rd_index +: 48];

    // ------------------------------------------------------------------
    // COMPARE BANKS
    // ------------------------------------------------------------------

    // The key comes in the step's B cycle. Its state is matched then, against
    // each entry as it will stand after this edge's write, and its field is
    // registered in eight copies, one for each group of four entries, so the
    // C cycle starts from flops next to the compare.
    genvar s, g, n;
    generate
        for (s = 0; s < STEPS; s = s + 1) begin : g_bank
            wire [15:0] key_field = key[21*s +: 16];
            wire [4:0]  key_state = key[21*s+16 +: 5];

            wire        written_hit = tt_wr_data[47] &
                                      ~|((key_state ^ tt_wr_data[36:32]) & tt_wr_data[41:37]);
            wire [31:0] state_match;
            reg  [31:0] state_hit;                // C cycle
            wire        bank_clock;

            // The copies load only for a pass that still parses, because the
            // step masks the hit of any other. The gate also opens during
            // reset so the state hits clear.
            prs_clock_gate u_gate (
                .clk_in      (clk),
                .enable      (parsing[s] | ~rst_n),
                .scan_enable (scan_en),
                .clk_out     (bank_clock)
            );

            for (n = 0; n < 32; n = n + 1) begin : g_state
                wire [4:0] state_value = entries[48*n+32 +: 5];
                wire [4:0] state_mask  = entries[48*n+37 +: 5];
                wire       valid       = entries[48*n+47];

                assign state_match[n] = entry_write[n] ? written_hit :
                                        valid & ~|((key_state ^ state_value) & state_mask);
            end

            always @(posedge bank_clock) begin
                if (!rst_n) begin
                    state_hit <= 32'd0;
                end else begin
                    state_hit <= state_match;
                end
            end

            // Binary tree in heap order: node n combines nodes 2n and 2n+1,
            // and leaves 32..63 are entries 0..31, so the left child always
            // holds the lower index and wins. A node's next state is zero
            // without a hit, so each node is an AND-OR of its children and
            // the late hits never pass through a mux's data input.
            wire [63:1]    node_hit;
            wire [5*64-1:5] node_next;

            for (g = 0; g < 8; g = g + 1) begin : g_group
                reg [15:0] field;                 // C cycle

                always @(posedge bank_clock) begin
                    field <= key_field;
                end

                for (n = 32 + 4*g; n < 36 + 4*g; n = n + 1) begin : g_leaf
                    wire [15:0] field_value = entries[48*(n-32) +: 16];
                    wire [15:0] field_mask  = entries[48*(n-32)+16 +: 16];

                    assign node_hit[n] = state_hit[n-32] & ~|((field ^ field_value) & field_mask);
                    assign node_next[5*n +: 5] = {5{node_hit[n]}} & entries[48*(n-32)+42 +: 5];
                end
            end

            for (n = 1; n < 32; n = n + 1) begin : g_node
                assign node_hit[n]         = node_hit[2*n] | node_hit[2*n+1];
                assign node_next[5*n +: 5] = node_next[10*n +: 5] | ({5{~node_hit[2*n]}} & node_next[10*n+5 +: 5]);
            end

            assign hit[s]        = node_hit[1];
            assign next[5*s +: 5] = node_next[5 +: 5];
        end
    endgenerate

endmodule
