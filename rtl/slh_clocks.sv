// Control clock gate, reset synchronizers and scan security of the engine.
module slh_clocks (
  input  logic        clk_core,
  input  logic        clk_ctrl_phase,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        clk_ctrl,
  output logic        rst_core_int_n,
  output logic        rst_ctrl_int_n,
  output logic        core_in_reset,
  output logic        test_mode
);

endmodule
