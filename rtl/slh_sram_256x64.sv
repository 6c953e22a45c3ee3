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

  // Scan mode blocks every access and hides the macro's output latch.
  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable & ~test_mode),
    .we_in  (write & ~test_mode),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata & {64{~test_mode}};

endmodule
