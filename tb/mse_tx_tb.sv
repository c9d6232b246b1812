// ============================================================================
// mse_tx_tb.sv
// Self-checking top-level testbench of mse_tx
// ============================================================================
`timescale 1ns/1ps

module mse_tx_tb;

  import mse_tb_gcm_pkg::*;
  import mse_tb_model_pkg::*;

  localparam int    BEAT_DELAY        = 27;
  localparam int    LATENCY_BOUND     = 32;
  localparam int    CORE_RESET_CYCLES = 16;
  localparam int    MGMT_RESET_CYCLES = 4;
  localparam int    REGISTER_TIMEOUT  = 2000;
  localparam int    PROGRESS_TIMEOUT  = 20000;
  localparam int    QUEUE_BEATS       = 64;
  localparam int    QUEUE_SLACK       = 4;
  localparam int    GIANT_BEATS       = 65600;
  localparam string CASE_FILE         = "tests/cases/frames.txt";

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        mgmt_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        mgmt_rst_n = 1'b0;

  logic [31:0] s_axis_tdata  = '0;
  logic [3:0]  s_axis_tkeep  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [7:0]  s_axis_tuser  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  real period_ns;
  int  period_ps;
  real mgmt_ns;
  int  mgmt_period_ps;

  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.853333;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The management clock starts off the core clock's grid. A run may set
  // it down to five core cycles, the fastest that the crossing allows.
  initial begin
    if (!$value$plusargs("mgmt_ns=%f", mgmt_ns))
      mgmt_ns = 10.0;
    mgmt_period_ps = int'(mgmt_ns * 1000.0);
    #0.3;
    forever begin
      #(mgmt_period_ps / 2000.0) mgmt_clk = 1'b1;
      #(mgmt_period_ps / 2000.0) mgmt_clk = 1'b0;
    end
  end

  mse_tx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  engine_model  model;
  frame_factory frames;
  string       test_name;
  string       deferred_failure;

  longint      cycle;
  longint      mgmt_cycle;
  longint      last_activity;
  int          core_reset_edges;
  int          mgmt_low_edges;
  int          mgmt_high_edges;
  bit          checks_on;

  // source
  frame_record send_queue[$];
  frame_record source_frame;
  int          source_beat;
  int          source_gap;
  int          source_gap_percent;
  int          source_gap_longest;

  // sink and scoreboard
  frame_record expect_queue[$];
  frame_record discarded_recently[$];
  frame_record out_frame;
  int          out_beat;
  bit          out_held;
  bit [37:0]   out_held_beat;
  int          sink_stall;
  bit          sink_random;
  int          sink_single_percent;
  int          sink_long_permille;
  int          sink_icv_percent;
  int          sink_boundary_percent;
  int          frames_checked;
  bit          latency_check;
  bit          exact_timing;
  int          worst_frame_latency;

  // input stall check
  bit          stall_armed;
  frame_record previous_frame;
  longint      armed_cycles;
  longint      armed_stalls;

  // timing misses listed rather than stopping the run
  bit          list_timing;
  int          timing_misses;
  longint      lag_max;
  longint      lookup_stalls;
  longint      stream_stalls;
  longint      stream_allowed;
  longint      stream_lookups;
  frame_record stall_miss_frame;
  int          stall_miss_beat;
  int          stall_miss_cycles;
  string       stall_miss_after;
  bit          gap_check;
  longint      previous_out_cycle;

  // workload figures
  bit          measuring;
  longint      first_departure;
  longint      last_departure;
  longint      output_beats;
  longint      stall_cycles;
  longint      allowed_stall;
  int          latency_max;

  // register port
  bit          reg_req_seen;
  bit          reg_ack_seen;
  int          request_acks;
  bit          stage_known[16];

  // SAs in use and packet number bounds after a core reset
  bit [7:0]    active_sas[$];
  bit          pn_uncertain[256];
  bit [63:0]   pn_low[256];

  // background traffic
  bit          traffic_on;
  int          traffic_mix;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, %0t, cycle %0d)", reason, test_name, $time, cycle);
    $error("%s", reason);
  endfunction

  function automatic void listed_miss(string kind, string reason);
    $display("%s MISS %s (test %s, cycle %0d)", kind, reason, test_name, cycle);
    timing_misses++;
    if (deferred_failure == "")
      deferred_failure = reason;
  endfunction

  // The workload reports its first timing failure after its figures.
  function automatic void timing_failure(string reason);
    if (list_timing)
      listed_miss("TIMING", reason);
    else if (!measuring)
      fail(reason);
    else if (deferred_failure == "")
      deferred_failure = reason;
  endfunction

  function automatic void stall_failure(string reason);
    if (list_timing)
      listed_miss("STALL", reason);
    else
      fail(reason);
  endfunction

  // A listed run gives one line for each run of stall cycles at one beat.
  function automatic void flush_stall_miss();
    string span;
    if (stall_miss_cycles == 0)
      return;
    span = "1 cycle";
    if (stall_miss_cycles > 1)
      span = $sformatf("%0d cycles", stall_miss_cycles);
    listed_miss("STALL", $sformatf("s_axis_tready low for %s at beat %0d of %s%s, %s", span, stall_miss_beat,
                                   frame_name(stall_miss_frame), stall_miss_after,
                                   "with no inserted beat or lookup due"));
    stall_miss_cycles = 0;
    stall_miss_frame  = null;
  endfunction

  function automatic string frame_name(frame_record f);
    return $sformatf("frame %0d (%s, sa %02h, %0d bytes)", f.id, f.label, f.sa, f.data.size());
  endfunction

  // ==========================================================================
  // Core-clock process: monitors, source and sink
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1)
        core_reset_seen();
      // Allow two synchronizer stages and two distribution stages.
      if (core_reset_edges >= 7 && s_axis_tready)
        fail("s_axis_tready high while the core is in reset");
      if (core_reset_edges >= 7 && m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset");
    end else begin
      core_reset_edges = 0;
      if (checks_on)
        monitor_output();
    end

    input_stall_check();
    source_step();
    sink_step();
    progress_check();
  end

  // --------------------------------------------------------------------------
  // Core reset: frames in flight are lost
  // --------------------------------------------------------------------------

  // Null handles are tested in an if of their own, because the simulator
  // evaluates both sides of && and would dereference them.
  task automatic note_in_flight(frame_record f);
    if (f == null)
      return;
    if (f.kind == FRAME_ENCRYPT && f.pn < pn_low[f.sa])
      pn_low[f.sa] = f.pn;
  endtask

  task automatic core_reset_seen();
    foreach (active_sas[i])
      if (!pn_uncertain[active_sas[i]]) begin
        pn_uncertain[active_sas[i]] = 1'b1;
        pn_low[active_sas[i]]       = model.pn[active_sas[i]];
      end
    note_in_flight(out_frame);
    note_in_flight(source_frame);
    foreach (expect_queue[i])
      note_in_flight(expect_queue[i]);

    expect_queue   = {};
    out_frame      = null;
    source_frame   = null;
    previous_frame = null;
    stall_armed    = 1'b0;
    out_held       = 1'b0;
    model.core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Output monitor and scoreboard
  // --------------------------------------------------------------------------

  function automatic bit [3:0] keep_for(int bytes);
    return (bytes >= 4) ? 4'hF : 4'((1 << bytes) - 1);
  endfunction

  task automatic monitor_output();
    bit [37:0] beat;
    beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    if (out_held && !(m_axis_tvalid && beat == out_held_beat))
      fail($sformatf("m_axis beat %h changed or withdrawn before it was taken", out_held_beat));
    out_held      = m_axis_tvalid && !m_axis_tready;
    out_held_beat = beat;
    if (m_axis_tvalid && m_axis_tready)
      check_output_beat();
  endtask

  // A frame that should have been discarded shows up as a wrong first beat.
  task automatic name_discarded_output();
    bit [31:0] start;
    foreach (discarded_recently[i]) begin
      start = '0;
      for (int b = 0; b < 4 && b < discarded_recently[i].data.size(); b++)
        start[8 * b +: 8] = discarded_recently[i].data[b];
      if (start == m_axis_tdata)
        $display("the output starts like discarded %s", frame_name(discarded_recently[i]));
    end
  endtask

  task automatic check_output_beat();
    frame_record f;
    int          base;
    int          total;
    bit          last;
    bit [3:0]    keep;
    int          source;
    int          latency;
    longint      lag;
    string       expected_time;

    last_activity = cycle;
    if (out_frame == null) begin
      if (expect_queue.size() == 0) begin
        name_discarded_output();
        fail($sformatf("output beat %h (tlast %0b) with no frame expected", m_axis_tdata, m_axis_tlast));
      end
      out_frame = expect_queue.pop_front();
      out_beat  = 0;
    end
    f     = out_frame;
    base  = out_beat * 4;
    total = f.expected.size();
    last  = (base + 4 >= total);
    keep  = last ? keep_for(total - base) : 4'hF;

    for (int b = 0; b < 4; b++)
      if (keep[b] && m_axis_tdata[8 * b +: 8] != f.expected[base + b]) begin
        if (base == 0)
          name_discarded_output();
        fail($sformatf("%s output byte %0d is %02h, expected %02h", frame_name(f), base + b,
                       m_axis_tdata[8 * b +: 8], f.expected[base + b]));
      end
    if (m_axis_tlast != last)
      fail($sformatf("%s tlast %0b at output byte %0d, expected length %0d", frame_name(f),
                     m_axis_tlast, base, total));
    if (m_axis_tkeep != keep)
      fail($sformatf("%s tkeep %b at output byte %0d, expected %b", frame_name(f), m_axis_tkeep, base, keep));
    if (m_axis_tuser != (last && f.expected_error))
      fail($sformatf("%s tuser %0b at output byte %0d, expected %0b", frame_name(f), m_axis_tuser, base,
                     last && f.expected_error));

    // Each input beat's latency runs to the last output beat that carries
    // one of its bytes.
    for (int i = base; i < base + 4 && i < total; i++) begin
      source = f.byte_source[i];
      if (source < 0)
        continue;
      if (source / 4 >= f.accept_cycle.size())
        fail($sformatf("%s output byte %0d left before input byte %0d was accepted", frame_name(f),
                       i, source));
      f.last_departure[source / 4] = cycle;
    end
    if (exact_timing) begin
      lag = cycle - (f.accept_cycle[0] + BEAT_DELAY + out_beat);
      if (lag > lag_max)
        lag_max = lag;
      if (!f.schedule_missed && lag != 0) begin
        f.schedule_missed = 1'b1;
        expected_time = $sformatf("%0d", BEAT_DELAY + out_beat);
        timing_failure($sformatf("%s output beat %0d left %0d cycles after %s, expected %s", frame_name(f),
                                 out_beat, cycle - f.accept_cycle[0], "the first beat was accepted",
                                 expected_time));
      end
    end
    // Beats of one frame, and of frames accepted back to back, leave in
    // consecutive cycles while the MAC is ready.
    if (gap_check && (out_beat > 0 || f.back_to_back) && cycle != previous_out_cycle + 1)
      timing_failure($sformatf("%s output beat %0d left %0d cycles after the output beat before it, expected 1",
                               frame_name(f), out_beat, cycle - previous_out_cycle));
    previous_out_cycle = cycle;

    if (measuring) begin
      if (output_beats == 0)
        first_departure = cycle;
      last_departure = cycle;
      output_beats++;
    end

    out_beat++;
    if (last) begin
      out_frame = null;
      frames_checked++;
      foreach (f.last_departure[b]) begin
        latency = int'(f.last_departure[b] - f.accept_cycle[b]);
        if (f.last_departure[b] > 0 && latency > f.latency_max)
          f.latency_max = latency;
      end
      if (f.latency_max > worst_frame_latency)
        worst_frame_latency = f.latency_max;
      if (measuring && f.latency_max > latency_max)
        latency_max = f.latency_max;
      if (latency_check && f.latency_max > LATENCY_BOUND)
        timing_failure($sformatf("%s beat latency %0d cycles, bound %0d", frame_name(f),
                                 f.latency_max, LATENCY_BOUND));
    end
  endtask

  // --------------------------------------------------------------------------
  // Input stall check
  // --------------------------------------------------------------------------

  // beat that holds the insertion point, byte U + 28
  function automatic int insertion_beat(frame_record f);
    return (f.udp_start + 28) / 4;
  endfunction

  // beat that holds the last UDP header byte
  function automatic int classifying_beat(frame_record f);
    return (f.udp_start + 7) / 4;
  endfunction

  // Beat positions count from the first beat of f, so the first beat of
  // the next frame is at f.beats().
  function automatic bit take_tag_stall(frame_record f, int position);
    if (f == null)
      return 1'b0;
    if (f.tag_left == 0)
      return 1'b0;
    if (position < insertion_beat(f) || position > insertion_beat(f) + 4)
      return 1'b0;
    f.tag_left--;
    return 1'b1;
  endfunction

  function automatic bit take_icv_stall(frame_record f);
    if (f == null)
      return 1'b0;
    if (f.icv_left == 0)
      return 1'b0;
    f.icv_left--;
    return 1'b1;
  endfunction

  // decision held at the insertion point or at the next frame's first beat
  function automatic bit lookup_stall(frame_record f, int position);
    if (f == null)
      return 1'b0;
    if (f.udp_start < 0)
      return 1'b0;
    return position == insertion_beat(f) || position == f.beats();
  endfunction

  // The previous frame's inserted beats reach the next frame only while
  // they can still be running.
  function automatic bit previous_in_reach(frame_record f, frame_record p);
    if (p == null)
      return 1'b0;
    if (f.back_to_back)
      return 1'b1;
    return cycle - p.accept_cycle[p.accept_cycle.size() - 1] <= p.tag_stall + p.icv_stall + 1;
  endfunction

  // A frame behind a length mismatch can run late, and its inserted beats
  // may stall the input up to four beats into the next frame.
  function automatic bit take_late_stall(frame_record f, int beat);
    if (f == null)
      return 1'b0;
    if (!f.after_mismatch || beat > 4)
      return 1'b0;
    if (f.tag_left > 0)
      f.tag_left--;
    else if (f.icv_left > 0)
      f.icv_left--;
    else
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void missing_stalls(frame_record f, int position, string what);
    if (f == null)
      return;
    if (f.after_mismatch)
      return;
    if (f.tag_left > 0 && position >= insertion_beat(f) + 4) begin
      stall_failure($sformatf("%s accepted with %0d of %0d SecTAG stall cycles of %s not taken", what,
                              f.tag_left, f.tag_stall, frame_name(f)));
      f.tag_left = 0;
    end
    if (f.icv_left > 0 && position >= f.beats()) begin
      stall_failure($sformatf("%s accepted with %0d of %0d ICV stall cycles of %s not taken", what,
                              f.icv_left, f.icv_stall, frame_name(f)));
      f.icv_left = 0;
    end
  endfunction

  // The output queue and return buffer may stall the input only under
  // back-pressure or input gaps, so the check is armed on an empty engine
  // and dropped at the first gap or back-pressure cycle. An input that is
  // idle because nothing is queued counts as no gap, since it only drains
  // the engine.
  task automatic input_stall_check();
    frame_record f;
    frame_record p;
    bit          near;
    string       after;

    if (!rst_n || !checks_on || source_gap_percent > 0 || source_gap > 0 || sink_random || sink_stall > 0 ||
        (m_axis_tvalid && !m_axis_tready))
      stall_armed = 1'b0;
    else if (source_frame != null && !s_axis_tvalid)
      stall_armed = 1'b0;
    else if (source_frame == null && out_frame == null && expect_queue.size() == 0)
      stall_armed = 1'b1;
    if (stall_miss_cycles > 0 && (s_axis_tready || !stall_armed))
      flush_stall_miss();
    if (!stall_armed || source_frame == null || !s_axis_tvalid)
      return;

    f    = source_frame;
    p    = previous_frame;
    near = (source_beat == 0) && previous_in_reach(f, p);
    armed_cycles++;

    // stall cycle
    if (!s_axis_tready) begin
      armed_stalls++;
      if (take_tag_stall(f, source_beat))
        return;
      if (near) begin
        if (take_tag_stall(p, p.beats()))
          return;
        if (take_icv_stall(p))
          return;
        if (lookup_stall(p, p.beats())) begin
          lookup_stalls++;
          return;
        end
      end
      if (lookup_stall(f, source_beat)) begin
        lookup_stalls++;
        return;
      end
      if (take_late_stall(p, source_beat))
        return;
      after = "";
      if (source_beat == 0 && p != null)
        after = $sformatf(" after %s", frame_name(p));
      if (list_timing) begin
        if (stall_miss_frame != f || stall_miss_beat != source_beat) begin
          flush_stall_miss();
          stall_miss_frame = f;
          stall_miss_beat  = source_beat;
          stall_miss_after = after;
        end
        stall_miss_cycles++;
        return;
      end
      fail($sformatf("s_axis_tready low at beat %0d of %s%s, with no inserted beat or lookup due",
                     source_beat, frame_name(f), after));
      return;
    end

    // accepted beat
    missing_stalls(f, source_beat, $sformatf("beat %0d", source_beat));
    if (source_beat == 0 && f.back_to_back && p != null)
      missing_stalls(p, p.beats(), $sformatf("first beat of %s", frame_name(f)));
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Stream source
  // --------------------------------------------------------------------------

  task automatic source_idle();
    bit [63:0] junk;
    junk = random_next();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= junk[31:0];
    s_axis_tkeep  <= junk[35:32];
    s_axis_tlast  <= junk[36];
    s_axis_tuser  <= junk[47:40];
  endtask

  task automatic start_frame(frame_record f);
    model.process(f);
    if (f.expect_bypass && f.kind != FRAME_BYPASS)
      fail($sformatf("bench error: %s was meant to pass through", frame_name(f)));
    if (f.expect_discard && f.kind != FRAME_DISCARD)
      fail($sformatf("bench error: %s was meant to be discarded", frame_name(f)));
    f.last_departure = {};
    repeat (f.beats())
      f.last_departure.push_back(0);
    if (f.file_given)
      compare_with_case(f);
    f.tag_left = f.tag_stall;
    f.icv_left = f.icv_stall;
    if (f.kind != FRAME_DISCARD)
      expect_queue.push_back(f);
    else
      discarded_recently.push_back(f);
    if (discarded_recently.size() > 8)
      void'(discarded_recently.pop_front());
    if (measuring && f.kind == FRAME_ENCRYPT)
      allowed_stall += f.inserted_beats;
  endtask

  task automatic present_beat(frame_record f, int beat);
    bit [31:0] data;
    bit [3:0]  keep;
    int        index;
    for (int b = 0; b < 4; b++) begin
      index = beat * 4 + b;
      keep[b] = index < f.data.size();
      data[8 * b +: 8] = keep[b] ? f.data[index] : random_byte();
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= data;
    s_axis_tkeep  <= keep;
    s_axis_tlast  <= (beat == f.beats() - 1);
    s_axis_tuser  <= (beat > 0 && f.tuser_noise) ? random_byte() : f.sa;
  endtask

  task automatic source_step();
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;

    // The egress stage is reset with the core and drops the rest of its frame.
    if (!rst_n) begin
      source_frame = null;
      source_gap   = 0;
      source_idle();
      return;
    end

    if (measuring && s_axis_tvalid && !s_axis_tready)
      stall_cycles++;

    if (accepted) begin
      if (source_frame != null) begin
        last_activity = cycle;
        source_frame.accept_cycle.push_back(cycle);
        source_beat++;
        if (source_beat == source_frame.beats()) begin
          previous_frame = source_frame;
          source_frame   = null;
        end else if (source_beat == source_frame.pause_after_beats) begin
          source_gap = source_frame.pause_cycles;
        end
      end
      if (source_gap == 0 && random_chance(source_gap_percent))
        source_gap = random_range(1, source_gap_longest);
    end else if (s_axis_tvalid) begin
      return;
    end

    if (source_gap > 0) begin
      source_gap--;
      source_idle();
      return;
    end
    if (source_frame == null) begin
      if (send_queue.size() == 0) begin
        source_idle();
        return;
      end
      source_frame = send_queue.pop_front();
      source_beat  = 0;
      source_frame.back_to_back = accepted;
      if (previous_frame != null)
        source_frame.after_mismatch = previous_frame.kind == FRAME_ENCRYPT && previous_frame.expected_error;
      start_frame(source_frame);
    end
    if (source_frame.hold_after_beats >= 0 && source_beat >= source_frame.hold_after_beats) begin
      source_idle();
      return;
    end
    present_beat(source_frame, source_beat);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Stream sink (the MAC)
  // --------------------------------------------------------------------------

  task automatic sink_step();
    bit ready;
    int remaining;

    if (!rst_n) begin
      sink_stall = 0;
      m_axis_tready <= 1'b0;
      return;
    end

    remaining = 0;
    if (out_frame != null)
      remaining = out_frame.expected.size() - 4 * out_beat;

    ready = 1'b1;
    if (sink_stall > 0) begin
      sink_stall--;
      ready = 1'b0;
    end else if (sink_random) begin
      if (random_range(0, 999) < sink_long_permille) begin
        sink_stall = random_range(20, 150);
        ready = 1'b0;
      end else if (random_chance(sink_single_percent)) begin
        ready = 1'b0;
      end else if (remaining > 0 && remaining <= 20) begin
        ready = !random_chance(sink_icv_percent);
      end else if (out_frame == null) begin
        ready = !random_chance(sink_boundary_percent);
      end
    end
    m_axis_tready <= ready;
  endtask

  // --------------------------------------------------------------------------
  // Progress watchdog
  // --------------------------------------------------------------------------

  function automatic bit frames_pending();
    return send_queue.size() > 0 || source_frame != null || expect_queue.size() > 0 || out_frame != null;
  endfunction

  task automatic progress_check();
    frame_record waiting;
    bit          holding;
    holding = 1'b0;
    if (source_frame != null)
      holding = source_frame.hold_after_beats >= 0;
    if (!rst_n || !frames_pending() || holding) begin
      last_activity = cycle;
      return;
    end
    if (cycle - last_activity > PROGRESS_TIMEOUT) begin
      waiting = (out_frame != null) ? out_frame : (expect_queue.size() > 0 ? expect_queue[0] : source_frame);
      if (waiting != null)
        fail($sformatf("no beat accepted or sent for %0d cycles while %s is pending",
                       PROGRESS_TIMEOUT, frame_name(waiting)));
      else
        fail($sformatf("no beat accepted or sent for %0d cycles", PROGRESS_TIMEOUT));
    end
  endtask

  // ==========================================================================
  // Management-clock process: register port checks
  // ==========================================================================

  always @(posedge mgmt_clk) begin
    mgmt_cycle = mgmt_cycle + 1;
    if (!mgmt_rst_n) begin
      mgmt_low_edges++;
      mgmt_high_edges = 0;
    end else begin
      if (mgmt_low_edges > 0)
        mgmt_high_edges = 1;
      else if (mgmt_high_edges > 0 && mgmt_high_edges < 100)
        mgmt_high_edges++;
      mgmt_low_edges = 0;
    end

    // The synchronizer takes two or three edges each way.
    if ((mgmt_low_edges >= 5 || (mgmt_high_edges >= 1 && mgmt_high_edges <= 3)) && reg_ack)
      fail("reg_ack high while the management side is in reset");

    // The master answers reg_ack within the cycle, so a rising reg_ack is
    // judged against reg_req at the edge before.
    if (checks_on) begin
      if (reg_req && !reg_req_seen)
        request_acks = 0;
      if (reg_ack && !reg_ack_seen) begin
        if (!reg_req_seen)
          fail("reg_ack rose with no request");
        else if (request_acks > 0)
          fail($sformatf("second reg_ack for one request (address %h)", reg_addr));
        request_acks++;
      end
      if (!reg_ack && reg_ack_seen && reg_req && reg_req_seen && mgmt_rst_n)
        fail($sformatf("reg_ack fell while reg_req was high (address %h)", reg_addr));
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  // request queue
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit        check;
    bit        required;
    bit        after_core_reset;
    int        withdraw_after;
  } reg_request_t;

  reg_request_t reg_queue[$];
  int           reg_pending;
  int           reg_hold_longest;
  bit [31:0]    reg_result;
  bit           reg_result_done;
  bit [31:0]    stage_shadow[16];
  bit           stage_uncertain[16];
  bit [31:0]    stage_alternative[16];

  // The master acts 1 ns after each mgmt_clk edge. Inputs driven from a
  // waiting process at the edge itself would reach the design's flops in
  // that same edge in this simulator.
  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #1;
  endtask

  // A four-phase transfer. It is abandoned, with done low, when mgmt_rst_n
  // is asserted before reg_ack is seen, or withdrawn after the given number
  // of cycles without reg_ack.
  task automatic reg_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input int withdraw_after, output bit [31:0] rdata, output bit done);
    int waited;
    int hold;
    done      = 1'b0;
    rdata     = '0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    waited = 0;
    forever begin
      mgmt_step();
      if (!mgmt_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (withdraw_after > 0 && waited >= withdraw_after) begin
        reg_req = 1'b0;
        mgmt_step();
        return;
      end
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("no reg_ack for %0d mgmt cycles (address %h)", REGISTER_TIMEOUT, address));
    end
    rdata = reg_rdata;
    done  = 1'b1;

    // slow master
    hold = (reg_hold_longest > 0) ? random_range(0, reg_hold_longest) : 0;
    repeat (hold) begin
      mgmt_step();
      if (!mgmt_rst_n)
        break;
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      mgmt_step();
      if (!mgmt_rst_n || !reg_ack)
        break;
      if (++waited > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack stayed high for %0d mgmt cycles after the request fell", REGISTER_TIMEOUT));
    end
  endtask

  function automatic void finish_request(reg_request_t request, bit [31:0] rdata, bit done);
    bit [31:0] expected;
    reg_result      = rdata;
    reg_result_done = done;
    if (!done) begin
      if (request.required)
        fail($sformatf("register access to %h abandoned", request.address));
      if (request.write && request.address >= ADDR_STAGE && request.address < ADDR_STAGE + 16) begin
        stage_uncertain[request.address[3:0]]   = 1'b1;
        stage_alternative[request.address[3:0]] = request.data;
        stage_known[request.address[3:0]]      = 1'b0;
      end
      return;
    end
    if (request.write) begin
      model.write_register(request.address, request.data);
    end else if (request.check) begin
      expected = model.read_register(request.address);
      if (rdata != expected)
        fail($sformatf("register %h reads %h, expected %h", request.address, rdata, expected));
    end
  endfunction

  // The next request goes out as soon as the last reg_ack is seen low, the
  // earliest that the handshake allows. A request queued during a reset
  // goes out at the moment the reset ends.
  initial begin : register_agent
    reg_request_t request;
    bit [31:0]    rdata;
    bit           done;
    forever begin
      if (reg_queue.size() == 0) begin
        mgmt_step();
      end else if (!mgmt_rst_n) begin
        @(posedge mgmt_rst_n);
      end else if (reg_queue[0].after_core_reset && !rst_n) begin
        @(posedge rst_n);
      end else begin
        request = reg_queue[0];
        reg_transfer(request.write, request.address, request.data, request.withdraw_after, rdata, done);
        void'(reg_queue.pop_front());
        finish_request(request, rdata, done);
        reg_pending--;
      end
    end
  end

  function automatic void post_register(bit write, bit [15:0] address, bit [31:0] data, bit check,
                                        bit required, bit after_core_reset = 1'b0,
                                        int withdraw_after = 0);
    reg_request_t request;
    request.write            = write;
    request.address          = address;
    request.data             = data;
    request.check            = check;
    request.required         = required;
    request.after_core_reset = after_core_reset;
    request.withdraw_after   = withdraw_after;
    reg_queue.push_back(request);
    reg_pending++;
    if (write && address >= ADDR_STAGE && address < ADDR_STAGE + 16) begin
      stage_shadow[address[3:0]] = data;
      stage_known[address[3:0]]  = 1'b1;
    end
  endfunction

  task automatic wait_registers();
    while (reg_pending > 0)
      @(posedge mgmt_clk);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    post_register(1'b1, address, value, 1'b0, 1'b1);
    wait_registers();
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    post_register(1'b0, address, 32'h0, 1'b0, 1'b1);
    wait_registers();
    value = reg_result;
  endtask

  task automatic check_register(bit [15:0] address);
    post_register(1'b0, address, 32'h0, 1'b1, 1'b1);
    wait_registers();
  endtask

  // read offered as the core reset ends
  task automatic check_register_after_reset(bit [15:0] address);
    post_register(1'b0, address, 32'h0, 1'b1, 1'b1, 1'b1);
    wait_registers();
  endtask

  // transfer that a reset may cut
  task automatic try_register(bit write, bit [15:0] address, bit [31:0] value);
    post_register(write, address, value, 1'b0, 1'b0);
    wait_registers();
  endtask

  // Neither reset clears the staging register, and a write cut by a
  // management reset either took effect with its own data or not at all.
  task automatic check_stage_word(int k);
    bit [31:0] value;
    read_register(ADDR_STAGE + 16'(k), value);
    if (stage_uncertain[k] && value != model.stage[k] && value != stage_alternative[k])
      fail($sformatf("STAGE%0d reads %h after a cut write of %h (before it %h)", k, value,
                     stage_alternative[k], model.stage[k]));
    if (!stage_uncertain[k] && value != model.stage[k])
      fail($sformatf("STAGE%0d reads %h, expected %h", k, value, model.stage[k]));
    model.stage[k]     = value;
    stage_shadow[k]    = value;
    stage_known[k]     = 1'b1;
    stage_uncertain[k] = 1'b0;
  endtask

  task automatic check_stage();
    for (int k = 0; k < 16; k++)
      check_stage_word(k);
  endtask

  task automatic read_pn(bit [7:0] s, output bit [63:0] value);
    bit [31:0] high;
    bit [31:0] low;
    bit [31:0] again;
    read_register(ADDR_PN + 2 * s + 1, high);
    read_register(ADDR_PN + 2 * s, low);
    read_register(ADDR_PN + 2 * s + 1, again);
    if (again != high)
      read_register(ADDR_PN + 2 * s, low);
    value = {again, low};
  endtask

  task automatic check_pn(bit [7:0] s);
    bit [63:0] value;
    read_pn(s, value);
    if (value != model.pn[s])
      fail($sformatf("PN of sa %02h is %h, expected %h", s, value, model.pn[s]));
  endtask

  // After a core reset the PN of an SA may or may not include the frames
  // that were in flight, so it is read back and held to that range.
  task automatic resync_pn(bit [7:0] s);
    bit [63:0] value;
    read_pn(s, value);
    if (pn_uncertain[s] && (value < pn_low[s] || value > model.pn[s]))
      fail($sformatf("PN of sa %02h is %h after reset, expected %h to %h", s, value, pn_low[s], model.pn[s]));
    if (!pn_uncertain[s] && value != model.pn[s])
      fail($sformatf("PN of sa %02h is %h, expected %h", s, value, model.pn[s]));
    model.pn[s]     = value;
    pn_uncertain[s] = 1'b0;
  endtask

  task automatic check_counters();
    post_register(1'b0, ADDR_ENCRYPTED, 32'h0, 1'b1, 1'b1);
    post_register(1'b0, ADDR_BYPASSED, 32'h0, 1'b1, 1'b1);
    post_register(1'b0, ADDR_DISCARDED, 32'h0, 1'b1, 1'b1);
    wait_registers();
  endtask

  // ==========================================================================
  // SA programming
  // ==========================================================================

  function automatic void post_row(bit [7:0] s, bit [2:0] table_code, bit [511:0] value, int words);
    for (int k = 0; k < words; k++)
      if (!stage_known[k] || stage_shadow[k] != value[32 * k +: 32])
        post_register(1'b1, ADDR_STAGE + 16'(k), value[32 * k +: 32], 1'b0, 1'b1);
    post_register(1'b1, ADDR_COMMAND, {21'h0, table_code, s}, 1'b0, 1'b1);
  endfunction

  task automatic program_sa(bit [7:0] s, bit [5:0] attr, bit [255:0] key, bit [511:0] hpow,
                            bit [95:0] salt, bit [31:0] ssci, bit [63:0] pn, bit [63:0] sci);
    wait_registers();
    if (model.attr[s][0])
      post_register(1'b1, ADDR_ATTR + 16'(s), 32'h0, 1'b0, 1'b1);
    post_row(s, TABLE_KEY, 512'(key), 8);
    post_row(s, TABLE_HPOW, hpow, 16);
    post_row(s, TABLE_SALT, 512'({ssci, salt}), 4);
    post_row(s, TABLE_PN, 512'(pn), 2);
    post_row(s, TABLE_SCI, 512'(sci), 2);
    post_register(1'b1, ADDR_ATTR + 16'(s), 32'(attr), 1'b0, 1'b1);
    wait_registers();
    pn_uncertain[s] = 1'b0;
    if (!(s inside {active_sas}))
      active_sas.push_back(s);
  endtask

  function automatic bit [5:0] make_attr(bit sc, bit es, bit scb, bit [1:0] an, bit valid);
    return {scb, es, sc, an, valid};
  endfunction

  function automatic bit [63:0] random_pn();
    case (random_range(0, 3))
      0:       return 64'(random_range(1, 1000));
      1:       return 64'h0000_0000_FFFF_FFF0 + 64'(random_range(0, 8));
      2:       return {32'(random_range(1, 5)), 32'hFFFF_FFFC};
      default: return random_next() >> 1;
    endcase
  endfunction

  task automatic setup_sa(bit [7:0] s, bit [5:0] attr);
    bit [255:0] key;
    key = random_wide();
    program_sa(s, attr, key, model.key_powers(key), 96'(random_wide()), 32'(random_next()),
               random_pn(), random_next());
  endtask

  task automatic enable_sa(bit [7:0] s, bit [5:0] attr);
    write_register(ADDR_ATTR + 16'(s), 32'(attr));
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // lengths from 64 to 1518 bytes
  function automatic int workload_length();
    case (random_range(0, 9))
      0, 1, 2: return random_range(64, 128);
      3, 4, 5: return random_range(129, 512);
      6, 7:    return random_range(513, 1200);
      8:       return random_range(1201, 1518);
      default: return 1518;
    endcase
  endfunction

  task automatic send(frame_record f);
    send_queue.push_back(f);
  endtask

  function automatic bit [7:0] pick(bit [7:0] pool[$]);
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (frames_pending()) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("frames still pending after %0d cycles", limit));
    end
    wait_cycles(40);
  endtask

  // until the source has had the given number of beats of f accepted
  task automatic wait_accepted(frame_record f, int beats);
    while (!(source_frame == f && source_beat >= beats))
      @(posedge clk);
  endtask

  // traffic until traffic_on falls
  task automatic background_traffic(bit [7:0] pool[$]);
    frame_record f;
    while (traffic_on) begin
      if (send_queue.size() < 2) begin
        if (random_chance(traffic_mix))
          f = frames.other(pick(pool), random_range(0, 10), random_range(20, 200));
        else
          f = frames.vxlan(pick(pool), random_range(64, 400), 0);
        send(f);
      end
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real clk_phase();
    return random_range(20, period_ps - 20) / 1000.0;
  endfunction

  function automatic real mgmt_phase();
    return random_range(100, mgmt_period_ps - 100) / 1000.0;
  endfunction

  // resets at their minimum lengths
  task automatic core_reset_pulse();
    real phase;
    phase = clk_phase();
    @(posedge clk);
    #(phase) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(phase) rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_pulse();
    real phase;
    phase = mgmt_phase();
    @(posedge mgmt_clk);
    #(phase) mgmt_rst_n = 1'b0;
    repeat (MGMT_RESET_CYCLES)
      @(posedge mgmt_clk);
    #(phase) mgmt_rst_n = 1'b1;
  endtask

  // both resets, each after its own delay
  task automatic overlapping_resets(int core_delay_ps, int mgmt_delay_ps);
    #(random_range(1, mgmt_period_ps) / 1000.0);
    fork
      begin
        #(core_delay_ps / 1000.0) rst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ps / 1000.0) rst_n = 1'b1;
      end
      begin
        #(mgmt_delay_ps / 1000.0) mgmt_rst_n = 1'b0;
        #(MGMT_RESET_CYCLES * mgmt_period_ps / 1000.0) mgmt_rst_n = 1'b1;
      end
    join
  endtask

  task automatic initial_reset();
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (2 * MGMT_RESET_CYCLES)
      @(posedge mgmt_clk);
    #1.7 mgmt_rst_n = 1'b1;
    #0.3 rst_n = 1'b1;
    wait_cycles(20);
    checks_on = 1'b1;
  endtask

  // Rows survive a core reset and VALID does not, so every SA in use is
  // checked invalid, its PN read back, and enabled again.
  task automatic recover_sas(bit [5:0] attrs[256]);
    foreach (active_sas[i]) begin
      check_register(ADDR_ATTR + 16'(active_sas[i]));
      resync_pn(active_sas[i]);
    end
    foreach (active_sas[i])
      enable_sa(active_sas[i], attrs[active_sas[i]]);
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  function automatic string next_word(int fd);
    string word;
    string rest;
    forever begin
      if ($fscanf(fd, "%s", word) != 1)
        return "";
      if (word.len() > 0 && word[0] == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      return word;
    end
  endfunction

  function automatic byte_q_t read_bytes(int fd, int count);
    byte_q_t data;
    int      value;
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%h", value) != 1)
        fail($sformatf("case file: byte %0d of %0d missing", i, count));
      data.push_back(value[7:0]);
    end
    return data;
  endfunction

  // The design is judged by the case file, and the model must agree with it.
  task automatic compare_with_case(frame_record f);
    string problem;
    problem = "";
    if ((f.kind == FRAME_DISCARD) != (f.file_expected.size() == 0))
      problem = $sformatf("kind %s", f.kind.name());
    else if (f.kind != FRAME_DISCARD && f.expected_error != f.file_error)
      problem = $sformatf("error flag %0b", f.expected_error);
    else if (f.kind != FRAME_DISCARD && f.expected.size() != f.file_expected.size())
      problem = $sformatf("length %0d", f.expected.size());
    else
      foreach (f.expected[i])
        if (problem == "" && f.expected[i] != f.file_expected[i])
          problem = $sformatf("byte %0d %02h, file %02h", i, f.expected[i], f.file_expected[i]);
    if (problem != "") begin
      $display("reference model differs from the case file on %s: %s", frame_name(f), problem);
      if (deferred_failure == "")
        deferred_failure = $sformatf("reference model differs from the case file on %s: %s",
                                     frame_name(f), problem);
      f.kind           = (f.file_expected.size() == 0) ? FRAME_DISCARD : FRAME_BYPASS;
      f.expected       = f.file_expected;
      f.expected_error = f.file_error;
      f.byte_source    = {};
      foreach (f.expected[i])
        f.byte_source.push_back(i < f.data.size() ? i : f.data.size() - 1);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    bit [7:0]    pool[$];
    frame_record f;
    int          beats;
    int          throughput;
    longint      extra;
    bit [5:0]    attrs[3];

    attrs[0] = make_attr(0, 0, 0, 2'd0, 1);
    attrs[1] = make_attr(1, 0, 0, 2'd1, 1);
    attrs[2] = make_attr(1, 1, 0, 2'd2, 1);
    pool = '{8'h03, 8'h5A, 8'hA7};
    foreach (pool[i])
      setup_sa(pool[i], attrs[i]);
    wait_cycles(50);

    $display("FIGURE workload_start_ns %0d", longint'($time));
    measuring     = 1'b1;
    latency_check = 1'b1;
    exact_timing  = 1'b1;
    beats = 0;
    while (beats < 7000) begin
      if (random_chance(6))
        f = frames.other(pick(pool), frames.bypass_variant(), workload_length());
      else
        f = frames.vxlan(pick(pool), workload_length(), 0);
      beats += f.beats();
      send(f);
    end

    // A passed-through frame closes the window, so every ICV stall falls
    // inside it.
    f = frames.other(pool[0], 0, 256);
    send(f);
    wait_idle(200000);
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($time));

    throughput = int'(output_beats * 1000 / (last_departure - first_departure + 1));
    extra = stall_cycles - allowed_stall;
    if (extra < 0)
      extra = 0;
    $display("workload: %0d frames, %0d output beats in %0d cycles, %0d stall cycles, %0d allowed",
             frames_checked, output_beats, last_departure - first_departure + 1, stall_cycles, allowed_stall);
    $display("FIGURE throughput_permille %0d", throughput);
    $display("FIGURE extra_stall_cycles %0d", extra);
    $display("FIGURE latency_max_cycles %0d", latency_max);

    if (deferred_failure != "")
      fail(deferred_failure);
    if (extra != 0)
      fail($sformatf("input stalled %0d cycles beyond the inserted beats", extra));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("beat latency %0d cycles, bound %0d", latency_max, LATENCY_BOUND));
    if (throughput < 990)
      fail($sformatf("output throughput %0d beats per 1000 cycles", throughput));

    check_counters();
    foreach (pool[i])
      check_pn(pool[i]);
  endtask

  // --------------------------------------------------------------------------
  // Frame path runs in one simulation
  // --------------------------------------------------------------------------

  // The sign-off bench takes twelve runs at most, so the frame path runs
  // share one. Each has SAs of its own, and the one that stops the MAC
  // goes first, before the schedule is judged.
  task automatic run_frame_path();
    run_valid_change();
    wait_idle(100000);
    run_short_stop();
    run_short_pressure();
    close_listed_run();
    wait_idle(100000);

    // The stopped MAC's latencies are not judged.
    worst_frame_latency = 0;
    run_latency();
    run_short_stream();
    run_short_end();
    run_mismatch_row();
    run_mismatch_follow();
    run_short_row();
    run_halt_row();
    run_halt_unqueued();
    run_attributes();
  endtask

  // --------------------------------------------------------------------------
  // SecTAG flags of every SA group
  // --------------------------------------------------------------------------

  // Two SAs in each group of 16, both with SCB set, one with SC and one
  // without, so every group's path of each TCI flag is seen set. The first
  // is the group's entry 0, which passes every stage of the group's select.
  // SA B0 may still be valid from the valid_change run, so it is cleared
  // before its rows are written.
  task automatic run_attributes();
    bit [7:0]    pool[$];
    bit [5:0]    attr;
    bit [7:0]    sa;
    frame_record f;

    enable_sa(8'hB0, 6'd0);
    for (int high = 0; high < 16; high++) begin
      sa   = 8'(high * 16);
      attr = make_attr(1, 0, 1, 2'(high), 1);
      setup_sa(sa, attr);
      pool.push_back(sa);
      sa   = 8'(high * 16 + 8);
      attr = make_attr(0, 0, 1, 2'(~high), 1);
      setup_sa(sa, attr);
      pool.push_back(sa);
    end
    wait_cycles(50);

    foreach (pool[i]) begin
      f = frames.vxlan(pool[i], random_range(64, 200), 0);
      send(f);
      f = frames.vxlan(pool[i], random_range(64, 200), 0);
      send(f);
    end
    wait_idle(200000);
    $display("attributes: %0d frames on %0d SAs", frames_checked, pool.size());

    if (deferred_failure != "")
      fail(deferred_failure);
    check_counters();
    foreach (pool[i])
      check_pn(pool[i]);
  endtask

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  task automatic run_flow();
    bit [7:0]    pool[$];
    frame_record f;

    pool = '{8'h10, 8'h11, 8'hC4};
    setup_sa(8'h10, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h11, make_attr(1, 0, 1, 2'd2, 1));
    setup_sa(8'hC4, make_attr(1, 1, 0, 2'd0, 1));

    source_gap_percent    = 20;
    source_gap_longest    = 9;
    sink_random           = 1'b1;
    sink_single_percent   = 12;
    sink_long_permille    = 4;
    sink_icv_percent      = 35;
    sink_boundary_percent = 40;

    for (int i = 0; i < 100; i++) begin
      if (random_chance(12))
        f = frames.other(pick(pool), random_range(0, 10), random_range(40, 300));
      else if (random_chance(8))
        f = frames.vxlan(pick(pool), random_range(900, 1518), 0);
      else
        f = frames.vxlan(pick(pool), random_range(64, 360), 0);
      send(f);
    end

    // a back-to-back burst with the MAC stopped for long stretches
    wait_idle(400000);
    source_gap_percent = 0;
    sink_long_permille = 30;
    for (int i = 0; i < 12; i++) begin
      f = frames.vxlan(pick(pool), random_range(64, 200), 0);
      send(f);
    end
    wait_idle(400000);
    queue_depth_check(pool[0]);

    check_counters();
    foreach (pool[i])
      check_pn(pool[i]);
  endtask

  // The output queue holds 64 beats, so with the MAC stopped the input may
  // stall only once nearly that many beats of a passed-through frame wait.
  task automatic queue_depth_check(bit [7:0] sa);
    frame_record f;
    int          still;

    sink_random = 1'b0;
    sink_stall  = PROGRESS_TIMEOUT;
    wait_cycles(2);
    f = frames.other(sa, 1, 4 * (QUEUE_BEATS + 40));
    send(f);
    still = 0;
    while (still < 50) begin
      @(posedge clk);
      still = (source_frame == f && s_axis_tvalid && !s_axis_tready) ? still + 1 : 0;
      if (f.accept_cycle.size() == f.beats())
        fail($sformatf("%s: all %0d beats accepted with the MAC stopped", frame_name(f), f.beats()));
    end
    $display("flow: %0d beats accepted with the MAC stopped", f.accept_cycle.size());
    if (f.accept_cycle.size() < QUEUE_BEATS - QUEUE_SLACK)
      fail($sformatf("input stalled after %0d beats with the MAC stopped, expected at least %0d",
                     f.accept_cycle.size(), QUEUE_BEATS - QUEUE_SLACK));
    sink_stall = 0;
    wait_idle(100000);
  endtask

  // --------------------------------------------------------------------------
  // Secure data lengths and latency
  // --------------------------------------------------------------------------

  task automatic run_lengths();
    frame_record f;
    bit [7:0]    pool[$];
    int          shape;

    pool = '{8'h21, 8'h42};
    setup_sa(8'h21, make_attr(0, 0, 0, 2'd0, 1));
    setup_sa(8'h42, make_attr(1, 1, 0, 2'd2, 1));
    wait_cycles(50);
    latency_check = 1'b1;
    exact_timing  = 1'b1;

    // n = 3 to 9 blocks, every last-block length, both SecTAG sizes
    shape = 0;
    for (int secure_length = 33; secure_length <= 144; secure_length++)
      foreach (pool[p]) begin
        case (shape % 5)
          0: f = frames.shaped(pool[p], 0, 0, 5, secure_length, 0);
          1: f = frames.shaped(pool[p], 1, 0, 5, secure_length, 0);
          2: f = frames.shaped(pool[p], 0, 1, 5, secure_length, 0);
          3: f = frames.shaped(pool[p], 1, 1, 5, secure_length, 0);
          default: f = frames.shaped(pool[p], 0, 0, 6 + shape % 10, secure_length, 0);
        endcase
        shape++;
        send(f);
      end

    // jumbo frames of more than 128 blocks, with short frames behind
    f = frames.shaped(8'h21, 1'b0, 1'b0, 5, 2100, 0);
    send(f);
    f = frames.shaped(8'h42, 1'b0, 1'b0, 5, 40, 0);
    send(f);
    f = frames.shaped(8'h42, 1'b1, 1'b0, 5, 3001, 0);
    send(f);
    f = frames.shaped(8'h21, 1'b1, 1'b0, 5, 33, 0);
    send(f);

    // a passed-through frame longer than 65,536 beats
    f = frames.other(8'h42, 1, 4 * GIANT_BEATS + 3);
    send(f);
    f = frames.shaped(8'h42, 1'b1, 1'b1, 5, 50, 0);
    send(f);
    wait_idle(400000);

    $display("lengths: %0d frames checked, worst beat latency %0d cycles", frames_checked,
             worst_frame_latency);
    check_counters();
    check_pn(8'h21);
    check_pn(8'h42);
  endtask

  // --------------------------------------------------------------------------
  // Short encrypted frames between passed-through frames
  // --------------------------------------------------------------------------

  // Passed-through frames of 56 to 61 bytes (cut, random, UDP port 4790)
  // alternate with short encrypted frames, back to back with the MAC ready.
  task automatic run_latency();
    frame_record f;
    int          secure[6] = '{19, 21, 49, 43, 46, 40};
    bit [7:0]    sa;

    setup_sa(8'h01, make_attr(0, 0, 0, 2'd0, 1));
    setup_sa(8'h7E, make_attr(1, 0, 1, 2'd3, 1));
    wait_cycles(50);
    latency_check = 1'b1;
    exact_timing  = 1'b1;
    list_timing   = 1'b1;

    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 6; i++) begin
        sa = (i % 2) ? 8'h7E : 8'h01;
        case (round)
          0:       f = frames.cut(sa, 1'b1, 1'b1, 5, CUT_SHORT_UDP, 56 + i);
          1:       f = frames.raw(sa, 56 + i);
          default: f = frames.other(sa, 0, 56 + i);
        endcase
        send(f);
        f = frames.shaped(sa, 1'b0, 1'b0, 5, secure[i], 0);
        send(f);
      end
    wait_idle(100000);

    check_counters();
    check_pn(8'h01);
    check_pn(8'h7E);

    $display("latency: %0d frames checked, worst beat latency %0d cycles, %0d timing misses", frames_checked,
             worst_frame_latency, timing_misses);
    if (timing_misses > 0)
      fail($sformatf("%0d timing misses, the first: %s", timing_misses, deferred_failure));
  endtask

  // --------------------------------------------------------------------------
  // Runs that list their misses
  // --------------------------------------------------------------------------

  task automatic start_listed_run();
    wait_cycles(50);
    latency_check = 1'b1;
    exact_timing  = 1'b1;
    list_timing   = 1'b1;
    measuring     = 1'b1;
  endtask

  task automatic close_listed_run();
    flush_stall_miss();
    if (latency_check)
      $display("%s: %0d frames checked, worst beat latency %0d cycles, %0d misses", test_name, frames_checked,
               worst_frame_latency, timing_misses);
    else
      $display("%s: %0d frames checked, %0d misses", test_name, frames_checked, timing_misses);
    if (timing_misses > 0)
      fail($sformatf("%0d misses, the first: %s", timing_misses, deferred_failure));
  endtask

  // A stream starts on an idle engine, and its stalls are counted against
  // the SecTAG and ICV beats of its own frames. It ends with a frame that
  // is passed through, so that the last ICV stall falls inside it.
  task automatic stream_begin();
    wait_idle(100000);
    stream_stalls  = stall_cycles;
    stream_allowed = allowed_stall;
    stream_lookups = lookup_stalls;
    lag_max        = 0;
    latency_max    = 0;
  endtask

  task automatic stream_end(string label);
    longint extra;
    longint allowed;
    send(frames.other(8'h00, 0, 128));
    wait_idle(100000);
    flush_stall_miss();
    allowed = allowed_stall - stream_allowed;
    extra   = stall_cycles - stream_stalls - allowed;
    $display("%s: %s: up to %0d cycles behind D + j, worst beat latency %0d cycles, %0d stall cycles %s (%0d %s)",
             test_name, label, lag_max, latency_max, extra, "beyond the inserted beats",
             lookup_stalls - stream_lookups, "at lookups");
    if (extra > 0)
      listed_miss("STALL", $sformatf("%s: input refused %0d cycles beyond the %0d inserted beats", label, extra,
                                     allowed));
  endtask

  // A difference is listed, and the model then takes the design's value so
  // that the next case is judged on its own.
  task automatic counters_listed(string label);
    bit [15:0] address[3] = '{ADDR_ENCRYPTED, ADDR_BYPASSED, ADDR_DISCARDED};
    string     name[3]    = '{"ENCRYPTED", "BYPASSED", "DISCARDED"};
    bit [31:0] value;
    bit [31:0] expected;
    for (int k = 0; k < 3; k++) begin
      read_register(address[k], value);
      expected = model.read_register(address[k]);
      if (value != expected)
        listed_miss("REGISTER", $sformatf("%s: %s reads %0d, expected %0d", label, name[k], value, expected));
      case (k)
        0:       model.encrypted = value;
        1:       model.bypassed  = value;
        default: model.discarded = value;
      endcase
    end
  endtask

  task automatic pn_listed(bit [7:0] s, string label);
    bit [63:0] value;
    read_pn(s, value);
    if (value != model.pn[s])
      listed_miss("REGISTER", $sformatf("%s: PN of sa %02h is %h, expected %h", label, s, value, model.pn[s]));
    model.pn[s] = value;
  endtask

  // --------------------------------------------------------------------------
  // VALID written after classification
  // --------------------------------------------------------------------------

  task automatic run_valid_change();
    bit [5:0] attr;

    attr = make_attr(0, 0, 0, 2'd2, 1);
    setup_sa(8'hB0, attr);
    wait_cycles(50);
    list_timing = 1'b1;

    valid_change_case(attr, 5, 1'b1);
    valid_change_case(attr, 5, 1'b0);
    valid_change_case(attr, 39, 1'b1);
    valid_change_case(attr, 0, 1'b0);
    valid_change_case(attr, 20, 1'b1);
    close_listed_run();
  endtask

  // Frames of 81, 73 and 1,357 bytes on SA B0 go back to back and the MAC
  // stops early, so the third frame waits for its lookup long after its
  // classification. VALID of B0 is then cleared, and set again if asked.
  task automatic valid_change_case(bit [5:0] attr, int stop_at, bit restore);
    frame_record group[3];
    int          secure[3] = '{19, 11, 1295};
    frame_record late;
    int          classifying;
    longint      start;
    longint      classified;
    string       label;

    foreach (group[i]) begin
      group[i] = frames.shaped(8'hB0, 1'b0, 1'b0, 5, secure[i], 0);
      send(group[i]);
    end
    late        = group[2];
    classifying = classifying_beat(late);
    label = $sformatf("MAC stopped at cycle %0d, VALID cleared", stop_at);
    if (restore)
      label = {label, " and set again"};

    while (group[0].accept_cycle.size() == 0)
      @(posedge clk);
    start = group[0].accept_cycle[0];
    while (cycle < start + stop_at)
      @(posedge clk);
    sink_stall = PROGRESS_TIMEOUT;

    // A write before the classifying beat would rightly discard the frame.
    // Should that beat be held while the MAC is stopped, the MAC is
    // released first and the write follows the beat.
    while (late.accept_cycle.size() <= classifying && cycle < start + 250)
      @(posedge clk);
    if (late.accept_cycle.size() <= classifying) begin
      $display("valid_change: classifying beat of %s held with the MAC stopped, MAC released first",
               frame_name(late));
      sink_stall = 0;
      while (late.accept_cycle.size() <= classifying)
        @(posedge clk);
    end
    classified = late.accept_cycle[classifying] - start;
    while (cycle < start + 250)
      @(posedge clk);

    write_register(ADDR_ATTR + 16'hB0, 32'(attr & 6'h3E));
    if (restore)
      write_register(ADDR_ATTR + 16'hB0, 32'(attr));
    $display("valid_change: %s, %s classified at cycle %0d, VALID written by cycle %0d", label,
             frame_name(late), classified, cycle - start);
    sink_stall = 0;

    // A lost frame leaves nothing, so the wait ends on silence.
    while (frames_pending() && cycle - last_activity < 2000)
      @(posedge clk);
    if (out_frame == null && source_frame == null && send_queue.size() == 0 && expect_queue.size() == 1 &&
        expect_queue[0] == late) begin
      listed_miss("FRAME", $sformatf("%s: %s never left m_axis_, expected encrypted with PN %h after %h",
                                     label, frame_name(late), late.pn, group[1].pn));
      expect_queue = {};
    end
    wait_idle(100000);

    counters_listed(label);
    pn_listed(8'hB0, label);
    if (!restore)
      enable_sa(8'hB0, attr);
  endtask

  // --------------------------------------------------------------------------
  // Short encrypted frames back to back
  // --------------------------------------------------------------------------

  task automatic run_short_stream();
    bit [7:0] pool[3];
    int       index;

    pool = '{8'h21, 8'h22, 8'h42};
    setup_sa(8'h21, make_attr(0, 0, 0, 2'd0, 1));
    setup_sa(8'h22, make_attr(0, 1, 0, 2'd3, 1));
    setup_sa(8'h42, make_attr(1, 0, 1, 2'd1, 1));
    start_listed_run();

    // 64-byte frames with 2 secure bytes and an 8-byte SecTAG
    stream_begin();
    repeat (100)
      send(frames.shaped(8'h21, 1'b0, 1'b0, 5, 2, 0));
    stream_end("100 frames of 64 bytes on sa 21");

    stream_begin();
    for (int i = 0; i < 100; i++)
      send(frames.shaped(pool[i % 2], 1'b0, 1'b0, 5, 2, 0));
    stream_end("100 frames of 64 bytes on sa 21 and 22");

    // every header form, both SecTAG sizes
    stream_begin();
    index = 0;
    for (int form = 0; form < 6; form++)
      for (int secure_length = 2; secure_length <= 31; secure_length++) begin
        send(short_form(pool[index % 3], form, secure_length));
        index++;
      end
    stream_end("180 frames of 2 to 31 secure bytes in six header forms");

    stream_begin();
    for (int i = 0; i < 60; i++) begin
      send(frames.shaped(pool[i % 3], 1'b0, 1'b0, 5, 2 + i % 30, 0));
      send(frames.raw(pool[i % 3], 1 + i % 4));
    end
    stream_end("60 short frames, each followed by a one-beat frame");

    stream_begin();
    for (int i = 0; i < 16; i++) begin
      send(frames.vxlan(pool[i % 3], random_range(600, 1518), 0));
      send(frames.shaped(pool[(i + 1) % 3], 1'b0, 1'b0, 5, random_range(2, 31), 0));
      send(frames.shaped(pool[(i + 2) % 3], 1'b0, 1'b0, 5, random_range(2, 31), 0));
    end
    stream_end("16 pairs of short frames between long frames");

    check_counters();
    foreach (pool[i])
      check_pn(pool[i]);
    close_listed_run();
  endtask

  function automatic frame_record short_form(bit [7:0] sa, int form, int secure_length);
    case (form)
      0:       return frames.shaped(sa, 1'b0, 1'b0, 5, secure_length, 0);
      1:       return frames.shaped(sa, 1'b0, 1'b0, 6 + secure_length % 10, secure_length, 0);
      2:       return frames.shaped(sa, 1'b0, 1'b1, 5, secure_length, 0);
      3:       return frames.shaped(sa, 1'b0, 1'b1, 6 + secure_length % 10, secure_length, 0);
      4:       return frames.shaped(sa, 1'b1, 1'b0, 5, secure_length, 0);
      default: return frames.shaped(sa, 1'b1, 1'b1, 5, secure_length, 0);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // VXLAN frames that end in the UDP or VXLAN header
  // --------------------------------------------------------------------------

  // Each frame ends at U + 7 to U + 15, so it is classified at or just
  // before its last beat, and a 68-byte frame that is not VXLAN follows.
  task automatic run_short_end();
    bit [7:0] pool[2];
    bit       ipv6;
    bit       vlan;
    int       ihl;
    string    label;
    string    shape;

    pool = '{8'h5C, 8'h5D};
    setup_sa(8'h5C, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h5D, make_attr(0, 0, 0, 2'd2, 0));
    start_listed_run();

    for (int form = 0; form < 4; form++)
      foreach (pool[p]) begin
        ipv6  = (form == 3);
        vlan  = (form == 1);
        ihl   = (form == 2) ? 7 : 5;
        shape = header_shape(ipv6, vlan, ihl);
        label = $sformatf("%s on sa %02h, ends at U + 7 to U + 15", shape, pool[p]);
        stream_begin();
        for (int end_offset = 7; end_offset <= 15; end_offset++) begin
          send(header_end_frame(pool[p], ipv6, vlan, ihl, end_offset));
          if (end_offset % 2)
            send(frames.other(pool[p], 0, 68));
          else
            send(frames.raw(pool[p], 68));
          wait_idle(100000);
        end
        stream_end(label);
      end

    check_counters();
    check_pn(8'h5C);
    check_pn(8'h5D);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Early ends in a row
  // --------------------------------------------------------------------------

  // A frame of 2 or 124 secure bytes, then one to three frames with UDP
  // length 88 that end at U + 7 to I + 11 (U + 27), then two frames of 2
  // secure bytes, on the two SAs in turn, in five header forms. The k-th
  // cut frame of a group ends at U + 7 + (e + 15 k) mod 21, so every end is
  // seen first, second and third, next to other ends. The cut frames are
  // encrypted and end before their SecTAG, and the frames behind them must
  // keep the D + j schedule without an input stall. Behind the longer first
  // frame the cut frames' decisions meet its queued messages.
  task automatic run_short_row();
    bit [7:0] pool[2];
    bit       ipv6[5] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    bit       vlan[5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    int       ihl[5]  = '{5, 5, 5, 5, 15};
    int       end_offset;
    string    ends;

    pool = '{8'h61, 8'h62};
    setup_sa(8'h61, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h62, make_attr(1, 0, 0, 2'd2, 1));
    start_listed_run();

    for (int lead = 0; lead < 2; lead++)
      for (int form = 0; form < 5; form++)
        for (int count = 1; count <= 3; count++)
          for (int e = 0; e < 21; e++) begin
            stream_begin();
            ends = "";
            send(frames.shaped(pool[0], ipv6[form], vlan[form], ihl[form], lead ? 124 : 2, 0));
            for (int cut = 0; cut < count; cut++) begin
              end_offset = 7 + (e + 15 * cut) % 21;
              ends = {ends, $sformatf(" U + %0d", end_offset)};
              send(header_end_frame(pool[(cut + 1) % 2], ipv6[form], vlan[form], ihl[form], end_offset));
            end
            send(frames.shaped(pool[(count + 1) % 2], ipv6[form], vlan[form], ihl[form], 2, 0));
            send(frames.shaped(pool[count % 2], ipv6[form], vlan[form], ihl[form], 2, 0));
            stream_end($sformatf("%s, first frame %0d secure bytes, %0d frames ending at%s",
                                 header_shape(ipv6[form], vlan[form], ihl[form]), lead ? 124 : 2, count, ends));
          end

    check_counters();
    check_pn(8'h61);
    check_pn(8'h62);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Short length mismatches that keep their SecTAG, in a row
  // --------------------------------------------------------------------------

  // A 64-byte frame (2 secure bytes) or one of 124 secure bytes, then one to
  // five frames of 63 or 64 bytes whose UDP length announces more, so each
  // keeps its SecTAG, gets no ICV and is halted at the end of its data
  // (Interface Datasheet 4.7), then three 64-byte frames, on two SAs in turn
  // (8-byte and 16-byte SecTAG). A UDP length of 77 to 140 makes counter 5
  // the last block of lane 1 by the UDP length, which that lane starts
  // just before the HALT; 76 and 141 bound the range. Every frame behind
  // must stay on D + j with the source gapless and the MAC ready.
  task automatic run_halt_row();
    bit [7:0] pool[2];
    int       udp_length[8] = '{76, 77, 88, 100, 113, 127, 140, 141};
    int       secure_length;

    pool = '{8'h67, 8'h68};
    setup_sa(8'h67, make_attr(0, 0, 0, 2'd2, 1));
    setup_sa(8'h68, make_attr(1, 0, 0, 2'd3, 1));
    start_listed_run();

    for (int lead = 0; lead < 2; lead++)
      for (int count = 1; count <= 5; count++)
        for (int u = 0; u < 8; u++)
          for (int length = 63; length <= 64; length++) begin
            stream_begin();
            secure_length = udp_length[u] - 28;
            send(frames.shaped(pool[0], 1'b0, 1'b0, 5, lead ? 124 : 2, 0));
            for (int k = 0; k < count; k++)
              send(frames.shaped(pool[(k + 1) % 2], 1'b0, 1'b0, 5, secure_length,
                                 length - vxlan_frame_length(1'b0, 1'b0, 5, secure_length)));
            for (int k = 0; k < 3; k++)
              send(frames.shaped(pool[(count + 1 + k) % 2], 1'b0, 1'b0, 5, 2, 0));
            stream_end($sformatf("first frame %0d secure bytes, %0d frames of %0d bytes with UDP length %0d",
                                 lead ? 124 : 2, count, length, udp_length[u]));
          end

    check_counters();
    check_pn(8'h67);
    check_pn(8'h68);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Short length mismatch followed by a frame with an ICV
  // --------------------------------------------------------------------------

  // Frame A (80 bytes, 18 secure bytes, UDP length FFF0) on SA 69 keeps its
  // SecTAG and gets no ICV, and B (66 bytes, SA 69), C (81 bytes, SA 6A)
  // and D (72 bytes, SA 69) follow back to back, with the source gapless
  // and the MAC ready, so that C is held for B's ICV beats. SA 69 has an
  // 8-byte SecTAG and SA 6A a 16-byte one. A is also cut after 17
  // secure bytes, and after 1, 16, 19 and 32 to bound the range. Each
  // length goes first, behind a 64-byte frame on SA 6A, behind a 132-byte
  // frame on either SA, and behind a 132-byte frame and a 121-byte frame
  // with UDP length 110 on the two SAs in turn. Every output beat must
  // leave on D + j, with no gap from one beat to the next.
  task automatic run_halt_unqueued();
    bit [7:0]    pool[2];
    int          secure[6] = '{18, 17, 1, 16, 19, 32};
    string       ahead[6]  = '{"first", "behind 64 bytes on sa 6A", "behind 132 bytes on sa 69",
                               "behind 132 bytes on sa 6A", "behind 132 bytes on sa 69 and 121 bytes on sa 6A",
                               "behind 132 bytes on sa 6A and 121 bytes on sa 69"};
    int          announced;
    frame_record group[4];

    pool = '{8'h69, 8'h6A};
    setup_sa(8'h69, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h6A, make_attr(1, 0, 0, 2'd2, 1));
    start_listed_run();
    gap_check = 1'b1;
    announced = 16'hFFF0 - 28;

    for (int lead = 0; lead < 6; lead++)
      foreach (secure[a]) begin
        stream_begin();
        case (lead)
          1: send(frames.shaped(pool[1], 1'b0, 1'b0, 5, 2, 0));
          2: send(frames.shaped(pool[0], 1'b0, 1'b0, 5, 70, 0));
          3: send(frames.shaped(pool[1], 1'b0, 1'b0, 5, 70, 0));
          4, 5: begin
            send(frames.shaped(pool[lead - 4], 1'b0, 1'b0, 5, 70, 0));
            send(frames.shaped(pool[5 - lead], 1'b0, 1'b0, 5, 82, 59 - 82));
          end
        endcase
        group[0] = frames.shaped(pool[0], 1'b0, 1'b0, 5, announced, secure[a] - announced);
        group[1] = frames.shaped(pool[0], 1'b0, 1'b0, 5, 4, 0);
        group[2] = frames.shaped(pool[1], 1'b0, 1'b0, 5, 19, 0);
        group[3] = frames.shaped(pool[0], 1'b0, 1'b0, 5, 10, 0);
        foreach (group[k])
          send(group[k]);
        stream_end($sformatf("A of %0d bytes (UDP length FFF0, secure length %0d) %s, then 66, 81 and 72 bytes",
                             group[0].data.size(), secure[a], ahead[lead]));
        $display("%s: B, C and D accepted %0d, %0d and %0d cycles after A", test_name,
                 group[1].accept_cycle[0] - group[0].accept_cycle[0],
                 group[2].accept_cycle[0] - group[0].accept_cycle[0],
                 group[3].accept_cycle[0] - group[0].accept_cycle[0]);
      end
    gap_check = 1'b0;

    check_counters();
    check_pn(8'h69);
    check_pn(8'h6A);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Early ends under back-pressure
  // --------------------------------------------------------------------------

  // 400 frames with random back-pressure, half of them VXLAN frames that
  // end at U + 7 to I + 11 (U + 27) and so leave before their SecTAG, the
  // later ends with a context slot whose broadcast can be held, the rest short
  // encrypted frames, long length mismatches, one-beat and passed-through
  // frames. Every frame is judged against the model, and nothing may hang.
  function automatic frame_record pressure_frame(bit [7:0] sa);
    int secure_length;
    secure_length = 16'hFFF0 - 28;
    case (random_range(0, 9))
      0, 1, 2, 3, 4:
        return header_end_frame(sa, random_chance(20), random_chance(20), 5, random_range(7, 27));
      5, 6:
        return frames.shaped(sa, 1'b0, random_chance(30), 5, random_range(2, 40), 0);
      7:
        return frames.shaped(sa, 1'b0, 1'b0, 5, secure_length,
                             random_range(112, 123) - vxlan_frame_length(1'b0, 1'b0, 5, secure_length));
      8:
        return frames.raw(sa, random_range(1, 12));
      default:
        return frames.vxlan(sa, random_range(64, 400), 0);
    endcase
  endfunction

  task automatic run_short_pressure();
    bit [7:0] pool[3];

    pool = '{8'h64, 8'h65, 8'h66};
    setup_sa(8'h64, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h65, make_attr(1, 0, 0, 2'd2, 1));
    setup_sa(8'h66, make_attr(1, 1, 1, 2'd0, 1));
    list_timing = 1'b1;

    sink_random           = 1'b1;
    sink_single_percent   = 10;
    sink_long_permille    = 6;
    sink_icv_percent      = 30;
    sink_boundary_percent = 30;
    for (int k = 0; k < 400; k++)
      send(pressure_frame(pool[k % 3]));
    wait_idle(400000);
    sink_random = 1'b0;

    check_counters();
    foreach (pool[p])
      check_pn(pool[p]);
    $display("%s: 400 frames under back-pressure, %0d frames checked", test_name, frames_checked);
  endtask

  // The MAC stops while a frame that ends before its SecTAG waits for its
  // decision: frame P (186 bytes, SA 64, 8-byte SecTAG), the cut frame Q
  // (51 bytes, ends at U + 16, SA 65, 16-byte SecTAG) and frame R
  // (110 bytes, SA 64), then frames like R on the two SAs in turn, with a
  // source without gaps. Q's decision comes while its INFO waits behind
  // P's messages. The MAC stops at cycle stop_at after P's first beat for
  // 130 cycles; the case is also run with Q ending at U + 7 to U + 27.
  task automatic run_short_stop();
    int stop_at[4] = '{30, 20, 40, 30};
    int q_end[4]   = '{16, 7, 27, 11};
    frame_record first;

    setup_sa(8'h64, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(8'h65, make_attr(1, 0, 0, 2'd2, 1));
    list_timing = 1'b1;

    foreach (stop_at[c]) begin
      wait_idle(100000);
      first = frames.shaped(8'h64, 1'b0, 1'b0, 5, 124, 0);
      send(first);
      send(header_end_frame(8'h65, 1'b0, 1'b0, 5, q_end[c]));
      for (int k = 0; k < 6; k++)
        send(frames.shaped(k % 2 == 0 ? 8'h64 : 8'h65, 1'b0, 1'b0, 5, 48, 0));
      while (first.accept_cycle.size() == 0)
        @(posedge clk);
      while (cycle < first.accept_cycle[0] + stop_at[c])
        @(posedge clk);
      sink_stall = 130;
      wait_idle(100000);
      $display("%s: MAC stopped at cycle %0d for 130 cycles, cut frame ending at U + %0d", test_name,
               stop_at[c], q_end[c]);
    end

    // Two 64-byte frames, then two frames cut at U + 18 to U + 27, with the
    // MAC stopped before the first frame's ICV leaves, so that the second
    // frame's ICV waits in its slot while the cut frames are decided. The
    // stop comes late enough that the output queue takes all four frames.
    for (int c = 0; c < 8; c++) begin
      wait_idle(100000);
      first = frames.shaped(8'h64, 1'b0, 1'b0, 5, 2, 0);
      send(first);
      send(frames.shaped(8'h65, 1'b0, 1'b0, 5, 2, 0));
      send(header_end_frame(8'h64, 1'b0, 1'b0, 5, 18));
      send(header_end_frame(8'h65, 1'b0, 1'b0, 5, 18 + 3 * (c % 4)));
      for (int k = 0; k < 4; k++)
        send(frames.shaped(k % 2 == 0 ? 8'h64 : 8'h65, 1'b0, 1'b0, 5, 2 + 20 * k, 0));
      while (first.accept_cycle.size() == 0)
        @(posedge clk);
      while (cycle < first.accept_cycle[0] + 30 + 2 * c)
        @(posedge clk);
      sink_stall = 150;
      wait_idle(100000);
      $display("%s: MAC stopped at cycle %0d for 150 cycles, cut frames ending at U + 18 and U + %0d",
               test_name, 30 + 2 * c, 18 + 3 * (c % 4));
    end

    check_counters();
    check_pn(8'h64);
    check_pn(8'h65);
  endtask

  // UDP length 88, cut so that the last byte is U + end_offset
  function automatic frame_record header_end_frame(bit [7:0] sa, bit ipv6, bit vlan, int ihl, int end_offset);
    frame_record f;
    int          udp_start;
    udp_start = (vlan ? 18 : 14) + (ipv6 ? 40 : 4 * ihl);
    f = frames.shaped(sa, ipv6, vlan, ihl, 60, -72);
    while (f.data.size() > udp_start + end_offset + 1)
      void'(f.data.pop_back());
    f.label = $sformatf("vxlan %s udp length 88, ends at U + %0d", header_shape(ipv6, vlan, ihl), end_offset);
    return f;
  endfunction

  function automatic string header_shape(bit ipv6, bit vlan, int ihl);
    string shape;
    shape = ipv6 ? "ipv6" : "ipv4";
    if (vlan)
      shape = {shape, " vlan"};
    return $sformatf("%s ihl %0d", shape, ihl);
  endfunction

  // --------------------------------------------------------------------------
  // Short length mismatches in a row
  // --------------------------------------------------------------------------

  // One to five frames of 112 to 123 bytes with UDP length FFF0, on two
  // SAs in turn, then four normal frames, each group on an idle engine.
  task automatic run_mismatch_row();
    bit [7:0] pool[2];
    int       secure_length;

    pool = '{8'h33, 8'h34};
    setup_sa(8'h33, make_attr(0, 0, 0, 2'd3, 1));
    setup_sa(8'h34, make_attr(1, 0, 0, 2'd1, 1));
    start_listed_run();
    secure_length = 16'hFFF0 - 28;

    for (int count = 1; count <= 5; count++)
      for (int round = 0; round < 3; round++) begin
        stream_begin();
        for (int k = 0; k < count; k++)
          send(frames.shaped(pool[(round + k) % 2], 1'b0, 1'b0, 5, secure_length,
                             random_range(112, 123) - vxlan_frame_length(1'b0, 1'b0, 5, secure_length)));
        for (int k = 0; k < 4; k++)
          send(frames.vxlan(pool[(round + count + k) % 2], random_range(100, 160), 0));
        stream_end($sformatf("n = %0d, round %0d", count, round));
      end

    check_counters();
    check_pn(8'h33);
    check_pn(8'h34);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Minimal frames behind a length mismatch
  // --------------------------------------------------------------------------

  // Frames of 400 secure bytes are cut after 16 k + c bytes, each followed
  // at once by a 64-byte frame on the other SA and a short frame on its own.
  // The 64-byte frame is classified while the lanes still end the cut frame.
  task automatic run_mismatch_follow();
    bit [7:0] pool[2];
    int       secure_length;
    int       carried;

    pool = '{8'h35, 8'h36};
    setup_sa(8'h35, make_attr(0, 0, 0, 2'd2, 1));
    setup_sa(8'h36, make_attr(1, 0, 1, 2'd0, 1));
    start_listed_run();
    secure_length = 400;

    for (int blocks = 0; blocks < 12; blocks++) begin
      stream_begin();
      for (int cut = 1; cut < 40; cut += 3) begin
        carried = 16 * blocks + cut;
        send(frames.shaped(pool[blocks % 2], 1'b0, 1'b0, 5, secure_length, carried - secure_length));
        send(frames.shaped(pool[(blocks + 1) % 2], 1'b0, 1'b0, 5, 2, 0));
        send(frames.shaped(pool[blocks % 2], 1'b0, 1'b0, 5, 2 + cut % 20, 0));
      end
      stream_end($sformatf("cut after %0d blocks and 1 to 37 bytes", blocks));
    end

    check_counters();
    check_pn(8'h35);
    check_pn(8'h36);
    close_listed_run();
  endtask

  // --------------------------------------------------------------------------
  // Length mismatch
  // --------------------------------------------------------------------------

  task automatic run_mismatch();
    frame_record f;
    frame_record cut;
    bit [7:0]    pool[$];
    int          secure_length;
    int          extra;

    pool = '{8'h33, 8'h34};
    setup_sa(8'h33, make_attr(0, 0, 0, 2'd3, 1));
    setup_sa(8'h34, make_attr(1, 0, 0, 2'd1, 1));
    sink_random           = 1'b1;
    sink_single_percent   = 5;
    sink_icv_percent      = 20;
    sink_boundary_percent = 20;

    for (int i = 0; i < 40; i++) begin
      secure_length = random_range(20, 220);
      case (i % 8)
        0:       extra = -1;
        1:       extra = 1;
        2:       extra = -(secure_length - 1);
        3:       extra = 16 - secure_length % 16;
        4:       extra = -(secure_length % 16 == 0 ? 16 : secure_length % 16);
        5:       extra = random_range(17, 60);
        6:       extra = -random_range(1, secure_length - 1);
        default: extra = random_range(1, 16);
      endcase
      f = frames.shaped(pick(pool), random_chance(40), random_chance(25), 5, secure_length, extra);
      send(f);

      // A UDP length near 2^16 makes the outer lengths wrap and the frame
      // end thousands of blocks early.
      if (i % 10 == 9) begin
        f = frames.shaped(pick(pool), random_chance(40), 1'b0, 5, 65500 - i, -(65400 - i));
        send(f);
      end
      if (i % 5 != 4) begin
        f = frames.vxlan(pick(pool), random_range(64, 300), 0);
        send(f);
      end
    end
    wait_idle(400000);

    // long frames cut inside or at the end of a block, with the MAC ready
    sink_random = 1'b0;
    for (int i = 0; i < 16; i++) begin
      secure_length = random_range(300, 700);
      extra = -(secure_length - 16 * (8 + i) - (i % 2) * random_range(1, 15));
      f = frames.shaped(pool[i % 2], i % 3 == 0, 1'b0, 5, secure_length, extra);
      send(f);
      f = frames.shaped(pool[(i + 1) % 2], 1'b0, 1'b0, 5, random_range(33, 70), 0);
      send(f);
      f = frames.vxlan(pool[i % 2], 64, 0);
      send(f);
    end
    wait_idle(400000);

    // The MAC stops inside a long frame that is later cut, so that every
    // lane holds two keystream blocks of it when its END arrives.
    for (int i = 0; i < 12; i++) begin
      secure_length = random_range(900, 1400);
      extra = -(secure_length - 16 * (40 + i) - (i % 4) * random_range(1, 15));
      cut = frames.shaped(pool[i % 2], i % 3 == 0, 1'b0, 5, secure_length, extra);
      send(cut);
      f = frames.shaped(pool[(i + 1) % 2], 1'b0, 1'b0, 5, random_range(33, 70), 0);
      send(f);
      f = frames.vxlan(pool[i % 2], 64, 0);
      send(f);
      wait_accepted(cut, random_range(40, 150));
      sink_stall = random_range(30, 200);
      wait_idle(400000);
    end

    check_counters();
    check_pn(8'h33);
    check_pn(8'h34);
  endtask

  // --------------------------------------------------------------------------
  // Classification and SA rules
  // --------------------------------------------------------------------------

  task automatic run_mixed();
    bit [7:0]    valid_pool[$];
    bit [7:0]    invalid_pool[$];
    bit [7:0]    any_pool[$];
    frame_record f;
    bit [255:0]  key;
    int          choice;

    valid_pool   = '{8'h01, 8'h7E, 8'h80};
    invalid_pool = '{8'h02, 8'h99};
    any_pool     = '{8'h01, 8'h7E, 8'h80, 8'h02, 8'h99};

    setup_sa(8'h01, make_attr(0, 0, 0, 2'd0, 1));
    setup_sa(8'h7E, make_attr(1, 0, 1, 2'd3, 1));
    key = random_wide();
    program_sa(8'h80, make_attr(0, 1, 0, 2'd2, 1), key, model.key_powers(key),
               96'(random_wide()), 32'(random_next()), PN_LAST - 64'd2, random_next());
    setup_sa(8'h02, make_attr(1, 0, 0, 2'd1, 0));

    source_gap_percent    = 5;
    source_gap_longest    = 6;
    sink_random           = 1'b1;
    sink_single_percent   = 5;
    sink_icv_percent      = 10;
    sink_boundary_percent = 10;

    for (int i = 0; i < 150; i++) begin
      choice = random_range(0, 9);
      case (choice)
        0, 1, 2: f = frames.vxlan(pick(valid_pool), random_range(64, 300), 0);
        3, 4:    f = frames.other(pick(any_pool), random_range(0, 10), random_range(20, 300));
        5:       f = frames.vxlan(pick(invalid_pool), random_range(64, 300), 0);
        6:       f = frames.vxlan(8'h80, random_range(64, 200), 0);
        7:       f = frames.bad_checksum(pick(any_pool), random_range(2, 200));
        8:       f = frames.other(pick(any_pool), random_chance(50) ? 3 : 5, random_range(64, 300));
        default: begin
          repeat (random_range(4, 12)) begin
            f = frames.raw(pick(any_pool), random_range(1, 4));
            send(f);
          end
          f = frames.raw(pick(any_pool), random_range(5, 40));
        end
      endcase
      send(f);
    end
    wait_idle(400000);

    // discarded frames right between encrypted ones, so that a slot is
    // broadcast again after its first keystream block was started
    for (int i = 0; i < 24; i++) begin
      f = frames.shaped(valid_pool[i % 2], i % 4 == 1, 1'b0, 5, random_range(33, 200), 0);
      send(f);
      f = frames.vxlan(invalid_pool[i % 2], random_range(64, 200), 0);
      send(f);
      if (i % 3 == 0) begin
        f = frames.other(valid_pool[i % 2], 3, random_range(64, 200));
        send(f);
      end
      f = frames.shaped(valid_pool[(i + 1) % 2], 1'b0, i % 5 == 0, 5, random_range(33, 200), 0);
      send(f);
    end
    wait_idle(400000);

    check_counters();
    foreach (valid_pool[i])
      check_pn(valid_pool[i]);
    check_pn(8'h02);
    if (model.pn[8'h80] != PN_LAST)
      fail("sa 80 did not reach the last packet number");

    // cut frames back to back, with the MAC ready
    source_gap_percent = 0;
    sink_random        = 1'b0;
    send_cut_sweep(1'b0, 1'b0, 5, 1'b0);
    send_cut_sweep(1'b0, 1'b1, 7, 1'b0);
    send_cut_sweep(1'b0, 1'b0, 15, 1'b0);
    send_cut_sweep(1'b1, 1'b0, 5, 1'b0);
    send_cut_sweep(1'b1, 1'b1, 5, 1'b0);

    // again with gaps, pauses in the headers and back-pressure
    source_gap_percent    = 20;
    source_gap_longest    = 9;
    sink_random           = 1'b1;
    sink_single_percent   = 12;
    sink_long_permille    = 4;
    sink_icv_percent      = 35;
    sink_boundary_percent = 40;
    for (int i = 0; i < 5; i++)
      send_cut_sweep(i >= 3, random_chance(50), i < 3 ? random_range(5, 15) : 5, 1'b1);
    wait_idle(400000);

    check_counters();
    check_pn(8'h01);
    check_pn(8'h7E);
  endtask

  // Every end before U + 8 under each condition. Each cut frame stands
  // between two frames of other kinds, mostly encrypted on its own SA, so
  // that state left by a neighbour or a packet number taken would show.
  // The SA index is read on the first beat alone, so these frames carry
  // random tuser values on their later beats.
  task automatic send_cut_sweep(bit ipv6, bit vlan, int ihl, bit pauses);
    frame_record f;
    bit [7:0]    valid_sa;
    bit [7:0]    sa;
    int          udp_start;

    udp_start = (vlan ? 18 : 14) + (ipv6 ? 40 : 4 * ihl);
    for (int condition = CUT_PLAIN; condition <= CUT_SHORT_UDP; condition++) begin
      if (ipv6 && condition == CUT_FIRST_FRAGMENT)
        continue;
      for (int length = 1; length < udp_start + 8; length++) begin
        valid_sa = (length % 2 == 0) ? 8'h01 : 8'h7E;
        sa = (length % 5 == 0) ? ((length % 3 == 0) ? 8'h02 : 8'h99) : valid_sa;
        f = frames.cut(sa, ipv6, vlan, ihl, condition, length);
        if (pauses && f.beats() > 1 && random_chance(30)) begin
          f.pause_after_beats = random_range(1, f.beats() - 1);
          f.pause_cycles      = random_range(1, 40);
        end
        f.tuser_noise = 1'b1;
        send(f);
        f = cut_neighbour(length, valid_sa);
        f.tuser_noise = 1'b1;
        send(f);
      end

      // counters after each group, so that a miscount is placed
      if (!pauses) begin
        wait_idle(400000);
        check_counters();
      end
    end
  endtask

  function automatic frame_record cut_neighbour(int index, bit [7:0] valid_sa);
    case (index % 8)
      0, 1, 2, 3: return frames.vxlan(valid_sa, random_range(64, 120), 0);
      4:          return frames.vxlan(index % 3 == 0 ? 8'h02 : 8'h99, random_range(64, 120), 0);
      5:          return frames.other(valid_sa, random_chance(50) ? 3 : 5, random_range(64, 120));
      6:          return frames.other(valid_sa, frames.bypass_variant(), random_range(64, 120));
      default:    return frames.raw(valid_sa, random_range(1, 4));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  task automatic run_vectors();
    int          fd;
    string       word;
    int          count;
    int          index;
    int          attr;
    bit [255:0]  key;
    bit [127:0]  h1;
    bit [127:0]  h2;
    bit [127:0]  h3;
    bit [127:0]  h4;
    bit [95:0]   salt;
    bit [31:0]   ssci;
    bit [63:0]   pn;
    bit [63:0]   sci;
    int          length;
    int          error;
    byte_q_t     data;
    frame_record f;
    int          case_count;

    fd = $fopen(CASE_FILE, "r");
    if (fd == 0)
      fail({"cannot open ", CASE_FILE});
    case_count = 0;

    forever begin
      word = next_word(fd);
      if (word == "" )
        fail("case file ends without 'end'");
      if (word == "end")
        break;

      if (word == "sa") begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", index, attr, key, h1, h2, h3, h4,
                        salt, ssci, pn, sci);
        if (count != 11)
          fail($sformatf("case file: sa record with %0d fields", count));
        wait_idle(400000);
        program_sa(8'(index), 6'(attr), key, {h4, h3, h2, h1}, salt, ssci, pn, sci);

      end else if (word == "frame") begin
        count = $fscanf(fd, "%h %d", index, length);
        if (count != 2)
          fail("case file: frame record without sa and length");
        data = read_bytes(fd, length);
        f = frames.wrap(8'(index), data, $sformatf("case %0d", case_count));
        case_count++;
        if (next_word(fd) != "expect")
          fail($sformatf("case file: %s has no expect record", frame_name(f)));
        count = $fscanf(fd, "%d %d", error, length);
        if (count != 2)
          fail("case file: expect record without error flag and length");
        f.file_given    = 1'b1;
        f.file_error    = error[0];
        f.file_expected = read_bytes(fd, length);
        send(f);

      end else begin
        fail({"case file: unknown record ", word});
      end
    end
    $fclose(fd);
    wait_idle(400000);
    $display("vectors: %0d frames from %s, %0d output frames checked", case_count, CASE_FILE, frames_checked);
    if (case_count == 0)
      fail("case file holds no frames");
    if (deferred_failure != "")
      fail(deferred_failure);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Register map and register writes that meet frames
  // --------------------------------------------------------------------------

  task automatic run_registers();
    bit [31:0]   value;
    bit [31:0]   words[16];
    bit [15:0]   unmapped[$];
    bit [5:0]    attr;
    frame_record f;
    frame_record g;
    bit [63:0]   pn_before;

    // identification and status
    check_register(ADDR_ID);
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID);
    check_register(ADDR_STATUS);

    // staging register
    foreach (words[k]) begin
      words[k] = 32'(random_next());
      write_register(ADDR_STAGE + 16'(k), words[k]);
    end
    foreach (words[k])
      check_register(ADDR_STAGE + 16'(k));
    check_register(ADDR_COMMAND);

    // rows of an invalid SA
    setup_sa(8'h55, make_attr(1, 0, 1, 2'd2, 0));
    check_register(ADDR_ATTR + 16'h55);
    check_pn(8'h55);
    check_register(ADDR_SCI + 16'h0AA);
    check_register(ADDR_SCI + 16'h0AB);
    check_register(ADDR_COMMAND);
    for (int code = 5; code < 8; code++) begin
      write_register(ADDR_STAGE, 32'(random_next()));
      write_register(ADDR_COMMAND, {21'h0, 3'(code), 8'h55});
    end
    check_pn(8'h55);
    check_register(ADDR_SCI + 16'h0AA);
    check_register(ADDR_STATUS);

    // ATTR while valid changes only VALID
    enable_sa(8'h55, make_attr(1, 0, 1, 2'd2, 1));
    check_register(ADDR_ATTR + 16'h55);
    write_register(ADDR_ATTR + 16'h55, 32'(make_attr(0, 1, 0, 2'd1, 1)));
    check_register(ADDR_ATTR + 16'h55);
    write_register(ADDR_ATTR + 16'h55, 32'(make_attr(0, 1, 0, 2'd0, 0)));
    check_register(ADDR_ATTR + 16'h55);
    write_register(ADDR_ATTR + 16'h55, 32'(make_attr(0, 1, 0, 2'd1, 0)));
    check_register(ADDR_ATTR + 16'h55);
    attr = make_attr(1, 0, 1, 2'd2, 1);
    enable_sa(8'h55, attr);
    check_register(ADDR_ATTR + 16'h55);

    // COMMAND refused on a valid SA, for every table
    for (int code = 0; code < 5; code++) begin
      write_register(ADDR_STAGE, 32'(random_next()));
      write_register(ADDR_STAGE + 1, 32'(random_next()));
      write_register(ADDR_COMMAND, {21'h0, 3'(code), 8'h55});
      check_register(ADDR_STATUS);
      if (!model.write_refused)
        fail("bench error: model did not refuse");
      if (code == 2) begin
        write_register(ADDR_STATUS, 32'h0);
        check_register(ADDR_STATUS);
      end
      write_register(ADDR_STATUS, 32'h1);
      check_register(ADDR_STATUS);
    end
    check_pn(8'h55);
    check_register(ADDR_SCI + 16'h0AA);
    check_register(ADDR_SCI + 16'h0AB);

    // unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0005, 16'h000F, 16'h0021, 16'h00FF, 16'h0600, 16'h07FF, 16'h0800, 16'h1000,
                 16'h4000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i])
      check_register(unmapped[i]);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'(random_next()));
    foreach (unmapped[i])
      check_register(unmapped[i]);
    check_register(ADDR_ID);
    check_register(ADDR_STATUS);
    for (int k = 0; k < 16; k++)
      check_register(ADDR_STAGE + 16'(k));
    check_register(ADDR_ATTR + 16'h55);
    check_pn(8'h55);

    // counters after frames of every kind
    setup_sa(8'h56, make_attr(0, 0, 0, 2'd0, 1));
    f = frames.vxlan(8'h55, 200, 0);
    send(f);
    f = frames.vxlan(8'h56, 100, 0);
    send(f);
    f = frames.other(8'h55, 0, 100);
    send(f);
    f = frames.vxlan(8'h57, 100, 0);
    send(f);
    wait_idle(100000);
    check_counters();
    write_register(ADDR_ENCRYPTED, 32'h0);
    write_register(ADDR_DISCARDED, 32'h0);
    check_counters();

    // VALID cleared and set again between the first beat and classification
    pn_before = model.pn[8'h55];
    f = frames.vxlan(8'h55, 300, 0);
    f.hold_after_beats = 1;
    f.force_discard    = 1'b1;
    send(f);
    while (f.accept_cycle.size() == 0)
      @(posedge clk);
    write_register(ADDR_ATTR + 16'h55, 32'(attr & 6'h3E));
    write_register(ADDR_ATTR + 16'h55, 32'(attr));
    f.hold_after_beats = -1;
    g = frames.vxlan(8'h55, 120, 0);
    send(g);
    wait_idle(100000);
    if (model.pn[8'h55] != pn_before + 1)
      fail("bench error: PN model after the discarded frame");
    check_pn(8'h55);
    check_counters();

    // a minimum VXLAN frame and a second frame on the same SA straight after
    f = frames.shaped(8'h56, 0, 0, 5, 2, 0);
    send(f);
    g = frames.vxlan(8'h56, 90, 0);
    send(g);
    f = frames.shaped(8'h56, 0, 0, 5, 2, 0);
    send(f);
    g = frames.shaped(8'h56, 0, 0, 5, 2, 0);
    send(g);

    // a source that pauses after the first beat
    f = frames.vxlan(8'h55, 180, 0);
    f.pause_after_beats = 1;
    f.pause_cycles      = 30;
    send(f);

    // IPv4 with IHL 15 behind a VLAN tag
    f = frames.shaped(8'h56, 0, 1, 15, 77, 0);
    send(f);
    f = frames.shaped(8'h55, 0, 1, 15, 200, 0);
    send(f);
    wait_idle(100000);
    check_counters();
    check_pn(8'h55);
    check_pn(8'h56);

    attribute_table_check();
  endtask

  // Every ATTR row is written with its own value and read back, and a core
  // reset must then clear every row.
  task automatic attribute_table_check();
    for (int s = 0; s < 256; s++)
      post_register(1'b1, ADDR_ATTR + 16'(s), 32'(6'(s * 37 + 11) | 6'h01), 1'b0, 1'b1);
    wait_registers();
    for (int s = 0; s < 256; s++)
      post_register(1'b0, ADDR_ATTR + 16'(s), 32'h0, 1'b1, 1'b1);
    wait_registers();

    core_reset_pulse();
    for (int s = 0; s < 256; s++)
      post_register(1'b0, ADDR_ATTR + 16'(s), 32'h0, 1'b1, 1'b1, 1'b1);
    wait_registers();
    foreach (active_sas[i])
      resync_pn(active_sas[i]);
  endtask

  // --------------------------------------------------------------------------
  // Register accesses that meet frames
  // --------------------------------------------------------------------------

  task automatic run_collisions();
    bit [7:0]    s;
    bit [7:0]    idle_sa;
    bit [7:0]    spare;
    bit [7:0]    unused;
    bit [7:0]    neighbour;
    bit [7:0]    invalid_sa;
    bit [7:0]    pool[$];
    longint      span;
    frame_record f;

    s          = 8'h3C;
    idle_sa    = 8'hA5;
    spare      = 8'h5B;
    unused     = 8'hD2;
    invalid_sa = 8'h96;
    setup_sa(s, make_attr(0, 0, 0, 2'd1, 1));
    setup_sa(idle_sa, make_attr(1, 0, 0, 2'd2, 1));
    setup_sa(spare, make_attr(1, 1, 0, 2'd3, 0));
    setup_sa(invalid_sa, make_attr(0, 1, 1, 2'd2, 0));
    transfer_span(span);
    $display("collisions: a register transfer spans %0d core cycles", span);
    reg_hold_longest = 3;

    // VALID changes on an SA one bit away from the frame's SA, in every
    // cycle around the frame's first beat
    for (int b = 7; b >= 0; b--) begin
      neighbour = s ^ 8'(1 << b);
      for (int offset = 0; offset <= span; offset++)
        fork
          write_register(ADDR_ATTR + 16'(neighbour), 32'(model.attr[neighbour] ^ 6'h01));
          frame_at_offset(s, offset);
        join
    end
    wait_idle(100000);
    check_counters();
    check_pn(s);

    // Attribute writes to the frame's own SA while it is invalid, in every
    // cycle around the frame. VALID stays 0, so every frame is discarded.
    for (int offset = 0; offset <= span; offset++)
      fork
        write_register(ADDR_ATTR + 16'(invalid_sa),
                       32'(model.attr[invalid_sa] ^ {5'(offset % 31 + 1), 1'b0}));
        frame_at_offset(invalid_sa, offset, 1'b1);
      join
    wait_idle(100000);
    check_counters();
    check_pn(invalid_sa);
    check_register(ADDR_ATTR + 16'(invalid_sa));

    // Table reads and writes of other SAs, each in every cycle around a
    // frame's lookup and commit. A PN or SCI row is read back after each
    // write, and the key and subkey rows go to an SA that is never used.
    for (int k = 0; k < 16; k++)
      write_register(ADDR_STAGE + 16'(k), 32'(random_next()));
    for (int kind = 0; kind < 7; kind++)
      for (int offset = 0; offset <= span; offset++) begin
        if (kind == 2 || kind == 3) begin
          write_register(ADDR_STAGE, 32'(random_next()));
          write_register(ADDR_STAGE + 1, 32'(random_next()));
        end
        fork
          table_access(kind, idle_sa, spare, unused, offset);
          frame_at_offset(s, offset);
        join
        if (kind == 2)
          check_pn(spare);
        if (kind == 3) begin
          check_register(ADDR_SCI + 16'(2 * spare));
          check_register(ADDR_SCI + 16'(2 * spare + 1));
        end
      end
    wait_idle(100000);
    check_pn(s);
    check_pn(idle_sa);
    enable_sa(spare, make_attr(1, 1, 0, 2'd3, 1));
    for (int i = 0; i < 4; i++) begin
      f = frames.vxlan(spare, random_range(64, 200), 0);
      send(f);
    end
    wait_idle(100000);
    check_pn(spare);

    // Requests withdrawn by the master before reg_ack, with traffic. The PN,
    // SCI and salt rows of an unused SA are written first, so that a
    // withdrawn command that still takes effect writes the same values.
    write_register(ADDR_COMMAND, {21'h0, TABLE_PN, unused});
    write_register(ADDR_COMMAND, {21'h0, TABLE_SCI, unused});
    write_register(ADDR_COMMAND, {21'h0, TABLE_SALT, unused});
    pool = '{s};
    traffic_mix = 20;
    traffic_on  = 1'b1;
    fork
      background_traffic(pool);
      begin
        for (int i = 0; i < 48; i++)
          withdrawn_access(i, idle_sa, unused);
        traffic_on = 1'b0;
      end
    join
    wait_idle(100000);
    check_stage();
    check_pn(unused);
    check_register(ADDR_SCI + 16'(2 * unused));
    check_register(ADDR_SCI + 16'(2 * unused + 1));
    check_register(ADDR_STATUS);
    check_counters();
    check_pn(s);
    check_pn(idle_sa);
    reg_hold_longest = 0;
  endtask

  // a frame offered the given number of cycles after reg_req rises
  task automatic frame_at_offset(bit [7:0] sa, int offset, bit fixed_shape = 1'b0);
    frame_record f;
    while (!reg_req)
      @(posedge clk);
    repeat (offset)
      @(posedge clk);

    // The header options move the decision by several cycles. A sweep that
    // must reach every write-to-decision gap uses IPv4 without VLAN or options.
    if (fixed_shape)
      f = frames.shaped(sa, 1'b0, 1'b0, 5, random_range(2, 48), 0);
    else
      f = frames.vxlan(sa, random_range(64, 110), 0);
    send(f);
    while (f.accept_cycle.size() < f.beats())
      @(posedge clk);
  endtask

  task automatic table_access(int kind, bit [7:0] reader, bit [7:0] writer, bit [7:0] unused, int word);
    case (kind)
      0:       check_register(ADDR_PN + 16'(2 * reader + word % 2));
      1:       check_register(ADDR_SCI + 16'(2 * reader + word % 2));
      2:       write_register(ADDR_COMMAND, {21'h0, TABLE_PN, writer});
      3:       write_register(ADDR_COMMAND, {21'h0, TABLE_SCI, writer});
      4:       write_register(ADDR_COMMAND, {21'h0, TABLE_SALT, writer});
      5:       write_register(ADDR_COMMAND, {21'h0, TABLE_KEY, unused});
      default: write_register(ADDR_COMMAND, {21'h0, TABLE_HPOW, unused});
    endcase
  endtask

  // A withdrawn request must get no reg_ack, and the next one its own.
  task automatic withdrawn_access(int index, bit [7:0] reader, bit [7:0] writer);
    int after;
    int k;
    after = 1 + (index / 4) % 8;
    k     = 4 + index % 12;
    case (index % 4)
      0: post_register(1'b0, ADDR_PN + 16'(2 * reader), 32'h0, 1'b1, 1'b0, 1'b0, after);
      1: post_register(1'b1, ADDR_STAGE + 16'(k), 32'(random_next()), 1'b0, 1'b0, 1'b0, after);
      2: post_register(1'b1, ADDR_COMMAND, {21'h0, TABLE_SCI, writer}, 1'b0, 1'b0, 1'b0, after);
      default: post_register(1'b1, ADDR_COMMAND, {21'h0, TABLE_SALT, writer}, 1'b0, 1'b0, 1'b0, after);
    endcase
    wait_registers();
    if (index % 4 == 1)
      check_stage_word(k);
    else
      check_register(ADDR_ID);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    bit [7:0]    pool[$];
    bit [5:0]    attrs[256];
    frame_record f;
    longint      span;
    bit [31:0]   expected;

    pool = '{8'h0A, 8'h0B, 8'hE1};
    attrs[8'h0A] = make_attr(0, 0, 0, 2'd1, 1);
    attrs[8'h0B] = make_attr(1, 0, 0, 2'd2, 1);
    attrs[8'hE1] = make_attr(1, 1, 1, 2'd0, 1);
    foreach (pool[i])
      setup_sa(pool[i], attrs[pool[i]]);
    source_gap_percent    = 5;
    source_gap_longest    = 4;
    sink_random           = 1'b1;
    sink_single_percent   = 5;
    sink_icv_percent      = 10;
    sink_boundary_percent = 10;

    // resets in mid-traffic
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        f = frames.vxlan(pick(pool), random_range(64, 500), 0);
        send(f);
      end
      wait_cycles(random_range(150, 900));

      // A frame and a register access are queued during the reset, so both
      // are offered in the first cycle after it.
      send_queue = {};
      fork
        core_reset_pulse();
        begin
          while (rst_n)
            @(posedge clk);
          f = frames.other(pick(pool), frames.bypass_variant(), random_range(30, 200));
          send(f);
          f = frames.vxlan(pick(pool), random_range(64, 200), 0);
          send(f);
          check_register_after_reset(ADDR_ATTR + 16'(pool[round % 3]));
        end
      join
      wait_idle(100000);
      check_counters();
      check_stage();
      recover_sas(attrs);

      for (int i = 0; i < 6; i++) begin
        f = frames.vxlan(pick(pool), random_range(64, 300), 0);
        send(f);
      end
      wait_idle(100000);
      check_counters();
    end

    // a core reset in each cycle of a register write and of a read
    sink_random = 1'b0;
    source_gap_percent = 0;
    transfer_span(span);
    $display("core_reset: a register transfer spans %0d core cycles", span);
    // The staging register is not cleared by the reset, so every write
    // must be found with its own data, whether it was carried out before
    // the reset or again after it.
    for (int offset = 0; offset <= span + 2; offset++) begin
      fork
        try_register(1'b1, ADDR_STAGE + 16'(offset % 16), 32'(random_next()));
        reset_at_offset(offset);
      join
      if (!reg_result_done)
        fail("register write abandoned without a management reset");
      check_stage_word(offset % 16);
    end

    for (int offset = 0; offset <= span + 2; offset++) begin
      expected = (offset % 2) ? ID_VALUE : model.read_register(ADDR_PN + 16'h1C2);
      fork
        try_register(1'b0, (offset % 2) ? ADDR_ID : ADDR_PN + 16'h1C2, 32'h0);
        reset_at_offset(offset);
      join
      if (!reg_result_done || reg_result != expected)
        fail($sformatf("read with a core reset %0d cycles into the transfer returned %h, expected %h",
                       offset, reg_result, expected));
    end

    wait_cycles(30);
    recover_sas(attrs);
    for (int i = 0; i < 10; i++) begin
      f = frames.vxlan(pick(pool), random_range(64, 400), 0);
      send(f);
    end
    wait_idle(100000);
    check_counters();
    foreach (pool[i])
      check_pn(pool[i]);
  endtask

  // length of one register transfer
  task automatic transfer_span(output longint span);
    bit [31:0] value;
    longint    start;
    fork
      read_register(ADDR_ID, value);
      begin
        while (!reg_req)
          @(posedge clk);
        start = cycle;
        while (reg_req || !reg_ack)
          @(posedge clk);
        while (reg_ack)
          @(posedge clk);
        span = cycle - start;
      end
    join
  endtask

  task automatic reset_at_offset(int offset);
    while (!reg_req)
      @(posedge clk);
    repeat (offset)
      @(posedge clk);
    core_reset_pulse();
  endtask

  // --------------------------------------------------------------------------
  // Management reset
  // --------------------------------------------------------------------------

  task automatic run_mgmt_reset();
    bit [7:0]    pool[$];
    bit [31:0]   value;
    bit [31:0]   fresh;
    bit          done;
    int          k;
    bit [15:0]   address;
    bit [31:0]   expected;

    pool = '{8'h44, 8'h45};
    setup_sa(8'h44, make_attr(0, 0, 0, 2'd0, 1));
    setup_sa(8'h45, make_attr(1, 0, 0, 2'd3, 1));
    setup_sa(8'h46, make_attr(0, 0, 0, 2'd0, 0));
    for (int i = 0; i < 16; i++)
      write_register(ADDR_STAGE + 16'(i), 32'(random_next()));

    source_gap_percent    = 5;
    source_gap_longest    = 4;
    sink_random           = 1'b1;
    sink_single_percent   = 5;
    sink_icv_percent      = 10;
    sink_boundary_percent = 10;
    traffic_mix           = 15;
    traffic_on            = 1'b1;

    fork
      background_traffic(pool);
      begin
        // writes: each mgmt cycle of the transfer, at a random phase
        for (int offset = 0; offset < 10; offset++) begin
          k     = random_range(0, 15);
          fresh = 32'(random_next());
          fork
            try_register(1'b1, ADDR_STAGE + 16'(k), fresh);
            mgmt_reset_at_offset(offset);
            begin
              wait_for_mgmt_reset();
              check_stage_word(k);
            end
          join
          fresh = 32'(random_next());
          write_register(ADDR_STAGE + 16'(k), fresh);
          check_register(ADDR_STAGE + 16'(k));
        end

        // reads
        for (int offset = 0; offset < 10; offset++) begin
          address  = (offset % 2) ? ADDR_ID : ADDR_SCI + 16'h08C;
          expected = model.read_register(address);
          fork
            begin
              try_register(1'b0, address, 32'h0);
              done  = reg_result_done;
              value = reg_result;
            end
            mgmt_reset_at_offset(offset);
            begin
              wait_for_mgmt_reset();
              check_register(address);
            end
          join
          if (done && value != expected)
            fail($sformatf("read of %h cut by a management reset returned %h, expected %h", address,
                           value, expected));
          check_register(ADDR_PN + 16'h08D);
        end
        traffic_on = 1'b0;
      end
    join

    wait_idle(100000);
    check_counters();
    check_pn(8'h44);
    check_pn(8'h45);
  endtask

  // wait inside a management reset
  task automatic wait_for_mgmt_reset();
    while (mgmt_rst_n || reg_pending > 0)
      @(posedge clk);
  endtask

  task automatic mgmt_reset_at_offset(int offset);
    @(posedge mgmt_clk);
    while (!reg_req)
      @(posedge mgmt_clk);
    repeat (offset)
      @(posedge mgmt_clk);
    mgmt_reset_pulse();
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  task automatic run_both_reset();
    bit [7:0]    pool[$];
    bit [5:0]    attrs[256];
    frame_record f;
    int          delay_ps;

    // Both resets with scan_mode high, which takes the pins past their
    // synchronizers, then low again before the resets end.
    scan_mode  = 1'b1;
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (MGMT_RESET_CYCLES)
      @(posedge mgmt_clk);
    scan_mode = 1'b0;
    repeat (MGMT_RESET_CYCLES)
      @(posedge mgmt_clk);
    #1.7 mgmt_rst_n = 1'b1;
    #0.3 rst_n = 1'b1;
    wait_cycles(40);

    pool = '{8'h60, 8'h61, 8'hB0};
    attrs[8'h60] = make_attr(0, 0, 0, 2'd2, 1);
    attrs[8'h61] = make_attr(1, 0, 1, 2'd1, 1);
    attrs[8'hB0] = make_attr(1, 1, 0, 2'd3, 1);
    foreach (pool[i])
      setup_sa(pool[i], attrs[pool[i]]);

    for (int round = 0; round < 5; round++) begin
      // random traffic and register activity
      source_gap_percent    = 10;
      source_gap_longest    = 7;
      sink_random           = 1'b1;
      sink_single_percent   = 10;
      sink_long_permille    = 5;
      sink_icv_percent      = 20;
      sink_boundary_percent = 20;
      for (int i = 0; i < 10; i++) begin
        f = frames.vxlan(pick(pool), random_range(64, 600), 0);
        send(f);
      end

      fork
        begin
          repeat (random_range(3, 12)) begin
            try_register(random_chance(50), ADDR_STAGE + 16'(random_range(0, 15)),
                         32'(random_next()));
            if (!mgmt_rst_n || !reg_result_done)
              break;
          end
        end
        begin
          wait_cycles(random_range(100, 1200));
          // Round 0 asserts both together, the others overlap them at random.
          delay_ps = (round == 0) ? 0 : random_range(-30000, 12000);
          overlapping_resets(delay_ps < 0 ? -delay_ps : 0, delay_ps > 0 ? delay_ps : 0);
        end
        begin
          while (rst_n || mgmt_rst_n)
            @(posedge clk);
          check_register_after_reset(ADDR_ID);
        end
      join
      send_queue = {};

      // normal operation afterwards
      source_gap_percent = 0;
      sink_random        = 1'b0;
      sink_stall         = 0;
      wait_idle(100000);
      check_counters();
      check_stage();
      recover_sas(attrs);
      for (int k = 0; k < 16; k++) begin
        write_register(ADDR_STAGE + 16'(k), 32'(random_next()));
        check_register(ADDR_STAGE + 16'(k));
      end
      for (int i = 0; i < 6; i++) begin
        f = frames.vxlan(pick(pool), random_range(64, 400), 0);
        send(f);
      end
      f = frames.other(pick(pool), random_range(0, 10), 100);
      send(f);
      wait_idle(100000);
      check_counters();
      foreach (pool[i])
        check_pn(pool[i]);
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin : sequence_of_run
    int     seed;
    string  known_answer;
    longint limit_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    random_seed(seed);
    model  = new;
    frames = new;
    deferred_failure = "";

    known_answer = known_answer_check();
    if (known_answer != "")
      fail({"reference model fails GCM test case 16: ", known_answer});

    limit_ns = (test_name == "frame_path") ? 800_000 : 300_000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
      end
    join_none

    initial_reset();
    case (test_name)
      "workload":        run_workload();
      "flow":            run_flow();
      "lengths":         run_lengths();
      "latency":         run_latency();
      "mismatch":        run_mismatch();
      "mixed":           run_mixed();
      "vectors":         run_vectors();
      "registers":       run_registers();
      "collisions":      run_collisions();
      "core_reset":      run_core_reset();
      "mgmt_reset":      run_mgmt_reset();
      "both_reset":      run_both_reset();
      "valid_change":    run_valid_change();
      "short_stream":    run_short_stream();
      "short_end":       run_short_end();
      "mismatch_row":    run_mismatch_row();
      "mismatch_follow": run_mismatch_follow();
      "short_row":       run_short_row();
      "halt_row":        run_halt_row();
      "halt_unqueued":   run_halt_unqueued();
      "short_stop": begin
        run_short_stop();
        close_listed_run();
      end
      "short_pressure": begin
        run_short_pressure();
        close_listed_run();
      end
      "attributes":      run_attributes();
      "frame_path":      run_frame_path();
      default:           fail({"unknown test ", test_name});
    endcase

    wait_idle(100000);
    wait_cycles(200);
    $display("input stall check: %0d cycles with the check armed, %0d stall cycles", armed_cycles,
             armed_stalls);
    if (deferred_failure != "")
      fail(deferred_failure);
    $display("%s: %0d frames checked, %0d cycles", test_name, frames_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
