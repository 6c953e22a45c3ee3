// Output stream port with item packing and two stream buffers.
module slh_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ITEM PUSH
  input  logic         item_push,
  input  logic [1:0]   item_source,   // 0 nb0, 1 nb1, 2 ring digest, 3 masked result
  input  logic [2:0]   item_beats,    // 1 to 4
  input  logic         item_last,
  output logic         item_ready,
  input  logic         status_push,
  input  logic [63:0]  status_word,

  // ITEM SOURCES
  input  logic [255:0] nb0_rdata,
  input  logic [255:0] nb1_rdata,
  input  logic [255:0] digest,
  input  logic [255:0] masked_result,

  // AXI4-STREAM MASTER
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

endmodule
