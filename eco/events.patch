diff --git a/model/prs_model.sv b/model/prs_model.sv
index cb21352..9c8c0fa 100644
--- a/model/prs_model.sv
+++ b/model/prs_model.sv
@@ -148,4 +148,129 @@ package prs_model_pkg;
 
   endclass
 
+  // EVENTS REGISTER
+  // The core clears the bits in the cycle in which it takes a read, which the
+  // ports do not show. The model keeps every clear cycle that fits the reads
+  // so far and the results taken since, and a read must fit one of them.
+  // Cycles count rising clk edges, a result at the edge that takes it.
+  class event_register;
+
+    int         clear_cycles [$];                // possible clear cycles of the last read, ascending
+    int         taken_cycles [$];                // results that set a bit, ascending
+    logic [2:0] taken_bits [$];
+    int         hits;                             // results taken in a read's own clear cycle
+    int         reads;
+
+    function new();
+      hits = 0;
+      reads = 0;
+      core_reset(0);
+    endfunction
+
+    static function logic [2:0] reason_bits(logic [2:0] reason);
+      case (reason)
+        REASON_MISS:         return 3'b001;
+        REASON_LAYER_LIMIT:  return 3'b010;
+        REASON_WINDOW_ERROR: return 3'b100;
+        default:             return 3'b000;
+      endcase
+    endfunction
+
+    function void core_reset(int at);
+      clear_cycles = '{at};
+      taken_cycles.delete();
+      taken_bits.delete();
+    endfunction
+
+    function void result_taken(int at, logic [2:0] reason);
+      logic [2:0] bits;
+      bits = reason_bits(reason);
+      if (bits != 3'b000) begin
+        taken_cycles.push_back(at);
+        taken_bits.push_back(bits);
+      end
+    endfunction
+
+    // Bits that every later read must return until one clears them
+    function logic [2:0] pending();
+      logic [2:0] bits;
+      bits = 3'b000;
+      foreach (taken_cycles[index])
+        if (taken_cycles[index] >= clear_cycles[$])
+          bits |= taken_bits[index];
+      return bits;
+    endfunction
+
+    // A read served with value, its clear somewhere in cycles first to last.
+    // Returns 0 when no clear cycle fits.
+    function bit read(int first, int last, logic [31:0] value);
+      bit fits [];
+      int found [$];
+
+      reads++;
+      fits = new[last - first + 1];
+      foreach (clear_cycles[start_index]) begin
+        int         start;
+        int         from;
+        int         index;
+        logic [2:0] bits;
+
+        start = clear_cycles[start_index];
+        from = (start + 1 > first) ? start + 1 : first;
+        bits = 3'b000;
+        index = 0;
+        while (index < taken_cycles.size() && taken_cycles[index] < start)
+          index++;
+        for (int clear = from; clear <= last; clear++) begin
+          while (index < taken_cycles.size() && taken_cycles[index] < clear) begin
+            bits |= taken_bits[index];
+            index++;
+          end
+          if (value == {29'd0, bits})
+            fits[clear - first] = 1'b1;
+        end
+      end
+
+      foreach (fits[index])
+        if (fits[index])
+          found.push_back(first + index);
+
+      // A result taken in the one cycle that fits, with a bit this read lacks
+      if (found.size() == 1)
+        foreach (taken_cycles[index])
+          if (taken_cycles[index] == found[0] && (taken_bits[index] & ~value[2:0]) != 3'b000)
+            hits++;
+
+      if (found.size() == 0) begin
+        for (int clear = first; clear <= last; clear++)
+          found.push_back(clear);
+        forget_before(first);
+        clear_cycles = found;
+        return 1'b0;
+      end
+      forget_before(found[0]);
+      clear_cycles = found;
+      return 1'b1;
+    endfunction
+
+    // A read cut short may have cleared in any cycle up to last, or not at all
+    function void cut_read(int first, int last);
+      int merged [$];
+      merged = clear_cycles;
+      for (int clear = first; clear <= last; clear++)
+        merged.push_back(clear);
+      merged = merged.unique();
+      merged.sort();
+      clear_cycles = merged;
+    endfunction
+
+    function void forget_before(int at);
+      while (taken_cycles.size() > 0 && taken_cycles[0] < at) begin
+        void'(taken_cycles.pop_front());
+        void'(taken_bits.pop_front());
+      end
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/rtl/prs_apb_regs.v b/rtl/prs_apb_regs.v
index 86e5d1f..f4e2e72 100644
--- a/rtl/prs_apb_regs.v
+++ b/rtl/prs_apb_regs.v
@@ -31,7 +31,9 @@ module prs_apb_regs (
     input  wire        stop_set,
     input  wire        core_idle,
     input  wire        bist_drain,
-    input  wire        bist_active
+    input  wire        bist_active,
+    input  wire        result_taken,
+    input  wire [2:0]  result_reason
 );
 
     localparam [31:0] BLOCK_ID = 32'h5052_5301;
@@ -40,6 +42,10 @@ module prs_apb_regs (
     localparam [1:0] KIND_TRANS   = 2'd1;
     localparam [1:0] KIND_STATE   = 2'd2;
 
+    localparam [2:0] REASON_MISS         = 3'd2;
+    localparam [2:0] REASON_LAYER_LIMIT  = 3'd4;
+    localparam [2:0] REASON_WINDOW_ERROR = 3'd5;
+
     // ------------------------------------------------------------------
     // PCLK SIDE
     // ------------------------------------------------------------------
@@ -94,20 +100,22 @@ module prs_apb_regs (
     wire       is_id        = page_control && paddr[7:2] == 6'd0;
     wire       is_control   = page_control && paddr[7:2] == 6'd1;
     wire       is_status    = page_control && paddr[7:2] == 6'd2;
+    wire       is_events    = page_control && paddr[7:2] == 6'd3;
     wire       is_table     = page_trans || page_state;
     wire       is_high      = paddr[2];
-    wire       is_core      = is_control || is_table;
+    wire       is_command   = is_control || is_events;   // control kind, index 0 or 1
+    wire       is_core      = is_command || is_table;
     wire       stage_only   = is_table && !is_high && pwrite;
-    wire [1:0] kind         = is_control ? KIND_CONTROL : (page_trans ? KIND_TRANS : KIND_STATE);
+    wire [1:0] kind         = is_command ? KIND_CONTROL : (page_trans ? KIND_TRANS : KIND_STATE);
 
     // entry sent with a HI write
-    wire [47:0] write_entry = is_control ? {47'd0, pwdata[0]} :
+    wire [47:0] write_entry = is_command ? {47'd0, pwdata[0]} :
                               page_trans ? {pwdata[15:0], trans_low} :
                                            {2'd0, pwdata[13:0], state_low};
 
     // word returned by a core read
     wire [31:0] core_word = result_error                 ? 32'd0 :
-                            request_kind == KIND_CONTROL ? {31'd0, result_data[0]} :
+                            request_kind == KIND_CONTROL ? {29'd0, result_data[2:0]} :
                             request_high                 ? {16'd0, result_data[47:32]} :
                                                            result_data[31:0];
 
@@ -211,6 +219,7 @@ module prs_apb_regs (
     reg         withdrawn;                      // request dropped by presetn while in work
     reg  [1:0]  active_kind;
     reg         active_write;
+    reg  [2:0]  events;                         // WINDOW_ERROR, LAYER_LIMIT, MISS
 
     wire        request_clk;
 
@@ -225,6 +234,7 @@ module prs_apb_regs (
     wire read_trans    = execute && active_kind == KIND_TRANS && !active_write;
     wire read_control  = execute && active_kind == KIND_CONTROL && !active_write;
     wire write_control = execute && active_kind == KIND_CONTROL && active_write;
+    wire read_events   = read_control && tt_wr_index[0];
     wire state_done    = c_state == C_STATE_READ && st_rd_done;
     wire load_result   = read_trans || read_control || state_done;
 
@@ -261,6 +271,8 @@ module prs_apb_regs (
             end
             if (read_trans)
                 result_data <= tt_rd_data;
+            else if (read_events)
+                result_data <= {45'd0, events};
             else if (read_control)
                 result_data <= {47'd0, stop};
             else if (state_done)
@@ -283,6 +295,21 @@ module prs_apb_regs (
         st_wr_valid = c_state == C_STATE_WRITE && !bist_active;
     end
 
+    // EVENTS
+    // A read clears the bits that it returns, and a result taken in the same cycle
+    // sets its bit again for the next read.
+    wire [2:0]  event_set = {result_taken && result_reason == REASON_WINDOW_ERROR,
+                             result_taken && result_reason == REASON_LAYER_LIMIT,
+                             result_taken && result_reason == REASON_MISS};
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            events <= 3'd0;
+        end else begin
+            events <= (read_events ? 3'd0 : events) | event_set;
+        end
+    end
+
     always @(posedge clk) begin
         if (!rst_n) begin
             c_state <= C_IDLE;
@@ -298,7 +325,7 @@ module prs_apb_regs (
 
             if (stop_set)
                 stop <= 1'b1;
-            else if (write_control)
+            else if (write_control && !tt_wr_index[0])
                 stop <= tt_wr_data[0];
 
             if (accept)
diff --git a/rtl/tirano_prs.v b/rtl/tirano_prs.v
index 6663e40..7367411 100644
--- a/rtl/tirano_prs.v
+++ b/rtl/tirano_prs.v
@@ -134,6 +134,9 @@ module tirano_prs #(
     wire [45:0] st_rd_data;
     wire        stop;
 
+    // result taken at the port, with its end reason, for EVENTS
+    wire        result_taken = res_valid & res_ready;
+
     prs_apb_regs u_apb_regs (
         .pclk        (pclk),
         .preset_n    (rst_apb_n),
@@ -164,7 +167,9 @@ module tirano_prs #(
         .stop_set    (bist_stop_set),
         .core_idle   (core_idle),
         .bist_drain  (bist_drain),
-        .bist_active (bist_active)
+        .bist_active (bist_active),
+        .result_taken  (result_taken),
+        .result_reason (res_data[255:253])
     );
 
     // INGRESS
diff --git a/tb/tb_tirano_prs.sv b/tb/tb_tirano_prs.sv
index b8c6752..df803c8 100644
--- a/tb/tb_tirano_prs.sv
+++ b/tb/tb_tirano_prs.sv
@@ -10,6 +10,7 @@ module tb_tirano_prs;
   localparam logic [11:0] A_ID      = 12'h000;
   localparam logic [11:0] A_CONTROL = 12'h004;
   localparam logic [11:0] A_STATUS  = 12'h008;
+  localparam logic [11:0] A_EVENTS  = 12'h00c;
   localparam logic [11:0] A_TRANS   = 12'h100;
   localparam logic [11:0] A_STATE   = 12'h200;
   localparam logic [31:0] BLOCK_ID  = 32'h5052_5301;
@@ -182,6 +183,7 @@ module tb_tirano_prs;
   int           stall_later_beat = 0;
   int           accept_cycle_of [int];
   int           passes_of [int];
+  event_register event_model = new();
 
   // Traffic settings, changed by the runs
   typedef enum int {SOURCE_NONE, SOURCE_SATURATE, SOURCE_PACED} source_mode_t;
@@ -442,8 +444,10 @@ module tb_tirano_prs;
       else if (res_data !== previous_data || res_tag !== previous_tag)
         fail("res_data or res_tag changed while res_ready was low");
     end
-    if (rst_n && res_valid === 1'b1 && res_ready)
+    if (rst_n && res_valid === 1'b1 && res_ready) begin
       check_result(res_tag, res_data);
+      event_model.result_taken(cycle, res_data[255:253]);
+    end
     previous_valid = rst_n && res_valid === 1'b1;
     previous_ready = res_ready;
     previous_data = res_data;
@@ -516,6 +520,7 @@ module tb_tirano_prs;
   // A core reset drops every packet in flight
   always @(negedge rst_n) begin
     expected.delete();
+    event_model.core_reset(cycle);
     previous_valid = 1'b0;
     #(clk_period * 0.05);
     if ($realtime > 1.0) begin
@@ -566,6 +571,8 @@ module tb_tirano_prs;
   // must then start in the same instant, has its setup phase in the cycle
   // right after that access phase: back-to-back transfers, as APB allows.
   bit apb_chained = 1'b0;
+  int apb_first_cycle = 0;                         // clk cycles from psel to pready of the last transfer
+  int apb_last_cycle = 0;
 
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error, input bit keep_select = 1'b0);
@@ -576,6 +583,7 @@ module tb_tirano_prs;
       #0.5;
     end
     apb_chained = 1'b0;
+    apb_first_cycle = cycle;
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -590,6 +598,7 @@ module tb_tirano_prs;
       ready = pready;
       rdata = prdata;
       error = pslverr;
+      apb_last_cycle = cycle;
       @(posedge pclk);
       waited++;
     end while (ready !== 1'b1 && waited < APB_TIMEOUT && presetn);
@@ -708,6 +717,87 @@ module tb_tirano_prs;
     reg_read(A_STATUS, value);
   endtask
 
+  // EVENTS
+  task automatic events_read(input string where, output logic [31:0] value);
+    logic       error;
+    logic [2:0] pending;
+    pending = event_model.pending();
+    apb_access(1'b0, A_EVENTS, 32'd0, value, error);
+    if (error !== 1'b0)
+      fail($sformatf("EVENTS read (%s) ended with pslverr", where));
+    else if (!event_model.read(apb_first_cycle, apb_last_cycle, value))
+      fail($sformatf("EVENTS reads %h (%s), which fits no clear in cycles %0d to %0d; %b was pending",
+                     value, where, apb_first_cycle, apb_last_cycle, pending));
+  endtask
+
+  task automatic events_check(string where);
+    logic [31:0] unused;
+    events_read(where, unused);
+  endtask
+
+  task automatic events_write(logic [31:0] value);
+    logic [31:0] rdata;
+    logic        error;
+    apb_access(1'b1, A_EVENTS, value, rdata, error);
+    if (error !== 1'b0 || rdata !== 32'd0)
+      fail($sformatf("write of %h to EVENTS ended with pslverr %b and prdata %h", value, error, rdata));
+  endtask
+
+  task automatic events_expect_pending(string where);
+    if (event_model.pending() == 3'b000)
+      fail($sformatf("no EVENTS bit is pending %s", where));
+  endtask
+
+  // Reads EVENTS at random gaps until count packets are accepted
+  task automatic wait_accepted_reading(int count, int limit = 20000);
+    int start;
+    start = cycle;
+    while (packets_accepted < count && cycle - start < limit) begin
+      events_check("under traffic");
+      wait_cycles(packet_builder::random_range(0, 60));
+    end
+    if (packets_accepted < count)
+      fail($sformatf("only %0d of %0d packets accepted", packets_accepted, count));
+  endtask
+
+  // One result of each reason that sets a bit is held back, then the three
+  // leave while a read is under way, the first two back to back. The burst
+  // moves by a cycle a round over the span in which the clear falls (about 9
+  // cycles after psel rises), so that in some rounds the second result is
+  // taken in the clear cycle and the first shows that it was.
+  task automatic event_bursts(int rounds);
+    stack_kind_t   kinds [3] = '{STACK_ARP, STACK_PROBE, STACK_LOOP};
+    logic [2:0]    reasons [3] = '{REASON_MISS, REASON_WINDOW_ERROR, REASON_LAYER_LIMIT};
+    packet_image_t image;
+    tx_packet_t    packet;
+
+    for (int round = 0; round < rounds; round++) begin
+      ready_mode = READY_LOW;
+      foreach (kinds[index]) begin
+        image = packet_builder::build_stack(kinds[index]);
+        packet_builder::pad_to(image, 128);
+        packet = make_packet(image, 128);
+        if (packet.outcome.result[255:253] != reasons[index])
+          fail($sformatf("burst packet %0d ends with reason %0d", index, packet.outcome.result[255:253]));
+        send_queue.push_back(packet);
+      end
+      wait_accepted(packets_accepted + 3);
+      wait_cycles(100);
+      events_check("before a burst");
+
+      fork
+        events_check("during a burst");
+        begin
+          wait (psel === 1'b1);
+          wait_cycles(4 + round % 6);
+          ready_mode = READY_ALWAYS;
+        end
+      join
+      wait_drain();
+      events_check("after a burst");
+    end
+  endtask
+
   // TABLE ACCESS
   task automatic write_state(int index, logic [45:0] entry);
     reg_write(A_STATE + 12'(8 * index), entry[31:0]);
@@ -1090,33 +1180,40 @@ module tb_tirano_prs;
     ready_mode = READY_RANDOM;
     ready_percent = 70;
     source_mode = SOURCE_SATURATE;
-    wait_accepted(200);
+    wait_accepted_reading(200);
 
-    // Long stall with the result port closed
+    // Long stall with the result port closed. A result that waits sets no bit.
     ready_mode = READY_LOW;
     stall_start = cycle;
     while (expected.size() < SLOTS && cycle - stall_start < 3000)
       @(posedge clk);
-    wait_cycles(200);
+    events_check("result port closed");
+    events_check("result port closed");
+    wait_cycles(150);
     note($sformatf("result port stalled with %0d packets in flight", expected.size()));
     if (expected.size() < 16)
       fail($sformatf("only %0d packets in flight during the stall", expected.size()));
     ready_mode = READY_RANDOM;
 
-    wait_accepted(packets_accepted + 400);
+    wait_accepted_reading(packets_accepted + 400);
     gap_between_percent = 0;
     gap_inside_percent = 0;
     ready_mode = READY_ALWAYS;
-    wait_accepted(packets_accepted + 200);
+    wait_accepted_reading(packets_accepted + 200);
     wait_drain();
     note($sformatf("%0d packets checked, at most %0d in flight", results_seen, max_in_flight));
+
+    events_check("after the drain");
+    event_bursts(36);
+    if (event_model.hits == 0)
+      fail("no result was taken in the clear cycle of an EVENTS read");
   endtask
 
   task automatic run_tables();
     int          live_states [9] = '{S_ETH, S_VLAN, S_MPLS, S_CW, S_IPV4, S_TCP, S_UDP, S_IPV6, S_HOPOPT};
     int          deep_states [4] = '{S_MPLS, S_IPV4, S_MPLS, S_ROUTING};
     logic [31:0] value;
-    logic [11:0] unlisted [6] = '{12'h00c, 12'h010, 12'h0fc, 12'h300, 12'h800, 12'hffc};
+    logic [11:0] unlisted [6] = '{12'h0f4, 12'h010, 12'h0fc, 12'h300, 12'h800, 12'hffc};
     parse_graph_t graph;
 
     power_on();
@@ -1135,7 +1232,7 @@ module tb_tirano_prs;
     // Back to back, errors next to core transfers that wait for the handshake
     // and to transfers that end at once: an error belongs to its own transfer
     apb_back_to_back('{
-      '{1'b0, 12'h00c,           32'h0,         32'h0,    1'b1},
+      '{1'b0, 12'h0f4,           32'h0,         32'h0,    1'b1},
       '{1'b0, A_CONTROL,         32'h0,         32'h1,    1'b0},
       '{1'b1, 12'h800,           32'h1234_5678, 32'h0,    1'b1},
       '{1'b0, A_ID,              32'h0,         BLOCK_ID, 1'b0},
@@ -1214,6 +1311,20 @@ module tb_tirano_prs;
     check_trans(T_SPARE);
     check_state(S_ETH);
     wait_drain();
+
+    // EVENTS while stopped. A write neither clears nor sets a bit.
+    reg_write(A_CONTROL, 32'd1);
+    expect_stopped = 1'b1;
+    events_expect_pending("after the traffic");
+    events_write(32'hffff_ffff);
+    events_read("stopped", value);
+    if (value == 32'd0)
+      fail("EVENTS reads 0 while stopped");
+    events_write(32'h0000_0007);
+    events_read("stopped, after a write", value);
+    if (value != 32'd0)
+      fail($sformatf("EVENTS reads %h after it was cleared", value));
+    start_core();
   endtask
 
   // Core reset in mid-traffic, then reload
@@ -1221,6 +1332,7 @@ module tb_tirano_prs;
     logic [31:0] value;
     logic        error;
 
+    events_expect_pending("before the core reset");
     @(posedge clk);
     #(clk_period * 0.3);
     expect_stopped = 1'b1;
@@ -1228,6 +1340,8 @@ module tb_tirano_prs;
     repeat (4) @(posedge pclk);
     expect_slverr(1'b0, A_CONTROL, "core in reset");
     expect_slverr(1'b1, A_CONTROL, "core in reset");
+    expect_slverr(1'b0, A_EVENTS, "core in reset");
+    expect_slverr(1'b1, A_EVENTS, "core in reset");
     expect_slverr(1'b1, A_TRANS + 12'd4, "core in reset");
     expect_slverr(1'b0, A_STATE, "core in reset");
     status_read(value);
@@ -1243,6 +1357,9 @@ module tb_tirano_prs;
     if (!error && value[0] !== 1'b1)
       fail($sformatf("CONTROL reads %h right after core reset", value));
     reg_expect(A_CONTROL, 32'd1, 32'd1);
+    events_read("after core reset", value);
+    if (value != 32'd0)
+      fail($sformatf("EVENTS reads %h after core reset", value));
 
     // Every transition entry is invalid after a core reset
     for (int index = 0; index < 32; index++) begin
@@ -1272,7 +1389,11 @@ module tb_tirano_prs;
     core_reset_pulse();
     wait_accepted(packets_accepted + 80);
 
-    // presetn alone, cutting a table write that changes nothing
+    // presetn alone, cutting a table write that changes nothing. Results are
+    // held back meanwhile, so the EVENTS bits pending before must read back.
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    events_expect_pending("before presetn");
     reg_write(A_TRANS + 12'd8, current_graph.transitions[1][31:0]);
     fork
       begin
@@ -1294,6 +1415,31 @@ module tb_tirano_prs;
     join
     reg_expect(A_ID, BLOCK_ID);
     check_trans(1);
+    events_read("after presetn", value);
+    if (value == 32'd0)
+      fail("EVENTS reads 0 after presetn");
+
+    // An EVENTS read cut by presetn may or may not have cleared the bits
+    ready_mode = READY_ALWAYS;
+    wait_cycles(40);
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    events_expect_pending("before a read cut by presetn");
+    fork
+      apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
+      begin
+        repeat (3) @(posedge pclk);
+        #1.2;
+        presetn = 1'b0;
+        repeat (4) @(posedge pclk);
+        @(negedge pclk);
+        presetn = 1'b1;
+      end
+    join
+    event_model.cut_read(apb_first_cycle, cycle);
+    events_read("after a read cut by presetn", value);
+    note($sformatf("EVENTS reads %h after a read cut by presetn", value));
+    ready_mode = READY_RANDOM;
     wait_accepted(packets_accepted + 60);
 
     // trst_n alone returns the TAP to IDCODE
@@ -1378,6 +1524,7 @@ module tb_tirano_prs;
       fail($sformatf("March started with %0d packets in flight", expected.size()));
     expect_slverr(1'b0, A_STATE + 12'h10, "March running");
     expect_slverr(1'b1, A_STATE + 12'h14, "March running");
+    events_check("March running");
 
     bist_wait_done(30000, done);
     bist_status(status);
@@ -1529,6 +1676,9 @@ module tb_tirano_prs;
 
     // Nothing may leave after the drain, and the block ends quiet
     wait_cycles(QUIET_CYCLES + 50);
+    if (event_model.reads > 0)
+      note($sformatf("%0d EVENTS reads checked, %0d results taken in a read's own clear cycle",
+                     event_model.reads, event_model.hits));
     note($sformatf("%0d packets accepted, %0d results checked, %0d errors", packets_accepted, results_seen, errors));
     if (errors == 0)
       $display("BENCH PASS");
