package enable_rule_pkg;
  int macros = 0;
  int gates = 0;
  int idle_cycles = 0;
  int enabled_cycles = 0;                         // summed over every watched instance
  int violations = 0;
endpackage

// Every enable of a macro or clock gate is 0 while the testbench sees the block idle
module enable_checker #(
  parameter bit GATE = 1'b0
) (
  input wire       clock,
  input wire [1:0] enables
);

  initial begin
    if (GATE)
      enable_rule_pkg::gates++;
    else
      enable_rule_pkg::macros++;
  end

  always @(posedge clock) begin
    if ((|enables) === 1'b1)
      enable_rule_pkg::enabled_cycles++;
    if (tb_tirano_prs.block_idle && enables !== 2'b00) begin
      enable_rule_pkg::violations++;
      if (enable_rule_pkg::violations <= 10)
        $error("%m: enables %b in cycle %0d while the block is idle", enables, tb_tirano_prs.cycle);
    end
  end

endmodule

module enable_rule_summary (
  input wire clock
);

  always @(posedge clock) begin
    if (tb_tirano_prs.block_idle)
      enable_rule_pkg::idle_cycles++;
  end

  final begin
    $display("enable rule: %0d idle cycles, %0d macros and %0d clock gates watched, %0d enabled, %0d violations",
             enable_rule_pkg::idle_cycles, enable_rule_pkg::macros, enable_rule_pkg::gates,
             enable_rule_pkg::enabled_cycles, enable_rule_pkg::violations);
    if (enable_rule_pkg::violations > 0 || enable_rule_pkg::idle_cycles == 0 || enable_rule_pkg::macros == 0
        || enable_rule_pkg::gates == 0 || enable_rule_pkg::enabled_cycles == 0)
      $display("BENCH FAIL");
  end

endmodule

// MACROS
bind fakeram7_64x256   enable_checker u_enable_checker (.clock(clk),  .enables({ce_in, we_in}));
bind fakeregfile_64x64 enable_checker u_enable_checker (.clock(wclk), .enables({wen_in, ren_in}));
bind fakeregfile_32x46 enable_checker u_enable_checker (.clock(wclk), .enables({wen_in, ren_in}));

// CLOCK GATES
// Bound to the cell inside prs_clock_gate, because the mutant runs read the
// design flattened and keep only cells and macros as instances.
bind ICGx2_ASAP7_75t_L enable_checker #(.GATE(1'b1)) u_enable_checker (.clock(CLK), .enables({ENA, SE}));

bind tirano_prs enable_rule_summary u_enable_rule (.clock(clk));
