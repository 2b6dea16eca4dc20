diff --git a/model/prs_model.sv b/model/prs_model.sv
index 9c8c0fa..a620313 100644
--- a/model/prs_model.sv
+++ b/model/prs_model.sv
@@ -151,28 +151,35 @@ package prs_model_pkg;
   // EVENTS REGISTER
   // The core clears the bits in the cycle in which it takes a read, which the
   // ports do not show. The model keeps every clear cycle that fits the reads
-  // so far and the results taken since, and a read must fit one of them.
-  // Cycles count rising clk edges, a result at the edge that takes it.
+  // so far and the events since, and a read must fit one of them.
+  // Cycles count rising clk edges, an event at the edge that ends its cycle.
+  // A refusal that may or may not set BACKPRESSURE (the core was starting,
+  // stopping or selecting BIST) is kept as a possible bit only.
+  localparam logic [3:0] EVENT_BACKPRESSURE = 4'b1000;
+
   class event_register;
 
     int         clear_cycles [$];                // possible clear cycles of the last read, ascending
-    int         taken_cycles [$];                // results that set a bit, ascending
-    logic [2:0] taken_bits [$];
+    int         taken_cycles [$];                // events that set or may set a bit, ascending
+    logic [3:0] taken_bits [$];
+    bit         taken_sure [$];
     int         hits;                             // results taken in a read's own clear cycle
+    int         refusal_hits;                     // refusals in a read's own clear cycle
     int         reads;
 
     function new();
       hits = 0;
+      refusal_hits = 0;
       reads = 0;
       core_reset(0);
     endfunction
 
-    static function logic [2:0] reason_bits(logic [2:0] reason);
+    static function logic [3:0] reason_bits(logic [2:0] reason);
       case (reason)
-        REASON_MISS:         return 3'b001;
-        REASON_LAYER_LIMIT:  return 3'b010;
-        REASON_WINDOW_ERROR: return 3'b100;
-        default:             return 3'b000;
+        REASON_MISS:         return 4'b0001;
+        REASON_LAYER_LIMIT:  return 4'b0010;
+        REASON_WINDOW_ERROR: return 4'b0100;
+        default:             return 4'b0000;
       endcase
     endfunction
 
@@ -180,23 +187,38 @@ package prs_model_pkg;
       clear_cycles = '{at};
       taken_cycles.delete();
       taken_bits.delete();
+      taken_sure.delete();
+    endfunction
+
+    function void add(int at, logic [3:0] bits, bit sure);
+      int last;
+      last = taken_cycles.size() - 1;
+      if (last >= 0 && taken_cycles[last] == at && taken_sure[last] == sure) begin
+        taken_bits[last] |= bits;
+        return;
+      end
+      taken_cycles.push_back(at);
+      taken_bits.push_back(bits);
+      taken_sure.push_back(sure);
     endfunction
 
     function void result_taken(int at, logic [2:0] reason);
-      logic [2:0] bits;
+      logic [3:0] bits;
       bits = reason_bits(reason);
-      if (bits != 3'b000) begin
-        taken_cycles.push_back(at);
-        taken_bits.push_back(bits);
-      end
+      if (bits != 4'b0000)
+        add(at, bits, 1'b1);
+    endfunction
+
+    function void refusal(int at, bit sure);
+      add(at, EVENT_BACKPRESSURE, sure);
     endfunction
 
     // Bits that every later read must return until one clears them
-    function logic [2:0] pending();
-      logic [2:0] bits;
-      bits = 3'b000;
+    function logic [3:0] pending();
+      logic [3:0] bits;
+      bits = 4'b0000;
       foreach (taken_cycles[index])
-        if (taken_cycles[index] >= clear_cycles[$])
+        if (taken_cycles[index] >= clear_cycles[$] && taken_sure[index])
           bits |= taken_bits[index];
       return bits;
     endfunction
@@ -213,20 +235,25 @@ package prs_model_pkg;
         int         start;
         int         from;
         int         index;
-        logic [2:0] bits;
+        logic [3:0] sure;
+        logic [3:0] maybe;
 
         start = clear_cycles[start_index];
         from = (start + 1 > first) ? start + 1 : first;
-        bits = 3'b000;
+        sure = 4'b0000;
+        maybe = 4'b0000;
         index = 0;
         while (index < taken_cycles.size() && taken_cycles[index] < start)
           index++;
         for (int clear = from; clear <= last; clear++) begin
           while (index < taken_cycles.size() && taken_cycles[index] < clear) begin
-            bits |= taken_bits[index];
+            if (taken_sure[index])
+              sure |= taken_bits[index];
+            else
+              maybe |= taken_bits[index];
             index++;
           end
-          if (value == {29'd0, bits})
+          if (value[31:4] == 28'd0 && (value[3:0] & sure) == sure && (value[3:0] & ~(sure | maybe)) == 4'b0000)
             fits[clear - first] = 1'b1;
         end
       end
@@ -235,11 +262,15 @@ package prs_model_pkg;
         if (fits[index])
           found.push_back(first + index);
 
-      // A result taken in the one cycle that fits, with a bit this read lacks
+      // An event in the one cycle that fits, with a bit this read lacks
       if (found.size() == 1)
         foreach (taken_cycles[index])
-          if (taken_cycles[index] == found[0] && (taken_bits[index] & ~value[2:0]) != 3'b000)
-            hits++;
+          if (taken_cycles[index] == found[0] && taken_sure[index]) begin
+            if ((taken_bits[index][2:0] & ~value[2:0]) != 3'b000)
+              hits++;
+            if (taken_bits[index][3] && !value[3])
+              refusal_hits++;
+          end
 
       if (found.size() == 0) begin
         for (int clear = first; clear <= last; clear++)
@@ -264,10 +295,19 @@ package prs_model_pkg;
       clear_cycles = merged;
     endfunction
 
+    // A read cut short after the core served it cleared in one of these cycles
+    function void lost_read(int first, int last);
+      clear_cycles.delete();
+      for (int clear = first; clear <= last; clear++)
+        clear_cycles.push_back(clear);
+      forget_before(first);
+    endfunction
+
     function void forget_before(int at);
       while (taken_cycles.size() > 0 && taken_cycles[0] < at) begin
         void'(taken_cycles.pop_front());
         void'(taken_bits.pop_front());
+        void'(taken_sure.pop_front());
       end
     endfunction
 
diff --git a/rtl/prs_apb_regs.v b/rtl/prs_apb_regs.v
index f4e2e72..0a0a695 100644
--- a/rtl/prs_apb_regs.v
+++ b/rtl/prs_apb_regs.v
@@ -33,7 +33,8 @@ module prs_apb_regs (
     input  wire        bist_drain,
     input  wire        bist_active,
     input  wire        result_taken,
-    input  wire [2:0]  result_reason
+    input  wire [2:0]  result_reason,
+    input  wire        beat_refused
 );
 
     localparam [31:0] BLOCK_ID = 32'h5052_5301;
@@ -115,7 +116,7 @@ module prs_apb_regs (
 
     // word returned by a core read
     wire [31:0] core_word = result_error                 ? 32'd0 :
-                            request_kind == KIND_CONTROL ? {29'd0, result_data[2:0]} :
+                            request_kind == KIND_CONTROL ? {28'd0, result_data[3:0]} :
                             request_high                 ? {16'd0, result_data[47:32]} :
                                                            result_data[31:0];
 
@@ -219,7 +220,8 @@ module prs_apb_regs (
     reg         withdrawn;                      // request dropped by presetn while in work
     reg  [1:0]  active_kind;
     reg         active_write;
-    reg  [2:0]  events;                         // WINDOW_ERROR, LAYER_LIMIT, MISS
+    reg  [3:0]  events;                         // BACKPRESSURE, WINDOW_ERROR, LAYER_LIMIT, MISS
+    reg         started;                        // started and BIST not selected, one cycle back
 
     wire        request_clk;
 
@@ -272,7 +274,7 @@ module prs_apb_regs (
             if (read_trans)
                 result_data <= tt_rd_data;
             else if (read_events)
-                result_data <= {45'd0, events};
+                result_data <= {44'd0, events};
             else if (read_control)
                 result_data <= {47'd0, stop};
             else if (state_done)
@@ -298,15 +300,22 @@ module prs_apb_regs (
     // EVENTS
     // A read clears the bits that it returns, and a result taken in the same cycle
     // sets its bit again for the next read.
-    wire [2:0]  event_set = {result_taken && result_reason == REASON_WINDOW_ERROR,
+    // BACKPRESSURE counts a beat refused while in_ready was decided with the
+    // core started and BIST not selected. in_ready is registered, so that is
+    // the state of the cycle before, which 'started' holds. Both flops are
+    // spare scan flops without a reset pin, so the core reset is synchronous.
+    wire [3:0]  event_set = {beat_refused && started,
+                             result_taken && result_reason == REASON_WINDOW_ERROR,
                              result_taken && result_reason == REASON_LAYER_LIMIT,
                              result_taken && result_reason == REASON_MISS};
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            events <= 3'd0;
+            events <= 4'd0;
+            started <= 1'b0;
         end else begin
-            events <= (read_events ? 3'd0 : events) | event_set;
+            events <= (read_events ? 4'd0 : events) | event_set;
+            started <= !stop && !bist_drain;
         end
     end
 
diff --git a/rtl/tirano_prs.v b/rtl/tirano_prs.v
index 7367411..319f678 100644
--- a/rtl/tirano_prs.v
+++ b/rtl/tirano_prs.v
@@ -136,6 +136,8 @@ module tirano_prs #(
 
     // result taken at the port, with its end reason, for EVENTS
     wire        result_taken = res_valid & res_ready;
+    // an offered beat refused at the ingress port, for EVENTS bit 3
+    wire        beat_refused = in_valid & ~in_ready;
 
     prs_apb_regs u_apb_regs (
         .pclk        (pclk),
@@ -169,7 +171,8 @@ module tirano_prs #(
         .bist_drain  (bist_drain),
         .bist_active (bist_active),
         .result_taken  (result_taken),
-        .result_reason (res_data[255:253])
+        .result_reason (res_data[255:253]),
+        .beat_refused  (beat_refused)
     );
 
     // INGRESS
diff --git a/tb/tb_tirano_prs.sv b/tb/tb_tirano_prs.sv
index df803c8..aad64ba 100644
--- a/tb/tb_tirano_prs.sv
+++ b/tb/tb_tirano_prs.sv
@@ -366,6 +366,27 @@ module tb_tirano_prs;
   logic [255:0] previous_data;
   logic [15:0]  previous_tag;
 
+  // BACKPRESSURE
+  // A refusal (in_valid 1, in_ready 0) sets the bit when the core was started
+  // with BIST deselected in the cycle before. The bench knows that state only
+  // between its own CONTROL writes and TAP scans, so a refusal inside one of
+  // those spans may or may not set the bit.
+  typedef enum int {REFUSAL_NONE, REFUSAL_MAYBE, REFUSAL_COUNTS} refusal_t;
+
+  bit       control_busy = 1'b0;                // CONTROL write under way
+  logic     control_value = 1'b0;
+  bit       control_from_idle = 1'b0;           // a start with no packet in flight
+  bit       started_seen = 1'b0;                // in_ready 1 since that write began
+  refusal_t refusal_before = REFUSAL_NONE;
+  int       refusals_counted = 0;
+  int       refusals_maybe = 0;
+  int       refusals_stopped = 0;
+  int       refusals_starting = 0;              // during a start, before in_ready rose
+  int       refusals_bist = 0;                  // BIST selected, core not yet stopped
+  int       probe_at = -1;                      // an orphan beat is offered after this edge
+  int       release_at = -1;                    // res_ready is 1 for the cycle after this edge
+  int       latency_of [int];
+
   function automatic void check_result(logic [15:0] tag, logic [255:0] data);
     pending_t entry;
     int       latency;
@@ -386,6 +407,7 @@ module tb_tirano_prs;
                entry.outcome.result[252:248], entry.outcome.passes, entry.outcome.result[243:240]);
     end
     results_seen++;
+    latency_of[entry.index] = latency;
     last_latency = latency;
     last_passes = int'(data[247:244]) + 1;
   endfunction
@@ -453,6 +475,9 @@ module tb_tirano_prs;
     previous_data = res_data;
     previous_tag = res_tag;
 
+    // Refusals
+    judge_refusal();
+
     // Ingress handshake
     if (presenting && in_ready === 1'b1) begin
       presenting = 1'b0;
@@ -509,12 +534,21 @@ module tb_tirano_prs;
       in_data <= noisy_fields ? {16{packet_builder::random_word()}} : '0;
     end
 
+    // Orphan beat for one cycle, between packets
+    if (cycle == probe_at && !presenting && !has_current) begin
+      in_valid <= 1'b1;
+      in_sop <= 1'b0;
+      in_eop <= 1'b0;
+    end
+
     // Result backpressure
     case (ready_mode)
       READY_ALWAYS: res_ready <= 1'b1;
       READY_LOW:    res_ready <= 1'b0;
       default:      res_ready <= packet_builder::random_below(100) < ready_percent;
     endcase
+    if (cycle == release_at)
+      res_ready <= 1'b1;
   end
 
   // A core reset drops every packet in flight
@@ -573,17 +607,31 @@ module tb_tirano_prs;
   bit apb_chained = 1'b0;
   int apb_first_cycle = 0;                         // clk cycles from psel to pready of the last transfer
   int apb_last_cycle = 0;
+  realtime apb_select_time = 0.0;
+  realtime apb_ready_time = 0.0;
 
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error, input bit keep_select = 1'b0);
     int   waited;
     logic ready;
+    bit   control;
+
+    // The core may take a CONTROL write in any cycle until pready
+    control = write && address[11:2] == A_CONTROL[11:2];
+    if (control) begin
+      control_busy = 1'b1;
+      control_value = wdata[0];
+      control_from_idle = expected.size() == 0;
+      started_seen = 1'b0;
+    end
+
     if (!apb_chained) begin
       @(posedge pclk);
       #0.5;
     end
     apb_chained = 1'b0;
     apb_first_cycle = cycle;
+    apb_select_time = $realtime;
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -599,6 +647,7 @@ module tb_tirano_prs;
       rdata = prdata;
       error = pslverr;
       apb_last_cycle = cycle;
+      apb_ready_time = $realtime;
       @(posedge pclk);
       waited++;
     end while (ready !== 1'b1 && waited < APB_TIMEOUT && presetn);
@@ -608,6 +657,8 @@ module tb_tirano_prs;
       fail($sformatf("pready never came for %s of %h", write ? "write" : "read", address));
       error = 1'b1;
     end
+    if (control)
+      control_busy = 1'b0;
     #0.5;
     if (keep_select && ready === 1'b1 && presetn) begin
       apb_chained = 1'b1;
@@ -652,6 +703,58 @@ module tb_tirano_prs;
     block_idle = quiet_count == QUIET_CYCLES;
   end
 
+  // State of the cycle that ends at this edge, as far as the bench knows it
+  function automatic refusal_t refusal_state();
+    if (!rst_n)
+      return REFUSAL_NONE;
+    if (control_busy) begin
+      if (control_value)
+        return REFUSAL_MAYBE;
+      if (started_seen)
+        return REFUSAL_COUNTS;
+      return control_from_idle ? REFUSAL_NONE : REFUSAL_MAYBE;
+    end
+    if (bist_selected)
+      return (bist_refuse_after >= 0 && cycle > bist_refuse_after) ? REFUSAL_NONE : REFUSAL_MAYBE;
+    if (expect_stopped)
+      return REFUSAL_NONE;
+    return REFUSAL_COUNTS;
+  endfunction
+
+  // Called at each rising clk edge, after cycle has moved on. A refusal is
+  // judged by the state of the cycle before, and is taken as possible only
+  // when the bench's view changed across the two edges.
+  function automatic void judge_refusal();
+    refusal_t now;
+    refusal_t judged;
+
+    if (control_busy && in_ready === 1'b1)
+      started_seen = 1'b1;
+    now = refusal_state();
+    if (rst_n && in_valid === 1'b1 && in_ready !== 1'b1) begin
+      judged = (refusal_before == now) ? now : REFUSAL_MAYBE;
+      case (judged)
+        REFUSAL_COUNTS: begin
+          refusals_counted++;
+          event_model.refusal(cycle, 1'b1);
+        end
+        REFUSAL_MAYBE: begin
+          refusals_maybe++;
+          event_model.refusal(cycle, 1'b0);
+        end
+        default: begin
+          if (control_busy && !control_value)
+            refusals_starting++;
+          else if (bist_selected && !expect_stopped)
+            refusals_bist++;
+          else
+            refusals_stopped++;
+        end
+      endcase
+    end
+    refusal_before = now;
+  endfunction
+
   typedef struct {
     logic        write;
     logic [11:0] address;
@@ -660,8 +763,12 @@ module tb_tirano_prs;
     logic        error;                            // expected pslverr
   } apb_step_t;
 
+  int chained_event_reads = 0;
+  int chained_backpressure = 0;
+
   // Transfers back to back, psel at 1 from the first setup phase to the last
-  // access phase; each transfer must give its own outcome
+  // access phase; each transfer must give its own outcome. An EVENTS read is
+  // checked against the model, not against rdata.
   task automatic apb_back_to_back(apb_step_t steps [$]);
     logic [31:0] rdata;
     logic        error;
@@ -675,7 +782,14 @@ module tb_tirano_prs;
       if (error !== steps[index].error)
         fail($sformatf("back-to-back %s of %h (step %0d) ended with pslverr %b, expected %b",
                        kind, steps[index].address, index, error, steps[index].error));
-      else if (!steps[index].write && rdata !== steps[index].rdata)
+      else if (!steps[index].write && steps[index].address[11:2] == A_EVENTS[11:2]) begin
+        chained_event_reads++;
+        if (rdata[3])
+          chained_backpressure++;
+        if (!event_model.read(apb_first_cycle, apb_last_cycle, rdata))
+          fail($sformatf("back-to-back EVENTS read (step %0d) gave %h, which fits no clear in cycles %0d to %0d",
+                         index, rdata, apb_first_cycle, apb_last_cycle));
+      end else if (!steps[index].write && rdata !== steps[index].rdata)
         fail($sformatf("back-to-back read of %h (step %0d) gave %h, expected %h",
                        steps[index].address, index, rdata, steps[index].rdata));
     end
@@ -718,11 +832,15 @@ module tb_tirano_prs;
   endtask
 
   // EVENTS
+  int backpressure_reads = 0;                     // reads that returned a refusal known to count
+
   task automatic events_read(input string where, output logic [31:0] value);
     logic       error;
-    logic [2:0] pending;
+    logic [3:0] pending;
     pending = event_model.pending();
     apb_access(1'b0, A_EVENTS, 32'd0, value, error);
+    if (error === 1'b0 && pending[3] && value[3] === 1'b1)
+      backpressure_reads++;
     if (error !== 1'b0)
       fail($sformatf("EVENTS read (%s) ended with pslverr", where));
     else if (!event_model.read(apb_first_cycle, apb_last_cycle, value))
@@ -744,7 +862,7 @@ module tb_tirano_prs;
   endtask
 
   task automatic events_expect_pending(string where);
-    if (event_model.pending() == 3'b000)
+    if (event_model.pending() == 4'b0000)
       fail($sformatf("no EVENTS bit is pending %s", where));
   endtask
 
@@ -798,6 +916,73 @@ module tb_tirano_prs;
     end
   endtask
 
+  // SLOTS FULL AND REFUSALS
+  // Waits for the source to empty, then closes the result port and tops up
+  // every slot with packets of one kind
+  task automatic fill_slots(stack_kind_t kind, logic [2:0] reason);
+    packet_image_t image;
+    tx_packet_t    packet;
+    int            missing;
+    int            start;
+
+    source_mode = SOURCE_NONE;
+    start = cycle;
+    while ((has_current || send_queue.size() > 0) && cycle - start < 4000)
+      @(posedge clk);
+    if (has_current || send_queue.size() > 0)
+      fail("source did not empty before the slots were filled");
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    missing = SLOTS - expected.size();
+    for (int index = 0; index < missing; index++) begin
+      image = packet_builder::build_stack(kind);
+      packet_builder::pad_to(image, 64);
+      packet = make_packet(image, 64);
+      if (packet.outcome.result[255:253] != reason)
+        fail($sformatf("filling packet ends with reason %0d, expected %0d", packet.outcome.result[255:253], reason));
+      send_queue.push_back(packet);
+    end
+    wait_accepted(packets_accepted + missing, 2000);
+    wait_cycles(4);
+    if (expected.size() != SLOTS)
+      fail($sformatf("%0d slots hold a packet, expected %0d", expected.size(), SLOTS));
+  endtask
+
+  // One orphan beat with every slot full, which must be refused. The result
+  // port stays closed.
+  task automatic refuse_once();
+    int counted;
+    fill_slots(STACK_ETH_IPV4_TCP, REASON_ACCEPT);
+    counted = refusals_counted;
+    probe_at = cycle + 1;
+    wait_cycles(4);
+    if (refusals_counted != counted + 1)
+      fail($sformatf("%0d refusals counted for one orphan beat with every slot full", refusals_counted - counted));
+  endtask
+
+  // With every slot holding a MISS result, one result leaves and one orphan
+  // beat is refused in the cycle after, while a read is under way. The pair
+  // moves by a cycle a round over the span in which the clear falls. In a
+  // round where the read returns MISS without BACKPRESSURE the refusal fell
+  // in the clear cycle, and the next read must return it.
+  task automatic refusal_bursts(int rounds);
+    for (int round = 0; round < rounds; round++) begin
+      fill_slots(STACK_ARP, REASON_MISS);
+      events_check("before a refusal");
+      fork
+        events_check("during a refusal");
+        begin
+          wait (psel === 1'b1);
+          release_at = cycle + 3 + round % 8;
+          probe_at = release_at + 1;
+        end
+      join
+      events_check("after a refusal");
+    end
+    ready_mode = READY_ALWAYS;
+    wait_drain();
+  endtask
+
   // TABLE ACCESS
   task automatic write_state(int index, logic [45:0] entry);
     reg_write(A_STATE + 12'(8 * index), entry[31:0]);
@@ -1059,6 +1244,54 @@ module tb_tirano_prs;
       fail($sformatf("result latency %0d is above 20", result_latency));
     if (reentry > 6)
       fail($sformatf("re-entry latency %0d is above 6", reentry));
+    reentry_meets_first(worst);
+  endtask
+
+  // A packet of two or three passes, then a one-pass packet whose first beat
+  // comes a cycle later each round. Its first pass would share a cycle with
+  // a re-entry when it comes 16 or 32 cycles after the other packet's. It is
+  // then taken and held, so it takes one cycle more, and nothing is refused.
+  task automatic reentry_meets_first(int latency [3]);
+    stack_kind_t   kinds [2] = '{STACK_QINQ_IPV4_TCP, STACK_MPLS4_CW_ETH_IPV4_TCP};
+    int            lengths [2] = '{64, 128};
+    packet_image_t image;
+    tx_packet_t    first;
+    tx_packet_t    second;
+    int            held;
+
+    events_check("before the re-entry sweep");
+    held = 0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int offset = 8; offset <= 40; offset++) begin
+        image = packet_builder::build_stack(kinds[kind]);
+        packet_builder::pad_to(image, lengths[kind]);
+        first = make_packet(image, lengths[kind]);
+        image = packet_builder::build_stack(STACK_ETH_IPV4_TCP);
+        packet_builder::pad_to(image, 64);
+        second = make_packet(image, 64);
+        send_queue.push_back(first);
+        wait_accepted(packets_accepted + 1, 200);
+        wait_cycles(offset);
+        send_queue.push_back(second);
+        wait_drain(2000);
+
+        if (latency_of[first.index] != latency[kind + 1])
+          fail($sformatf("%0d-pass packet took %0d cycles beside a new packet, expected %0d",
+                         kind + 2, latency_of[first.index], latency[kind + 1]));
+        if (latency_of[second.index] == latency[0] + 1)
+          held++;
+        else if (latency_of[second.index] != latency[0])
+          fail($sformatf("one-pass packet %0d cycles after a %0d-pass one took %0d cycles",
+                         accept_cycle_of[second.index] - accept_cycle_of[first.index], kind + 2,
+                         latency_of[second.index]));
+        wait_cycles(40);
+      end
+    events_check("after the re-entry sweep");
+    note($sformatf("%0d first beats held for a re-entry grant", held));
+    if (held == 0)
+      fail("no first beat met a re-entry grant");
+    if (refusals_counted + refusals_maybe > 0)
+      fail($sformatf("%0d beats refused without load", refusals_counted + refusals_maybe));
   endtask
 
   task automatic short_traffic(int count);
@@ -1169,6 +1402,7 @@ module tb_tirano_prs;
   task automatic run_random();
     int limit;
     int stall_start;
+    int counted;
 
     bring_up(TRAFFIC_RANDOM);
     noisy_fields = 1'b1;
@@ -1187,6 +1421,11 @@ module tb_tirano_prs;
     stall_start = cycle;
     while (expected.size() < SLOTS && cycle - stall_start < 3000)
       @(posedge clk);
+    counted = refusals_counted;
+    while (refusals_counted == counted && cycle - stall_start < 3200)
+      @(posedge clk);
+    if (!event_model.pending()[3])
+      fail("no beat refused with every slot full");
     events_check("result port closed");
     events_check("result port closed");
     wait_cycles(150);
@@ -1207,6 +1446,11 @@ module tb_tirano_prs;
     event_bursts(36);
     if (event_model.hits == 0)
       fail("no result was taken in the clear cycle of an EVENTS read");
+    refusal_bursts(40);
+    if (event_model.refusal_hits == 0)
+      fail("no beat was refused in the clear cycle of an EVENTS read");
+    if (backpressure_reads == 0)
+      fail("no EVENTS read returned BACKPRESSURE");
   endtask
 
   task automatic run_tables();
@@ -1325,6 +1569,28 @@ module tb_tirano_prs;
     if (value != 32'd0)
       fail($sformatf("EVENTS reads %h after it was cleared", value));
     start_core();
+
+    // EVENTS among transfers back to back, with BACKPRESSURE and MISS
+    // pending. No CONTROL access, write or error may clear a bit.
+    fill_slots(STACK_ARP, REASON_MISS);
+    refuse_once();
+    ready_mode = READY_ALWAYS;
+    wait_drain();
+    if (event_model.pending() !== 4'b1001)
+      fail($sformatf("EVENTS bits %b pending before the back-to-back reads, expected 1001", event_model.pending()));
+    apb_back_to_back('{
+      '{1'b0, A_CONTROL,         32'h0,         32'h0,    1'b0},
+      '{1'b1, A_CONTROL,         32'h0,         32'h0,    1'b0},
+      '{1'b1, A_EVENTS,          32'hffff_ffff, 32'h0,    1'b0},
+      '{1'b0, 12'h0f4,           32'h0,         32'h0,    1'b1},
+      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0},
+      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0},
+      '{1'b0, A_STATE + 12'h00c, 32'h0,         {18'd0, current_graph.states[1][45:32]}, 1'b0},
+      '{1'b0, A_CONTROL,         32'h0,         32'h0,    1'b0},
+      '{1'b0, A_EVENTS,          32'h0,         32'h0,    1'b0}});
+    note($sformatf("%0d EVENTS reads back to back, %0d with BACKPRESSURE", chained_event_reads, chained_backpressure));
+    if (chained_backpressure == 0)
+      fail("no back-to-back EVENTS read returned BACKPRESSURE");
   endtask
 
   // Core reset in mid-traffic, then reload
@@ -1371,11 +1637,18 @@ module tb_tirano_prs;
     start_core();
   endtask
 
+  int cuts_lost = 0;
+  int cuts_kept = 0;
+
   task automatic run_resets();
     logic [31:0] value;
     logic        error;
     logic [31:0] unused;
     logic [14:0] status;
+    logic [3:0]  pending;
+    int          counted;
+    int          start;
+    realtime     served;
 
     bring_up(TRAFFIC_RANDOM);
     gap_between_percent = 15;
@@ -1385,15 +1658,24 @@ module tb_tirano_prs;
     source_mode = SOURCE_SATURATE;
     wait_accepted(80);
 
-    // rst_n alone
+    // rst_n alone, with every slot full and beats refused
+    ready_mode = READY_LOW;
+    counted = refusals_counted;
+    start = cycle;
+    while (refusals_counted < counted + 20 && cycle - start < 2000)
+      @(posedge clk);
+    if (!event_model.pending()[3])
+      fail("BACKPRESSURE is not pending before the core reset");
     core_reset_pulse();
+    ready_mode = READY_RANDOM;
     wait_accepted(packets_accepted + 80);
 
-    // presetn alone, cutting a table write that changes nothing. Results are
-    // held back meanwhile, so the EVENTS bits pending before must read back.
-    ready_mode = READY_LOW;
-    wait_cycles(2);
-    events_expect_pending("before presetn");
+    // presetn alone, cutting a table write that changes nothing. Results and
+    // beats are held back meanwhile, so the EVENTS bits pending before must
+    // read back.
+    refuse_once();
+    if (!event_model.pending()[3])
+      fail("BACKPRESSURE is not pending before presetn");
     reg_write(A_TRANS + 12'd8, current_graph.transitions[1][31:0]);
     fork
       begin
@@ -1419,27 +1701,55 @@ module tb_tirano_prs;
     if (value == 32'd0)
       fail("EVENTS reads 0 after presetn");
 
-    // An EVENTS read cut by presetn may or may not have cleared the bits
-    ready_mode = READY_ALWAYS;
-    wait_cycles(40);
-    ready_mode = READY_LOW;
-    wait_cycles(2);
-    events_expect_pending("before a read cut by presetn");
-    fork
-      apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
-      begin
-        repeat (3) @(posedge pclk);
-        #1.2;
-        presetn = 1'b0;
-        repeat (4) @(posedge pclk);
-        @(negedge pclk);
-        presetn = 1'b1;
-      end
-    join
-    event_model.cut_read(apb_first_cycle, cycle);
-    events_read("after a read cut by presetn", value);
-    note($sformatf("EVENTS reads %h after a read cut by presetn", value));
+    // An EVENTS read cut by presetn after the core served it loses the bits.
+    // The cut comes one pclk cycle before pready would, which is later than
+    // the core takes the request by the acknowledge synchronizer's two
+    // cycles. The time is taken from a read just before.
+    for (int round = 0; round < 3; round++) begin
+      events_check("to time a read");
+      served = apb_ready_time - apb_select_time;
+      refuse_once();
+      pending = event_model.pending();
+      fork
+        apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
+        begin
+          wait (psel === 1'b1);
+          #(served - 5.0);
+          presetn = 1'b0;
+          event_model.lost_read(apb_first_cycle, cycle);
+          repeat (4) @(posedge pclk);
+          @(negedge pclk);
+          presetn = 1'b1;
+        end
+      join
+      events_read("after a read cut once served", value);
+      if (pending[3] && value == 32'd0)
+        cuts_lost++;
+
+      // One cut in its setup phase, before the request can reach the core,
+      // leaves the bits for the next read
+      refuse_once();
+      pending = event_model.pending();
+      fork
+        apb_access(1'b0, A_EVENTS, 32'd0, unused, error);
+        begin
+          wait (psel === 1'b1);
+          #1.0;
+          presetn = 1'b0;
+          repeat (4) @(posedge pclk);
+          @(negedge pclk);
+          presetn = 1'b1;
+        end
+      join
+      events_read("after a read cut before the core took it", value);
+      if (pending[3] && value[3:0] == pending)
+        cuts_kept++;
+    end
+    note($sformatf("reads cut by presetn: %0d lost the bits, %0d kept them", cuts_lost, cuts_kept));
+    if (cuts_lost == 0 || cuts_kept == 0)
+      fail("a read cut by presetn was not seen to lose and to keep the bits");
     ready_mode = READY_RANDOM;
+    source_mode = SOURCE_SATURATE;
     wait_accepted(packets_accepted + 60);
 
     // trst_n alone returns the TAP to IDCODE
@@ -1505,6 +1815,7 @@ module tb_tirano_prs;
     if (!hold_ingress)
       fail("no four-beat packet to hold");
     source_mode = SOURCE_NONE;
+    events_check("before BIST");
     bist_select(1'b1);
     bist_refuse_after = cycle + BIST_REFUSE_CYCLES;
     wait_cycles(60);
@@ -1514,6 +1825,10 @@ module tb_tirano_prs;
     wait_cycles(100);
     hold_ingress = 1'b0;
 
+    // A new packet waits behind the open one through the drain, the March
+    // and the start. None of its refusals may set BACKPRESSURE.
+    send_queue.push_back(make_traffic_packet());
+
     value = 32'd0;
     for (int poll = 0; poll < 2000 && value[ST_BIST_ACTIVE] !== 1'b1; poll++)
       status_read(value);
@@ -1534,6 +1849,12 @@ module tb_tirano_prs;
     bist_refuse_after = -1;
     load_tables(main_graph());
     start_core();
+    wait_drain();
+    events_check("after the start");
+    if (refusals_bist == 0)
+      fail("no beat was refused while BIST drained the core");
+    if (refusals_starting == 0)
+      fail("no beat waited across the start");
     source_mode = SOURCE_PACED;
     wait_accepted(packets_accepted + 40);
     wait_drain();
@@ -1674,11 +1995,16 @@ module tb_tirano_prs;
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
+    // Every run ends with an EVENTS read against what it refused and took
+    if (rst_n)
+      events_check("at the end");
+
     // Nothing may leave after the drain, and the block ends quiet
     wait_cycles(QUIET_CYCLES + 50);
-    if (event_model.reads > 0)
-      note($sformatf("%0d EVENTS reads checked, %0d results taken in a read's own clear cycle",
-                     event_model.reads, event_model.hits));
+    note($sformatf("%0d EVENTS reads checked, %0d results and %0d refusals in a read's own clear cycle",
+                   event_model.reads, event_model.hits, event_model.refusal_hits));
+    note($sformatf("refusals: %0d counted, %0d possible, %0d stopped, %0d starting, %0d in BIST; %0d reads returned a counted one",
+                   refusals_counted, refusals_maybe, refusals_stopped, refusals_starting, refusals_bist, backpressure_reads));
     note($sformatf("%0d packets accepted, %0d results checked, %0d errors", packets_accepted, results_seen, errors));
     if (errors == 0)
       $display("BENCH PASS");
