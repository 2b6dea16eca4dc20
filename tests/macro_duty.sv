// Enable counters: cycles of clk in which each macro and each clock gate is enabled on the workload.
module macro_duty_counter (
    input wire [1:0] enables
);

    int cycles = 0;
    int first = 0;
    int second = 0;
    int either = 0;

    always @(posedge tb_tirano_prs.dut.clk) begin
        cycles++;
        if (enables[1] === 1'b1) first++;
        if (enables[0] === 1'b1) second++;
        if ((|enables) === 1'b1) either++;
    end

    final $display("macro duty %m: %0d cycles, enabled %0d (%0d and %0d)", cycles, either, first, second);

endmodule

// A gate's enable is counted at the rising edges of its own input clock
// inside the window given in ns, the window of the power figure.
module gate_duty_counter (
    input wire clock,
    input wire enable
);

    real from_ns = -1.0;
    real to_ns = -1.0;
    int  cycles = 0;
    int  enabled = 0;

    initial begin
        void'($value$plusargs("duty_from_ns=%f", from_ns));
        void'($value$plusargs("duty_to_ns=%f", to_ns));
    end

    always @(posedge clock)
        if (from_ns >= 0.0 && $realtime >= from_ns && $realtime < to_ns) begin
            cycles++;
            if (enable === 1'b1) enabled++;
        end

    final
        if (from_ns >= 0.0)
            $display("gate duty %m: %0d cycles, enabled %0d", cycles, enabled);

endmodule

bind fakeram7_64x256   macro_duty_counter u_duty (.enables({ce_in, we_in}));
bind fakeregfile_64x64 macro_duty_counter u_duty (.enables({wen_in, ren_in}));
bind fakeregfile_32x46 macro_duty_counter u_duty (.enables({wen_in, ren_in}));
bind prs_clock_gate    gate_duty_counter  u_duty (.clock(clk_in), .enable(enable | scan_enable));
