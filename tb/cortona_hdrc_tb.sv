// ============================================================================
// cortona_hdrc_tb.sv -- testbench of the Cortona-HDRC engine
// ============================================================================

module cortona_hdrc_tb;

  // ==========================================================================
  // Script operations
  // ==========================================================================

  localparam int OP_END          = 8'h00;
  localparam int OP_WRITE        = 8'h01;
  localparam int OP_READ         = 8'h02;
  localparam int OP_LIMIT        = 8'h03;
  localparam int OP_WAIT         = 8'h04;
  localparam int OP_IDLE         = 8'h05;
  localparam int OP_TRAFFIC      = 8'h06;
  localparam int OP_POLL         = 8'h07;
  localparam int OP_RESET        = 8'h08;
  localparam int OP_SEEK         = 8'h09;
  localparam int OP_COUNT        = 8'h0A;
  localparam int OP_FILL         = 8'h0B;
  localparam int OP_PASS         = 8'h0C;
  localparam int OP_FIGURES      = 8'h0D;
  localparam int OP_RACE_SETUP   = 8'h0E;
  localparam int OP_RACE_GO      = 8'h0F;
  localparam int OP_RACE_END     = 8'h10;
  localparam int OP_RESET_ACCESS = 8'h11;
  localparam int OP_WRITE_BLOCK  = 8'h12;
  localparam int OP_WRITE_LIST   = 8'h13;
  localparam int OP_WRITE_SWEEP  = 8'h14;
  localparam int OP_WRITE_READ   = 8'h15;
  localparam int OP_READ_SWEEP   = 8'h16;
  localparam int OP_RATE         = 8'h17;
  localparam int OP_EITHER       = 8'h18;
  localparam int OP_EITHER_END   = 8'h19;
  localparam int OP_HEADER       = 8'hA5;

  localparam int SCRIPT_MAX  = 8192;
  localparam int WORDS_MAX   = 16384;
  localparam int EXPECT_MAX  = 16384;
  localparam int LATENCY_MAX = 24;
  localparam int RACE_MAX    = 64;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [29:0]  s_bl_tdata;
  logic         s_bl_tuser;
  logic         s_bl_tlast;
  logic         s_bl_tvalid;
  logic         s_bl_tready;
  logic [29:0]  s_el_tdata;
  logic         s_el_tuser;
  logic         s_el_tlast;
  logic         s_el_tvalid;
  logic         s_el_tready;
  logic [35:0]  m_px_tdata;
  logic         m_px_tuser;
  logic         m_px_tlast;
  logic         m_px_tvalid;
  logic         m_px_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [319:0] pt_in;
  logic [319:0] pt_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cortona_hdrc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_bl_tdata     (s_bl_tdata),
    .s_bl_tuser     (s_bl_tuser),
    .s_bl_tlast     (s_bl_tlast),
    .s_bl_tvalid    (s_bl_tvalid),
    .s_bl_tready    (s_bl_tready),
    .s_el_tdata     (s_el_tdata),
    .s_el_tuser     (s_el_tuser),
    .s_el_tlast     (s_el_tlast),
    .s_el_tvalid    (s_el_tvalid),
    .s_el_tready    (s_el_tready),
    .m_px_tdata     (m_px_tdata),
    .m_px_tuser     (m_px_tuser),
    .m_px_tlast     (m_px_tlast),
    .m_px_tvalid    (m_px_tvalid),
    .m_px_tready    (m_px_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [127:0] script   [SCRIPT_MAX];
  logic [31:0]  words    [WORDS_MAX];
  logic [55:0]  expected [EXPECT_MAX];

  string        test_name;
  int unsigned  seed;
  real          period_ns;
  int unsigned  rng_state;
  int           cyc;
  int           errors;
  int           checks;
  int           watchdog_cycles;
  int           script_length;
  int           script_pc;
  bit           latency_checked;
  bit           verbose;
  int           base_count;
  int           residual_count;
  int           data_count;
  int           expect_count;
  int           end_count;

  // streams
  int           base_pos;
  int           base_limit;
  int           residual_pos;
  int           residual_limit;
  int           base_gap;
  int           residual_gap;
  int           stall_rate;
  bit           base_fire;
  bit           residual_fire;
  bit           streams_frozen;
  int           accept_cycle [WORDS_MAX];
  int           fill_target;

  // output
  int           out_pos;
  bit           px_fire;
  bit           px_seen;
  logic [37:0]  px_last;
  bit           stall_ever;
  bit           figures_on;
  int           latency_first;
  int           latency_max;
  int           latency_count;
  int           latency_pixels [64];
  int           latency_example [64];
  int           frame_first;
  int           frame_last;
  int           frame_pixels;
  int           frames_measured;
  real          ppc_worst;
  bit           dual_on;
  bit           dual_done;
  int           dual_swap;
  int           dual_alt;
  int           dual_count;
  bit           match_swap;
  bit           match_alt;

  // resets
  bit           core_request;
  bit           core_level;
  bit           core_phase;
  int           core_pulse;
  int           core_countdown;
  bit           axil_request;
  bit           axil_level;
  bit           axil_phase;
  int           axil_pulse;
  int           axil_countdown;
  bit           core_window;
  bit           core_pin_low;
  bit           core_in_effect;
  bit           axil_pin_low;
  bit           axil_in_effect;
  bit           edge_aligned;
  bit           ready_checks;
  bit           axil_window;
  int           core_low_edges;
  int           core_low_cycles;
  int           axil_low_edges;
  int           axil_low_cycles;
  int           core_release_edge;
  int           core_assert_edge;
  bit           armed;
  bit           armed_core;
  int           armed_delay;
  int           armed_cycles;

  // register master
  bit           write_request;
  bit           read_request;
  bit           write_busy;
  bit           read_busy;
  bit           write_done;
  bit           read_done;
  bit           write_dropped;
  bit           read_dropped;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [11:0]  read_address;
  logic [1:0]   write_response;
  logic [1:0]   read_response;
  logic [31:0]  read_value;
  int           write_split;
  int           aw_wait;
  int           w_wait;
  logic [2:0]   response_held;
  logic [34:0]  read_held;
  bit           aw_taken;
  bit           w_taken;
  bit           ar_taken;
  bit           aw_fire;
  bit           w_fire;
  bit           b_fire;
  bit           ar_fire;
  bit           r_fire;
  int           aw_edge;
  int           b_edge;

  // pass-through
  logic [319:0] pt_driven;
  bit           pt_check;
  int           pt_mode;
  int           pt_step;

  // races
  int           race_residual_limit;
  int           race_base_start;
  int           race_count;
  int           race_classes [3][RACE_MAX];
  int           race_offsets [3][RACE_MAX];
  int           race_attempts [3];

  // frames that may read a curve entry written across a core reset
  int           either_landed;
  int           either_kept;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL: cycle %0d: %s", cyc, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic logic [31:0] base_word(int index);
    return words[index];
  endfunction

  function automatic logic [31:0] residual_word(int index);
    return words[base_count + index];
  endfunction

  function automatic logic [31:0] data_word(int index);
    return words[base_count + residual_count + index];
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one process so that every axil_clk edge lands in
  // the same scheduling step as its clk edge.
  initial begin
    realtime next_edge;
    clk = 1'b0;
    axil_clk = 1'b0;
    cyc = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8417;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      if (!clk) begin
        cyc = cyc + 1;
        axil_clk = ~axil_clk;
      end
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Drivers and monitors, all on the falling edge of clk
  // ==========================================================================

  always @(negedge clk) begin
    bit aligned;
    aligned = !axil_clk;

    follow_resets();
    apply_resets(aligned);
    track_resets(aligned);
    if (aligned)
      register_master();
    apply_armed_reset();
    drive_base();
    drive_residual();
    watch_output();
    drive_passthrough();
    core_pin_low = !rst_n;
    axil_pin_low = !axil_rst_n;
    edge_aligned = aligned;
  end

  // Resets as the block sees them after the clk edge just passed. The stream
  // readies fall after the first edge with rst_n low, and every ready stays
  // low until an axil_clk edge samples the reset pin high.
  task automatic follow_resets();
    if (edge_aligned) begin
      core_in_effect = core_pin_low;
      axil_in_effect = axil_pin_low;
    end
    if (!ready_checks)
      return;
    if (core_pin_low || core_in_effect)
      check(!s_bl_tready && !s_el_tready, "stream ready high after a clk edge of the core reset");
    if (core_in_effect || axil_in_effect)
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
            "register ready high after an axil_clk edge sampled a reset");
  endtask

  // Reset pins; phase 0 changes a pin so that an axil_clk edge sees it first
  task automatic apply_resets(bit aligned);
    if (core_countdown > 0) begin
      core_countdown--;
      if (core_countdown == 0)
        rst_n = 1'b1;
    end else if (core_request && (aligned == !core_phase)) begin
      rst_n = core_level;
      core_request = 1'b0;
      if (!core_level && core_pulse > 0)
        core_countdown = core_pulse;
    end
    if (axil_countdown > 0) begin
      axil_countdown--;
      if (axil_countdown == 0)
        axil_rst_n = 1'b1;
    end else if (axil_request && (aligned == !axil_phase)) begin
      axil_rst_n = axil_level;
      axil_request = 1'b0;
      if (!axil_level && axil_pulse > 0)
        axil_countdown = axil_pulse;
    end
    streams_frozen = core_pin_low || core_in_effect;
  endtask

  task automatic apply_armed_reset();
    if (!armed)
      return;
    if (armed_delay > 0) begin
      armed_delay--;
      return;
    end
    armed = 1'b0;
    if (armed_core) begin
      rst_n = 1'b0;
      core_countdown = armed_cycles;
      streams_frozen = 1'b1;
      s_bl_tvalid = 1'b0;
      s_el_tvalid = 1'b0;
    end else begin
      axil_rst_n = 1'b0;
      axil_countdown = armed_cycles;
    end
  endtask

  // Ready outputs must be low while a reset lasts, checked from two clk
  // cycles after the axil_clk edge that samples it
  task automatic track_resets(bit aligned);
    // the next edge lies after an axil_clk edge that sampled the reset and
    // no later than the one that samples its end
    core_window = core_low_edges > 0;
    axil_window = axil_low_edges > 0;
    if (rst_n) begin
      if (core_low_edges > 0 && aligned)
        core_release_edge = cyc + 1;
      if (aligned)
        core_low_edges = 0;
      core_low_cycles = 0;
    end else begin
      if (core_low_edges > 0)
        core_low_cycles++;
      if (aligned) begin
        if (core_low_edges == 0)
          core_assert_edge = cyc + 1;
        core_low_edges++;
      end
    end
    if (axil_rst_n) begin
      if (aligned)
        axil_low_edges = 0;
      axil_low_cycles = 0;
    end else begin
      if (axil_low_edges > 0)
        axil_low_cycles++;
      if (aligned)
        axil_low_edges++;
    end
    if (core_low_cycles >= 3 && !rst_n) begin
      check(!s_bl_tready && !s_el_tready, "stream ready high during core reset");
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
            "register ready high during core reset");
      check(!m_px_tvalid, "m_px_tvalid high during core reset");
    end
    if (axil_low_cycles >= 3 && !axil_rst_n) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
            "register ready high during AXI reset");
      check(!s_axil_bvalid && !s_axil_rvalid, "response valid during AXI reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master, stepped before each axil_clk edge
  // --------------------------------------------------------------------------

  task automatic register_master();
    if (aw_fire) begin
      aw_taken = 1'b1;
      s_axil_awvalid = 1'b0;
    end
    if (w_fire) begin
      w_taken = 1'b1;
      s_axil_wvalid = 1'b0;
    end
    if (ar_fire) begin
      ar_taken = 1'b1;
      s_axil_arvalid = 1'b0;
    end
    if (b_fire) begin
      write_busy = 1'b0;
      write_done = 1'b1;
    end
    if (r_fire) begin
      read_busy = 1'b0;
      read_done = 1'b1;
    end
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;

    if (!axil_rst_n) begin
      if (write_busy) begin
        write_busy = 1'b0;
        write_dropped = 1'b1;
        write_done = 1'b1;
      end
      if (read_busy) begin
        read_busy = 1'b0;
        read_dropped = 1'b1;
        read_done = 1'b1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      response_held = '0;
      read_held = '0;
      return;
    end

    // unsolicited responses
    if (s_axil_bvalid && !(write_busy && aw_taken && w_taken))
      fail("write response with no write outstanding");
    if (s_axil_rvalid && !(read_busy && ar_taken))
      fail("read response with no read outstanding");

    // a response not taken must stay
    if (response_held[2])
      check(s_axil_bvalid && s_axil_bresp == response_held[1:0],
            "write response changed before it was taken");
    if (read_held[34])
      check(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == read_held[33:0],
            "read response changed before it was taken");

    // new accesses wait while the bench holds the core in reset; with
    // random traffic the address and data channels start apart
    if (write_request && !write_busy && rst_n) begin
      write_request = 1'b0;
      write_busy = 1'b1;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      aw_wait = 0;
      w_wait = write_split;
      write_split = 0;
      if (stall_rate > 0 && w_wait == 0) begin
        if (chance(50))
          aw_wait = int'(random32() % 3);
        else
          w_wait = int'(random32() % 3);
      end
    end
    if (write_busy && !aw_taken && !s_axil_awvalid) begin
      if (aw_wait == 0)
        s_axil_awvalid = 1'b1;
      else
        aw_wait--;
    end
    if (write_busy && !w_taken && !s_axil_wvalid) begin
      if (w_wait == 0)
        s_axil_wvalid = 1'b1;
      else
        w_wait--;
    end
    if (read_request && !read_busy && rst_n) begin
      read_request = 1'b0;
      read_busy = 1'b1;
      ar_taken = 1'b0;
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
    end

    s_axil_bready = !chance(stall_rate / 2);
    s_axil_rready = !chance(stall_rate / 2);
    response_held = {s_axil_bvalid && !s_axil_bready, s_axil_bresp};
    read_held = {s_axil_rvalid && !s_axil_rready, s_axil_rresp, s_axil_rdata};
    aw_fire = s_axil_awvalid && s_axil_awready;
    if (aw_fire)
      aw_edge = cyc + 1;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    if (core_window || axil_window)
      check(!aw_fire && !w_fire && !ar_fire, "register access accepted while a reset lasts");
    if (s_axil_bvalid && s_axil_bready && write_busy && aw_taken && w_taken) begin
      b_fire = 1'b1;
      b_edge = cyc + 1;
      write_response = s_axil_bresp;
    end
    if (s_axil_rvalid && s_axil_rready && read_busy && ar_taken) begin
      r_fire = 1'b1;
      read_response = s_axil_rresp;
      read_value = s_axil_rdata;
    end
  endtask

  // --------------------------------------------------------------------------
  // Input streams
  // --------------------------------------------------------------------------

  task automatic drive_base();
    bit taken;
    taken = base_fire;
    base_fire = 1'b0;
    if (taken) begin
      accept_cycle[base_pos] = cyc;
      base_pos++;
    end
    if (streams_frozen) begin
      s_bl_tvalid = 1'b0;
      return;
    end
    if (!s_bl_tvalid || taken) begin
      s_bl_tvalid = 1'b0;
      if (base_pos < base_limit && !chance(base_gap)) begin
        s_bl_tvalid = 1'b1;
        {s_bl_tuser, s_bl_tlast, s_bl_tdata} = base_word(base_pos);
      end
    end
    base_fire = s_bl_tvalid && s_bl_tready;
    if (core_window)
      check(!base_fire, "base pixel accepted while the core reset lasts");
  endtask

  task automatic drive_residual();
    bit taken;
    taken = residual_fire;
    residual_fire = 1'b0;
    if (taken)
      residual_pos++;
    if (streams_frozen) begin
      s_el_tvalid = 1'b0;
      return;
    end
    if (!s_el_tvalid || taken) begin
      s_el_tvalid = 1'b0;
      if (residual_pos < residual_limit && !chance(residual_gap)) begin
        s_el_tvalid = 1'b1;
        {s_el_tuser, s_el_tlast, s_el_tdata} = residual_word(residual_pos);
      end
    end
    if (fill_target > 0 && residual_pos < fill_target)
      check(!(s_el_tvalid && !s_el_tready), "s_el_tready low with fewer than 512 residuals held");
    residual_fire = s_el_tvalid && s_el_tready;
    if (core_window)
      check(!residual_fire, "residual accepted while the core reset lasts");
  endtask

  // --------------------------------------------------------------------------
  // Output stream: order, values, latency and rate
  // --------------------------------------------------------------------------

  task automatic watch_output();
    logic [37:0] shown;
    logic [55:0] wanted;
    int index;
    int latency;
    bit in_reset;

    in_reset = !rst_n || core_low_edges > 0;
    shown = {m_px_tuser, m_px_tlast, m_px_tdata};

    if (px_fire) begin
      if (figures_on) begin
        if (px_last[37]) begin
          close_frame();
          frame_first = cyc;
          frame_pixels = 0;
        end
        frame_last = cyc;
        frame_pixels++;
      end
      out_pos++;
      if (dual_on && out_pos == dual_swap + dual_count) begin
        out_pos = dual_alt + dual_count;
        dual_on = 1'b0;
        dual_done = 1'b1;
      end
    end

    // a pixel not taken must stay
    if (px_seen && !px_fire && !in_reset) begin
      check(m_px_tvalid, "m_px_tvalid fell before the pixel was taken");
      check(shown == px_last, "m_px changed before the pixel was taken");
    end

    if (m_px_tvalid && (!px_seen || px_fire) && !in_reset) begin
      if (out_pos >= end_count) begin
        fail($sformatf("unexpected output pixel %h", shown));
      end else if (dual_on && out_pos >= dual_swap) begin
        wanted = expected[out_pos];
        if (shown != wanted[37:0])
          match_swap = 1'b0;
        wanted = expected[dual_alt + out_pos - dual_swap];
        if (shown != wanted[37:0])
          match_alt = 1'b0;
      end else begin
        wanted = expected[out_pos];
        check(shown == wanted[37:0],
              $sformatf("pixel %0d: got %h, expected %h", out_pos, shown, wanted[37:0]));
      end
      if (out_pos < expect_count) begin
        wanted = expected[out_pos];
        index = int'(wanted[55:40]);
        latency = cyc - accept_cycle[index];
        if (!stall_ever && latency_checked) begin
          if (latency_count == 0)
            latency_first = latency;
          if (latency > latency_max)
            latency_max = latency;
          latency_count++;
          if (latency >= 0 && latency < 64) begin
            if (latency_pixels[latency] == 0)
              latency_example[latency] = out_pos;
            latency_pixels[latency]++;
          end else begin
            fail($sformatf("pixel %0d latency %0d", out_pos, latency));
          end
        end
      end
    end
    px_seen = m_px_tvalid && !in_reset;
    px_last = shown;

    m_px_tready = !chance(stall_rate);
    if (!m_px_tready)
      stall_ever = 1'b1;
    px_fire = m_px_tvalid && m_px_tready && !in_reset;
  endtask

  // L is one fixed value of at most 24 cycles
  function automatic void check_latency();
    int values;
    values = 0;
    for (int l = 0; l < 64; l++)
      if (latency_pixels[l] > 0)
        values++;
    for (int l = 0; l < 64; l++) begin
      if (latency_pixels[l] > 0 && (values > 1 || l > LATENCY_MAX))
        $display("latency %0d cycles: %0d pixels, first pixel %0d", l, latency_pixels[l],
                 latency_example[l]);
      if (latency_pixels[l] > 0)
        check(l <= LATENCY_MAX, $sformatf("latency %0d cycles over %0d", l, LATENCY_MAX));
    end
    check(values <= 1, $sformatf("latency takes %0d values", values));
  endfunction

  function automatic void close_frame();
    real rate;
    if (frame_pixels == 0)
      return;
    rate = real'(frame_pixels) / real'(frame_last - frame_first + 1);
    if (frames_measured == 0 || rate < ppc_worst)
      ppc_worst = rate;
    frames_measured++;
  endfunction

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  task automatic drive_passthrough();
    if (pt_check)
      check(pt_out == pt_driven, $sformatf("pt_out differs from pt_in of the cycle before"));
    pt_check = cyc > 2;
    pt_step++;
    case (pt_mode)
      1: pt_in = 320'd1 << (pt_step % 320);
      2: pt_in = ~(320'd1 << (pt_step % 320));
      3: pt_in = (pt_step % 2) ? '1 : '0;
      default: begin
        for (int i = 0; i < 10; i++)
          pt_in[32*i +: 32] = random32();
      end
    endcase
    pt_driven = pt_in;
  endtask

  // ==========================================================================
  // Register access from the script
  // ==========================================================================

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 1'b0;
    write_dropped = 1'b0;
    write_request = 1'b1;
    while (!write_done)
      tick();
    response = write_response;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    read_address = address;
    read_done = 1'b0;
    read_dropped = 1'b0;
    read_request = 1'b1;
    while (!read_done)
      tick();
    data = read_value;
    response = read_response;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] wanted);
    logic [1:0] response;
    register_write(address, data, strobe, response);
    check(response == wanted, $sformatf("write %03h <= %08h (strobe %h): response %0d, expected %0d",
                                        address, data, strobe, response, wanted));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask,
                             logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0] response;
    register_read(address, data, response);
    check(response == wanted_response,
          $sformatf("read %03h: response %0d, expected %0d", address, response, wanted_response));
    check((data & mask) == (wanted & mask),
          $sformatf("read %03h: %08h, expected %08h (mask %08h)", address, data, wanted, mask));
  endtask

  task automatic wait_count(int which, int count);
    case (which)
      0: while (base_pos < count) tick();
      1: while (residual_pos < count) tick();
      default: while (out_pos < count) tick();
    endcase
  endtask

  // ==========================================================================
  // Resets from the script
  // ==========================================================================

  task automatic request_reset(bit core, bit level, bit phase, int cycles);
    if (core) begin
      core_level = level;
      core_phase = phase;
      core_pulse = cycles;
      core_request = 1'b1;
      if (!level)
        wait_until_low(1'b1);
    end else begin
      axil_level = level;
      axil_phase = phase;
      axil_pulse = cycles;
      axil_request = 1'b1;
      if (!level)
        wait_until_low(1'b0);
    end
  endtask

  task automatic wait_until_low(bit core);
    if (core)
      while (rst_n) tick();
    else
      while (axil_rst_n) tick();
  endtask

  task automatic wait_resets_done();
    while (!rst_n || !axil_rst_n || core_request || axil_request || armed ||
           core_low_edges > 0 || axil_low_edges > 0)
      tick();
  endtask

  // An access with a reset that starts a set number of clk cycles after the
  // access is first presented to an axil_clk edge. A curve write cannot be
  // read back, so its case gives the response it must get in place of the
  // value to restore.
  task automatic reset_in_access(logic [23:0] flags, logic [31:0] data, logic [31:0] where,
                                 logic [31:0] restore);
    bit core;
    bit is_read;
    bit is_curve;
    int delay;
    int cycles;
    logic [11:0] address;
    logic [31:0] value;
    logic [1:0] response;
    int release_edge;
    int assert_edge;

    core = !flags[0];
    is_read = flags[1];
    is_curve = flags[2];
    delay = int'(flags[7:4]);
    write_split = int'(flags[11:8]);
    address = where[11:0];
    cycles = int'(where[31:16]);

    wait_resets_done();
    while (axil_clk)
      tick();
    armed_core = core;
    armed_delay = delay;
    armed_cycles = cycles;
    armed = 1'b1;
    if (is_read) begin
      read_address = address;
      read_done = 1'b0;
      read_dropped = 1'b0;
      read_request = 1'b1;
      while (!read_done)
        tick();
    end else begin
      write_address = address;
      write_data = data;
      write_strobe = 4'hF;
      write_done = 1'b0;
      write_dropped = 1'b0;
      write_request = 1'b1;
      while (!write_done)
        tick();
    end
    wait_resets_done();
    tick(4);
    release_edge = core_release_edge;
    assert_edge = core_assert_edge;

    if (core && is_curve) begin
      check(!write_dropped, "curve write lost across a core reset");
      $display("curve write %03h met by a core reset %0d cycles in: response %0d", address, delay,
               write_response);
      check(write_response == restore[1:0],
            $sformatf("curve write %03h met by a core reset %0d cycles in: response %0d, expected %0d",
                      address, delay, write_response, restore[1:0]));
      return;
    end
    if (core && is_read) begin
      check(!read_dropped, "read lost across a core reset");
      if (read_response == OKAY)
        check(read_value == restore, $sformatf("read across a core reset returned %08h", read_value));
      else
        check(read_response == SLVERR, "read across a core reset: bad response");
      return;
    end
    if (core) begin
      check(!write_dropped, "write lost across a core reset");
      register_read(address, value, response);
      if (write_response == SLVERR) begin
        check(value == 0, $sformatf("write refused across a core reset changed %03h to %08h",
                                    address, value));
      end else if (aw_edge >= release_edge) begin
        check(value == (data & 32'hFFFF), $sformatf("write after a core reset: %03h reads %08h",
                                                    address, value));
      end else if (b_edge <= assert_edge) begin
        check(value == 0, "write before a core reset survived it");
      end else begin
        fail($sformatf("write to %03h in flight at a core reset answered OKAY (accepted at %0d, answered at %0d, reset %0d-%0d, reads %08h after)",
                       address, aw_edge, b_edge, assert_edge, release_edge, value));
      end
      write_expect(address, restore, 4'hF, OKAY);
      return;
    end

    // the master is reset with the block, so nothing of the access may return
    tick(20);
    if (is_read)
      return;
    register_read(address, value, response);
    check(response == OKAY && (value == restore || value == (data & 32'hFFFF)),
          $sformatf("write dropped by an AXI reset left %03h at %08h", address, value));
    write_expect(address, restore, 4'hF, OKAY);
  endtask

  // ==========================================================================
  // Races against the sample of a commit
  // ==========================================================================

  task automatic race_go(int kind, int offset, int swap_index, int alternative_index);
    logic [31:0] commit_value;
    logic [31:0] status_value;
    logic [31:0] raced_value;
    logic [1:0]  raced_response;
    logic [1:0]  response;
    int          verdict;
    int          attempt;

    dual_swap = swap_index;
    dual_alt = alternative_index;
    dual_count = race_count;
    match_swap = 1'b1;
    match_alt = 1'b1;
    dual_done = 1'b0;
    dual_on = 1'b1;
    // the access always meets an axil_clk edge, so the residual release
    // takes the parity of the offset
    if (offset >= 0) begin
      while (axil_clk != offset[0])
        tick();
      residual_limit = race_residual_limit;
      tick(offset);
    end else begin
      while (axil_clk)
        tick();
    end
    if (kind == 2) begin
      read_address = 12'h004;
      read_done = 1'b0;
      read_request = 1'b1;
    end else begin
      write_address = 12'h008;
      write_data = (kind == 0) ? 32'd1 : 32'd0;
      write_strobe = 4'hF;
      write_done = 1'b0;
      write_request = 1'b1;
    end
    if (offset < 0) begin
      tick(-offset);
      residual_limit = race_residual_limit;
    end
    if (kind == 2) begin
      while (!read_done)
        tick();
      raced_value = read_value;
      raced_response = read_response;
    end else begin
      while (!write_done)
        tick();
      raced_response = write_response;
    end
    wait_count(0, race_base_start + 1);
    while (!dual_done)
      tick();
    register_read(12'h008, commit_value, response);
    register_read(12'h004, status_value, response);

    verdict = -1;
    case (kind)
      0: begin
        if (raced_response == SLVERR && commit_value == 0)
          verdict = 1;
        else if (raced_response == OKAY && commit_value == 0)
          verdict = 0;
        else if (raced_response == OKAY && commit_value == 1 && status_value[0])
          verdict = 2;
        check(match_swap, "commit rewrite: frame did not use the committed coefficients");
        if (verdict < 2)
          check(status_value[2:0] == 3'b100, $sformatf("commit rewrite: STATUS %03h", status_value));
        if (verdict == 2) begin
          write_expect(12'h008, 0, 4'hF, OKAY);
          read_expect(12'h004, 32'h0, 32'h7, OKAY);
        end
      end
      1: begin
        if (raced_response == SLVERR && match_swap && status_value[2])
          verdict = 1;
        else if (raced_response == OKAY && match_alt && !match_swap && !status_value[2])
          verdict = 0;
        else if (raced_response == OKAY && match_swap)
          verdict = 2;
        check(commit_value == 0 && status_value[1:0] == 0,
              $sformatf("withdrawal race: COMMIT %0h STATUS %03h", commit_value, status_value));
      end
      default: begin
        if (raced_value[1:0] == 2'b01)
          verdict = 0;
        else if (raced_value[1:0] == 2'b10)
          verdict = 1;
        else if (raced_value[1:0] == 2'b00 && raced_value[2])
          verdict = 2;
        check(raced_response == OKAY, "STATUS read refused");
        check(match_swap, "STATUS race: frame did not use the committed coefficients");
      end
    endcase
    check(verdict >= 0, $sformatf("race kind %0d offset %0d: response %0d, COMMIT %0h, STATUS %03h/%03h, frame swap %0d alt %0d",
                                  kind, offset, raced_response, commit_value, raced_value,
                                  status_value, match_swap, match_alt));
    attempt = race_attempts[kind];
    if (attempt < RACE_MAX) begin
      race_classes[kind][attempt] = verdict;
      race_offsets[kind][attempt] = offset;
      race_attempts[kind]++;
    end
  endtask

  task automatic race_end(int kind);
    bit seen [3];
    bit ordered;
    string line;
    ordered = 1'b1;
    seen = '{0, 0, 0};
    line = "";
    for (int i = 0; i < race_attempts[kind]; i++) begin
      if (race_classes[kind][i] >= 0)
        seen[race_classes[kind][i]] = 1'b1;
      if (i > 0 && race_classes[kind][i] < race_classes[kind][i-1])
        ordered = 1'b0;
      line = {line, $sformatf(" %0d:%0d", race_offsets[kind][i], race_classes[kind][i])};
    end
    $display("race kind %0d (offset:outcome)%s", kind, line);
    check(seen[1], $sformatf("race kind %0d never landed between the sample and the swap", kind));
    if (kind != 0) begin
      check(ordered, $sformatf("race kind %0d outcomes out of order", kind));
      check(seen[0], $sformatf("race kind %0d never landed before the sample", kind));
    end
    if (kind == 2)
      check(seen[2], "STATUS race never landed after the swap");
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  value;
    logic [1:0]   response;
    int           tries;
    int           rate_start;

    for (int pc = 2; pc < script_length; pc++) begin
      script_pc = pc;
      command = script[pc];
      if (verbose)
        $display("step %0d at cycle %0d: %h (base %0d/%0d, residual %0d/%0d, out %0d)", pc, cyc,
                 command, base_pos, base_limit, residual_pos, residual_limit, out_pos);
      {op, a, b, c, d} = command;
      case (int'(op))
        OP_WRITE:
          write_expect(a[11:0], b, a[15:12], a[17:16]);
        OP_READ:
          read_expect(a[11:0], b, c, a[17:16]);
        OP_LIMIT: begin
          if (a[8])
            while (axil_clk != a[9]) tick();
          if (a[0])
            residual_limit = int'(b);
          else
            base_limit = int'(b);
        end
        OP_WAIT:
          wait_count(int'(a), int'(b));
        OP_IDLE:
          tick(int'(b));
        OP_TRAFFIC: begin
          base_gap = int'(b);
          residual_gap = int'(c);
          stall_rate = int'(d);
        end
        OP_POLL: begin
          tries = 0;
          do begin
            register_read(a[11:0], value, response);
            tries++;
          end while ((value & c) != b && tries < 3000);
          check((value & c) == b, $sformatf("poll of %03h timed out at %08h", a[11:0], value));
        end
        OP_RESET:
          request_reset(!a[0], a[1], a[2], int'(a[23:8]));
        OP_SEEK: begin
          case (int'(a))
            0: begin
              base_pos = int'(b);
              base_limit = int'(b);
            end
            1: begin
              residual_pos = int'(b);
              residual_limit = int'(b);
            end
            default: out_pos = int'(b);
          endcase
        end
        OP_COUNT: begin
          case (int'(a))
            0: check(base_pos == int'(b), $sformatf("%0d base pixels taken, expected %0d", base_pos, b));
            1: check(residual_pos == int'(b), $sformatf("%0d residuals taken, expected %0d", residual_pos, b));
            default: check(out_pos == int'(b), $sformatf("%0d pixels out, expected %0d", out_pos, b));
          endcase
        end
        OP_FILL: begin
          fill_target = int'(b);
          wait_count(1, int'(b));
          fill_target = 0;
        end
        OP_PASS: begin
          for (int mode = 1; mode <= 3; mode++) begin
            pt_mode = mode;
            pt_step = 0;
            tick(mode == 3 ? 8 : 320);
          end
          pt_mode = 0;
          tick(int'(b));
        end
        OP_FIGURES: begin
          figures_on = a[0];
          latency_checked = !a[1];
        end
        OP_RACE_SETUP: begin
          race_residual_limit = int'(b);
          race_base_start = int'(c);
          race_count = int'(d);
        end
        OP_RACE_GO:
          race_go(int'(a[7:0]), int'($signed(a[23:8])), int'(c), int'(d));
        OP_RACE_END:
          race_end(int'(a));
        OP_RESET_ACCESS:
          reset_in_access(a, b, c, d);
        OP_WRITE_BLOCK: begin
          for (int i = 0; i < int'(c); i++)
            write_expect(a[11:0] + 12'(4 * i), data_word(int'(b) + i), 4'hF, d[1:0]);
        end
        OP_WRITE_LIST: begin
          for (int i = 0; i < int'(c); i++) begin
            value = data_word(int'(b) + 2 * i);
            write_expect(value[11:0], data_word(int'(b) + 2 * i + 1), value[15:12], value[17:16]);
          end
        end
        OP_WRITE_SWEEP: begin
          for (int i = 0; i < int'(c); i++) begin
            value = data_word(int'(b) + int'(c) + i / 32);
            write_expect(a[11:0] + 12'(4 * i), data_word(int'(b) + i), 4'hF,
                         value[i % 32] ? SLVERR : OKAY);
          end
        end
        OP_READ_SWEEP: begin
          for (int i = 0; i < int'(c); i++) begin
            value = data_word(int'(b) + int'(c) + i / 32);
            read_expect(a[11:0] + 12'(4 * i), data_word(int'(b) + i), 32'hFFFF_FFFF,
                        value[i % 32] ? SLVERR : OKAY);
          end
        end
        OP_RATE: begin
          wait_count(2, int'(b));
          rate_start = cyc;
          wait_count(2, int'(b) + int'(c));
          check(cyc - rate_start == int'(c),
                $sformatf("%0d pixels out in %0d cycles", c, cyc - rate_start));
        end
        OP_EITHER: begin
          dual_swap = int'(b);
          dual_alt = int'(c);
          dual_count = int'(d);
          match_swap = 1'b1;
          match_alt = 1'b1;
          dual_done = 1'b0;
          dual_on = 1'b1;
        end
        OP_EITHER_END: begin
          if (a[0]) begin
            check(either_landed > 0,
                  $sformatf("no curve write refused at a core reset reached its bank (%0d frames)",
                            either_kept));
          end else begin
            while (!dual_done)
              tick();
            check(match_swap || match_alt,
                  "frame after a core reset matches neither word of the curve entry written across it");
            if (match_swap)
              either_landed++;
            else if (match_alt)
              either_kept++;
            $display("curve entry written across a core reset holds the %s word",
                     match_swap ? "new" : "old");
          end
        end
        OP_WRITE_READ: begin
          while (axil_clk)
            tick();
          write_address = a[11:0];
          write_data = b;
          write_strobe = 4'hF;
          write_done = 1'b0;
          read_address = c[11:0];
          read_done = 1'b0;
          write_request = 1'b1;
          read_request = 1'b1;
          while (!write_done || !read_done)
            tick();
          check(write_response == OKAY, "write beside a read refused");
          check(read_response == OKAY && read_value == d,
                $sformatf("read beside a write returned %08h, expected %08h", read_value, d));
        end
        OP_END: begin
          end_count = int'(b);
          wait_count(2, int'(b));
          tick(64);
          return;
        end
        default:
          fail($sformatf("unknown script operation %02h at %0d", op, pc));
      endcase
    end
    fail("script ended without END");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic load_case(string name);
    string prefix;
    logic [127:0] header;
    for (int i = 0; i < SCRIPT_MAX; i++)
      script[i] = '0;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, ".script.hex"}, script);
    $readmemh({prefix, ".words.hex"}, words);
    $readmemh({prefix, ".expected.hex"}, expected);
    header = script[0];
    if (header[127:120] != 8'(OP_HEADER) || header[95:64] != 32'h434F5254) begin
      $display("BENCH FAIL: no case files for test '%s'", name);
      $finish;
    end
    script_length = int'(header[63:32]);
    watchdog_cycles = cyc + int'(header[31:0]);
    header = script[1];
    base_count = int'(header[95:64]);
    residual_count = int'(header[63:32]);
    data_count = int'(header[31:0]);
    expect_count = int'(header[119:96]);
    end_count = expect_count;
    $display("test %s: %0d script steps, %0d base pixels, %0d residuals, seed %0d, period %.4f ns",
             name, script_length, base_count, residual_count, seed, period_ns);
  endtask

  task automatic close_case(string name);
    if (figures_on) begin
      close_frame();
      $display("FIGURE pixels_per_cycle %.4f", ppc_worst);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE max_latency_cycles %0d", latency_max);
      check(frames_measured > 0 && ppc_worst >= 1.0,
            $sformatf("pixels per cycle %.4f over %0d frames", ppc_worst, frames_measured));
      check(latency_count > 0 && latency_max <= LATENCY_MAX,
            $sformatf("latency %0d over %0d pixels", latency_max, latency_count));
    end
    check(out_pos == end_count, $sformatf("%0d of %0d pixels delivered", out_pos, end_count));
    check_latency();
    $display("test %s: %0d checks, %0d pixels, latency %0d, %0d cycles", name, checks,
             out_pos, latency_first, cyc);
  endtask

  // Streams, outputs and figures start afresh for the next case
  task automatic clear_case();
    base_pos = 0;
    base_limit = 0;
    residual_pos = 0;
    residual_limit = 0;
    base_gap = 0;
    residual_gap = 0;
    stall_rate = 0;
    fill_target = 0;
    out_pos = 0;
    px_seen = 1'b0;
    stall_ever = 1'b0;
    figures_on = 1'b0;
    latency_checked = 1'b1;
    latency_first = 0;
    latency_max = 0;
    latency_count = 0;
    frame_first = 0;
    frame_last = 0;
    frame_pixels = 0;
    frames_measured = 0;
    ppc_worst = 0.0;
    dual_on = 1'b0;
    dual_done = 1'b0;
    race_attempts = '{0, 0, 0};
    either_landed = 0;
    either_kept = 0;
    for (int i = 0; i < WORDS_MAX; i++)
      accept_cycle[i] = 0;
    for (int i = 0; i < 64; i++) begin
      latency_pixels[i] = 0;
      latency_example[i] = 0;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string next_name;

    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_bl_tvalid = 1'b0;
    s_bl_tdata = '0;
    s_bl_tuser = 1'b0;
    s_bl_tlast = 1'b0;
    s_el_tvalid = 1'b0;
    s_el_tdata = '0;
    s_el_tuser = 1'b0;
    s_el_tlast = 1'b0;
    m_px_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    pt_in = '0;
    pt_driven = '0;
    pt_check = 1'b0;
    pt_mode = 0;
    pt_step = 0;
    scan_en = 1'b0;
    scan_in = '0;
    base_pos = 0;
    base_limit = 0;
    residual_pos = 0;
    residual_limit = 0;
    base_gap = 0;
    residual_gap = 0;
    stall_rate = 0;
    base_fire = 1'b0;
    residual_fire = 1'b0;
    streams_frozen = 1'b1;
    fill_target = 0;
    out_pos = 0;
    px_fire = 1'b0;
    px_seen = 1'b0;
    px_last = '0;
    stall_ever = 1'b0;
    figures_on = 1'b0;
    latency_checked = 1'b1;
    script_pc = 0;
    latency_first = 0;
    latency_max = 0;
    latency_count = 0;
    frame_first = 0;
    frame_last = 0;
    frame_pixels = 0;
    frames_measured = 0;
    ppc_worst = 0.0;
    dual_on = 1'b0;
    dual_done = 1'b0;
    dual_swap = 0;
    dual_alt = 0;
    dual_count = 0;
    match_swap = 1'b0;
    match_alt = 1'b0;
    core_request = 1'b0;
    core_level = 1'b0;
    core_phase = 1'b0;
    core_pulse = 0;
    core_countdown = 0;
    axil_request = 1'b0;
    axil_level = 1'b0;
    axil_phase = 1'b0;
    axil_pulse = 0;
    axil_countdown = 0;
    core_low_edges = 0;
    core_low_cycles = 0;
    axil_low_edges = 0;
    axil_low_cycles = 0;
    core_release_edge = 0;
    core_assert_edge = 0;
    armed = 1'b0;
    armed_core = 1'b0;
    armed_delay = 0;
    armed_cycles = 0;
    write_request = 1'b0;
    read_request = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_dropped = 1'b0;
    read_dropped = 1'b0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    read_address = '0;
    write_response = '0;
    read_response = '0;
    read_value = '0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    write_split = 0;
    response_held = '0;
    read_held = '0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;
    aw_edge = 0;
    b_edge = 0;
    race_residual_limit = 0;
    race_base_start = 0;
    race_count = 0;
    race_attempts = '{0, 0, 0};
    either_landed = 0;
    either_kept = 0;
    end_count = 0;
    for (int i = 0; i < WORDS_MAX; i++)
      accept_cycle[i] = 0;
    for (int i = 0; i < 64; i++) begin
      latency_pixels[i] = 0;
      latency_example[i] = 0;
    end
    core_window = 1'b0;
    axil_window = 1'b0;
    core_pin_low = 1'b1;
    core_in_effect = 1'b0;
    axil_pin_low = 1'b1;
    axil_in_effect = 1'b0;
    edge_aligned = 1'b0;
    ready_checks = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0)
      rng_state = 1;
    load_case(test_name);

    // power-on reset of both domains
    tick(12);
    core_level = 1'b1;
    core_phase = 1'b0;
    core_request = 1'b1;
    axil_level = 1'b1;
    axil_phase = 1'b0;
    axil_request = 1'b1;
    wait_resets_done();
    tick(4);
    ready_checks = 1'b1;

    run_script();
    close_case(test_name);

    // A second case may follow in the same run, after both resets
    if ($value$plusargs("then=%s", next_name)) begin
      request_reset(1'b1, 1'b0, 1'b0, 6);
      request_reset(1'b0, 1'b0, 1'b0, 6);
      wait_resets_done();
      tick(4);
      clear_case();
      load_case(next_name);
      run_script();
      close_case(next_name);
    end

    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #1;
    wait (watchdog_cycles > 0);
    wait (cyc > watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles at script step %0d (%h)", cyc, script_pc,
             script[script_pc]);
    $finish;
  end

endmodule
