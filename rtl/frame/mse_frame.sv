// ============================================================================
// mse_frame.sv
// Frame partition of the MACsec transmit engine
// ============================================================================
module mse_frame import mse_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // frame input
  input  logic [31:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // frame output
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // context request
  output logic         ctx_valid,
  output logic [7:0]   ctx_sa,
  output logic [63:0]  ctx_pn,
  output logic         ctx_tag,

  // broadcast from the top
  input  logic         bc_in_valid,
  input  logic         bc_in_tag,
  input  logic [255:0] bc_in_key,
  input  logic [511:0] bc_in_hpow,
  input  logic [95:0]  bc_in_iv,

  // broadcast to lane 1
  output logic         bc_west_valid,
  output logic         bc_west_tag,
  output logic [255:0] bc_west_key,
  output logic [511:0] bc_west_hpow,
  output logic [95:0]  bc_west_iv,

  // broadcast to lane 2
  output logic         bc_east_valid,
  output logic         bc_east_tag,
  output logic [255:0] bc_east_key,
  output logic [511:0] bc_east_hpow,
  output logic [95:0]  bc_east_iv,

  // blocks to lanes 1 and 0
  output logic         blk_west_valid,
  output logic [1:0]   blk_west_lane,
  output logic [2:0]   blk_west_kind,
  output logic         blk_west_tag,
  output logic         blk_west_last,
  output logic [1:0]   blk_west_power,
  output logic [3:0]   blk_west_bytes,
  output logic [3:0]   blk_west_seq,
  output logic [127:0] blk_west_data,

  // blocks to lanes 2 and 3
  output logic         blk_east_valid,
  output logic [1:0]   blk_east_lane,
  output logic [2:0]   blk_east_kind,
  output logic         blk_east_tag,
  output logic         blk_east_last,
  output logic [1:0]   blk_east_power,
  output logic [3:0]   blk_east_bytes,
  output logic [3:0]   blk_east_seq,
  output logic [127:0] blk_east_data,

  // results from lanes 1 and 0
  input  logic         ct_west_valid,
  input  logic         ct_west_kind,
  input  logic [3:0]   ct_west_seq,
  input  logic [127:0] ct_west_data,
  input  logic [3:0]   ct_west_ks_valid,
  input  logic [3:0]   ct_west_ks_tag,

  // results from lanes 2 and 3
  input  logic         ct_east_valid,
  input  logic         ct_east_kind,
  input  logic [3:0]   ct_east_seq,
  input  logic [127:0] ct_east_data,
  input  logic [3:0]   ct_east_ks_valid,
  input  logic [3:0]   ct_east_ks_tag,

  // partial hashes
  input  logic         ph_west_valid,
  input  logic [1:0]   ph_west_lane,
  input  logic         ph_west_tag,
  input  logic [127:0] ph_west_data,
  input  logic         ph_east_valid,
  input  logic [1:0]   ph_east_lane,
  input  logic         ph_east_tag,
  input  logic [127:0] ph_east_data,

  // register operations
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_op,
  input  logic [7:0]   cfg_sa,
  input  logic         cfg_word,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_sa_valid
);

  localparam int SLOTS     = RETURN_BLOCKS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset station
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Broadcast stations
  // --------------------------------------------------------------------------
  // Each chain has a station bank at its edge of the partition. The banks
  // run on the free clock, because the top holds the context between frames
  // and a clock gate here would need its enable straight from the port.
  // They are separate instances so that synthesis keeps both, one at each
  // edge.
  logic station_valid;
  logic broadcast_arrived;
  logic broadcast_held;
  logic broadcast_release;

  // A broadcast for a slot still in use stays in the top's broadcast
  // register, which loads only at the next context request, and the banks
  // pass it on once the slot is released.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      station_valid     <= 1'b0;
      broadcast_arrived <= 1'b0;
      broadcast_held    <= 1'b0;
    end else begin
      station_valid     <= (bc_in_valid | broadcast_held) & broadcast_release;
      broadcast_arrived <= bc_in_valid;
      broadcast_held    <= (bc_in_valid | broadcast_held) & !broadcast_release;
    end
  end

  mse_frame_station u_west_station (
    .clk      (clk),
    .in_tag   (bc_in_tag),
    .in_key   (bc_in_key),
    .in_hpow  (bc_in_hpow),
    .in_iv    (bc_in_iv),
    .out_tag  (bc_west_tag),
    .out_key  (bc_west_key),
    .out_hpow (bc_west_hpow),
    .out_iv   (bc_west_iv)
  );

  mse_frame_station u_east_station (
    .clk      (clk),
    .in_tag   (bc_in_tag),
    .in_key   (bc_in_key),
    .in_hpow  (bc_in_hpow),
    .in_iv    (bc_in_iv),
    .out_tag  (bc_east_tag),
    .out_key  (bc_east_key),
    .out_hpow (bc_east_hpow),
    .out_iv   (bc_east_iv)
  );

  assign bc_west_valid = station_valid;
  assign bc_east_valid = station_valid;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic        accept_pulse;
  logic        request_valid;
  logic [7:0]  request_sa;
  logic        class_valid;
  logic        class_vxlan;
  logic        class_malformed;
  logic        class_frame;
  logic [15:0] class_length;
  logic [15:0] class_blocks;
  logic        lookup_clear;
  logic        arm_valid;
  logic        arm_frame;
  logic        arm_sc;

  logic        beat_valid;
  logic        beat_pop;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [2:0]  beat_field;
  logic        beat_vxlan;
  logic        beat_after;
  logic        beat_at_tag;
  logic [1:0]  beat_phase;
  logic [3:0]  beat_secure;
  logic [3:0]  beat_zero;
  logic        beat_end;
  logic        beat_short;
  logic        beat_icv;
  logic        beat_error;

  mse_frame_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_pulse  (accept_pulse),
    .request_valid (request_valid),
    .request_sa    (request_sa),
    .class_valid   (class_valid),
    .class_vxlan   (class_vxlan),
    .class_malformed (class_malformed),
    .class_frame   (class_frame),
    .class_length  (class_length),
    .class_blocks  (class_blocks),
    .class_ended   (class_ended),
    .class_bare    (class_bare),
    .lookup_clear  (lookup_clear),
    .arm_valid     (arm_valid),
    .arm_frame     (arm_frame),
    .arm_sc        (arm_sc),
    .beat_valid    (beat_valid),
    .beat_pop      (beat_pop),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_field    (beat_field),
    .beat_vxlan    (beat_vxlan),
    .beat_after    (beat_after),
    .beat_at_tag   (beat_at_tag),
    .beat_phase    (beat_phase),
    .beat_secure   (beat_secure),
    .beat_zero     (beat_zero),
    .beat_end      (beat_end),
    .beat_short    (beat_short),
    .beat_icv      (beat_icv),
    .beat_error    (beat_error)
  );

  // --------------------------------------------------------------------------
  // Lookup and commit
  // --------------------------------------------------------------------------
  logic             decision_free;
  logic             decision_valid;
  logic             decision_encrypt;
  logic             decision_tag;
  logic             resolve_valid;
  logic [1:0]       resolve_kind;
  logic             resolve_sc;
  logic [1:0][7:0]  record_tci;
  logic [1:0][7:0]  record_short_length;
  logic [1:0][31:0] record_pn;
  logic [1:0][63:0] record_sci;
  logic [1:0][15:0] record_length;
  logic [1:0][15:0] record_blocks;
  logic [1:0]       record_sc;
  logic [1:0]       slot_release;

  mse_frame_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .request_valid       (request_valid),
    .request_sa          (request_sa),
    .class_valid         (class_valid),
    .class_vxlan         (class_vxlan),
    .class_malformed     (class_malformed),
    .class_frame         (class_frame),
    .class_length        (class_length),
    .class_blocks        (class_blocks),
    .class_ended         (class_ended),
    .class_bare          (class_bare),
    .lookup_clear        (lookup_clear),
    .arm_valid           (arm_valid),
    .arm_frame           (arm_frame),
    .arm_sc              (arm_sc),
    .ctx_valid           (ctx_valid),
    .ctx_sa              (ctx_sa),
    .ctx_pn              (ctx_pn),
    .ctx_tag             (ctx_tag),
    .context_arrived     (broadcast_arrived),
    .context_held        (broadcast_held),
    .context_sent        (station_valid),
    .context_release     (broadcast_release),
    .decision_free       (decision_free),
    .decision_valid      (decision_valid),
    .decision_encrypt    (decision_encrypt),
    .decision_tag        (decision_tag),
    .resolve_valid       (resolve_valid),
    .resolve_kind        (resolve_kind),
    .resolve_sc          (resolve_sc),
    .record_tci          (record_tci),
    .record_short_length (record_short_length),
    .record_pn           (record_pn),
    .record_sci          (record_sci),
    .record_length       (record_length),
    .record_blocks       (record_blocks),
    .record_sc           (record_sc),
    .slot_release        (slot_release),
    .cfg_valid           (cfg_valid),
    .cfg_op              (cfg_op),
    .cfg_sa              (cfg_sa),
    .cfg_word            (cfg_word),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_sa_valid        (cfg_sa_valid)
  );

  // --------------------------------------------------------------------------
  // Insertion and packing
  // --------------------------------------------------------------------------
  logic         push_valid;
  logic [2:0]   push_kind;
  logic [1:0]   push_lane;
  logic         push_last;
  logic [1:0]   push_power;
  logic [3:0]   push_bytes;
  logic         push_tag;
  logic [127:0] push_data;
  logic         push_ready;
  logic         halt_valid;
  logic         halt_tag;
  logic [15:0]  halt_limit;
  logic         queue_room;
  logic         write_valid;
  logic [63:0]  write_word;

  mse_frame_insert u_insert (
    .clk                 (clk),
    .rst_n               (reset_n),
    .beat_valid          (beat_valid),
    .beat_pop            (beat_pop),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_field          (beat_field),
    .beat_vxlan          (beat_vxlan),
    .beat_after          (beat_after),
    .beat_at_tag         (beat_at_tag),
    .beat_phase          (beat_phase),
    .beat_secure         (beat_secure),
    .beat_zero           (beat_zero),
    .beat_end            (beat_end),
    .beat_short          (beat_short),
    .beat_icv            (beat_icv),
    .beat_error          (beat_error),
    .decision_valid      (decision_valid),
    .decision_encrypt    (decision_encrypt),
    .decision_tag        (decision_tag),
    .decision_free       (decision_free),
    .record_tci          (record_tci),
    .record_short_length (record_short_length),
    .record_pn           (record_pn),
    .record_sci          (record_sci),
    .record_length       (record_length),
    .record_blocks       (record_blocks),
    .record_sc           (record_sc),
    .push_valid          (push_valid),
    .push_kind           (push_kind),
    .push_lane           (push_lane),
    .push_last           (push_last),
    .push_power          (push_power),
    .push_bytes          (push_bytes),
    .push_tag            (push_tag),
    .push_data           (push_data),
    .push_ready          (push_ready),
    .halt_valid          (halt_valid),
    .halt_tag            (halt_tag),
    .halt_limit          (halt_limit),
    .queue_room          (queue_room),
    .write_valid         (write_valid),
    .write_word          (write_word)
  );

  // --------------------------------------------------------------------------
  // Lane messages and results
  // --------------------------------------------------------------------------
  logic                    head_valid;
  logic [SLOT_BITS-1:0]    head_slot;
  logic                    next_valid;
  logic [SLOT_BITS-1:0]    next_slot;
  logic [1:0][SLOTS-1:0]   head_hot;
  logic [1:0][SLOTS-1:0]   next_hot;
  logic [SLOTS-1:0]        slot_returned;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [1:0]              release_count;
  logic                    result_valid;
  logic [SLOT_BITS-1:0]    result_slot;
  logic [127:0]            result_data;
  logic                    icv_present;
  logic [127:0]            icv_head;
  logic                    icv_pop;

  mse_frame_blocks #(
    .SLOTS (SLOTS)
  ) u_blocks (
    .clk              (clk),
    .rst_n            (reset_n),
    .push_valid       (push_valid),
    .push_kind        (push_kind),
    .push_lane        (push_lane),
    .push_last        (push_last),
    .push_power       (push_power),
    .push_bytes       (push_bytes),
    .push_tag         (push_tag),
    .push_data        (push_data),
    .push_ready       (push_ready),
    .halt_valid       (halt_valid),
    .halt_tag         (halt_tag),
    .halt_limit       (halt_limit),
    .commit_valid     (decision_valid & decision_encrypt),
    .commit_tag       (decision_tag),
    .slot_release     (slot_release),
    .icv_present      (icv_present),
    .icv_head         (icv_head),
    .icv_pop          (icv_pop),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .head_hot         (head_hot),
    .next_hot         (next_hot),
    .slot_returned    (slot_returned),
    .slot_data        (slot_data),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_data      (result_data),
    .release_count    (release_count),
    .blk_west_valid   (blk_west_valid),
    .blk_west_lane    (blk_west_lane),
    .blk_west_kind    (blk_west_kind),
    .blk_west_tag     (blk_west_tag),
    .blk_west_last    (blk_west_last),
    .blk_west_power   (blk_west_power),
    .blk_west_bytes   (blk_west_bytes),
    .blk_west_seq     (blk_west_seq),
    .blk_west_data    (blk_west_data),
    .ct_west_valid    (ct_west_valid),
    .ct_west_kind     (ct_west_kind),
    .ct_west_seq      (ct_west_seq),
    .ct_west_data     (ct_west_data),
    .ct_west_ks_valid (ct_west_ks_valid),
    .ct_west_ks_tag   (ct_west_ks_tag),
    .ph_west_valid    (ph_west_valid),
    .ph_west_lane     (ph_west_lane),
    .ph_west_tag      (ph_west_tag),
    .ph_west_data     (ph_west_data),
    .blk_east_valid   (blk_east_valid),
    .blk_east_lane    (blk_east_lane),
    .blk_east_kind    (blk_east_kind),
    .blk_east_tag     (blk_east_tag),
    .blk_east_last    (blk_east_last),
    .blk_east_power   (blk_east_power),
    .blk_east_bytes   (blk_east_bytes),
    .blk_east_seq     (blk_east_seq),
    .blk_east_data    (blk_east_data),
    .ct_east_valid    (ct_east_valid),
    .ct_east_kind     (ct_east_kind),
    .ct_east_seq      (ct_east_seq),
    .ct_east_data     (ct_east_data),
    .ct_east_ks_valid (ct_east_ks_valid),
    .ct_east_ks_tag   (ct_east_ks_tag),
    .ph_east_valid    (ph_east_valid),
    .ph_east_lane     (ph_east_lane),
    .ph_east_tag      (ph_east_tag),
    .ph_east_data     (ph_east_data)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  mse_frame_egress #(
    .SLOTS (SLOTS)
  ) u_egress (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .queue_room    (queue_room),
    .accept_pulse  (accept_pulse),
    .resolve_valid (resolve_valid),
    .resolve_kind  (resolve_kind),
    .resolve_sc    (resolve_sc),
    .icv_pop       (icv_pop),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .next_valid    (next_valid),
    .next_slot     (next_slot),
    .head_hot      (head_hot),
    .next_hot      (next_hot),
    .slot_returned (slot_returned),
    .slot_data     (slot_data),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_data   (result_data),
    .release_count (release_count),
    .icv_present   (icv_present),
    .icv_head      (icv_head),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
