// Command dispatch: starts the controller of each command, reports its end and keeps the engine position.
module slh_command
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // COMMAND FROM REGISTER FILE
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_opcode,
  input  logic [2:0]  cmd_set,
  input  logic [7:0]  cmd_layer,
  input  logic [63:0] cmd_tree,
  input  logic [8:0]  cmd_leaf,
  input  logic [3:0]  cmd_index_write,

  // REPORT TO REGISTER FILE
  output logic        core_busy,
  output logic        core_done,
  output logic        core_error,
  output logic [3:0]  core_error_code,
  output logic [7:0]  core_layer,
  output logic [63:0] core_tree,
  output logic [8:0]  core_leaf,
  output logic [31:0] core_cycles,

  // COMMAND TO CONTROLLERS
  output logic [3:0]  opcode,
  output logic [2:0]  set,
  output logic [7:0]  layer,
  output logic [63:0] tree,
  output logic [8:0]  leaf,
  output logic [1:0]  active,         // owner code of the running controller
  output logic        seeds_start,
  output logic        seeds_public,
  output logic        keygen_start,
  output logic        sign_start,
  output logic        verify_start,

  // CONTROLLER ENDS
  input  logic        seeds_done,
  input  logic        seeds_short,
  input  logic        keygen_done,
  input  logic        sign_done,
  input  logic [3:0]  sign_error_code,
  input  logic        sign_position_valid,
  input  logic [7:0]  sign_next_layer,
  input  logic [63:0] sign_next_tree,
  input  logic [8:0]  sign_next_leaf,
  input  logic        verify_done,
  input  logic [3:0]  verify_error_code,
  input  logic        verify_position_valid,
  input  logic [7:0]  verify_next_layer,
  input  logic [63:0] verify_next_tree,
  input  logic [8:0]  verify_next_leaf
);

  // COMMAND EDGE
  logic cmd_valid_q;
  logic take;

  assign take = cmd_valid && !cmd_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  // ENGINE POSITION
  // The register file announces each firmware write of LAYER, TREE_LO,
  // TREE_HI or LEAF, which replaces that word of the engine value; the FORS
  // and layer commands also update it at their end.
  logic        layer_clk;
  logic        tree_lo_clk;
  logic        tree_hi_clk;
  logic        leaf_clk;
  logic        position_load;
  logic        layer_load;
  logic        tree_lo_load;
  logic        tree_hi_load;
  logic        leaf_load;
  logic [7:0]  layer_d;
  logic [63:0] tree_d;
  logic [8:0]  leaf_d;
  logic [7:0]  layer_q;
  logic [63:0] tree_q;
  logic [8:0]  leaf_q;

  assign position_load = sign_position_valid || verify_position_valid;
  assign layer_load = !rst_n || position_load || cmd_index_write[0];
  assign tree_lo_load = !rst_n || position_load || cmd_index_write[1];
  assign tree_hi_load = !rst_n || position_load || cmd_index_write[2];
  assign leaf_load = !rst_n || position_load || cmd_index_write[3];

  always_comb begin
    if (!rst_n) begin
      layer_d = '0;
      tree_d = '0;
      leaf_d = '0;
    end else if (sign_position_valid) begin
      layer_d = sign_next_layer;
      tree_d = sign_next_tree;
      leaf_d = sign_next_leaf;
    end else if (verify_position_valid) begin
      layer_d = verify_next_layer;
      tree_d = verify_next_tree;
      leaf_d = verify_next_leaf;
    end else begin
      layer_d = cmd_layer;
      tree_d = cmd_tree;
      leaf_d = cmd_leaf;
    end
  end

  slh_clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_load),
    .test_enable (test_mode),
    .gated_clk   (layer_clk)
  );

  slh_clock_gate u_tree_lo_gate (
    .clk         (clk),
    .enable      (tree_lo_load),
    .test_enable (test_mode),
    .gated_clk   (tree_lo_clk)
  );

  slh_clock_gate u_tree_hi_gate (
    .clk         (clk),
    .enable      (tree_hi_load),
    .test_enable (test_mode),
    .gated_clk   (tree_hi_clk)
  );

  slh_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_load),
    .test_enable (test_mode),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge layer_clk) begin
    layer_q <= layer_d;
  end

  always_ff @(posedge tree_lo_clk) begin
    tree_q[31:0] <= tree_d[31:0];
  end

  always_ff @(posedge tree_hi_clk) begin
    tree_q[63:32] <= tree_d[63:32];
  end

  always_ff @(posedge leaf_clk) begin
    leaf_q <= leaf_d;
  end

  assign core_layer = layer_q;
  assign core_tree = tree_q;
  assign core_leaf = leaf_q;
  assign layer = layer_q;
  assign tree = tree_q;
  assign leaf = leaf_q;

  // DISPATCH
  logic       busy_q;
  logic       launch_q;
  logic [3:0] opcode_q;
  logic [2:0] set_q;
  logic [1:0] active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      opcode_q <= '0;
      set_q <= '0;
    end else begin
      launch_q <= take && !busy_q;
      if (take && !busy_q) begin
        opcode_q <= cmd_opcode;
        set_q <= cmd_set;
      end
    end
  end

  assign seeds_start = launch_q && ((opcode_q == OP_LOAD_KEY) || (opcode_q == OP_LOAD_PUBLIC));
  assign seeds_public = (opcode_q == OP_LOAD_PUBLIC);
  assign keygen_start = launch_q && (opcode_q == OP_KEYGEN_LAYER);
  assign sign_start = launch_q && ((opcode_q == OP_SIGN_FORS) || (opcode_q == OP_SIGN_LAYER));
  assign verify_start = launch_q && ((opcode_q == OP_VERIFY_FORS) || (opcode_q == OP_VERIFY_LAYER));
  assign opcode = opcode_q;
  assign set = set_q;

  always_comb begin
    case (opcode_q)
      OP_SIGN_FORS, OP_SIGN_LAYER: active_q = OWNER_SIGN;
      OP_VERIFY_FORS, OP_VERIFY_LAYER: active_q = OWNER_VERIFY;
      OP_KEYGEN_LAYER: active_q = OWNER_KEYGEN;
      default: active_q = OWNER_COMMAND;
    endcase
  end

  assign active = active_q;

  // COMMAND END
  // Each end event is held for two core cycles, so exactly one control
  // clock edge sees it.
  logic       finish;
  logic [3:0] finish_code;
  logic [1:0] event_q;
  logic       event_error_q;
  logic [3:0] error_code_q;
  logic [31:0] cycles_q;

  always_comb begin
    finish = 1'b0;
    finish_code = ERR_NONE;
    if (seeds_done) begin
      finish = 1'b1;
      finish_code = seeds_short ? ERR_FORMAT : ERR_NONE;
    end else if (keygen_done) begin
      finish = 1'b1;
    end else if (sign_done) begin
      finish = 1'b1;
      finish_code = sign_error_code;
    end else if (verify_done) begin
      finish = 1'b1;
      finish_code = verify_error_code;
    end else if (launch_q && (active_q == OWNER_COMMAND) && !seeds_start) begin
      finish = 1'b1;
      finish_code = ERR_BAD_OPCODE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      event_q <= '0;
      event_error_q <= 1'b0;
      error_code_q <= ERR_NONE;
      cycles_q <= '0;
    end else begin
      if (take && !busy_q) begin
        busy_q <= 1'b1;
        cycles_q <= '0;
      end else if (busy_q && finish) begin
        busy_q <= 1'b0;
        cycles_q <= cycles_q + 32'd1;
      end else if (busy_q) begin
        cycles_q <= cycles_q + 32'd1;
      end

      if (busy_q && finish) begin
        event_q <= 2'd2;
        event_error_q <= (finish_code != ERR_NONE);
        error_code_q <= finish_code;
      end else if (event_q != 2'd0) begin
        event_q <= event_q - 2'd1;
      end
    end
  end

  assign core_busy = busy_q;
  assign core_done = (event_q != 2'd0) && !event_error_q;
  assign core_error = (event_q != 2'd0) && event_error_q;
  assign core_error_code = error_code_q;
  assign core_cycles = cycles_q;

endmodule
