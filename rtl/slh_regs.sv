// AXI4-Lite register file with the command and event crossings to the core.
module slh_regs
  import slh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE SLAVE
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // COMMAND TO CORE
  output logic        cmd_valid,
  output logic [3:0]  cmd_opcode,
  output logic [2:0]  cmd_set,
  output logic [7:0]  cmd_layer,
  output logic [63:0] cmd_tree,
  output logic [8:0]  cmd_leaf,
  output logic [3:0]  cmd_index_write,    // leaf, TREE_HI, TREE_LO, layer written

  // EVENTS AND LEVELS FROM CORE
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [3:0]  core_error_code,
  input  logic        core_seeded,
  input  logic        core_verify_ok,
  input  logic        core_key_loaded,
  input  logic        core_in_reset,
  input  logic [7:0]  core_layer,
  input  logic [63:0] core_tree,
  input  logic [8:0]  core_leaf,
  input  logic [31:0] core_cycles
);

  // CONTROL CLOCK COPIES
  // The synchronized resets are launched on clk_core, which leaves 63 ps
  // against the 850 ps output budget. Copies taken at a control clock edge
  // reset the register file and gate its outputs, so a transfer at the edge
  // that first sees a reset is still served by logic that is not in reset.
  logic ctrl_rst_n_q;
  logic core_reset_q;

  always_ff @(posedge clk) begin
    ctrl_rst_n_q <= rst_n;
    core_reset_q <= core_in_reset;
  end

  // REGISTER ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h007;
  localparam logic [9:0] WORD_LAYER = 10'h008;
  localparam logic [9:0] WORD_TREE_LO = 10'h009;
  localparam logic [9:0] WORD_TREE_HI = 10'h00A;
  localparam logic [9:0] WORD_LEAF = 10'h00B;
  localparam logic [9:0] WORD_CYCLES = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h51534C48;
  localparam logic [7:0] VERSION = 8'd1;
  localparam logic [1:0] ROUND_FIELD = 2'(ROUND_UNITS);

  // CHANNEL STATE
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  awaddr_q;       // word address
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [9:0]  araddr_q;       // word address
  logic [31:0] rdata_q;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;
  logic read_do;
  logic write_do;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic write_hold;

  // Ready and valid outputs drop right after the first control clock edge
  // of a reset.
  assign s_axil_awready = awready_q & ctrl_rst_n_q & ~core_reset_q;
  assign s_axil_wready = wready_q & ctrl_rst_n_q & ~core_reset_q;
  assign s_axil_bvalid = bvalid_q & ctrl_rst_n_q;
  assign s_axil_arready = arready_q & ctrl_rst_n_q;
  assign s_axil_rvalid = rvalid_q & ctrl_rst_n_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata_q;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  // A read and a write in one cycle both see the registers from before the
  // edge, so the read returns the value from before the write. A write taken
  // at the first control clock edge of a core reset is done at the next
  // edge, inside the reset; AWREADY and WREADY hold off the writes after it.
  assign read_do = ar_held_q;
  assign write_do = aw_held_q & w_held_q;

  assign aw_held_next = aw_take | (aw_held_q & ~write_do);
  assign w_held_next = w_take | (w_held_q & ~write_do);
  assign ar_held_next = ar_take | (ar_held_q & ~read_do);
  assign bvalid_next = bvalid_q ? ~b_done : write_do;
  assign rvalid_next = rvalid_q ? ~r_done : read_do;
  assign write_hold = bvalid_next | core_reset_q;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n_q) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~write_hold;
      wready_q <= ~w_held_next & ~write_hold;
      bvalid_q <= bvalid_next;
      arready_q <= ~ar_held_next & ~rvalid_next;
      rvalid_q <= rvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      ar_held_q <= ar_held_next;
    end
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (awready_q) begin
      awaddr_q <= s_axil_awaddr[11:2];
    end
    if (wready_q) begin
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end
    if (arready_q) begin
      araddr_q <= s_axil_araddr[11:2];
    end
  end

  // WRITE DECODE
  logic [9:0] write_word;
  logic       write_full;
  logic       command_write;
  logic [3:0] new_opcode;
  logic [2:0] new_set;
  logic       needs_key;
  logic       engine_busy;
  logic [3:0] refuse_code;

  assign write_word = awaddr_q;
  assign write_full = write_do & (&wstrb_q);
  assign command_write = write_full & (write_word == WORD_COMMAND);
  assign new_opcode = wdata_q[3:0];
  assign new_set = wdata_q[6:4];
  assign needs_key = (new_opcode == OP_KEYGEN_LAYER) | (new_opcode == OP_SIGN_FORS) | (new_opcode == OP_SIGN_LAYER);

  // A core in reset has already dropped KEY_LOADED, so a write taken at the
  // first control edge of that reset starts and ends with CORE_RESET instead.
  always_comb begin
    if (engine_busy) begin
      refuse_code = ERR_BUSY;
    end else if ((new_opcode == 4'd0) | (new_opcode > OP_VERIFY_LAYER)) begin
      refuse_code = ERR_BAD_OPCODE;
    end else if (new_set > 3'd5) begin
      refuse_code = ERR_BAD_SET;
    end else if (needs_key & ~core_key_loaded & ~core_in_reset) begin
      refuse_code = ERR_NO_KEY;
    end else begin
      refuse_code = ERR_NONE;
    end
  end

  // COMMAND AND STATUS
  logic       busy_q;
  logic [3:0] error_q;
  logic       cmd_valid_q;
  logic [3:0] cmd_opcode_q;
  logic [2:0] cmd_set_q;
  logic       command_start;
  logic       command_refused;
  logic       end_by_reset;
  logic       end_by_done;
  logic       end_by_error;

  // A core that was still running when the register file was reset keeps
  // BUSY high through core_busy, and its end raises no interrupt.
  assign engine_busy = busy_q | core_busy;
  assign command_start = command_write & (refuse_code == ERR_NONE);
  assign command_refused = command_write & (refuse_code != ERR_NONE);
  assign end_by_reset = busy_q & core_reset_q;
  assign end_by_done = busy_q & ~core_reset_q & core_done;
  assign end_by_error = busy_q & ~core_reset_q & ~core_done & core_error;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n_q) begin
      busy_q <= 1'b0;
      error_q <= ERR_NONE;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= command_start;
      if (command_start) begin
        busy_q <= 1'b1;
      end else if (end_by_reset | end_by_done | end_by_error) begin
        busy_q <= 1'b0;
      end

      if (command_refused) begin
        error_q <= refuse_code;
      end else if (command_start | end_by_done) begin
        error_q <= ERR_NONE;
      end else if (end_by_reset) begin
        error_q <= ERR_CORE_RESET;
      end else if (end_by_error) begin
        error_q <= core_error_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      cmd_opcode_q <= new_opcode;
      cmd_set_q <= new_set;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_opcode = cmd_opcode_q;
  assign cmd_set = cmd_set_q;

  // INTERRUPTS
  logic [1:0] irq_enable_q;
  logic [1:0] irq_status_q;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_clear;
  logic [1:0] irq_set;
  logic       irq_q;

  assign irq_clear = (write_full & (write_word == WORD_IRQ_STATUS)) ? wdata_q[1:0] : 2'b00;
  assign irq_set = {command_refused | end_by_reset | end_by_error, end_by_done};
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_full & (write_word == WORD_IRQ_ENABLE)) ? wdata_q[1:0] : irq_enable_q;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n_q) begin
      irq_enable_q <= 2'b00;
      irq_status_q <= 2'b00;
      irq_q <= 1'b0;
    end else begin
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q & ctrl_rst_n_q;

  // INDEX SHADOWS
  logic [7:0]  layer_q;
  logic [63:0] tree_q;
  logic [8:0]  leaf_q;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n_q) begin
      layer_q <= '0;
      tree_q <= '0;
      leaf_q <= '0;
    end else if (write_full) begin
      case (write_word)
        WORD_LAYER: layer_q <= wdata_q[7:0];
        WORD_TREE_LO: tree_q[31:0] <= wdata_q;
        WORD_TREE_HI: tree_q[63:32] <= wdata_q;
        WORD_LEAF: leaf_q <= wdata_q[8:0];
        default: ;
      endcase
    end
  end

  // Each write is announced for one control period, so the core takes a
  // value written again unchanged after a command has moved its own copy.
  // TREE_LO and TREE_HI are announced apart, so the core replaces only the
  // word written and keeps its own value of the other.
  logic [3:0] index_write_q;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n_q) begin
      index_write_q <= 4'b0000;
    end else begin
      index_write_q[0] <= write_full & (write_word == WORD_LAYER);
      index_write_q[1] <= write_full & (write_word == WORD_TREE_LO);
      index_write_q[2] <= write_full & (write_word == WORD_TREE_HI);
      index_write_q[3] <= write_full & (write_word == WORD_LEAF);
    end
  end

  assign cmd_layer = layer_q;
  assign cmd_tree = tree_q;
  assign cmd_leaf = leaf_q;
  assign cmd_index_write = index_write_q;

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {20'd0, error_q, 3'd0, core_reset_q, core_key_loaded, core_verify_ok, core_seeded, engine_busy};

  always_comb begin
    case (araddr_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = {16'd0, VERSION, 6'd0, ROUND_FIELD};
      WORD_STATUS: read_value = status_value;
      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable_q};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status_q};
      WORD_LAYER: read_value = {24'd0, core_layer};
      WORD_TREE_LO: read_value = core_tree[31:0];
      WORD_TREE_HI: read_value = core_tree[63:32];
      WORD_LEAF: read_value = {23'd0, core_leaf};
      WORD_CYCLES: read_value = core_cycles;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_do) begin
      rdata_q <= read_value;
    end
  end

endmodule
