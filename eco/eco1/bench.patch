diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -32,8 +32,9 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls +seed=1", "+test=stalls +seed=2",
-                 "+test=skew", "+test=commit", "+test=race", "+test=mismatch", "+test=core_reset +then=curve_reset",
-                 "+test=axil_reset", "+test=passthrough", "+test=arith"]
+                 "+test=skew +then=resync_lead", "+test=commit", "+test=race",
+                 "+test=mismatch +then=resync_lockstep", "+test=core_reset +then=curve_reset",
+                 "+test=axil_reset", "+test=narrow +then=passthrough", "+test=arith"]
   },
   "spec": "doc/specification.rst",
   "model": "model/cortona_model.py",
diff -ruN a/tb/cortona_hdrc_tb.sv b/tb/cortona_hdrc_tb.sv
--- a/tb/cortona_hdrc_tb.sv
+++ b/tb/cortona_hdrc_tb.sv
@@ -34,6 +34,7 @@
   localparam int OP_RATE         = 8'h17;
   localparam int OP_EITHER       = 8'h18;
   localparam int OP_EITHER_END   = 8'h19;
+  localparam int OP_LEAD         = 8'h1A;
   localparam int OP_HEADER       = 8'hA5;
 
   localparam int SCRIPT_MAX  = 8192;
@@ -169,6 +170,7 @@
   int           base_gap;
   int           residual_gap;
   int           stall_rate;
+  int           residual_lead;
   bit           base_fire;
   bit           residual_fire;
   bit           streams_frozen;
@@ -633,6 +635,12 @@
       check(!base_fire, "base pixel accepted while the core reset lasts");
   endtask
 
+  // With a lead set, residual i + lead is presented only once base pixel i
+  // has been accepted
+  function automatic bit within_lead();
+    return residual_lead == 0 || residual_pos < base_pos + residual_lead;
+  endfunction
+
   task automatic drive_residual();
     bit taken;
     taken = residual_fire;
@@ -645,7 +653,7 @@
     end
     if (!s_el_tvalid || taken) begin
       s_el_tvalid = 1'b0;
-      if (residual_pos < residual_limit && !chance(residual_gap)) begin
+      if (residual_pos < residual_limit && within_lead() && !chance(residual_gap)) begin
         s_el_tvalid = 1'b1;
         {s_el_tuser, s_el_tlast, s_el_tdata} = residual_word(residual_pos);
       end
@@ -1275,6 +1283,8 @@
                      match_swap ? "new" : "old");
           end
         end
+        OP_LEAD:
+          residual_lead = int'(b);
         OP_WRITE_READ: begin
           while (axil_clk)
             tick();
@@ -1314,7 +1324,9 @@
     logic [127:0] header;
     for (int i = 0; i < SCRIPT_MAX; i++)
       script[i] = '0;
-    prefix = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", prefix))
+      prefix = "tests/cases";
+    prefix = {prefix, "/", name};
     $readmemh({prefix, ".script.hex"}, script);
     $readmemh({prefix, ".words.hex"}, words);
     $readmemh({prefix, ".expected.hex"}, expected);
@@ -1360,6 +1372,7 @@
     residual_limit = 0;
     base_gap = 0;
     residual_gap = 0;
+    residual_lead = 0;
     stall_rate = 0;
     fill_target = 0;
     out_pos = 0;
@@ -1430,6 +1443,7 @@
     residual_limit = 0;
     base_gap = 0;
     residual_gap = 0;
+    residual_lead = 0;
     stall_rate = 0;
     base_fire = 1'b0;
     residual_fire = 1'b0;
@@ -1578,8 +1592,9 @@
     #1;
     wait (watchdog_cycles > 0);
     wait (cyc > watchdog_cycles);
-    $display("BENCH FAIL: watchdog after %0d cycles at script step %0d (%h)", cyc, script_pc,
-             script[script_pc]);
+    $display("BENCH FAIL: watchdog after %0d cycles at script step %0d (%h), %0d of %0d base pixels and %0d of %0d residuals taken, %0d pixels out",
+             cyc, script_pc, script[script_pc], base_pos, base_limit, residual_pos, residual_limit,
+             out_pos);
     $finish;
   end
 
diff -ruN a/tests/reset_x/cortona_reset_x_tb.sv b/tests/reset_x/cortona_reset_x_tb.sv
--- a/tests/reset_x/cortona_reset_x_tb.sv
+++ b/tests/reset_x/cortona_reset_x_tb.sv
@@ -1,10 +1,17 @@
 // ============================================================================
-// cortona_reset_x_tb.sv -- four-state check of control outputs after reset
+// cortona_reset_x_tb.sv -- four-state check of resets, accesses and controls
 // ============================================================================
 `timescale 1ns/1ps
 
 module cortona_reset_x_tb;
 
+  localparam logic [1:0]  OKAY        = 2'b00;
+  localparam logic [11:0] CHROMA_GAIN = 12'h00C;
+  localparam int          WIDTH       = 8;
+  localparam int          FRAME       = 4 * WIDTH;
+  localparam int          WAIT_LIMIT  = 32;
+  localparam int          REPORTS     = 20;
+
   logic         clk = 1'b0;
   logic         axil_clk = 1'b0;
   logic         rst_n;
@@ -49,7 +56,19 @@
   wire  [15:0]  scan_out;
 
   integer       errors = 0;
-  integer       cycle;
+  integer       unknown_cycles = 0;
+  integer       cycle = 0;
+  bit           watching = 1'b0;
+  bit           streams_on = 1'b0;
+  bit           write_open = 1'b0;
+  bit           read_open = 1'b0;
+  integer       base_pos = 0;
+  integer       residual_pos = 0;
+  bit           base_fire = 1'b0;
+  bit           residual_fire = 1'b0;
+  bit           pixel_fire = 1'b0;
+  integer       pixels_out = 0;
+  logic [15:0]  pattern = 16'hACE1;
 
   cortona_hdrc dut (.*);
 
@@ -62,6 +81,215 @@
   wire [9:0] control = {s_bl_tready, s_el_tready, m_px_tvalid, s_axil_awready, s_axil_wready,
                         s_axil_bvalid, s_axil_arready, s_axil_rvalid, scan_out[0], scan_out[15]};
 
+  function automatic void fail(string message);
+    errors = errors + 1;
+    if (errors <= REPORTS)
+      $display("RESET X: cycle %0d %s", cycle, message);
+  endfunction
+
+  // Control outputs known in every cycle once the power-up reset has acted
+  always @(posedge clk) begin
+    cycle = cycle + 1;
+    #0.3;
+    if (watching && ^control === 1'bx) begin
+      unknown_cycles = unknown_cycles + 1;
+      fail($sformatf("control outputs %b", control));
+    end
+  end
+
+  // A response may only answer an access of its own kind
+  always @(posedge axil_clk) begin
+    #0.2;
+    if (watching && s_axil_bvalid === 1'b1 && !write_open)
+      fail("write response with no write outstanding");
+    if (watching && s_axil_rvalid === 1'b1 && !read_open)
+      fail("read response with no read outstanding");
+  end
+
+  // --------------------------------------------------------------------------
+  // Stream sources and sink
+  // --------------------------------------------------------------------------
+
+  // Both sources stop while the core reset pin is low and restart at a frame
+  // start, as the SoC restarts them after a core reset.
+  always @(negedge clk) begin
+    if (base_fire)
+      base_pos = base_pos + 1;
+    if (residual_fire)
+      residual_pos = residual_pos + 1;
+    if (pixel_fire)
+      pixels_out = pixels_out + 1;
+    pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
+
+    if (!streams_on || !rst_n) begin
+      s_bl_tvalid = 1'b0;
+      s_el_tvalid = 1'b0;
+      base_pos = 0;
+      residual_pos = 0;
+    end else begin
+      if (!s_bl_tvalid || base_fire) begin
+        s_bl_tvalid = !pattern[0] || !pattern[5];
+        s_bl_tuser  = base_pos % FRAME == 0;
+        s_bl_tlast  = base_pos % WIDTH == WIDTH - 1;
+        s_bl_tdata  = {10'(3 * base_pos), 10'(512 + base_pos), 10'(base_pos)};
+      end
+      if (!s_el_tvalid || residual_fire) begin
+        s_el_tvalid = !pattern[2] || !pattern[7];
+        s_el_tuser  = residual_pos % FRAME == 0;
+        s_el_tlast  = residual_pos % WIDTH == WIDTH - 1;
+        s_el_tdata  = {10'(500 + residual_pos), 10'(520 - residual_pos), 10'(512)};
+      end
+    end
+    m_px_tready = !pattern[3] || !pattern[9];
+
+    base_fire     = s_bl_tvalid && s_bl_tready === 1'b1;
+    residual_fire = s_el_tvalid && s_el_tready === 1'b1;
+    pixel_fire    = m_px_tvalid === 1'b1 && m_px_tready;
+  end
+
+  // --------------------------------------------------------------------------
+  // Register accesses, stepped just after each axil_clk edge
+  // --------------------------------------------------------------------------
+
+  task automatic axil_step();
+    @(posedge axil_clk);
+    #0.3;
+  endtask
+
+  // Address and data raised together, bready held high
+  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
+                                input string label);
+    bit address_taken, data_taken, address_fire, data_fire, answered;
+    logic [1:0] response;
+    int waited, delay;
+
+    axil_step();
+    s_axil_awaddr  = address;
+    s_axil_wdata   = data;
+    s_axil_wstrb   = 4'hF;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid  = 1'b1;
+    write_open     = 1'b1;
+
+    address_taken = 1'b0;
+    data_taken = 1'b0;
+    waited = 0;
+    while (!(address_taken && data_taken) && waited < WAIT_LIMIT) begin
+      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
+      axil_step();
+      waited = waited + 1;
+      if (address_fire) begin
+        address_taken = 1'b1;
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr = 'x;
+      end
+      if (data_fire) begin
+        data_taken = 1'b1;
+        s_axil_wvalid = 1'b0;
+        s_axil_wdata = 'x;
+        s_axil_wstrb = 'x;
+      end
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    if (!(address_taken && data_taken)) begin
+      fail($sformatf("%s: write of %08h to %03h not taken (awready %b, wready %b)", label, data,
+                     address, s_axil_awready, s_axil_wready));
+      write_open = 1'b0;
+      return;
+    end
+
+    answered = 1'b0;
+    waited = 0;
+    while (!answered && waited < WAIT_LIMIT) begin
+      if (s_axil_bvalid === 1'b1) begin
+        answered = 1'b1;
+        response = s_axil_bresp;
+        delay = waited;
+      end
+      axil_step();
+      waited = waited + 1;
+    end
+    write_open = 1'b0;
+    if (!answered)
+      fail($sformatf("%s: write of %08h to %03h never answered (bvalid %b)", label, data, address,
+                     s_axil_bvalid));
+    else if (response !== OKAY)
+      fail($sformatf("%s: write of %08h to %03h answered %b", label, data, address, response));
+    else if (delay != 1)
+      fail($sformatf("%s: write of %08h to %03h answered %0d axil_clk cycles after its last handshake",
+                     label, data, address, delay));
+  endtask
+
+  task automatic register_read(input logic [11:0] address, input logic [31:0] wanted,
+                               input string label);
+    bit address_taken, address_fire, answered;
+    logic [1:0] response;
+    logic [31:0] value;
+    int waited, delay;
+
+    axil_step();
+    s_axil_araddr  = address;
+    s_axil_arvalid = 1'b1;
+    read_open      = 1'b1;
+
+    address_taken = 1'b0;
+    waited = 0;
+    while (!address_taken && waited < WAIT_LIMIT) begin
+      address_fire = s_axil_arready === 1'b1;
+      axil_step();
+      waited = waited + 1;
+      if (address_fire) begin
+        address_taken = 1'b1;
+        s_axil_arvalid = 1'b0;
+        s_axil_araddr = 'x;
+      end
+    end
+    s_axil_arvalid = 1'b0;
+    if (!address_taken) begin
+      fail($sformatf("%s: read of %03h not taken (arready %b)", label, address, s_axil_arready));
+      read_open = 1'b0;
+      return;
+    end
+
+    answered = 1'b0;
+    waited = 0;
+    while (!answered && waited < WAIT_LIMIT) begin
+      if (s_axil_rvalid === 1'b1) begin
+        answered = 1'b1;
+        response = s_axil_rresp;
+        value = s_axil_rdata;
+        delay = waited;
+      end
+      axil_step();
+      waited = waited + 1;
+    end
+    read_open = 1'b0;
+    if (!answered)
+      fail($sformatf("%s: read of %03h never answered (rvalid %b)", label, address, s_axil_rvalid));
+    else if (response !== OKAY || value !== wanted)
+      fail($sformatf("%s: read of %03h returned %08h with %b, expected %08h with OKAY", label,
+                     address, value, response, wanted));
+    else if (delay != 1)
+      fail($sformatf("%s: read of %03h answered %0d axil_clk cycles after its address handshake",
+                     label, address, delay));
+  endtask
+
+  // Pixels must keep leaving while the streams run
+  task automatic run_traffic(input int cycles, input string label);
+    int first;
+    first = pixels_out;
+    repeat (cycles) @(posedge clk);
+    if (pixels_out - first < cycles / 8)
+      fail($sformatf("%s: %0d pixels out in %0d cycles of traffic", label, pixels_out - first,
+                     cycles));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+
   initial begin
     // Every data input unknown, every valid and ready input low
     s_bl_tdata     = 'x;
@@ -93,21 +321,46 @@
     #0.1;
     rst_n      = 1'b1;
     axil_rst_n = 1'b1;
+    watching   = 1'b1;
 
-    // Control outputs known in every cycle after the reset has acted
-    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
-      @(posedge clk);
-      #0.3;
-      if (^control === 1'bx) begin
-        errors = errors + 1;
-        $display("RESET X: cycle %0d control outputs %b", cycle, control);
-      end
-    end
+    // First accesses, four axil_clk cycles after the resets
+    repeat (3) axil_step();
+    register_write(CHROMA_GAIN, 32'h0000_1000, "after power-up");
+    register_read(CHROMA_GAIN, 32'h0000_1000, "after power-up");
+
+    // Core reset alone in mid-traffic clears CHROMA_GAIN
+    streams_on = 1'b1;
+    run_traffic(240, "before the core reset");
+    @(posedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    repeat (6) @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+    repeat (3) axil_step();
+    register_read(CHROMA_GAIN, 32'h0000_0000, "after the core reset");
+    register_write(CHROMA_GAIN, 32'h0000_1000, "after the core reset");
+    register_read(CHROMA_GAIN, 32'h0000_1000, "after the core reset");
+    run_traffic(240, "after the core reset");
+
+    // AXI4-Lite reset alone in mid-traffic keeps it
+    @(posedge clk);
+    #0.1;
+    axil_rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #0.1;
+    axil_rst_n = 1'b1;
+    repeat (3) axil_step();
+    register_read(CHROMA_GAIN, 32'h0000_1000, "after the AXI4-Lite reset");
+    register_write(CHROMA_GAIN, 32'h0000_2A5C, "after the AXI4-Lite reset");
+    register_read(CHROMA_GAIN, 32'h0000_2A5C, "after the AXI4-Lite reset");
+    run_traffic(240, "after the AXI4-Lite reset");
 
     if (errors == 0)
       $display("RESET X PASS");
     else
-      $display("RESET X FAIL: %0d cycles with unknown control outputs", errors);
+      $display("RESET X FAIL: %0d errors, %0d cycles with unknown control outputs", errors,
+               unknown_cycles);
     $finish;
   end
 
