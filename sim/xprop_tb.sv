// ============================================================================
// xprop_tb.sv
// Four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS     = 0.853333;
  localparam real MGMT_PERIOD_NS    = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  MGMT_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 300;
  localparam int  ACCESS_TIMEOUT    = 400;
  localparam int  REPORT_LIMIT      = 20;

  localparam logic [15:0] ADDR_ENCRYPTED = 16'h0002;
  localparam logic [15:0] ADDR_BYPASSED  = 16'h0003;
  localparam logic [15:0] ADDR_DISCARDED = 16'h0004;
  localparam logic [15:0] ADDR_STAGE     = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0020;
  localparam logic [15:0] ADDR_ATTR      = 16'h0100;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================
  // Every input starts unknown, and data inputs go back to unknown whenever
  // their valid or request is low.
  logic        clk        = 1'b0;
  logic        mgmt_clk   = 1'b0;
  logic        rst_n      = 1'bx;
  logic        mgmt_rst_n = 1'bx;

  logic [31:0] s_axis_tdata  = 'x;
  logic [3:0]  s_axis_tkeep  = 'x;
  logic        s_axis_tlast  = 1'bx;
  logic [7:0]  s_axis_tuser  = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tready;

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'bx;

  logic        reg_req   = 1'bx;
  logic        reg_write = 1'bx;
  logic [15:0] reg_addr  = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = 'x;
  logic [15:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // off the core clock's grid
  initial begin
    #0.3;
    forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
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
  // Unknown-value checks
  // ==========================================================================
  bit core_checks;
  bit mgmt_checks;
  int core_samples;
  int mgmt_samples;
  int unknowns;

  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      $display("XPROP %s is %b at %0t", name, value, $realtime);
      unknowns++;
      if (unknowns == REPORT_LIMIT) begin
        $display("XPROP FAIL %0d unknown control values after reset", unknowns);
        $finish;
      end
    end
  endtask

  // Fields are judged only in cycles in which their valid is high.
  task automatic expect_known_when(input string name, input logic valid, input logic [7:0] value);
    if (valid === 1'b1)
      expect_known(name, value);
  endtask

  // An INFO message carries only its tag and the block count, so its lane,
  // last, power, bytes and seq fields are not judged.
  task automatic check_blocks(input string name, input logic valid, input logic [2:0] kind,
                              input logic tag, input logic [1:0] lane, input logic last,
                              input logic [1:0] power, input logic [3:0] bytes, input logic [3:0] seq);
    expect_known({name, "_valid"}, valid);
    expect_known_when({name, "_kind"}, valid, kind);
    expect_known_when({name, "_tag"}, valid, tag);
    if (valid === 1'b1 && kind !== 3'd0) begin
      expect_known({name, "_lane"}, lane);
      expect_known({name, "_last"}, last);
      expect_known({name, "_power"}, power);
      expect_known({name, "_bytes"}, bytes);
      expect_known({name, "_seq"}, seq);
    end
  endtask

  `define CHECK_BROADCAST(path, bus)                                              \
    expect_known(`"path.bus``_valid`", dut.path.bus``_valid);                    \
    expect_known_when(`"path.bus``_tag`", dut.path.bus``_valid, dut.path.bus``_tag);

  `define CHECK_BLOCKS(path, bus)                                                 \
    check_blocks(`"path.bus`", dut.path.bus``_valid, dut.path.bus``_kind,         \
                 dut.path.bus``_tag, dut.path.bus``_lane, dut.path.bus``_last,    \
                 dut.path.bus``_power, dut.path.bus``_bytes, dut.path.bus``_seq);

  `define CHECK_LANE(path)                                                        \
    `CHECK_BROADCAST(path, bc_out)                                                \
    `CHECK_BLOCKS(path, blk_out)                                                  \
    expect_known(`"path.ct_out_valid`", dut.path.ct_out_valid);                  \
    expect_known_when(`"path.ct_out_kind`", dut.path.ct_out_valid, dut.path.ct_out_kind); \
    expect_known_when(`"path.ct_out_seq`", dut.path.ct_out_valid, dut.path.ct_out_seq);   \
    expect_known(`"path.ct_out_ks_valid`", dut.path.ct_out_ks_valid);            \
    expect_known(`"path.ct_out_ks_tag`", dut.path.ct_out_ks_tag);                \
    expect_known(`"path.ph_out_valid`", dut.path.ph_out_valid);                  \
    expect_known_when(`"path.ph_out_lane`", dut.path.ph_out_valid, dut.path.ph_out_lane); \
    expect_known_when(`"path.ph_out_tag`", dut.path.ph_out_valid, dut.path.ph_out_tag);

  task automatic check_core();
    // top ports
    expect_known("s_axis_tready", s_axis_tready);
    expect_known("m_axis_tvalid", m_axis_tvalid);
    expect_known_when("m_axis_tlast", m_axis_tvalid, m_axis_tlast);
    expect_known_when("m_axis_tuser", m_axis_tvalid, m_axis_tuser);
    expect_known_when("m_axis_tkeep", m_axis_tvalid, m_axis_tkeep);

    // frame partition
    expect_known("u_frame.s_axis_tready", dut.u_frame.s_axis_tready);
    expect_known("u_frame.m_axis_tvalid", dut.u_frame.m_axis_tvalid);
    expect_known("u_frame.ctx_valid", dut.u_frame.ctx_valid);
    expect_known_when("u_frame.ctx_tag", dut.u_frame.ctx_valid, dut.u_frame.ctx_tag);
    expect_known_when("u_frame.ctx_sa", dut.u_frame.ctx_valid, dut.u_frame.ctx_sa);
    expect_known("u_frame.cfg_ack", dut.u_frame.cfg_ack);
    expect_known_when("u_frame.cfg_sa_valid", dut.u_frame.cfg_ack, dut.u_frame.cfg_sa_valid);
    `CHECK_BROADCAST(u_frame, bc_west)
    `CHECK_BROADCAST(u_frame, bc_east)
    `CHECK_BLOCKS(u_frame, blk_west)
    `CHECK_BLOCKS(u_frame, blk_east)

    // lanes
    `CHECK_LANE(u_lane0)
    `CHECK_LANE(u_lane1)
    `CHECK_LANE(u_lane2)
    `CHECK_LANE(u_lane3)
    core_samples++;
  endtask

  always @(negedge clk)
    if (core_checks)
      check_core();

  always @(negedge mgmt_clk)
    if (mgmt_checks) begin
      expect_known("reg_ack", reg_ack);
      mgmt_samples++;
    end

  // ==========================================================================
  // Register port
  // ==========================================================================
  // An access gives up when the management side is reset under it, as the
  // master would.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge mgmt_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 32'bx;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && mgmt_rst_n === 1'b1 && waited < ACCESS_TIMEOUT);
    if (waited >= ACCESS_TIMEOUT) begin
      $display("XPROP FAIL register access to %h not acknowledged", address);
      $finish;
    end
    read_data = reg_rdata;
    reg_req   <= 1'b0;
    reg_write <= 1'bx;
    reg_addr  <= 'x;
    reg_wdata <= 'x;
    while (reg_ack === 1'b1)
      @(posedge mgmt_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic write_row(input logic [7:0] sa, input logic [2:0] table_code,
                           input logic [511:0] row, input int words);
    for (int word = 0; word < words; word++)
      write_register(ADDR_STAGE + 16'(word), row[32 * word +: 32]);
    write_register(ADDR_COMMAND, {21'd0, table_code, sa});
  endtask

  // The values are arbitrary, because only control outputs are judged.
  task automatic program_sa(input logic [7:0] sa, input logic [5:0] attr);
    write_row(sa, 3'd0, {256'd0, {8{24'h5A17C3, sa}}}, 8);
    write_row(sa, 3'd1, {16{24'hC0FFEE, sa}}, 16);
    write_row(sa, 3'd2, {384'd0, {4{24'h0BADA5, sa}}}, 4);
    write_row(sa, 3'd3, 512'd1, 2);
    write_row(sa, 3'd4, {448'd0, 56'h0011_2233_4455_66, sa}, 2);
    write_register(ADDR_ATTR + 16'(sa), {26'd0, attr});
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  logic [7:0] frame [4096];
  int         frame_length;
  bit         input_taken;
  int         frames_out;

  always @(posedge clk) begin
    input_taken <= (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)
      frames_out <= frames_out + 1;
  end

  function automatic void put(input int offset, input int bytes, input logic [127:0] value);
    for (int i = 0; i < bytes; i++)
      frame[offset + i] = value[8 * (bytes - 1 - i) +: 8];
  endfunction

  // outer Ethernet, IPv4 or IPv6, UDP to port 4789, VXLAN, inner frame
  function automatic void build_vxlan(input bit ipv6, input int inner);
    int udp;
    int start;
    put(0, 6, 48'h02_00_00_00_00_01);
    put(6, 6, 48'h02_00_00_00_00_02);
    if (ipv6) begin
      put(12, 2, 16'h86DD);
      put(14, 8, {32'h6000_0000, 16'(inner + 16), 8'd17, 8'd64});
      put(22, 16, 128'h2001_0DB8_0000_0000_0000_0000_0000_0001);
      put(38, 16, 128'h2001_0DB8_0000_0000_0000_0000_0000_0002);
      udp = 54;
    end else begin
      put(12, 2, 16'h0800);
      put(14, 12, {16'h4500, 16'(inner + 36), 32'h0000_0000, 16'h4011, 16'h0000});
      put(26, 8, 64'h0A00_0001_0A00_0002);
      udp = 34;
    end
    put(udp, 8, {16'h1234, 16'd4789, 16'(inner + 16), 16'h0000});
    put(udp + 8, 8, 64'h0800_0000_0000_0100);
    start = udp + 16;
    put(start, 14, {48'h02_AA_00_00_00_01, 48'h02_AA_00_00_00_02, 16'h0800});
    for (int i = start + 14; i < start + inner; i++)
      frame[i] = 8'(i * 7 + 3);
    frame_length = start + inner;
  endfunction

  // IPv4 and TCP, which is passed through
  function automatic void build_plain(input int length);
    put(0, 14, {48'h02_00_00_00_00_01, 48'h02_00_00_00_00_02, 16'h0800});
    put(14, 12, {16'h4500, 16'(length - 14), 32'h0000_0000, 16'h4006, 16'h0000});
    for (int i = 26; i < length; i++)
      frame[i] = 8'(i * 5 + 1);
    frame_length = length;
  endfunction

  // The source drops the rest of a frame when the core is reset under it.
  task automatic send_frame(input logic [7:0] sa);
    int beats;
    int beat;
    beats = (frame_length + 3) / 4;
    beat  = 0;
    @(negedge clk);
    while (beat < beats && rst_n === 1'b1) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = sa;
      s_axis_tlast  = (beat == beats - 1);
      s_axis_tkeep  = 4'b1111;
      if (beat == beats - 1 && frame_length % 4 != 0)
        s_axis_tkeep = 4'b1111 >> (4 - frame_length % 4);
      for (int i = 0; i < 4; i++)
        s_axis_tdata[8 * i +: 8] = (4 * beat + i < frame_length) ? frame[4 * beat + i] : 8'bx;
      @(negedge clk);
      if (input_taken)
        beat++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tkeep  = 'x;
    s_axis_tlast  = 1'bx;
    s_axis_tuser  = 'x;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_pulse();
    @(posedge mgmt_clk);
    #(MGMT_PERIOD_NS / 4.0);
    mgmt_rst_n = 1'b0;
    #(MGMT_RESET_CYCLES * MGMT_PERIOD_NS);
    mgmt_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] encrypted;
  logic [31:0] bypassed;
  logic [31:0] discarded;
  logic [31:0] ignored;
  bit          start_unknown;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // unknown start
    repeat (3)
      @(posedge mgmt_clk);
    start_unknown = $isunknown(s_axis_tready) && $isunknown(m_axis_tvalid) && $isunknown(reg_ack)
                    && $isunknown(dut.u_lane0.blk_out_data) && $isunknown(dut.u_frame.blk_west_data);
    if (!start_unknown) begin
      $display("XPROP FAIL the design does not start unknown, so the check would prove nothing");
      $finish;
    end

    // both resets together, each at its minimum length
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    reg_req       = 1'b0;
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES)
          @(negedge clk);
        rst_n       = 1'b1;
        core_checks = 1'b1;
      end
      begin
        #(0.41 * MGMT_PERIOD_NS);
        mgmt_rst_n = 1'b0;
        #(MGMT_RESET_CYCLES * MGMT_PERIOD_NS);
        mgmt_rst_n  = 1'b1;
        mgmt_checks = 1'b1;
      end
    join
    wait_cycles(IDLE_CYCLES);

    // two SAs, the second with a 16-byte SecTAG
    program_sa(8'h03, 6'b000001);
    program_sa(8'h5A, 6'b001011);

    // encrypted, passed through and discarded frames under back-pressure
    fork
      begin
        build_vxlan(1'b0, 100);
        send_frame(8'h03);
        build_vxlan(1'b1, 64);
        send_frame(8'h5A);
        build_plain(90);
        send_frame(8'h03);
        build_vxlan(1'b0, 80);
        send_frame(8'h44);
        build_plain(3);
        send_frame(8'h03);
        build_vxlan(1'b0, 301);
        send_frame(8'h5A);
      end
      begin
        repeat (400) begin
          @(negedge clk);
          m_axis_tready = ($urandom % 4 != 0);
        end
        m_axis_tready = 1'b1;
      end
    join
    wait_cycles(200);
    access(1'b0, ADDR_ENCRYPTED, 32'bx, encrypted);
    access(1'b0, ADDR_BYPASSED, 32'bx, bypassed);
    access(1'b0, ADDR_DISCARDED, 32'bx, discarded);

    // core reset alone in the middle of a frame, then the SA enabled again
    fork
      begin
        build_vxlan(1'b0, 600);
        send_frame(8'h03);
      end
      begin
        wait_cycles(60);
        core_reset_pulse();
      end
    join
    wait_cycles(100);
    write_register(ADDR_ATTR + 16'h03, 32'h1);
    build_vxlan(1'b0, 120);
    send_frame(8'h03);
    wait_cycles(200);

    // management reset alone in the middle of an access
    fork
      access(1'b0, ADDR_ENCRYPTED, 32'bx, ignored);
      mgmt_reset_pulse();
    join
    wait_cycles(100);

    $display("xprop: %0d frames out, counters encrypted %0d bypassed %0d discarded %0d",
             frames_out, encrypted, bypassed, discarded);
    $display("xprop: %0d core cycles and %0d management cycles sampled, %0d unknown values",
             core_samples, mgmt_samples, unknowns);
    if (encrypted < 3 || bypassed < 2 || discarded < 1)
      $display("XPROP FAIL too few frames went through each path for the check to count");
    else if (unknowns != 0)
      $display("XPROP FAIL %0d unknown control values after reset", unknowns);
    else
      $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    $display("XPROP FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
