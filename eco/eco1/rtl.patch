diff -ruN a/rtl/cortona_axil_slave.sv b/rtl/cortona_axil_slave.sv
--- a/rtl/cortona_axil_slave.sv
+++ b/rtl/cortona_axil_slave.sv
@@ -175,8 +175,6 @@
   // Request and response data
   // ==========================================================================
 
-  // The request toggles carry no reset, because the register file's copies
-  // follow them while either reset is asserted.
   always_ff @(posedge axil_clk) begin
     if (address_handshake) begin
       wr_addr <= s_axil_awaddr[11:2];
@@ -185,12 +183,27 @@
       wr_data      <= s_axil_wdata;
       wr_strb_full <= &s_axil_wstrb;
     end
-    if (write_launch) begin
-      wr_req_toggle <= ~wr_req_toggle;
-    end
     if (read_handshake) begin
-      rd_addr       <= s_axil_araddr[11:2];
-      rd_req_toggle <= ~rd_req_toggle;
+      rd_addr <= s_axil_araddr[11:2];
+    end
+  end
+
+  // The request toggles clear from the reset pins, one axil_clk edge before
+  // the reset registers act. The register file's copies follow them on every
+  // clk edge, so each copy holds 0 when a reset ends, even a reset of one
+  // axil_clk cycle. A request launched on the edge that samples a reset is
+  // dropped, which the register file's mask would do anyway.
+  always_ff @(posedge axil_clk) begin
+    if (!ready_allowed) begin
+      wr_req_toggle <= 1'b0;
+      rd_req_toggle <= 1'b0;
+    end else begin
+      if (write_launch) begin
+        wr_req_toggle <= ~wr_req_toggle;
+      end
+      if (read_handshake) begin
+        rd_req_toggle <= ~rd_req_toggle;
+      end
     end
   end
 
diff -ruN a/rtl/cortona_hdrc.sv b/rtl/cortona_hdrc.sv
--- a/rtl/cortona_hdrc.sv
+++ b/rtl/cortona_hdrc.sv
@@ -149,6 +149,7 @@
   logic [3*4-1:0]           dq_shift;
   logic [15:0]              chroma_gain;
   logic                     curve_select, curve_wr_valid;
+  logic                     output_narrow;
   logic [7:0]               curve_wr_addr;
   logic [31:0]              curve_wr_data;
 
@@ -190,6 +191,7 @@
     .dq_shift       (dq_shift),
     .chroma_gain    (chroma_gain),
     .curve_select   (curve_select),
+    .output_narrow  (output_narrow),
     .curve_wr_valid (curve_wr_valid),
     .curve_wr_addr  (curve_wr_addr),
     .curve_wr_data  (curve_wr_data)
@@ -361,6 +363,7 @@
     .curve_wr_addr  (curve_wr_addr),
     .curve_wr_data  (curve_wr_data),
     .chroma_gain    (chroma_gain),
+    .output_narrow  (output_narrow),
     .pixel          (tone_pixel)
   );
 
diff -ruN a/rtl/cortona_register_file.sv b/rtl/cortona_register_file.sv
--- a/rtl/cortona_register_file.sv
+++ b/rtl/cortona_register_file.sv
@@ -40,6 +40,7 @@
   output logic [3*4-1:0]           dq_shift,
   output logic [15:0]              chroma_gain,
   output logic                     curve_select,
+  output logic                     output_narrow,
   output logic                     curve_wr_valid,
   output logic [7:0]               curve_wr_addr,
   output logic [31:0]              curve_wr_data
@@ -52,6 +53,7 @@
   localparam logic [9:0]  WORD_ID     = 10'h000;
   localparam logic [9:0]  WORD_STATUS = 10'h001;
   localparam logic [9:0]  WORD_COMMIT = 10'h002;
+  localparam logic [9:0]  WORD_RANGE  = 10'h007;
 
   localparam int FIELDS = 15;
   localparam int SLOTS  = 22 * PIECES + 16;
@@ -200,10 +202,12 @@
   logic              status_hit;
   logic              commit_hit;
   logic              curve_hit;
+  logic              range_hit;
   logic              shadow_open;
   logic              write_refused;
   logic              status_write;
   logic              commit_write;
+  logic              range_write;
   logic [15:0]       write_value;
 
   // Target and refusal
@@ -212,17 +216,19 @@
   assign status_hit  = wr_addr == WORD_STATUS;
   assign commit_hit  = wr_addr == WORD_COMMIT;
   assign curve_hit   = wr_addr[11:10] == 2'b10;
+  assign range_hit   = wr_addr == WORD_RANGE;
   assign shadow_open = wr_strb_full & ~commit_busy;
 
   assign write_refused = ~wr_strb_full
-                       | ~(shadow_hit | status_hit | commit_hit | curve_hit)
-                       | ((shadow_hit | curve_hit) & commit_busy)
+                       | ~(shadow_hit | status_hit | commit_hit | curve_hit | range_hit)
+                       | ((shadow_hit | curve_hit | range_hit) & commit_busy)
                        | (commit_hit & (commit_sampled | commit_sample));
 
   // Accepted writes
   assign slot_write   = {SLOTS{write_run & shadow_open}} & slot_write_hit;
   assign status_write = write_run & wr_strb_full & status_hit;
   assign commit_write = write_run & wr_strb_full & commit_hit & ~commit_sampled & ~commit_sample;
+  assign range_write  = write_run & shadow_open & range_hit;
 
   // Zeros through open gates
   assign write_value = wr_data[15:0] & {16{~core_reset}};
@@ -310,6 +316,29 @@
   assign chroma_gain  = active[GAIN_AT +: 16];
 
   // ==========================================================================
+  // Output range
+  // ==========================================================================
+  logic narrow_shadow;
+
+  // Held outside the flat bank and its clock gates, so that adding it left
+  // the bank layout unchanged. The core reset clears both copies directly.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      narrow_shadow <= 1'b0;
+    end else if (range_write) begin
+      narrow_shadow <= wr_data[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      output_narrow <= 1'b0;
+    end else if (swap & commit_bits[0]) begin
+      output_narrow <= narrow_shadow;
+    end
+  end
+
+  // ==========================================================================
   // Commit and status
   // ==========================================================================
   logic last_swap;
@@ -390,6 +419,7 @@
       WORD_STATUS: read_value = {23'd0, mismatch_seen, 4'd0, curve_select, last_swap,
                                  commit_sampled, commit_pending};
       WORD_COMMIT: read_value = {30'd0, commit_bits};
+      WORD_RANGE:  read_value = {31'd0, narrow_shadow};
       default:     ;
     endcase
   end
@@ -398,23 +428,39 @@
   assign read_refused = ~(|slot_read_hit)
                       & (rd_addr != WORD_ID)
                       & (rd_addr != WORD_STATUS)
-                      & (rd_addr != WORD_COMMIT);
+                      & (rd_addr != WORD_COMMIT)
+                      & (rd_addr != WORD_RANGE);
 
   // ==========================================================================
   // Responses
   // ==========================================================================
 
-  // The acknowledge toggles carry no reset, because the slave's copies
-  // follow them while either reset is asserted.
   always_ff @(posedge clk) begin
     if (write_run) begin
-      wr_ack_toggle <= ~wr_ack_toggle;
-      wr_error      <= write_refused;
+      wr_error <= write_refused;
     end
     if (read_run) begin
-      rd_ack_toggle <= ~rd_ack_toggle;
-      rd_data       <= read_value;
-      rd_error      <= read_refused;
+      rd_data  <= read_value;
+      rd_error <= read_refused;
+    end
+  end
+
+  // The acknowledge toggles clear on every clk edge of either reset, and the
+  // slave's copies follow them to 0 before the reset ends. An acknowledge
+  // that the slave sees only because of the clear falls on an axil_clk edge
+  // at which a reset register is high, where the slave answers or drops the
+  // access without it.
+  always_ff @(posedge clk) begin
+    if (core_reset | axil_reset) begin
+      wr_ack_toggle <= 1'b0;
+      rd_ack_toggle <= 1'b0;
+    end else begin
+      if (write_run) begin
+        wr_ack_toggle <= ~wr_ack_toggle;
+      end
+      if (read_run) begin
+        rd_ack_toggle <= ~rd_ack_toggle;
+      end
     end
   end
 
diff -ruN a/rtl/cortona_stream_align.sv b/rtl/cortona_stream_align.sv
--- a/rtl/cortona_stream_align.sv
+++ b/rtl/cortona_stream_align.sv
@@ -93,7 +93,7 @@
     logic  live_send, live_keep, live_base_drop, live_both_drop;
     logic  sync_user, sync_pair, sync_send, sync_drop, sync_keep;
     logic  kept_try, kept_send, kept_drop, residual_skip;
-    logic  head_valid_next, head_user_next;
+    logic  head_valid_next, head_user_next, residual_next, credit_next;
     step_t result;
 
     transfer   = base_valid && ready_q;
@@ -106,14 +106,14 @@
     live_base_drop = transfer && !base_sync_q && !base_user && head_user;
     live_both_drop = transfer && !base_sync_q && user_equal && !last_equal;
 
-    // Base stream in resynchronization. Ready waits for the tuser residual,
-    // so the first tuser pixel pairs at once, or is kept while no credit is
-    // free.
+    // Base stream in resynchronization. The first tuser pixel pairs at once
+    // when its residual waits at the head and a credit is free, and is kept
+    // otherwise.
     sync_user = transfer && base_sync_q && base_user;
-    sync_pair = sync_user && credit;
+    sync_pair = sync_user && partner && credit;
     sync_send = sync_pair && last_equal;
     sync_drop = sync_pair && !last_equal;
-    sync_keep = sync_user && !credit;
+    sync_keep = sync_user && !sync_pair;
 
     // Kept base pixel meeting its tuser residual
     kept_try  = kept_q && partner && credit && !hold_q && !commit_pending;
@@ -153,10 +153,25 @@
     // base pixel needs no credit.
     head_valid_next = result.pop ? next_valid : head_valid;
     head_user_next  = result.pop ? next_user : head_user;
+    residual_next   = head_valid_next && !result.residual_sync;
+
+    // A credit is left after this cycle unless the count reaches zero. That
+    // is decided from the count's values next to zero, so that the send,
+    // which comes late, only selects, and waits for no adder.
+    credit_next = !((credits_q == '0 && result.send == credit_return)
+                 || (credits_q == CREDIT_BITS'(1) && result.send && !credit_return)
+                 || (&credits_q && !result.send && credit_return));
+
+    // Ready of a base stream in resynchronization stays high after a
+    // mismatch, so the stream discards its pixels as they arrive, whatever
+    // the residual stream does. A kept pixel held ready low, so its drop
+    // raises it. After a core reset, which clears ready, the stream waits
+    // for the tuser residual at the head, so that the frame's first pixel
+    // pairs at once.
     result.ready    = !result.kept && !hold_next
                    && !(commit_pending && head_valid_next && head_user_next)
-                   && head_valid_next && !result.residual_sync
-                   && (result.base_sync || result.credits != '0);
+                   && (result.base_sync ? (ready_q || kept_drop || residual_next)
+                                        : (residual_next && credit_next));
     return result;
   endfunction
 
diff -ruN a/rtl/cortona_tone_mapper.sv b/rtl/cortona_tone_mapper.sv
--- a/rtl/cortona_tone_mapper.sv
+++ b/rtl/cortona_tone_mapper.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]  curve_wr_addr,
   input  logic [31:0] curve_wr_data,
   input  logic [15:0] chroma_gain,
+  input  logic        output_narrow,
   output logic [35:0] pixel
 );
 
@@ -96,6 +97,24 @@
     value_s5 <= value_s4;
   end
 
+  // ==========================================================================
+  // Output range
+  // ==========================================================================
+
+  // NARROW is read in cycle 14 with CHROMA_GAIN, the last active read before
+  // a swap, and follows its pixel to both clips.
+  logic narrow_s15, narrow_s16, narrow_s17;
+
+  always_ff @(posedge clk) begin
+    narrow_s15 <= output_narrow;
+    narrow_s16 <= narrow_s15;
+    narrow_s17 <= narrow_s16;
+  end
+
+  // ==========================================================================
+  // Luma format
+  // ==========================================================================
+
   // satu16(V + i) and the 12-bit format fold into one clamp. The rounding
   // add of the format commutes with the saturation, because 65535 and every
   // larger sum map to 4095 and every negative sum maps to 0.
@@ -112,10 +131,20 @@
     end else begin
       luma12_s6 <= luma_rounded[11:0];
     end
-    luma12_s7 <= luma12_s6;
     luma12_s8 <= luma12_s7;
   end
 
+  // Narrow-range luma clip in the first delay register
+  always_ff @(posedge clk) begin
+    if (narrow_s16 && luma12_s6 < 12'd256) begin
+      luma12_s7 <= 12'd256;
+    end else if (narrow_s16 && luma12_s6 > 12'd3760) begin
+      luma12_s7 <= 12'd3760;
+    end else begin
+      luma12_s7 <= luma12_s6;
+    end
+  end
+
   // ==========================================================================
   // Chroma gain (samples arrive four cycles after their luma)
   // ==========================================================================
@@ -149,8 +178,22 @@
 
     assign chroma_rounded = 17'((21'(scaled_s3) + 21'sd32776) >>> 4);
 
+    // The narrow-range bounds are taken from the rounded value beside the
+    // full-range clamp, so that the clip is decided beside the clamp and
+    // not after it.
+    logic below_narrow;
+    logic above_narrow;
+
+    assign below_narrow = chroma_rounded[16] | ~|chroma_rounded[15:8];
+    assign above_narrow = ~chroma_rounded[16]
+                        & ((|chroma_rounded[15:12]) | ((&chroma_rounded[11:8]) & (|chroma_rounded[7:0])));
+
     always_ff @(posedge clk) begin
-      if (chroma_rounded[16]) begin
+      if (narrow_s17 && below_narrow) begin
+        chroma12_s4 <= 12'd256;
+      end else if (narrow_s17 && above_narrow) begin
+        chroma12_s4 <= 12'd3840;
+      end else if (chroma_rounded[16]) begin
         chroma12_s4 <= 12'd0;
       end else if (|chroma_rounded[15:12]) begin
         chroma12_s4 <= 12'd4095;
