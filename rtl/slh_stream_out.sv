// Output stream port with item packing and two stream buffers.
module slh_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ITEM PUSH
  input  logic         item_push,
  input  logic [15:0]  item_push_slice,    // copies of item_push, one per 16-bit slice
  input  logic [15:0]  item_source_slice,  // per slice: 0 node buffer 0, 1 node buffer 1
  input  logic [2:0]   item_beats,    // 1 to 4
  input  logic         item_last,
  output logic         item_ready,
  input  logic         status_push,
  input  logic [63:0]  status_word,

  // ITEM SOURCES
  input  logic [255:0] nb0_rdata,
  input  logic [255:0] nb1_rdata,

  // AXI4-STREAM MASTER
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int MARKS = 4;
  localparam logic [9:0] CAPACITY = 10'd512;

  // ITEM STAGE
  logic [255:0] stage_data_q;
  logic [2:0]   stage_count_q;
  logic         stage_last_q;
  logic [255:0] item_data;
  logic         stage_emit;
  logic [2:0]   stage_count_next;
  logic         stage_last_next;
  logic         item_ready_q;
  logic [9:0]   beats_next;
  logic [2:0]   marks_next;
  logic [9:0]   beats_ahead;
  logic [2:0]   marks_ahead;

  // Items come from the node buffers only: digests and masked results are
  // written there first.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      item_data[16*k +: 16] = item_source_slice[k] ? nb1_rdata[16*k +: 16] : nb0_rdata[16*k +: 16];
    end
  end

  assign stage_emit = stage_count_q != 3'd0;

  always_comb begin
    stage_count_next = stage_count_q - 3'(stage_emit);
    stage_last_next = stage_last_q;
    if (item_push) begin
      stage_count_next = item_beats;
      stage_last_next = item_last;
    end else if (status_push) begin
      stage_count_next = 3'd1;
      stage_last_next = 1'b1;
    end
  end

  // Ready never falls without a push, so the engine may read a node buffer
  // on seeing it and push the item in the next cycle.
  assign beats_ahead = beats_next + 10'(stage_count_next) + 10'd4;
  assign marks_ahead = marks_next + 3'(stage_last_next & (stage_count_next != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count_q <= '0;
      stage_last_q <= 1'b0;
      item_ready_q <= 1'b0;
    end else begin
      stage_count_q <= stage_count_next;
      stage_last_q <= stage_last_next;
      item_ready_q <= (stage_count_next <= 3'd1) & (beats_ahead <= CAPACITY) & (marks_ahead < 3'(MARKS));
    end
  end

  // Each 16-bit slice of the stage loads under its own copy of the push, so
  // each has a gate of its own.
  logic [255:0] stage_status;
  logic [255:0] stage_shifted;

  assign stage_status = {192'd0, status_word};
  assign stage_shifted = {64'd0, stage_data_q[255:64]};

  for (genvar k = 0; k < 16; k++) begin : g_slice
    logic        slice_load;
    logic        slice_clk;
    logic [15:0] stage_slice_q;

    assign slice_load = item_push_slice[k] | status_push | stage_emit;

    slh_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_load),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (item_push_slice[k]) begin
        stage_slice_q <= item_data[16*k +: 16];
      end else if (status_push) begin
        stage_slice_q <= stage_status[16*k +: 16];
      end else begin
        stage_slice_q <= stage_shifted[16*k +: 16];
      end
    end

    assign stage_data_q[16*k +: 16] = stage_slice_q;
  end

  assign item_ready = item_ready_q;

  // QUEUE
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata_even;
  logic [63:0] mem_wdata_odd;
  logic [63:0] mem_rdata_even;
  logic [63:0] mem_rdata_odd;
  logic        head_valid;
  logic        head_take;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  head_keep;
  // verilator lint_on UNUSEDSIGNAL

  slh_stream_queue #(
    .MARKS (MARKS)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push_valid     (stage_emit),
    .push_data      (stage_data_q[63:0]),
    .push_keep      (8'hFF),
    .push_last      (stage_last_q & (stage_count_q == 3'd1)),
    .beats_next     (beats_next),
    .marks_next     (marks_next),
    .head_valid     (head_valid),
    .head_data      (m_axis_tdata),
    .head_keep      (head_keep),
    .head_last      (m_axis_tlast),
    .head_take      (head_take),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata_even (mem_wdata_even),
    .mem_wdata_odd  (mem_wdata_odd),
    .mem_rdata_even (mem_rdata_even),
    .mem_rdata_odd  (mem_rdata_odd)
  );

  // PORT
  // The queue head is the output register. m_axis_tready drives the head
  // queue and its counters directly, so they must be placed at the east edge.
  assign m_axis_tvalid = head_valid & rst_n;
  assign head_take = m_axis_tvalid & m_axis_tready;

  // STREAM BUFFERS
  slh_sram_256x64 u_out0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (mem_enable),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata_even),
    .rdata     (mem_rdata_even)
  );

  slh_sram_256x64 u_out1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (mem_enable),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata_odd),
    .rdata     (mem_rdata_odd)
  );

endmodule
