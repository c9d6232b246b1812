// ============================================================================
// mse_frame_take.sv
// Beat-side gates of the accept flag and ready
// ============================================================================
// Synthesis maps this instance apart from the ingress, which keeps each of
// the beat's bits one gate ahead of its flop.
(* keep_hierarchy *)
module mse_frame_take (
  input  logic tvalid,
  input  logic tlast,
  input  logic tag_keep,
  input  logic take_go,
  input  logic tag_due,
  input  logic plain_stop,
  input  logic last_stop,
  output logic accept_next,
  output logic ready_next
);

  assign accept_next = tvalid & take_go;

  // ready after a taken beat, ahead of the ICV check
  assign ready_next = !((tag_due & tag_keep) | (tlast & last_stop) | plain_stop);

endmodule
