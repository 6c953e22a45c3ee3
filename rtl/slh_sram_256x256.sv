// Node buffer wrapper around one fakeram7_256x256 macro.
module slh_sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic        macro_clk;

  // The macro is clocked only in cycles with an access, so its read data
  // holds until the next one.
  slh_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // Scan mode blocks every access and hides the macro's output latch, so a
  // capture cycle can neither read a stored secret nor plant a word.
  fakeram7_256x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable & ~test_mode),
    .we_in  (write & ~test_mode),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata & {256{~test_mode}};

endmodule
