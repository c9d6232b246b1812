// ============================================================================
// mse_frame_ready.sv
// Next value of the port's ready register
// ============================================================================
// Synthesis maps this instance apart from the ingress, so that the beat's
// bits pass only these gates. The keep bits take three, since the ICV
// stall needs them to equal end_keep and they enter the compare in both
// polarities.
(* keep_hierarchy *)
module mse_frame_ready (
  input  logic       tvalid,
  input  logic       tlast,
  input  logic [3:0] tkeep,
  input  logic [3:0] end_keep,
  input  logic       idle_stop,
  input  logic       take_tag,
  input  logic       take_icv,
  input  logic       plain_stop,
  input  logic       last_stop,
  output logic       ready_next
);

  logic       stop;
  logic [3:0] keep_equal;
  logic       icv_end;
  logic       icv_taken;

  assign stop       = (take_tag & tkeep[2]) | (tlast & last_stop) | plain_stop;
  assign keep_equal = ~(tkeep ^ end_keep);
  assign icv_end    = tlast & (&keep_equal);
  assign icv_taken  = tvalid & take_icv;

  assign ready_next = !(idle_stop | (tvalid & stop) | (icv_taken & icv_end));

endmodule
