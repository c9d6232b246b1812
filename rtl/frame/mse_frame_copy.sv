// ============================================================================
// mse_frame_copy.sv
// Register copy kept as an instance of its own
// ============================================================================
// Synthesis merges registers that load equal values. Where the partition
// loads one value into two registers on purpose, one for each chain edge or
// one for an output port beside one for its own logic, each copy stands in
// an instance that synthesis keeps, so that each can be placed at its loads.
// A copy that loads in every cycle is built without the load, since its
// port would otherwise keep a multiplexer in front of each flop.
(* keep_hierarchy *)
module mse_frame_copy #(
  parameter int WIDTH  = 1,
  parameter bit ENABLE = 1'b1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (ENABLE) begin : g_load
    always_ff @(posedge clk) begin
      if (load) begin
        q <= d;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
