// Ring round unit: lane-gated 1600-bit state register and one Keccak round.
module slh_round_unit (
  input  logic                           clk,
  input  logic                           test_mode,
  input  logic                           enable,
  input  logic [slh_pkg::STATE_BITS-1:0] state_in,
  input  logic [4:0]                     round_index,
  output logic [slh_pkg::STATE_BITS-1:0] state_out
);

  logic [24:0]                     lane_clk;
  logic [slh_pkg::STATE_BITS-1:0]  state_q;

  // STATE LANES
  for (genvar l = 0; l < 25; l++) begin : gen_lane
    logic [63:0] lane_q;

    slh_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      lane_q <= state_in[64*l +: 64];
    end

    assign state_q[64*l +: 64] = lane_q;
  end

  // ROUND
  slh_keccak_round u_round (
    .state_in    (state_q),
    .round_index (round_index),
    .state_out   (state_out)
  );

endmodule
