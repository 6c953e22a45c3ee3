// Scan flush bench on the stitched netlist: wipe on scan entry, chain shift and scan_en in functional mode.
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [3:0]  OP_LOAD_KEY = 4'd1;
  localparam logic [3:0]  OP_SIGN_FORS = 4'd4;
  localparam logic [2:0]  SET_256S = 3'd4;
  localparam int          STATUS_BUSY = 0;
  localparam int          STATUS_SEEDED = 1;
  localparam int          STATUS_KEY_LOADED = 3;
  localparam int          WIPE_CYCLES = 4096;
  localparam int          PATTERN_CYCLES = 64;

  // SHARED INPUTS
  logic        clk_core = 1'b0;
  logic        clk_ctrl_phase = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] ent_data = '0;
  logic        ent_valid = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;

  // SCAN INPUTS
  // The twin never sees scan_en, so any flop that differs between the two
  // in functional mode was moved by scan_en.
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] twin_scan_out;

  // OUTPUTS
  logic        s_axis_tready;
  logic        ent_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        irq;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  logic        twin_s_axis_tready;
  logic        twin_ent_ready;
  logic [63:0] twin_m_axis_tdata;
  logic        twin_m_axis_tlast;
  logic        twin_m_axis_tvalid;
  logic        twin_irq;
  logic        twin_s_axil_awready;
  logic        twin_s_axil_wready;
  logic [1:0]  twin_s_axil_bresp;
  logic        twin_s_axil_bvalid;
  logic        twin_s_axil_arready;
  logic [31:0] twin_s_axil_rdata;
  logic [1:0]  twin_s_axil_rresp;
  logic        twin_s_axil_rvalid;

  qujing_slh dut (.*);

  qujing_slh twin (
    .clk_core       (clk_core),
    .clk_ctrl_phase (clk_ctrl_phase),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (twin_s_axis_tready),
    .ent_data       (ent_data),
    .ent_valid      (ent_valid),
    .ent_ready      (twin_ent_ready),
    .m_axis_tdata   (twin_m_axis_tdata),
    .m_axis_tlast   (twin_m_axis_tlast),
    .m_axis_tvalid  (twin_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .irq            (twin_irq),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (twin_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (twin_s_axil_wready),
    .s_axil_bresp   (twin_s_axil_bresp),
    .s_axil_bvalid  (twin_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (twin_s_axil_arready),
    .s_axil_rdata   (twin_s_axil_rdata),
    .s_axil_rresp   (twin_s_axil_rresp),
    .s_axil_rvalid  (twin_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (twin_scan_out)
  );

  // FLOP STATE
  `include "flops.svh"

  // CLOCKS
  // The phase pin toggles on every core edge, a divide-by-2. The bench's
  // control master runs on the block's own control clock, and every input
  // changes on the falling core edge, away from both clocks' rising edges.
  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_ctrl_phase <= ~clk_ctrl_phase;
  end

  wire ctrl_clock = dut.\u_clocks.u_ctrl_clock.u_icg .GCLK;

  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic tready_seen;

  always @(negedge clk_core) begin
    awready_seen <= s_axil_awready;
    wready_seen  <= s_axil_wready;
    bvalid_seen  <= s_axil_bvalid;
    arready_seen <= s_axil_arready;
    rvalid_seen  <= s_axil_rvalid;
    rdata_seen   <= s_axil_rdata;
    tready_seen  <= s_axis_tready;
  end

  function automatic void fail(string message);
    $fatal(1, "scan flush: FAIL, %s at %0t", message, $time);
  endfunction

  // ENTROPY
  bit entropy_on = 1'b1;

  always @(negedge clk_core) begin
    ent_valid <= entropy_on;
    ent_data <= {$urandom, $urandom};
  end

  // CONTROL MASTER
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge ctrl_clock);
      address_done |= awready_seen;
      data_done |= wready_seen;
      @(negedge clk_core);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    do @(posedge ctrl_clock); while (!bvalid_seen);
    @(negedge clk_core);
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_core);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge ctrl_clock); while (!arready_seen);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    do @(posedge ctrl_clock); while (!rvalid_seen);
    data = rdata_seen;
    @(negedge clk_core);
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === level) return;
      repeat (8) @(posedge clk_core);
    end
    fail(what);
  endtask

  // INPUT STREAM
  task automatic send_beat(input logic [63:0] data, input logic [7:0] keep, input logic last);
    @(negedge clk_core);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk_core); while (!tready_seen);
  endtask

  task automatic send_value(input logic [255:0] value, input bit last);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat(value[64*beat +: 64], 8'hFF, last && beat == 3);
    end
  endtask

  task automatic end_stream();
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // SCAN_EN IN FUNCTIONAL MODE
  bit functional_watch = 1'b0;

  always @(negedge clk_core) begin
    if (functional_watch) begin
      scan_en <= 1'b1;
      scan_in <= 16'($urandom);
      if (dut_state !== twin_state) begin
        for (int i = 0; i < FLOPS; i++) begin
          if (dut_state[i] !== twin_state[i]) begin
            fail($sformatf("scan_en high in functional mode moved flop %0d", i));
          end
        end
      end
      if (scan_out !== 16'd0 || twin_scan_out !== 16'd0) begin
        fail("scan_out not low in functional mode");
      end
    end
  end

  // SECRETS
  logic [255:0] secret [4];
  logic [255:0] public_seed;
  logic [255:0] public_root;

  function automatic logic [255:0] store_value(input int register, input logic [FLOPS-1:0] state);
    logic [255:0] value;
    for (int b = 0; b < 256; b++) begin
      value[b] = SECRET_FLOP[register][b] < 0 ? 1'bx : state[SECRET_FLOP[register][b]];
    end
    return value;
  endfunction

  // Any 32-bit slice of a secret, a share or the XOR of a pair, found in
  // either polarity, counts as a leak; a key-independent stream matches
  // one by chance with odds of about 2^-25 over the whole check.
  function automatic int leaked_slices(input logic [255:0] seen, input logic [255:0] value);
    int count = 0;
    for (int s = 0; s < 8; s++) begin
      if (seen[32*s +: 32] === value[32*s +: 32] || seen[32*s +: 32] === ~value[32*s +: 32]) count++;
    end
    return count;
  endfunction

  // SCAN OUTPUT RECORD
  logic [MAX_LENGTH+PATTERN_CYCLES-1:0] stream_out [CHAINS];
  logic [MAX_LENGTH+PATTERN_CYCLES-1:0] stream_in [CHAINS];

  // SEQUENCE
  logic [31:0] status;
  logic [FLOPS-1:0] wiped_state;
  logic [FLOPS-1:0] rebuilt_state;
  bit inverted;
  int position;
  int shift;
  int leaks;

  initial begin
    for (int i = 0; i < 4; i++) begin
      secret[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    public_seed = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    public_root = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // Reset with scan_en already high
    repeat (2) @(negedge clk_core);
    functional_watch = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // Load the key
    reg_write(ADDR_COMMAND, {25'd0, SET_256S, OP_LOAD_KEY});
    for (int i = 0; i < 4; i++) begin
      send_value(secret[i], 1'b0);
    end
    send_value(public_seed, 1'b0);
    send_value(public_root, 1'b1);
    end_stream();
    wait_status(STATUS_KEY_LOADED, 1'b1, 40, "the key never loaded");

    // The key must be in the seed store, or the flush would prove nothing.
    for (int i = 0; i < 4; i++) begin
      if (store_value(i, dut_state) === secret[i]) begin
        inverted = 1'b0;
      end else if (store_value(i, dut_state) === ~secret[i]) begin
        inverted = 1'b1;
      end else begin
        fail($sformatf("seed store register %0d does not hold the loaded share", i));
      end
    end
    $display("scan flush: key loaded, seed store flops hold it %s", inverted ? "inverted at QN" : "at QN");

    // Start a sign
    wait_status(STATUS_SEEDED, 1'b1, 40, "the masked core was never seeded");
    reg_write(ADDR_COMMAND, {25'd0, SET_256S, OP_SIGN_FORS});
    send_value({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1);
    send_beat(64'h0123_4567_89AB_CDEF, 8'hFF, 1'b1);
    send_beat(64'h0123_4567_89AB_CDEF, 8'hFF, 1'b1);
    end_stream();
    repeat (60) @(negedge clk_core);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1) fail("the sign is not running when scan starts");
    functional_watch = 1'b0;
    $display("scan flush: scan_en held high in functional mode changed no flop and no scan_out");

    // WIPE
    // scan_en and scan_in toggle at random through the wipe, which must not
    // matter, and scan_en is high at its end so that the shift starts at once.
    @(negedge clk_core);
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < WIPE_CYCLES; cycle++) begin
      @(negedge clk_core);
      // The flag sets with the last shifting edge, after which scan_out may
      // show the wiped chains.
      if (cycle < WIPE_CYCLES - 1 && scan_out !== 16'd0) fail($sformatf("scan_out %h in wipe cycle %0d", scan_out, cycle));
      scan_en = cycle > WIPE_CYCLES - 8 ? 1'b1 : 1'($urandom);
      scan_in = 16'($urandom);
    end
    wiped_state = dut_state;
    $display("scan flush: scan_out low through the %0d-cycle wipe", WIPE_CYCLES);

    // Each flop of a chain inverts, so a wipe from a low head leaves QN high
    // at odd positions from the head and low at even ones.
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CHAIN_LENGTH[c]; k++) begin
        if (wiped_state[CHAIN_START[c] + k - 1] !== 1'(k % 2)) begin
          fail($sformatf("chain %0d position %0d holds %b after the wipe", c, k, wiped_state[CHAIN_START[c] + k - 1]));
        end
      end
    end

    // SHIFT
    for (shift = 0; shift < MAX_LENGTH + PATTERN_CYCLES; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stream_out[c][shift] = scan_out[c];
      end
      scan_in = 16'($urandom);
      for (int c = 0; c < CHAINS; c++) begin
        stream_in[c][shift] = scan_in[c];
      end
      @(negedge clk_core);
    end

    // Rebuild every flop from what left its chain
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CHAIN_LENGTH[c]; k++) begin
        shift = CHAIN_LENGTH[c] - k;
        rebuilt_state[CHAIN_START[c] + k - 1] = stream_out[c][shift] ^ 1'(shift % 2);
      end
    end
    if (rebuilt_state !== wiped_state) fail("the shifted stream differs from the wiped flops");

    leaks = 0;
    for (int i = 0; i < 4; i++) begin
      leaks += leaked_slices(store_value(i, rebuilt_state), secret[i]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      leaks += leaked_slices(store_value(2 * pair, rebuilt_state) ^ store_value(2 * pair + 1, rebuilt_state),
                             secret[2 * pair] ^ secret[2 * pair + 1]);
    end
    if (leaks > 0) fail($sformatf("%0d slices of SK.seed or SK.prf left on scan_out", leaks));
    $display("scan flush: %0d flops shifted out, all at the wipe value, no slice of SK.seed or SK.prf", FLOPS);

    // PATTERN
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = CHAIN_LENGTH[c]; t < CHAIN_LENGTH[c] + PATTERN_CYCLES; t++) begin
        if (stream_out[c][t] !== (stream_in[c][t - CHAIN_LENGTH[c]] ^ 1'(CHAIN_LENGTH[c] % 2))) begin
          fail($sformatf("chain %0d: bit shifted in at %0d is not out %0d cycles later", c, t - CHAIN_LENGTH[c],
                         CHAIN_LENGTH[c]));
        end
      end
    end
    $display("scan flush: every chain returns its pattern after exactly its length, %0d cycles", MAX_LENGTH);

    // EXIT
    // Leaving scan resets both domains and the PRNG's seeded flag, so with
    // no entropy the masked core stays unseeded and the key is gone.
    entropy_on = 1'b0;
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (16) @(negedge clk_core);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_SEEDED] !== 1'b0) fail("the masked core reads seeded after scan exit");
    if (status[STATUS_KEY_LOADED] !== 1'b0) fail("the key reads loaded after scan exit");
    if (status[STATUS_BUSY] !== 1'b0) fail("a command reads busy after scan exit");
    $display("scan flush: after scan exit the core is unseeded, holds no key and is idle");
    $display("scan flush: pass");
    $finish;
  end

endmodule
