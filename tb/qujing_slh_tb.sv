// Self-checking top-level testbench of the SLH-DSA engine.
module qujing_slh_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_LAYER = 12'h020;
  localparam logic [11:0] ADDR_TREE_LO = 12'h024;
  localparam logic [11:0] ADDR_TREE_HI = 12'h028;
  localparam logic [11:0] ADDR_LEAF = 12'h02C;
  localparam logic [11:0] ADDR_CYCLES = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h51534C48;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_SEEDED = 1;
  localparam int STATUS_VERIFY_OK = 2;
  localparam int STATUS_KEY_LOADED = 3;
  localparam int STATUS_CORE_RESET = 4;

  localparam logic [1:0] IRQ_DONE = 2'b01;
  localparam logic [1:0] IRQ_ERROR = 2'b10;

  // COMMANDS AND ERRORS
  localparam logic [3:0] OP_LOAD_KEY = 4'd1;
  localparam logic [3:0] OP_LOAD_PUBLIC = 4'd2;
  localparam logic [3:0] OP_KEYGEN_LAYER = 4'd3;
  localparam logic [3:0] OP_SIGN_FORS = 4'd4;
  localparam logic [3:0] OP_SIGN_LAYER = 4'd5;
  localparam logic [3:0] OP_VERIFY_FORS = 4'd6;
  localparam logic [3:0] OP_VERIFY_LAYER = 4'd7;

  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_BUSY = 4'd1;
  localparam logic [3:0] ERROR_BAD_OPCODE = 4'd2;
  localparam logic [3:0] ERROR_NO_KEY = 4'd4;
  localparam logic [3:0] ERROR_CORE_RESET = 4'd5;

  localparam int MINIMUM_RESET = 8;     // core cycles
  localparam int SCAN_WIPE = 4096;      // core cycles
  localparam int WOTS_SLOTS = 660;      // a WOTS+ key within 660 * 24 / R cycles

  typedef enum int {INPUT_STEADY, INPUT_RANDOM, INPUT_SWEEP, INPUT_SLOW} input_mode_t;
  typedef enum int {OUTPUT_READY, OUTPUT_RANDOM, OUTPUT_HELD, OUTPUT_COUNTED} output_mode_t;
  typedef enum int {ENTROPY_ALWAYS, ENTROPY_SLOW, ENTROPY_ABSENT} entropy_mode_t;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        clk_ctrl_phase;
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] ent_data = '0;
  logic        ent_valid = 1'b0;
  logic        ent_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  real         period_ns = 0.941;
  longint      period_ps = 941;
  longint      first_edge_ps = 471;
  real         skew_ns = 0.235;
  int unsigned seed = 1;
  string       test_name = "workload";
  int          error_count = 0;
  longint      run_budget = 100000;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 10) begin
      finish_run();
    end
  endfunction

  // CORE CLOCK
  task automatic clock_loop();
    longint high_ps;
    longint low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  // The time goes through a real variable because the simulator truncates
  // $realtime to whole nanoseconds inside an expression.
  function automatic bit on_core_edge();
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    return ((now_ps - first_edge_ps) % period_ps) == 0;
  endfunction

  // Inputs that tasks drive change a quarter period after the edge. The
  // simulator would otherwise let a task's write at an edge reach the design
  // at that same edge.
  task automatic skew();
    #(skew_ns);
  endtask

  // EDGE COUNT AND MASTER CLOCK
  longint edge_count = 0;
  logic   master_clock = 1'b0;
  logic   phase_override = 1'b0;
  logic   phase_value = 1'b0;
  longint phase_normal_edges = 0;

  // The master's divider rises at every even core edge. The phase pin is the
  // divider's level, so the gate opens in the cycle before each master edge.
  assign clk_ctrl_phase = phase_override ? phase_value : master_clock;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    master_clock <= ~master_clock;
    phase_normal_edges <= phase_override ? 0 : phase_normal_edges + 1;
  end

  function automatic bit master_edge_now();
    return edge_count[0] == 1'b0;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic master_edge();
    do begin
      @(posedge clk_core);
    end while (!master_edge_now());
  endtask

  task automatic master_edge_from(longint start_edge);
    do begin
      @(posedge clk_core);
    end while (!master_edge_now() || edge_count < start_edge);
  endtask

  // RESET MODEL
  logic        core_sync_first = 1'b0;
  logic        core_sync = 1'b0;
  logic        core_sync_last = 1'b0;
  logic        ctrl_sync_first = 1'b0;
  logic        ctrl_sync = 1'b0;
  logic        ctrl_sync_last = 1'b0;
  longint      core_reset_first_edge = 0;    // first edge at which the core logic sees its reset
  longint      core_reset_last_edge = 0;
  int unsigned ctrl_reset_count = 0;
  bit          discard_until_core_release = 1'b0;

  // The register file acts on a reset at the first control clock edge that
  // sees it, so its ports follow what the last master edge saw.
  logic        ctrl_seen = 1'b0;
  logic        core_seen = 1'b0;
  longint      core_reset_control_edge = 0;  // first master edge that sees the core reset

  always @(posedge clk_core) begin
    core_sync_first <= rst_core_n;
    core_sync <= core_sync_first;
    core_sync_last <= core_sync;
    ctrl_sync_first <= rst_ctrl_n;
    ctrl_sync <= ctrl_sync_first;
    ctrl_sync_last <= ctrl_sync;
    if (!core_sync && core_sync_last) begin
      core_reset_first_edge <= edge_count;
    end
    if (!core_sync) begin
      core_reset_last_edge <= edge_count;
    end
    if (master_edge_now()) begin
      ctrl_seen <= ctrl_sync;
      core_seen <= core_sync;
      if (!core_sync && core_seen) begin
        core_reset_control_edge <= edge_count;
      end
    end
  end

  // CHECK WINDOWS
  bit checks_on = 1'b0;
  bit control_checks_on = 1'b0;      // off from a random start to the next control reset
  bit scan_window = 1'b0;
  bit control_silent = 1'b0;
  bit random_inputs = 1'b0;

  function automatic bit monitoring();
    return checks_on && !scan_window && !random_inputs;
  endfunction

  // INPUT STREAM
  logic [75:0] input_queue [$];
  logic [75:0] input_beat = '0;
  bit          input_present = 1'b0;
  int          input_wait = 0;
  int          input_position = 0;
  longint      input_taken = 0;
  bit          input_flush = 1'b0;
  bit          input_noise = 1'b0;
  input_mode_t input_mode = INPUT_STEADY;

  function automatic int input_gap(int position);
    case (input_mode)
      INPUT_RANDOM: begin
        if ($urandom_range(63, 0) == 0) begin
          return $urandom_range(60, 20);
        end
        if ($urandom_range(3, 0) == 0) begin
          return $urandom_range(8, 1);
        end
        return 0;
      end
      INPUT_SWEEP: begin
        return (position % 18 == 17) ? 40 : 2;
      end
      INPUT_SLOW: begin
        return $urandom_range(24, 4);
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (!random_inputs && s_axis_tvalid && s_axis_tready) begin
      input_present = 1'b0;
      input_taken = input_taken + 1;
      input_position = input_beat[72] ? 0 : input_position + 1;
      input_wait = input_gap(input_position);
    end

    if (input_flush) begin
      input_queue.delete();
      input_present = 1'b0;
      input_position = 0;
      input_wait = 0;
      input_flush = 1'b0;
    end

    if (!input_present && input_queue.size() != 0) begin
      if (input_wait > 0) begin
        input_wait--;
      end else begin
        input_beat = input_queue.pop_front();
        input_present = 1'b1;
      end
    end

    if (random_inputs) begin
      s_axis_tvalid <= 1'($urandom_range(1, 0));
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tkeep <= 8'($urandom);
      s_axis_tlast <= 1'($urandom_range(1, 0));
    end else if (input_present) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_beat[63:0];
      s_axis_tkeep <= input_beat[71:64];
      s_axis_tlast <= input_beat[72];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= input_noise ? {$urandom, $urandom} : 64'd0;
      s_axis_tkeep <= input_noise ? 8'($urandom) : 8'd0;
      s_axis_tlast <= input_noise ? 1'($urandom_range(1, 0)) : 1'b0;
    end
  end

  // OUTPUT STREAM
  logic [64:0]  output_queue [$];
  longint       output_taken = 0;
  longint       output_checked = 0;
  bit           output_discard = 1'b1;
  output_mode_t output_mode = OUTPUT_READY;
  string        output_case = "";
  longint       output_credit = 0;   // beats still to take in OUTPUT_COUNTED

  always @(posedge clk_core) begin
    logic [64:0] expected;
    if (!random_inputs && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_taken = output_taken + 1;
      if (output_mode == OUTPUT_COUNTED) begin
        output_credit = output_credit - 1;
      end
      if (!output_discard) begin
        if (output_queue.size() == 0) begin
          fail($sformatf("unexpected output beat %h (last %b)", m_axis_tdata, m_axis_tlast));
        end else begin
          expected = output_queue.pop_front();
          if ({m_axis_tlast, m_axis_tdata} !== expected) begin
            fail($sformatf("%s output beat %0d is %h (last %b), expected %h (last %b)", output_case,
                           output_checked, m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
          end
          output_checked = output_checked + 1;
        end
      end
    end

    if (discard_until_core_release && core_sync && !core_sync_last) begin
      output_discard = 1'b0;
      discard_until_core_release = 1'b0;
    end

    if (random_inputs) begin
      m_axis_tready <= 1'($urandom_range(1, 0));
    end else begin
      case (output_mode)
        OUTPUT_RANDOM: m_axis_tready <= 1'($urandom_range(1, 0));
        OUTPUT_HELD: m_axis_tready <= 1'b0;
        OUTPUT_COUNTED: m_axis_tready <= (output_credit > 0);
        default: m_axis_tready <= 1'b1;
      endcase
    end
  end

  // ENTROPY PORT
  entropy_mode_t entropy_mode = ENTROPY_ALWAYS;
  logic [63:0]   entropy_word = '0;
  bit            entropy_present = 1'b0;
  longint        entropy_taken = 0;

  always @(posedge clk_core) begin
    if (ent_valid && ent_ready) begin
      entropy_present = 1'b0;
      if (!random_inputs) begin
        entropy_taken = entropy_taken + 1;
      end
    end

    case (entropy_mode)
      ENTROPY_ALWAYS: begin
        if (!entropy_present) begin
          entropy_word = {$urandom, $urandom};
          entropy_present = 1'b1;
        end
      end
      ENTROPY_SLOW: begin
        if (!entropy_present && $urandom_range(47, 0) == 0) begin
          entropy_word = {$urandom, $urandom};
          entropy_present = 1'b1;
        end
      end
      default: begin
        entropy_present = 1'b0;
      end
    endcase

    if (random_inputs) begin
      ent_valid <= 1'($urandom_range(1, 0));
      ent_data <= {$urandom, $urandom};
    end else begin
      ent_valid <= entropy_present;
      ent_data <= entropy_word;
    end
  end

  // SCAN INPUTS
  bit scan_noise = 1'b0;
  bit scan_enable_high = 1'b0;
  bit scan_level = 1'b0;
  int scan_run = 0;

  always @(posedge clk_core) begin
    if (scan_run == 0) begin
      scan_level = 1'($urandom_range(1, 0));
      scan_run = ($urandom_range(7, 0) == 0) ? $urandom_range(300, 50) : $urandom_range(4, 1);
    end
    scan_run--;
    if (scan_enable_high) begin
      scan_en <= 1'b1;
      scan_in <= 16'($urandom);
    end else if (scan_noise || random_inputs) begin
      scan_en <= scan_level;
      scan_in <= 16'($urandom);
    end else begin
      scan_en <= 1'b0;
      scan_in <= 16'd0;
    end
  end

  // AXI4-LITE MASTER
  // One clocked process runs every transfer, so that the many call sites of
  // the register tasks stay small. A job holds a write, a read or both, and
  // both of a pair are issued at the same master edge.
  typedef enum int {CHANNEL_IDLE, CHANNEL_REQUEST, CHANNEL_RESPONSE, CHANNEL_DONE} channel_state_t;

  bit             job_pending = 1'b0;
  bit             job_active = 1'b0;
  bit             job_write = 1'b0;
  bit             job_read = 1'b0;
  logic [11:0]    job_write_address = '0;
  logic [31:0]    job_write_data = '0;
  logic [3:0]     job_strobe = '0;
  logic [11:0]    job_read_address = '0;
  longint         job_start = 0;
  logic [1:0]     job_response = '0;
  logic [31:0]    job_read_data = '0;
  bit             job_aborted = 1'b0;
  int unsigned    job_resets = 0;
  int             job_wait = 0;
  bit             address_done = 1'b0;
  bit             data_done = 1'b0;
  channel_state_t write_state = CHANNEL_IDLE;
  channel_state_t read_state = CHANNEL_IDLE;

  longint axi_request_edge = 0;
  longint axi_aw_edge = 0;
  longint axi_w_edge = 0;
  longint axi_b_edge = 0;
  longint axi_b_seen_edge = 0;       // first master edge that saw BVALID
  longint axi_ar_edge = 0;
  longint axi_accept_from = 0;
  int     axi_timeout = 400;         // master cycles
  bit     axi_random_ready = 1'b0;
  bit     write_pending = 1'b0;
  bit     read_pending = 1'b0;
  bit     abort_window = 1'b0;       // a transfer dropped for a control reset may still answer

  function automatic logic response_ready();
    return axi_random_ready ? 1'($urandom_range(1, 0)) : 1'b1;
  endfunction

  bit trace = 1'b0;

  function automatic void end_job(bit aborted);
    if (trace) begin
      $display("%0d: %s%s%s", edge_count, job_write ? $sformatf("write %h = %h (%b) ", job_write_address,
               job_write_data, job_strobe) : "", job_read ? $sformatf("read %h = %h ", job_read_address,
               job_read_data) : "", aborted ? "aborted" : "");
    end
    job_aborted = aborted;
    job_active = 1'b0;
    job_pending = 1'b0;
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
  endfunction

  always @(posedge clk_core) begin
    if (random_inputs) begin
      s_axil_awaddr <= 12'($urandom);
      s_axil_awvalid <= 1'($urandom_range(1, 0));
      s_axil_wdata <= $urandom;
      s_axil_wstrb <= 4'($urandom);
      s_axil_wvalid <= 1'($urandom_range(1, 0));
      s_axil_bready <= 1'($urandom_range(1, 0));
      s_axil_araddr <= 12'($urandom);
      s_axil_arvalid <= 1'($urandom_range(1, 0));
      s_axil_rready <= 1'($urandom_range(1, 0));
    end else if (master_edge_now()) begin
      if (!ctrl_sync) begin
        abort_window <= 1'b0;
      end
      if (!job_active) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b0;
      end

      if (job_active && ctrl_reset_count != job_resets) begin
        abort_window <= 1'b1;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b0;
        write_pending <= 1'b0;
        read_pending <= 1'b0;
        end_job(1'b1);
      end else if (job_pending && !job_active && edge_count >= job_start) begin
        job_active = 1'b1;
        job_resets = ctrl_reset_count;
        job_wait = 0;
        axi_request_edge = edge_count;
        if (job_write) begin
          s_axil_awaddr <= job_write_address;
          s_axil_awvalid <= 1'b1;
          s_axil_wdata <= job_write_data;
          s_axil_wstrb <= job_strobe;
          s_axil_wvalid <= 1'b1;
          address_done = 1'b0;
          data_done = 1'b0;
          write_state = CHANNEL_REQUEST;
        end else begin
          write_state = CHANNEL_DONE;
        end
        if (job_read) begin
          s_axil_araddr <= job_read_address;
          s_axil_arvalid <= 1'b1;
          read_state = CHANNEL_REQUEST;
        end else begin
          read_state = CHANNEL_DONE;
        end
      end else if (job_active) begin
        case (write_state)
          CHANNEL_REQUEST: begin
            if (edge_count >= axi_accept_from) begin
              if (!address_done && s_axil_awready) begin
                address_done = 1'b1;
                axi_aw_edge = edge_count;
                s_axil_awvalid <= 1'b0;
              end
              if (!data_done && s_axil_wready) begin
                data_done = 1'b1;
                axi_w_edge = edge_count;
                s_axil_wvalid <= 1'b0;
              end
            end
            if (address_done && data_done) begin
              write_state = CHANNEL_RESPONSE;
              write_pending <= 1'b1;
              s_axil_bready <= response_ready();
            end
          end
          CHANNEL_RESPONSE: begin
            if (s_axil_bvalid && axi_b_seen_edge < axi_request_edge) begin
              axi_b_seen_edge = edge_count;
            end
            if (s_axil_bready && s_axil_bvalid) begin
              job_response = s_axil_bresp;
              axi_b_edge = edge_count;
              s_axil_bready <= 1'b0;
              write_pending <= 1'b0;
              write_state = CHANNEL_DONE;
            end else begin
              s_axil_bready <= response_ready();
            end
          end
          default: ;
        endcase

        case (read_state)
          CHANNEL_REQUEST: begin
            if (edge_count >= axi_accept_from && s_axil_arready) begin
              axi_ar_edge = edge_count;
              s_axil_arvalid <= 1'b0;
              read_pending <= 1'b1;
              s_axil_rready <= response_ready();
              read_state = CHANNEL_RESPONSE;
            end
          end
          CHANNEL_RESPONSE: begin
            if (s_axil_rready && s_axil_rvalid) begin
              job_read_data = s_axil_rdata;
              if (s_axil_rresp != 2'b00) begin
                fail($sformatf("read of %h answered %b", job_read_address, s_axil_rresp));
              end
              s_axil_rready <= 1'b0;
              read_pending <= 1'b0;
              read_state = CHANNEL_DONE;
            end else begin
              s_axil_rready <= response_ready();
            end
          end
          default: ;
        endcase

        job_wait++;
        if (write_state == CHANNEL_DONE && read_state == CHANNEL_DONE) begin
          end_job(1'b0);
        end else if (job_wait > axi_timeout) begin
          fail($sformatf("AXI4-Lite transfer to %h / %h did not complete", job_write_address, job_read_address));
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_bready <= 1'b0;
          s_axil_arvalid <= 1'b0;
          s_axil_rready <= 1'b0;
          write_pending <= 1'b0;
          read_pending <= 1'b0;
          end_job(1'b1);
        end
      end
    end
  end

  task automatic axi_job(input bit write, input bit read, input logic [11:0] write_address,
                         input logic [31:0] data, input logic [3:0] strobe, input logic [11:0] read_address,
                         input longint start_edge);
    job_write = write;
    job_read = read;
    job_write_address = write_address;
    job_write_data = data;
    job_strobe = strobe;
    job_read_address = read_address;
    job_start = start_edge;
    job_response = 2'b00;
    job_aborted = 1'b0;
    job_pending = 1'b1;
    wait (!job_pending);
  endtask

  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input longint start_edge, output logic [1:0] response, output bit aborted);
    axi_job(1'b1, 1'b0, address, data, strobe, 12'd0, start_edge);
    response = job_response;
    aborted = job_aborted;
  endtask

  task automatic axi_read_at(input logic [11:0] address, input longint start_edge,
                             output logic [31:0] data, output bit aborted);
    axi_job(1'b0, 1'b1, 12'd0, 32'd0, 4'd0, address, start_edge);
    data = job_read_data;
    aborted = job_aborted;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_write_at(address, data, 4'hF, 0, response, aborted);
    if (!aborted && response != 2'b00) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    axi_read_at(address, 0, data, aborted);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // RESET PULSES
  task automatic begin_core_reset();
    input_flush = 1'b1;
    output_discard = 1'b1;
    output_queue.delete();
    discard_until_core_release = 1'b1;
  endtask

  // The port falls at a random time inside a cycle and is sampled low by
  // exactly `edges` core edges. A release phase of 0 or 1 places the rise in
  // a core cycle where the master clock is low or high.
  task automatic perform_reset_pulse(input bit core, input bit ctrl, input int edges, input int release_phase);
    int unsigned fall_ps;
    int unsigned rise_ps;
    fall_ps = $urandom_range(int'(period_ps) - 1, 1);
    @(posedge clk_core);
    #(fall_ps / 1000.0);
    if (core) begin
      rst_core_n = 1'b0;
      begin_core_reset();
    end
    if (ctrl) begin
      rst_ctrl_n = 1'b0;
      ctrl_reset_count++;
    end
    repeat (edges) @(posedge clk_core);
    if (release_phase >= 0 && int'(!master_clock) != release_phase) begin
      @(posedge clk_core);
    end
    rise_ps = $urandom_range(int'(period_ps) - 1, fall_ps);
    #(rise_ps / 1000.0);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (ctrl) begin
      rst_ctrl_n = 1'b1;
    end
  endtask

  function automatic string reset_kind(input bit core, input bit ctrl);
    string kind;
    kind = "control";
    if (core) begin
      kind = ctrl ? "both" : "core";
    end
    return kind;
  endfunction

  // Returns at the edge where the synchronized reset of the domain rises.
  task automatic wait_release(input bit core);
    do begin
      @(posedge clk_core);
    end while (!(core ? (core_sync_first && !core_sync) : (ctrl_sync_first && !ctrl_sync)));
  endtask

  // An access issued at the first master edge after the synchronized reset
  // rises must be accepted within two control cycles, one of which the
  // register file spends taking the reset at a control clock edge.
  task automatic first_read_after_reset(input string what);
    logic [31:0] data;
    bit aborted;
    longint release_edge;
    wait_release(1'b0);
    release_edge = edge_count;
    control_checks_on = 1'b1;
    axi_read_at(ADDR_ID, release_edge + 1, data, aborted);
    if (aborted) begin
      fail($sformatf("%s: first read after the reset was aborted", what));
    end else begin
      if (axi_ar_edge > axi_request_edge + 4) begin
        fail($sformatf("%s: first read after the reset accepted %0d core cycles after it was issued", what,
                       axi_ar_edge - axi_request_edge));
      end
      if (data !== ID_VALUE) begin
        fail($sformatf("%s: ID reads %h after the reset", what, data));
      end
    end
  endtask

  task automatic first_write_after_core_reset(input string what);
    logic [1:0] response;
    bit aborted;
    longint release_edge;
    wait_release(1'b1);
    release_edge = edge_count;
    axi_write_at(ADDR_IRQ_ENABLE, 32'd3, 4'hF, release_edge + 1, response, aborted);
    if (axi_aw_edge > axi_request_edge + 4 || axi_w_edge > axi_request_edge + 4) begin
      fail($sformatf("%s: first write after the core reset accepted %0d and %0d core cycles after it was issued",
                     what, axi_aw_edge - axi_request_edge, axi_w_edge - axi_request_edge));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h3, what);
  endtask

  // PORT MONITOR
  logic [40:0] control_seen = '0;
  bit          control_changed_before = 1'b0;
  logic [64:0] output_held = '0;
  bit          output_waiting = 1'b0;
  int          scan_low_edges = 0;

  always @(posedge clk_core) begin
    logic [40:0] control_now;
    bit changed;
    bit reset_moved;
    control_now = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                   s_axil_rresp, s_axil_rdata};
    changed = (control_now !== control_seen);
    reset_moved = (core_sync != core_sync_last) || (ctrl_sync != ctrl_sync_last);

    if (monitoring()) begin
      // DR-6 no transfer while in reset
      if (!core_sync) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is high while the core domain is in reset");
        if (ent_ready !== 1'b0) fail("ent_ready is high while the core domain is in reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high while the core domain is in reset");
      end
      if (!core_seen) begin
        if (s_axil_awready !== 1'b0) fail("s_axil_awready is high while the core domain is in reset");
        if (s_axil_wready !== 1'b0) fail("s_axil_wready is high while the core domain is in reset");
      end
      if (!ctrl_seen) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
          fail("an AXI4-Lite ready is high while the control domain is in reset");
        end
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
          fail("an AXI4-Lite valid is high while the control domain is in reset");
        end
        if (irq !== 1'b0) fail("irq is high while the control domain is in reset");
      end

      // DR-4 and DR-5 control port timing
      if (changed && !reset_moved) begin
        if (control_changed_before) begin
          fail("AXI4-Lite outputs changed on two adjacent core edges");
        end
        if (!phase_override && phase_normal_edges > 6 && edge_count[0] == 1'b0) begin
          fail("AXI4-Lite outputs changed at a core edge that is not a master clock edge");
        end
      end
      if (changed && control_silent) begin
        fail("the AXI4-Lite port answered while clk_ctrl_phase was held low");
      end
      if (control_checks_on && master_edge_now() && !phase_override && phase_normal_edges > 6) begin
        if (s_axil_bvalid === 1'b1 && !write_pending && !abort_window) fail("write response without a write");
        if (s_axil_rvalid === 1'b1 && !read_pending && !abort_window) fail("read data without a read");
      end

      // Output stream holds a beat until it is taken
      if (output_waiting && core_sync && !reset_moved) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== output_held) begin
          fail("m_axis beat changed or was withdrawn before it was taken");
        end
      end

      // Scan outputs stay low in functional mode
      if (scan_low_edges > 1 && scan_out !== 16'd0) begin
        fail($sformatf("scan_out is %h with scan_mode low", scan_out));
      end
    end

    control_seen <= control_now;
    control_changed_before <= changed && !reset_moved;
    output_waiting <= (m_axis_tvalid === 1'b1) && !m_axis_tready;
    output_held <= {m_axis_tlast, m_axis_tdata};
    scan_low_edges <= scan_mode ? 0 : scan_low_edges + 1;
  end

  // Ready and valid outputs may move only in the time step of a core edge
  always @(s_axis_tready or ent_ready or m_axis_tvalid) begin
    if (monitoring() && !on_core_edge()) begin
      fail("a stream ready or valid changed between core clock edges");
    end
  end

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_arready or s_axil_rvalid) begin
    if (monitoring() && !on_core_edge()) begin
      fail("an AXI4-Lite ready or valid changed between core clock edges");
    end
  end

  // CASE FILES
  logic [127:0] case_words [0:4095];
  logic [127:0] case_inputs [0:65535];
  logic [127:0] case_outputs [0:65535];
  string        case_name = "";
  int           case_word_count = 0;
  int           case_input_count = 0;
  int           case_output_count = 0;
  int           command_positions [$];

  task automatic check_file(input string path, output bit found);
    int file;
    file = $fopen(path, "r");
    found = (file != 0);
    if (found) begin
      $fclose(file);
    end else begin
      fail($sformatf("missing case file %s", path));
    end
  endtask

  task automatic perform_load_case(input string name);
    bit found;
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    case_word_count = 0;
    case_input_count = 0;
    case_output_count = 0;
    command_positions.delete();

    check_file({base, ".cmd.hex"}, found);
    if (!found) return;
    $readmemh({base, ".cmd.hex"}, case_words);
    check_file({base, ".in.hex"}, found);
    if (!found) return;
    $readmemh({base, ".in.hex"}, case_inputs);
    check_file({base, ".out.hex"}, found);
    if (!found) return;
    $readmemh({base, ".out.hex"}, case_outputs);
    case_word_count = int'(case_words[0]);
    case_input_count = int'(case_inputs[0]);
    case_output_count = int'(case_outputs[0]);

    for (int i = 1; i <= case_word_count; i++) begin
      command_positions.push_back(i);
      if (case_words[i][91]) begin
        i++;
      end
    end
  endtask

  // Queues input beats first to last (1-based, inclusive)
  task automatic queue_inputs(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      input_queue.push_back(case_inputs[i][75:0]);
    end
  endtask

  task automatic queue_outputs(input int first, input int last);
    output_case = case_name;
    output_checked = 0;
    for (int i = first; i <= last; i++) begin
      output_queue.push_back(case_outputs[i][64:0]);
    end
  endtask

  // Index of the last beat of the first input segment
  function automatic int first_segment_end();
    for (int i = 1; i <= case_input_count; i++) begin
      if (case_inputs[i][72]) begin
        return i;
      end
    end
    return case_input_count;
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_LOAD_KEY: return "LOAD_KEY";
      OP_LOAD_PUBLIC: return "LOAD_PUBLIC";
      OP_KEYGEN_LAYER: return "KEYGEN_LAYER";
      OP_SIGN_FORS: return "SIGN_FORS";
      OP_SIGN_LAYER: return "SIGN_LAYER";
      OP_VERIFY_FORS: return "VERIFY_FORS";
      OP_VERIFY_LAYER: return "VERIFY_LAYER";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic string word_name(input int position);
    return $sformatf("%s command %0d %s set %0d", case_name, position, opcode_name(case_words[position][127:124]),
                     case_words[position][122:120]);
  endfunction

  // COMMANDS
  longint command_accept_edge = 0;
  longint command_cycles = 0;
  bit     case_waits_outputs = 1'b1;
  longint last_keygen_cycles = 0;
  longint command_timeout = 600000;

  task automatic write_command(input logic [3:0] opcode, input logic [2:0] set);
    reg_write(ADDR_COMMAND, {25'd0, set, opcode});
    command_accept_edge = axi_b_edge;
  endtask

  task automatic perform_issue_word(input int position);
    logic [127:0] word;
    word = case_words[position];
    if (word[88]) begin
      reg_write(ADDR_LAYER, {24'd0, word[119:112]});
      reg_write(ADDR_TREE_LO, word[31:0]);
      reg_write(ADDR_TREE_HI, word[63:32]);
      reg_write(ADDR_LEAF, {16'd0, word[111:96]});
    end
    write_command(word[127:124], word[122:120]);
  endtask

  task automatic wait_irq(input string what, output bit timed_out);
    longint start;
    start = edge_count;
    timed_out = 1'b0;
    forever begin
      @(posedge clk_core);
      if (irq === 1'b1) begin
        command_cycles = edge_count - 1 - command_accept_edge;
        return;
      end
      if (edge_count - start > command_timeout) begin
        fail($sformatf("%s: no interrupt after %0d core cycles", what, command_timeout));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // Waits for the interrupt, clears it and checks STATUS
  task automatic perform_complete_command(input string what, input logic [3:0] expected_error,
                                          input bit check_verify, input bit expected_verify, input bit busy_after);
    logic [31:0] irq_bits;
    logic [31:0] status;
    bit timed_out;
    wait_irq(what, timed_out);
    if (timed_out) return;
    reg_read(ADDR_IRQ_STATUS, irq_bits);
    if (irq_bits[1:0] !== ((expected_error == ERROR_NONE) ? IRQ_DONE : IRQ_ERROR)) begin
      fail($sformatf("%s: IRQ_STATUS is %b", what, irq_bits[1:0]));
    end
    reg_write(ADDR_IRQ_STATUS, irq_bits);
    read_status(status);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
    end
    if (status[STATUS_BUSY] !== busy_after) begin
      fail($sformatf("%s: BUSY is %b after the interrupt", what, status[STATUS_BUSY]));
    end
    if (status[11:8] !== expected_error) begin
      fail($sformatf("%s: ERROR is %0d, expected %0d", what, status[11:8], expected_error));
    end
    if (check_verify && status[STATUS_VERIFY_OK] !== expected_verify) begin
      fail($sformatf("%s: VERIFY_OK is %b, expected %b", what, status[STATUS_VERIFY_OK], expected_verify));
    end
  endtask

  task automatic check_indices(input string what, input logic [127:0] check);
    logic [31:0] low;
    logic [31:0] high;
    reg_expect(ADDR_LAYER, 32'hFF, {24'd0, check[119:112]}, {what, " LAYER"});
    reg_expect(ADDR_LEAF, 32'h1FF, {16'd0, check[111:96]}, {what, " LEAF"});
    reg_read(ADDR_TREE_LO, low);
    reg_read(ADDR_TREE_HI, high);
    if ({high, low} !== check[63:0]) begin
      fail($sformatf("%s: TREE is %h, expected %h", what, {high, low}, check[63:0]));
    end
  endtask

  // Completes a command of the case and checks what its word asks for
  task automatic perform_finish_word(input int position);
    logic [127:0] word;
    logic [31:0] cycles_register;
    word = case_words[position];
    perform_complete_command(word_name(position), word[95:92], word[89], word[90], 1'b0);
    if (word[91]) begin
      check_indices(word_name(position), case_words[position + 1]);
    end
    reg_read(ADDR_CYCLES, cycles_register);
    if (word[127:124] == OP_KEYGEN_LAYER) begin
      last_keygen_cycles = command_cycles;
    end
    $display("%s: error %0d, %0d cycles to the interrupt, CYCLES %0d", word_name(position), word[95:92],
             command_cycles, cycles_register);
  endtask

  task automatic perform_wait_outputs(input string what);
    longint start;
    start = edge_count;
    while (output_queue.size() != 0) begin
      @(posedge clk_core);
      if (edge_count - start > 20000) begin
        fail($sformatf("%s: %0d output beats never arrived", what, output_queue.size()));
        output_queue.delete();
      end
    end
  endtask

  task automatic perform_prepare_case(input string name);
    perform_load_case(name);
    queue_inputs(1, case_input_count);
    queue_outputs(1, case_output_count);
    output_discard = 1'b0;
  endtask

  // Runs the words of the loaded case from the given command on, up to the
  // first with the stop opcode, whose index is left in case_stop.
  int case_stop = 0;

  task automatic perform_run_words(input int first, input logic [4:0] stop_opcode);
    case_stop = command_positions.size();
    for (int i = first; i < command_positions.size(); i++) begin
      if ({1'b0, case_words[command_positions[i]][127:124]} == stop_opcode) begin
        case_stop = i;
        return;
      end
      perform_issue_word(command_positions[i]);
      perform_finish_word(command_positions[i]);
    end
    if (case_waits_outputs) begin
      perform_wait_outputs(case_name);
    end
    if (input_queue.size() != 0 || input_present) begin
      fail($sformatf("%s: %0d input beats were never taken", case_name, input_queue.size() + int'(input_present)));
      input_flush = 1'b1;
    end
  endtask

  // SEQUENCE SERVER
  // Case and command steps run in this one process, and the tasks below only
  // pass it their arguments. The simulator copies a task into every place
  // that calls it, and the bench would otherwise take minutes to compile.
  typedef enum int {STEP_LOAD_CASE, STEP_PREPARE_CASE, STEP_RUN_WORDS, STEP_ISSUE, STEP_FINISH, STEP_COMPLETE,
                    STEP_WAIT_OUTPUTS} step_t;

  bit         step_request = 1'b0;
  step_t      step_kind = STEP_LOAD_CASE;
  string      step_name = "";
  int         step_position = 0;
  logic [4:0] step_opcode = '0;
  logic [3:0] step_error = '0;
  bit         step_check_verify = 1'b0;
  bit         step_verify = 1'b0;
  bit         step_busy = 1'b0;

  initial begin
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_LOAD_CASE: perform_load_case(step_name);
        STEP_PREPARE_CASE: perform_prepare_case(step_name);
        STEP_RUN_WORDS: perform_run_words(step_position, step_opcode);
        STEP_ISSUE: perform_issue_word(step_position);
        STEP_FINISH: perform_finish_word(step_position);
        STEP_COMPLETE: perform_complete_command(step_name, step_error, step_check_verify, step_verify, step_busy);
        default: perform_wait_outputs(step_name);
      endcase
      step_request = 1'b0;
    end
  end

  task automatic step(input step_t kind);
    step_kind = kind;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic load_case(input string name);
    step_name = name;
    step(STEP_LOAD_CASE);
  endtask

  task automatic prepare_case(input string name);
    step_name = name;
    step(STEP_PREPARE_CASE);
  endtask

  // Runs commands from index `first` until the first with `stop_opcode`
  localparam logic [4:0] RUN_TO_END = 5'h10;

  task automatic run_words(input int first, input logic [4:0] stop_opcode);
    step_position = first;
    step_opcode = stop_opcode;
    step(STEP_RUN_WORDS);
  endtask

  task automatic run_case(input string name);
    prepare_case(name);
    run_words(0, RUN_TO_END);
  endtask

  // Issue and finish take an index into command_positions
  task automatic issue_command(input int index);
    step_position = command_positions[index];
    step(STEP_ISSUE);
  endtask

  task automatic finish_command(input int index);
    step_position = command_positions[index];
    step(STEP_FINISH);
  endtask

  task automatic complete_command(input string what, input logic [3:0] expected_error, input bit check_verify,
                                  input bit expected_verify, input bit busy_after = 1'b0);
    step_name = what;
    step_error = expected_error;
    step_check_verify = check_verify;
    step_verify = expected_verify;
    step_busy = busy_after;
    step(STEP_COMPLETE);
  endtask

  task automatic wait_outputs(input string what);
    step_name = what;
    step(STEP_WAIT_OUTPUTS);
  endtask

  // Loads the key of the loaded case from its first input segment
  task automatic load_key_of_case();
    queue_inputs(1, first_segment_end());
    output_discard = 1'b0;
    issue_command(0);
    finish_command(0);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("%s: STATUS bit %0d never became %b", what, bit_index, value));
  endtask

  // The PRNG takes 7 reseed beats after a core reset and 7 more after every
  // 64 permutations of the masked core, one for each PRF or PRF_msg block.
  localparam int RESEED_BEATS = 7;
  localparam int RESEED_PERMUTATIONS = 64;

  task automatic check_entropy_beats(input string what, input longint first, input longint permutations);
    longint expected;
    wait_edges(200);
    expected = RESEED_BEATS * (1 + permutations / RESEED_PERMUTATIONS);
    $display("%s: %0d entropy beats for %0d masked permutations", what, entropy_taken - first, permutations);
    if (entropy_taken - first != expected) begin
      fail($sformatf("%s: %0d entropy beats taken for %0d masked permutations, expected %0d", what,
                     entropy_taken - first, permutations, expected));
    end
  endtask

  // RESET SERVER
  bit reset_request = 1'b0;
  bit reset_random = 1'b0;
  bit reset_core = 1'b0;
  bit reset_ctrl = 1'b0;
  int reset_edges = 0;
  int reset_phase = -1;

  initial begin
    forever begin
      wait (reset_request);
      if (reset_random) begin
        repeat (reset_edges) begin
          @(posedge clk_core);
          skew();
          if ($urandom_range(15, 0) == 0) rst_core_n = ~rst_core_n;
          if ($urandom_range(15, 0) == 0) rst_ctrl_n = ~rst_ctrl_n;
        end
        @(posedge clk_core);
        skew();
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
      end else begin
        perform_reset_pulse(reset_core, reset_ctrl, reset_edges, reset_phase);
      end
      reset_request = 1'b0;
    end
  end

  task automatic reset_pulse(input bit core, input bit ctrl, input int edges, input int release_phase);
    reset_random = 1'b0;
    reset_core = core;
    reset_ctrl = ctrl;
    reset_edges = edges;
    reset_phase = release_phase;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  // START-UP
  task automatic random_start();
    control_checks_on = 1'b0;
    random_inputs = 1'b1;
    reset_random = 1'b1;
    reset_edges = $urandom_range(200, 20);
    reset_request = 1'b1;
    wait (!reset_request);
    random_inputs = 1'b0;
    input_flush = 1'b1;
    output_queue.delete();
    output_discard = 1'b1;
  endtask

  task automatic start_up();
    random_start();
    reset_pulse(1'b1, 1'b1, MINIMUM_RESET, -1);
    wait_release(1'b0);
    checks_on = 1'b1;
    control_checks_on = 1'b1;
    output_discard = 1'b0;
    wait_edges(2);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "start-up");
    reg_expect(ADDR_STATUS, 32'h0000_0F1D, 32'd0, "start-up STATUS");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  task automatic read_round_units(output int round_units);
    logic [31:0] config_value;
    reg_read(ADDR_CONFIG, config_value);
    round_units = int'(config_value[1:0]);
    if (config_value[15:8] !== 8'd1) begin
      fail($sformatf("CONFIG version is %0d", config_value[15:8]));
    end
    if (round_units < 1 || round_units > 3) begin
      fail($sformatf("CONFIG gives %0d round units", round_units));
    end
  endtask

  // WORKLOAD RUN
  task automatic test_workload();
    int round_units;
    longint wots_cycles;
    read_round_units(round_units);
    run_case("keygen_128f");
    wots_cycles = (last_keygen_cycles + 7) / 8;
    $display("FIGURE cycles %0d", last_keygen_cycles);
    $display("FIGURE wots_pk_cycles %0d", wots_cycles);
    $display("FIGURE round_units %0d", round_units);
    if (round_units > 0 && wots_cycles > WOTS_SLOTS * 24 / round_units) begin
      fail($sformatf("a WOTS+ public key takes %0d cycles, over the bound of %0d", wots_cycles,
                     WOTS_SLOTS * 24 / round_units));
    end
  endtask

  // SIGN RUN (DR-2, DR-3)
  // The first SIGN_FORS starts after a core reset with the entropy port
  // silent and must wait. Entropy then arrives slowly until the PRNG is
  // seeded. R and the first trees leave as they come, which times the tree
  // period at the port, and the rest stays in the output buffers with the
  // layer 0 signature of the SIGN_LAYER after it.
  //
  // The buffers then hold 496 beats, and an item is pushed only while they
  // hold at most 508, so R and all but the last item of tree 0 of the second
  // SIGN_FORS go in and every later tree waits for beats that the bench
  // takes. The leaf secrets of tree j + 2 start when tree j is pushed, so at
  // odd j the release of its last item aims the leaf 0 secret of tree j + 2
  // at the root of tree j + 1, which the ring writes to the same node buffer.
  // Even trees are released later, so that the next tree starts on an idle
  // ring. Releases are spaced by the measured tree period, and the aim steps
  // through a window of offsets, one for each odd tree. A core reset ends the
  // second command once the tree two after the last release has been checked.
  localparam int     SIGN_ABSENT_WAIT = 3000;   // core cycles
  localparam int     STALL_TREE_BEATS = 14;
  localparam int     STALL_TIMED_TREES = 3;     // trees of the first SIGN_FORS timed at the port
  localparam longint STALL_MARGIN = 500;        // core cycles
  localparam longint STALL_APART = 200;         // core cycles
  localparam int     STALL_LOWEST = 0;          // first offset of the window
  localparam int     STALL_PAIRS = 7;

  // With one round unit a tree's root is written 76 cycles after the first
  // leaf secret of the next tree when the masked core runs freely: the last
  // leaf's F and six H on the ring outlast one masked permutation by that much.
  // The port cannot show this, so the window is centred on it.
  localparam longint STALL_CLIMB = 76;

  task automatic stall_wait_beat(input longint count, output longint taken_edge);
    while (output_taken < count) @(posedge clk_core);
    taken_edge = edge_count;
  endtask

  task automatic test_sign();
    logic [31:0] status;
    longint entropy_first;
    longint base;
    longint seeded_edge;
    longint second_start;
    longint timed [STALL_TIMED_TREES];
    longint released [2 * STALL_PAIRS];
    longint period;
    longint tree_time;
    longint release_edge;
    longint taken_before;
    longint held_beats;
    longint checked_beats;
    longint last_edge;
    int fors_index;
    int last_release;
    int offset;

    // First SIGN_FORS without entropy
    entropy_mode = ENTROPY_ABSENT;
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    entropy_first = entropy_taken;
    prepare_case("sign_128f");
    run_words(0, {1'b0, OP_SIGN_FORS});
    fors_index = case_stop;
    base = output_taken;
    output_credit = 2 + STALL_TREE_BEATS * STALL_TIMED_TREES;
    output_mode = OUTPUT_COUNTED;
    issue_command(fors_index);
    wait_edges(SIGN_ABSENT_WAIT);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_SEEDED] !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("SIGN_FORS without entropy: STATUS is %h, expected BUSY high and SEEDED low", status));
    end
    entropy_mode = ENTROPY_SLOW;
    wait_status(STATUS_SEEDED, 1'b1, 2000, "reseed from a slow entropy port");
    seeded_edge = edge_count;
    entropy_mode = ENTROPY_ALWAYS;

    // R and the first trees leave as they come
    fork
      finish_command(fors_index);
      for (int tree = 0; tree < STALL_TIMED_TREES; tree++) begin
        stall_wait_beat(base + 3 + STALL_TREE_BEATS * tree, timed[tree]);
      end
    join
    for (int tree = 0; tree < STALL_TIMED_TREES; tree++) begin
      $display("output stall: tree %0d of the first SIGN_FORS left %0d cycles after SEEDED was read", tree,
               timed[tree] - seeded_edge);
    end
    period = (timed[STALL_TIMED_TREES - 1] - timed[0]) / (STALL_TIMED_TREES - 1);
    tree_time = period + STALL_CLIMB;
    $display("output stall: tree period %0d cycles at the port, %0d from a first secret to its root", period,
             tree_time);

    // Layer 0 signs the FORS key and its signature stays in the buffers
    issue_command(fors_index + 1);
    finish_command(fors_index + 1);

    // Reseeds over SIGN_FORS (k trees of 2^a leaves and one PRF_msg block)
    // and one SIGN_LAYER at 128f (2^h' leaves of len chains each)
    check_entropy_beats("sign run", entropy_first, 33 * 64 + 1 + 8 * 35);

    // Second SIGN_FORS against full buffers
    held_beats = longint'(case_words[command_positions[fors_index]][87:64])
               + longint'(case_words[command_positions[fors_index + 1]][87:64]);
    last_release = 2 * STALL_PAIRS - 1;
    checked_beats = held_beats + 2 + STALL_TREE_BEATS * (last_release + 3);
    issue_command(fors_index + 2);
    second_start = command_accept_edge;

    // Tree 0 goes once the masked core has finished tree 1, so that tree 2
    // starts from its release. Its time is predicted from the first command.
    release_edge = second_start + timed[0] - seeded_edge + period + STALL_MARGIN;
    for (int tree = 0; tree <= last_release; tree++) begin
      offset = STALL_LOWEST + (tree - 1) / 2;
      if (tree > 0) begin
        release_edge += tree_time + ((tree % 2 == 1) ? offset : STALL_APART);
      end
      while (edge_count < release_edge) @(posedge clk_core);
      taken_before = output_taken;
      output_credit += STALL_TREE_BEATS;
      stall_wait_beat(taken_before + 1, released[tree]);
      if (tree % 2 == 1) begin
        $display("output stall: tree %0d released %0d cycles after the command, %0d after tree %0d at the port, %0d cycles from the root write of tree %0d (aimed %0d)",
                 tree, released[tree] - second_start, released[tree] - released[tree - 1], tree - 1,
                 released[tree] - released[tree - 1] - tree_time, tree + 1, offset);
      end else begin
        $display("output stall: tree %0d released %0d cycles after the command", tree, released[tree] - second_start);
      end
    end

    // The tree two after the last release started from it and leaves freely,
    // and the rest is drained at random
    output_mode = OUTPUT_READY;
    stall_wait_beat(base + held_beats + 3 + STALL_TREE_BEATS * (last_release + 2), last_edge);
    $display("output stall: tree %0d left %0d cycles after the release of tree %0d", last_release + 2,
             last_edge - released[last_release], last_release);
    output_mode = OUTPUT_RANDOM;
    while (output_checked < checked_beats) @(posedge clk_core);
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    complete_command("SIGN_FORS against full output buffers ended by a core reset", ERROR_CORE_RESET, 1'b0, 1'b0);
  endtask

  // VERIFY RUN (DR-1)
  task automatic test_verify();
    run_case("verify_stages");
  endtask

  // STREAM RUN (DR-3)
  // Starts KEYGEN_LAYER with the entropy port silent, checks that it waits,
  // and ends it with a core reset. A core reset first clears the seeded flag.
  task automatic keygen_without_entropy(input string what, input bit reset_first);
    logic [31:0] status;
    longint outputs_before;
    entropy_mode = ENTROPY_ABSENT;
    if (reset_first) begin
      reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
      wait_release(1'b1);
    end
    load_case("keygen_128f");
    load_key_of_case();
    outputs_before = output_taken;
    issue_command(1);
    wait_edges(3000);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_SEEDED] !== 1'b0) begin
      fail($sformatf("%s: STATUS is %h, expected BUSY high and SEEDED low", what, status));
    end
    if (irq !== 1'b0 || output_taken != outputs_before) begin
      fail($sformatf("%s: a command that needs the masked core ran without entropy", what));
    end
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    complete_command(what, ERROR_CORE_RESET, 1'b0, 1'b0);
    entropy_mode = ENTROPY_ALWAYS;
  endtask

  task automatic test_stream();
    // Long message, pauses at every position of an H_msg block
    input_mode = INPUT_SWEEP;
    output_mode = OUTPUT_RANDOM;
    input_noise = 1'b1;
    run_case("verify_long_128f");

    // Empty message
    input_mode = INPUT_RANDOM;
    run_case("verify_empty_128f");

    // Entropy absent until a core reset (late entropy is in the sign run)
    input_mode = INPUT_STEADY;
    keygen_without_entropy("KEYGEN_LAYER waiting for entropy, ended by a core reset", 1'b1);
    output_mode = OUTPUT_READY;
    input_noise = 1'b0;
  endtask

  // ERRORS RUN
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input logic [31:0] mask);
    logic [31:0] data;
    reg_write(address, old_value);
    axi_job(1'b1, 1'b1, address, new_value, 4'hF, address, 0);
    data = job_read_data;
    if (axi_ar_edge <= axi_aw_edge && axi_ar_edge <= axi_w_edge) begin
      if ((data & mask) !== (old_value & mask)) begin
        fail($sformatf("read beside a write to %h returned %h, expected the old value %h", address, data, old_value));
      end
    end else if ((data & mask) !== (new_value & mask)) begin
      fail($sformatf("read after a write to %h returned %h, expected %h", address, data, new_value));
    end
    $display("write and read of %h issued together, accepted %0d and %0d core cycles later", address,
             axi_w_edge - axi_request_edge, axi_ar_edge - axi_request_edge);
    reg_expect(address, mask, new_value, "after a write beside a read");
  endtask

  task automatic test_errors();
    logic [7:0] layer_written;
    logic [1:0] response;
    bit aborted;
    int round_units;

    // Refused and malformed commands, from the reset state
    run_case("errors");

    // Constant and unused registers
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_round_units(round_units);
    reg_expect(ADDR_CONFIG, 32'hFFFF_00FC, 32'h0000_0100, "CONFIG");
    reg_expect(12'h008, 32'hFFFF_FFFF, 32'd0, "unused 0x008");
    reg_write(12'h008, 32'hDEAD_BEEF);
    reg_expect(12'h008, 32'hFFFF_FFFF, 32'd0, "unused 0x008 after a write");
    reg_write(12'hFFC, 32'h1234_5678);
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unused 0xFFC");
    reg_write(ADDR_ID, 32'd0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Partial strobes write nothing
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    axi_write_at(ADDR_IRQ_ENABLE, 32'd3, 4'b0001, 0, response, aborted);
    if (response != 2'b00) fail("a partial write was not answered OKAY");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a partial write");
    reg_write(ADDR_IRQ_STATUS, 32'd3);
    axi_write_at(ADDR_COMMAND, {25'd0, 3'd1, 4'd0}, 4'b0111, 0, response, aborted);
    wait_edges(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after a partial COMMAND write");

    // Index registers read back
    reg_write(ADDR_LAYER, 32'hFFFF_FF5A);
    reg_write(ADDR_TREE_LO, 32'h0123_4567);
    reg_write(ADDR_TREE_HI, 32'h89AB_CDEF);
    reg_write(ADDR_LEAF, 32'hFFFF_FFFF);
    reg_expect(ADDR_LAYER, 32'hFFFF_FFFF, 32'h5A, "LAYER");
    reg_expect(ADDR_TREE_LO, 32'hFFFF_FFFF, 32'h0123_4567, "TREE_LO");
    reg_expect(ADDR_TREE_HI, 32'hFFFF_FFFF, 32'h89AB_CDEF, "TREE_HI");
    reg_expect(ADDR_LEAF, 32'hFFFF_FFFF, 32'h1FF, "LEAF");

    // Interrupt enable, status and clearing
    write_command(4'd0, 3'd1);
    wait_edges(20);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, {30'd0, IRQ_ERROR}, "IRQ_STATUS after a refused command");
    reg_expect(ADDR_STATUS, 32'h0000_0F01, {20'd0, ERROR_BAD_OPCODE, 8'd0}, "STATUS after opcode 0");
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    wait_edges(8);
    if (irq !== 1'b0) fail("irq high for ERROR with only DONE enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'd2);
    wait_edges(8);
    if (irq !== 1'b1) fail("irq low with ERROR pending and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'd1);
    wait_edges(8);
    if (irq !== 1'b1) fail("writing DONE cleared the ERROR bit");
    reg_write(ADDR_IRQ_STATUS, 32'd2);
    wait_edges(8);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);

    // BUSY: a LOAD_PUBLIC written during VERIFY_LAYER is refused and takes
    // none of the stream, so the verify still ends with the model's status.
    prepare_case("verify_empty_128f");
    run_words(0, {1'b0, OP_VERIFY_LAYER});
    layer_written = case_words[command_positions[case_stop + 2]][119:112];
    issue_command(case_stop);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "BUSY in the first read after the write response");
    write_command(OP_LOAD_PUBLIC, 3'd1);
    complete_command("LOAD_PUBLIC while busy", ERROR_BUSY, 1'b0, 1'b0, 1'b1);
    finish_command(case_stop);
    run_words(case_stop + 1, RUN_TO_END);

    // The last VERIFY_LAYER moved LAYER on from the value written before it,
    // and writing that value again must still set it.
    reg_write(ADDR_LAYER, {24'd0, layer_written});
    reg_expect(ADDR_LAYER, 32'hFF, {24'd0, layer_written}, "LAYER written again with its last written value");

    // A write and a read of one register in one cycle
    same_cycle_access(ADDR_IRQ_ENABLE, 32'd1, 32'd2, 32'h3);
    same_cycle_access(ADDR_LAYER, 32'h11, 32'h22, 32'hFF);
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  // STATE LOST AT A CORE RESET
  // The sign run leaves a layer root as the node to sign and the verify run
  // leaves one as the node to check. A layer command after a core reset must
  // work on a zero node, whatever the command before the reset left there.
  task automatic sign_layer_after_core_reset();
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    run_case("sign_reset_128f");
  endtask

  task automatic verify_layer_after_core_reset();
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    run_case("verify_reset_128f");
  endtask

  // KEY OF ANOTHER SET
  // A key loaded at 128f leaves the upper words of every seed zero, and a
  // SIGN_FORS at 256f reads all four words of SK.prf into R. The whole FORS
  // stage at 256f takes about two million cycles, so a core reset ends it
  // once R has been checked.
  localparam int     WIDE_R_BEATS = 4;        // R at n = 32
  localparam longint WIDE_R_WAIT = 20000;     // core cycles

  task automatic key_across_sets();
    longint start;
    prepare_case("key_across_sets");
    run_words(0, {1'b0, OP_SIGN_FORS});
    issue_command(case_stop);
    start = edge_count;
    while (output_checked < WIDE_R_BEATS && edge_count - start < WIDE_R_WAIT) begin
      @(posedge clk_core);
    end
    if (output_checked < WIDE_R_BEATS) begin
      fail($sformatf("SIGN_FORS at 256f on a 128f key: %0d beats of R after %0d cycles", output_checked,
                     WIDE_R_WAIT));
    end
    $display("SIGN_FORS at 256f on a 128f key: %0d beats checked %0d cycles after the command", output_checked,
             edge_count - command_accept_edge);
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    complete_command("SIGN_FORS at 256f on a 128f key ended by a core reset", ERROR_CORE_RESET, 1'b0, 1'b0);
  endtask

  // RESETS RUN (DR-4, DR-6)
  task automatic resets_from_random_start();
    random_start();
    entropy_mode = ENTROPY_ABSENT;

    reset_pulse(1'b0, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("control reset alone");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a control reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after a control reset");

    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    first_write_after_core_reset("core reset alone");
    reg_expect(ADDR_STATUS, 32'h1B, 32'h0, "STATUS after a core reset");

    reset_pulse(1'b1, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("both resets");
    reg_expect(ADDR_STATUS, 32'h0000_0F1F, 32'h0, "STATUS after both resets");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after both resets");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    entropy_mode = ENTROPY_ALWAYS;
  endtask

  task automatic core_reset_in_load_key();
    longint taken_before;
    load_case("keygen_128f");
    input_mode = INPUT_SLOW;
    queue_inputs(1, first_segment_end());
    taken_before = input_taken;
    issue_command(0);
    while (input_taken < taken_before + 4) @(posedge clk_core);
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    complete_command("LOAD_KEY ended by a core reset", ERROR_CORE_RESET, 1'b0, 1'b0);
    reg_expect(ADDR_STATUS, 32'h18, 32'h0, "STATUS after a core reset in LOAD_KEY");
    input_mode = INPUT_STEADY;
    load_key_of_case();
    reg_expect(ADDR_STATUS, 32'h8, 32'h8, "KEY_LOADED after LOAD_KEY again");
  endtask

  task automatic core_reset_in_keygen();
    load_case("keygen_128f");
    load_key_of_case();
    issue_command(1);
    wait_edges($urandom_range(6000, 200));
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    complete_command("KEYGEN_LAYER ended by a core reset", ERROR_CORE_RESET, 1'b0, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0000_0F19, {20'd0, ERROR_CORE_RESET, 8'd0},
               "STATUS after a core reset in KEYGEN_LAYER");
  endtask

  // The status beat of a verify waits on the output when the core reset comes
  task automatic core_reset_with_output_waiting();
    longint taken_before;
    output_mode = OUTPUT_HELD;
    case_waits_outputs = 1'b0;
    run_case("verify_empty_128f");
    case_waits_outputs = 1'b1;
    wait_edges(8);
    if (m_axis_tvalid !== 1'b1) fail("no status beat waiting after the verify");
    taken_before = output_taken;
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    output_mode = OUTPUT_READY;
    wait_edges(64);
    if (output_taken != taken_before) fail("an output beat survived a core reset");
  endtask

  // A control reset in the LOAD_PUBLIC stream and another in VERIFY_FORS
  // leave both commands running, and the verify still ends with the
  // model's status beat.
  task automatic control_resets_in_commands();
    longint taken_before;
    prepare_case("verify_empty_128f");
    input_mode = INPUT_SLOW;
    taken_before = input_taken;
    issue_command(0);
    while (input_taken < taken_before + 2) @(posedge clk_core);
    reset_pulse(1'b0, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("control reset in LOAD_PUBLIC");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    while (input_taken < taken_before + first_segment_end()) @(posedge clk_core);
    wait_status(STATUS_BUSY, 1'b0, 200, "LOAD_PUBLIC across a control reset");
    input_mode = INPUT_STEADY;

    issue_command(1);
    wait_edges($urandom_range(5000, 200));
    reset_pulse(1'b0, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("control reset in VERIFY_FORS");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a control reset");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    wait_status(STATUS_BUSY, 1'b0, 4000, "VERIFY_FORS across a control reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after a command that outlived a control reset");
    if (irq !== 1'b0) fail("irq after a command that outlived a control reset");
    check_indices("VERIFY_FORS across a control reset", case_words[command_positions[1] + 1]);
    run_words(2, RUN_TO_END);
  endtask

  task automatic both_resets_in_keygen();
    load_case("keygen_128f");
    load_key_of_case();
    issue_command(1);
    wait_edges($urandom_range(6000, 200));
    reset_pulse(1'b1, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("both resets in KEYGEN_LAYER");
    reg_expect(ADDR_STATUS, 32'h0000_0F19, 32'h0, "STATUS after both resets in KEYGEN_LAYER");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after both resets in KEYGEN_LAYER");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  // The reset port falls in core cycle `offset` after the master edge at
  // which the COMMAND write of a KEYGEN_LAYER is issued.
  task automatic reset_in_transfer(input bit core, input bit ctrl, input int offset);
    logic [1:0] response;
    logic [31:0] status;
    bit aborted;
    longint start;
    longint taken_edge;
    string what;
    what = $sformatf("%s reset at offset %0d of a command transfer", reset_kind(core, ctrl), offset);
    load_case("keygen_128f");
    load_key_of_case();
    reg_write(ADDR_LAYER, {24'd0, case_words[command_positions[1]][119:112]});
    master_edge();
    start = edge_count + 8;
    fork
      begin
        wait_edges(int'(start + offset - edge_count) - 1);
        reset_pulse(core, ctrl, MINIMUM_RESET, -1);
      end
      begin
        axi_write_at(ADDR_COMMAND, {25'd0, 3'd1, OP_KEYGEN_LAYER}, 4'hF, start, response, aborted);
        command_accept_edge = axi_b_edge;
      end
    join
    if (ctrl) begin
      first_read_after_reset(what);
      reg_write(ADDR_IRQ_ENABLE, 32'd3);
    end
    // A write taken up to the first control clock edge that sees the reset
    // starts a command that ends with CORE_RESET, even where its response is
    // sent inside the reset. One taken after the reset finds the key gone.
    if (core && !ctrl) begin
      taken_edge = (axi_aw_edge > axi_w_edge) ? axi_aw_edge : axi_w_edge;
      if ((axi_aw_edge > core_reset_control_edge && axi_aw_edge <= core_reset_last_edge) ||
          (axi_w_edge > core_reset_control_edge && axi_w_edge <= core_reset_last_edge)) begin
        fail($sformatf("%s: the write was accepted while the core was in reset", what));
      end
      $display("%s: write taken %0d and response sent %0d core cycles after the reset took hold", what,
               taken_edge - core_reset_first_edge, axi_b_seen_edge - 2 - core_reset_first_edge);
      if (taken_edge <= core_reset_control_edge) begin
        complete_command(what, ERROR_CORE_RESET, 1'b0, 1'b0);
      end else if (taken_edge > core_reset_last_edge) begin
        complete_command(what, ERROR_NO_KEY, 1'b0, 1'b0);
      end else begin
        wait_edges(40);
        reg_read(ADDR_IRQ_STATUS, status);
        reg_write(ADDR_IRQ_STATUS, status);
      end
    end else if (!core) begin
      wait_edges(300);
      read_status(status);
      if (status[STATUS_KEY_LOADED] !== 1'b1) fail($sformatf("%s: KEY_LOADED dropped", what));
      if (status[STATUS_BUSY]) begin
        reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
        wait_release(1'b1);
        wait_status(STATUS_BUSY, 1'b0, 50, what);
      end
      reg_read(ADDR_IRQ_STATUS, status);
      reg_write(ADDR_IRQ_STATUS, status);
    end else begin
      wait_edges(40);
      reg_expect(ADDR_STATUS, 32'h0000_0F19, 32'h0, what);
      reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, what);
    end
  endtask

  task automatic write_during_core_reset();
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    fork
      reset_pulse(1'b1, 1'b0, 5 * MINIMUM_RESET, -1);
      begin
        wait (rst_core_n == 1'b0);
        wait_edges(4);
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1 || status[STATUS_BUSY] !== 1'b0) begin
          fail($sformatf("STATUS is %h during an idle core reset", status));
        end
        axi_write_at(ADDR_IRQ_ENABLE, 32'd1, 4'hF, 0, response, aborted);
      end
    join
    if (axi_aw_edge <= core_reset_last_edge || axi_w_edge <= core_reset_last_edge) begin
      fail("a write issued during a core reset was accepted before the reset ended");
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h1, "IRQ_ENABLE written during a core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after an idle core reset");
    reg_expect(ADDR_STATUS, 32'h10, 32'h0, "CORE_RESET after the core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  task automatic test_resets();
    // Each reset alone and both together from a random start
    repeat (3) resets_from_random_start();

    // Mid-traffic resets
    axi_random_ready = 1'b1;
    scan_noise = 1'b1;
    core_reset_in_load_key();
    core_reset_in_keygen();
    core_reset_with_output_waiting();
    control_resets_in_commands();
    both_resets_in_keygen();
    write_during_core_reset();

    // Each core cycle of a command transfer
    for (int offset = -3; offset <= 8; offset++) begin
      reset_in_transfer(1'b1, 1'b0, offset);
    end
    for (int offset = 0; offset <= 7; offset++) begin
      reset_in_transfer(1'b0, 1'b1, offset);
    end
    for (int offset = 0; offset <= 7; offset++) begin
      reset_in_transfer(1'b1, 1'b1, offset);
    end
    axi_random_ready = 1'b0;
    scan_noise = 1'b0;

    run_case("verify_empty_128f");
  endtask

  // COMMAND WRITE AT A CORE RESET
  // A VERIFY_LAYER written to an idle block, with AW and W offered together
  // at master edges from before the core reset to inside it, and the reset
  // falling in either phase of the control clock. A write taken up to the
  // first control clock edge that sees the reset must end with CORE_RESET
  // and leave no command running. A later write is held off until the reset
  // has ended and starts the command on the fresh core, where it waits for
  // input until a second core reset ends it.
  localparam logic [6:0] RESET_WRITE_COMMAND = {3'd1, OP_VERIFY_LAYER};
  localparam int         RESET_WRITE_FIRST = -8;    // offer, core cycles after the port falls
  localparam int         RESET_WRITE_LAST = 8;
  localparam int         RESET_WRITE_LEAD = 12;     // core cycles from a master edge to the fall
  localparam longint     RESET_WRITE_TIMEOUT = 2000;

  string reset_start_name [2] = '{"that starts at a control edge", "that starts between control edges"};
  int    reset_write_at_edge [2] = '{0, 0};    // writes taken at the first control edge that sees the reset

  task automatic write_at_core_reset(input int phase, input int offset);
    logic [1:0] response;
    logic [31:0] status;
    bit aborted;
    longint fall_edge;
    longint taken_edge;
    longint step_from_edge;
    int start_kind;
    string what;

    master_edge();
    fall_edge = edge_count + RESET_WRITE_LEAD + phase;
    fork
      begin
        wait_edges(RESET_WRITE_LEAD + phase);
        skew();
        rst_core_n = 1'b0;
        begin_core_reset();
        wait_edges(MINIMUM_RESET);
        skew();
        rst_core_n = 1'b1;
      end
      begin
        axi_write_at(ADDR_COMMAND, {25'd0, RESET_WRITE_COMMAND}, 4'hF, fall_edge + offset, response, aborted);
        command_accept_edge = axi_b_edge;
      end
    join
    wait_edges(8);

    taken_edge = (axi_aw_edge > axi_w_edge) ? axi_aw_edge : axi_w_edge;
    step_from_edge = taken_edge - core_reset_control_edge;
    start_kind = (core_reset_control_edge == core_reset_first_edge) ? 0 : 1;
    what = $sformatf("COMMAND write taken %0d core cycles from the first control edge of a core reset %s",
                     step_from_edge, reset_start_name[start_kind]);
    $display("%s: reset on core edges %0d to %0d, AW at %0d, W at %0d, response seen at %0d", what,
             core_reset_first_edge, core_reset_last_edge, axi_aw_edge, axi_w_edge, axi_b_seen_edge);
    if (aborted || response != 2'b00) fail($sformatf("%s: the write was answered %b", what, response));
    if ((axi_aw_edge > core_reset_control_edge && axi_aw_edge <= core_reset_last_edge) ||
        (axi_w_edge > core_reset_control_edge && axi_w_edge <= core_reset_last_edge)) begin
      fail($sformatf("%s: the write was accepted while the core was in reset", what));
    end

    if (taken_edge <= core_reset_control_edge) begin
      if (taken_edge == core_reset_control_edge) begin
        reset_write_at_edge[start_kind]++;
      end
      complete_command(what, ERROR_CORE_RESET, 1'b0, 1'b0);
      wait_edges(40);
      read_status(status);
      if (status[STATUS_BUSY] !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("%s: STATUS is %h and irq %b after the reset, expected no command running", what, status,
                       irq));
      end
    end else begin
      wait_edges(200);
      read_status(status);
      if (status[STATUS_BUSY] !== 1'b1 || irq !== 1'b0) begin
        fail($sformatf("%s: STATUS is %h and irq %b, expected VERIFY_LAYER waiting for its input", what, status,
                       irq));
      end
      reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
      complete_command({what, ", ended by a second core reset"}, ERROR_CORE_RESET, 1'b0, 1'b0);
    end
  endtask

  task automatic test_reset_write();
    command_timeout = RESET_WRITE_TIMEOUT;
    for (int phase = 0; phase <= 1; phase++) begin
      for (int offset = RESET_WRITE_FIRST; offset <= RESET_WRITE_LAST; offset += 2) begin
        write_at_core_reset(phase, offset);
      end
    end
    for (int kind = 0; kind <= 1; kind++) begin
      if (reset_write_at_edge[kind] == 0) begin
        fail($sformatf("no write was taken at the first control edge of a core reset %s", reset_start_name[kind]));
      end
    end
    command_timeout = 600000;
    run_case("verify_empty_128f");
  endtask

  // SHORT SEGMENTS ON A NODE BOUNDARY
  // Each short segment is followed at once by a segment of the next command,
  // except the last. A command that reads on past a tlast, or waits for
  // nodes that never come, runs into the shortened timeout.
  localparam longint SHORT_NODES_TIMEOUT = 20000;

  task automatic test_short_nodes();
    command_timeout = SHORT_NODES_TIMEOUT;
    run_case("short_nodes_128f");
    command_timeout = 600000;
  endtask

  // TREE WORDS WRITTEN ALONE
  // A write of TREE_LO or TREE_HI replaces that word, and the other keeps
  // the value it reads, whether a command's end update, a core reset or a
  // control reset put it there. The VERIFY_FORS and the layer 0 VERIFY_LAYER
  // are those of verify_empty_128f, with TREE written before each.
  localparam int TREE_SHIFT_128F = 3;    // h' at 128f

  // Index of the last beat of input segment `count` of the loaded case
  function automatic int segment_end(input int count);
    int seen;
    seen = 0;
    for (int i = 1; i <= case_input_count; i++) begin
      if (case_inputs[i][72]) begin
        seen++;
        if (seen == count) return i;
      end
    end
    return case_input_count;
  endfunction

  task automatic read_tree(output logic [63:0] tree);
    reg_read(ADDR_TREE_LO, tree[31:0]);
    reg_read(ADDR_TREE_HI, tree[63:32]);
  endtask

  task automatic expect_tree(input logic [63:0] expected, input string what);
    logic [63:0] tree;
    read_tree(tree);
    if (tree[31:0] !== expected[31:0]) begin
      fail($sformatf("%s: TREE_LO reads %h, expected %h", what, tree[31:0], expected[31:0]));
    end
    if (tree[63:32] !== expected[63:32]) begin
      fail($sformatf("%s: TREE_HI reads %h, expected %h", what, tree[63:32], expected[63:32]));
    end
  endtask

  // A layer command below the top layer takes TREE as it reads and leaves
  // TREE >> h' and LEAF = TREE mod 2^h'.
  task automatic layer_from_tree(input int first_beat, input int last_beat, input string what);
    logic [63:0] start;
    logic [7:0] layer;
    logic [31:0] value;
    read_tree(start);
    reg_read(ADDR_LAYER, value);
    layer = value[7:0];
    queue_inputs(first_beat, last_beat);
    write_command(OP_VERIFY_LAYER, 3'd1);
    complete_command(what, ERROR_NONE, 1'b0, 1'b0);
    reg_expect(ADDR_LAYER, 32'hFF, {24'd0, layer + 8'd1}, what);
    reg_expect(ADDR_LEAF, 32'h1FF, {23'd0, 9'(start[TREE_SHIFT_128F - 1:0])}, what);
    expect_tree(start >> TREE_SHIFT_128F, what);
    $display("%s: started at TREE %h", what, start);
  endtask

  task automatic test_tree_words();
    logic [63:0] written;
    logic [63:0] moved;
    string what;

    // After a command's end update
    load_case("verify_empty_128f");
    load_key_of_case();
    written = 64'h5D0C_33E1_82FE_16A7;
    reg_write(ADDR_TREE_LO, written[31:0]);
    reg_write(ADDR_TREE_HI, written[63:32]);
    queue_inputs(segment_end(1) + 1, segment_end(4));
    issue_command(1);
    finish_command(1);
    read_tree(moved);
    $display("VERIFY_FORS moved TREE from %h to %h", written, moved);
    if (moved[31:0] === written[31:0]) begin
      fail("VERIFY_FORS left TREE_LO as written before it");
    end
    what = "TREE_HI written alone after VERIFY_FORS";
    reg_write(ADDR_TREE_HI, 32'h2E3A_1F90);
    expect_tree({32'h2E3A_1F90, moved[31:0]}, what);
    layer_from_tree(segment_end(4) + 1, segment_end(5), {"VERIFY_LAYER after ", what});

    // After a core reset
    reg_write(ADDR_TREE_HI, 32'h0705_463A);
    reg_write(ADDR_TREE_LO, 32'hC94D_7E12);
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    expect_tree(64'd0, "after a core reset");
    reg_write(ADDR_TREE_LO, 32'h3538_BD01);
    expect_tree({32'd0, 32'h3538_BD01}, "TREE_LO written alone after a core reset");
    reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
    wait_release(1'b1);
    reg_write(ADDR_TREE_HI, 32'h6F81_0C5D);
    expect_tree({32'h6F81_0C5D, 32'd0}, "TREE_HI written alone after a core reset");

    // After a control reset
    reg_write(ADDR_TREE_LO, 32'h6C50_6F39);
    reg_write(ADDR_TREE_HI, 32'hE8DE_FB5B);
    reset_pulse(1'b0, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("control reset with TREE written");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    expect_tree(64'hE8DE_FB5B_6C50_6F39, "after a control reset");
    reg_write(ADDR_TREE_LO, 32'hA123_81D8);
    expect_tree(64'hE8DE_FB5B_A123_81D8, "TREE_LO written alone after a control reset");
    reset_pulse(1'b0, 1'b1, MINIMUM_RESET, -1);
    first_read_after_reset("second control reset with TREE written");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    what = "TREE_HI written alone after a control reset";
    reg_write(ADDR_TREE_HI, 32'h4B1C_9E27);
    expect_tree(64'h4B1C_9E27_A123_81D8, what);
    layer_from_tree(segment_end(4) + 1, segment_end(5), {"VERIFY_LAYER after ", what});
  endtask

  // CLOCKS RUN (DR-4, DR-5)
  task automatic phase_held_high();
    logic [31:0] value;
    master_edge();
    skew();
    phase_override = 1'b1;
    phase_value = 1'b1;
    for (int i = 0; i < 12; i++) begin
      value = {30'd0, 2'($urandom)};
      reg_write(ADDR_IRQ_ENABLE, value);
      reg_expect(ADDR_IRQ_ENABLE, 32'h3, value, "IRQ_ENABLE with the phase pin held high");
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID with the phase pin held high");
    end
    master_edge();
    skew();
    phase_override = 1'b0;
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  task automatic phase_held_low();
    logic [31:0] data;
    bit aborted;
    bit done;
    master_edge();
    skew();
    phase_override = 1'b1;
    phase_value = 1'b0;
    axi_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_edges(4);
    control_silent = 1'b1;
    done = 1'b0;
    fork
      begin
        axi_read_at(ADDR_ID, 0, data, aborted);
        done = 1'b1;
      end
      begin
        wait_edges(120);
        if (done) fail("a read completed while clk_ctrl_phase was held low");
        control_silent = 1'b0;
        master_edge();
        axi_accept_from = edge_count + 2;
        skew();
        phase_override = 1'b0;
      end
    join
    axi_accept_from = 0;
    if (aborted || data !== ID_VALUE) fail($sformatf("read after the phase pin returned gave %h", data));
  endtask

  task automatic release_in_phase(input bit core, input bit ctrl, input int phase);
    string what;
    logic [31:0] value;
    what = $sformatf("%s reset released in master phase %0d", reset_kind(core, ctrl), phase);
    reset_pulse(core, ctrl, MINIMUM_RESET, phase);
    if (ctrl) begin
      first_read_after_reset(what);
    end else begin
      first_write_after_core_reset(what);
    end
    for (int i = 0; i < 4; i++) begin
      value = {30'd0, 2'($urandom)};
      reg_write(ADDR_IRQ_ENABLE, value);
      reg_expect(ADDR_IRQ_ENABLE, 32'h3, value, what);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
  endtask

  task automatic test_clocks();
    phase_held_high();
    phase_held_low();
    phase_held_high();
    for (int phase = 0; phase <= 1; phase++) begin
      release_in_phase(1'b0, 1'b1, phase);
      release_in_phase(1'b1, 1'b1, phase);
      release_in_phase(1'b1, 1'b0, phase);
    end
    phase_held_low();
    run_case("verify_empty_128f");
  endtask

  // SCAN RUN (DR-7)
  task automatic test_scan();
    int unsigned offset_ps;

    // Scan entry in the middle of a command
    scan_noise = 1'b1;
    load_case("keygen_128f");
    load_key_of_case();
    issue_command(1);
    wait_edges($urandom_range(3000, 500));
    scan_window = 1'b1;
    input_flush = 1'b1;
    output_discard = 1'b1;
    output_queue.delete();
    output_mode = OUTPUT_HELD;
    entropy_mode = ENTROPY_ABSENT;
    scan_enable_high = 1'b1;
    offset_ps = $urandom_range(int'(period_ps) - 1, 1);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    scan_mode = 1'b1;
    for (int i = 1; i <= SCAN_WIPE + 256; i++) begin
      @(posedge clk_core);
      if (i == 200) scan_enable_high = 1'b0;
      // Sampled at edge i, scan_out shows the state after edge i - 1. The
      // wipe shifts on edges 1 to 4096, and the chains may show after that.
      if (i <= SCAN_WIPE && scan_out !== 16'd0) begin
        fail($sformatf("scan_out is %h in cycle %0d of the scan wipe", scan_out, i));
      end
    end
    offset_ps = $urandom_range(int'(period_ps) - 1, 1);
    #(offset_ps / 1000.0);
    scan_mode = 1'b0;
    wait_edges(24);
    scan_window = 1'b0;
    output_discard = 1'b0;
    output_mode = OUTPUT_READY;

    // Scan exit resets both domains and the PRNG's seeded flag
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after scan");
    reg_expect(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after scan");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after scan");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after scan");
    reg_write(ADDR_IRQ_ENABLE, 32'd3);

    // The masked core waits for fresh entropy
    keygen_without_entropy("KEYGEN_LAYER after scan without entropy", 1'b0);

    // Scan enable toggling in functional mode changes no result
    run_case("verify_empty_128f");
    scan_noise = 1'b0;
  endtask

  // 256S SIGN RUN
  // A SIGN_LAYER at 256s builds a tree of 256 leaves over millions of cycles.
  // It is ended by a core reset once a tree of 16 leaves (the 256f height)
  // would have been pushed, and every beat that leaves before then must be
  // the model's. With one round unit such a tree ends 393,700 cycles after
  // the command. No 256s command shows the sign controller's tree height
  // sooner, and SIGN_FORS puts out only R before its first tree of 16,384
  // leaves is done.
  localparam longint SIGN_256S_WAIT = 405000;   // core cycles

  task automatic test_sign256();
    longint start;
    prepare_case("sign_256s");
    run_words(0, {1'b0, OP_SIGN_LAYER});
    issue_command(case_stop);
    start = edge_count;
    while (irq !== 1'b1 && edge_count - start < SIGN_256S_WAIT) begin
      @(posedge clk_core);
    end
    if (irq === 1'b1) begin
      finish_command(case_stop);
      wait_outputs(case_name);
    end else begin
      reset_pulse(1'b1, 1'b0, MINIMUM_RESET, -1);
      complete_command("SIGN_LAYER at 256s ended by a core reset", ERROR_CORE_RESET, 1'b0, 1'b0);
    end
  endtask

  // RUN SELECTION
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    period_ps = longint'(period_ns * 1000.0);
    first_edge_ps = period_ps - period_ps / 2;
    skew_ns = (period_ps / 4) / 1000.0;

    case (test_name)
      "case": run_budget = 12000000;
      "workload": run_budget = 250000;
      "sign": run_budget = 900000;
      "verify": run_budget = 300000;
      "stream": run_budget = 400000;
      "errors": run_budget = 300000;
      "resets": run_budget = 400000;
      "clocks": run_budget = 150000;
      "scan": run_budget = 150000;
      "sign256": run_budget = 500000;
      "reset_write": run_budget = 100000;
      "short_nodes": run_budget = 150000;
      "tree_words": run_budget = 60000;
      default: begin
        $display("unknown run %s", test_name);
        error_count++;
        finish_run();
      end
    endcase
    void'($value$plusargs("budget=%d", run_budget));
    $display("run %s, seed %0d, core clock %0d ps", test_name, seed, period_ps);

    fork
      clock_loop();
      begin
        wait_edges(int'(run_budget));
        fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, run_budget));
        finish_run();
      end
    join_none

    start_up();
    run_started = 1'b1;
    wait (run_finished);
    wait_edges(16);
    $display("run %s ended after %0d core cycles", test_name, edge_count);
    finish_run();
  end

  // Each run sits in a process of its own to keep the compiled code small
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  // One case by name (+case=NAME), for checks run by hand outside the list
  // of runs. A KEYGEN_LAYER at 192s takes about 9.6 million cycles. Any run
  // takes +budget=N for its watchdog, in core cycles, which also bounds a
  // case's wait for each interrupt.
  initial begin
    string name;
    wait (run_started);
    if (test_name == "case") begin
      if (!$value$plusargs("case=%s", name)) begin
        fail("run case needs +case=NAME");
      end else begin
        command_timeout = run_budget;
        run_case(name);
      end
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sign") begin
      test_sign();
      sign_layer_after_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "verify") begin
      test_verify();
      verify_layer_after_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stream") begin
      test_stream();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      test_errors();
      key_across_sets();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clocks") begin
      test_clocks();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "scan") begin
      test_scan();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sign256") begin
      test_sign256();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_write") begin
      test_reset_write();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "short_nodes") begin
      test_short_nodes();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tree_words") begin
      test_tree_words();
      run_finished = 1'b1;
    end
  end

endmodule
