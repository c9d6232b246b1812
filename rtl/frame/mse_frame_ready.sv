// ============================================================================
// mse_frame_ready.sv
// Input ready and stall decisions on the beat's bits
// ============================================================================
// The beat's valid, last and keep bits arrive from the top's port 560 ps
// into the cycle. These decisions are an instance of their own, which
// synthesis maps apart, so that those bits pass only the last few gates
// ahead of the ready and stall registers.
(* keep_hierarchy *)
module mse_frame_ready (
  input  logic       tvalid,
  input  logic       tlast,
  input  logic [3:0] tkeep,
  input  logic [3:0] end_keep,
  input  logic       tag_due,
  input  logic       icv_due,
  input  logic       take_ready,
  input  logic       idle_go,
  input  logic       plain_go,
  input  logic       last_go,
  input  logic [3:0] tag_stall,
  input  logic [3:0] both_stall,
  output logic       ready_next,
  output logic       stall_hit,
  output logic [3:0] stall_load
);

  logic accept;
  logic mismatch;
  logic tag_hit;
  logic icv_hit;

  assign accept   = tvalid & take_ready;
  assign mismatch = |(tkeep ^ end_keep);
  assign tag_hit  = tag_due & tkeep[2];
  assign icv_hit  = icv_due & tlast & !mismatch;

  // ready for the next beat
  assign ready_next = (idle_go & !accept)
                    | (tvalid & !tag_hit & ((!tlast & plain_go)
                                           | (tlast & last_go & (mismatch | !icv_due))));

  // inserted beats ahead
  assign stall_hit  = accept & (tag_hit | icv_hit);
  assign stall_load = ({4{tag_hit & !icv_hit}} & tag_stall)
                    | ({4{icv_hit & !tag_hit}} & 4'd4)
                    | ({4{tag_hit & icv_hit}} & both_stall);

endmodule
