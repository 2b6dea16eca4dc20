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
    output wire [STEPS-1:0]     hit,
    output wire [5*STEPS-1:0]   next
);

    // ------------------------------------------------------------------
    // ENTRIES
    // ------------------------------------------------------------------

    wire [48*32-1:0] entries;                     // entry i in [48i+47:48i]

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_entry
            wire        write = tt_wr_valid & (tt_wr_index == i);
            wire        entry_clock;
            reg  [46:0] fields;
            reg         valid;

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

    genvar s, n;
    generate
        for (s = 0; s < STEPS; s = s + 1) begin : g_bank
            wire [15:0] key_field = key[21*s +: 16];
            wire [4:0]  key_state = key[21*s+16 +: 5];

            // Binary tree in heap order: node n combines nodes 2n and 2n+1,
            // and leaves 32..63 are entries 0..31, so the left child always
            // holds the lower index and wins.
            wire [63:1]    node_hit;
            wire [5*64-1:5] node_next;

            for (n = 32; n < 64; n = n + 1) begin : g_leaf
                wire [47:0] entry = entries[48*(n-32) +: 48];

                assign node_hit[n] = entry[47] &
                                     ~|((key_field ^ entry[15:0])  & entry[31:16]) &
                                     ~|((key_state ^ entry[36:32]) & entry[41:37]);
                assign node_next[5*n +: 5] = entry[46:42];
            end

            for (n = 1; n < 32; n = n + 1) begin : g_node
                assign node_hit[n]         = node_hit[2*n] | node_hit[2*n+1];
                assign node_next[5*n +: 5] = node_hit[2*n] ? node_next[10*n +: 5] : node_next[10*n+5 +: 5];
            end

            assign hit[s]        = node_hit[1];
            assign next[5*s +: 5] = node_next[5 +: 5];
        end
    endgenerate

endmodule
