// AXI4-Lite register file with the command and event crossings to the core.
module slh_regs
  import slh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // COMMAND TO CORE
  output logic        cmd_valid,
  output logic [3:0]  cmd_opcode,
  output logic [2:0]  cmd_set,
  output logic [7:0]  cmd_layer,
  output logic [63:0] cmd_tree,
  output logic [8:0]  cmd_leaf,

  // EVENTS AND LEVELS FROM CORE
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [3:0]  core_error_code,
  input  logic        core_seeded,
  input  logic        core_verify_ok,
  input  logic        core_key_loaded,
  input  logic        core_in_reset,
  input  logic [7:0]  core_layer,
  input  logic [63:0] core_tree,
  input  logic [8:0]  core_leaf,
  input  logic [31:0] core_cycles
);

endmodule
