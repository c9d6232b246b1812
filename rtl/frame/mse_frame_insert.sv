// ============================================================================
// mse_frame_insert.sv
// SecTAG and ICV insertion, block packer
// ============================================================================
module mse_frame_insert import mse_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  // annotated input beats
  input  logic             beat_valid,
  output logic             beat_pop,
  input  logic [31:0]      beat_data,
  input  logic [3:0]       beat_keep,
  input  logic             beat_last,
  input  logic [2:0]       beat_field,
  input  logic             beat_vxlan,
  input  logic             beat_after,
  input  logic             beat_at_tag,
  input  logic [1:0]       beat_phase,
  input  logic [3:0]       beat_secure,
  input  logic [3:0]       beat_zero,
  input  logic             beat_end,
  input  logic             beat_short,
  input  logic             beat_icv,
  input  logic             beat_error,

  // decision of the oldest VXLAN frame not yet inserted
  input  logic             decision_valid,
  input  logic             decision_encrypt,
  input  logic             decision_tag,
  output logic             decision_free,

  // records of the committed frames, by slot
  input  logic [1:0][7:0]  record_tci,
  input  logic [1:0][7:0]  record_short_length,
  input  logic [1:0][31:0] record_pn,
  input  logic [1:0][63:0] record_sci,
  input  logic [1:0][15:0] record_length,
  input  logic [1:0][15:0] record_blocks,
  input  logic [1:0]       record_sc,

  // messages to the lanes
  output logic             push_valid,
  output logic [2:0]       push_kind,
  output logic [1:0]       push_lane,
  output logic             push_last,
  output logic [1:0]       push_power,
  output logic [3:0]       push_bytes,
  output logic             push_tag,
  output logic [127:0]     push_data,
  input  logic             push_ready,

  // real block count of a frame that ended early
  output logic             halt_valid,
  output logic             halt_tag,
  output logic [15:0]      halt_limit,

  // output queue
  input  logic             queue_room,
  output logic             write_valid,
  output logic [63:0]      write_word
);

  localparam logic [1:0] CLASS_STORED = 2'd0;
  localparam logic [1:0] CLASS_CIPHER = 2'd1;
  localparam logic [1:0] CLASS_ICV    = 2'd2;
  localparam logic [1:0] CLASS_ZERO   = 2'd3;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic dec_valid;
  logic dec_encrypt;
  logic dec_tag;
  logic info_sent;
  logic usable;
  logic encrypting;
  logic need_decision;
  logic passed;
  logic passed_done;
  logic leave_decided;
  logic leave_undecided;
  logic last_waits;

  // A frame that ends ahead of its SecTAG leaves without waiting for its
  // decision, which may come up to four cycles after its last beat. Its
  // decision is then used up on its own (passed): an encrypted frame gets
  // its INFO and at once its END. Such a frame is mostly committed without
  // a slot, and then has neither.
  assign decision_free   = !dec_valid;
  assign usable          = dec_valid & !passed & (!dec_encrypt | info_sent);
  assign need_decision   = beat_vxlan & beat_after;
  assign encrypting      = beat_vxlan & dec_valid & dec_encrypt & !passed;
  assign leave_decided   = beat_pop & beat_vxlan & beat_last & dec_valid & !passed;
  assign leave_undecided = beat_pop & beat_vxlan & beat_last & !(dec_valid & !passed);

  // The last beat of a committed frame waits for the frame's INFO, which
  // can wait for room in the message queue, because the frame's END must
  // follow it. The next frame's last beat waits while a passed decision is
  // pending, because the inserter holds one decision.
  assign last_waits      = beat_vxlan & beat_last & (passed | (dec_valid & dec_encrypt & !info_sent));

  // SecTAG of the frame being inserted
  logic [127:0] sectag;
  logic         sc;

  assign sc     = record_sc[dec_tag];
  assign sectag = {ETHERTYPE_MACSEC, record_tci[dec_tag], record_short_length[dec_tag],
                   record_pn[dec_tag], record_sci[dec_tag]};

  function automatic logic [7:0] block_byte(input logic [127:0] block, input int index);
    return block[127 - 8 * index -: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Step sequence of one input beat
  // --------------------------------------------------------------------------
  logic [3:0]  step;
  logic        insert_tag;
  logic        insert_icv;
  logic [3:0]  data_step;
  logic [3:0]  last_step;
  logic [2:0]  kept_bytes;
  logic [3:0]  icv_step;

  // A frame that ends with the inner source address gets no SecTAG.
  assign insert_tag = encrypting & beat_at_tag & beat_keep[2];
  assign insert_icv = encrypting & beat_icv;
  assign data_step  = insert_tag ? (sc ? 4'd4 : 4'd2) : 4'd0;
  assign last_step  = data_step + (insert_icv ? 4'd4 : 4'd0);
  assign icv_step   = step - data_step;

  always_comb begin
    case (beat_keep)
      4'b0001: kept_bytes = 3'd1;
      4'b0011: kept_bytes = 3'd2;
      4'b0111: kept_bytes = 3'd3;
      default: kept_bytes = 3'd4;
    endcase
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic [2:0][31:0] history;
  logic [127:0] assembly;
  logic [4:0]   block_fill;
  logic [15:0]  block_position;
  logic [3:0]   last_sent;
  logic         pack_tag;
  logic [15:0]  pack_blocks;
  logic [15:0]  pack_length;
  logic         pack_sc;
  logic         aad_pending;
  logic         final_pending;
  logic [3:0]   final_bytes;
  logic         length_pending;
  logic         end_pending;

  // bytes of this beat placed into the block being assembled
  logic [127:0] merged;
  logic [4:0]   fill_current;
  logic [4:0]   fill_next;
  logic [15:0]  next_bytes;
  logic         block_full;
  logic [4:0]   base_offset;
  logic         data_here;

  assign data_here = encrypting & (step == data_step) & beat_valid;

  always_comb begin
    case ({beat_at_tag, beat_phase})
      3'b001:  base_offset = 5'd2;
      3'b010:  base_offset = 5'd6;
      3'b011:  base_offset = 5'd10;
      3'b000:  base_offset = 5'd14;
      default: base_offset = 5'd30;
    endcase
  end

  // Offsets wrap at 32, so the two secure bytes of the tag beat (base 30)
  // land at offsets 0 and 1 of a new block.
  logic [3:0][4:0] byte_offset;

  for (genvar position = 0; position < 4; position++) begin : g_offset
    assign byte_offset[position] = base_offset + 5'(position);
  end

  // Every index below is a constant, so each block byte is a plain mux.
  always_comb begin
    merged       = assembly;
    fill_current = block_fill;
    fill_next    = 5'd0;
    next_bytes   = 16'd0;
    for (int position = 0; position < 4; position++) begin
      if (beat_secure[position]) begin
        if (byte_offset[position] < 5'd16) begin
          fill_current = fill_current + 5'd1;
        end else begin
          fill_next = fill_next + 5'd1;
        end
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int position = 0; position < 4; position++) begin
        if (beat_secure[position] && (byte_offset[position] == 5'(slot))) begin
          merged[127 - 8 * slot -: 8] = beat_data[8 * position +: 8];
        end
      end
    end
    for (int position = 0; position < 4; position++) begin
      if (beat_secure[position] && (byte_offset[position] >= 5'd16)) begin
        if (byte_offset[position][0]) begin
          next_bytes[7:0] = beat_data[8 * position +: 8];
        end else begin
          next_bytes[15:8] = beat_data[8 * position +: 8];
        end
      end
    end
  end

  assign block_full = data_here & (fill_current == 5'd16);

  // message fields at a block position
  logic [15:0] push_position;
  logic [15:0] remaining;

  assign remaining = pack_blocks - push_position;

  // AAD blocks and the length block
  logic [127:0] aad_first;
  logic [127:0] aad_second;
  logic [127:0] length_block;

  assign aad_first    = {history[2][23:16], history[2][31:24],
                         history[1][7:0], history[1][15:8], history[1][23:16], history[1][31:24],
                         history[0][7:0], history[0][15:8], history[0][23:16], history[0][31:24],
                         beat_data[7:0], beat_data[15:8], sectag[127:96]};
  assign aad_second   = {record_pn[pack_tag], pack_sc ? record_sci[pack_tag] : 64'd0, 32'd0};
  assign length_block = {56'd0, pack_sc ? 8'd224 : 8'd160, 45'd0, pack_length, 3'd0};

  // push selection: the tail of a frame first, then the current beat
  logic        current_push;
  logic        current_aad;
  logic        pending_any;
  logic        push_info;
  logic        step_go;
  logic        end_go;
  logic [1:0]  end_lane;

  assign pending_any  = aad_pending | final_pending | length_pending | end_pending;
  assign current_aad  = insert_tag & (step == 4'd0);
  assign current_push = beat_valid & !(need_decision & !usable) & (current_aad | block_full);

  always_comb begin
    end_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (!last_sent[lane]) begin
        end_lane = 2'(lane);
      end
    end
  end

  assign end_go    = end_pending & (last_sent != 4'b1111);
  // INFO leaves in the cycle of the decision when nothing is ahead of it,
  // because the lanes start their keystream only when it arrives.
  logic info_tag;

  assign info_tag  = decision_valid ? decision_tag : dec_tag;
  assign push_info = ((dec_valid & dec_encrypt & !info_sent) | (decision_valid & decision_encrypt))
                   & !pending_any & !current_push;

  // The length block goes ahead of the last data block, which may wait
  // for keystream. They are positions N - 1 and N - 2, so they never share
  // a lane, and the length block's lane can close its hash meanwhile.
  always_comb begin
    push_valid    = 1'b0;
    push_kind     = KIND_DATA;
    push_position = block_position;
    push_bytes    = 4'd0;
    push_data     = merged;
    push_tag      = pack_tag;
    if (aad_pending) begin
      push_valid    = 1'b1;
      push_kind     = KIND_AAD_MASK;
      push_data     = aad_second;
    end else if (length_pending) begin
      push_valid    = 1'b1;
      push_kind     = KIND_LEN;
      push_position = pack_blocks - 16'd1;
      push_data     = length_block;
    end else if (final_pending) begin
      push_valid    = 1'b1;
      push_bytes    = final_bytes;
      push_data     = assembly;
    end else if (end_pending) begin
      push_valid    = end_go;
      push_kind     = KIND_END;
      push_position = {14'd0, end_lane};
      push_data     = 128'd0;
    end else if (current_push) begin
      push_valid = step_go;
      if (current_aad) begin
        push_kind = KIND_AAD;
        push_data = aad_first;
      end
    end else if (push_info) begin
      push_valid = 1'b1;
      push_kind  = KIND_INFO;
      push_tag   = info_tag;
      push_data  = {112'd0, record_blocks[info_tag]};
    end
  end

  assign push_lane  = push_position[1:0];
  assign push_last  = (push_kind == KIND_END) | (remaining <= 16'd4);
  assign push_power = 2'(remaining - 16'd1);

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------
  logic step_blocked;
  logic last_of_beat;

  assign step_blocked = !beat_valid
                      | (need_decision & !usable)
                      | last_waits
                      | !queue_room
                      | (current_push & (pending_any | !push_ready));
  assign step_go      = !step_blocked;
  assign last_of_beat = (step == last_step);
  assign beat_pop     = step_go & last_of_beat;

  // --------------------------------------------------------------------------
  // Output word
  // --------------------------------------------------------------------------
  logic [31:0] word_data;
  logic [7:0]  word_class;
  logic [3:0]  word_keep;
  logic        word_last;
  logic        word_error;
  logic [2:0]  word_field;
  logic        word_input;
  logic [1:0]  word_close;
  logic [3:0]  word_icv_offset;
  logic        final_here;

  assign final_here = data_here & beat_end & (block_full ? (fill_next != 5'd0) : (fill_current != 5'd0));

  always_comb begin
    word_data       = beat_data;
    word_class      = {4{CLASS_STORED}};
    word_keep       = 4'b1111;
    word_last       = 1'b0;
    word_error      = 1'b0;
    word_field      = 3'd0;
    word_input      = (step == 4'd0);
    word_close      = 2'(block_full) + 2'(final_here);
    word_icv_offset = 4'(4'd4 * icv_step - {1'b0, kept_bytes});

    if (insert_tag && step < data_step) begin
      if (step == 4'd0) begin
        word_data = {block_byte(sectag, 1), block_byte(sectag, 0), beat_data[15:0]};
      end else begin
        for (int position = 0; position < 4; position++) begin
          word_data[8 * position +: 8] = block_byte(sectag, 4 * int'(step) - 2 + position);
        end
      end
    end else if (step == data_step) begin
      if (insert_tag) begin
        word_data[15:0] = {block_byte(sectag, 4 * int'(data_step) - 1), block_byte(sectag, 4 * int'(data_step) - 2)};
      end else begin
        word_field = beat_field;
      end
      word_keep  = insert_icv ? 4'b1111 : beat_keep;
      word_last  = insert_icv ? 1'b0 : beat_last;
      word_error = beat_error;
      word_input = !insert_tag;
      if (encrypting) begin
        for (int position = 0; position < 4; position++) begin
          if (beat_secure[position]) begin
            word_class[2 * position +: 2] = CLASS_CIPHER;
          end else if (beat_zero[position]) begin
            word_class[2 * position +: 2] = CLASS_ZERO;
          end else if (insert_icv && !beat_keep[position]) begin
            word_class[2 * position +: 2] = CLASS_ICV;
          end
        end
      end
    end else begin
      word_data  = 32'd0;
      word_class = {4{CLASS_ICV}};
      word_keep  = (icv_step == 4'd4) ? beat_keep : 4'b1111;
      word_last  = (icv_step == 4'd4);
      word_input = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= step_go;
    end
  end

  always_ff @(posedge clk) begin
    if (step_go) begin
      write_word <= {5'd0, word_icv_offset, word_close, beat_phase, beat_at_tag, word_input, word_field,
                     word_class, word_error, word_last, word_keep, word_data};
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic push_taken;

  assign push_taken  = push_valid & push_ready;
  // The ENDs of an earlier frame may still drain when a passed frame's
  // decision arrives, so the passed frame is done only after its own INFO.
  assign passed_done = passed & dec_valid & (!dec_encrypt | (info_sent & end_pending & !end_go));

  // The first END of a frame goes with a HALT that gives the lanes the
  // highest block position sent, since the ENDs may wait behind a data
  // block for keystream while the lanes make blocks past the frame's end.
  logic halt_sent;

  assign halt_valid = push_taken & (push_kind == KIND_END) & !halt_sent;
  assign halt_tag   = pack_tag;
  assign halt_limit = (block_position != 16'd0) ? block_position - 16'd1 : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_sent <= 1'b0;
    end else if (push_taken && push_kind == KIND_INFO) begin
      halt_sent <= 1'b0;
    end else if (halt_valid) begin
      halt_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step           <= 4'd0;
      dec_valid      <= 1'b0;
      passed         <= 1'b0;
      info_sent      <= 1'b0;
      aad_pending    <= 1'b0;
      final_pending  <= 1'b0;
      length_pending <= 1'b0;
      end_pending    <= 1'b0;
      last_sent      <= 4'd0;
      block_position <= 16'd0;
      block_fill     <= 5'd0;
    end else begin
      if (step_go) begin
        step <= last_of_beat ? 4'd0 : step + 4'd1;
      end

      // decision
      if (decision_valid) begin
        dec_valid   <= 1'b1;
        dec_encrypt <= decision_encrypt;
        dec_tag     <= decision_tag;
        info_sent   <= 1'b0;
      end else if (leave_decided || passed_done) begin
        dec_valid <= 1'b0;
      end

      if (leave_undecided) begin
        passed <= 1'b1;
      end else if (passed_done) begin
        passed <= 1'b0;
      end

      // frame start
      if (push_taken && push_kind == KIND_INFO) begin
        info_sent      <= 1'b1;
        block_position <= 16'd0;
        last_sent      <= 4'd0;
      end

      // block positions and lanes closed
      if (push_taken && (push_kind == KIND_AAD || push_kind == KIND_AAD_MASK || push_kind == KIND_DATA)) begin
        block_position <= block_position + 16'd1;
      end
      if (push_taken && push_kind != KIND_INFO && push_last) begin
        last_sent[push_lane] <= 1'b1;
      end

      // tail of the frame
      if (push_taken && aad_pending) begin
        aad_pending <= 1'b0;
      end else if (step_go && current_aad) begin
        aad_pending <= 1'b1;
      end

      if (push_taken && final_pending && !aad_pending && !length_pending) begin
        final_pending <= 1'b0;
      end else if (step_go && final_here) begin
        final_pending <= 1'b1;
      end

      if (push_taken && length_pending && !aad_pending) begin
        length_pending <= 1'b0;
      end else if (step_go && data_here && beat_end && !beat_short) begin
        length_pending <= 1'b1;
      end

      if (end_pending && !end_go) begin
        end_pending <= 1'b0;
      end else if (step_go && encrypting && beat_short && last_of_beat) begin
        end_pending <= 1'b1;
      end else if (push_taken && push_kind == KIND_INFO && (passed || leave_undecided)) begin
        end_pending <= 1'b1;
      end

      // assembly fill
      if (step_go && data_here) begin
        if (beat_end) begin
          block_fill <= 5'd0;
        end else begin
          block_fill <= block_full ? fill_next : fill_current;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_go && data_here) begin
      if (block_full) begin
        assembly[127:112] <= next_bytes;
      end else begin
        assembly <= merged;
      end
    end
    if (step_go && data_here && beat_end) begin
      final_bytes <= block_full ? fill_next[3:0] : fill_current[3:0];
    end
    if (step_go && (step == 4'd0) && beat_valid) begin
      history[2] <= history[1];
      history[1] <= history[0];
      history[0] <= beat_data;
    end
    if (push_taken && push_kind == KIND_INFO) begin
      pack_tag    <= info_tag;
      pack_blocks <= record_blocks[info_tag];
      pack_length <= record_length[info_tag];
      pack_sc     <= record_sc[info_tag];
    end
  end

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
      assert (!(decision_valid && dec_valid))
        else $error("decision arrived while the previous one is in use");
      assert (!(data_here && beat_at_tag && block_fill != 5'd0))
        else $error("first data block of a frame found the assembly in use");
      assert (!(current_push && step_go && !push_taken))
        else $error("current block push lost");
      assert (!(leave_undecided && passed))
        else $error("second frame left ahead of its decision");
      assert (!(leave_undecided && beat_after))
        else $error("frame left its SecTAG point ahead of its decision");
      assert (!(dec_valid && dec_encrypt && !info_sent && !decision_valid
                && (leave_decided || passed_done)))
        else $error("encrypted frame's decision dropped before its INFO was sent");
    end
  end

endmodule
