module tb_tirano_prs;

  timeunit 1ns;
  timeprecision 1ps;

  import prs_model_pkg::*;
  import prs_graph_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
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
  localparam real   WATCHDOG_NS        = 150000.0;
  localparam real   CORE_GHZ           = 1.06;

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
  int           passes_of [int];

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
  int           orphan_percent = 0;
  bit           noisy_fields = 1'b0;
  bit           allow_spare = 1'b0;
  bit           expect_stopped = 1'b1;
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
  // 11 one-pass and 39 two-pass packets in every 50, spread evenly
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

    single = workload_one_pass(packets_made);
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
    if (data !== entry.outcome.result) begin
      fail($sformatf("tag %h packet %0d (%0d bytes, %0d beats, accepted at %0d): result %h, expected %h",
                     tag, entry.index, entry.length, entry.beats, entry.accept_cycle, data, entry.outcome.result));
      $display("  got      reason %0d layers %0d passes %0d flags %b", data[255:253], data[252:248],
               int'(data[247:244]) + 1, data[243:240]);
      $display("  expected reason %0d layers %0d passes %0d flags %b", entry.outcome.result[255:253],
               entry.outcome.result[252:248], entry.outcome.passes, entry.outcome.result[243:240]);
    end
    results_seen++;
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
      expected[int'(current.tag)] = '{outcome: current.outcome, accept_cycle: cycle, index: current.index,
                                      length: current.length, beats: current.beats};
      accept_cycle_of[current.index] = cycle;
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
    if (rst_n && res_valid === 1'b1 && res_ready)
      check_result(res_tag, res_data);
    previous_valid = rst_n && res_valid === 1'b1;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_tag = res_tag;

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

    // Result backpressure
    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_LOW:    res_ready <= 1'b0;
      default:      res_ready <= packet_builder::random_below(100) < ready_percent;
    endcase
  end

  // A core reset drops every packet in flight
  always @(negedge rst_n) begin
    expected.delete();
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

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit keep_select = 1'b0);
    int   waited;
    logic ready;
    if (!apb_chained) begin
      @(posedge pclk);
      #0.5;
    end
    apb_chained = 1'b0;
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
      @(posedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited < APB_TIMEOUT && presetn);
    if (!presetn) begin
      error = 1'b1;
    end else if (ready !== 1'b1) begin
      fail($sformatf("pready never came for %s of %h", write ? "write" : "read", address));
      error = 1'b1;
    end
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

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;                            // expected, for a read
    logic        error;                            // expected pslverr
  } apb_step_t;

  // Transfers back to back, psel at 1 from the first setup phase to the last
  // access phase; each transfer must give its own outcome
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
      else if (!steps[index].write && rdata !== steps[index].rdata)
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
    packet_mpps = real'(WINDOW_PACKETS) / real'(window_cycles) * 1000.0 * CORE_GHZ;
    note($sformatf("%0d packets, %0d passes in %0d cycles", WINDOW_PACKETS, passes, window_cycles));
    $display("FIGURE passes_per_kcycle %0.1f", passes_per_kcycle);
    $display("FIGURE packet_mpps %0.1f", packet_mpps);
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
    wait_accepted(200);

    // Long stall with the result port closed
    ready_mode = READY_LOW;
    stall_start = cycle;
    while (expected.size() < SLOTS && cycle - stall_start < 3000)
      @(posedge clk);
    wait_cycles(200);
    note($sformatf("result port stalled with %0d packets in flight", expected.size()));
    if (expected.size() < 16)
      fail($sformatf("only %0d packets in flight during the stall", expected.size()));
    ready_mode = READY_RANDOM;

    wait_accepted(packets_accepted + 400);
    gap_between_percent = 0;
    gap_inside_percent = 0;
    ready_mode = READY_ALWAYS;
    wait_accepted(packets_accepted + 200);
    wait_drain();
    note($sformatf("%0d packets checked, at most %0d in flight", results_seen, max_in_flight));
  endtask

  task automatic run_tables();
    int          live_states [9] = '{S_ETH, S_VLAN, S_MPLS, S_CW, S_IPV4, S_TCP, S_UDP, S_IPV6, S_HOPOPT};
    int          deep_states [4] = '{S_MPLS, S_IPV4, S_MPLS, S_ROUTING};
    logic [31:0] value;
    logic [11:0] unlisted [6] = '{12'h00c, 12'h010, 12'h0fc, 12'h300, 12'h800, 12'hffc};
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
      '{1'b0, 12'h00c,           32'h0,         32'h0,    1'b1},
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
  endtask

  // Core reset in mid-traffic, then reload
  task automatic core_reset_pulse();
    logic [31:0] value;
    logic        error;

    @(posedge clk);
    #(clk_period * 0.3);
    expect_stopped = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_slverr(1'b0, A_CONTROL, "core in reset");
    expect_slverr(1'b1, A_CONTROL, "core in reset");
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

    // Every transition entry is invalid after a core reset
    for (int index = 0; index < 32; index++) begin
      reg_read(A_TRANS + 12'(8 * index + 4), value);
      if (value[15] !== 1'b0)
        fail($sformatf("transition entry %0d still valid after core reset", index));
    end
    load_tables(main_graph());
    start_core();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic        error;
    logic [31:0] unused;
    logic [14:0] status;

    bring_up(TRAFFIC_RANDOM);
    gap_between_percent = 15;
    gap_inside_percent = 15;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    source_mode = SOURCE_SATURATE;
    wait_accepted(80);

    // rst_n alone
    core_reset_pulse();
    wait_accepted(packets_accepted + 80);

    // presetn alone, cutting a table write that changes nothing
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
    bist_select(1'b1);
    bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
    wait_cycles(60);
    status_read(value);
    if (value[ST_BIST_DRAIN] !== 1'b1)
      fail($sformatf("STATUS %b while an open packet holds BIST back", value[4:0]));
    wait_cycles(100);
    hold_ingress = 1'b0;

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

    bist_wait_done(30000, done);
    bist_status(status);
    if (status !== 15'b1)
      fail($sformatf("BIST_STATUS %b after the March, expected done only", status));
    bist_select(1'b0);
    bist_refuse_after = -1;
    load_tables(main_graph());
    start_core();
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

  // MAIN
  initial begin
    string       test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    packet_builder::random_seed(seed);
    note($sformatf("test %s seed %0d clock %0.3f ns", test, seed, clk_period));

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "stacks128":    run_stacks(128);
      "stacks256":    run_stacks(256);
      "random":       run_random();
      "tables":       run_tables();
      "resets":       run_resets();
      "bist_traffic": run_bist_traffic();
      "slot_reuse":   run_slot_reuse();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    // Nothing may leave after the drain, and the block ends quiet
    wait_cycles(QUIET_CYCLES + 50);
    note($sformatf("%0d packets accepted, %0d results checked, %0d errors", packets_accepted, results_seen, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
