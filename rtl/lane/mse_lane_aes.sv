// ============================================================================
// mse_lane_aes.sv
// AES-256 encryption, one round per cycle
// ============================================================================
module mse_lane_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prepare,
  input  logic         start,
  input  logic         start_tag,
  input  logic [255:0] start_key,
  input  logic [127:0] start_block,
  input  logic         cancel,
  output logic         busy,
  output logic         tag,
  output logic         finishing,
  output logic         done,
  output logic [127:0] result
);

  localparam int LAST_ROUND = 14;

  logic         datapath_clk;
  logic [127:0] state;
  logic [255:0] round_key;
  logic [3:0]   round;

  // ==========================================================================
  // Round control
  // ==========================================================================
  // The round key register holds keys r - 1 and r while round r runs, and
  // its low half is the key of the round.
  assign finishing = busy && (round == 4'(LAST_ROUND));
  assign done      = finishing && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      tag   <= 1'b0;
      round <= 4'd0;
    end else if (start) begin
      busy  <= 1'b1;
      tag   <= start_tag;
      round <= 4'd1;
    end else if (busy) begin
      busy  <= !cancel && (round != 4'(LAST_ROUND));
      round <= round + 4'd1;
    end
  end

  // ==========================================================================
  // Round function
  // ==========================================================================
  logic [7:0]   state_byte   [16];
  logic [7:0]   sub_byte     [16];
  logic [7:0]   shifted_byte [16];
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;

  for (genvar i = 0; i < 16; i++) begin : g_sub
    assign state_byte[i] = state[127 - 8 * i -: 8];

    mse_lane_sbox u_sbox (
      .data_in  (state_byte[i]),
      .data_out (sub_byte[i])
    );
  end

  // shift rows
  for (genvar column = 0; column < 4; column++) begin : g_shift
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted_byte[4 * column + row] = sub_byte[4 * ((column + row) % 4) + row];
      assign shifted[127 - 8 * (4 * column + row) -: 8] = shifted_byte[4 * column + row];
    end
  end

  // mix columns
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted_byte[4 * column];
    assign a1 = shifted_byte[4 * column + 1];
    assign a2 = shifted_byte[4 * column + 2];
    assign a3 = shifted_byte[4 * column + 3];

    assign mixed[127 - 32 * column -: 8]      = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[127 - 32 * column - 8 -: 8]  = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign mixed[127 - 32 * column - 16 -: 8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign mixed[127 - 32 * column - 24 -: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  assign round_out = mixed ^ round_key[127:0];
  assign result    = shifted ^ round_key[127:0];

  // ==========================================================================
  // Key expansion
  // ==========================================================================
  // Round r makes key r + 1 from keys r - 1 and r. Odd rounds rotate and add
  // the round constant, even rounds only substitute. SubWord is taken before
  // the rotation, which is the same because it works byte by byte.
  logic [31:0]  last_word;
  logic [31:0]  substituted;
  logic [31:0]  rotated;
  logic [31:0]  temp;
  logic [7:0]   round_constant;
  logic [127:0] older_key;
  logic [127:0] older_sum;
  logic [127:0] next_key;

  assign older_key = round_key[255:128];
  assign last_word = round_key[31:0];

  for (genvar i = 0; i < 4; i++) begin : g_key_sub
    mse_lane_sbox u_sbox (
      .data_in  (last_word[31 - 8 * i -: 8]),
      .data_out (substituted[31 - 8 * i -: 8])
    );
  end

  assign round_constant = 8'h01 << round[3:1];
  assign rotated        = {substituted[23:0], substituted[31:24]};
  assign temp           = round[0] ? (rotated ^ {round_constant, 24'h0}) : substituted;

  // The running XOR of the older key's words is formed from registers alone,
  // so temp passes one XOR instead of four.
  assign older_sum[127:96] = older_key[127:96];
  assign older_sum[95:64]  = older_sum[127:96] ^ older_key[95:64];
  assign older_sum[63:32]  = older_sum[95:64] ^ older_key[63:32];
  assign older_sum[31:0]   = older_sum[63:32] ^ older_key[31:0];
  assign next_key          = older_sum ^ {4{temp}};

  // ==========================================================================
  // Datapath registers
  // ==========================================================================
  // The datapath clock runs whenever a start may come. prepare is a
  // register that covers every start, so the gate's enable never waits for
  // the start decision. Rounds run while idle change nothing that is read.
  mse_icg u_datapath_icg (
    .clk         (clk),
    .enable      (prepare || busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      state     <= start_block ^ start_key[255:128];
      round_key <= start_key;
    end else begin
      state     <= round_out;
      round_key <= {round_key[127:0], next_key};
    end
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
    !(start && busy));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(start && !prepare));

endmodule
