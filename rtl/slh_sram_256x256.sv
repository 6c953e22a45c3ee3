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

  // Scan mode blocks every access and hides the macro's output latch, so a
  // capture cycle can neither read a stored secret nor plant a word.
  fakeram7_256x256 u_macro (
    .clk    (clk),
    .ce_in  (enable & ~test_mode),
    .we_in  (write & ~test_mode),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata & {256{~test_mode}};

endmodule
