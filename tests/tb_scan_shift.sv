// Scan shift check: a random stream passes through every chain of the netlist.
`timescale 1ns/1ps
module tb_scan_shift;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;

    // CLOCKS
    // Shift runs clk and pclk in phase at 100 MHz.
    always #5 clk = ~clk;
    always #5 pclk = ~pclk;

    tirano_prs dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_ready  (),
        .in_data   (512'd0),
        .in_sop    (1'b0),
        .in_eop    (1'b0),
        .in_bytes  (7'd0),
        .in_tag    (16'd0),
        .res_valid (),
        .res_ready (1'b0),
        .res_data  (),
        .res_tag   (),
        .pclk      (pclk),
        .presetn   (1'b1),
        .paddr     (12'd0),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .pwdata    (32'd0),
        .prdata    (),
        .pready    (),
        .pslverr   (),
        .tck       (1'b0),
        .trst_n    (1'b0),
        .tms       (1'b1),
        .tdi       (1'b0),
        .tdo       (),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // CHAIN RECORD
    int length [CHAINS];
    bit parity [CHAINS];
    int longest;

    task automatic read_record(string path);
        int    file;
        int    chain;
        int    position;
        string name;
        string inverted;
        string header;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan-shift: cannot read %s", path);
        end
        void'($fgets(header, file));
        // One line per flop, then the chain's scan_out, whose flag tells
        // whether the chain inverts what enters it.
        while ($fscanf(file, "%d %d %s %s", chain, position, name, inverted) == 4) begin
            if (name.substr(0, 7) == "scan_out") begin
                parity[chain] = inverted == "yes";
            end else begin
                length[chain] = length[chain] + 1;
            end
        end
        $fclose(file);
    endtask

    // SHIFT
    bit stream [CHAINS][MAX_LENGTH + 256];
    int errors = 0;
    int checked = 0;
    int chain_errors [CHAINS];

    initial begin
        string path;
        int    wrong_length;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan-shift: give +chains=FILE");
        end
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = 0;
            parity[c] = 1'b0;
            chain_errors[c] = 0;
        end
        read_record(path);

        // a bad record, to see the check fail
        if ($value$plusargs("wrong_length=%d", wrong_length)) begin
            length[0] = wrong_length;
        end

        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0 || length[c] > MAX_LENGTH) begin
                $fatal(1, "scan-shift: chain %0d has %0d elements in the record", c, length[c]);
            end
            if (length[c] > longest) begin
                longest = length[c];
            end
        end

        for (int k = 0; k < longest + 200; k++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                stream[c][k] = $urandom_range(1);
                scan_in[c] = stream[c][k];
            end
            #4.5;
            for (int c = 0; c < CHAINS; c++) begin
                if (k >= length[c]) begin
                    checked++;
                    if (scan_out[c] !== (stream[c][k - length[c]] ^ parity[c])) begin
                        errors++;
                        chain_errors[c]++;
                        if (errors < 20) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c],
                                     stream[c][k - length[c]] ^ parity[c]);
                        end
                    end
                end
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: %0d elements, %s, %0d wrong bits", c, length[c], parity[c] ? "inverting" : "not inverting",
                     chain_errors[c]);
        end
        if (errors == 0) begin
            $display("scan-shift: %0d bits checked over %0d chains", checked, CHAINS);
            $display("scan-shift: 1 passed, 0 failed");
        end else begin
            $error("scan-shift: %0d of %0d bits wrong", errors, checked);
            $display("scan-shift: 0 passed, 1 failed");
        end
        $finish;
    end

endmodule
