// Stream buffer wrapper around one fakeram_256x64 macro.
module slh_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic       macro_clk;

  // The macro is clocked only in cycles with an access, so its read data
  // holds until the next one.
  slh_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // Scan mode blocks every access and hides the macro's output latch.
  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable & ~test_mode),
    .we_in  (write & ~test_mode),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata & {64{~test_mode}};

endmodule
