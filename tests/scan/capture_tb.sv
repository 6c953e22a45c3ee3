// Scan capture bench on a final netlist: which flops load in a capture cycle, by clock gate.
module capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIPE_CYCLES = 4096;
  localparam int SAMPLE_DELAY = 4;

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
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  qujing_slh dut (.*);

  // FLOP AND GATE STATE
  `include "capture.svh"

  // CLOCKS
  // The phase pin toggles on every core edge, and every input changes on the
  // falling core edge.
  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_ctrl_phase <= ~clk_ctrl_phase;
  end

  // The functional inputs take new values at each capture, so that the
  // enables see more than one input state.
  task automatic drive_inputs();
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'($urandom);
    ent_data = {$urandom, $urandom};
    ent_valid = 1'($urandom);
    m_axis_tready = 1'($urandom);
    s_axil_awaddr = 12'($urandom);
    s_axil_awvalid = 1'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
    s_axil_wvalid = 1'($urandom);
    s_axil_bready = 1'($urandom);
    s_axil_araddr = 12'($urandom);
    s_axil_arvalid = 1'($urandom);
    s_axil_rready = 1'($urandom);
  endtask

  // PATTERN BITS
  // Patterns take turns at three densities of register ones (a half, an
  // eighth, seven eighths), because enables that are an OR of several
  // register terms are rarely low in a uniform pattern. A register bit is the
  // complement of its flop's QN, and the scan_in bit that reaches flop k is
  // inverted k times on the way.
  function automatic logic pattern_bit(input int pattern, input int chain, input int cycle);
    int position = MAX_LENGTH - cycle;
    logic one;
    case (pattern % 3)
      0: one = 1'($urandom);
      1: one = $urandom_range(7) == 0;
      default: one = $urandom_range(7) != 0;
    endcase
    return ~one ^ 1'(position % 2);
  endfunction

  // RECORDS
  logic [MAX_LENGTH-1:0] stream_in [CHAINS];
  logic [MAX_LENGTH-1:0] stream_out [CHAINS];
  logic [FLOPS-1:0] shifted_state;
  logic [FLOPS-1:0] before_state;
  logic [FLOPS-1:0] before_data;
  logic [FLOPS-1:0] after_state;
  logic [FLOPS-1:0] after_data;
  logic [FLOPS-1:0] rebuilt_state;
  logic [GATES-1:0] enable_seen;
  logic [GATES-1:0] test_enable_seen;

  int held [GATES];
  int loaded [GATES];
  int loaded_closed [GATES];
  int held_open [GATES];
  int closed_patterns [GATES];
  int closed_captures [GATES];
  int unknown_enable [GATES];
  int test_enable_wrong [GATES];
  int memory_open;
  int ungated_loaded;
  int ungated_held;
  int ungated_first;
  int ungated_blind;
  int unknown_data;
  int errors;

  // Faults of single flops stop printing after the first few.
  function automatic void note(string message);
    errors++;
    if (errors <= 20 || message.substr(0, 4) == "gate ") $display("scan capture: fault, %s", message);
  endfunction

  // Each flop of a chain inverts, so a flop k places from the head leaves
  // the tail L - k shifts later, inverted L - k times.
  task automatic rebuild(output logic [FLOPS-1:0] state);
    int shift;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CHAIN_LENGTH[c]; k++) begin
        shift = CHAIN_LENGTH[c] - k;
        state[CHAIN_START[c] + k - 1] = stream_out[c][shift] ^ 1'(shift % 2);
      end
    end
  endtask

  // Every chain shifts MAX_LENGTH times, so a shorter chain drops its first
  // bits and flop k holds the bit driven MAX_LENGTH - k cycles in, inverted k
  // times.
  task automatic predict(output logic [FLOPS-1:0] state);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CHAIN_LENGTH[c]; k++) begin
        state[CHAIN_START[c] + k - 1] = stream_in[c][MAX_LENGTH - k] ^ 1'(k % 2);
      end
    end
  endtask

  // JUDGE ONE CAPTURE
  // A flop loads when its QN takes the complement of its D, and holds when
  // QN keeps the shifted-in value. Where the two agree the flop tells
  // nothing. A bank flop must load exactly when its gate's enable was high,
  // and every other flop must load.
  task automatic judge(input int pattern);
    logic load_value;
    bit did_load;
    bit closed;
    int gate;
    bit [GATES-1:0] closed_blind;

    closed_blind = '1;
    for (int g = 0; g < GATES; g++) begin
      if ($isunknown(enable_seen[g])) unknown_enable[g]++;
      if (GATE_KIND[g] == BANK && test_enable_seen[g] !== 1'b0) test_enable_wrong[g]++;
      if (GATE_KIND[g] != BANK && test_enable_seen[g] !== 1'b1) test_enable_wrong[g]++;
      if (GATE_KIND[g] == MEMORY && enable_seen[g] === 1'b1) memory_open++;
    end

    for (int i = 0; i < FLOPS; i++) begin
      if (rebuilt_state[i] !== after_state[i]) begin
        note($sformatf("pattern %0d flop %0d shifted out %b and reads %b at QN", pattern, i, rebuilt_state[i],
                       after_state[i]));
        continue;
      end
      if ($isunknown(before_data[i])) begin
        unknown_data++;
        continue;
      end
      load_value = ~before_data[i];
      gate = FLOP_GATE[i];
      if (load_value === before_state[i]) begin
        if (gate < 0) ungated_blind++;
        continue;
      end
      did_load = rebuilt_state[i] === load_value;
      if (!did_load && rebuilt_state[i] !== before_state[i]) begin
        note($sformatf("pattern %0d flop %0d neither loaded nor held", pattern, i));
        continue;
      end

      if (gate < 0) begin
        if (did_load) begin
          ungated_loaded++;
        end else begin
          if (ungated_held == 0) ungated_first = i;
          ungated_held++;
        end
        continue;
      end
      if ($isunknown(enable_seen[gate])) continue;
      closed = enable_seen[gate] === 1'b0;
      if (closed) closed_blind[gate] = 1'b0;
      if (closed && did_load) loaded_closed[gate]++;
      else if (closed) held[gate]++;
      else if (did_load) loaded[gate]++;
      else held_open[gate]++;
    end

    for (int g = 0; g < GATES; g++) begin
      if (enable_seen[g] === 1'b0) closed_captures[g]++;
      if (enable_seen[g] === 1'b0 && !closed_blind[g]) closed_patterns[g]++;
    end
  endtask

  // SEQUENCE
  int banks;
  int banks_held;
  int banks_loaded;
  int banks_blind;
  int banks_loaded_closed;
  int control_loaded;
  int control_closed;
  int banks_always_closed;
  int unwiped;

  initial begin
    // Both reset ports stay high from here on. In scan mode the internal
    // resets come straight from the ports, and a reset in a capture cycle
    // would open every bank gate whose enable takes the reset.
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // WIPE
    // scan_en stays low until the last cycles of the wipe, so a bank whose
    // gate opened on scan_en alone would keep what it held. Each scan flop
    // inverts, so a wiped chain holds QN high at odd positions from the head.
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < WIPE_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_en = cycle > WIPE_CYCLES - 8;
    end
    read_flops(before_state, before_data);
    unwiped = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CHAIN_LENGTH[c]; k++) begin
        if (before_state[CHAIN_START[c] + k - 1] !== 1'(k % 2)) begin
          if (unwiped < 8) note($sformatf("chain %0d position %0d holds %b after the wipe", c, k,
                                          before_state[CHAIN_START[c] + k - 1]));
          unwiped++;
        end
      end
    end
    if (unwiped > 0) begin
      $fatal(1, "scan capture: FAIL, %0d flops not at the wipe value after a wipe with scan_en low", unwiped);
    end
    $display("scan capture: %0d-cycle wipe with scan_en low until its last 7 cycles left every flop at the wipe value",
             WIPE_CYCLES);
    $display("scan capture: %0d patterns of %0d shifts", PATTERNS, MAX_LENGTH);

    // PATTERNS
    // The shift-in of each pattern is the shift-out of the one before, and
    // one more shift empties the last.
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int t = 0; t < MAX_LENGTH; t++) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = pattern < PATTERNS ? pattern_bit(pattern, c, t) : 1'b0;
          stream_out[c][t] = scan_out[c];
          stream_in[c][t] = scan_in[c];
        end
        @(negedge clk_core);
      end

      if (pattern > 0) begin
        rebuild(rebuilt_state);
        judge(pattern - 1);
      end
      if (pattern == PATTERNS) break;

      predict(shifted_state);
      read_flops(before_state, before_data);
      if (before_state !== shifted_state) begin
        for (int i = 0; i < FLOPS; i++) begin
          if (before_state[i] !== shifted_state[i]) begin
            $fatal(1, "scan capture: FAIL, pattern %0d did not shift into flop %0d", pattern, i);
          end
        end
      end

      // CAPTURE
      // scan_en falls on the falling edge, so every gate's latch has taken
      // its enable before the capture edge. Enables, test enables and D are
      // sampled just before that edge.
      scan_en = 1'b0;
      drive_inputs();
      #(SAMPLE_DELAY);
      read_gates(enable_seen, test_enable_seen);
      read_flops(before_state, before_data);
      @(negedge clk_core);
      read_flops(after_state, after_data);
      scan_en = 1'b1;
    end

    // REPORT
    // One line a gate goes to the log: captures with the enable low, those
    // in which a flop could tell, and the flop captures by outcome.
    for (int g = 0; g < GATES; g++) begin
      $display("gate table: %s kind %0d low %0d telling %0d held %0d loaded %0d loaded_low %0d held_high %0d",
               GATE_NAME[g], GATE_KIND[g], closed_captures[g], closed_patterns[g], held[g], loaded[g],
               loaded_closed[g], held_open[g]);
    end
    for (int g = 0; g < GATES; g++) begin
      if (test_enable_wrong[g] > 0) begin
        note($sformatf("gate %s has its test enable %s in %0d captures", GATE_NAME[g],
                       GATE_KIND[g] == BANK ? "high" : "low", test_enable_wrong[g]));
      end
      if (GATE_KIND[g] == MEMORY) continue;
      if (unknown_enable[g] > 0) begin
        note($sformatf("gate %s has an unknown enable in %0d captures", GATE_NAME[g], unknown_enable[g]));
      end
      if (GATE_KIND[g] == CONTROL) begin
        control_loaded += loaded[g] + loaded_closed[g];
        control_closed += closed_patterns[g];
        if (held[g] + held_open[g] > 0) begin
          note($sformatf("gate %s held %0d flop captures with its test enable high", GATE_NAME[g],
                         held[g] + held_open[g]));
        end
        continue;
      end
      banks++;
      banks_held += held[g] > 0;
      banks_loaded += loaded[g] > 0;
      banks_always_closed += loaded[g] == 0 && closed_captures[g] == PATTERNS;
      banks_blind += held[g] + loaded[g] + loaded_closed[g] + held_open[g] == 0;
      if (held_open[g] > 0) begin
        note($sformatf("gate %s held %0d flop captures with its enable high", GATE_NAME[g], held_open[g]));
      end
      if (loaded_closed[g] > 0) begin
        banks_loaded_closed++;
        note($sformatf("gate %s loaded %0d flop captures with its enable low", GATE_NAME[g], loaded_closed[g]));
      end
      if (closed_patterns[g] == 0) begin
        note($sformatf("gate %s never had its enable low with a flop that could tell", GATE_NAME[g]));
      end
    end
    if (ungated_held > 0) note($sformatf("%0d ungated flop captures held, flop %0d first", ungated_held, ungated_first));

    $display("scan capture: bank gates: %0d, %0d seen holding, %0d seen loading, %0d never distinguished", banks,
             banks_held, banks_loaded, banks_blind);
    $display("scan capture: bank gates never seen loading: %0d, %0d of them with the enable low in every capture",
             banks - banks_loaded, banks_always_closed);
    $display("scan capture: control clock gate: %0d flop loads seen, %0d patterns with its enable low",
             control_loaded, control_closed);
    $display("scan capture: memory gates: %0d, they clock macros and no flop, enable high in %0d of %0d captures",
             MEMORY_GATES, memory_open, MEMORY_GATES * PATTERNS);
    $display("scan capture: ungated flops: %0d loads seen, %0d captures that could not tell", ungated_loaded,
             ungated_blind);
    $display("scan capture: flop captures with an unknown D, left out: %0d", unknown_data);
    if (banks_held == 0 && banks_loaded_closed == banks) begin
      $display("scan capture: every bank loaded in capture whatever its enable, %0d of %0d seen loading with it low",
               banks_loaded_closed, banks);
    end
    if (errors > 0) $fatal(1, "scan capture: FAIL, %0d faults", errors);
    $display("scan capture: pass");
    $finish;
  end

endmodule
