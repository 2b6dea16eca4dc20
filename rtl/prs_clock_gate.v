// Integrated clock gate, scan enable forces the clock on.
module prs_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire scan_enable,
    output wire clk_out
);

    ICGx2_ASAP7_75t_L u_icg (
        .GCLK (clk_out),
        .ENA  (enable),
        .SE   (scan_enable),
        .CLK  (clk_in)
    );

endmodule
