// Two-stage synchronizer wrapper for a single-bit level.
module slh_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;   // first stage, kept out of the scan chains
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
