// ============================================================================
// mse_frame_blocks.sv
// Return buffer, lane messages, keystream credits and ICV fold
// ============================================================================
module mse_frame_blocks import mse_pkg::*; #(
  parameter int SLOTS       = RETURN_BLOCKS,
  parameter int SLOT_BITS   = $clog2(SLOTS),
  parameter int ORDER_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // messages from the packer
  input  logic                     push_valid,
  input  logic [2:0]               push_kind,
  input  logic [1:0]               push_lane,
  input  logic                     push_last,
  input  logic [1:0]               push_power,
  input  logic [3:0]               push_bytes,
  input  logic                     push_tag,
  input  logic [127:0]             push_data,
  output logic                     push_ready,

  // real block count of a frame that ended early
  input  logic                     halt_valid,
  input  logic                     halt_tag,
  input  logic [15:0]              halt_limit,

  // commit of a frame to a slot, and its release
  input  logic                     commit_valid,
  input  logic                     commit_tag,
  output logic [1:0]               slot_release,

  // ICV of the oldest frame not yet sent
  output logic                     icv_present,
  output logic [127:0]             icv_head,
  input  logic                     icv_pop,

  // ciphertext blocks for the output
  output logic                     head_valid,
  output logic [SLOT_BITS-1:0]     head_slot,
  output logic                     next_valid,
  output logic [SLOT_BITS-1:0]     next_slot,
  output logic [1:0][SLOTS-1:0]    head_hot,
  output logic [1:0][SLOTS-1:0]    next_hot,
  output logic [SLOTS-1:0]         slot_returned,
  output logic [SLOTS-1:0][127:0]  slot_data,
  output logic                     result_valid,
  output logic [SLOT_BITS-1:0]     result_slot,
  output logic [127:0]             result_data,
  input  logic [1:0]               release_count,

  // west chain
  output logic                     blk_west_valid,
  output logic [1:0]               blk_west_lane,
  output logic [2:0]               blk_west_kind,
  output logic                     blk_west_tag,
  output logic                     blk_west_last,
  output logic [1:0]               blk_west_power,
  output logic [3:0]               blk_west_bytes,
  output logic [3:0]               blk_west_seq,
  output logic [127:0]             blk_west_data,
  input  logic                     ct_west_valid,
  input  logic                     ct_west_kind,
  input  logic [3:0]               ct_west_seq,
  input  logic [127:0]             ct_west_data,
  input  logic [3:0]               ct_west_ks_valid,
  input  logic [3:0]               ct_west_ks_tag,
  input  logic                     ph_west_valid,
  input  logic [1:0]               ph_west_lane,
  input  logic                     ph_west_tag,
  input  logic [127:0]             ph_west_data,

  // east chain
  output logic                     blk_east_valid,
  output logic [1:0]               blk_east_lane,
  output logic [2:0]               blk_east_kind,
  output logic                     blk_east_tag,
  output logic                     blk_east_last,
  output logic [1:0]               blk_east_power,
  output logic [3:0]               blk_east_bytes,
  output logic [3:0]               blk_east_seq,
  output logic [127:0]             blk_east_data,
  input  logic                     ct_east_valid,
  input  logic                     ct_east_kind,
  input  logic [3:0]               ct_east_seq,
  input  logic [127:0]             ct_east_data,
  input  logic [3:0]               ct_east_ks_valid,
  input  logic [3:0]               ct_east_ks_tag,
  input  logic                     ph_east_valid,
  input  logic [1:0]               ph_east_lane,
  input  logic                     ph_east_tag,
  input  logic [127:0]             ph_east_data
);

  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int ENTRY_BITS = 3 + SLOT_BITS + 2 + 1 + 2 + 4 + 1;

  // --------------------------------------------------------------------------
  // Chain input registers
  // --------------------------------------------------------------------------
  logic         west_valid;
  logic         west_kind;
  logic [3:0]   west_seq;
  logic [127:0] west_data;
  logic [3:0]   west_ks_valid;
  logic [3:0]   west_ks_tag;
  logic         east_valid;
  logic         east_kind;
  logic [3:0]   east_seq;
  logic [127:0] east_data;
  logic [3:0]   east_ks_valid;
  logic [3:0]   east_ks_tag;
  logic         hash_west_valid;
  logic         hash_west_tag;
  logic [127:0] hash_west_data;
  logic         hash_east_valid;
  logic         hash_east_tag;
  logic [127:0] hash_east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid      <= 1'b0;
      east_valid      <= 1'b0;
      west_ks_valid   <= 4'd0;
      east_ks_valid   <= 4'd0;
      hash_west_valid <= 1'b0;
      hash_east_valid <= 1'b0;
    end else begin
      west_valid      <= ct_west_valid;
      east_valid      <= ct_east_valid;
      west_ks_valid   <= ct_west_ks_valid;
      east_ks_valid   <= ct_east_ks_valid;
      hash_west_valid <= ph_west_valid;
      hash_east_valid <= ph_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_kind      <= ct_west_kind;
    west_seq       <= ct_west_seq;
    west_data      <= ct_west_data;
    west_ks_tag    <= ct_west_ks_tag;
    east_kind      <= ct_east_kind;
    east_seq       <= ct_east_seq;
    east_data      <= ct_east_data;
    east_ks_tag    <= ct_east_ks_tag;
    hash_west_tag  <= ph_west_tag;
    hash_west_data <= ph_west_data;
    hash_east_tag  <= ph_east_tag;
    hash_east_data <= ph_east_data;
  end

  // one result per cycle, since one block leaves per cycle
  logic                 result_mask;

  assign result_valid = west_valid | east_valid;
  assign result_mask  = (west_valid ? west_kind : east_kind) == CT_KIND_MASK;
  assign result_slot  = west_valid ? west_seq[SLOT_BITS-1:0] : east_seq[SLOT_BITS-1:0];
  assign result_data  = west_valid ? west_data : east_data;

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]     slot_busy;
  logic [SLOTS-1:0]     slot_tag;
  logic [SLOT_BITS:0]   free_count;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 push_slot;
  logic                 push_take;
  logic [SLOTS-1:0]     alloc_mask;
  logic [SLOTS-1:0]     release_mask;

  always_comb begin
    alloc_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        alloc_slot = SLOT_BITS'(slot);
      end
    end
  end

  logic [ORDER_BITS:0] order_count;
  logic                bypass;
  logic                bypass_keeps;

  assign push_ready = (free_count != '0) & (order_count < (ORDER_BITS + 1)'(ORDER_DEPTH));
  assign push_take  = push_valid & push_ready;
  assign push_slot  = push_take & (push_kind != KIND_END) & !(bypass & !bypass_keeps);
  assign alloc_mask = push_slot ? (SLOTS'(1) << alloc_slot) : '0;

  // --------------------------------------------------------------------------
  // Message order
  // --------------------------------------------------------------------------
  logic [ORDER_DEPTH-1:0][ENTRY_BITS-1:0] order_entry;
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [2:0]            head_kind;
  logic [SLOT_BITS-1:0]  head_entry_slot;
  logic [1:0]            head_lane;
  logic                  head_last;
  logic [1:0]            head_power;
  logic [3:0]            head_bytes;
  logic                  head_tag;
  logic                  send;
  logic                  send_west;
  logic                  send_east;
  logic                  send_frees;
  logic                  needs_credit;
  logic [1:0][3:0][1:0]  credit;
  logic                  queued;
  logic [3:0]            report_valid;
  logic [3:0]            report_tag;
  logic                  credit_here;
  logic                  halt_pending;
  logic                  halt_held_tag;
  logic [15:0]           halt_held_limit;
  logic                  halt_go;

  // credit per slot and lane, with this cycle's reports
  logic [1:0][3:0]      credit_open;
  logic [1:0][3:0][1:0] credit_raised;

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic up;
        up                       = report_valid[lane] & (report_tag[lane] == tag[0]);
        credit_open[tag][lane]   = (credit[tag][lane] != 2'd0) | up;
        credit_raised[tag][lane] = credit[tag][lane] + 2'(up);
      end
    end
  end

  // A message that finds the queue empty leaves in the cycle of its push.
  assign queued = (order_count != '0);
  assign bypass = push_take & !queued & credit_here;

  logic [2:0]           entry_kind;
  logic [SLOT_BITS-1:0] entry_slot;
  logic [1:0]           entry_lane;
  logic                 entry_last;
  logic [1:0]           entry_power;
  logic [3:0]           entry_bytes;
  logic                 entry_tag;

  // The queue's head entry stands in a register of its own, loaded one
  // cycle ahead from the entry behind it or, when the queue holds at most
  // the leaving entry, from this cycle's push. The 16:1 read of the order
  // is then off the paths from the read pointer into the message registers.
  // The head's slot also stands as one-hot copies, one for each half of the
  // message's block, which select the return buffer with an and-or.
  logic [ENTRY_BITS-1:0] entry_head;
  logic [ENTRY_BITS-1:0] entry_next;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] entry_behind;
  logic [ORDER_BITS-1:0] order_behind;
  logic                  entry_forward;
  logic [1:0][SLOTS-1:0] entry_hot;

  assign {entry_kind, entry_slot, entry_lane, entry_last, entry_power, entry_bytes, entry_tag} = entry_head;

  always_comb begin
    if (queued) begin
      {head_kind, head_entry_slot, head_lane, head_last, head_power, head_bytes, head_tag} =
        {entry_kind, entry_slot, entry_lane, entry_last, entry_power, entry_bytes, entry_tag};
    end else begin
      {head_kind, head_entry_slot, head_lane, head_last, head_power, head_bytes, head_tag} =
        {push_kind, alloc_slot, push_lane, push_last, push_power, push_bytes, push_tag};
    end
  end

  // a keystream report counts in the cycle it arrives
  assign needs_credit = (head_kind == KIND_DATA) | (head_kind == KIND_AAD_MASK);
  assign credit_here  = !needs_credit | credit_open[head_tag][head_lane];
  assign bypass_keeps = needs_credit;
  assign send         = (queued | push_take) & credit_here & !halt_go;
  assign send_west    = send & ((head_kind == KIND_INFO) | !head_lane[1]);
  assign send_east    = send & ((head_kind == KIND_INFO) | head_lane[1]);

  // Queued messages are judged from the entry alone, which keeps the push
  // from the packer off the pointer and slot updates. INFO, AAD and LEN need
  // no credit, so they always leave.
  logic entry_credit;
  logic push_credit;

  assign entry_credit = !((entry_kind == KIND_DATA) | (entry_kind == KIND_AAD_MASK))
                      | credit_open[entry_tag][entry_lane];
  assign push_credit  = !((push_kind == KIND_DATA) | (push_kind == KIND_AAD_MASK))
                      | credit_open[push_tag][push_lane];
  assign send_frees   = queued & !halt_go & ((entry_kind == KIND_INFO) | (entry_kind == KIND_AAD) | (entry_kind == KIND_LEN));

  logic order_in;
  logic order_out;

  logic [ORDER_BITS:0] order_more;
  logic [ORDER_BITS:0] order_less;
  logic [ORDER_BITS:0] order_pushed;
  logic [ORDER_BITS:0] order_kept;
  logic [ORDER_BITS:0] order_empty_next;

  // With the queue empty a push is queued only when it has no credit; with
  // entries queued every push is. The count's candidates for a push and for
  // none are formed from registers, and the late push handshake selects.
  assign order_more       = order_count + 1'b1;
  assign order_less       = order_count - 1'b1;
  assign order_out        = queued & entry_credit & !halt_go;
  assign order_in         = queued ? push_take : (push_take & !push_credit);
  assign order_pushed     = order_out ? order_count : order_more;
  assign order_kept       = order_out ? order_less : order_count;
  assign order_empty_next = (ORDER_BITS + 1)'(push_take & !push_credit);

  assign push_entry    = {push_kind, alloc_slot, push_lane, push_last, push_power, push_bytes, push_tag};
  assign order_behind  = order_read + 1'b1;
  assign entry_behind  = order_entry[order_behind];
  assign entry_forward = (order_count == (ORDER_BITS + 1)'(order_out));
  assign entry_next    = entry_forward ? push_entry : (order_out ? entry_behind : entry_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_in) begin
        order_write <= order_write + 1'b1;
      end
      if (order_out) begin
        order_read <= order_behind;
      end
      if (!queued) begin
        order_count <= order_empty_next;
      end else if (push_take) begin
        order_count <= order_pushed;
      end else begin
        order_count <= order_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_head <= entry_next;
  end

  for (genvar half = 0; half < 2; half++) begin : g_entry_hot
    mse_frame_copy #(.ENABLE(1'b0), .WIDTH(SLOTS)) u_entry_hot (
      .clk  (clk),
      .load (1'b1),
      .d    (SLOTS'(1) << entry_next[ENTRY_BITS-4 -: SLOT_BITS]),
      .q    (entry_hot[half])
    );
  end

  // The free entry is written every cycle and kept only when the write
  // pointer moves, so the late push handshake stays off the write enables.
  always_ff @(posedge clk) begin
    if (order_count != (ORDER_BITS + 1)'(ORDER_DEPTH)) begin
      order_entry[order_write] <= {push_kind, alloc_slot, push_lane, push_last, push_power, push_bytes, push_tag};
    end
  end

  // --------------------------------------------------------------------------
  // HALT
  // --------------------------------------------------------------------------
  // A HALT whose frame's first END is queued takes both chains in the
  // next cycle, ahead of the queued messages, which hold for that cycle.
  // The END is pushed in the HALT's own cycle, so the order is never empty
  // while a HALT is held. The choice uses registers only.
  assign halt_go = halt_pending & queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_pending <= 1'b0;
    end else if (halt_valid) begin
      halt_pending <= queued;
    end else if (halt_go) begin
      halt_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (halt_valid) begin
      halt_held_tag   <= halt_tag;
      halt_held_limit <= halt_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Chain output registers
  // --------------------------------------------------------------------------
  logic [127:0] send_data;

  logic [127:0] queued_data;

  always_comb begin
    queued_data = '0;
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        queued_data[64 * half +: 64] = queued_data[64 * half +: 64]
                                     | ({64{entry_hot[half][slot]}} & slot_data[slot][64 * half +: 64]);
      end
    end
    if (halt_go) begin
      queued_data[15:0] = halt_held_limit;
    end
  end

  assign send_data = (head_kind == KIND_END) ? 128'd0 : (queued ? queued_data : push_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_west_valid <= 1'b0;
      blk_east_valid <= 1'b0;
    end else begin
      blk_west_valid <= send_west | halt_go;
      blk_east_valid <= send_east | halt_go;
    end
  end

  // The message fields load in every cycle and are read only with valid,
  // so the send decision drives the valid flops alone.
  // The sequence number is the return-buffer slot under the frame's
  // context tag. Each edge has its own copy of the message registers.
  localparam int MESSAGE_BITS = 2 + 3 + 1 + 1 + 2 + 4 + 1 + SLOT_BITS + 128;

  logic [MESSAGE_BITS-1:0] message;

  // A HALT goes only with queued entries, so its fields enter on the
  // queued side and the packer's push keeps its path.
  logic [2:0] message_kind;
  logic       message_tag;

  assign message_kind = queued ? (halt_go ? KIND_HALT : entry_kind) : push_kind;
  assign message_tag  = queued ? (halt_go ? halt_held_tag : entry_tag) : push_tag;
  assign message      = {head_lane, message_kind, message_tag, head_last, head_power, head_bytes,
                         head_tag, head_entry_slot, send_data};

  mse_frame_copy #(.ENABLE(1'b0), .WIDTH(MESSAGE_BITS)) u_west_message (
    .clk  (clk),
    .load (1'b1),
    .d    (message),
    .q    ({blk_west_lane, blk_west_kind, blk_west_tag, blk_west_last, blk_west_power,
            blk_west_bytes, blk_west_seq, blk_west_data})
  );

  mse_frame_copy #(.ENABLE(1'b0), .WIDTH(MESSAGE_BITS)) u_east_message (
    .clk  (clk),
    .load (1'b1),
    .d    (message),
    .q    ({blk_east_lane, blk_east_kind, blk_east_tag, blk_east_last, blk_east_power,
            blk_east_bytes, blk_east_seq, blk_east_data})
  );

  // --------------------------------------------------------------------------
  // Keystream credits
  // --------------------------------------------------------------------------
  assign report_valid = west_ks_valid | east_ks_valid;
  assign report_tag   = (west_ks_valid & west_ks_tag) | (east_ks_valid & east_ks_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic down;
          down = send & needs_credit & (head_tag == tag[0]) & (head_lane == lane[1:0]);
          if (commit_valid && commit_tag == tag[0]) begin
            credit[tag][lane] <= 2'd0;
          end else begin
            credit[tag][lane] <= down ? credit_raised[tag][lane] - 2'd1 : credit_raised[tag][lane];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_mask_kind;
  logic [SLOTS-1:0] mask_release;
  logic [SLOTS-1:0] send_release;

  assign send_release = send_frees ? entry_hot[0] : '0;

  // released ciphertext slots return to the pool one cycle late
  logic [SLOTS-1:0] release_mask_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mask_held <= '0;
    end else begin
      release_mask_held <= release_mask;
    end
  end
  assign mask_release = (result_valid && result_mask) ? (SLOTS'(1) << result_slot) : '0;

  logic [SLOT_BITS:0] freed_count;

  assign freed_count = free_count + (SLOT_BITS + 1)'($countones(send_release | mask_release | release_mask_held));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy     <= '0;
      slot_returned <= '0;
      free_count    <= (SLOT_BITS + 1)'(SLOTS);
    end else begin
      slot_busy     <= (slot_busy & ~(send_release | mask_release | release_mask_held)) | alloc_mask;
      slot_returned <= (slot_returned & ~alloc_mask)
                     | ((result_valid && !result_mask) ? (SLOTS'(1) << result_slot) : '0);
      free_count    <= push_slot ? freed_count - 1'b1 : freed_count;
    end
  end

  // The next free slot takes the pushed block in every cycle. Its contents
  // matter only once push_slot marks it busy.
  logic [SLOTS-1:0] fill_mask;

  assign fill_mask = (free_count != '0) ? (SLOTS'(1) << alloc_slot) : '0;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill_mask[slot]) begin
        slot_data[slot]      <= push_data;
        slot_tag[slot]       <= push_tag;
        slot_mask_kind[slot] <= (push_kind == KIND_AAD_MASK);
      end else if (result_valid && !result_mask && result_slot == SLOT_BITS'(slot)) begin
        slot_data[slot] <= result_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ciphertext order for the output
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][SLOT_BITS-1:0] data_order;
  logic [SLOT_BITS-1:0] data_write;
  logic [SLOT_BITS-1:0] data_read;
  logic [SLOT_BITS:0]   data_count;
  logic                 data_push;

  logic data_room;

  assign data_push  = push_slot & (push_kind == KIND_DATA);
  assign data_room  = (data_count != (SLOT_BITS + 1)'(SLOTS));
  assign head_valid = (data_count != '0);
  assign next_valid = (data_count > (SLOT_BITS + 1)'(1));

  // order entry k places ahead of the read pointer, as it will stand next cycle
  logic [3:0][SLOT_BITS-1:0] ahead_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SLOT_BITS-1:0] index;
      index         = data_read + SLOT_BITS'(k);
      ahead_slot[k] = (data_room && data_write == index) ? alloc_slot : data_order[index];
    end
  end

  // The late release count selects with an and-or so that synthesis does
  // not fold the four reads into one read at a computed address.
  logic [2:0] advance;

  assign advance = {release_count == 2'd2, release_count == 2'd1, release_count == 2'd0};

  // The head and next slots select the return buffer's blocks in the
  // output stage, 50 um from here, through a 128-bit mux. The output stage
  // gets a copy of its own, and these registers drive the release mask.
  logic [SLOT_BITS-1:0] head_slot_next;
  logic [SLOT_BITS-1:0] next_slot_next;
  logic [SLOT_BITS-1:0] release_head;
  logic [SLOT_BITS-1:0] release_next;

  assign head_slot_next = ({SLOT_BITS{advance[0]}} & ahead_slot[0])
                        | ({SLOT_BITS{advance[1]}} & ahead_slot[1])
                        | ({SLOT_BITS{advance[2]}} & ahead_slot[2]);
  assign next_slot_next = ({SLOT_BITS{advance[0]}} & ahead_slot[1])
                        | ({SLOT_BITS{advance[1]}} & ahead_slot[2])
                        | ({SLOT_BITS{advance[2]}} & ahead_slot[3]);

  always_ff @(posedge clk) begin
    release_head <= head_slot_next;
    release_next <= next_slot_next;
  end

  mse_frame_copy #(.ENABLE(1'b0), .WIDTH(2 * SLOT_BITS)) u_slot_copy (
    .clk  (clk),
    .load (1'b1),
    .d    ({head_slot_next, next_slot_next}),
    .q    ({head_slot, next_slot})
  );

  // The output stage's block multiplexers take the head and next slots one
  // hot, one copy for each half of the 128-bit block, so that each select
  // bit drives 64 gates of an and-or. With the binary copy alone, each
  // select bit reached its 52 loads through seven buffers (run R22).
  logic [SLOTS-1:0] head_hot_next;
  logic [SLOTS-1:0] next_hot_next;

  assign head_hot_next = SLOTS'(1) << head_slot_next;
  assign next_hot_next = SLOTS'(1) << next_slot_next;

  for (genvar half = 0; half < 2; half++) begin : g_hot_copy
    mse_frame_copy #(.ENABLE(1'b0), .WIDTH(2 * SLOTS)) u_hot_copy (
      .clk  (clk),
      .load (1'b1),
      .d    ({head_hot_next, next_hot_next}),
      .q    ({head_hot[half], next_hot[half]})
    );
  end

  always_comb begin
    release_mask = '0;
    if (release_count != 2'd0) begin
      release_mask = release_mask | (SLOTS'(1) << release_head);
    end
    if (release_count == 2'd2) begin
      release_mask = release_mask | (SLOTS'(1) << release_next);
    end
  end

  // data_count moves by +1, 0, -1 or -2
  logic [3:0]         count_step;
  logic [SLOT_BITS:0] data_more;
  logic [SLOT_BITS:0] data_less;
  logic [SLOT_BITS:0] data_fewer;

  assign data_more  = data_count + 1'b1;
  assign data_less  = data_count - 1'b1;
  assign data_fewer = data_count - 2'd2;

  assign count_step = {!data_push & advance[2],
                       !data_push & advance[1] | data_push & advance[2],
                       !data_push & advance[0] | data_push & advance[1],
                       data_push & advance[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= '0;
      data_read  <= '0;
      data_count <= '0;
    end else begin
      if (data_push) begin
        data_write <= data_write + 1'b1;
      end
      data_read  <= data_read + SLOT_BITS'(release_count);
      data_count <= ({(SLOT_BITS + 1){count_step[0]}} & data_more)
                  | ({(SLOT_BITS + 1){count_step[1]}} & data_count)
                  | ({(SLOT_BITS + 1){count_step[2]}} & data_less)
                  | ({(SLOT_BITS + 1){count_step[3]}} & data_fewer);
    end
  end

  // The free order entry takes the next free slot in every cycle. An entry
  // that was not pushed lies beyond data_count, so the head registers may
  // pick it up without effect.
  always_ff @(posedge clk) begin
    if (data_room) begin
      data_order[data_write] <= alloc_slot;
    end
  end

  // --------------------------------------------------------------------------
  // ICV fold
  // --------------------------------------------------------------------------
  logic [1:0][2:0]   hash_count;
  logic [1:0][2:0]   hash_arrivals;
  logic              mask_tag;
  logic [1:0]        icv_complete;
  logic [1:0][127:0] icv_value;
  logic [1:0][127:0] icv_fold;

  assign mask_tag = slot_tag[result_slot];

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      hash_arrivals[tag] = 3'(hash_west_valid & (hash_west_tag == tag[0]))
                         + 3'(hash_east_valid & (hash_east_tag == tag[0]));
      icv_complete[tag]  = (hash_arrivals[tag] != 3'd0) & (hash_count[tag] + hash_arrivals[tag] == 3'd4);
      icv_fold[tag]      = (commit_valid && commit_tag == tag[0]) ? 128'd0 : icv_value[tag];
      if (hash_west_valid && hash_west_tag == tag[0]) begin
        icv_fold[tag] = icv_fold[tag] ^ hash_west_data;
      end
      if (hash_east_valid && hash_east_tag == tag[0]) begin
        icv_fold[tag] = icv_fold[tag] ^ hash_east_data;
      end
      if (result_valid && result_mask && mask_tag == tag[0]) begin
        icv_fold[tag] = icv_fold[tag] ^ result_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_count <= '0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (commit_valid && commit_tag == tag[0]) begin
          hash_count[tag] <= 3'd0;
        end else begin
          hash_count[tag] <= hash_count[tag] + hash_arrivals[tag];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    icv_value <= icv_fold;
  end

  // --------------------------------------------------------------------------
  // ICV register
  // --------------------------------------------------------------------------
  // A complete ICV moves from its slot to the ICV register when the register
  // is free or read in that cycle, and the slot is released as it moves. An
  // ICV that finds the register taken waits in its slot, which holds the
  // next broadcast to that slot. Frames commit to the slots in turn and
  // complete their hashes in commit order, so the ICVs move in turn too.
  // The output takes one ICV at the last beat of every encrypted frame. A
  // frame that ends early may leave before its lanes close their hashes, so
  // the count runs negative and that frame's ICV is dropped as it moves.
  logic              icv_turn;
  logic [1:0]        icv_waiting;
  logic [1:0]        icv_ready;
  logic              icv_room;
  logic              icv_move;
  logic signed [2:0] icv_count;
  logic signed [2:0] icv_count_next;

  assign icv_ready      = icv_complete | icv_waiting;
  assign icv_room       = (icv_count != 3'sd1) | icv_pop;
  assign icv_move       = icv_ready[icv_turn] & icv_room;
  assign icv_count_next = icv_count + $signed({2'b00, icv_move}) - $signed({2'b00, icv_pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icv_turn     <= 1'b0;
      icv_waiting  <= 2'b00;
      icv_count    <= '0;
      icv_present  <= 1'b0;
      slot_release <= 2'b00;
    end else begin
      if (icv_move) begin
        icv_turn <= !icv_turn;
      end
      for (int tag = 0; tag < 2; tag++) begin
        icv_waiting[tag]  <= icv_ready[tag] & !(icv_move && icv_turn == tag[0]);
        slot_release[tag] <= icv_move & (icv_turn == tag[0]);
      end
      icv_count   <= icv_count_next;
      icv_present <= (icv_count_next == 3'sd1);
    end
  end

  always_ff @(posedge clk) begin
    if (icv_move && icv_count_next == 3'sd1) begin
      icv_head <= icv_fold[icv_turn];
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

  // slots between a commit and the last partial hash of its frame
  logic [1:0] slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 2'b00;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (commit_valid && commit_tag == tag[0]) begin
          slot_open[tag] <= 1'b1;
        end else if (icv_complete[tag]) begin
          slot_open[tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(west_valid && east_valid))
        else $error("two lane results in one cycle");
      assert (!(halt_go && send))
        else $error("HALT and a queued message sent in one cycle");
      assert (!(halt_valid && halt_pending))
        else $error("HALT of a frame while the previous one is held");
      assert (!(halt_pending && !queued))
        else $error("HALT held with no queued message");
      assert (!(result_valid && !slot_busy[result_slot]))
        else $error("lane result for a free slot");
      assert (!(result_valid && result_mask != slot_mask_kind[result_slot]))
        else $error("lane result kind does not match its slot");
      assert (!(data_count < (SLOT_BITS + 1)'(release_count)))
        else $error("ciphertext released before it was queued");
      assert (!(queued && entry_head != order_entry[order_read]))
        else $error("head entry register differs from the order's head");
      assert (!(queued && (entry_hot[0] != (SLOTS'(1) << entry_slot)
                           || entry_hot[1] != (SLOTS'(1) << entry_slot))))
        else $error("one-hot head slot copies differ from the head entry's slot");
      assert (!(push_slot && slot_busy[alloc_slot]))
        else $error("return buffer overflow");
      assert (!(send && needs_credit && credit[head_tag][head_lane] == 2'd0
                && !(report_valid[head_lane] && report_tag[head_lane] == head_tag)))
        else $error("keystream credit underflow");
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(report_valid[lane] && credit[report_tag[lane]][lane] == 2'd3))
          else $error("keystream credit overflow");
      end
      for (int tag = 0; tag < 2; tag++) begin
        assert (!(hash_count[tag] > 3'd4))
          else $error("more than four partial hashes for one frame");
      end
      assert (!(commit_valid && slot_open[commit_tag]))
        else $error("frame committed to a slot whose partial hashes are not all back");
      assert (icv_complete != 2'b11)
        else $error("two frames completed their hashes in one cycle");
      assert (!(icv_complete[!icv_turn] && !icv_ready[icv_turn]))
        else $error("frame completed its hashes ahead of the frame committed before it");
      assert (!(icv_waiting[icv_turn] && icv_count != 3'sd1))
        else $error("complete ICV waits in its slot while the ICV register is free");
      assert (!(commit_valid && icv_ready[commit_tag]))
        else $error("frame committed to a slot whose ICV has not moved");
    end
  end

endmodule
