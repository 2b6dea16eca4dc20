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
