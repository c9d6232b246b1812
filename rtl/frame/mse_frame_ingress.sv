// ============================================================================
// mse_frame_ingress.sv
// Frame input, outer header parser and input flow control
// ============================================================================
module mse_frame_ingress import mse_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  // frame input
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        accept_pulse,

  // lookup and commit
  output logic        request_valid,
  output logic [7:0]  request_sa,
  output logic        class_valid,
  output logic        class_vxlan,
  output logic        class_malformed,
  output logic        class_frame,
  output logic [15:0] class_length,
  output logic [15:0] class_blocks,
  output logic        class_ended,
  output logic        class_bare,
  input  logic        lookup_clear,
  input  logic        arm_valid,
  input  logic        arm_frame,
  input  logic        arm_sc,

  // annotated beats to the inserter
  output logic        beat_valid,
  input  logic        beat_pop,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_keep,
  output logic        beat_last,
  output logic [2:0]  beat_field,
  output logic        beat_vxlan,
  output logic        beat_after,
  output logic        beat_at_tag,
  output logic [1:0]  beat_phase,
  output logic [3:0]  beat_secure,
  output logic [3:0]  beat_zero,
  output logic        beat_end,
  output logic        beat_short,
  output logic        beat_icv,
  output logic        beat_error
);

  // header field codes carried to the output rewrite
  localparam logic [2:0] FIELD_NONE     = 3'd0;
  localparam logic [2:0] FIELD_IP4_LEN  = 3'd1;
  localparam logic [2:0] FIELD_IP4_SUM  = 3'd2;
  localparam logic [2:0] FIELD_IP6_LEN  = 3'd3;
  localparam logic [2:0] FIELD_UDP_LEN  = 3'd4;
  localparam logic [2:0] FIELD_UDP_SUM  = 3'd5;

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS  = 57;

  // --------------------------------------------------------------------------
  // Port side
  // --------------------------------------------------------------------------
  // The beat's valid, last and keep bits arrive late in the cycle. They
  // pass one gate into the input register, the accept flag and the taken
  // beat's ready term (mse_frame_take), and up to three into the port's
  // ready register (mse_frame_ready). Every other decision on the beat is
  // made a cycle later, from the input register.
  logic        in_valid;
  logic [3:0]  in_keep;
  logic        in_last;
  logic        take_ready;
  logic [15:0] port_index;
  logic        port_frame;
  logic        port_restart;
  logic        armed;
  logic        armed_sc;
  logic        arm_match;
  logic        frame_hold;
  logic        hold_due;
  logic [3:0]  stall_count;
  logic [2:0]  queue_count;
  logic [2:0]  beats_in_flight;
  logic [15:0] tag_index;
  logic [15:0] end_index;
  logic [1:0]  end_position;
  logic [3:0]  end_keep;
  logic        may_commit;

  assign accept_pulse = in_valid;
  assign port_restart = in_valid & in_last;
  assign arm_match    = arm_valid & (arm_frame == port_frame);

  // beat count, frame bit, armed flags and lookup hold
  // These take the accepted beat one cycle late, from in_valid and
  // port_restart, so that the port drives flops rather than their logic.
  logic [15:0] port_base;
  logic        frame_base;
  logic        armed_base;
  logic        sc_before;
  logic        sc_loaded;
  logic        hold_kept;
  logic        hold_armed;

  always_comb begin
    if (port_restart) begin
      port_index = 16'd0;
    end else if (in_valid && port_base != 16'hFFFF) begin
      port_index = port_base + 16'd1;
    end else begin
      port_index = port_base;
    end
  end

  assign port_frame = frame_base ^ port_restart;
  assign armed      = armed_base & !port_restart;
  assign armed_sc   = port_restart ? sc_before : sc_loaded;
  assign frame_hold = hold_kept | (port_restart & hold_armed);

  // A frame that may still commit must have its lookup settled before the
  // next frame's first beat is taken, because the lookup holds one frame.
  assign hold_due = (port_index >= 16'd10) & may_commit & !lookup_clear;

  // inserted beats, known in advance once the frame is committed
  // The insertion points are compared one cycle ahead, for the beat count
  // with and without an accepted beat, and in_valid selects between them.
  // The frame is armed only after its classification has set tag_index
  // and end_index, so their present values serve.
  logic        armed_soon;
  logic [15:0] index_taken;
  logic        tag_due_taken;
  logic        tag_due_idle;
  logic        icv_due_taken;
  logic        icv_due_idle;
  logic        tag_if_taken;
  logic        tag_if_idle;
  logic        icv_if_taken;
  logic        icv_if_idle;
  logic        tag_due;
  logic        icv_due;

  assign armed_soon    = armed | arm_match;
  assign index_taken   = (port_index != 16'hFFFF) ? port_index + 16'd1 : port_index;
  assign tag_due_taken = armed_soon & (index_taken == tag_index);
  assign tag_due_idle  = armed_soon & (port_index == tag_index);
  assign icv_due_taken = armed_soon & (index_taken == end_index);
  assign icv_due_idle  = armed_soon & (port_index == end_index);

  assign tag_due = in_valid ? (tag_if_taken & !in_last) : tag_if_idle;
  assign icv_due = in_valid ? (icv_if_taken & !in_last) : icv_if_idle;

  // stalls loaded by the beat taken in the last cycle
  logic       tag_before;
  logic       icv_before;
  logic [3:0] keep_before;
  logic       tag_hit;
  logic       icv_hit;
  logic       stall_loaded;
  logic [3:0] stall_value;
  logic [3:0] stall_rest;
  logic [3:0] stall_down;
  logic       stall_ending;

  assign tag_hit      = in_valid & tag_before & in_keep[2];
  assign icv_hit      = in_valid & icv_before & in_last & (in_keep == keep_before);
  assign stall_loaded = tag_hit | icv_hit;
  assign stall_value  = !tag_hit ? 4'd4 :
                        icv_hit  ? (sc_before ? 4'd8 : 4'd6) :
                                   (sc_before ? 4'd4 : 4'd2);
  assign stall_count  = stall_loaded ? stall_value : stall_rest;
  assign stall_down   = (stall_count != 4'd0) ? stall_count - 4'd1 : 4'd0;
  assign stall_ending = (stall_count <= 4'd1);

  // room for the beat in the input register and the next one
  logic room_taken;
  logic room_idle;

  assign beats_in_flight = queue_count + {2'b00, in_valid};
  assign room_taken      = (beats_in_flight < 3'd3);
  assign room_idle       = (beats_in_flight < 3'd4);

  // ready decision, split by whether a beat is taken
  logic ready_idle;
  logic ready_plain;
  logic ready_last;
  logic ready_if_taken;
  logic ready_if_idle;

  assign ready_idle  = stall_ending & room_idle & !(frame_hold & !lookup_clear);
  assign ready_plain = stall_ending & room_taken & (!frame_hold | lookup_clear);
  assign ready_last  = ready_plain & (frame_hold | !hold_due);

  assign take_ready = in_valid ? (ready_if_taken & !icv_hit) : ready_if_idle;

  // beat-side gates
  logic accept_next;
  logic ready_taken_next;
  logic ready_port_next;

  mse_frame_take u_take (
    .tvalid      (s_axis_tvalid),
    .tlast       (s_axis_tlast),
    .tag_keep    (s_axis_tkeep[2]),
    .take_go     (rst_n & take_ready),
    .tag_due     (tag_due),
    .plain_stop  (!(rst_n & ready_plain)),
    .last_stop   (!(rst_n & ready_last)),
    .accept_next (accept_next),
    .ready_next  (ready_taken_next)
  );

  mse_frame_ready u_ready (
    .tvalid     (s_axis_tvalid),
    .tlast      (s_axis_tlast),
    .tkeep      (s_axis_tkeep),
    .end_keep   (end_keep),
    .idle_stop  (!(rst_n & ready_idle)),
    .take_tag   (take_ready & tag_due),
    .take_icv   (take_ready & icv_due),
    .plain_stop (take_ready & !(rst_n & ready_plain)),
    .last_stop  (take_ready & !(rst_n & ready_last)),
    .ready_next (ready_port_next)
  );

  // The port's copy of the ready register stands apart from take_ready,
  // which is rebuilt from the input register in the next cycle.
  mse_frame_copy #(.ENABLE(1'b0), .WIDTH(1)) u_ready_port (
    .clk  (clk),
    .load (1'b1),
    .d    (ready_port_next),
    .q    (s_axis_tready)
  );

  // The reset enters the terms of these two flops ahead of their gates, so
  // they take none of their own.
  always_ff @(posedge clk) begin
    in_valid       <= accept_next;
    ready_if_taken <= ready_taken_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_base     <= 16'd0;
      frame_base    <= 1'b0;
      armed_base    <= 1'b0;
      sc_before     <= 1'b0;
      sc_loaded     <= 1'b0;
      hold_kept     <= 1'b0;
      hold_armed    <= 1'b0;
      tag_if_taken  <= 1'b0;
      tag_if_idle   <= 1'b0;
      icv_if_taken  <= 1'b0;
      icv_if_idle   <= 1'b0;
      ready_if_idle <= 1'b0;
      stall_rest    <= 4'd0;
    end else begin
      port_base     <= port_index;
      frame_base    <= port_frame;
      armed_base    <= armed | arm_match;
      sc_before     <= armed_sc;
      sc_loaded     <= arm_match ? arm_sc : armed_sc;
      hold_kept     <= frame_hold & !lookup_clear;
      hold_armed    <= !frame_hold & hold_due;
      tag_if_taken  <= tag_due_taken;
      tag_if_idle   <= tag_due_idle;
      icv_if_taken  <= icv_due_taken;
      icv_if_idle   <= icv_due_idle;
      ready_if_idle <= ready_idle;
      stall_rest    <= stall_down;
    end
  end

  // read only with in_valid
  always_ff @(posedge clk) begin
    tag_before  <= tag_due;
    icv_before  <= icv_due;
    keep_before <= end_keep;
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [31:0] in_data;
  logic [7:0]  in_user;
  logic [15:0] in_index;
  logic        in_frame;

  // Loaded whenever the port is ready and read only with in_valid, so the
  // enables do not wait for s_axis_tvalid.
  always_ff @(posedge clk) begin
    if (take_ready) begin
      in_data  <= s_axis_tdata;
      in_keep  <= s_axis_tkeep;
      in_last  <= s_axis_tlast;
      in_user  <= s_axis_tuser;
      in_index <= port_index;
      in_frame <= port_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [15:0] low_half;
  logic [15:0] high_half;
  logic        in_first;

  assign byte0     = in_data[7:0];
  assign byte1     = in_data[15:8];
  assign byte2     = in_data[23:16];
  assign byte3     = in_data[31:24];
  assign low_half  = {byte0, byte1};
  assign high_half = {byte2, byte3};
  assign in_first  = (in_index == 16'd0);

  // frame state, registered
  logic        state_open;
  logic        state_vlan;
  logic        state_ip4;
  logic        state_ip6;
  logic [4:0]  state_ip_beat;
  logic [4:0]  state_udp_beat;
  logic [15:0] state_udp_length;
  logic        state_vxlan;
  logic        state_malformed;

  // state before this beat
  logic        now_open;
  logic        now_vlan;
  logic        now_ip4;
  logic        now_ip6;
  logic [4:0]  now_ip_beat;
  logic [4:0]  now_udp_beat;
  logic        now_vxlan;

  assign now_open     = in_first | state_open;
  assign now_vlan     = !in_first & state_vlan;
  assign now_ip4      = !in_first & state_ip4;
  assign now_ip6      = !in_first & state_ip6;
  assign now_ip_beat  = state_ip_beat;
  assign now_udp_beat = state_udp_beat;
  assign now_vxlan    = !in_first & state_vxlan;

  // state after this beat
  logic        next_open;
  logic        next_vlan;
  logic        next_ip4;
  logic        next_ip6;
  logic [4:0]  next_ip_beat;
  logic [4:0]  next_udp_beat;
  logic        found_vxlan;
  logic        found_other;
  logic        found_malformed;
  logic [2:0]  field;
  logic        ethertype_beat;
  logic [3:0]  ihl;

  assign ihl = byte2[3:0];

  always_comb begin
    next_open      = now_open;
    next_vlan      = now_vlan;
    next_ip4       = now_ip4;
    next_ip6       = now_ip6;
    next_ip_beat   = now_ip_beat;
    next_udp_beat  = now_udp_beat;
    found_vxlan    = 1'b0;
    found_other    = 1'b0;
    found_malformed = 1'b0;
    field          = FIELD_NONE;
    ethertype_beat = 1'b0;

    if (now_open) begin
      // outer EtherType, after an optional tag
      if (in_index == 16'd3 && low_half == ETHERTYPE_VLAN) begin
        next_vlan = 1'b1;
      end else if (in_index == 16'd3 || (in_index == 16'd4 && now_vlan)) begin
        ethertype_beat = 1'b1;
      end

      if (ethertype_beat) begin
        next_ip_beat = in_index[4:0];
        if (low_half == ETHERTYPE_IPV4 && byte2[7:4] == 4'd4 && ihl >= 4'd5) begin
          next_ip4      = 1'b1;
          next_udp_beat = in_index[4:0] + {1'b0, ihl};
        end else if (low_half == ETHERTYPE_IPV6 && byte2[7:4] == 4'd6) begin
          next_ip6      = 1'b1;
          next_udp_beat = in_index[4:0] + 5'd10;
        end else begin
          found_other = 1'b1;
        end
      end

      // IPv4 header
      if (now_ip4 && in_index == {11'd0, now_ip_beat} + 16'd1) begin
        field = FIELD_IP4_LEN;
      end
      if (now_ip4 && in_index == {11'd0, now_ip_beat} + 16'd2) begin
        if (byte0[4:0] != 5'd0 || byte1 != 8'd0 || byte3 != PROTOCOL_UDP) begin
          found_other = 1'b1;
        end
        if (byte0[5]) begin
          found_malformed = 1'b1;
        end
      end
      if (now_ip4 && in_index == {11'd0, now_ip_beat} + 16'd3) begin
        field = FIELD_IP4_SUM;
      end

      // IPv6 header
      if (now_ip6 && in_index == {11'd0, now_ip_beat} + 16'd1) begin
        field = FIELD_IP6_LEN;
      end
      if (now_ip6 && in_index == {11'd0, now_ip_beat} + 16'd2) begin
        if (byte0 != PROTOCOL_UDP) begin
          found_other = 1'b1;
        end
      end

      // UDP header
      if ((now_ip4 || now_ip6) && in_index == {11'd0, now_udp_beat} + 16'd1) begin
        field = FIELD_UDP_LEN;
        if (low_half != VXLAN_PORT) begin
          found_other = 1'b1;
        end
        if (high_half < 16'd30) begin
          found_malformed = 1'b1;
        end
      end
      if ((now_ip4 || now_ip6) && in_index == {11'd0, now_udp_beat} + 16'd2) begin
        field = FIELD_UDP_SUM;
        if (in_keep[1]) begin
          found_vxlan = 1'b1;
        end
      end

      if (found_vxlan && !found_other) begin
        next_open = 1'b0;
      end else if (found_other || in_last) begin
        next_open   = 1'b0;
        found_vxlan = 1'b0;
        found_other = 1'b1;
      end
    end
  end

  // frame parameters from the UDP length
  logic [15:0] secure_length;
  logic [15:0] block_count;
  logic [15:0] new_tag_index;
  logic [15:0] new_end_index;
  logic [15:0] length_plus_one;

  assign secure_length   = state_udp_length - 16'd28;
  assign block_count     = ((secure_length + 16'd15) >> 4) + 16'd3;
  assign length_plus_one = secure_length + 16'd1;
  assign new_tag_index   = {11'd0, now_udp_beat} + 16'd7;
  assign new_end_index   = new_tag_index + {2'b00, length_plus_one[15:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_open  <= 1'b0;
      state_vlan  <= 1'b0;
      state_ip4   <= 1'b0;
      state_ip6   <= 1'b0;
      state_vxlan <= 1'b0;
      state_malformed <= 1'b0;
    end else if (in_valid) begin
      state_malformed <= (!in_first & state_malformed) | found_malformed;
      state_open  <= next_open;
      state_vlan  <= next_vlan;
      state_ip4   <= next_ip4;
      state_ip6   <= next_ip6;
      state_vxlan <= now_vxlan | (found_vxlan & now_open);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      state_ip_beat  <= next_ip_beat;
      state_udp_beat <= next_udp_beat;
      if (field == FIELD_UDP_LEN) begin
        state_udp_length <= high_half;
      end
      if (found_vxlan) begin
        tag_index    <= new_tag_index;
        end_index    <= new_end_index;
        end_position <= length_plus_one[1:0];
      end
    end
  end

  always_comb begin
    case (end_position)
      2'd0:    end_keep = 4'b0001;
      2'd1:    end_keep = 4'b0011;
      2'd2:    end_keep = 4'b0111;
      default: end_keep = 4'b1111;
    endcase
  end

  assign may_commit = state_open | state_vxlan;

  // lookup request and classification
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      class_valid   <= 1'b0;
    end else begin
      request_valid <= in_valid & in_first & next_open;
      class_valid   <= in_valid & now_open & (found_vxlan | found_other);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      request_sa   <= in_user;
      class_vxlan  <= found_vxlan;
      class_malformed <= (!in_first & state_malformed) | found_malformed;
      class_frame  <= in_frame;
      class_length <= secure_length;
      class_blocks <= block_count;
    end
  end

  // --------------------------------------------------------------------------
  // Beat annotation
  // --------------------------------------------------------------------------
  logic        mark_vxlan;
  logic        at_tag;
  logic        after_tag;
  logic        at_end;
  logic        before_end;
  logic [3:0]  secure;
  logic [3:0]  zero;
  logic        data_end;
  logic        data_short;
  logic        icv_here;
  logic [1:0]  phase;

  assign mark_vxlan = now_vxlan | (found_vxlan & now_open);
  assign at_tag     = now_vxlan & (in_index == tag_index);
  assign after_tag  = now_vxlan & (in_index >= tag_index);
  assign at_end     = now_vxlan & (in_index == end_index);
  assign before_end = !now_vxlan | (in_index < end_index);
  assign phase      = in_index[1:0] - tag_index[1:0];

  always_comb begin
    secure = 4'b0000;
    zero   = 4'b0000;
    if (after_tag) begin
      if (at_end) begin
        secure = in_keep & end_keep;
        zero   = in_keep & ~end_keep;
      end else if (before_end) begin
        secure = in_keep;
      end else begin
        zero = in_keep;
      end
      if (at_tag) begin
        secure = secure & 4'b1100;
        zero   = zero & 4'b1100;
      end
    end
  end

  assign icv_here   = at_end & in_last & (in_keep == end_keep);
  assign data_short = mark_vxlan & in_last & (before_end | (at_end & !(|(in_keep & ~end_keep)) & (in_keep != end_keep)));
  assign data_end   = at_end | data_short;

  // end of the classified frame
  // A VXLAN frame that ends ahead of its SecTAG point carries no secure
  // data and is committed without a context slot. Ends in the two beats
  // after the classifying beat are passed on as the beat is taken, so that
  // the commit, which waits at most one cycle for them, knows them. Every
  // such end lies ahead of the SecTAG point.
  logic       class_beat;
  logic       bare_beat;
  logic       ended;
  logic       bare;
  logic [1:0] class_age;

  assign class_beat  = now_open & found_vxlan;
  assign bare_beat   = mark_vxlan & in_last & (!after_tag | (at_tag & !in_keep[2]));
  assign class_ended = ended | (in_valid & in_last);
  assign class_bare  = bare | (in_valid & in_last & (class_age != 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended     <= 1'b1;
      bare      <= 1'b0;
      class_age <= 2'd2;
    end else if (in_valid) begin
      if (class_beat) begin
        ended     <= in_last;
        bare      <= bare_beat;
        class_age <= in_last ? 2'd2 : 2'd0;
      end else begin
        ended     <= ended | in_last;
        bare      <= bare | bare_beat;
        class_age <= (in_last || class_age == 2'd2) ? 2'd2 : class_age + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;

  assign write_entry = {in_data, in_keep, in_last, field, mark_vxlan, after_tag, at_tag, phase,
                        secure, zero, data_end, data_short, icv_here, mark_vxlan & in_last & !icv_here};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (beat_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b00, in_valid} - {2'b00, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_entry[write_pointer] <= write_entry;
    end
  end

  // The head is kept in its own register, loaded from the entry behind it
  // or from the arriving beat, so the packer starts from a flop.
  logic [ENTRY_BITS-1:0] stay_entry;
  logic [ENTRY_BITS-1:0] behind_entry;

  assign stay_entry   = (queue_count == 3'd0) ? write_entry : head_entry;
  assign behind_entry = (queue_count == 3'd1) ? write_entry : queue_entry[read_pointer + 2'd1];

  always_ff @(posedge clk) begin
    head_entry <= beat_pop ? behind_entry : stay_entry;
  end

  assign beat_valid = (queue_count != 3'd0);

  assign {beat_data, beat_keep, beat_last, beat_field, beat_vxlan, beat_after, beat_at_tag, beat_phase,
          beat_secure, beat_zero, beat_end, beat_short, beat_icv, beat_error} = head_entry;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start after the first full reset (mse_check_enable).
  logic checks_on;

  mse_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(in_valid && queue_count == 3'(QUEUE_DEPTH) && !beat_pop))
        else $error("ingress beat queue overflow");
      assert (!(beat_pop && queue_count == 3'd0))
        else $error("ingress beat queue underflow");
      assert (s_axis_tready == take_ready)
        else $error("ingress port ready differs from take_ready");
    end
  end

endmodule
