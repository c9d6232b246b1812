// ============================================================================
// mse_frame_station.sv
// Broadcast station register bank of one chain
// ============================================================================
// Synthesis keeps each bank as an instance of its own, because flattened
// banks with equal inputs would be merged into one.
(* keep_hierarchy *)
module mse_frame_station (
  input  logic         clk,
  input  logic         in_tag,
  input  logic [255:0] in_key,
  input  logic [511:0] in_hpow,
  input  logic [95:0]  in_iv,
  output logic         out_tag,
  output logic [255:0] out_key,
  output logic [511:0] out_hpow,
  output logic [95:0]  out_iv
);

  always_ff @(posedge clk) begin
    out_tag  <= in_tag;
    out_key  <= in_key;
    out_hpow <= in_hpow;
    out_iv   <= in_iv;
  end

endmodule
