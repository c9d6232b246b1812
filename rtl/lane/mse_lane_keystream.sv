// ============================================================================
// mse_lane_keystream.sv
// Counter schedule, AES engine and keystream buffer
// ============================================================================
module mse_lane_keystream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_id,

  // commits and early ends
  input  logic         commit,
  input  logic         commit_tag,
  input  logic [15:0]  commit_blocks,
  input  logic         halt,
  input  logic         halt_tag,
  input  logic [15:0]  halt_limit,
  input  logic         stop,
  input  logic         stop_tag,

  // slot written by a broadcast
  input  logic         broadcast,
  input  logic         broadcast_tag,

  // context read
  output logic         context_tag,
  input  logic [255:0] context_key,
  input  logic [95:0]  context_iv,

  // buffer head
  input  logic         consume,
  output logic         ready,
  output logic         ready_tag,
  output logic [127:0] keystream,

  // report of each block made
  output logic         made,
  output logic         made_tag,

  // slots with keystream work left
  output logic [1:0]   slot_busy
);

  // commit queue
  logic         current_valid;
  logic         current_tag;
  logic [15:0]  current_limit;
  logic         waiting_valid;
  logic         waiting_tag;
  logic [15:0]  waiting_limit;
  logic [15:0]  counter;
  logic [15:0]  first_counter;
  logic [16:0]  next_counter;
  logic [15:0]  running_block;
  logic [15:0]  commit_limit;
  logic         commit_work;
  logic         push_frame;
  logic         frame_finished;
  logic         drop_head;
  logic         drop_second;
  logic         halt_current;
  logic         halt_finished;
  logic         halt_cancel;
  logic [15:0]  waiting_limit_now;

  // speculative head
  logic         speculative;
  logic         speculative_made;
  logic         pending_valid;
  logic         pending_tag;
  logic         speculative_begin;
  logic         speculative_source;
  logic         speculative_stale;
  logic         speculative_fresh;
  logic         speculative_commit;
  logic         speculative_rewrite;
  logic         speculative_restart;
  logic         speculative_drop;
  logic         speculative_finished;
  logic         stop_any;
  logic         stop_any_tag;
  logic [15:0]  effective_limit;

  // AES engine
  logic         start;
  logic         space;
  logic         cancel_late;
  logic         aes_busy;
  logic         aes_tag;
  logic         aes_finishing;
  logic         aes_done;
  logic         aes_cancel;
  logic [127:0] aes_result;

  // keystream buffer
  logic         head_valid;
  logic         head_tag;
  logic [127:0] head_data;
  logic         head_clk;
  logic         second_valid;
  logic         second_tag;
  logic [127:0] second_data;
  logic         second_clk;
  logic         remove_head;
  logic         remove_second;
  logic         keep_second;
  logic         head_stays;
  logic         head_from_second;
  logic         head_clock_on;

  // ==========================================================================
  // Commit queue
  // ==========================================================================
  // The current frame is the one in production and the waiting frame is
  // committed behind it. Two context slots allow no third. A frame with no
  // counter for this lane is not queued, and lane 0 begins at counter 4.
  assign first_counter = (lane_id == 2'd0) ? 16'd4 : {14'd0, lane_id};
  assign commit_limit  = commit_blocks - 16'd2;
  assign commit_work   = (commit_blocks >= 16'd2) && (first_counter <= commit_limit);
  assign push_frame    = commit && commit_work && !speculative_fresh;

  // A broadcast with the queue empty starts the first block of its frame
  // before the commit, because INFO comes only at classification and the
  // tag mask and first ciphertext of a short frame would then be late. The
  // block is reported only once INFO arrives, so no credit is ever given for
  // a frame that is discarded, and a rewrite of the slot drops it.
  assign speculative_commit   = commit && current_valid && speculative && (commit_tag == current_tag);
  assign speculative_source   = broadcast ? broadcast_tag : pending_tag;
  assign speculative_stale    = (broadcast || pending_valid) && current_valid && speculative
                             && (speculative_source == current_tag);
  assign speculative_fresh    = speculative_commit && !speculative_stale;
  assign speculative_rewrite  = speculative_stale && !stop && !commit;
  // A rewrite of the slot restarts the block at once with the new context,
  // in the same cycle as the drop, since a drop and a fresh begin cost a
  // cycle more than a broadcast to an idle lane.
  assign speculative_restart  = speculative_rewrite && !waiting_valid;
  assign speculative_drop     = speculative_rewrite || (speculative_commit && (!commit_work || speculative_stale));
  assign speculative_begin    = (broadcast || pending_valid) && !current_valid && !waiting_valid && !commit && !stop;
  assign speculative_finished = speculative_fresh && commit_work && (counter != first_counter) && (counter > commit_limit);

  assign stop_any     = stop || speculative_drop;
  assign stop_any_tag = stop ? stop_tag : current_tag;

  assign next_counter   = {1'b0, counter} + 17'd4;
  assign effective_limit = speculative_fresh ? commit_limit : current_limit;
  assign frame_finished  = start && (!speculative || speculative_fresh) && (next_counter > {1'b0, effective_limit});
  assign drop_head      = frame_finished || speculative_finished || halt_finished
                       || (stop_any && current_valid && (current_tag == stop_any_tag));
  assign drop_second    = stop && waiting_valid && (waiting_tag == stop_tag);

  // A HALT brings the limit of a frame that ended early down to its last
  // block sent. A block already past it is cancelled, one still needed runs
  // on, and blocks already made stay until the frame's END. The running
  // block keeps its own number, and its slot tag is the AES unit's, so the
  // cancel holds whether or not its frame is still queued here: a frame
  // leaves the queue as its last block starts. A slot is written again only
  // after its frame's END, so a running block of the HALT's slot is the
  // halted frame's, unless it is a speculative block that no commit has
  // reached yet. The HALT limit meets only a comparator on its way to the
  // AES unit's done.
  assign halt_current      = halt && current_valid && !speculative && (current_tag == halt_tag);
  assign halt_finished     = halt_current && (counter > halt_limit);
  assign halt_cancel       = halt && aes_busy && (aes_tag == halt_tag)
                          && !(speculative && current_valid && (current_tag == halt_tag))
                          && (running_block > halt_limit);
  assign waiting_limit_now = (halt && waiting_tag == halt_tag) ? halt_limit : waiting_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else if (drop_head) begin
      current_valid <= (waiting_valid && !drop_second) || push_frame || speculative_restart;
      waiting_valid <= waiting_valid && !drop_second && push_frame;
    end else begin
      current_valid <= current_valid || push_frame || speculative_begin;
      waiting_valid <= (waiting_valid && !drop_second) || (current_valid && push_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculative      <= 1'b0;
      speculative_made <= 1'b0;
    end else if (drop_head || speculative_commit) begin
      speculative      <= speculative_restart;
      speculative_made <= 1'b0;
    end else if (speculative_begin) begin
      speculative      <= 1'b1;
      speculative_made <= 1'b0;
    end else if (speculative && aes_done && (aes_tag == current_tag)) begin
      speculative_made <= 1'b1;
    end
  end

  // A broadcast waits here while committed frames keep the engine busy, or
  // while the speculative block it replaces is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_tag   <= 1'b0;
    end else if (broadcast) begin
      pending_valid <= !speculative_begin && !speculative_restart && !(commit && (commit_tag == broadcast_tag));
      pending_tag   <= broadcast_tag;
    end else if (speculative_begin || speculative_restart || (commit && (commit_tag == pending_tag))) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (speculative_restart) begin
      current_tag <= speculative_source;
    end else if (drop_head) begin
      if (waiting_valid && !drop_second) begin
        current_tag   <= waiting_tag;
        current_limit <= waiting_limit_now;
        waiting_tag   <= commit_tag;
        waiting_limit <= commit_limit;
      end else begin
        current_tag   <= commit_tag;
        current_limit <= commit_limit;
      end
    end else if (speculative_begin) begin
      current_tag <= speculative_source;
    end else if (!current_valid) begin
      current_tag   <= commit_tag;
      current_limit <= commit_limit;
    end else if (speculative_fresh) begin
      current_limit <= commit_limit;
    end else if (push_frame) begin
      waiting_tag   <= commit_tag;
      waiting_limit <= commit_limit;
    end else if (halt_current) begin
      current_limit <= halt_limit;
    end else if (halt && waiting_valid && (waiting_tag == halt_tag)) begin
      waiting_limit <= halt_limit;
    end
  end

  // counter of the head frame
  always_ff @(posedge clk) begin
    if (drop_head || !current_valid) begin
      counter <= first_counter;
    end else if (start) begin
      counter <= next_counter[15:0];
    end
  end

  // number of the block in the AES unit
  always_ff @(posedge clk) begin
    if (start) begin
      running_block <= counter;
    end
  end

  // ==========================================================================
  // AES engine
  // ==========================================================================
  // Start looks at registers only, since it selects the whole AES datapath.
  // A block started in the cycle of its frame's early end is cancelled in the
  // next cycle instead.
  assign space       = !(head_valid && second_valid);
  assign start       = current_valid && !aes_busy && space && !speculative_stale && !(speculative && (counter != first_counter))
                    && !halt;
  assign aes_cancel  = (stop_any && aes_busy && (aes_tag == stop_any_tag)) || cancel_late || halt_cancel;
  assign context_tag = current_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_late <= 1'b0;
    end else begin
      cancel_late <= start && stop_any && (current_tag == stop_any_tag);
    end
  end

  mse_lane_aes u_aes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .prepare     (current_valid),
    .start       (start),
    .start_tag   (current_tag),
    .start_key   (context_key),
    .start_block ({context_iv, 16'd0, counter}),
    .cancel      (aes_cancel),
    .busy        (aes_busy),
    .tag         (aes_tag),
    .finishing   (aes_finishing),
    .done        (aes_done),
    .result      (aes_result)
  );

  assign made     = (aes_done && !(speculative && !speculative_fresh && (aes_tag == current_tag)))
                 || (speculative_fresh && commit_work && speculative_made);
  assign made_tag = aes_done ? aes_tag : current_tag;

  // ==========================================================================
  // Keystream buffer
  // ==========================================================================
  // Blocks of one frame sit ahead of the next frame's. An early end drops
  // the leading entries of its frame, and a dropped speculative block is
  // the trailing entry behind the previous frame's last block.
  assign remove_second = stop_any && second_valid && (second_tag == stop_any_tag);
  assign remove_head   = consume || (stop_any && head_valid && (head_tag == stop_any_tag));
  assign keep_second   = second_valid && !remove_second;
  assign head_stays    = head_valid && !remove_head;

  // entry moves and loads
  assign head_from_second = remove_head && keep_second;

  // Both clock gates open for the AES unit's last round (aes_finishing),
  // not for its done output, so the cancels of that round (the stop and
  // HALT compares on aes_cancel) stay out of their enables, which a clock
  // gate's early clock could not wait for. The block that a cancelled round
  // loads lands in an entry that is empty in the next cycle. An entry is
  // always free by then, since a block starts only with room for it. The
  // head gate's enable still takes the buffer's removal (head_from_second).
  assign head_clock_on    = head_from_second || (aes_finishing && !head_stays);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= head_stays || head_from_second || aes_done;
      second_valid <= (head_stays && keep_second) || ((head_stays || head_from_second) && aes_done);
    end
  end

  mse_icg u_head_icg (
    .clk         (clk),
    .enable      (head_clock_on),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The second entry takes every finished block. Where a finished block goes
  // to the head instead, the second entry is empty in the next cycle, so the
  // block it takes is never read. The gate's enable then starts at the AES
  // unit's last round and misses the buffer's removal logic, which a clock
  // gate's check, with its early clock, could not wait for.
  mse_icg u_second_icg (
    .clk         (clk),
    .enable      (aes_finishing),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_second) begin
      head_tag  <= second_tag;
      head_data <= second_data;
    end else begin
      head_tag  <= aes_tag;
      head_data <= aes_result;
    end
  end

  always_ff @(posedge second_clk) begin
    second_tag  <= aes_tag;
    second_data <= aes_result;
  end

  assign ready     = head_valid;
  assign ready_tag = head_tag;
  assign keystream = head_data;

  // ==========================================================================
  // Slot activity
  // ==========================================================================
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_busy[slot] = (current_valid && (current_tag == 1'(slot)))
                          || (waiting_valid && (waiting_tag == 1'(slot)))
                          || (aes_busy && (aes_tag == 1'(slot)))
                          || (head_valid && (head_tag == 1'(slot)))
                          || (second_valid && (second_tag == 1'(slot)));
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every register starts at random in gate-level runs, so the checks wait
  // for the first reset of eight cycles. The flag drives nothing that
  // synthesis keeps.
  logic checks_on;

  mse_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(push_frame && waiting_valid && !drop_head));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(consume && !head_valid));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(aes_finishing && head_stays && keep_second));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(commit && speculative && (commit_tag != current_tag)));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(current_valid && waiting_valid && (current_tag == waiting_tag)));

endmodule
