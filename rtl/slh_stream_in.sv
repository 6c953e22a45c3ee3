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

  localparam int MARKS = 4;
  localparam logic [9:0] CAPACITY = 10'd512;

  // PORT REGISTERS
  logic        tready_q;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_keep_q;
  logic        in_last_q;
  logic [9:0]  beats_next;
  logic [2:0]  marks_next;

  assign s_axis_tready = tready_q & rst_n;

  // The ready for the next edge counts the beat that may still arrive at
  // this one, so no accepted beat ever finds the queue full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      tready_q <= (beats_next + 10'(tready_q) < CAPACITY) & (marks_next + 3'(tready_q) < 3'(MARKS));
      in_valid_q <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
    in_keep_q <= s_axis_tkeep;
    in_last_q <= s_axis_tlast;
  end

  // QUEUE
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata_even;
  logic [63:0] mem_wdata_odd;
  logic [63:0] mem_rdata_even;
  logic [63:0] mem_rdata_odd;

  slh_stream_queue #(
    .MARKS (MARKS)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_valid     (in_valid_q),
    .push_data      (in_data_q),
    .push_keep      (in_keep_q),
    .push_last      (in_last_q),
    .beats_next     (beats_next),
    .marks_next     (marks_next),
    .head_valid     (word_valid),
    .head_data      (word),
    .head_keep      (word_keep),
    .head_last      (word_last),
    .head_take      (word_take),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata_even (mem_wdata_even),
    .mem_wdata_odd  (mem_wdata_odd),
    .mem_rdata_even (mem_rdata_even),
    .mem_rdata_odd  (mem_rdata_odd)
  );

  // STREAM BUFFERS
  slh_sram_256x64 u_in0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (mem_enable),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata_even),
    .rdata     (mem_rdata_even)
  );

  slh_sram_256x64 u_in1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (mem_enable),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata_odd),
    .rdata     (mem_rdata_odd)
  );

endmodule
