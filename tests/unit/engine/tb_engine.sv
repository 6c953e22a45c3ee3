// Runs one case of tests/cases through the top level and checks its output beats.
module tb_engine;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_LAYER = 12'h020;
  localparam logic [11:0] ADDR_TREE_LO = 12'h024;
  localparam logic [11:0] ADDR_TREE_HI = 12'h028;
  localparam logic [11:0] ADDR_LEAF = 12'h02C;
  localparam logic [11:0] ADDR_CYCLES = 12'h030;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_ctrl_phase = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] ent_data;
  logic        ent_valid;
  logic        ent_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        irq;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [15:0] scan_out;

  qujing_slh dut (
    .clk_core       (clk_core),
    .clk_ctrl_phase (clk_ctrl_phase),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .ent_data       (ent_data),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .irq            (irq),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  longint cycle = 0;

  always #0.4705 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    clk_ctrl_phase <= ~clk_ctrl_phase;
  end

  // The design registers the phase pin once, so a control clock edge comes at
  // the core edge after this register reads high.
  logic phase_seen = 1'b0;

  always @(posedge clk_core) begin
    phase_seen <= clk_ctrl_phase;
  end

  // CASE FILES
  logic [127:0] commands [0:4095];
  logic [75:0]  inputs [0:65535];
  logic [67:0]  outputs [0:65535];
  int           input_count;
  int           output_count;
  int           input_next = 0;
  int           output_next = 0;
  int           errors = 0;
  string        case_path;

  // INPUT STREAM
  assign s_axis_tvalid = rst_core_n && (input_next < input_count);
  assign s_axis_tdata = inputs[input_next + 1][63:0];
  assign s_axis_tkeep = inputs[input_next + 1][71:64];
  assign s_axis_tlast = inputs[input_next + 1][72];

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      input_next <= input_next + 1;
    end
  end

  // ENTROPY
  always @(posedge clk_core) begin
    ent_data <= {$urandom, $urandom};
  end

  assign ent_valid = rst_core_n;

  // OUTPUT STREAM
  assign m_axis_tready = 1'b1;

  always @(posedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (output_next >= output_count) begin
        $display("ERROR extra output beat %h", m_axis_tdata);
        errors++;
      end else if ({m_axis_tlast, m_axis_tdata} !== outputs[output_next + 1][64:0]) begin
        $display("ERROR output beat %0d is %b %h, expected %h", output_next, m_axis_tlast, m_axis_tdata, outputs[output_next + 1][64:0]);
        errors++;
      end
      output_next <= output_next + 1;
    end
  end

  // AXI4-LITE MASTER
  // The master drives and samples a quarter period after a core edge, in the
  // last core cycle before a control clock edge. The control clock is gated
  // from the core clock, so a write made at its edge can reach the design at
  // that same edge.
  localparam real SKEW_NS = 0.235;

  task automatic ctrl_cycle();
    do begin
      @(posedge clk_core);
      #(SKEW_NS);
    end while (!phase_seen);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    ctrl_cycle();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      address_done = s_axil_awvalid && s_axil_awready;
      data_done = s_axil_wvalid && s_axil_wready;
      response_done = s_axil_bvalid && s_axil_bready;
      if (response_done && (s_axil_bresp !== 2'b00)) begin
        $display("ERROR write to %h answered %b", addr, s_axil_bresp);
        errors++;
      end
      ctrl_cycle();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end while (!response_done);
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit address_done;
    bit response_done;
    ctrl_cycle();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      address_done = s_axil_arvalid && s_axil_arready;
      response_done = s_axil_rvalid && s_axil_rready;
      if (response_done) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          $display("ERROR read of %h answered %b", addr, s_axil_rresp);
          errors++;
        end
      end
      ctrl_cycle();
      if (address_done) s_axil_arvalid = 1'b0;
    end while (!response_done);
    s_axil_rready = 1'b0;
  endtask

  // WATCHDOG
  longint cycle_limit = 0;

  always @(posedge clk_core) begin
    if (cycle_limit != 0 && cycle >= cycle_limit) begin
      $display("FAIL %s did not finish in %0d core cycles (%0d output beats of %0d)", case_path, cycle_limit,
               output_next, output_count);
      $fatal(1, "watchdog");
    end
  end

  // The model's estimate of a case is its line in index.txt, by default the
  // one beside the case files.
  function automatic longint case_estimate(input string path, input string index_path);
    string  name;
    string  entry;
    longint estimate;
    int     slash;
    int     file;
    slash = -1;
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == "/") slash = position;
    end
    name = path.substr(slash + 1, path.len() - 1);
    if (index_path == "") begin
      index_path = (slash < 0) ? "index.txt" : {path.substr(0, slash), "index.txt"};
    end
    file = $fopen(index_path, "r");
    if (file == 0) return -1;
    while ($fscanf(file, "%s %d", entry, estimate) == 2) begin
      if (entry == name) begin
        $fclose(file);
        return estimate;
      end
    end
    $fclose(file);
    return -1;
  endfunction

  // COMMANDS
  initial begin
    logic [31:0] value;
    int          command_total;
    int          index;
    string       index_path;
    longint      estimate;
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/keygen_128f";
    end
    $readmemh({case_path, ".cmd.hex"}, commands);
    $readmemh({case_path, ".in.hex"}, inputs);
    $readmemh({case_path, ".out.hex"}, outputs);
    command_total = int'(commands[0]);
    input_count = int'(inputs[0]);
    output_count = int'(outputs[0]);

    if (!$value$plusargs("index=%s", index_path)) begin
      index_path = "";
    end
    estimate = case_estimate(case_path, index_path);
    if (estimate < 0) begin
      $display("FAIL %s has no cycle estimate in index.txt", case_path);
      $fatal(1, "no cycle estimate");
    end
    cycle_limit = 4 * estimate + 100000;

    repeat (12) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_ctrl_n <= 1'b1;
    repeat (40) @(posedge clk_core);
    reg_write(ADDR_IRQ_ENABLE, 32'd3);

    index = 1;
    while (index <= command_total) begin
      logic [127:0] command;
      logic [31:0]  status;
      logic [31:0]  cycles;
      longint       start_cycle;
      command = commands[index];
      index++;
      if (command[88]) begin
        reg_write(ADDR_LAYER, {24'd0, command[119:112]});
        reg_write(ADDR_TREE_LO, command[31:0]);
        reg_write(ADDR_TREE_HI, command[63:32]);
        reg_write(ADDR_LEAF, {16'd0, command[111:96]});
      end
      start_cycle = cycle;
      reg_write(ADDR_COMMAND, {25'd0, command[122:120], command[127:124]});
      while (!irq) begin
        @(posedge clk_core);
        #(SKEW_NS);
      end
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_CYCLES, cycles);
      reg_write(ADDR_IRQ_STATUS, 32'd3);
      $display("command %0d opcode %0d set %0d: error %0d, %0d core cycles (%0d at the bench)", index - 1,
               command[127:124], command[122:120], status[11:8], cycles, cycle - start_cycle);
      if (command[127:124] == 4'd3 && status[11:8] == 4'd0) begin
        $display("FIGURE keygen_cycles %0d", cycles);
        $display("FIGURE wots_pk_cycles %0d", (cycles + 7) / 8);
      end
      if (status[11:8] !== command[95:92]) begin
        $display("ERROR error code %0d, expected %0d", status[11:8], command[95:92]);
        errors++;
      end
      if (command[89] && (status[2] !== command[90])) begin
        $display("ERROR VERIFY_OK %b, expected %b", status[2], command[90]);
        errors++;
      end
      if (command[91]) begin
        logic [127:0] check;
        logic [31:0]  tree_lo;
        logic [31:0]  tree_hi;
        logic [31:0]  layer_value;
        logic [31:0]  leaf_value;
        check = commands[index];
        index++;
        reg_read(ADDR_LAYER, layer_value);
        reg_read(ADDR_TREE_LO, tree_lo);
        reg_read(ADDR_TREE_HI, tree_hi);
        reg_read(ADDR_LEAF, leaf_value);
        if ((layer_value[7:0] !== check[119:112]) || ({tree_hi, tree_lo} !== check[63:0]) || (leaf_value[15:0] !== check[111:96])) begin
          $display("ERROR position %0d %h %0d, expected %0d %h %0d", layer_value, {tree_hi, tree_lo}, leaf_value,
                   check[119:112], check[63:0], check[111:96]);
          errors++;
        end
      end
    end

    repeat (200) @(posedge clk_core);
    if (output_next != output_count) begin
      $display("ERROR %0d output beats, expected %0d", output_next, output_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s", case_path);
    end else begin
      $display("FAIL %s with %0d errors", case_path, errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
