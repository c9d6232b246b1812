// ============================================================================
// mse_frame_egress.sv
// Output queue, ciphertext and ICV merge, header rewrite
// ============================================================================
module mse_frame_egress import mse_pkg::*; #(
  parameter int SLOTS     = RETURN_BLOCKS,
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int AGE_STAGES = BEAT_DELAY - 3
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // queue writes from the inserter
  input  logic                     write_valid,
  input  logic [63:0]              write_word,
  output logic                     queue_room,

  // acceptance of input beats
  input  logic                     accept_pulse,

  // frame decisions, in frame order
  input  logic                     resolve_valid,
  input  logic [1:0]               resolve_kind,
  input  logic                     resolve_sc,

  // ciphertext and ICV
  input  logic                     head_valid,
  input  logic [SLOT_BITS-1:0]     head_slot,
  input  logic                     next_valid,
  input  logic [SLOT_BITS-1:0]     next_slot,
  input  logic [1:0][SLOTS-1:0]    head_hot,
  input  logic [1:0][SLOTS-1:0]    next_hot,
  input  logic [SLOTS-1:0]         slot_returned,
  input  logic [SLOTS-1:0][127:0]  slot_data,
  input  logic                     result_valid,
  input  logic [SLOT_BITS-1:0]     result_slot,
  input  logic [127:0]             result_data,
  output logic [1:0]               release_count,
  input  logic                     icv_present,
  input  logic [127:0]             icv_head,
  output logic                     icv_pop,

  // frame output
  output logic [31:0]              m_axis_tdata,
  output logic [3:0]               m_axis_tkeep,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tuser,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready
);

  localparam logic [1:0] RESOLVE_ENCRYPT = 2'd1;
  localparam logic [1:0] RESOLVE_DISCARD = 2'd2;
  localparam logic [1:0] RESOLVE_BARE    = 2'd3;

  localparam logic [1:0] CLASS_CIPHER = 2'd1;
  localparam logic [1:0] CLASS_ICV    = 2'd2;
  localparam logic [1:0] CLASS_ZERO   = 2'd3;

  localparam logic [2:0] FIELD_IP4_LEN = 3'd1;
  localparam logic [2:0] FIELD_IP4_SUM = 3'd2;
  localparam logic [2:0] FIELD_IP6_LEN = 3'd3;
  localparam logic [2:0] FIELD_UDP_LEN = 3'd4;
  localparam logic [2:0] FIELD_UDP_SUM = 3'd5;

  localparam int PREFETCH = 3;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  logic [5:0]  write_address;
  logic [5:0]  fetch_address;
  logic [6:0]  used;
  logic [6:0]  unfetched;
  logic        fetch;
  logic        fetch_pending;
  logic [63:0] read_word;
  logic        leave;

  logic [1:0]  prefetch_count;

  assign fetch      = (unfetched != 7'd0) & ({1'b0, prefetch_count} + {2'b00, fetch_pending} < 3'(PREFETCH));
  assign queue_room = (used < 7'd62);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      fetch_address <= 6'd0;
      used          <= 7'd0;
      unfetched     <= 7'd0;
      fetch_pending <= 1'b0;
    end else begin
      if (write_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (fetch) begin
        fetch_address <= fetch_address + 6'd1;
      end
      used          <= used + 7'(write_valid) - 7'(leave);
      unfetched     <= unfetched + 7'(write_valid) - 7'(fetch);
      fetch_pending <= fetch;
    end
  end

  mse_rf_64x64 u_delay_line (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_word),
    .read          (fetch),
    .read_address  (fetch_address),
    .read_data     (read_word)
  );

  // The prefetched beats stand as the head beat, in a register of its own
  // (head), and up to two beats behind it (behind_word), so that the merge
  // and departure logic start from a register and not from a read of the
  // prefetch entries. A word that the delay line returns goes to the head
  // when the head is empty or leaves with no beat behind it, and is
  // written behind the head otherwise; the behind entries are written
  // whenever a head is present, and their pointers count the word only
  // when it stays there, so that the departure selects only the head's
  // next value and the pointer updates.
  logic [63:0]       head;
  logic              head_present;
  logic [1:0][63:0]  behind_word;
  logic              behind_write;
  logic              behind_read;
  logic [1:0]        behind_count;
  logic              behind_push;
  logic              behind_pop;
  logic [63:0]       head_kept;
  logic [63:0]       head_after;

  assign behind_push = fetch_pending & head_present & ((behind_count != 2'd0) | !leave);
  assign behind_pop  = leave & (behind_count != 2'd0);
  assign head_kept   = head_present ? head : read_word;
  assign head_after  = (behind_count != 2'd0) ? behind_word[behind_read] : read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
      head_present   <= 1'b0;
      behind_write   <= 1'b0;
      behind_read    <= 1'b0;
      behind_count   <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + 2'(fetch_pending) - 2'(leave);
      head_present   <= leave ? ((behind_count != 2'd0) | fetch_pending) : (head_present | fetch_pending);
      if (behind_push) begin
        behind_write <= !behind_write;
      end
      if (behind_pop) begin
        behind_read <= !behind_read;
      end
      behind_count   <= behind_count + 2'(behind_push) - 2'(behind_pop);
    end
  end

  always_ff @(posedge clk) begin
    head <= leave ? head_after : head_kept;
    if (fetch_pending && head_present) begin
      behind_word[behind_write] <= read_word;
    end
  end

  // head beat
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_last;
  logic        head_error;
  logic [7:0]  head_class;
  logic [2:0]  head_field;
  logic        head_input;
  logic        head_first;
  logic [1:0]  head_phase;
  logic [1:0]  head_close;
  logic [3:0]  head_icv_offset;


  assign head_data       = head[31:0];
  assign head_keep       = head[35:32];
  assign head_last       = head[36];
  assign head_error      = head[37];
  assign head_class      = head[45:38];
  assign head_field      = head[48:46];
  assign head_input      = head[49];
  assign head_first      = head[50];
  assign head_phase      = head[52:51];
  assign head_close      = head[54:53];
  assign head_icv_offset = head[58:55];

  // --------------------------------------------------------------------------
  // Beat age
  // --------------------------------------------------------------------------
  // Every input beat becomes eligible a fixed time after its acceptance.
  // Inserted beats follow the input beat before them, so they need no age.
  logic [AGE_STAGES-1:0] age;
  logic [6:0]            eligible_count;
  logic                  eligible;
  logic                  consume;

  assign eligible = !head_input | (eligible_count != 7'd0);
  assign consume  = leave & head_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age            <= '0;
      eligible_count <= 7'd0;
    end else begin
      age            <= {age[AGE_STAGES-2:0], accept_pulse};
      eligible_count <= eligible_count + 7'(age[AGE_STAGES-1]) - 7'(consume);
    end
  end

  // --------------------------------------------------------------------------
  // Frame decisions
  // --------------------------------------------------------------------------
  logic [63:0][2:0] frame_entry;
  logic [5:0] frame_write;
  logic [5:0] frame_read;
  logic [6:0] frame_count;
  logic       frame_known;
  logic [1:0] frame_kind;
  logic       frame_sc;
  logic       encrypt;
  logic       frame_pop;
  logic [2:0] resolve_entry;
  logic [2:0] frame_head;
  logic [2:0] frame_after;

  // The head decision stands in a register (frame_head), loaded a cycle
  // ahead, so that the departure logic starts from a register and not
  // from the queue's 64-entry read. Both candidates come from registers
  // and the decision input; the pop only chooses between them at the end.
  // At a pop the next head is the entry after the read pointer, or the
  // decision written in this cycle when the queue holds one decision; an
  // empty queue loads the decision written in this cycle.
  assign resolve_entry = {resolve_kind, resolve_sc};
  assign frame_pop     = leave & head_last;
  assign frame_after   = frame_entry[frame_read + 6'd1];

  assign {frame_kind, frame_sc} = frame_head;
  assign frame_known = (frame_count != 7'd0);
  assign encrypt     = (frame_kind == RESOLVE_ENCRYPT) | (frame_kind == RESOLVE_BARE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_write <= 6'd0;
      frame_read  <= 6'd0;
      frame_count <= 7'd0;
    end else begin
      if (resolve_valid) begin
        frame_write <= frame_write + 6'd1;
      end
      if (frame_pop) begin
        frame_read <= frame_read + 6'd1;
      end
      frame_count <= frame_count + 7'(resolve_valid) - 7'(frame_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      frame_entry[frame_write] <= resolve_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pop) begin
      frame_head <= (frame_count == 7'd1) ? resolve_entry : frame_after;
    end else if (frame_count == 7'd0) begin
      frame_head <= resolve_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic [127:0] head_block;
  logic [127:0] next_block;
  logic [31:0]  stored;
  logic [31:0]  fresh_data;
  logic [3:0]   from_head;
  logic [3:0]   from_next;
  logic [3:0]   fresh;
  logic [127:0] icv;
  logic [4:0]   base_offset;
  logic         need_head;
  logic         need_next;
  logic         need_icv;
  logic         data_ready;
  logic [31:0]  merged;
  logic [15:0]  growth;

  // Ciphertext arriving in this cycle is used at once. The bytes are picked
  // from the stored and the arriving block alike, and the late slot match
  // only chooses between them at the end.
  logic head_arriving;
  logic next_arriving;

  assign head_arriving = result_valid & (result_slot == head_slot);
  assign next_arriving = result_valid & (result_slot == next_slot);
  // Each half of the head and next blocks is an and-or over the slots,
  // selected by its own one-hot copy of the slot (mse_frame_blocks).
  always_comb begin
    head_block = '0;
    next_block = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int half = 0; half < 2; half++) begin
        head_block[64 * half +: 64] = head_block[64 * half +: 64]
                                    | ({64{head_hot[half][slot]}} & slot_data[slot][64 * half +: 64]);
        next_block[64 * half +: 64] = next_block[64 * half +: 64]
                                    | ({64{next_hot[half][slot]}} & slot_data[slot][64 * half +: 64]);
      end
    end
  end
  assign icv        = icv_head;
  assign growth     = frame_sc ? 16'd32 : 16'd24;

  always_comb begin
    case ({head_first, head_phase})
      3'b001:  base_offset = 5'd2;
      3'b010:  base_offset = 5'd6;
      3'b011:  base_offset = 5'd10;
      3'b000:  base_offset = 5'd14;
      default: base_offset = 5'd30;
    endcase
  end

  always_comb begin
    need_head = 1'b0;
    need_next = 1'b0;
    need_icv   = 1'b0;
    stored     = head_data;
    fresh_data = head_data;
    from_head  = 4'd0;
    from_next  = 4'd0;
    for (int position = 0; position < 4; position++) begin
      logic [4:0] offset;
      logic [3:0] icv_index;
      offset    = base_offset + 5'(position);
      icv_index = head_icv_offset + 4'(position);
      case (head_class[2 * position +: 2])
        CLASS_CIPHER: begin
          fresh_data[8 * position +: 8] = result_data[127 - 8 * offset[3:0] -: 8];
          if (offset[4]) begin
            need_next                 = 1'b1;
            from_next[position]       = 1'b1;
            stored[8 * position +: 8] = next_block[127 - 8 * offset[3:0] -: 8];
          end else begin
            need_head                 = 1'b1;
            from_head[position]       = 1'b1;
            stored[8 * position +: 8] = head_block[127 - 8 * offset[3:0] -: 8];
          end
        end
        CLASS_ICV: begin
          need_icv                  = 1'b1;
          stored[8 * position +: 8] = icv[127 - 8 * icv_index -: 8];
        end
        CLASS_ZERO: begin
          stored[8 * position +: 8] = 8'd0;
        end
        default: begin
        end
      endcase
    end
  end

  assign fresh = (from_head & {4{head_arriving}}) | (from_next & {4{next_arriving}});

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      merged[8 * position +: 8] = fresh[position] ? fresh_data[8 * position +: 8] : stored[8 * position +: 8];
    end
  end

  assign data_ready = (!need_head | (head_valid & (slot_returned[head_slot] | head_arriving)))
                    & (!need_next | (next_valid & (slot_returned[next_slot] | next_arriving)))
                    & (!need_icv | icv_present);

  // outer header rewrite
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  logic [15:0] low_field;
  logic [15:0] high_field;
  logic [15:0] low_grown;
  logic [15:0] high_grown;
  logic [15:0] checksum_delta;
  logic [15:0] new_delta;
  logic [15:0] new_checksum;
  logic [31:0] rewritten;

  // Rewritten fields are outer header bytes, which never hold ciphertext,
  // ICV or zero fill, so they are taken from the queued beat and the
  // rewrite runs beside the merge.
  assign low_field    = {head_data[7:0], head_data[15:8]};
  assign high_field   = {head_data[23:16], head_data[31:24]};
  assign low_grown    = low_field + growth;
  assign high_grown   = high_field + growth;
  assign new_delta    = ones_add(~low_field, low_grown);
  assign new_checksum = ~ones_add(~low_field, checksum_delta);

  logic [15:0] low_rewrite;
  logic [15:0] high_rewrite;
  logic        low_replace;
  logic        high_replace;

  always_comb begin
    low_rewrite  = 16'd0;
    high_rewrite = {high_grown[7:0], high_grown[15:8]};
    low_replace  = 1'b0;
    high_replace = 1'b0;
    case (head_field)
      FIELD_IP4_LEN: begin
        low_rewrite = {low_grown[7:0], low_grown[15:8]};
        low_replace = 1'b1;
      end
      FIELD_IP4_SUM: begin
        low_rewrite = {new_checksum[7:0], new_checksum[15:8]};
        low_replace = 1'b1;
      end
      FIELD_UDP_SUM: begin
        low_replace = 1'b1;
      end
      FIELD_IP6_LEN, FIELD_UDP_LEN: begin
        high_replace = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign rewritten[15:0]  = (encrypt && low_replace)  ? low_rewrite  : merged[15:0];
  assign rewritten[31:16] = (encrypt && high_replace) ? high_rewrite : merged[31:16];

  always_ff @(posedge clk) begin
    if (leave && encrypt && head_field == FIELD_IP4_LEN) begin
      checksum_delta <= new_delta;
    end
  end

  // --------------------------------------------------------------------------
  // Departure
  // --------------------------------------------------------------------------
  logic skid_valid;
  logic drop;
  logic send;
  logic take;
  logic last_error;

  assign drop       = (frame_kind == RESOLVE_DISCARD);
  assign send       = head_present & frame_known & eligible & !drop & !skid_valid & data_ready;
  assign leave      = send | (head_present & frame_known & eligible & drop);
  assign take       = m_axis_tvalid & m_axis_tready;
  assign last_error = head_error & head_last & encrypt;

  assign release_count = (leave && encrypt) ? head_close : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icv_pop <= 1'b0;
    end else begin
      icv_pop <= leave & (frame_kind == RESOLVE_ENCRYPT) & head_last;
    end
  end

  // output register with one skid entry, so that only the output stage
  // depends on m_axis_tready
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic        skid_user;
  logic        load_output;
  logic        load_skid;

  assign load_output = send & (!m_axis_tvalid | take);
  assign load_skid   = send & m_axis_tvalid & !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (take && skid_valid) begin
        m_axis_tvalid <= 1'b1;
        skid_valid    <= 1'b0;
      end else if (load_output) begin
        m_axis_tvalid <= 1'b1;
      end else if (take) begin
        m_axis_tvalid <= 1'b0;
      end
      if (load_skid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
    end else if (load_output) begin
      m_axis_tdata <= rewritten;
      m_axis_tkeep <= head_keep;
      m_axis_tlast <= head_last;
      m_axis_tuser <= last_error;
    end
    if (load_skid) begin
      skid_data <= rewritten;
      skid_keep <= head_keep;
      skid_last <= head_last;
      skid_user <= last_error;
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
      assert (!(write_valid && used == 7'd64 && !leave))
        else $error("output queue overflow");
      assert (!(resolve_valid && frame_count == 7'd64))
        else $error("frame decision queue overflow");
      assert (!(consume && eligible_count == 7'd0))
        else $error("beat left before its delay");
      assert (head_present == (prefetch_count != 2'd0)
              && {1'b0, prefetch_count} == {2'b00, head_present} + {1'b0, behind_count})
        else $error("prefetch head and behind counts differ from the prefetch count");
      assert (frame_count == 7'd0 || frame_head == frame_entry[frame_read])
        else $error("frame decision head register differs from the queue's head entry");
      assert (head_hot[0] == (SLOTS'(1) << head_slot) && head_hot[1] == (SLOTS'(1) << head_slot)
              && next_hot[0] == (SLOTS'(1) << next_slot) && next_hot[1] == (SLOTS'(1) << next_slot))
        else $error("one-hot slot copies differ from the head and next slots");
    end
  end

endmodule
