// ============================================================================
// mse_lane.sv
// Cipher lane with its chain stations
// ============================================================================
module mse_lane
  import mse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  input  logic [1:0]   lane_id,

  // near side, broadcast and blocks in
  input  logic         bc_in_valid,
  input  logic         bc_in_tag,
  input  logic [255:0] bc_in_key,
  input  logic [511:0] bc_in_hpow,
  input  logic [95:0]  bc_in_iv,
  input  logic         blk_in_valid,
  input  logic [1:0]   blk_in_lane,
  input  logic [2:0]   blk_in_kind,
  input  logic         blk_in_tag,
  input  logic         blk_in_last,
  input  logic [1:0]   blk_in_power,
  input  logic [3:0]   blk_in_bytes,
  input  logic [3:0]   blk_in_seq,
  input  logic [127:0] blk_in_data,

  // near side, results out
  output logic         ct_out_valid,
  output logic         ct_out_kind,
  output logic [3:0]   ct_out_seq,
  output logic [127:0] ct_out_data,
  output logic [3:0]   ct_out_ks_valid,
  output logic [3:0]   ct_out_ks_tag,
  output logic         ph_out_valid,
  output logic [1:0]   ph_out_lane,
  output logic         ph_out_tag,
  output logic [127:0] ph_out_data,

  // far side, copies out
  output logic         bc_out_valid,
  output logic         bc_out_tag,
  output logic [255:0] bc_out_key,
  output logic [511:0] bc_out_hpow,
  output logic [95:0]  bc_out_iv,
  output logic         blk_out_valid,
  output logic [1:0]   blk_out_lane,
  output logic [2:0]   blk_out_kind,
  output logic         blk_out_tag,
  output logic         blk_out_last,
  output logic [1:0]   blk_out_power,
  output logic [3:0]   blk_out_bytes,
  output logic [3:0]   blk_out_seq,
  output logic [127:0] blk_out_data,

  // far side, results in
  input  logic         ct_in_valid,
  input  logic         ct_in_kind,
  input  logic [3:0]   ct_in_seq,
  input  logic [127:0] ct_in_data,
  input  logic [3:0]   ct_in_ks_valid,
  input  logic [3:0]   ct_in_ks_tag,
  input  logic         ph_in_valid,
  input  logic [1:0]   ph_in_lane,
  input  logic         ph_in_tag,
  input  logic [127:0] ph_in_data
);

  // ==========================================================================
  // Reset station
  // ==========================================================================
  logic       reset_n;
  logic [1:0] lane_number;

  // The lane number is a constant of each copy. It is registered here so
  // that its wide fanout starts at a register and not at a port.
  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    lane_number <= lane_id;
  end

  assign scan_out = 2'b00;

  // ==========================================================================
  // Input stations
  // ==========================================================================
  // The block decode is registered with the block, so that clock gate
  // enables downstream start at registers.
  logic commit;
  logic halt;
  logic stop;
  logic keyed;
  logic hashed;
  logic in_own;
  logic in_data;
  logic in_mask;

  assign in_own  = blk_in_valid && (blk_in_lane == lane_number);
  assign in_data = blk_in_kind == KIND_DATA;
  assign in_mask = blk_in_kind == KIND_AAD_MASK;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit <= 1'b0;
      halt   <= 1'b0;
      stop   <= 1'b0;
      keyed  <= 1'b0;
      hashed <= 1'b0;
    end else begin
      commit <= blk_in_valid && (blk_in_kind == KIND_INFO);
      halt   <= blk_in_valid && (blk_in_kind == KIND_HALT);
      stop   <= in_own && (blk_in_kind == KIND_END);
      keyed  <= in_own && (in_data || in_mask);
      hashed <= in_own && (in_data || in_mask || (blk_in_kind == KIND_AAD) || (blk_in_kind == KIND_LEN));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blk_out_valid <= 1'b0;
      blk_out_lane  <= 2'd0;
      blk_out_kind  <= KIND_INFO;
      blk_out_tag   <= 1'b0;
      blk_out_last  <= 1'b0;
      blk_out_power <= 2'd0;
      blk_out_bytes <= 4'd0;
      blk_out_seq   <= 4'd0;
      bc_out_valid  <= 1'b0;
      bc_out_tag    <= 1'b0;
    end else begin
      blk_out_valid <= blk_in_valid;
      blk_out_lane  <= blk_in_lane;
      blk_out_kind  <= blk_in_kind;
      blk_out_tag   <= blk_in_tag;
      blk_out_last  <= blk_in_last;
      blk_out_power <= blk_in_power;
      blk_out_bytes <= blk_in_bytes;
      blk_out_seq   <= blk_in_seq;
      bc_out_valid  <= bc_in_valid;
      bc_out_tag    <= bc_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    blk_out_data <= blk_in_data;
  end

  // The broadcast runs on the free clock. The sender holds the context
  // between frames, and a clock gate here would need its enable straight
  // from the port within the gate's early clock.
  always_ff @(posedge clk) begin
    bc_out_key  <= bc_in_key;
    bc_out_hpow <= bc_in_hpow;
    bc_out_iv   <= bc_in_iv;
  end

  // ==========================================================================
  // Message decode
  // ==========================================================================
  logic near;
  logic is_data;
  logic is_mask;

  assign near    = lane_number[1] ^ lane_number[0];
  assign is_data = blk_out_kind == KIND_DATA;
  assign is_mask = blk_out_kind == KIND_AAD_MASK;

  // ==========================================================================
  // Context store
  // ==========================================================================
  logic         cipher_tag;
  logic [255:0] cipher_key;
  logic [95:0]  cipher_iv;
  logic         power_tag;
  logic [1:0]   power_index;
  logic [127:0] power_value;

  mse_lane_context u_context (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (bc_out_valid),
    .write_tag  (bc_out_tag),
    .write_key  (bc_out_key),
    .write_hpow (bc_out_hpow),
    .write_iv   (bc_out_iv),
    .cipher_tag (cipher_tag),
    .cipher_key (cipher_key),
    .cipher_iv  (cipher_iv),
    .hash_tag   (power_tag),
    .hash_index (power_index),
    .hash_power (power_value)
  );

  // ==========================================================================
  // Keystream
  // ==========================================================================
  logic         ready;
  logic         ready_tag;
  logic [127:0] keystream;
  logic         made;
  logic         made_tag;
  logic [1:0]   slot_busy;

  mse_lane_keystream u_keystream (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lane_id       (lane_number),
    .commit        (commit),
    .commit_tag    (blk_out_tag),
    .commit_blocks (blk_out_data[15:0]),
    .halt          (halt),
    .halt_tag      (blk_out_tag),
    .halt_limit    (blk_out_data[15:0]),
    .stop          (stop),
    .stop_tag      (blk_out_tag),
    .broadcast     (bc_out_valid),
    .broadcast_tag (bc_out_tag),
    .context_tag   (cipher_tag),
    .context_key   (cipher_key),
    .context_iv    (cipher_iv),
    .consume       (keyed),
    .ready         (ready),
    .ready_tag     (ready_tag),
    .keystream     (keystream),
    .made          (made),
    .made_tag      (made_tag),
    .slot_busy     (slot_busy)
  );

  // ==========================================================================
  // XOR and hash input
  // ==========================================================================
  // Bytes past blk_bytes are zeroed before hashing, and 0 stands for 16.
  logic [127:0] cipher;
  logic [3:0]   last_byte;
  logic [15:0]  byte_keep;
  logic [127:0] byte_mask;
  logic [127:0] hash_block;

  assign cipher    = blk_out_data ^ keystream;
  assign last_byte = blk_out_bytes - 4'd1;
  assign byte_keep = 16'hffff << (~last_byte);

  for (genvar i = 0; i < 16; i++) begin : g_byte_mask
    assign byte_mask[8 * i +: 8] = {8{byte_keep[i]}};
  end

  assign hash_block = is_data ? (cipher & byte_mask) : blk_out_data;

  // ==========================================================================
  // GHASH
  // ==========================================================================
  logic         hash_valid;
  logic         hash_tag;
  logic [127:0] hash_value;

  mse_lane_ghash u_ghash (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (hashed || stop),
    .push_close   (stop),
    .push_block   (hash_block),
    .push_tag     (blk_out_tag),
    .push_last    (blk_out_last),
    .push_power   (blk_out_power),
    .power_tag    (power_tag),
    .power_index  (power_index),
    .power_value  (power_value),
    .hash_blocked (ph_in_valid),
    .hash_valid   (hash_valid),
    .hash_tag     (hash_tag),
    .hash_value   (hash_value)
  );

  // ==========================================================================
  // Result delay
  // ==========================================================================
  // A near lane holds its own results two more cycles so that every result
  // reaches the frame partition four cycles after its block left it.
  logic         result_valid [3];
  logic         result_kind  [3];
  logic [3:0]   result_seq   [3];
  logic [127:0] result_data  [3];
  logic         own_valid;
  logic         own_kind;
  logic [3:0]   own_seq;
  logic [127:0] own_data;

  assign result_valid[0] = keyed;
  assign result_kind[0]  = is_mask ? CT_KIND_MASK : CT_KIND_DATA;
  assign result_seq[0]   = blk_out_seq;
  assign result_data[0]  = is_mask ? keystream : cipher;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid[1] <= 1'b0;
      result_valid[2] <= 1'b0;
    end else begin
      result_valid[1] <= result_valid[0] && near;
      result_valid[2] <= result_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    result_kind[1] <= result_kind[0];
    result_seq[1]  <= result_seq[0];
    result_data[1] <= result_data[0];
    result_kind[2] <= result_kind[1];
    result_seq[2]  <= result_seq[1];
    result_data[2] <= result_data[1];
  end

  assign own_valid = near ? result_valid[2] : result_valid[0];
  assign own_kind  = near ? result_kind[2] : result_kind[0];
  assign own_seq   = near ? result_seq[2] : result_seq[0];
  assign own_data  = near ? result_data[2] : result_data[0];

  // ==========================================================================
  // Result stations
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ct_out_valid    <= 1'b0;
      ct_out_kind     <= CT_KIND_DATA;
      ct_out_seq      <= 4'd0;
      ct_out_ks_valid <= 4'd0;
      ct_out_ks_tag   <= 4'd0;
      ph_out_valid    <= 1'b0;
      ph_out_lane     <= 2'd0;
      ph_out_tag      <= 1'b0;
    end else begin
      ct_out_valid <= ct_in_valid || own_valid;
      ct_out_kind  <= own_valid ? own_kind : ct_in_kind;
      ct_out_seq   <= own_valid ? own_seq : ct_in_seq;
      for (int lane = 0; lane < 4; lane++) begin
        ct_out_ks_valid[lane] <= ct_in_ks_valid[lane] || (made && (lane_number == 2'(lane)));
        ct_out_ks_tag[lane]   <= (made && (lane_number == 2'(lane))) ? made_tag : ct_in_ks_tag[lane];
      end
      ph_out_valid <= ph_in_valid || hash_valid;
      ph_out_lane  <= ph_in_valid ? ph_in_lane : lane_number;
      ph_out_tag   <= ph_in_valid ? ph_in_tag : hash_tag;
    end
  end

  always_ff @(posedge clk) begin
    ct_out_data <= own_valid ? own_data : ct_in_data;
    ph_out_data <= ph_in_valid ? ph_in_data : hash_value;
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
    .rst_n     (reset_n),
    .checks_on (checks_on)
  );

  // Sends on one chain are one a cycle, so own and passing results never meet.
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(own_valid && ct_in_valid));

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(made && ct_in_ks_valid[lane_number]));

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(keyed && (!ready || (ready_tag != blk_out_tag))));

  // A partial hash leaves only once the slot has no keystream work left.
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(hash_valid && slot_busy[hash_tag]));

endmodule
