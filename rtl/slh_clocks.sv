// Control clock gate, reset synchronizers and scan security of the engine.
module slh_clocks (
  input  logic        clk_core,
  input  logic        clk_ctrl_phase,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        clk_ctrl,
  output logic        rst_core_int_n,
  output logic        rst_ctrl_int_n,
  output logic        core_in_reset,
  output logic        test_mode
);

  localparam int CHAINS = 16;

  // CONTROL CLOCK
  logic phase_q;
  logic ctrl_enable;
  logic ctrl_enable_q;

  // Neither register has a reset, so the control clock keeps running through
  // every reset. Masking with the previous enable stops a stuck-high phase pin
  // from opening the gate on two adjacent core cycles.
  assign ctrl_enable = phase_q & ~ctrl_enable_q;

  always_ff @(posedge clk_core) begin
    phase_q <= clk_ctrl_phase;
    ctrl_enable_q <= ctrl_enable;
  end

  slh_clock_gate u_ctrl_clock (
    .clk         (clk_core),
    .enable      (ctrl_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_ctrl)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_sync_n;
  logic ctrl_reset_sync_n;

  // Gating the inputs with scan_mode empties both synchronizers during scan,
  // so leaving scan mode starts both internal resets.
  slh_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n & ~scan_mode),
    .q   (core_reset_sync_n)
  );

  slh_sync u_ctrl_reset_sync (
    .clk (clk_core),
    .d   (rst_ctrl_n & ~scan_mode),
    .q   (ctrl_reset_sync_n)
  );

  // SCAN EXIT RESET
  // Control registers take a reset only at their second control clock edge,
  // so two core cycles of reset let the core leave it while the register
  // file still holds scan data, a command request among it. Both resets are
  // therefore held for eight core cycles after scan mode ends, the minimum
  // reset length. The stages count from the end of scan mode, beside the
  // synchronizers, and stay out of the chains, so they are full by then.
  logic [7:0] exit_hold_noscan_q;
  logic       exit_hold;

  always_ff @(posedge clk_core) begin
    exit_hold_noscan_q <= {exit_hold_noscan_q[6:0], scan_mode};
  end

  assign exit_hold = |exit_hold_noscan_q;

  // Scan mode bypass
  assign rst_core_int_n = scan_mode ? rst_core_n : (core_reset_sync_n & ~exit_hold);
  assign rst_ctrl_int_n = scan_mode ? rst_ctrl_n : (ctrl_reset_sync_n & ~exit_hold);

  assign core_in_reset = ~rst_core_int_n;
  assign test_mode = scan_mode;

  // SCAN WIPE
  logic [11:0] wipe_count_noscan_q;
  logic        wiped_noscan_q;
  logic        wiping;
  logic        scan_enable_int;
  // verilator lint_off UNUSEDSIGNAL
  logic        scan_enable_buffered;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk_core) begin
    if (!scan_mode) begin
      wipe_count_noscan_q <= '0;
      wiped_noscan_q <= 1'b0;
    end else if (!wiped_noscan_q) begin
      wipe_count_noscan_q <= wipe_count_noscan_q + 12'd1;
      if (&wipe_count_noscan_q) begin
        wiped_noscan_q <= 1'b1;
      end
    end
  end

  assign wiping = ~wiped_noscan_q;
  assign scan_enable_int = scan_mode & (wiping | (scan_en & wiped_noscan_q));

  // SCAN ENABLE AND CHAIN ENDS
  // The outputs of these cells feed nothing here. The layout flow connects
  // every scan flop's SE pin to the buffer and stitches each chain's head and
  // tail to the gates, and synthesis keeps all of them.
  BUFx4f_ASAP7_75t_L u_scan_enable_buf (
    .A (scan_enable_int),
    .Y (scan_enable_buffered)
  );

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    // verilator lint_off UNUSEDSIGNAL
    logic chain_head;
    // verilator lint_on UNUSEDSIGNAL

    AND2x2_ASAP7_75t_L u_scan_in_gate (
      .A (scan_in[i]),
      .B (wiped_noscan_q),
      .Y (chain_head)
    );

    AND3x1_ASAP7_75t_L u_scan_out_gate (
      .A (1'b0),
      .B (scan_mode),
      .C (wiped_noscan_q),
      .Y (scan_out[i])
    );
  end

endmodule
