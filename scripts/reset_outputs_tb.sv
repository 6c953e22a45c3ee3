// Four-state bench: no control output is unknown once both resets have run their minimum length.
module reset_outputs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_ctrl_phase = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0]  s_axis_tkeep = 'x;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] ent_data = 'x;
  logic        ent_valid = 1'b0;
  logic        ent_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        irq;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 'x;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  qujing_slh dut (.*);

  // CLOCK AND PHASE
  // The phase pin follows a divide-by-2 of the core clock, as the chip's
  // divider drives it.
  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_ctrl_phase <= ~clk_ctrl_phase;
  end

  // CONTROL OUTPUTS
  // Payload follows the AXI rule and may be unknown while its valid is low:
  // m_axis_tdata and m_axis_tlast, s_axil_rdata and s_axil_rresp, and
  // s_axil_bresp. Every other output is control and must always be known.
  logic [25:0] control;
  assign control = {s_axis_tready, ent_ready, m_axis_tvalid, irq, s_axil_awready, s_axil_wready,
                    s_axil_bvalid, s_axil_arready, s_axil_rvalid, scan_out};

  int failures = 0;
  bit watching = 1'b0;

  function automatic void report(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20) $display("reset outputs: %s unknown at %0t", name, $time);
      failures++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (watching) begin
      report("s_axis_tready", s_axis_tready);
      report("ent_ready", ent_ready);
      report("m_axis_tvalid", m_axis_tvalid);
      report("irq", irq);
      report("s_axil_awready", s_axil_awready);
      report("s_axil_wready", s_axil_wready);
      report("s_axil_bvalid", s_axil_bvalid);
      report("s_axil_arready", s_axil_arready);
      report("s_axil_rvalid", s_axil_rvalid);
      report("scan_out", ^scan_out);
      if (m_axis_tvalid !== 1'b0) report("m_axis_tdata and tlast while valid", ^{m_axis_tdata, m_axis_tlast});
      if (s_axil_rvalid !== 1'b0) report("s_axil_rdata and rresp while valid", ^{s_axil_rdata, s_axil_rresp});
      if (s_axil_bvalid !== 1'b0) report("s_axil_bresp while valid", ^s_axil_bresp);
    end
  end

  // RESETS
  // Both resets start asserted and are released together after exactly the
  // minimum length, in either phase of the divider. The check starts in the
  // last cycle of the reset and runs on after the release. With +skip_reset
  // the bench never resets, which the check must catch.
  int release_offset;

  initial begin
    release_offset = $urandom_range(1, 0);
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_ctrl_n = 1'b1;
    end
    repeat (release_offset) @(posedge clk_core);
    repeat (RESET_CYCLES - 1) @(posedge clk_core);
    watching = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    m_axis_tready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_core);
    $display("reset outputs: %0d control outputs watched for %0d cycles from the last reset cycle, release offset %0d",
             $bits(control), WATCH_CYCLES + 1, release_offset);
    if (failures > 0) begin
      $fatal(1, "reset outputs: FAIL, %0d unknown samples", failures);
    end
    $display("reset outputs: pass");
    $finish;
  end

endmodule
