// Input stream port with a 512-beat queue in two stream buffers.
module slh_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // AXI4-STREAM SLAVE
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // BEAT QUEUE
  output logic        word_valid,
  output logic [63:0] word,
  output logic [7:0]  word_keep,
  output logic        word_last,
  input  logic        word_take
);

endmodule
