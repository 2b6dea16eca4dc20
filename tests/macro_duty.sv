// Macro enable counter: cycles of clk in which each macro is enabled on the bench's workload.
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

bind fakeram7_64x256   macro_duty_counter u_duty (.enables({ce_in, we_in}));
bind fakeregfile_64x64 macro_duty_counter u_duty (.enables({wen_in, ren_in}));
bind fakeregfile_32x46 macro_duty_counter u_duty (.enables({wen_in, ren_in}));
