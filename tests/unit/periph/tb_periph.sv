// Unit testbench of the clock and reset block, register file and stream ports.
`timescale 1ps / 1ps

module tb_periph;
  import slh_pkg::*;

  localparam int HALF_LOW = 470;
  localparam int HALF_HIGH = 471;
  localparam int WIPE_CYCLES = 4096;
  localparam int EXIT_RESET_CYCLES = 8;

  int errors = 0;
  longint cycle = 0;

  // CLOCK AND PORTS
  logic        clk_core = 1'b0;
  logic        clk_ctrl_phase = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        clk_ctrl;
  logic        rst_core_int_n;
  logic        rst_ctrl_int_n;
  logic        core_in_reset;
  logic        test_mode;

  always begin
    #HALF_LOW clk_core = 1'b1;
    #HALF_HIGH clk_core = 1'b0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  slh_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_ctrl_phase (clk_ctrl_phase),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_ctrl       (clk_ctrl),
    .rst_core_int_n (rst_core_int_n),
    .rst_ctrl_int_n (rst_ctrl_int_n),
    .core_in_reset  (core_in_reset),
    .test_mode      (test_mode)
  );

  // Register file
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;
  logic        cmd_valid;
  logic [3:0]  cmd_opcode;
  logic [2:0]  cmd_set;
  logic [7:0]  cmd_layer;
  logic [63:0] cmd_tree;
  logic [8:0]  cmd_leaf;
  logic        core_busy = 1'b0;
  logic        core_done = 1'b0;
  logic        core_error = 1'b0;
  logic [3:0]  core_error_code = '0;
  logic        core_seeded = 1'b0;
  logic        core_verify_ok = 1'b0;
  logic        core_key_loaded = 1'b0;
  logic [7:0]  core_layer = 8'h3C;
  logic [63:0] core_tree = 64'h0123_4567_89AB_CDEF;
  logic [8:0]  core_leaf = 9'h1A5;
  logic [31:0] core_cycles = 32'hCAFE_0042;

  slh_regs u_regs (
    .clk             (clk_ctrl),
    .rst_n           (rst_ctrl_int_n),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .irq             (irq),
    .cmd_valid       (cmd_valid),
    .cmd_opcode      (cmd_opcode),
    .cmd_set         (cmd_set),
    .cmd_layer       (cmd_layer),
    .cmd_tree        (cmd_tree),
    .cmd_leaf        (cmd_leaf),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_error      (core_error),
    .core_error_code (core_error_code),
    .core_seeded     (core_seeded),
    .core_verify_ok  (core_verify_ok),
    .core_key_loaded (core_key_loaded),
    .core_in_reset   (core_in_reset),
    .core_layer      (core_layer),
    .core_tree       (core_tree),
    .core_leaf       (core_leaf),
    .core_cycles     (core_cycles)
  );

  // Stream ports
  logic [63:0]  s_tdata = '0;
  logic [7:0]   s_tkeep = '0;
  logic         s_tlast = 1'b0;
  logic         s_tvalid = 1'b0;
  logic         s_tready;
  logic         word_valid;
  logic [63:0]  word;
  logic [7:0]   word_keep;
  logic         word_last;
  logic         word_take = 1'b0;

  logic         item_push = 1'b0;
  logic [1:0]   item_source = '0;   // bit 1 is always 0: items come from the node buffers
  logic [2:0]   item_beats = 3'd1;
  logic         item_last = 1'b0;
  logic         item_ready;
  logic         status_push = 1'b0;
  logic [63:0]  status_word = '0;
  logic [255:0] source_data [4];
  logic [63:0]  m_tdata;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready = 1'b0;

  slh_stream_in u_stream_in (
    .clk           (clk_core),
    .rst_n         (rst_core_int_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_tdata),
    .s_axis_tkeep  (s_tkeep),
    .s_axis_tlast  (s_tlast),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .word_valid    (word_valid),
    .word          (word),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_take     (word_take)
  );

  slh_stream_out u_stream_out (
    .clk           (clk_core),
    .rst_n         (rst_core_int_n),
    .test_mode     (test_mode),
    .item_push     (item_push),
    .item_push_slice ({16{item_push}}),
    .item_source_slice ({16{item_source[0]}}),
    .item_beats    (item_beats),
    .item_last     (item_last),
    .item_ready    (item_ready),
    .status_push   (status_push),
    .status_word   (status_word),
    .nb0_rdata     (source_data[0]),
    .nb1_rdata     (source_data[1]),
    .m_axis_tdata  (m_tdata),
    .m_axis_tlast  (m_tlast),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CLOCK CHECKS
  typedef enum int {PHASE_DIVIDE, PHASE_RANDOM, PHASE_HIGH, PHASE_LOW} phase_mode_t;
  phase_mode_t phase_mode = PHASE_DIVIDE;
  logic [3:0] phase_history = '0;
  longint last_ctrl_edge = -10;
  longint last_scan_cycle = -10;

  // The gate runs at full rate in scan mode, so the first edge after scan
  // exit may follow the last scan edge by one cycle, inside the exit reset
  always @(negedge clk_core) begin
    if (scan_mode) last_scan_cycle = cycle;
  end
  int ctrl_edges = 0;

  always @(posedge clk_core) begin
    #1;
    phase_history = {phase_history[2:0], clk_ctrl_phase};
    case (phase_mode)
      PHASE_DIVIDE: clk_ctrl_phase <= ~clk_ctrl_phase;
      PHASE_RANDOM: clk_ctrl_phase <= 1'($urandom_range(0, 1));
      PHASE_HIGH: clk_ctrl_phase <= 1'b1;
      default: clk_ctrl_phase <= 1'b0;
    endcase
  end

  // A control edge needs a core edge, and never follows another by one cycle
  always @(posedge clk_ctrl) begin
    if (!clk_core) begin
      fail("control clock edge away from a core edge");
    end
    if (!scan_mode && cycle - last_scan_cycle > 2 && cycle - last_ctrl_edge < 2) begin
      fail("control clock edges on adjacent core cycles");
    end
    last_ctrl_edge = cycle;
    ctrl_edges++;
  end

  // With the divider, phase high in cycle t gives the edge at the start of t+2
  logic ctrl_edge_seen = 1'b0;
  always @(posedge clk_ctrl) ctrl_edge_seen = 1'b1;
  always @(negedge clk_core) begin
    if (phase_mode == PHASE_DIVIDE && cycle > 4 && cycle - last_scan_cycle > 3) begin
      if (ctrl_edge_seen !== phase_history[1]) begin
        fail($sformatf("control edge %0b, phase two cycles before %0b", ctrl_edge_seen, phase_history[1]));
      end
    end
    ctrl_edge_seen = 1'b0;
  end

  // RESET AND SCAN CHECKS
  logic [1:0] core_sync_history = '0;
  logic [1:0] ctrl_sync_history = '0;
  longint scan_start = 0;
  logic scan_mode_before = 1'b0;
  logic scan_mode_previous = 1'b0;
  bit reset_checks = 1'b0;
  longint scan_exit = -100;

  // Leaving scan mode holds both resets for the minimum reset length, and
  // longer where the synchronizers still hold a reset from the ports
  always @(negedge clk_core) begin
    logic expect_core;
    logic expect_ctrl;
    logic exit_hold;
    logic wiping;

    if (!scan_mode && scan_mode_previous) scan_exit = cycle;
    exit_hold = !scan_mode && (cycle - scan_exit < EXIT_RESET_CYCLES);
    expect_core = scan_mode ? rst_core_n : (core_sync_history[1] & ~exit_hold);
    expect_ctrl = scan_mode ? rst_ctrl_n : (ctrl_sync_history[1] & ~exit_hold);
    if (reset_checks && rst_core_int_n !== expect_core) fail("core reset out of step with its port");
    if (reset_checks && rst_ctrl_int_n !== expect_ctrl) fail("control reset out of step with its port");
    if (core_in_reset !== ~rst_core_int_n) fail("core_in_reset differs from the core reset");
    core_sync_history = {core_sync_history[0], rst_core_n & ~scan_mode};
    ctrl_sync_history = {ctrl_sync_history[0], rst_ctrl_n & ~scan_mode};
    reset_checks = 1'b1;

    if (scan_mode && !scan_mode_before) scan_start = cycle;
    scan_mode_before = scan_mode;
    wiping = scan_mode && (cycle - scan_start < WIPE_CYCLES);
    if (scan_out !== '0) fail("scan_out high in the RTL, where the chain tails are tied low");
    if (!scan_mode && u_clocks.scan_enable_int !== 1'b0) fail("scan enable high outside scan mode");
    if (u_clocks.u_scan_enable_buf.Y !== u_clocks.scan_enable_int) fail("scan enable buffer output differs");
    if (scan_mode && wiping) begin
      if (u_clocks.scan_enable_int !== 1'b1) fail("scan enable low during the wipe");
      if (u_clocks.wiped_noscan_q !== 1'b0) fail("wiped flag set early");
      if (u_clocks.g_chain[3].chain_head !== 1'b0) fail("chain head open during the wipe");
    end
    if (scan_mode && !wiping) begin
      if (u_clocks.wiped_noscan_q !== 1'b1) fail("wiped flag not set after the wipe");
      if (u_clocks.scan_enable_int !== scan_en) fail("scan enable does not follow scan_en after the wipe");
      if (u_clocks.g_chain[3].chain_head !== scan_in[3]) fail("chain head closed after the wipe");
    end
    if (!scan_mode && !scan_mode_previous && u_clocks.wiped_noscan_q !== 1'b0) fail("wiped flag set outside scan mode");
    scan_mode_previous = scan_mode;
  end

  // CORE MODEL
  int   core_delay = 10;
  bit   core_fails = 1'b0;
  int   cmd_valid_cycles = 0;
  logic cmd_valid_before = 1'b0;
  int   commands_seen = 0;
  logic [3:0] seen_opcode;
  logic [2:0] seen_set;
  logic [7:0] seen_layer;
  logic [63:0] seen_tree;
  logic [8:0] seen_leaf;

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      if (cmd_valid) cmd_valid_cycles++;
      if (!cmd_valid && cmd_valid_before && cmd_valid_cycles != 2) begin
        fail($sformatf("cmd_valid held %0d core cycles", cmd_valid_cycles));
      end
      if (!cmd_valid) cmd_valid_cycles = 0;
      if (cmd_valid && !cmd_valid_before && !core_in_reset) begin
        commands_seen++;
        seen_opcode = cmd_opcode;
        seen_set = cmd_set;
        seen_layer = cmd_layer;
        seen_tree = cmd_tree;
        seen_leaf = cmd_leaf;
        #1;
        core_busy <= 1'b1;
        fork
          begin : run
            int remaining;
            remaining = core_delay;
            while (remaining > 0 && !core_in_reset) begin
              @(posedge clk_core);
              #1;
              remaining--;
            end
            if (!core_in_reset) begin
              core_busy <= 1'b0;
              if (core_fails) begin
                core_error <= 1'b1;
                core_error_code <= ERR_FORMAT;
              end else begin
                core_done <= 1'b1;
              end
              repeat (2) @(posedge clk_core);
              #1;
              core_error <= 1'b0;
              core_done <= 1'b0;
            end else begin
              core_busy <= 1'b0;
            end
          end
        join_none
      end
      cmd_valid_before = cmd_valid;
    end
  end

  // AXI4-LITE MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    fork
      begin
        repeat ($urandom_range(0, 3)) @(posedge clk_ctrl);
        #1;
        awaddr <= address;
        awvalid <= 1'b1;
        do @(posedge clk_ctrl); while (!awready);
        #1;
        awvalid <= 1'b0;
        awaddr <= 12'($urandom);
      end
      begin
        repeat ($urandom_range(0, 3)) @(posedge clk_ctrl);
        #1;
        wdata <= value;
        wstrb <= strobe;
        wvalid <= 1'b1;
        do @(posedge clk_ctrl); while (!wready);
        #1;
        wvalid <= 1'b0;
        wdata <= $urandom;
      end
      begin
        repeat ($urandom_range(0, 4)) @(posedge clk_ctrl);
        #1;
        bready <= 1'b1;
      end
    join
    do @(posedge clk_ctrl); while (!(bvalid && bready));
    if (bresp !== 2'b00) fail("write response not OKAY");
    #1;
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    fork
      begin
        repeat ($urandom_range(0, 3)) @(posedge clk_ctrl);
        #1;
        araddr <= address;
        arvalid <= 1'b1;
        do @(posedge clk_ctrl); while (!arready);
        #1;
        arvalid <= 1'b0;
        araddr <= 12'($urandom);
      end
      begin
        repeat ($urandom_range(0, 4)) @(posedge clk_ctrl);
        #1;
        rready <= 1'b1;
      end
    join
    do @(posedge clk_ctrl); while (!(rvalid && rready));
    value = rdata;
    if (rresp !== 2'b00) fail("read response not OKAY");
    #1;
    rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s read %08x, expected %08x", name, value, expected));
  endtask

  // Every transfer must hold its valid and payload until the handshake
  logic [11:0] awaddr_held;
  logic        awvalid_pending = 1'b0;
  logic        bvalid_pending = 1'b0;
  logic        rvalid_pending = 1'b0;
  logic [31:0] rdata_held;

  always @(posedge clk_ctrl) begin
    if (rvalid_pending && (!rvalid || rdata !== rdata_held)) fail("read data dropped before its handshake");
    if (bvalid_pending && !bvalid) fail("write response dropped before its handshake");
    rvalid_pending = rvalid && !rready;
    rdata_held = rdata;
    bvalid_pending = bvalid && !bready;
  end

  // STREAM IN MODEL
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  beat_t in_expected [$];
  int    in_valid_percent = 70;
  int    in_take_percent = 50;
  int    in_last_permille = 50;
  longint in_sent = 0;
  longint in_taken = 0;

  function automatic beat_t random_in_beat();
    beat_t beat;
    beat.data = {$urandom, $urandom};
    beat.last = ($urandom_range(0, 999) < in_last_permille);
    beat.keep = beat.last ? 8'((16'd1 << $urandom_range(0, 8)) - 16'd1) : 8'hFF;
    return beat;
  endfunction

  always @(posedge clk_core) begin
    beat_t beat;
    logic handshake;
    handshake = s_tvalid && s_tready;
    if (handshake) begin
      in_expected.push_back('{s_tdata, s_tlast ? s_tkeep : 8'hFF, s_tlast});
      in_sent++;
    end

    if (word_valid && word_take) begin
      if (in_expected.size() == 0) begin
        fail("stream in produced a beat that never arrived");
      end else begin
        beat = in_expected.pop_front();
        if (word !== beat.data || word_keep !== beat.keep || word_last !== beat.last) begin
          fail($sformatf("stream in beat %0d: got %016x/%02x/%0b, expected %016x/%02x/%0b",
                         in_taken, word, word_keep, word_last, beat.data, beat.keep, beat.last));
        end
      end
      in_taken++;
    end

    #1;
    if (!rst_core_int_n) begin
      s_tvalid <= 1'b0;
    end else if (!s_tvalid || handshake) begin
      if ($urandom_range(0, 99) < in_valid_percent) begin
        beat = random_in_beat();
        s_tdata <= beat.data;
        s_tkeep <= beat.keep;
        s_tlast <= beat.last;
        s_tvalid <= 1'b1;
      end else begin
        s_tvalid <= 1'b0;
      end
    end
    word_take <= ($urandom_range(0, 99) < in_take_percent);
  end

  // STREAM OUT MODEL
  typedef struct {
    logic [63:0] data;
    logic        last;
  } out_beat_t;

  out_beat_t out_expected [$];
  int    push_percent = 60;
  bit    push_eager = 1'b0;
  int    out_ready_percent = 50;
  int    last_percent = 20;
  int    status_percent = 5;
  longint out_taken = 0;
  logic  out_valid_pending = 1'b0;
  logic [63:0] out_data_held;

  task automatic record_push();
    if (status_push) begin
      out_expected.push_back('{status_word, 1'b1});
    end else begin
      for (int b = 0; b < int'(item_beats); b++) begin
        out_expected.push_back('{source_data[item_source][64 * b +: 64], item_last && b == int'(item_beats) - 1});
      end
    end
  endtask

  task automatic choose_push();
    item_push = 1'b0;
    status_push = 1'b0;
    if ($urandom_range(0, 99) < push_percent) begin
      if ($urandom_range(0, 99) < status_percent) begin
        status_push = 1'b1;
        status_word = {$urandom, $urandom};
      end else begin
        item_push = 1'b1;
        item_source = {1'b0, 1'($urandom)};
        item_beats = 3'($urandom_range(1, 4));
        item_last = ($urandom_range(0, 99) < last_percent);
      end
    end
  endtask

  always @(posedge clk_core) begin
    logic ready_before;
    logic push_before;
    out_beat_t beat;

    ready_before = item_ready;
    push_before = item_push || status_push;
    if (push_before) begin
      if (!ready_before) fail("item pushed while item_ready was low");
      record_push();
    end

    if (m_tvalid && m_tready) begin
      if (out_expected.size() == 0) begin
        fail("stream out produced a beat that was never pushed");
      end else begin
        beat = out_expected.pop_front();
        if (m_tdata !== beat.data || m_tlast !== beat.last) begin
          fail($sformatf("stream out beat %0d: got %016x/%0b, expected %016x/%0b",
                         out_taken, m_tdata, m_tlast, beat.data, beat.last));
        end
      end
      out_taken++;
    end
    if (out_valid_pending && rst_core_int_n && (!m_tvalid || m_tdata !== out_data_held)) fail("output beat dropped before its handshake");
    out_valid_pending = m_tvalid && !m_tready;
    out_data_held = m_tdata;

    // Eager pushes see the ready of their own cycle, the others push in the
    // cycle after ready was seen, with no push in between
    #1;
    m_tready <= ($urandom_range(0, 99) < out_ready_percent);
    for (int s = 0; s < 4; s++) source_data[s] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (!rst_core_int_n) begin
      item_push = 1'b0;
      status_push = 1'b0;
    end else if (push_eager ? item_ready : (ready_before && !push_before)) begin
      choose_push();
    end else begin
      item_push = 1'b0;
      status_push = 1'b0;
    end
  end

  // The register file takes both resets at a control clock edge, so its
  // ports are judged by what the last control edge saw.
  logic ctrl_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(posedge clk_ctrl) begin
    ctrl_reset_seen <= !rst_ctrl_int_n;
    core_reset_seen <= core_in_reset;
  end

  always @(negedge clk_core) begin
    if (!rst_core_int_n && (s_tready || m_tvalid)) fail("stream handshake open during the core reset");
    if (ctrl_reset_seen && (awready || wready || arready || bvalid || rvalid || irq)) begin
      fail("register file port active during the control reset");
    end
    if (core_reset_seen && (awready || wready)) fail("write channel ready during the core reset");
  end

  // SEQUENCES
  // Stimulus changes 1 ps after the edge, so the design samples the old value
  task automatic core_cycles_wait(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic reset_all();
    @(posedge clk_core);
    #1;
    rst_core_n <= 1'b0;
    rst_ctrl_n <= 1'b0;
    core_cycles_wait(10);
    rst_core_n <= 1'b1;
    rst_ctrl_n <= 1'b1;
    core_cycles_wait(6);
  endtask

  task automatic test_clocks();
    int edges_before;
    $display("clock gate with random, stuck and divided phase");
    phase_mode = PHASE_RANDOM;
    core_cycles_wait(3000);
    phase_mode = PHASE_HIGH;
    edges_before = ctrl_edges;
    core_cycles_wait(200);
    if (ctrl_edges - edges_before < 99) fail("stuck-high phase does not give half rate");
    phase_mode = PHASE_LOW;
    core_cycles_wait(4);
    edges_before = ctrl_edges;
    core_cycles_wait(100);
    if (ctrl_edges != edges_before) fail("control clock runs with the phase held low");
    phase_mode = PHASE_DIVIDE;
    core_cycles_wait(50);
  endtask

  task automatic test_resets();
    $display("reset synchronizers in both directions");
    for (int i = 0; i < 40; i++) begin
      @(posedge clk_core);
      #1;
      if ($urandom_range(0, 1)) rst_core_n <= ~rst_core_n;
      if ($urandom_range(0, 2) == 0) rst_ctrl_n <= ~rst_ctrl_n;
      core_cycles_wait($urandom_range(0, 12));
    end
    @(posedge clk_core);
    #1;
    rst_core_n <= 1'b1;
    rst_ctrl_n <= 1'b1;
    core_cycles_wait(6);
  endtask

  task automatic test_scan();
    $display("scan wipe, scan enable and scan exit reset");
    @(posedge clk_core);
    #1;
    scan_mode <= 1'b1;
    for (int i = 0; i < WIPE_CYCLES + 300; i++) begin
      @(posedge clk_core);
      #1;
      scan_en <= 1'($urandom);
      scan_in <= 16'($urandom);
      if (i == WIPE_CYCLES + 100) rst_core_n <= 1'b0;
      if (i == WIPE_CYCLES + 110) rst_core_n <= 1'b1;
    end
    scan_mode <= 1'b0;
    scan_en <= 1'b0;
    #1;
    if (rst_core_int_n !== 1'b0 || rst_ctrl_int_n !== 1'b0) fail("scan exit does not assert both resets");
    for (int i = 1; i < EXIT_RESET_CYCLES; i++) begin
      @(posedge clk_core);
      #1;
      if (rst_core_int_n !== 1'b0 || rst_ctrl_int_n !== 1'b0) begin
        fail($sformatf("scan exit reset ends after %0d cycles, expected %0d", i, EXIT_RESET_CYCLES));
        break;
      end
    end
    core_cycles_wait(1);
    if (rst_core_int_n !== 1'b1 || rst_ctrl_int_n !== 1'b1) fail("scan exit reset longer than eight cycles");
    core_cycles_wait(4);
    // A short scan visit, too short for the wipe
    scan_mode <= 1'b1;
    core_cycles_wait(100);
    scan_mode <= 1'b0;
    core_cycles_wait(10);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      axi_read(12'h014, status);
    end while (status[0]);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] irq_enable_model;
    logic [7:0]  layer_model;
    logic [63:0] tree_model;
    logic [8:0]  leaf_model;
    logic [11:0] address;
    logic [3:0]  strobe;
    int          commands_before;

    $display("register file reads, writes and commands");
    expect_read(12'h000, 32'h51534C48, "ID");
    expect_read(12'h004, 32'h0000_0100 | ROUND_UNITS, "CONFIG");
    expect_read(12'h014, 32'h0, "STATUS after reset");
    expect_read(12'h020, {24'd0, core_layer}, "LAYER");
    expect_read(12'h024, core_tree[31:0], "TREE_LO");
    expect_read(12'h028, core_tree[63:32], "TREE_HI");
    expect_read(12'h02C, {23'd0, core_leaf}, "LEAF");
    expect_read(12'h030, core_cycles, "CYCLES");
    expect_read(12'h100, 32'h0, "unused address");
    expect_read(12'h010, 32'h0, "COMMAND");

    // Random writes to the writable registers
    irq_enable_model = 0;
    layer_model = 0;
    tree_model = 0;
    leaf_model = 0;
    for (int i = 0; i < 150; i++) begin
      value = $urandom;
      strobe = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
      case ($urandom_range(0, 5))
        0: address = 12'h018;
        1: address = 12'h020;
        2: address = 12'h024;
        3: address = 12'h028;
        4: address = 12'h02C;
        default: address = 12'h3F0;
      endcase
      axi_write(address, value, strobe);
      if (strobe == 4'hF) begin
        case (address)
          12'h018: irq_enable_model = {30'd0, value[1:0]};
          12'h020: layer_model = value[7:0];
          12'h024: tree_model[31:0] = value;
          12'h028: tree_model[63:32] = value;
          12'h02C: leaf_model = value[8:0];
          default: ;
        endcase
      end
      if (cmd_layer !== layer_model || cmd_tree !== tree_model || cmd_leaf !== leaf_model) fail("index shadow mismatch");
      if ($urandom_range(0, 2) == 0) expect_read(12'h018, irq_enable_model, "IRQ_ENABLE");
    end

    // Read and write in one cycle: the read returns the old value
    axi_write(12'h018, 32'h1);
    @(posedge clk_ctrl);
    #1;
    fork
      axi_write_now(12'h018, 32'h2);
      begin
        araddr <= 12'h018;
        arvalid <= 1'b1;
        do @(posedge clk_ctrl); while (!arready);
        #1;
        arvalid <= 1'b0;
        rready <= 1'b1;
        while (!(rvalid && rready)) @(posedge clk_ctrl);
        #1;
        rready <= 1'b0;
        if (rdata !== 32'h1) fail($sformatf("read beside a write returned %08x", rdata));
      end
    join
    expect_read(12'h018, 32'h2, "IRQ_ENABLE after the paired write");

    // Refused commands
    axi_write(12'h018, 32'h3);
    axi_write(12'h01C, 32'h3);
    commands_before = commands_seen;
    axi_write(12'h010, 32'h0000_0000);
    expect_read(12'h014, {20'd0, ERR_BAD_OPCODE, 8'h00}, "STATUS after opcode 0");
    expect_read(12'h01C, 32'h2, "IRQ_STATUS after a refusal");
    core_cycles_wait(4);
    if (irq !== 1'b1) fail("irq low with an enabled error");
    axi_write(12'h01C, 32'h2);
    core_cycles_wait(4);
    if (irq !== 1'b0) fail("irq high after clearing");
    axi_write(12'h010, 32'h0000_0008);
    expect_read(12'h014, {20'd0, ERR_BAD_OPCODE, 8'h00}, "STATUS after opcode 8");
    axi_write(12'h010, 32'h0000_0061);
    expect_read(12'h014, {20'd0, ERR_BAD_SET, 8'h00}, "STATUS after set 6");
    axi_write(12'h010, 32'h0000_0054);
    expect_read(12'h014, {20'd0, ERR_NO_KEY, 8'h00}, "STATUS after SIGN_FORS without a key");
    axi_write(12'h010, 32'h0000_0014, 4'h7);
    expect_read(12'h014, {20'd0, ERR_NO_KEY, 8'h00}, "STATUS after a partial COMMAND write");
    if (commands_seen != commands_before) fail("a refused command reached the core");

    // Accepted command, a second one refused while busy
    axi_write(12'h01C, 32'h3);
    axi_write(12'h020, 32'h07);
    axi_write(12'h024, 32'h1111_2222);
    axi_write(12'h028, 32'h3333_4444);
    axi_write(12'h02C, 32'h155);
    core_key_loaded = 1'b1;
    core_delay = 120;
    axi_write(12'h010, 32'h0000_0054);
    expect_read(12'h014, 32'h0000_0009, "STATUS while busy");
    axi_write(12'h010, 32'h0000_0021);
    expect_read(12'h014, {20'd0, ERR_BUSY, 8'h09}, "STATUS after COMMAND while busy");
    wait_idle();
    expect_read(12'h014, 32'h0000_0008, "STATUS after the command ended");
    expect_read(12'h01C, 32'h3, "IRQ_STATUS after done and refusal");
    if (commands_seen != commands_before + 1) fail("accepted command count wrong");
    if (seen_opcode !== OP_SIGN_FORS || seen_set !== 3'd5 || seen_layer !== 8'h07 ||
        seen_tree !== 64'h3333_4444_1111_2222 || seen_leaf !== 9'h155) begin
      fail("command fields at the core differ from the registers");
    end

    // Core error
    axi_write(12'h01C, 32'h3);
    core_fails = 1'b1;
    core_delay = 30;
    axi_write(12'h010, 32'h0000_0007);
    wait_idle();
    core_fails = 1'b0;
    expect_read(12'h014, {20'd0, ERR_FORMAT, 8'h08}, "STATUS after a core error");
    expect_read(12'h01C, 32'h2, "IRQ_STATUS after a core error");

    // Core reset while busy, with a write held off and a read answered
    axi_write(12'h01C, 32'h3);
    core_delay = 400;
    axi_write(12'h010, 32'h0000_0001);
    core_cycles_wait(20);
    @(posedge clk_core);
    #1;
    rst_core_n <= 1'b0;
    core_cycles_wait(3);
    fork
      axi_write(12'h018, 32'h1);
      begin
        expect_read(12'h014, {20'd0, ERR_CORE_RESET, 8'h18}, "STATUS during the core reset");
        core_cycles_wait(20);
        if (u_regs.irq_enable_q !== 2'b11) fail("write completed during the core reset");
        rst_core_n <= 1'b1;
      end
    join
    expect_read(12'h018, 32'h1, "IRQ_ENABLE written after the core reset");
    expect_read(12'h01C, 32'h2, "IRQ_STATUS after a core reset while busy");
    expect_read(12'h014, {20'd0, ERR_CORE_RESET, 8'h08}, "STATUS after the core reset");

    // Control reset clears the register file, the core goes on
    core_delay = 60;
    axi_write(12'h01C, 32'h3);
    axi_write(12'h010, 32'h0000_0002);
    core_cycles_wait(10);
    @(posedge clk_core);
    #1;
    rst_ctrl_n <= 1'b0;
    core_cycles_wait(8);
    rst_ctrl_n <= 1'b1;
    core_cycles_wait(4);
    expect_read(12'h014, 32'h0000_0009, "STATUS after a control reset during a command");
    expect_read(12'h018, 32'h0, "IRQ_ENABLE after a control reset");
    wait_idle();
    expect_read(12'h01C, 32'h0, "IRQ_STATUS, the DONE of the running command is lost");
    core_key_loaded = 1'b0;
    core_delay = 10;
  endtask

  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] value);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= value;
    wstrb <= 4'hF;
    wvalid <= 1'b1;
    bready <= 1'b1;
    fork
      begin
        do @(posedge clk_ctrl); while (!awready);
        #1;
        awvalid <= 1'b0;
      end
      begin
        do @(posedge clk_ctrl); while (!wready);
        #1;
        wvalid <= 1'b0;
      end
    join
    do @(posedge clk_ctrl); while (!(bvalid && bready));
    #1;
    bready <= 1'b0;
  endtask

  task automatic drain_streams();
    in_valid_percent = 0;
    in_take_percent = 100;
    push_percent = 0;
    out_ready_percent = 100;
    core_cycles_wait(1200);
    if (in_expected.size() != 0) fail($sformatf("%0d input beats never left", in_expected.size()));
    if (out_expected.size() != 0) fail($sformatf("%0d output beats never left", out_expected.size()));
  endtask

  task automatic test_streams();
    longint start;
    longint taken;

    $display("streams with random back-pressure");
    for (int round = 0; round < 6; round++) begin
      in_valid_percent = $urandom_range(20, 100);
      in_take_percent = $urandom_range(10, 100);
      in_last_permille = (round == 3) ? 500 : 50;
      push_percent = $urandom_range(20, 100);
      push_eager = round[0];
      out_ready_percent = $urandom_range(10, 100);
      core_cycles_wait(3000);
    end

    drain_streams();

    $display("streams filled to capacity");
    last_percent = 0;
    status_percent = 0;
    in_valid_percent = 100;
    in_take_percent = 0;
    in_last_permille = 0;
    push_percent = 100;
    push_eager = 1'b1;
    out_ready_percent = 0;
    core_cycles_wait(1500);
    if (in_expected.size() != 512) fail($sformatf("input holds %0d beats, expected 512", in_expected.size()));
    if (out_expected.size() < 505 || out_expected.size() > 512) fail($sformatf("output holds %0d beats", out_expected.size()));

    $display("full throughput while the buffers hold beats");
    in_take_percent = 100;
    out_ready_percent = 100;
    core_cycles_wait(20);
    start = in_taken;
    taken = out_taken;
    core_cycles_wait(2000);
    if (in_taken - start < 1995) fail($sformatf("stream in moved %0d beats in 2000 cycles", in_taken - start));
    if (out_taken - taken < 1995) fail($sformatf("stream out moved %0d beats in 2000 cycles", out_taken - taken));
    drain_streams();

    $display("full throughput from empty buffers");
    last_percent = 20;
    status_percent = 5;
    in_valid_percent = 100;
    in_take_percent = 100;
    in_last_permille = 30;
    push_percent = 100;
    out_ready_percent = 100;
    core_cycles_wait(20);
    start = in_taken;
    taken = out_taken;
    core_cycles_wait(2000);
    if (in_taken - start < 1995) fail($sformatf("stream in moved %0d beats in 2000 cycles", in_taken - start));
    if (out_taken - taken < 1995) fail($sformatf("stream out moved %0d beats in 2000 cycles", out_taken - taken));
    drain_streams();

    $display("core reset in the middle of traffic");
    in_valid_percent = 80;
    in_take_percent = 50;
    push_percent = 80;
    out_ready_percent = 50;
    core_cycles_wait(500);
    @(posedge clk_core);
    #1;
    rst_core_n <= 1'b0;
    // Transfers end two cycles after the port falls
    core_cycles_wait(5);
    in_expected.delete();
    out_expected.delete();
    core_cycles_wait(5);
    rst_core_n <= 1'b1;
    core_cycles_wait(1000);
    drain_streams();
  endtask

  initial begin
    source_data[0] = '0;
    source_data[1] = '0;
    source_data[2] = '0;
    source_data[3] = '0;
    in_valid_percent = 0;
    push_percent = 0;
    reset_all();
    test_clocks();
    test_resets();
    test_scan();
    reset_all();
    test_regs();
    reset_all();
    test_streams();
    if (errors == 0) begin
      $display("PASS tb_periph");
    end else begin
      $display("FAIL tb_periph: %0d errors", errors);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
