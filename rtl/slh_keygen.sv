// KEYGEN_LAYER controller: the XMSS root of one tree over its WOTS+ keys.
module slh_keygen
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // COMMAND
  input  logic                   start,
  input  logic [2:0]             set,
  input  logic [7:0]             layer,
  input  logic [63:0]            tree,
  output logic                   busy,
  output logic                   done,
  output logic                   root_load,     // node buffer read data holds the root
  output logic                   root_buffer,

  // RING JOBS
  output logic [RING_LEVELS-1:0] ring_valid,
  output job_t [RING_LEVELS-1:0] ring_job,
  input  logic [RING_LEVELS-1:0] ring_grant,

  // MASKED JOBS
  output logic                   masked_valid,
  output job_t                   masked_job,
  input  logic                   masked_grant,

  // OUTPUT PUSH
  output node_push_t             push,
  input  logic                   push_grant,

  // RESULTS
  input  logic                   ring_done_valid,
  input  job_tag_t               ring_done_tag,
  input  logic                   masked_out_valid,
  input  job_tag_t               masked_out_tag
);

  localparam logic [1:0] KEYGEN_IDLE = 2'd0;
  localparam logic [1:0] KEYGEN_RUN = 2'd1;
  localparam logic [1:0] KEYGEN_PUSH = 2'd2;
  localparam logic [1:0] KEYGEN_LOAD = 2'd3;

  logic [1:0]  state_q;
  logic        top_layer_q;
  logic        root_buffer_q;
  logic [7:0]  root_addr_q;
  logic [3:0]  height;
  logic [9:0]  leaves;

  assign height = set_tree_height(set);
  assign leaves = 10'd1 << height;

  // ENGINES
  logic        wots_busy;
  logic        wots_done;
  logic        leaf_valid;
  logic [19:0] leaf_index;
  logic        tree_busy;
  logic        root_valid;
  logic        tree_root_buffer;
  logic [7:0]  tree_root_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sig_buffer;    // the lookup serves SIGN_LAYER only
  logic [7:0]  sig_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  slh_wots_engine u_wots (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (start),
    .mode             (WOTS_KEYGEN),
    .set              (set),
    .owner            (OWNER_KEYGEN),
    .layer            (layer),
    .tree             (tree),
    .first_leaf       (9'd0),
    .leaf_count       (leaves),
    .sign_leaf        (9'd0),
    .message          (256'd0),
    .auth_enable      (1'b0),
    .auth_leaf        (20'd0),
    .busy             (wots_busy),
    .done             (wots_done),
    .chain_valid      (ring_valid[LEVEL_CHAIN]),
    .chain_job        (ring_job[LEVEL_CHAIN]),
    .chain_grant      (ring_grant[LEVEL_CHAIN]),
    .compress_valid   (ring_valid[LEVEL_COMPRESS]),
    .compress_job     (ring_job[LEVEL_COMPRESS]),
    .compress_grant   (ring_grant[LEVEL_COMPRESS]),
    .prf_valid        (masked_valid),
    .prf_job          (masked_job),
    .prf_grant        (masked_grant),
    .ring_done_valid  (ring_done_valid),
    .ring_done_tag    (ring_done_tag),
    .masked_out_valid (masked_out_valid),
    .masked_out_tag   (masked_out_tag),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .sig_chain        (7'd0),
    .sig_buffer       (sig_buffer),
    .sig_addr         (sig_addr)
  );

  slh_tree_engine u_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (start),
    .owner           (OWNER_KEYGEN),
    .height          (height),
    .layer           (layer),
    .tree            (tree),
    .adrs_kind       (ADRS_TREE),
    .keypair         (16'd0),
    .auth_enable     (1'b0),
    .auth_leaf       (20'd0),
    .busy            (tree_busy),
    .leaf_valid      (leaf_valid),
    .leaf_index      (leaf_index),
    .node_valid      (ring_valid[LEVEL_NODE]),
    .node_job        (ring_job[LEVEL_NODE]),
    .node_grant      (ring_grant[LEVEL_NODE]),
    .ring_done_valid (ring_done_valid),
    .ring_done_tag   (ring_done_tag),
    .root_valid      (root_valid),
    .root_buffer     (tree_root_buffer),
    .root_addr       (tree_root_addr)
  );

  // COMMAND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= KEYGEN_IDLE;
      done <= 1'b0;
      root_load <= 1'b0;
    end else begin
      done <= 1'b0;
      root_load <= 1'b0;
      case (state_q)
        KEYGEN_IDLE: begin
          if (start) begin
            state_q <= KEYGEN_RUN;
          end
        end
        KEYGEN_RUN: begin
          if (root_valid) begin
            state_q <= KEYGEN_PUSH;
          end
        end
        KEYGEN_PUSH: begin
          if (push_grant) begin
            state_q <= KEYGEN_LOAD;
          end
        end
        default: begin
          root_load <= top_layer_q;
          done <= 1'b1;
          state_q <= KEYGEN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      top_layer_q <= ({3'd0, set_layers(set)} == layer + 8'd1);
    end
  end

  // ROOT POSITION
  logic root_clk;

  slh_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_valid),
    .test_enable (test_mode),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_buffer_q <= tree_root_buffer;
    root_addr_q <= tree_root_addr;
  end

  // The root leaves through the output push. In the cycle after the grant
  // the node buffer data also feeds PK.root at the top layer.
  always_comb begin
    push = '0;
    push.valid = (state_q == KEYGEN_PUSH);
    push.buffer = root_buffer_q;
    push.addr = root_addr_q;
    push.last = 1'b1;
  end

  assign busy = (state_q != KEYGEN_IDLE);
  assign root_buffer = root_buffer_q;

  // CHECKS
  // The last leaf key is done before the root, and both engines are idle
  // once the root is out. The checks wait for the first reset, because a
  // run from an unknown start sees unknown flags before reset reaches them.
`ifndef SYNTHESIS
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) root_valid |-> (!wots_busy || wots_done));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) done |-> (!wots_busy && !tree_busy));
`endif

endmodule
