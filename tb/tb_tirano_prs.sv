module tb_tirano_prs;

  timeunit 1ns;
  timeprecision 1ps;

  import prs_model_pkg::*;
  import prs_graph_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
  localparam logic [11:0] A_EVENTS  = 12'h00c;
  localparam logic [11:0] A_TRANS   = 12'h100;
  localparam logic [11:0] A_STATE   = 12'h200;
  localparam logic [31:0] BLOCK_ID  = 32'h5052_5301;

  localparam int ST_CORE_RESET  = 0;
  localparam int ST_STOPPED     = 1;
  localparam int ST_IDLE        = 2;
  localparam int ST_BIST_DRAIN  = 3;
  localparam int ST_BIST_ACTIVE = 4;

  // TAP
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_SCAN_MODE   = 4'b0100;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE         = 32'h1000_0001;

  // LIMITS
  localparam int    SLOTS              = 32;
  localparam int    APB_TIMEOUT        = 400;      // pclk cycles
  localparam int    BIST_REFUSE_CYCLES = 12;       // TAP update to in_ready low
  localparam int    MARCH_CYCLES       = 640;      // shortest March, 10 operations on 64 words
  localparam real   WATCHDOG_NS        = 150000.0;

  // CLOCKS
  real  clk_period = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // Both phases are whole picoseconds, so every simulator places the edges alike
  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  initial begin
    #3.71;
    forever #10.0 tck = ~tck;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [511:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [6:0]   in_bytes = 7'd0;
  logic [15:0]  in_tag = 16'd0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [255:0] res_data;
  wire  [15:0]  res_tag;
  logic [11:0]  paddr = 12'd0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 32'd0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  tirano_prs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_bytes  (in_bytes),
    .in_tag    (in_tag),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ERRORS
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // PACKETS AND EXPECTED RESULTS
  typedef struct {
    packet_bytes_t  data;
    int             length;
    int             beats;
    logic [15:0]    tag;
    logic [6:0]     last_bytes;
    bit             sop_noise;                    // in_sop on continuation beats
    bit             orphan;                       // one beat without in_sop, to be dropped
    int             index;
    parse_outcome_t outcome;
  } tx_packet_t;

  typedef struct {
    parse_outcome_t outcome;
    int             accept_cycle;
    int             index;
    int             length;
    int             beats;
  } pending_t;

  parse_graph_t current_graph;
  pending_t     expected [int];
  tx_packet_t   send_queue [$];
  logic [15:0]  next_tag = 16'h0100;
  int           packets_made = 0;
  int           packets_accepted = 0;
  int           results_seen = 0;
  int           last_latency = 0;
  int           last_passes = 0;
  int           max_in_flight = 0;
  int           stall_first_beat = 0;             // in_valid without in_ready, by position
  int           stall_later_beat = 0;
  int           accept_cycle_of [int];
  realtime      accept_time_of [int];
  int           passes_of [int];
  logic [255:0] open_result [int];              // results judged by their run, not against the model
  event_register event_model = new();

  // Traffic settings, changed by the runs
  typedef enum int {SOURCE_NONE, SOURCE_SATURATE, SOURCE_PACED} source_mode_t;
  typedef enum int {TRAFFIC_WORKLOAD, TRAFFIC_STACKS128, TRAFFIC_STACKS256, TRAFFIC_RANDOM} traffic_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  source_mode_t source_mode = SOURCE_NONE;
  traffic_t     traffic = TRAFFIC_RANDOM;
  ready_mode_t  ready_mode = READY_ALWAYS;
  real          arrival_rate = 0.0;               // packets per cycle
  real          arrival_credit = 0.0;
  int           arrivals = 0;
  int           gap_between_percent = 0;
  int           gap_inside_percent = 0;
  int           long_gap_percent = 0;               // of inside gaps, a stall longer than a pass
  int           stall_after_first = 0;              // cycles held after every first beat
  int           late_beat = 0;                      // beat (from 0) held back in every packet, 0 for none
  int           late_cycles = 0;                    // cycles it is held back
  int           ready_percent = 100;
  bit           two_pass_mix = 1'b0;               // +mix=two_pass
  int           orphan_percent = 0;
  bit           noisy_fields = 1'b0;
  bit           allow_spare = 1'b0;
  bit           expect_stopped = 1'b1;
  bit           stopped_open = 1'b0;               // STOP set, a packet may still be open
  int           bist_refuse_after = -1;
  bit           hold_at_mid_packet = 1'b0;
  bit           hold_ingress = 1'b0;

  function automatic tx_packet_t make_packet(packet_image_t image, int length, int extra_beats = 0);
    tx_packet_t packet;
    int         tail;

    packet.data = image.data;
    for (int index = length; index < 256; index++)
      packet.data[8*index +: 8] = 8'(packet_builder::random_word());
    packet.length = length;
    packet.beats = (length + 63) / 64 + extra_beats;
    packet.tag = next_tag;
    packet.sop_noise = noisy_fields && packet_builder::random_below(4) == 0;
    packet.orphan = 1'b0;
    packet.index = packets_made;
    packet.outcome = parse_model::parse_packet(current_graph.states, current_graph.transitions, packet.data, length);
    next_tag = next_tag + 16'd1;
    packets_made++;

    // 0 and values above 64 must read as 64
    tail = length - 64 * ((length + 63) / 64 - 1);
    if (extra_beats > 0)
      packet.last_bytes = 7'(packet_builder::random_below(128));
    else if (tail == 64 && noisy_fields)
      packet.last_bytes = (packet_builder::random_below(3) == 0) ? 7'd0 : ((packet_builder::random_below(2) == 0) ? 7'(packet_builder::random_range(65, 127)) : 7'd64);
    else
      packet.last_bytes = 7'(tail);
    return packet;
  endfunction

  function automatic tx_packet_t make_orphan();
    tx_packet_t packet;
    packet = '{default: '0};
    packet.data = {16{packet_builder::random_word()}};
    packet.length = 64;
    packet.beats = 1;
    packet.tag = 16'hdead;
    packet.orphan = 1'b1;
    packet.index = -1;
    return packet;
  endfunction

  // WORKLOAD PATTERN
  // 11 one-pass and 39 two-pass packets in every 50, spread evenly, or two
  // passes for every packet with +mix=two_pass
  function automatic bit workload_one_pass(int index);
    int position;
    position = index % 50;
    return ((position + 1) * 11) / 50 != (position * 11) / 50;
  endfunction

  function automatic tx_packet_t make_workload_packet();
    stack_kind_t   one_pass [4] = '{STACK_ETH_IPV4_TCP, STACK_ETH_IPV4_UDP, STACK_ETH_IPV6_UDP, STACK_ETH_VLAN_IPV4_TCP};
    stack_kind_t   two_pass [2] = '{STACK_QINQ_IPV4_TCP, STACK_ETH_MPLS3_CW_ETH_IPV4};
    packet_image_t image;
    tx_packet_t    packet;
    bit            single;

    single = !two_pass_mix && workload_one_pass(packets_made);
    image = packet_builder::build_stack(single ? one_pass[packet_builder::random_below(4)] : two_pass[packet_builder::random_below(2)]);
    packet_builder::pad_to(image, 64);
    packet = make_packet(image, 64);
    if (int'(packet.outcome.passes) != (single ? 1 : 2))
      fail($sformatf("workload packet %0d takes %0d passes", packet.index, packet.outcome.passes));
    return packet;
  endfunction

  // LINE-RATE STACKS
  function automatic tx_packet_t make_stack_packet(int length);
    stack_kind_t   set128 [5] = '{STACK_MPLS4_CW_ETH_IPV4_TCP, STACK_VLAN_MPLS4_CW_ETH_IPV6_UDP,
                                  STACK_MPLS8_CW_ETH_IPV4_TCP, STACK_IPV6_HOPOPT_SRH_DSTOPT_TCP, STACK_IPV6_SRH_TCP};
    stack_kind_t   set256 [6] = '{STACK_WIDE_CHAIN, STACK_MPLS12_CW_ETH_IPV6_UDP, STACK_IPV6_SRH6_TCP,
                                  STACK_IPV6_EXTENSION_CHAIN, STACK_TLV_CHAIN, STACK_LOOP};
    packet_image_t image;

    if (length == 128)
      image = packet_builder::build_stack(set128[packet_builder::random_below(5)]);
    else
      image = packet_builder::build_stack(set256[packet_builder::random_below(6)]);
    packet_builder::pad_to(image, length);
    return make_packet(image, length);
  endfunction

  // LATE SELECT FIELDS
  // A WIDE chain of 256 bytes: WIDE headers at 14 + 16j, each with its select
  // field at bytes 76 + 16j and 77 + 16j, the last two bytes of its pass's
  // window. The parse ends (WIDE_END, then TAIL) at the first header whose
  // select field lies in beat late; no other select field holds WIDE_END.
  function automatic tx_packet_t make_late_select_packet(int late);
    packet_image_t image;
    int            last;
    int            at;

    image = packet_builder::build_stack(STACK_WIDE_CHAIN);
    packet_builder::pad_to(image, 256);
    last = (64 * late - 76 + 15) / 16;
    for (int header = 0; 77 + 16 * header < 256; header++) begin
      at = 76 + 16 * header;
      if (header == last)
        image.data[8*at +: 16] = {WIDE_END[7:0], WIDE_END[15:8]};
      else if (image.data[8*at +: 16] == {WIDE_END[7:0], WIDE_END[15:8]})
        image.data[8*at +: 8] = 8'h00;
    end
    return make_packet(image, 256);
  endfunction

  // RANDOM TRAFFIC
  function automatic tx_packet_t make_random_packet();
    packet_image_t image;
    stack_kind_t   kind;
    int            length;
    int            extra;
    int            choice;

    do
      kind = stack_kind_t'(packet_builder::random_below(int'(STACK_COUNT)));
    while (kind == STACK_SPARE && !allow_spare);
    image = packet_builder::build_stack(kind);

    choice = packet_builder::random_below(8);
    if (choice < 4)
      length = int'(image.size) + packet_builder::random_range(0, 64);
    else if (choice < 6)
      length = packet_builder::random_range(1, int'(image.size));
    else
      length = packet_builder::random_range(1, 256);
    if (length > 256)
      length = 256;
    if (length < 1)
      length = 1;
    packet_builder::pad_to(image, length);

    extra = 0;
    if (length == 256 && packet_builder::random_below(3) == 0)
      extra = packet_builder::random_range(1, 2);
    return make_packet(image, length, extra);
  endfunction

  function automatic tx_packet_t make_traffic_packet();
    case (traffic)
      TRAFFIC_WORKLOAD:  return make_workload_packet();
      TRAFFIC_STACKS128: return make_stack_packet(128);
      TRAFFIC_STACKS256: return make_stack_packet(256);
      default:           return make_random_packet();
    endcase
  endfunction

  // INGRESS, RESULTS AND CHECKS
  tx_packet_t   current;
  bit           has_current = 1'b0;
  bit           presenting = 1'b0;
  int           beat_index = 0;
  int           gap_left = 0;
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [255:0] previous_data;
  logic [15:0]  previous_tag;

  // BACKPRESSURE
  // A refusal (in_valid 1, in_ready 0) sets the bit when the core was started
  // with BIST deselected in the cycle before. The bench knows that state only
  // between its own CONTROL writes and TAP scans, so a refusal inside one of
  // those spans may or may not set the bit.
  typedef enum int {REFUSAL_NONE, REFUSAL_MAYBE, REFUSAL_COUNTS} refusal_t;

  bit       control_busy = 1'b0;                // CONTROL write under way
  logic     control_value = 1'b0;
  bit       control_from_idle = 1'b0;           // a start with no packet in flight
  bit       started_seen = 1'b0;                // in_ready 1 since that write began
  refusal_t refusal_before = REFUSAL_NONE;
  int       refusals_counted = 0;
  int       refusals_maybe = 0;
  int       refusals_stopped = 0;
  int       refusals_starting = 0;              // during a start, before in_ready rose
  int       refusals_bist = 0;                  // BIST selected, core not yet stopped
  int       probe_at = -1;                      // an orphan beat is offered after this edge
  int       release_at = -1;                    // res_ready is 1 for the cycle after this edge
  int       latency_of [int];

  function automatic void check_result(logic [15:0] tag, logic [255:0] data);
    pending_t entry;
    int       latency;

    if (!expected.exists(int'(tag))) begin
      fail($sformatf("result for tag %h without a packet in flight", tag));
      return;
    end
    entry = expected[int'(tag)];
    expected.delete(int'(tag));
    latency = cycle - entry.accept_cycle;
    if (open_result.exists(entry.index)) begin
      open_result[entry.index] = data;
    end else if (data !== entry.outcome.result) begin
      fail($sformatf("tag %h packet %0d (%0d bytes, %0d beats, accepted at %0d): result %h, expected %h",
                     tag, entry.index, entry.length, entry.beats, entry.accept_cycle, data, entry.outcome.result));
      $display("  got      reason %0d layers %0d passes %0d flags %b", data[255:253], data[252:248],
               int'(data[247:244]) + 1, data[243:240]);
      $display("  expected reason %0d layers %0d passes %0d flags %b", entry.outcome.result[255:253],
               entry.outcome.result[252:248], entry.outcome.passes, entry.outcome.result[243:240]);
    end
    results_seen++;
    latency_of[entry.index] = latency;
    last_latency = latency;
    last_passes = int'(data[247:244]) + 1;
  endfunction

  function automatic void take_beat();
    if (current.orphan) begin
      has_current = 1'b0;
      return;
    end

    if (beat_index == 0) begin
      if (expected.exists(int'(current.tag)))
        fail($sformatf("tag %h accepted twice", current.tag));
      if (expected.size() >= SLOTS)
        fail("packet accepted while all slots hold a packet");
      if (bist_refuse_after >= 0 && cycle > bist_refuse_after)
        fail($sformatf("packet %0d accepted while BIST is selected", current.index));
      if (stopped_open)
        fail($sformatf("packet %0d accepted while STOP is set", current.index));
      expected[int'(current.tag)] = '{outcome: current.outcome, accept_cycle: cycle, index: current.index,
                                      length: current.length, beats: current.beats};
      accept_cycle_of[current.index] = cycle;
      accept_time_of[current.index] = $realtime;
      passes_of[current.index] = int'(current.outcome.passes);
      packets_accepted++;
      if (expected.size() > max_in_flight)
        max_in_flight = expected.size();
    end

    beat_index++;
    if (beat_index == current.beats)
      has_current = 1'b0;
    else if (hold_at_mid_packet && current.beats == 4 && beat_index == 2) begin
      hold_ingress = 1'b1;
      hold_at_mid_packet = 1'b0;
    end
    if (has_current && beat_index == 1 && stall_after_first > 0)
      gap_left = stall_after_first;
    else if (has_current && late_beat > 0 && beat_index == late_beat)
      gap_left = late_cycles;
    else if (has_current && packet_builder::random_below(100) < gap_inside_percent) begin
      if (packet_builder::random_below(100) < long_gap_percent)
        gap_left = packet_builder::random_range(16, 40);
      else
        gap_left = packet_builder::random_range(1, 3);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (expect_stopped && in_ready === 1'b1)
      fail("in_ready is 1 while the core is stopped");

    // Result channel
    if (rst_n && previous_valid && !previous_ready) begin
      if (res_valid !== 1'b1)
        fail("res_valid dropped before the result was taken");
      else if (res_data !== previous_data || res_tag !== previous_tag)
        fail("res_data or res_tag changed while res_ready was low");
    end
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      check_result(res_tag, res_data);
      event_model.result_taken(cycle, res_data[255:253]);
    end
    previous_valid = rst_n && res_valid === 1'b1;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_tag = res_tag;

    // Refusals
    judge_refusal();

    // Ingress handshake
    if (presenting && in_ready === 1'b1) begin
      presenting = 1'b0;
      take_beat();
    end else if (presenting) begin
      if (beat_index == 0)
        stall_first_beat++;
      else
        stall_later_beat++;
    end

    // Source
    if (source_mode == SOURCE_SATURATE) begin
      while (send_queue.size() < 4)
        send_queue.push_back(make_traffic_packet());
    end else if (source_mode == SOURCE_PACED) begin
      arrival_credit += arrival_rate;
      while (arrival_credit >= 1.0) begin
        send_queue.push_back(make_traffic_packet());
        arrival_credit -= 1.0;
        arrivals++;
      end
    end

    // Next beat
    if (!has_current && !presenting && send_queue.size() > 0 && gap_left == 0) begin
      if (orphan_percent > 0 && packet_builder::random_below(100) < orphan_percent)
        current = make_orphan();
      else
        current = send_queue.pop_front();
      has_current = 1'b1;
      beat_index = 0;
      if (packet_builder::random_below(100) < gap_between_percent)
        gap_left = packet_builder::random_range(1, 4);
    end

    if (gap_left > 0 && !presenting) begin
      gap_left--;
    end else if (has_current && !presenting && !hold_ingress) begin
      presenting = 1'b1;
    end

    if (presenting) begin
      in_valid <= 1'b1;
      in_sop <= current.orphan ? 1'b0 : (beat_index == 0 || current.sop_noise);
      in_eop <= current.orphan ? packet_builder::random_below(2) == 1 : (beat_index == current.beats - 1);
      in_data <= (beat_index < 4) ? current.data[512*beat_index +: 512] : {16{packet_builder::random_word()}};
      in_bytes <= (beat_index == current.beats - 1) ? current.last_bytes : 7'(packet_builder::random_below(128));
      in_tag <= (beat_index == 0) ? current.tag : 16'(packet_builder::random_word());
    end else begin
      in_valid <= 1'b0;
      in_sop <= noisy_fields ? packet_builder::random_below(2) == 1 : 1'b0;
      in_eop <= 1'b0;
      in_data <= noisy_fields ? {16{packet_builder::random_word()}} : '0;
    end

    // Orphan beat for one cycle, between packets
    if (cycle == probe_at && !presenting && !has_current) begin
      in_valid <= 1'b1;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
    end

    // Result backpressure
    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_LOW:    res_ready <= 1'b0;
      default:      res_ready <= packet_builder::random_below(100) < ready_percent;
    endcase
    if (cycle == release_at)
      res_ready <= 1'b1;
  end

  // A core reset drops every packet in flight
  always @(negedge rst_n) begin
    expected.delete();
    event_model.core_reset(cycle);
    previous_valid = 1'b0;
    #(clk_period * 0.05);
    if ($realtime > 1.0) begin
      if (in_ready !== 1'b0)
        fail("in_ready did not fall with rst_n");
      if (res_valid !== 1'b0)
        fail("res_valid did not fall with rst_n");
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(int count, int limit = 20000);
    int start;
    start = cycle;
    while (packets_accepted < count && cycle - start < limit)
      @(posedge clk);
    if (packets_accepted < count)
      fail($sformatf("only %0d of %0d packets accepted", packets_accepted, count));
  endtask

  task automatic wait_drain(int limit = 8000);
    int start;
    start = cycle;
    source_mode = SOURCE_NONE;
    while ((has_current || send_queue.size() > 0 || expected.size() > 0) && cycle - start < limit)
      @(posedge clk);
    if (has_current || send_queue.size() > 0)
      fail($sformatf("ingress stuck with %0d packets waiting", send_queue.size() + has_current));
    if (expected.size() > 0) begin
      fail($sformatf("%0d results never arrived", expected.size()));
      foreach (expected[tag])
        $display("  missing tag %h packet %0d accepted at cycle %0d", 16'(tag), expected[tag].index, expected[tag].accept_cycle);
    end
  endtask

  task automatic send_and_wait(tx_packet_t packet);
    send_queue.push_back(packet);
    wait_drain(2000);
  endtask

  // APB
  // Inputs change shortly after the edge and outputs are sampled mid-cycle,
  // so no ordering between the bench and the DUT at pclk edges matters.
  // A transfer with keep_select leaves psel at 1, and the next transfer, which
  // must then start in the same instant, has its setup phase in the cycle
  // right after that access phase: back-to-back transfers, as APB allows.
  bit apb_chained = 1'b0;
  int apb_first_cycle = 0;                         // clk cycles from psel to pready of the last transfer
  int apb_last_cycle = 0;
  realtime apb_select_time = 0.0;
  realtime apb_ready_time = 0.0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit keep_select = 1'b0);
    int   waited;
    logic ready;
    bit   control;

    // The core may take a CONTROL write in any cycle until pready
    control = write && address[11:2] == A_CONTROL[11:2];
    if (control) begin
      control_busy = 1'b1;
      control_value = wdata[0];
      control_from_idle = expected.size() == 0;
      started_seen = 1'b0;
    end

    if (!apb_chained) begin
      @(posedge pclk);
      #0.5;
    end
    apb_chained = 1'b0;
    apb_first_cycle = cycle;
    apb_select_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      ready = pready;
      rdata = prdata;
      error = pslverr;
      apb_last_cycle = cycle;
      apb_ready_time = $realtime;
      @(posedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited < APB_TIMEOUT && presetn);
    if (!presetn) begin
      error = 1'b1;
    end else if (ready !== 1'b1) begin
      fail($sformatf("pready never came for %s of %h", write ? "write" : "read", address));
      error = 1'b1;
    end
    if (control)
      control_busy = 1'b0;
    #0.5;
    if (keep_select && ready === 1'b1 && presetn) begin
      apb_chained = 1'b1;
    end else begin
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // pslverr is 1 only with pready. The interface description reads pslverr
  // with pready alone; the block also holds it at 0 outside the last cycle of
  // a transfer, as APB recommends, and the bench holds the block to that in
  // every pclk cycle but those of presetn and the one after its release.
  logic presetn_before = 1'b0;

  always @(negedge pclk) begin
    if (presetn && presetn_before && pready === 1'b0 && pslverr !== 1'b0)
      fail("pslverr is 1 while pready is 0");
    presetn_before = presetn;
  end

  // QUIET BLOCK
  // block_idle is 1 after QUIET_CYCLES core cycles in a row with no packet in
  // flight, no APB transfer, BIST deselected, every reset released and scan_en
  // at 0. It is judged at the falling edge of clk, once the bench's own inputs
  // for the cycle have moved, and holds over the rising edge that ends it.
  localparam int QUIET_CYCLES = 8;                 // covers the core reset synchronizer

  bit bist_selected = 1'b0;
  int quiet_count = 0;
  bit block_idle = 1'b0;

  always @(negedge trst_n)
    bist_selected = 1'b0;

  always @(negedge clk) begin
    if (!rst_n || !presetn || !trst_n || scan_en || bist_selected || psel || in_valid
        || has_current || expected.size() > 0)
      quiet_count = 0;
    else if (quiet_count < QUIET_CYCLES)
      quiet_count++;
    block_idle = quiet_count == QUIET_CYCLES;
  end

  // State of the cycle that ends at this edge, as far as the bench knows it
  function automatic refusal_t refusal_state();
    if (!rst_n)
      return REFUSAL_NONE;
    if (control_busy) begin
      if (control_value)
        return REFUSAL_MAYBE;
      if (started_seen)
        return REFUSAL_COUNTS;
      return control_from_idle ? REFUSAL_NONE : REFUSAL_MAYBE;
    end
    if (bist_selected)
      return (bist_refuse_after >= 0 && cycle > bist_refuse_after) ? REFUSAL_NONE : REFUSAL_MAYBE;
    if (expect_stopped || stopped_open)
      return REFUSAL_NONE;
    return REFUSAL_COUNTS;
  endfunction

  // Called at each rising clk edge, after cycle has moved on. A refusal is
  // judged by the state of the cycle before, and is taken as possible only
  // when the bench's view changed across the two edges.
  function automatic void judge_refusal();
    refusal_t now;
    refusal_t judged;

    if (control_busy && in_ready === 1'b1)
      started_seen = 1'b1;
    now = refusal_state();
    if (rst_n && in_valid === 1'b1 && in_ready !== 1'b1) begin
      judged = (refusal_before == now) ? now : REFUSAL_MAYBE;
      case (judged)
        REFUSAL_COUNTS: begin
          refusals_counted++;
          event_model.refusal(cycle, 1'b1);
        end
        REFUSAL_MAYBE: begin
          refusals_maybe++;
          event_model.refusal(cycle, 1'b0);
        end
        default: begin
          if (control_busy && !control_value)
            refusals_starting++;
          else if (bist_selected && !expect_stopped)
            refusals_bist++;
          else
            refusals_stopped++;
        end
      endcase
    end
    refusal_before = now;
  endfunction

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;                            // expected, for a read
    logic        error;                            // expected pslverr
  } apb_step_t;

  int chained_event_reads = 0;
  int chained_backpressure = 0;

  // Transfers back to back, psel at 1 from the first setup phase to the last
  // access phase; each transfer must give its own outcome. An EVENTS read is
  // checked against the model, not against rdata.
  task automatic apb_back_to_back(apb_step_t steps [$]);
    logic [31:0] rdata;
    logic        error;
    string       kind;
    foreach (steps[index]) begin
      apb_access(steps[index].write, steps[index].address, steps[index].wdata, rdata, error, index < steps.size() - 1);
      if (steps[index].write)
        kind = "write";
      else
        kind = "read";
      if (error !== steps[index].error)
        fail($sformatf("back-to-back %s of %h (step %0d) ended with pslverr %b, expected %b",
                       kind, steps[index].address, index, error, steps[index].error));
      else if (!steps[index].write && steps[index].address[11:2] == A_EVENTS[11:2]) begin
        chained_event_reads++;
        if (rdata[3])
          chained_backpressure++;
        if (!event_model.read(apb_first_cycle, apb_last_cycle, rdata))
          fail($sformatf("back-to-back EVENTS read (step %0d) gave %h, which fits no clear in cycles %0d to %0d",
                         index, rdata, apb_first_cycle, apb_last_cycle));
      end else if (!steps[index].write && rdata !== steps[index].rdata)
        fail($sformatf("back-to-back read of %h (step %0d) gave %h, expected %h",
                       steps[index].address, index, rdata, steps[index].rdata));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, value, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with pslverr", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic expect_slverr(logic write, logic [11:0] address, string why);
    logic [31:0] rdata;
    logic        error;
    apb_access(write, address, 32'h5a5a_5a5a, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("%s of %h (%s) did not end with pslverr", write ? "write" : "read", address, why));
    else if (!write && rdata !== 32'd0)
      fail($sformatf("read of %h (%s) gave %h with pslverr, expected 0", address, why, rdata));
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read(A_STATUS, value);
  endtask

  // EVENTS
  int backpressure_reads = 0;                     // reads that returned a refusal known to count

  task automatic events_read(input string where, output logic [31:0] value);
    logic       error;
    logic [3:0] pending;
    pending = event_model.pending();
    apb_access(1'b0, A_EVENTS, 32'd0, value, error);
    if (error === 1'b0 && pending[3] && value[3] === 1'b1)
      backpressure_reads++;
    if (error !== 1'b0)
      fail($sformatf("EVENTS read (%s) ended with pslverr", where));
    else if (!event_model.read(apb_first_cycle, apb_last_cycle, value))
      fail($sformatf("EVENTS reads %h (%s), which fits no clear in cycles %0d to %0d; %b was pending",
                     value, where, apb_first_cycle, apb_last_cycle, pending));
  endtask

  task automatic events_check(string where);
    logic [31:0] unused;
    events_read(where, unused);
  endtask

  task automatic events_write(logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, A_EVENTS, value, rdata, error);
    if (error !== 1'b0 || rdata !== 32'd0)
      fail($sformatf("write of %h to EVENTS ended with pslverr %b and prdata %h", value, error, rdata));
  endtask

  task automatic events_expect_pending(string where);
    if (event_model.pending() == 4'b0000)
      fail($sformatf("no EVENTS bit is pending %s", where));
  endtask

  // Reads EVENTS at random gaps until count packets are accepted
  task automatic wait_accepted_reading(int count, int limit = 20000);
    int start;
    start = cycle;
    while (packets_accepted < count && cycle - start < limit) begin
      events_check("under traffic");
      wait_cycles(packet_builder::random_range(0, 60));
    end
    if (packets_accepted < count)
      fail($sformatf("only %0d of %0d packets accepted", packets_accepted, count));
  endtask

  // One result of each reason that sets a bit is held back, then the three
  // leave while a read is under way, the first two back to back. The burst
  // moves by a cycle a round over the span in which the clear falls (about 9
  // cycles after psel rises), so that in some rounds the second result is
  // taken in the clear cycle and the first shows that it was.
  task automatic event_bursts(int rounds);
    stack_kind_t   kinds [3] = '{STACK_ARP, STACK_PROBE, STACK_LOOP};
    logic [2:0]    reasons [3] = '{REASON_MISS, REASON_WINDOW_ERROR, REASON_LAYER_LIMIT};
    packet_image_t image;
    tx_packet_t    packet;

    for (int round = 0; round < rounds; round++) begin
      ready_mode = READY_LOW;
      foreach (kinds[index]) begin
        image = packet_builder::build_stack(kinds[index]);
        packet_builder::pad_to(image, 128);
        packet = make_packet(image, 128);
        if (packet.outcome.result[255:253] != reasons[index])
          fail($sformatf("burst packet %0d ends with reason %0d", index, packet.outcome.result[255:253]));
        send_queue.push_back(packet);
      end
      wait_accepted(packets_accepted + 3);
      wait_cycles(100);
      events_check("before a burst");

      fork
        events_check("during a burst");
        begin
          wait (psel === 1'b1);
          wait_cycles(4 + round % 6);
          ready_mode = READY_ALWAYS;
        end
      join
      wait_drain();
      events_check("after a burst");
    end
  endtask

  // SLOTS FULL AND REFUSALS
  // Waits for the source to empty, then closes the result port and tops up
  // every slot with packets of one kind
  task automatic fill_slots(stack_kind_t kind, logic [2:0] reason);
    packet_image_t image;
    tx_packet_t    packet;
    int            missing;
    int            start;

    source_mode = SOURCE_NONE;
    start = cycle;
    while ((has_current || send_queue.size() > 0) && cycle - start < 4000)
      @(posedge clk);
    if (has_current || send_queue.size() > 0)
      fail("source did not empty before the slots were filled");
    ready_mode = READY_LOW;
    wait_cycles(2);
    missing = SLOTS - expected.size();
    for (int index = 0; index < missing; index++) begin
      image = packet_builder::build_stack(kind);
      packet_builder::pad_to(image, 64);
      packet = make_packet(image, 64);
      if (packet.outcome.result[255:253] != reason)
        fail($sformatf("filling packet ends with reason %0d, expected %0d", packet.outcome.result[255:253], reason));
      send_queue.push_back(packet);
    end
    wait_accepted(packets_accepted + missing, 2000);
    wait_cycles(4);
    if (expected.size() != SLOTS)
      fail($sformatf("%0d slots hold a packet, expected %0d", expected.size(), SLOTS));
  endtask

  // One orphan beat with every slot full, which must be refused. The result
  // port stays closed.
  task automatic refuse_once();
    int counted;
    fill_slots(STACK_ETH_IPV4_TCP, REASON_ACCEPT);
    counted = refusals_counted;
    probe_at = cycle + 1;
    wait_cycles(4);
    if (refusals_counted != counted + 1)
      fail($sformatf("%0d refusals counted for one orphan beat with every slot full", refusals_counted - counted));
  endtask

  // With every slot holding a MISS result, one result leaves and one orphan
  // beat is refused in the cycle after, while a read is under way. The pair
  // moves by a cycle a round over the span in which the clear falls. In a
  // round where the read returns MISS without BACKPRESSURE the refusal fell
  // in the clear cycle, and the next read must return it.
  task automatic refusal_bursts(int rounds);
    for (int round = 0; round < rounds; round++) begin
      fill_slots(STACK_ARP, REASON_MISS);
      events_check("before a refusal");
      fork
        events_check("during a refusal");
        begin
          wait (psel === 1'b1);
          release_at = cycle + 3 + round % 8;
          probe_at = release_at + 1;
        end
      join
      events_check("after a refusal");
    end
    ready_mode = READY_ALWAYS;
    wait_drain();
  endtask

  // TABLE ACCESS
  task automatic write_state(int index, logic [45:0] entry);
    reg_write(A_STATE + 12'(8 * index), entry[31:0]);
    reg_write(A_STATE + 12'(8 * index + 4), {18'd0, entry[45:32]});
    current_graph.states[index] = entry;
  endtask

  task automatic write_trans(int index, logic [47:0] entry);
    reg_write(A_TRANS + 12'(8 * index), entry[31:0]);
    reg_write(A_TRANS + 12'(8 * index + 4), {16'd0, entry[47:32]});
    current_graph.transitions[index] = entry;
  endtask

  task automatic check_state(int index);
    logic [31:0] low;
    logic [31:0] high;
    logic [45:0] entry;
    entry = current_graph.states[index];
    reg_read(A_STATE + 12'(8 * index), low);
    reg_read(A_STATE + 12'(8 * index + 4), high);
    if (low !== entry[31:0] || high !== {18'd0, entry[45:32]})
      fail($sformatf("state entry %0d reads %h_%h, expected %h", index, high, low, entry));
  endtask

  task automatic check_trans(int index);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] entry;
    entry = current_graph.transitions[index];
    reg_read(A_TRANS + 12'(8 * index), low);
    reg_read(A_TRANS + 12'(8 * index + 4), high);
    if (low !== entry[31:0] || high !== {16'd0, entry[47:32]})
      fail($sformatf("transition entry %0d reads %h_%h, expected %h", index, high, low, entry));
  endtask

  task automatic load_tables(parse_graph_t graph);
    for (int index = 0; index < 32; index++)
      write_state(index, graph.states[index]);
    for (int index = 0; index < 32; index++)
      write_trans(index, graph.transitions[index]);
  endtask

  task automatic start_core();
    expect_stopped = 1'b0;
    reg_write(A_CONTROL, 32'd0);
    reg_expect(A_CONTROL, 32'd0, 32'd1);
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic unused;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], unused);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic value;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_step(bit_index == width - 1, data_in[bit_index], value);
      data_out[bit_index] = value;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic check_idcode();
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE));
  endtask

  task automatic bist_select(logic value);
    logic [31:0] unused;
    if (value)
      bist_selected = 1'b1;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {31'd0, value}, unused);
    if (!value)
      bist_selected = 1'b0;
  endtask

  // Polls bit 0 of BIST_STATUS with one-bit scans, from Run-Test/Idle
  task automatic bist_wait_done(input int limit_cycles, output bit done);
    logic value;
    int   start;
    start = cycle;
    done = 1'b0;
    tap_ir(IR_BIST_STATUS);
    tap_move(1'b1);
    while (!done && cycle - start < limit_cycles) begin
      tap_move(1'b0);
      tap_move(1'b0);
      tap_step(1'b1, 1'b0, value);
      tap_move(1'b1);
      tap_move(1'b1);
      done = (value === 1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (!done)
      fail("BIST done never came");
  endtask

  task automatic bist_status(output logic [14:0] value);
    logic [31:0] data;
    tap_ir(IR_BIST_STATUS);
    tap_dr(15, 32'd0, data);
    value = data[14:0];
  endtask

  // Selects BIST from idle and returns the core cycles to done
  task automatic march(input logic [12:0] expected_fail, output int cycles);
    logic [14:0] status;
    int          start;
    bit          done;

    bist_select(1'b1);
    start = cycle;
    bist_wait_done(30000, done);
    cycles = cycle - start;
    bist_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST_STATUS %b without done", status));
    if (status[14:2] !== expected_fail || status[1] !== (expected_fail != 0))
      fail($sformatf("BIST fail bits %b (any %b), expected %b", status[14:2], status[1], expected_fail));
    note($sformatf("BIST done after %0d cycles, status %b", cycles, status));
  endtask

  // RESET AND START
  task automatic power_on();
    expect_stopped = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #1.1;
    trst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    reg_expect(A_ID, BLOCK_ID);
    reg_expect(A_CONTROL, 32'd1, 32'd1);
    tap_reset();
  endtask

  task automatic bring_up(traffic_t kind);
    power_on();
    current_graph = main_graph();
    load_tables(current_graph);
    traffic = kind;
    start_core();
  endtask

  // RUNS

  task automatic run_workload();
    localparam int WARMUP = 200;
    localparam int WINDOW_PACKETS = 1000;
    longint passes;
    int     window_cycles;
    real    passes_per_kcycle;
    real    packet_mpps;
    real    clock_ghz;
    string  mix;

    if ($value$plusargs("mix=%s", mix)) begin
      if (mix != "two_pass")
        fail($sformatf("unknown mix %s", mix));
      two_pass_mix = mix == "two_pass";
      note($sformatf("mix %s", mix));
    end

    bring_up(TRAFFIC_WORKLOAD);
    ready_mode = READY_ALWAYS;
    source_mode = SOURCE_SATURATE;
    wait_accepted(WARMUP + WINDOW_PACKETS + 1);
    wait_drain();

    passes = 0;
    for (int index = WARMUP; index < WARMUP + WINDOW_PACKETS; index++)
      passes += passes_of[index];
    window_cycles = accept_cycle_of[WARMUP + WINDOW_PACKETS] - accept_cycle_of[WARMUP];
    passes_per_kcycle = real'(passes) * 1000.0 / real'(window_cycles);
    // Counted at the run's clock rounded to 10 MHz, which gives the grades'
    // named 1.06 and 1.2 GHz
    clock_ghz = $floor(100.0 / clk_period + 0.5) / 100.0;
    packet_mpps = real'(WINDOW_PACKETS) / real'(window_cycles) * 1000.0 * clock_ghz;
    note($sformatf("%0d packets, %0d passes in %0d cycles", WINDOW_PACKETS, passes, window_cycles));
    $display("FIGURE passes_per_kcycle %0.1f", passes_per_kcycle);
    $display("FIGURE packet_mpps %0.1f", packet_mpps);

    // Power window over the same two accepts
    $display("FIGURE power_from_ns %0.3f", accept_time_of[WARMUP]);
    $display("FIGURE power_to_ns %0.3f", accept_time_of[WARMUP + WINDOW_PACKETS]);
    if ($rtoi(passes_per_kcycle * 10.0 + 0.5) < 10000)
      fail($sformatf("passes_per_kcycle %0.1f is below 1000", passes_per_kcycle));
  endtask

  task automatic run_latency();
    stack_kind_t   kinds [3] = '{STACK_ETH_IPV4_TCP, STACK_QINQ_IPV4_TCP, STACK_MPLS4_CW_ETH_IPV4_TCP};
    int            lengths [3] = '{64, 64, 128};
    int            worst [3] = '{0, 0, 0};
    packet_image_t image;
    tx_packet_t    packet;
    int            plan;
    int            reentry;
    int            result_latency;

    bring_up(TRAFFIC_RANDOM);
    ready_mode = READY_ALWAYS;
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int kind = 0; kind < 3; kind++) begin
        image = packet_builder::build_stack(kinds[kind]);
        packet_builder::pad_to(image, lengths[kind]);
        packet = make_packet(image, lengths[kind]);
        if (int'(packet.outcome.passes) != kind + 1)
          fail($sformatf("latency packet takes %0d passes, expected %0d", packet.outcome.passes, kind + 1));
        send_and_wait(packet);
        if (last_latency > worst[kind])
          worst[kind] = last_latency;
        if (last_latency > 20 + 16 * kind)
          fail($sformatf("%0d-pass packet took %0d cycles", kind + 1, last_latency));
        wait_cycles(40);
      end
    end

    // A pass exits 3 + 3 * STEPS cycles after its grant, and every further pass
    // adds that and the re-entry latency
    plan = 3 * STEPS;
    reentry = worst[1] - worst[0] - plan;
    if ((worst[2] - worst[0] + 1) / 2 - plan > reentry)
      reentry = (worst[2] - worst[0] + 1) / 2 - plan;
    result_latency = worst[0];
    if (worst[2] - 2 * (worst[1] - worst[0]) > result_latency)
      result_latency = worst[2] - 2 * (worst[1] - worst[0]);
    note($sformatf("latency by passes: %0d %0d %0d", worst[0], worst[1], worst[2]));
    $display("FIGURE result_latency_cycles %0d", result_latency);
    $display("FIGURE reentry_latency_cycles %0d", reentry);
    if (result_latency > 20)
      fail($sformatf("result latency %0d is above 20", result_latency));
    if (reentry > 6)
      fail($sformatf("re-entry latency %0d is above 6", reentry));
    reentry_meets_first(worst);
  endtask

  // A packet of two or three passes, then a one-pass packet whose first beat
  // comes a cycle later each round. Its first pass would share a cycle with
  // a re-entry when it comes 16 or 32 cycles after the other packet's. It is
  // then taken and held, so it takes one cycle more, and nothing is refused.
  task automatic reentry_meets_first(int latency [3]);
    stack_kind_t   kinds [2] = '{STACK_QINQ_IPV4_TCP, STACK_MPLS4_CW_ETH_IPV4_TCP};
    int            lengths [2] = '{64, 128};
    packet_image_t image;
    tx_packet_t    first;
    tx_packet_t    second;
    int            held;

    events_check("before the re-entry sweep");
    held = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 8; offset <= 40; offset++) begin
        image = packet_builder::build_stack(kinds[kind]);
        packet_builder::pad_to(image, lengths[kind]);
        first = make_packet(image, lengths[kind]);
        image = packet_builder::build_stack(STACK_ETH_IPV4_TCP);
        packet_builder::pad_to(image, 64);
        second = make_packet(image, 64);
        send_queue.push_back(first);
        wait_accepted(packets_accepted + 1, 200);
        wait_cycles(offset);
        send_queue.push_back(second);
        wait_drain(2000);

        if (latency_of[first.index] != latency[kind + 1])
          fail($sformatf("%0d-pass packet took %0d cycles beside a new packet, expected %0d",
                         kind + 2, latency_of[first.index], latency[kind + 1]));
        if (latency_of[second.index] == latency[0] + 1)
          held++;
        else if (latency_of[second.index] != latency[0])
          fail($sformatf("one-pass packet %0d cycles after a %0d-pass one took %0d cycles",
                         accept_cycle_of[second.index] - accept_cycle_of[first.index], kind + 2,
                         latency_of[second.index]));
        wait_cycles(40);
      end
    events_check("after the re-entry sweep");
    note($sformatf("%0d first beats held for a re-entry grant", held));
    if (held == 0)
      fail("no first beat met a re-entry grant");
    if (refusals_counted + refusals_maybe > 0)
      fail($sformatf("%0d beats refused without load", refusals_counted + refusals_maybe));
  endtask

  task automatic short_traffic(int count);
    int target;
    target = packets_accepted + count;
    source_mode = SOURCE_SATURATE;
    wait_accepted(target);
    wait_drain();
  endtask

  task automatic run_bist();
    logic [31:0] unused;
    int          cycles;

    bring_up(TRAFFIC_RANDOM);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_inside_percent = 10;
    short_traffic(60);

    check_idcode();
    tap_ir(IR_BYPASS);
    tap_dr(8, 32'h0000_00a5, unused);
    if (unused[7:0] !== 8'h4a)
      fail($sformatf("BYPASS shifts out %h, expected a5 one bit late", unused[7:0]));

    // Test mode only bypasses the reset synchronizers, so with the resets
    // released it can be set and cleared again without effect on parsing
    tap_ir(IR_SCAN_MODE);
    tap_dr(1, 32'd1, unused);
    if (unused[0] !== 1'b0)
      fail($sformatf("SCAN_MODE reads %b before it is set", unused[0]));
    tap_dr(1, 32'd0, unused);
    if (unused[0] !== 1'b1)
      fail($sformatf("SCAN_MODE reads %b after writing 1", unused[0]));
    tap_dr(1, 32'd0, unused);
    if (unused[0] !== 1'b0)
      fail($sformatf("SCAN_MODE reads %b after writing 0", unused[0]));

    march(13'd0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    expect_stopped = 1'b1;
    bist_select(1'b0);
    wait_cycles(20);
    reg_expect(A_CONTROL, 32'd1, 32'd1);

    // The March ends with up(r0), so every state word reads back as zero
    current_graph.states = '0;
    for (int index = 0; index < 32; index++)
      check_state(index);

    load_tables(main_graph());
    start_core();
    short_traffic(60);
  endtask

  task automatic run_bist_fault();
    int cycles;
    power_on();
    check_idcode();
    march(13'b1111_0000_00000, cycles);
    bist_select(1'b0);
  endtask

  task automatic run_stacks(int length);
    localparam int WARMUP = 60;
    int     window_packets;
    longint passes;
    int     window_cycles;
    real    passes_per_kcycle;
    real    offered;
    int     backlog;
    int     stalls_first;
    int     stalls_later;

    window_packets = (length == 128) ? 400 : 200;
    bring_up(length == 128 ? TRAFFIC_STACKS128 : TRAFFIC_STACKS256);
    ready_mode = READY_ALWAYS;
    gap_inside_percent = 15;
    arrival_rate = 400.0 / (8.0 * real'(length + 20)) * clk_period;
    source_mode = SOURCE_PACED;
    wait_accepted(WARMUP);
    stalls_first = stall_first_beat;
    stalls_later = stall_later_beat;
    wait_accepted(WARMUP + window_packets + 1);
    backlog = send_queue.size() + has_current;
    stalls_first = stall_first_beat - stalls_first;
    stalls_later = stall_later_beat - stalls_later;
    wait_drain();

    passes = 0;
    for (int index = WARMUP; index < WARMUP + window_packets; index++)
      passes += passes_of[index];
    window_cycles = accept_cycle_of[WARMUP + window_packets] - accept_cycle_of[WARMUP];
    passes_per_kcycle = real'(passes) * 1000.0 / real'(window_cycles);
    offered = arrival_rate * real'(passes) / real'(window_packets) * 1000.0;
    note($sformatf("%0d-byte packets: %0d packets, %0d passes in %0d cycles, offered %0.1f passes per kcycle, backlog %0d",
                   length, window_packets, passes, window_cycles, offered, backlog));
    note($sformatf("in_ready low against a waiting beat: %0d cycles at a first beat, %0d at a later beat",
                   stalls_first, stalls_later));
    $display("FIGURE passes_per_kcycle %0.1f", passes_per_kcycle);
    if (passes_per_kcycle < 0.97 * offered)
      fail($sformatf("passes_per_kcycle %0.1f falls behind the offered %0.1f", passes_per_kcycle, offered));
    if (backlog > 6)
      fail($sformatf("%0d packets backed up at line rate", backlog));
  endtask

  task automatic run_random();
    int limit;
    int stall_start;
    int counted;

    bring_up(TRAFFIC_RANDOM);
    noisy_fields = 1'b1;
    allow_spare = 1'b1;
    gap_between_percent = 25;
    gap_inside_percent = 20;
    long_gap_percent = 25;
    orphan_percent = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    source_mode = SOURCE_SATURATE;
    wait_accepted_reading(200);

    // Long stall with the result port closed. A result that waits sets no bit.
    ready_mode = READY_LOW;
    stall_start = cycle;
    while (expected.size() < SLOTS && cycle - stall_start < 3000)
      @(posedge clk);
    counted = refusals_counted;
    while (refusals_counted == counted && cycle - stall_start < 3200)
      @(posedge clk);
    if (!event_model.pending()[3])
      fail("no beat refused with every slot full");
    events_check("result port closed");
    events_check("result port closed");
    wait_cycles(150);
    note($sformatf("result port stalled with %0d packets in flight", expected.size()));
    if (expected.size() < 16)
      fail($sformatf("only %0d packets in flight during the stall", expected.size()));
    ready_mode = READY_RANDOM;

    wait_accepted_reading(packets_accepted + 400);
    gap_between_percent = 0;
    gap_inside_percent = 0;
    ready_mode = READY_ALWAYS;
    wait_accepted_reading(packets_accepted + 200);
    wait_drain();
    note($sformatf("%0d packets checked, at most %0d in flight", results_seen, max_in_flight));

    events_check("after the drain");
    event_bursts(36);
    if (event_model.hits == 0)
      fail("no result was taken in the clear cycle of an EVENTS read");
    refusal_bursts(40);
    if (event_model.refusal_hits == 0)
      fail("no beat was refused in the clear cycle of an EVENTS read");
    if (backpressure_reads == 0)
      fail("no EVENTS read returned BACKPRESSURE");
  endtask

  // STATE WRITE ACROSS A PASS END
  // A probe is one beat: Ethernet, then SWEPT headers of 4 bytes at 14 to 30,
  // the last of which selects TAIL at 34. The old SWEPT entry takes its select
  // field 46 bytes on, so the header at 18 misses the first window in step 3
  // and reads past the 64 bytes in the next pass. The new entry takes it 2
  // bytes on. A write reaches every step's copy in one cycle, and step k of a
  // pass granted in cycle g reads in g + 3k, so each outcome bounds the cycle
  // of the write:
  //
  //   outcome                                   write cycle
  //   step 2 new, 2 passes                      g + 6 or before
  //   step 2 old and step 3 new, 2 passes       g + 7 to g + 9
  //   step 3 old, 3 passes or DATA_END          g + 10 or after
  //
  // The probes of a round are granted one a cycle and must agree on one
  // cycle. A step 4 that parses after step 3 has ended the pass shows as the
  // second outcome for a write in g + 10 to g + 12, which the step 2 reads
  // of the probes granted 3 to 5 cycles later contradict.
  localparam logic [4:0]  S_SWEPT       = 5'd24;
  localparam logic [4:0]  S_SWEPT_OLD   = 5'd25;   // the model's copy of the old entry
  localparam int          T_SWEPT_IN    = 24;
  localparam int          T_SWEPT_OUT   = 25;
  localparam logic [15:0] ET_SWEPT      = 16'h9100;
  localparam logic [15:0] SWEPT_END     = 16'h7e7e;
  localparam int          SWEEP_PROBES  = 15;
  localparam int          STEP2_READ    = 6;       // cycles after the grant
  localparam int          STEP3_READ    = 9;
  localparam int          FIRST_REENTRY = 16;      // cycles after the first probe's grant

  function automatic logic [45:0] swept_entry(bit fits);
    return state_entry(fits ? 7'd101 : 7'd100, 4, 0, 0, 0, fits ? 2 : 46, S_SWEPT, 1'b1, 1'b0, 4'b0000);
  endfunction

  function automatic packet_image_t sweep_image();
    packet_image_t image;
    image = '0;
    packet_builder::put_eth(image, ET_SWEPT);
    image.data[8*32 +: 16] = {SWEPT_END[7:0], SWEPT_END[15:8]};
    return image;
  endfunction

  task automatic state_write_sweep(int rounds);
    packet_image_t image;
    parse_graph_t  graph;
    logic [255:0]  outcomes [4];
    int            seen [4] = '{0, 0, 0, 0};
    logic [45:0]   entry;
    tx_packet_t    probe;
    int            placed;

    write_trans(T_SWEPT_OUT, trans_entry(S_SWEPT, 5'b11111, SWEPT_END, 16'hffff, S_TAIL));
    write_state(S_SWEPT, swept_entry(1'b0));
    write_trans(T_SWEPT_IN, trans_entry(S_ETH, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT));

    // Outcomes by the read that first sees the new entry
    image = sweep_image();
    graph = current_graph;
    outcomes[3] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    graph.states[S_SWEPT] = swept_entry(1'b1);
    outcomes[0] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    graph.states[S_SWEPT_OLD] = swept_entry(1'b0);
    graph.transitions[T_SWEPT_IN] = trans_entry(S_ETH, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT_OLD);
    outcomes[1] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
    outcomes[2] = outcomes[1];
    outcomes[2][247:244] = 4'd2;
    if (outcomes[0][255:253] != REASON_ACCEPT || outcomes[0][247:244] != 4'd1 || outcomes[1][247:244] != 4'd1
        || outcomes[1] == outcomes[0] || outcomes[3][255:253] != REASON_DATA_END)
      fail("sweep probes do not parse as planned");

    placed = 0;
    for (int round = 0; round < rounds; round++) begin
      int indices [$];
      bit taken [int];
      int first_grant;
      int earliest;
      int latest;
      bit telling;

      if (round > 0)
        write_state(S_SWEPT, swept_entry(1'b0));
      entry = swept_entry(1'b1);
      fork
        begin
          reg_write(A_STATE + 12'(8 * S_SWEPT), entry[31:0]);
          reg_write(A_STATE + 12'(8 * S_SWEPT + 4), {18'd0, entry[45:32]});
        end
        // One cycle later against the write in each round
        begin
          wait (psel === 1'b1);
          wait_cycles(round);
          repeat (SWEEP_PROBES) begin
            probe = make_packet(sweep_image(), 64);
            indices.push_back(probe.index);
            open_result[probe.index] = 'x;
            send_queue.push_back(probe);
          end
        end
      join
      current_graph.states[S_SWEPT] = entry;
      wait_drain();

      // Bounds on the write cycle
      earliest = -1000000;
      latest = 1000000;
      first_grant = accept_cycle_of[indices[0]];
      foreach (indices[position]) begin
        int index;
        int at;
        int kind;

        index = indices[position];
        at = accept_cycle_of[index];
        kind = -1;
        foreach (outcomes[outcome])
          if (open_result[index] === outcomes[outcome])
            kind = outcome;
        if (kind < 0) begin
          fail($sformatf("sweep probe %0d gave %h, none of its four outcomes", index, open_result[index]));
          continue;
        end
        seen[kind]++;
        open_result.delete(index);

        // A first beat that meets a re-entry is held, so its grant is not known
        if (at - first_grant >= FIRST_REENTRY)
          continue;
        taken[at] = 1'b1;
        if (kind == 0 && at + STEP2_READ < latest)
          latest = at + STEP2_READ;
        if (kind == 1 && at + STEP3_READ < latest)
          latest = at + STEP3_READ;
        if (kind == 1 && at + STEP2_READ + 1 > earliest)
          earliest = at + STEP2_READ + 1;
        if (kind >= 2 && at + STEP3_READ + 1 > earliest)
          earliest = at + STEP3_READ + 1;
      end

      // A round tells when it has a probe whose step 3 read came 1 to 3
      // cycles before the write, and a later one whose step 2 read came
      // at or after that
      telling = 1'b0;
      if (earliest > latest)
        fail($sformatf("sweep round %0d: probes put the state write after cycle %0d and at or before cycle %0d",
                       round, earliest - 1, latest));
      else if (earliest == latest)
        for (int early = earliest - STEP3_READ - 3; early < earliest - STEP3_READ; early++)
          for (int late = early + STEP3_READ - STEP2_READ; late < earliest - STEP2_READ; late++)
            if (taken.exists(early) && taken.exists(late))
              telling = 1'b1;
      if (telling)
        placed++;
    end

    note($sformatf("state write sweep: %0d of %0d rounds place the write 1 to 3 cycles after a step 3 read; outcomes %0d new, %0d mixed, %0d in 3 passes, %0d old",
                   placed, rounds, seen[0], seen[1], seen[2], seen[3]));
    if (placed < 3)
      fail($sformatf("%0d of %0d sweep rounds placed the state write just after a step 3 read, fewer than 3",
                     placed, rounds));
    write_trans(T_SWEPT_IN, {1'b0, current_graph.transitions[T_SWEPT_IN][46:0]});
  endtask

  // STATE WRITE ACROSS A STEP 2 END
  // The swept state again, now with an old entry that takes its select field
  // 50 bytes on, so that a SWEPT header at 14 or 18 misses the first window.
  // The probe above meets the entry first in step 2 (a near probe), and a
  // VLAN probe, whose VLAN header selects SWEPT at 18, in step 3:
  //
  //   probe   outcome                                 write cycle
  //   near    step 2 new, 2 passes                    g + 6 or before
  //   near    step 2 old, 3 passes or DATA_END        g + 7 or after
  //   VLAN    step 3 new, 2 passes                    g + 9 or before
  //   VLAN    step 3 old, 3 passes or DATA_END        g + 10 or after
  //
  // Near and VLAN probes alternate, one a cycle. A step 3 that parses after
  // step 2 has ended the pass turns a near probe into a new one for a write
  // in g + 7 to g + 9, which the step 3 reads of the VLAN probes granted up
  // to 3 cycles before it contradict.
  localparam int T_SWEPT_VLAN = 26;

  function automatic logic [45:0] swept_far_entry();
    return state_entry(7'd102, 4, 0, 0, 0, 50, S_SWEPT, 1'b1, 1'b0, 4'b0000);
  endfunction

  function automatic packet_image_t sweep_vlan_image();
    packet_image_t image;
    image = '0;
    packet_builder::put_eth(image, ET_VLAN);
    packet_builder::put_vlan(image, ET_SWEPT);
    image.data[8*32 +: 16] = {SWEPT_END[7:0], SWEPT_END[15:8]};
    return image;
  endfunction

  task automatic step2_write_sweep(int rounds);
    packet_image_t image;
    parse_graph_t  graph;
    logic [255:0]  outcomes [6];                   // near then VLAN: new, 3 passes, old
    int            seen [6] = '{0, 0, 0, 0, 0, 0};
    int            first_read [2] = '{STEP2_READ, STEP3_READ};
    logic [45:0]   entry;
    tx_packet_t    probe;
    int            placed;

    write_trans(T_SWEPT_IN, trans_entry(S_ETH, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT));
    write_trans(T_SWEPT_VLAN, trans_entry(S_VLAN, 5'b11111, ET_SWEPT, 16'hffff, S_SWEPT));
    write_state(S_SWEPT, swept_far_entry());

    // Outcomes of each kind of probe
    for (int kind = 0; kind < 2; kind++) begin
      image = (kind == 0) ? sweep_image() : sweep_vlan_image();
      graph = current_graph;
      outcomes[3 * kind + 2] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
      graph.states[S_SWEPT] = swept_entry(1'b1);
      outcomes[3 * kind] = parse_model::parse_packet(graph.states, graph.transitions, image.data, 64).result;
      outcomes[3 * kind + 1] = outcomes[3 * kind];
      outcomes[3 * kind + 1][247:244] = 4'd2;
      if (outcomes[3 * kind][255:253] != REASON_ACCEPT || outcomes[3 * kind][247:244] != 4'd1
          || outcomes[3 * kind + 2][255:253] != REASON_DATA_END || outcomes[3 * kind + 2][247:244] != 4'd1)
        fail("step 2 sweep probes do not parse as planned");
    end

    placed = 0;
    for (int round = 0; round < rounds; round++) begin
      int indices [$];
      int kinds [$];
      int kind_at [int];
      int first_grant;
      int earliest;
      int latest;
      bit telling;

      if (round > 0)
        write_state(S_SWEPT, swept_far_entry());
      entry = swept_entry(1'b1);
      fork
        begin
          reg_write(A_STATE + 12'(8 * S_SWEPT), entry[31:0]);
          reg_write(A_STATE + 12'(8 * S_SWEPT + 4), {18'd0, entry[45:32]});
        end
        begin
          wait (psel === 1'b1);
          wait_cycles(round);
          for (int position = 0; position < SWEEP_PROBES; position++) begin
            probe = make_packet((position % 2 == 0) ? sweep_image() : sweep_vlan_image(), 64);
            indices.push_back(probe.index);
            kinds.push_back(position % 2);
            open_result[probe.index] = 'x;
            send_queue.push_back(probe);
          end
        end
      join
      current_graph.states[S_SWEPT] = entry;
      wait_drain();

      // Bounds on the write cycle
      earliest = -1000000;
      latest = 1000000;
      first_grant = accept_cycle_of[indices[0]];
      foreach (indices[position]) begin
        int index;
        int at;
        int kind;
        int found;

        index = indices[position];
        kind = kinds[position];
        at = accept_cycle_of[index];
        found = -1;
        for (int outcome = 0; outcome < 3; outcome++)
          if (open_result[index] === outcomes[3 * kind + outcome])
            found = outcome;
        if (found < 0) begin
          fail($sformatf("step 2 sweep probe %0d (%s) gave %h, none of its three outcomes", index,
                         kind == 0 ? "near" : "VLAN", open_result[index]));
          continue;
        end
        seen[3 * kind + found]++;
        open_result.delete(index);

        if (at - first_grant >= FIRST_REENTRY)
          continue;
        kind_at[at] = kind;
        if (found == 0 && at + first_read[kind] < latest)
          latest = at + first_read[kind];
        if (found > 0 && at + first_read[kind] + 1 > earliest)
          earliest = at + first_read[kind] + 1;
      end

      // A round tells when, for every write cycle that its probes allow, a
      // near probe read in step 2 before the write and in step 3 at or after
      // it, and a VLAN probe granted at most 3 cycles before that one read in
      // step 3 before the write
      telling = 1'b0;
      if (earliest > latest)
        fail($sformatf("step 2 sweep round %0d: probes put the state write after cycle %0d and at or before cycle %0d",
                       round, earliest - 1, latest));
      else if (earliest > -1000000 && latest < 1000000) begin
        telling = 1'b1;
        for (int landing = earliest; landing <= latest; landing++) begin
          bit caught;
          caught = 1'b0;
          for (int near = landing - STEP3_READ; near < landing - STEP2_READ; near++)
            for (int vlan = near - (STEP3_READ - STEP2_READ); vlan < landing - STEP3_READ; vlan++)
              if (kind_at.exists(near) && kind_at.exists(vlan) && kind_at[near] == 0 && kind_at[vlan] == 1)
                caught = 1'b1;
          if (!caught)
            telling = 1'b0;
        end
      end
      if (telling)
        placed++;
    end

    note($sformatf("step 2 sweep: %0d of %0d rounds place the write between a near probe's step 2 and 3 reads, after a VLAN probe's step 3 read; near %0d new, %0d in 3 passes, %0d old; VLAN %0d new, %0d in 3 passes, %0d old",
                   placed, rounds, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5]));
    if (placed < 3)
      fail($sformatf("%0d of %0d step 2 sweep rounds placed the state write between a near probe's step 2 and 3 reads, fewer than 3",
                     placed, rounds));
    write_trans(T_SWEPT_IN, {1'b0, current_graph.transitions[T_SWEPT_IN][46:0]});
    write_trans(T_SWEPT_VLAN, {1'b0, current_graph.transitions[T_SWEPT_VLAN][46:0]});
  endtask

  task automatic run_tables();
    int          live_states [9] = '{S_ETH, S_VLAN, S_MPLS, S_CW, S_IPV4, S_TCP, S_UDP, S_IPV6, S_HOPOPT};
    int          deep_states [4] = '{S_MPLS, S_IPV4, S_MPLS, S_ROUTING};
    logic [31:0] value;
    logic [11:0] unlisted [6] = '{12'h0f4, 12'h010, 12'h0fc, 12'h300, 12'h800, 12'hffc};
    parse_graph_t graph;

    power_on();

    // Block registers while stopped
    reg_expect(A_ID + 12'd3, BLOCK_ID);
    status_read(value);
    if (value[4:0] !== 5'b00110)
      fail($sformatf("STATUS %b after reset, expected stopped and idle", value[4:0]));
    foreach (unlisted[index]) begin
      expect_slverr(1'b0, unlisted[index], "unlisted");
      expect_slverr(1'b1, unlisted[index], "unlisted");
    end
    reg_expect(A_ID, BLOCK_ID);

    // Back to back, errors next to core transfers that wait for the handshake
    // and to transfers that end at once: an error belongs to its own transfer
    apb_back_to_back('{
      '{1'b0, 12'h0f4,           32'h0,         32'h0,    1'b1},
      '{1'b0, A_CONTROL,         32'h0,         32'h1,    1'b0},
      '{1'b1, 12'h800,           32'h1234_5678, 32'h0,    1'b1},
      '{1'b0, A_ID,              32'h0,         BLOCK_ID, 1'b0},
      '{1'b0, 12'h300,           32'h0,         32'h0,    1'b1},
      '{1'b1, A_CONTROL,         32'h1,         32'h0,    1'b0},
      '{1'b0, A_STATUS,          32'h0,         32'h6,    1'b0},
      '{1'b1, 12'h010,           32'hffff_ffff, 32'h0,    1'b1},
      '{1'b1, A_TRANS + 12'h028, 32'h0,         32'h0,    1'b0},
      '{1'b0, 12'hffc,           32'h0,         32'h0,    1'b1},
      '{1'b0, A_CONTROL,         32'h0,         32'h1,    1'b0}});

    // Load and read back while stopped
    graph = main_graph();
    for (int index = 0; index < 32; index++)
      graph.states[index][45:42] = 4'(packet_builder::random_word());
    current_graph = graph;
    load_tables(graph);
    for (int index = 0; index < 32; index++)
      check_state(index);
    for (int index = 0; index < 32; index++)
      check_trans(index);

    // Full load
    traffic = TRAFFIC_RANDOM;
    start_core();
    ready_mode = READY_ALWAYS;
    source_mode = SOURCE_SATURATE;
    wait_accepted(40);

    for (int index = 0; index < 32; index += 3)
      check_state(index);
    for (int index = 1; index < 32; index += 4)
      check_trans(index);
    status_read(value);
    if (value[ST_IDLE] !== 1'b0 || value[ST_STOPPED] !== 1'b0)
      fail($sformatf("STATUS %b under load", value[4:0]));
    reg_expect(A_ID, BLOCK_ID);

    // Rewrites with the same effect on live entries
    write_state(S_ETH, {4'h6, current_graph.states[S_ETH][41:0]});
    write_state(S_IPV4, {4'h9, current_graph.states[S_IPV4][41:0]});
    write_trans(0, trans_entry(S_ETH, 5'b11110, ET_IPV6, 16'hffff, S_TLV, 1'b0));
    write_trans(T_IPV4_ALT, ipv4_alt_trans_entry());
    wait_accepted(packets_accepted + 30);
    write_trans(1, {1'b0, current_graph.transitions[1][46:0]});
    wait_accepted(packets_accepted + 30);
    check_trans(1);
    check_trans(T_IPV4_ALT);
    write_trans(1, {1'b1, current_graph.transitions[1][46:0]});
    wait_accepted(packets_accepted + 20);

    // Same-value rewrites of the live states, so that some land in the cycle
    // of a step's read and must be forwarded
    for (int round = 0; round < 64; round++) begin
      int index;
      index = live_states[round % $size(live_states)];
      write_state(index, current_graph.states[index]);
    end

    // The same with MPLS stacks, whose fourth step always reads a live state
    traffic = TRAFFIC_STACKS128;
    for (int round = 0; round < 64; round++) begin
      int index;
      index = deep_states[round % $size(deep_states)];
      write_state(index, current_graph.states[index]);
    end
    traffic = TRAFFIC_RANDOM;
    wait_accepted(packets_accepted + 20);

    // New state reached only by traffic that starts after the write
    write_state(S_SPARE, spare_state_entry());
    write_trans(T_SPARE, spare_trans_entry());
    allow_spare = 1'b1;
    wait_accepted(packets_accepted + 120);
    check_state(S_SPARE);
    check_trans(T_SPARE);
    check_state(S_ETH);
    wait_drain();

    // State writes that land between the reads of a pass's last steps
    state_write_sweep(24);
    step2_write_sweep(24);

    // EVENTS while stopped. A write neither clears nor sets a bit.
    reg_write(A_CONTROL, 32'd1);
    expect_stopped = 1'b1;
    events_expect_pending("after the traffic");
    events_write(32'hffff_ffff);
    events_read("stopped", value);
    if (value == 32'd0)
      fail("EVENTS reads 0 while stopped");
    events_write(32'h0000_0007);
    events_read("stopped, after a write", value);
    if (value != 32'd0)
      fail($sformatf("EVENTS reads %h after it was cleared", value));
    start_core();

    // EVENTS among transfers back to back, with BACKPRESSURE and MISS
    // pending. No CONTROL access, write or error may clear a bit.
    fill_slots(STACK_ARP, REASON_MISS);
    refuse_once();
    ready_mode = READY_ALWAYS;
    wait_drain();
    if (event_model.pending() !== 4'b1001)
      fail($sformatf("EVENTS bits %b pending before the back-to-back reads, expected 1001", event_model.pending()));
    apb_back_to_back('{
      '{1'b0, A_CONTROL,         32'h0,         32'h0,    1'b0},
      '{1'b1, A_CONTROL,         32'h0,         32'h0,    1'b0},
      '{1'b1, A_EVENTS,          32'hffff_ffff, 32'h0,    1'b0},
      '{1'b0, 12'h0f4,           32'h0,         32'h0,    1'b1},
      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0},
      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0},
      '{1'b0, A_STATE + 12'h00c, 32'h0,         {18'd0, current_graph.states[1][45:32]}, 1'b0},
      '{1'b0, A_CONTROL,         32'h0,         32'h0,    1'b0},
      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0}});
    note($sformatf("%0d EVENTS reads back to back, %0d with BACKPRESSURE", chained_event_reads, chained_backpressure));
    if (chained_backpressure == 0)
      fail("no back-to-back EVENTS read returned BACKPRESSURE");
  endtask

  // Core reset in mid-traffic, then reload
  task automatic core_reset_pulse();
    logic [31:0] value;
    logic        error;

    events_expect_pending("before the core reset");
    @(posedge clk);
    #(clk_period * 0.3);
    expect_stopped = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_slverr(1'b0, A_CONTROL, "core in reset");
    expect_slverr(1'b1, A_CONTROL, "core in reset");
    expect_slverr(1'b0, A_EVENTS, "core in reset");
    expect_slverr(1'b1, A_EVENTS, "core in reset");
    expect_slverr(1'b1, A_TRANS + 12'd4, "core in reset");
    expect_slverr(1'b0, A_STATE, "core in reset");
    status_read(value);
    if (value[ST_CORE_RESET] !== 1'b1)
      fail($sformatf("STATUS %b during core reset", value[4:0]));

    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;

    // An access at once may still see the core in reset, or else sees it stopped
    apb_access(1'b0, A_CONTROL, 32'd0, value, error);
    if (!error && value[0] !== 1'b1)
      fail($sformatf("CONTROL reads %h right after core reset", value));
    reg_expect(A_CONTROL, 32'd1, 32'd1);
    events_read("after core reset", value);
    if (value != 32'd0)
      fail($sformatf("EVENTS reads %h after core reset", value));

    // Every transition entry is invalid after a core reset
    for (int index = 0; index < 32; index++) begin
      reg_read(A_TRANS + 12'(8 * index + 4), value);
      if (value[15] !== 1'b0)
        fail($sformatf("transition entry %0d still valid after core reset", index));
    end
    load_tables(main_graph());
    start_core();
  endtask

  int cuts_lost = 0;
  int cuts_kept = 0;

  task automatic run_resets();
    logic [31:0] value;
    logic        error;
    logic [31:0] unused;
    logic [14:0] status;
    logic [3:0]  pending;
    int          counted;
    int          start;
    realtime     served;

    bring_up(TRAFFIC_RANDOM);
    gap_between_percent = 15;
    gap_inside_percent = 15;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    source_mode = SOURCE_SATURATE;
    wait_accepted(80);

    // rst_n alone, with every slot full and beats refused
    ready_mode = READY_LOW;
    counted = refusals_counted;
    start = cycle;
    while (refusals_counted < counted + 20 && cycle - start < 2000)
      @(posedge clk);
    if (!event_model.pending()[3])
      fail("BACKPRESSURE is not pending before the core reset");
    core_reset_pulse();
    ready_mode = READY_RANDOM;
    wait_accepted(packets_accepted + 80);

    // presetn alone, cutting a table write that changes nothing. Results and
    // beats are held back meanwhile, so the EVENTS bits pending before must
    // read back.
    refuse_once();
    if (!event_model.pending()[3])
      fail("BACKPRESSURE is not pending before presetn");
    reg_write(A_TRANS + 12'd8, current_graph.transitions[1][31:0]);
    fork
      begin
        apb_access(1'b1, A_TRANS + 12'd12, {16'd0, current_graph.transitions[1][47:32]}, unused, error);
      end
      begin
        repeat (3) @(posedge pclk);
        #1.2;
        presetn = 1'b0;
        repeat (4) begin
          @(posedge pclk);
          #1.0;
          if (pready !== 1'b0)
            fail("pready is 1 during presetn");
        end
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    reg_expect(A_ID, BLOCK_ID);
    check_trans(1);
    events_read("after presetn", value);
    if (value == 32'd0)
      fail("EVENTS reads 0 after presetn");

    // An EVENTS read cut by presetn after the core served it loses the bits.
    // The cut comes one pclk cycle before pready would, which is later than
    // the core takes the request by the acknowledge synchronizer's two
    // cycles. The time is taken from a read just before.
    for (int round = 0; round < 3; round++) begin
      events_check("to time a read");
      served = apb_ready_time - apb_select_time;
      refuse_once();
      pending = event_model.pending();
      fork
        apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
        begin
          wait (psel === 1'b1);
          #(served - 5.0);
          presetn = 1'b0;
          event_model.lost_read(apb_first_cycle, cycle);
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      events_read("after a read cut once served", value);
      if (pending[3] && value == 32'd0)
        cuts_lost++;

      // One cut in its setup phase, before the request can reach the core,
      // leaves the bits for the next read
      refuse_once();
      pending = event_model.pending();
      fork
        apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
        begin
          wait (psel === 1'b1);
          #1.0;
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      events_read("after a read cut before the core took it", value);
      if (pending[3] && value[3:0] == pending)
        cuts_kept++;
    end
    note($sformatf("reads cut by presetn: %0d lost the bits, %0d kept them", cuts_lost, cuts_kept));
    if (cuts_lost == 0 || cuts_kept == 0)
      fail("a read cut by presetn was not seen to lose and to keep the bits");
    ready_mode = READY_RANDOM;
    source_mode = SOURCE_SATURATE;
    wait_accepted(packets_accepted + 60);

    // trst_n alone returns the TAP to IDCODE
    tap_ir(IR_BYPASS);
    @(posedge tck);
    #3.3;
    trst_n = 1'b0;
    #25.0;
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idcode();
    wait_accepted(packets_accepted + 40);

    // trst_n aborts a running March and leaves the core stopped
    bist_select(1'b1);
    bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
    value = 32'd0;
    for (int poll = 0; poll < 2000 && value[ST_BIST_ACTIVE] !== 1'b1; poll++)
      status_read(value);
    if (value[ST_BIST_ACTIVE] !== 1'b1)
      fail("BIST_ACTIVE never came");
    expect_stopped = 1'b1;
    if (expected.size() != 0)
      fail($sformatf("March started with %0d packets in flight", expected.size()));
    #7.1;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tap_move(1'b0);
    wait_cycles(20);
    status_read(value);
    if (value[ST_BIST_ACTIVE] !== 1'b0 || value[ST_STOPPED] !== 1'b1)
      fail($sformatf("STATUS %b after trst_n during BIST", value[4:0]));
    reg_expect(A_CONTROL, 32'd1, 32'd1);
    bist_status(status);
    if (status[0] !== 1'b0)
      fail("BIST done after an aborted run");
    bist_refuse_after = -1;
    load_tables(main_graph());
    start_core();
    wait_accepted(packets_accepted + 60);
    wait_drain();
  endtask

  task automatic run_bist_traffic();
    logic [31:0] value;
    logic [14:0] status;
    bit          done;
    int          start;

    bring_up(TRAFFIC_STACKS256);
    ready_mode = READY_ALWAYS;
    gap_inside_percent = 10;
    arrival_rate = 0.2;
    source_mode = SOURCE_PACED;
    wait_accepted(40);

    // Stop the source half way through a four-beat packet
    hold_at_mid_packet = 1'b1;
    start = cycle;
    while (!hold_ingress && cycle - start < 4000)
      @(posedge clk);
    if (!hold_ingress)
      fail("no four-beat packet to hold");
    source_mode = SOURCE_NONE;
    events_check("before BIST");
    bist_select(1'b1);
    bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
    wait_cycles(60);
    status_read(value);
    if (value[ST_BIST_DRAIN] !== 1'b1)
      fail($sformatf("STATUS %b while an open packet holds BIST back", value[4:0]));
    wait_cycles(100);
    hold_ingress = 1'b0;

    // A new packet waits behind the open one through the drain, the March
    // and the start. None of its refusals may set BACKPRESSURE.
    send_queue.push_back(make_traffic_packet());

    value = 32'd0;
    for (int poll = 0; poll < 2000 && value[ST_BIST_ACTIVE] !== 1'b1; poll++)
      status_read(value);
    if (value[ST_BIST_ACTIVE] !== 1'b1)
      fail("BIST_ACTIVE never came");
    expect_stopped = 1'b1;
    if (expected.size() != 0)
      fail($sformatf("March started with %0d packets in flight", expected.size()));
    expect_slverr(1'b0, A_STATE + 12'h10, "March running");
    expect_slverr(1'b1, A_STATE + 12'h14, "March running");
    events_check("March running");

    bist_wait_done(30000, done);
    bist_status(status);
    if (status !== 15'b1)
      fail($sformatf("BIST_STATUS %b after the March, expected done only", status));
    bist_select(1'b0);
    bist_refuse_after = -1;
    load_tables(main_graph());
    start_core();
    wait_drain();
    events_check("after the start");
    if (refusals_bist == 0)
      fail("no beat was refused while BIST drained the core");
    if (refusals_starting == 0)
      fail("no beat waited across the start");
    source_mode = SOURCE_PACED;
    wait_accepted(packets_accepted + 40);
    wait_drain();
  endtask

  task automatic run_slot_reuse();
    packet_image_t image;
    tx_packet_t    packet;
    int            lengths [6] = '{1, 63, 64, 65, 255, 256};

    bring_up(TRAFFIC_RANDOM);

    // Every slot holds a 16-layer result
    ready_mode = READY_LOW;
    for (int index = 0; index < 40; index++) begin
      image = packet_builder::build_stack(STACK_LOOP);
      packet_builder::pad_to(image, 64);
      send_queue.push_back(make_packet(image, 64));
    end
    wait_cycles(400);
    if (expected.size() != SLOTS)
      fail($sformatf("%0d packets taken with the result port closed, expected %0d", expected.size(), SLOTS));
    ready_mode = READY_ALWAYS;
    wait_drain();

    // Then two-layer packets in the same slots
    ready_mode = READY_LOW;
    for (int index = 0; index < 40; index++) begin
      image = packet_builder::build_stack(STACK_TAIL);
      packet_builder::pad_to(image, 20);
      send_queue.push_back(make_packet(image, 20));
    end
    wait_cycles(300);
    ready_mode = READY_ALWAYS;
    wait_drain();

    // Deep stacks whose later beats come long after the first pass has
    // ended, into slots that held other packets: each re-entry must wait for
    // its line and must not read what the slot held before. The result port
    // stays closed, so the packets take all 32 slots in turn.
    stall_after_first = 40;
    ready_mode = READY_LOW;
    for (int index = 0; index < SLOTS; index++) begin
      image = packet_builder::build_stack(index % 2 ? STACK_MPLS8_CW_ETH_IPV4_TCP : STACK_IPV6_SRH6_TCP);
      packet_builder::pad_to(image, 192);
      send_queue.push_back(make_packet(image, 192));
    end
    wait_cycles(SLOTS * 60);
    ready_mode = READY_ALWAYS;
    wait_drain();
    stall_after_first = 0;

    // A re-entry waits until the half-line of its window that holds its select
    // field is written. In round k the parse ends at the first WIDE header
    // whose select field lies in beat k, in pass 4k - 2, and beat k of every
    // packet is held back until well after that pass could be granted (16
    // cycles a pass). A pass granted before the beat is written sees other
    // bytes there and parses on. The result port stays closed, so each round
    // puts one packet in every slot.
    for (int late = 1; late <= 3; late++) begin
      late_beat = late;
      late_cycles = 16 * (4 * late - 2) + 24;
      ready_mode = READY_LOW;
      for (int index = 0; index < SLOTS; index++)
        send_queue.push_back(make_late_select_packet(late));
      wait_accepted(packets_accepted + SLOTS, SLOTS * (late_cycles + 20));
      ready_mode = READY_ALWAYS;
      wait_drain();
    end
    late_beat = 0;

    // Select field at byte 63 of the first header
    write_state(S_ETH, probe_start_graph().states[S_ETH]);
    foreach (lengths[index]) begin
      image = packet_builder::build_stack(STACK_ETH_IPV4_TCP);
      packet_builder::pad_to(image, lengths[index]);
      send_and_wait(make_packet(image, lengths[index]));
    end
    write_state(S_ETH, main_graph().states[S_ETH]);

    // Short, long and odd packets
    noisy_fields = 1'b1;
    foreach (lengths[index]) begin
      image = packet_builder::build_stack(STACK_IPV6_HOPOPT_SRH_DSTOPT_TCP);
      packet_builder::pad_to(image, lengths[index]);
      send_and_wait(make_packet(image, lengths[index]));
    end
    for (int extra = 1; extra <= 3; extra++) begin
      image = packet_builder::build_stack(STACK_MPLS12_CW_ETH_IPV6_UDP);
      packet_builder::pad_to(image, 256);
      send_and_wait(make_packet(image, 256, extra));
    end
    image = packet_builder::build_stack(STACK_QINQ_IPV4_TCP);
    packet_builder::pad_to(image, 42);
    send_and_wait(make_packet(image, 42));
    image = packet_builder::build_stack(STACK_ETH_IPV6_HOPOPT_TCP);
    packet_builder::pad_to(image, 70);
    send_and_wait(make_packet(image, 70));
    image = '0;
    packet_builder::put_eth(image, ET_TLV);
    packet_builder::put_tlv(image, 8'h01, 255);
    send_and_wait(make_packet(image, 256));
    image = packet_builder::build_stack(STACK_WIDE_CHAIN);
    send_and_wait(make_packet(image, 256));

    // Orphan beats between packets are dropped
    orphan_percent = 50;
    for (int index = 0; index < 20; index++)
      send_queue.push_back(make_random_packet());
    wait_drain();
    orphan_percent = 0;
  endtask

  // ONE RESULT A CYCLE
  // State 0 accepts, so every packet ends in the first step of its first pass
  function automatic tx_packet_t make_one_pass_packet();
    packet_image_t image;
    tx_packet_t    packet;

    image = packet_builder::build_stack(STACK_ETH_IPV4_TCP);
    packet_builder::pad_to(image, 64);
    packet = make_packet(image, 64);
    if (packet.outcome.passes != 5'd1 || packet.outcome.result[255:253] != REASON_ACCEPT)
      fail($sformatf("one-pass packet %0d takes %0d passes, reason %0d", packet.index, packet.outcome.passes,
                     packet.outcome.result[255:253]));
    return packet;
  endfunction

  task automatic run_result_rate();
    localparam int WARMUP = 100;
    localparam int WINDOW_PACKETS = 1000;
    logic [31:0] value;
    int          first;
    int          accepted;
    int          stalls;
    int          refusals;
    int          window_cycles;
    int          taken;
    int          first_taken;
    int          last_taken;
    real         passes_per_kcycle;

    bring_up(TRAFFIC_RANDOM);
    write_state(S_ETH, state_entry(H_ETH, 14, 0, 0, 0, 0, 5'd0, 1'b0, 1'b1, 4'b0000));
    ready_mode = READY_ALWAYS;

    // A one-beat packet in every cycle, res_ready at 1
    first = packets_made;
    accepted = packets_accepted;
    stalls = stall_first_beat + stall_later_beat;
    refusals = refusals_counted + refusals_maybe;
    while (packets_accepted - accepted < WARMUP + WINDOW_PACKETS + 1) begin
      while (send_queue.size() < 4)
        send_queue.push_back(make_one_pass_packet());
      @(posedge clk);
    end
    wait_drain();
    stalls = stall_first_beat + stall_later_beat - stalls;
    refusals = refusals_counted + refusals_maybe - refusals;

    window_cycles = accept_cycle_of[first + WARMUP + WINDOW_PACKETS] - accept_cycle_of[first + WARMUP];
    passes_per_kcycle = real'(WINDOW_PACKETS) * 1000.0 / real'(window_cycles);
    note($sformatf("one-pass packets every cycle: %0d passes in %0d cycles, %0.1f passes per kcycle, in_ready low against %0d beats",
                   WINDOW_PACKETS, window_cycles, passes_per_kcycle, stalls));
    if ($rtoi(passes_per_kcycle * 10.0 + 0.5) < 10000)
      fail($sformatf("one-pass packets offered every cycle run at %0.1f passes per kcycle, below 1000", passes_per_kcycle));
    if (stalls > 0)
      fail($sformatf("in_ready was low against %0d offered beats of one-pass traffic with res_ready at 1", stalls));
    events_read("after one-pass traffic", value);
    if (value[3] !== 1'b0 || refusals > 0)
      fail($sformatf("one-pass traffic with res_ready at 1 had %0d refusals and left EVENTS at %h", refusals, value));

    // 32 results waiting, then res_ready at 1
    ready_mode = READY_LOW;
    wait_cycles(2);
    first = packets_made;
    repeat (SLOTS)
      send_queue.push_back(make_one_pass_packet());
    wait_accepted(packets_accepted + SLOTS, 400);
    wait_cycles(60);
    ready_mode = READY_ALWAYS;
    wait_drain();

    first_taken = 1 << 30;
    last_taken = -1;
    for (int index = first; index < first + SLOTS; index++)
      if (latency_of.exists(index)) begin
        taken = accept_cycle_of[index] + latency_of[index];
        if (taken < first_taken)
          first_taken = taken;
        if (taken > last_taken)
          last_taken = taken;
      end
    note($sformatf("%0d waiting results left in %0d cycles", SLOTS, last_taken - first_taken + 1));
    if (last_taken - first_taken != SLOTS - 1)
      fail($sformatf("%0d waiting results took %0d cycles to leave with res_ready at 1, expected %0d",
                     SLOTS, last_taken - first_taken + 1, SLOTS));
  endtask

  // BIST SELECTED WITH THE CORE STOPPED
  // Every state is a 4-byte header with its select field at byte 60 and no
  // transition, so a pass parses one header and a packet of 256 bytes takes
  // 16 passes
  function automatic parse_graph_t one_header_graph();
    parse_graph_t graph;
    graph = '0;
    for (int index = 0; index < 32; index++)
      graph.states[index] = state_entry(7'(index + 1), 4, 0, 0, 0, 60, 5'd0, 1'b1, 1'b0, 4'b0000);
    return graph;
  endfunction

  // STOP is written while packets are in flight, and BIST selected 50 cycles
  // after the write ends. With paced set, random packets keep arriving
  // through the write, so that a first beat can be taken in the cycle STOP is
  // set. Beats of an open packet may still be taken while STOP is set.
  task automatic stopped_bist_round(bit paced);
    logic [14:0]   status;
    packet_image_t image;
    bit            done;
    int            select_cycle;
    int            during_write;

    ready_mode = READY_ALWAYS;
    if (paced) begin
      arrival_rate = 0.5;
      source_mode = SOURCE_PACED;
    end else
      for (int index = 0; index < 20; index++) begin
        image = '0;
        packet_builder::pad_to(image, 256);
        send_queue.push_back(make_packet(image, 256));
      end
    wait_cycles(120);

    during_write = packets_accepted;
    reg_write(A_CONTROL, 32'd1);
    during_write = packets_accepted - during_write;
    source_mode = SOURCE_NONE;
    stopped_open = 1'b1;
    wait_cycles(50);

    bist_select(1'b1);
    select_cycle = cycle;
    bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
    note($sformatf("BIST selected with STOP set, %0d packets in flight, %0d first beats taken during the STOP write",
                   expected.size(), during_write));
    if (expected.size() == 0)
      fail("no packet in flight when BIST was selected");

    bist_wait_done(20000, done);
    if (done) begin
      stopped_open = 1'b0;
      expect_stopped = 1'b1;
      note($sformatf("BIST done %0d cycles after the selection", cycle - select_cycle));
      if (cycle - select_cycle < MARCH_CYCLES)
        fail($sformatf("BIST done came %0d cycles after the selection, sooner than a March can run", cycle - select_cycle));
      if (cycle - select_cycle > 20000)
        fail($sformatf("BIST done came %0d cycles after the selection, above 20000", cycle - select_cycle));
      bist_status(status);
      if (status !== 15'b1)
        fail($sformatf("BIST_STATUS %b after the March, expected done only", status));
    end else
      fail($sformatf("with STOP set, BIST selected at cycle %0d was not done within 20000 cycles", select_cycle));
    if (expected.size() != 0) begin
      fail($sformatf("%0d packets in flight at the selection were not answered before the March", expected.size()));
      foreach (expected[tag])
        $display("  unanswered tag %h packet %0d accepted at cycle %0d", 16'(tag), expected[tag].index,
                 expected[tag].accept_cycle);
    end

    // Leave BIST and reload
    bist_select(1'b0);
    bist_refuse_after = -1;
    stopped_open = 1'b0;
    expect_stopped = 1'b1;
    reg_expect(A_CONTROL, 32'd1, 32'd1);
    load_tables(current_graph);
    start_core();
    wait_drain();
    events_check("after a stopped BIST round");
  endtask

  // Each round starts from reset, so that no done of an earlier March is left
  task automatic run_bist_stopped();
    for (int round = 0; round < 2; round++) begin
      power_on();
      current_graph = one_header_graph();
      load_tables(current_graph);
      start_core();
      stopped_bist_round(round == 1);
    end
  endtask

  // CORE RESET ACROSS AN APB TRANSFER
  // rst_n falls offset clk periods after the pclk edge that ends the setup
  // phase of a transfer and stays low for edges rising clk edges. Afterwards
  // CONTROL must read STOP, a transition entry written by the cut transfer
  // must read invalid and in_ready must stay 0. A cut transfer may have acted
  // before the reset, never after it.
  typedef enum int {CUT_CONTROL, CUT_TRANS, CUT_EVENTS} cut_kind_t;

  string cut_names [3] = '{"CONTROL write", "TRANS_HI write", "EVENTS read"};

  bit cut_watch = 1'b0;
  bit cut_ready_seen = 1'b0;

  always @(posedge clk)
    if (cut_watch && in_ready === 1'b1)
      cut_ready_seen = 1'b1;

  // Retries while the APB side still sees the core reset
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] value, output bit answered);
    logic error;
    answered = 1'b0;
    for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
      apb_access(1'b0, address, 32'd0, value, error);
      answered = error === 1'b0;
    end
  endtask

  task automatic reset_cut(cut_kind_t kind, int edges, real offset, int number, output bit failed);
    string       problems;
    logic [47:0] entry;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [3:0]  pending;
    logic        error;
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    packet_image_t image;
    int          index;
    bit          answered;

    problems = "";
    index = number % 32;
    case (kind)
      CUT_CONTROL: begin
        write = 1'b1;
        address = A_CONTROL;
        wdata = 32'd0;
      end
      CUT_TRANS: begin
        entry = trans_entry(5'(index), 5'b11111, 16'(16'h4000 + number), 16'hffff, 5'(index));
        reg_write(A_TRANS + 12'(8 * index), entry[31:0]);
        write = 1'b1;
        address = A_TRANS + 12'(8 * index + 4);
        wdata = {16'd0, entry[47:32]};
      end
      default: begin
        // One MISS result pending, then stopped
        start_core();
        image = packet_builder::build_stack(STACK_ARP);
        packet_builder::pad_to(image, 64);
        send_and_wait(make_packet(image, 64));
        reg_write(A_CONTROL, 32'd1);
        write = 1'b0;
        address = A_EVENTS;
        wdata = 32'd0;
      end
    endcase
    pending = event_model.pending();

    fork
      apb_access(write, address, wdata, rdata, error);
      begin
        wait (psel === 1'b1);
        @(posedge pclk);
        #(offset * clk_period);
        cut_ready_seen = 1'b0;
        cut_watch = 1'b1;
        rst_n = 1'b0;
        repeat (edges) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    for (int entry_index = 0; entry_index < 32; entry_index++)
      current_graph.transitions[entry_index][47] = 1'b0;

    // The cut transfer itself
    if (kind == CUT_EVENTS && error === 1'b0 && rdata !== {28'd0, pending})
      problems = {problems, $sformatf(", cut read gave %h with pslverr 0, %b was pending", rdata, pending)};
    else if (error !== 1'b0 && error !== 1'b1)
      problems = {problems, $sformatf(", pslverr %b", error)};

    // After the release
    read_after_reset(A_CONTROL, value, answered);
    if (!answered)
      problems = {problems, ", CONTROL never answered"};
    else if (value[0] !== 1'b1)
      problems = {problems, $sformatf(", CONTROL reads %h", value)};
    if (kind == CUT_TRANS) begin
      read_after_reset(A_TRANS + 12'(8 * index + 4), value, answered);
      if (!answered)
        problems = {problems, ", TRANS_HI never answered"};
      else if (value[15] !== 1'b0)
        problems = {problems, $sformatf(", transition entry %0d valid (TRANS_HI %h)", index, value)};
    end
    if (kind == CUT_EVENTS) begin
      read_after_reset(A_EVENTS, value, answered);
      if (!answered)
        problems = {problems, ", EVENTS never answered"};
      else if (!event_model.read(apb_first_cycle, apb_last_cycle, value))
        problems = {problems, $sformatf(", EVENTS reads %h", value)};
    end
    wait_cycles(30);
    cut_watch = 1'b0;
    if (cut_ready_seen)
      problems = {problems, ", in_ready rose"};

    failed = problems != "";
    if (failed) begin
      fail($sformatf("%s cut %0.2f clk periods after setup, rst_n low for %0d edges: pslverr %b%s",
                     cut_names[kind], offset, edges, error, problems));
      // Back to stopped with no valid entry
      reg_write(A_CONTROL, 32'd1);
      if (kind == CUT_TRANS) begin
        reg_write(A_TRANS + 12'(8 * index), 32'd0);
        reg_write(A_TRANS + 12'(8 * index + 4), 32'd0);
      end
    end
  endtask

  task automatic run_reset_cut();
    int  edges [8] = '{2, 3, 4, 5, 6, 10, 14, 16};
    int  cuts [3];
    int  failures [3];
    int  by_edges [3][8];
    bit  failed;
    int  number;
    real offset;
    real step;

    power_on();
    current_graph = main_graph();
    load_tables(current_graph);
    reg_write(A_CONTROL, 32'd1);
    traffic = TRAFFIC_RANDOM;
    ready_mode = READY_ALWAYS;

    // in_ready is judged by the cuts themselves
    expect_stopped = 1'b0;

    number = 0;
    for (int kind = 0; kind < 3; kind++) begin
      cuts[kind] = 0;
      failures[kind] = 0;
      step = (kind == CUT_CONTROL) ? 0.5 : 1.0;
      foreach (edges[edge_index]) begin
        by_edges[kind][edge_index] = 0;
        for (offset = 0.0; offset < 6.01; offset += step) begin
          reset_cut(cut_kind_t'(kind), edges[edge_index], offset, number, failed);
          number++;
          cuts[kind]++;
          if (failed) begin
            failures[kind]++;
            by_edges[kind][edge_index]++;
          end
        end
      end
    end

    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%s cuts failed: %0d of %0d; by edges in reset 2 3 4 5 6 10 14 16: %0d %0d %0d %0d %0d %0d %0d %0d",
                     cut_names[kind],
                     failures[kind], cuts[kind], by_edges[kind][0], by_edges[kind][1], by_edges[kind][2],
                     by_edges[kind][3], by_edges[kind][4], by_edges[kind][5], by_edges[kind][6], by_edges[kind][7]));
    if (failures[0] + failures[1] + failures[2] > 0)
      fail($sformatf("%0d of %0d transfers cut by rst_n acted after the reset or ended wrongly",
                     failures[0] + failures[1] + failures[2], cuts[0] + cuts[1] + cuts[2]));

    // Back to traffic
    expect_stopped = 1'b1;
    current_graph = main_graph();
    load_tables(current_graph);
    start_core();
    short_traffic(40);
  endtask

  // BIST SELECTED AGAIN
  // A new selection clears done and the fail bits. The first run can end
  // with fail bits planted through the state-table model
  // (+fault_fakeregfile_32x46), so that stale bits would show.
  bit ready_bursts = 1'b0;
  int results_held_until = 0;

  task automatic bist_status_captured(output logic [14:0] value, output int captured);
    logic bit_value;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    captured = cycle;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      tap_step(bit_index == 14, 1'b0, bit_value);
      value[bit_index] = bit_value;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic run_bist_reselect();
    logic [12:0] planted;
    logic [14:0] status;
    logic [14:0] final_status;
    int          captures [$];
    logic [14:0] values [$];
    int          in_flight [$];
    int          cycles;
    int          select_cycle;
    int          settle;
    int          drained;
    int          captured;
    int          early;
    bit          done;

    planted = $test$plusargs("fault_fakeregfile_32x46") ? 13'b1111_0000_00000 : 13'd0;
    power_on();
    march(planted, cycles);
    bist_select(1'b0);
    reg_expect(A_CONTROL, 32'd1, 32'd1);

    // The stuck bit holds bit 0 of state word 5 at 1
    current_graph = main_graph();
    if (planted != 0)
      current_graph.states[S_TCP][0] = 1'b1;
    load_tables(current_graph);
    traffic = TRAFFIC_STACKS256;
    start_core();

    // Result port closed in bursts
    ready_bursts = 1'b1;
    fork
      while (ready_bursts) begin
        ready_mode = READY_LOW;
        wait_cycles(packet_builder::random_range(20, 80));
        while (cycle < results_held_until)
          @(posedge clk);
        if (ready_bursts)
          ready_mode = READY_ALWAYS;
        wait_cycles(packet_builder::random_range(10, 40));
      end
    join_none
    source_mode = SOURCE_SATURATE;
    wait_accepted(60);

    // New packets are offered until the selection has reached the core. The
    // result port then stays closed long enough for the first poll to come
    // before the drain ends.
    bist_select(1'b1);
    ready_mode = READY_LOW;
    results_held_until = cycle + 400;
    select_cycle = cycle;
    bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
    wait_cycles(BIST_REFUSE_CYCLES);
    source_mode = SOURCE_NONE;
    foreach (expected[tag])
      in_flight.push_back(expected[tag].index);
    note($sformatf("BIST selected again with %0d packets in flight", in_flight.size()));
    if (in_flight.size() == 0)
      fail("no packet in flight when BIST was selected again");

    // Poll until done, and until the March has surely had time to end
    tap_ir(IR_BIST_STATUS);
    done = 1'b0;
    drained = -1;
    while (!done && cycle - select_cycle < 20000) begin
      bist_status_captured(status, captured);
      captures.push_back(captured);
      values.push_back(status);
      if (expected.size() == 0 && drained < 0) begin
        drained = select_cycle;
        foreach (in_flight[position])
          if (latency_of.exists(in_flight[position])
              && accept_cycle_of[in_flight[position]] + latency_of[in_flight[position]] > drained)
            drained = accept_cycle_of[in_flight[position]] + latency_of[in_flight[position]];
      end
      done = status[0] === 1'b1 && drained >= 0 && captured >= drained + MARCH_CYCLES;
    end
    final_status = status;
    ready_bursts = 1'b0;
    ready_mode = READY_ALWAYS;

    // Polls taken before the March could have ended read nothing. The select
    // and done synchronizers may show the old done for up to three tck cycles.
    settle = $rtoi(60.0 / clk_period) + 4;
    early = 0;
    foreach (captures[poll]) begin
      if (captures[poll] < select_cycle + settle || (drained >= 0 && captures[poll] >= drained + MARCH_CYCLES))
        continue;
      early++;
      note($sformatf("BIST_STATUS %b captured %0d cycles after the new selection", values[poll],
                     captures[poll] - select_cycle));
      if (values[poll] !== 15'd0)
        fail($sformatf("BIST_STATUS poll %0d cycles after the new selection reads %b, expected 0 until the March ends (drained at %0d)",
                       captures[poll] - select_cycle, values[poll], drained < 0 ? -1 : drained - select_cycle));
    end
    note($sformatf("%0d polls before the March could end, %0d in all, drained %0d cycles after the selection",
                   early, captures.size(), drained < 0 ? -1 : drained - select_cycle));
    if (early == 0)
      fail("no BIST_STATUS poll came before the new March could end");
    if (!done)
      fail("BIST done never came after the new selection");
    else if (final_status[14:2] !== planted || final_status[1] !== (planted != 0))
      fail($sformatf("BIST_STATUS %b after the new March, expected fail bits %b", final_status, planted));
    if (expected.size() != 0)
      fail($sformatf("%0d packets in flight at the selection were not answered", expected.size()));

    // Leave BIST and reload
    expect_stopped = 1'b1;
    bist_select(1'b0);
    bist_refuse_after = -1;
    reg_expect(A_CONTROL, 32'd1, 32'd1);
    load_tables(current_graph);
    start_core();
    wait_drain();
  endtask

  // MAIN
  // A run may name several tests, separated by commas. Each test starts from
  // its own power-on, and the EVENTS read that ends a run also ends each test.
  initial begin
    string       test;
    string       names [$];
    int unsigned seed;
    int          from;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    packet_builder::random_seed(seed);
    note($sformatf("test %s seed %0d clock %0.3f ns", test, seed, clk_period));

    from = 0;
    for (int index = 0; index <= test.len(); index++) begin
      if (index == test.len() || test[index] == ",") begin
        names.push_back(test.substr(from, index - 1));
        from = index + 1;
      end
    end

    foreach (names[position]) begin
      string name;

      name = names[position];
      if (position > 0 && rst_n)
        events_check($sformatf("at the end of %s", names[position - 1]));
      case (name)
        "workload":      run_workload();
        "latency":       run_latency();
        "bist":          run_bist();
        "bist_fault":    run_bist_fault();
        "stacks128":     run_stacks(128);
        "stacks256":     run_stacks(256);
        "random":        run_random();
        "tables":        run_tables();
        "resets":        run_resets();
        "bist_traffic":  run_bist_traffic();
        "slot_reuse":    run_slot_reuse();
        "result_rate":   run_result_rate();
        "bist_stopped":  run_bist_stopped();
        "reset_cut":     run_reset_cut();
        "bist_reselect": run_bist_reselect();
        default:         fail($sformatf("unknown test %s", name));
      endcase
    end

    // Every run ends with an EVENTS read against what it refused and took
    if (rst_n)
      events_check("at the end");

    // Nothing may leave after the drain, and the block ends quiet
    wait_cycles(QUIET_CYCLES + 50);
    note($sformatf("%0d EVENTS reads checked, %0d results and %0d refusals in a read's own clear cycle",
                   event_model.reads, event_model.hits, event_model.refusal_hits));
    note($sformatf("refusals: %0d counted, %0d possible, %0d stopped, %0d starting, %0d in BIST; %0d reads returned a counted one",
                   refusals_counted, refusals_maybe, refusals_stopped, refusals_starting, refusals_bist, backpressure_reads));
    note($sformatf("%0d packets accepted, %0d results checked, %0d errors", packets_accepted, results_seen, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
