// FORS signing: leaf secrets on the masked core, treehash on the ring, SIG_FORS pushes.
module slh_fors_treehash
  import slh_pkg::*;
  import slh_jobs_pkg::*;
#(
  parameter logic [1:0] OWNER = OWNER_SIGN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // RUN SETUP
  input  logic        start,
  input  logic [2:0]  set,
  input  logic [63:0] tree,
  input  logic [8:0]  keypair,
  output logic        roots_ready,
  output logic        pushes_done,

  // LEAF INDICES
  output logic        index_next,
  input  logic        index_ready,
  input  logic [13:0] index,

  // RING JOBS
  output logic        ring_valid,
  output job_t        ring_job,
  input  logic        ring_grant,
  input  logic        ring_done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_tag_t    ring_done_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // MASKED JOBS
  output logic        prf_valid,
  output job_t        prf_job,
  input  logic        prf_grant,
  input  logic        masked_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_tag_t    masked_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // SIG_FORS PUSHES
  output node_push_t  push,
  input  logic        push_grant
);

  // NODE BUFFER MAP
  // Root i sits in buffer i[0] at ROOT_BASE + i/2, the layout that T_k reads.
  localparam logic [7:0] ROOT_BASE = 8'd8;
  localparam logic [7:0] SECRET_BASE = 8'd32;
  localparam logic [7:0] KEEP_ADDR = 8'd40;
  localparam logic [7:0] STACK_BASE = 8'd48;
  localparam logic [7:0] AUTH_EVEN_BASE = 8'd64;
  localparam logic [7:0] AUTH_ODD_BASE = 8'd80;

  localparam logic [3:0] USER_LEAF = 4'b1011;
  localparam logic [3:0] USER_NODE = 4'b1100;
  localparam logic [3:0] USER_SECRET = 4'b1011;

  // SET SIZES
  /* verilator lint_off UNUSEDSIGNAL */
  set_params_t params;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  height;
  logic [5:0]  last_tree;
  logic [13:0] last_leaf;
  logic [23:0] leaves;

  assign params    = set_params(set);
  assign height    = params.a;
  assign last_tree = params.k - 6'd1;
  assign leaves    = 24'd1 << height;
  assign last_leaf = leaves[13:0] - 14'd1;

  // RESULT EVENTS
  logic secret_written;
  logic node_written;

  assign secret_written = masked_out_valid & (masked_out_tag.owner == OWNER) & (masked_out_tag.user == USER_SECRET);
  assign node_written = ring_done_valid & (ring_done_tag.owner == OWNER)
                      & ((ring_done_tag.user == USER_LEAF) | (ring_done_tag.user == USER_NODE));

  // SHARED COUNTERS
  logic [13:0] sel_store [2];    // signing leaf of each tree, by tree parity
  logic [5:0]  roots_done;
  logic [5:0]  pushed_trees;
  logic [1:0]  secrets_issued;   // PRF issued, F not yet issued
  logic [1:0]  secrets_ready;    // PRF written, F not yet issued
  logic        leaf_grant;

  assign leaf_grant = ring_grant & (ring_job.kind == JOB_F);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      secrets_issued <= '0;
      secrets_ready  <= '0;
    end else begin
      secrets_issued <= secrets_issued + {1'b0, prf_valid & prf_grant} - {1'b0, leaf_grant};
      secrets_ready  <= secrets_ready + {1'b0, secret_written} - {1'b0, leaf_grant};
    end
  end

  // PRF SIDE
  typedef enum logic [1:0] {
    PRF_IDLE,
    PRF_INDEX,
    PRF_WAIT_INDEX,
    PRF_ISSUE
  } prf_state_t;

  prf_state_t  prf_state;
  logic [5:0]  prf_tree;
  logic [13:0] prf_leaf;
  logic [13:0] prf_sel;
  logic [23:0] prf_base;
  logic        prf_keep;

  assign prf_keep = (prf_leaf == prf_sel);

  // A tree starts only when the tree two back has been pushed, because it
  // reuses that tree's kept secret and auth words.
  assign index_next = (prf_state == PRF_INDEX) & ({1'b0, prf_tree} <= {1'b0, pushed_trees} + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prf_state <= PRF_IDLE;
      prf_valid <= 1'b0;
    end else if (start) begin
      prf_state <= PRF_INDEX;
      prf_valid <= 1'b0;
    end else begin
      case (prf_state)
        PRF_INDEX: begin
          if (index_next) begin
            prf_state <= PRF_WAIT_INDEX;
          end
        end
        PRF_WAIT_INDEX: begin
          if (index_ready) begin
            prf_state <= PRF_ISSUE;
          end
        end
        PRF_ISSUE: begin
          if (prf_valid && prf_grant) begin
            prf_valid <= 1'b0;
            if (prf_leaf == last_leaf) begin
              prf_state <= (prf_tree == last_tree) ? PRF_IDLE : PRF_INDEX;
            end
          end else if (!prf_valid && (secrets_issued < 2'd2)) begin
            prf_valid <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // PRF POSITION
  logic prf_step;
  logic prf_tree_enable;
  logic prf_leaf_enable;
  logic prf_sel_enable;
  logic prf_tree_clk;
  logic prf_leaf_clk;
  logic prf_sel_clk;

  assign prf_step = (prf_state == PRF_ISSUE) & prf_valid & prf_grant;
  assign prf_tree_enable = rst_n & (start | (prf_step & (prf_leaf == last_leaf)));
  assign prf_leaf_enable = rst_n & (start | prf_step);
  assign prf_sel_enable = rst_n & ~start & (prf_state == PRF_WAIT_INDEX) & index_ready;

  slh_clock_gate u_prf_tree_gate (
    .clk         (clk),
    .enable      (prf_tree_enable),
    .test_enable (test_mode),
    .gated_clk   (prf_tree_clk)
  );

  slh_clock_gate u_prf_leaf_gate (
    .clk         (clk),
    .enable      (prf_leaf_enable),
    .test_enable (test_mode),
    .gated_clk   (prf_leaf_clk)
  );

  slh_clock_gate u_prf_sel_gate (
    .clk         (clk),
    .enable      (prf_sel_enable),
    .test_enable (test_mode),
    .gated_clk   (prf_sel_clk)
  );

  always_ff @(posedge prf_tree_clk) begin
    if (start) begin
      prf_tree <= '0;
      prf_base <= '0;
    end else begin
      prf_tree <= prf_tree + 6'd1;
      prf_base <= prf_base + leaves;
    end
  end

  always_ff @(posedge prf_leaf_clk) begin
    if (start || (prf_leaf == last_leaf)) begin
      prf_leaf <= '0;
    end else begin
      prf_leaf <= prf_leaf + 14'd1;
    end
  end

  always_ff @(posedge prf_sel_clk) begin
    prf_sel <= index;
  end

  for (genvar i = 0; i < 2; i++) begin : gen_sel_store
    localparam logic PARITY = i;

    logic        store_clk;
    logic [13:0] store_q;

    slh_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (prf_sel_enable & (prf_tree[0] == PARITY)),
      .test_enable (test_mode),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_q <= index;
    end

    assign sel_store[i] = store_q;
  end

  always_comb begin
    prf_job              = '0;
    prf_job.kind         = JOB_PRF;
    prf_job.adrs.tree    = tree;
    prf_job.adrs.kind    = ADRS_FORS_PRF;
    prf_job.adrs.keypair = {7'd0, keypair};
    prf_job.adrs.hash    = prf_base | {10'd0, prf_leaf};
    prf_job.tag.owner    = OWNER;
    prf_job.tag.write    = 1'b1;
    prf_job.tag.user     = USER_SECRET;
    prf_job.tag.buffer   = prf_keep ? prf_tree[0] : prf_leaf[0];
    prf_job.tag.addr     = prf_keep ? KEEP_ADDR : SECRET_BASE + {6'd0, prf_leaf[2:1]};
  end

  // RING SIDE
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LEAF,
    RING_NODE,
    RING_WAIT
  } ring_state_t;

  ring_state_t ring_state;
  logic [5:0]  ring_tree;
  logic [13:0] leaf;
  logic [3:0]  level;        // height of the node in flight or just written
  logic [13:0] node;         // its index within the tree
  logic [13:0] path;         // signing leaf index shifted to that height
  logic [23:0] node_base;    // first global index at that height
  logic [23:0] tree_base;    // first global leaf index of the tree
  logic [13:0] ring_sel;
  logic        leaf_keep;

  assign ring_sel  = sel_store[ring_tree[0]];
  assign leaf_keep = (leaf == ring_sel);

  function automatic logic [7:0] node_addr(input logic [3:0] z, input logic [13:0] j, input logic [13:0] p,
                                           input logic odd_tree);
    if (j == (p ^ 14'd1)) begin
      return (odd_tree ? AUTH_ODD_BASE : AUTH_EVEN_BASE) + {4'd0, z};
    end
    return STACK_BASE + {4'd0, z};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      ring_valid <= 1'b0;
      roots_done <= '0;
    end else if (start) begin
      ring_state <= RING_LEAF;
      ring_valid <= 1'b0;
      roots_done <= '0;
    end else begin
      case (ring_state)
        RING_LEAF: begin
          if (ring_valid && ring_grant) begin
            ring_valid <= 1'b0;
            ring_state <= RING_WAIT;
          end else if (!ring_valid && (secrets_ready != 2'd0)) begin
            ring_valid <= 1'b1;
          end
        end
        RING_NODE: begin
          if (ring_valid && ring_grant) begin
            ring_valid <= 1'b0;
            ring_state <= RING_WAIT;
          end else begin
            ring_valid <= 1'b1;
          end
        end
        RING_WAIT: begin
          if (node_written) begin
            if (level == height) begin
              roots_done <= roots_done + 6'd1;
              ring_state <= (ring_tree == last_tree) ? RING_IDLE : RING_LEAF;
            end else if (node[0]) begin
              ring_state <= RING_NODE;
            end else begin
              ring_state <= RING_LEAF;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RING POSITION
  logic tree_done;
  logic ring_tree_enable;
  logic leaf_enable;
  logic node_enable;
  logic ring_tree_clk;
  logic leaf_clk;
  logic node_clk;

  assign tree_done = (ring_state == RING_WAIT) & node_written & (level == height);
  assign ring_tree_enable = rst_n & (start | tree_done);
  assign leaf_enable = rst_n & (start | ((ring_state == RING_WAIT) & node_written & ((level == height) | ~node[0])));
  assign node_enable = rst_n & ~start
                     & (((ring_state == RING_LEAF) & ~ring_valid & (secrets_ready != 2'd0))
                        | ((ring_state == RING_NODE) & ring_valid & ring_grant));

  slh_clock_gate u_ring_tree_gate (
    .clk         (clk),
    .enable      (ring_tree_enable),
    .test_enable (test_mode),
    .gated_clk   (ring_tree_clk)
  );

  slh_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_enable),
    .test_enable (test_mode),
    .gated_clk   (leaf_clk)
  );

  slh_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge ring_tree_clk) begin
    if (start) begin
      ring_tree <= '0;
      tree_base <= '0;
    end else begin
      ring_tree <= ring_tree + 6'd1;
      tree_base <= tree_base + leaves;
    end
  end

  always_ff @(posedge leaf_clk) begin
    if (start || (level == height)) begin
      leaf <= '0;
    end else begin
      leaf <= leaf + 14'd1;
    end
  end

  always_ff @(posedge node_clk) begin
    if (ring_state == RING_LEAF) begin
      level     <= '0;
      node      <= leaf;
      path      <= ring_sel;
      node_base <= tree_base;
    end else begin
      level     <= level + 4'd1;
      node      <= node >> 1;
      path      <= path >> 1;
      node_base <= node_base >> 1;
    end
  end

  // RING JOB
  logic       parent_root;
  logic [7:0] secret_addr;
  logic       secret_buffer;

  assign parent_root   = (level + 4'd1) == height;
  assign secret_buffer = leaf_keep ? ring_tree[0] : leaf[0];
  assign secret_addr   = leaf_keep ? KEEP_ADDR : SECRET_BASE + {6'd0, leaf[2:1]};

  always_comb begin
    ring_job              = '0;
    ring_job.adrs.tree    = tree;
    ring_job.adrs.kind    = ADRS_FORS_TREE;
    ring_job.adrs.keypair = {7'd0, keypair};
    ring_job.tag.owner    = OWNER;
    ring_job.tag.write    = 1'b1;
    if (ring_state == RING_NODE) begin
      ring_job.kind        = JOB_H;
      ring_job.adrs.chain  = {4'd0, level} + 8'd1;
      ring_job.adrs.hash   = (node_base >> 1) | {11'd0, node[13:1]};
      ring_job.left_buffer = 1'b0;
      ring_job.addr0       = node_addr(level, node ^ 14'd1, path, ring_tree[0]);
      ring_job.addr1       = node_addr(level, node, path, ring_tree[0]);
      ring_job.tag.user    = USER_NODE;
      if (parent_root) begin
        ring_job.tag.buffer = ring_tree[0];
        ring_job.tag.addr   = ROOT_BASE + {3'd0, ring_tree[5:1]};
      end else begin
        ring_job.tag.buffer = node[1];
        ring_job.tag.addr   = node_addr(level + 4'd1, node >> 1, path >> 1, ring_tree[0]);
      end
    end else begin
      ring_job.kind        = JOB_F;
      ring_job.adrs.hash   = tree_base | {10'd0, leaf};
      ring_job.left_buffer = secret_buffer;
      ring_job.addr0       = secret_addr;
      ring_job.addr1       = secret_addr;
      ring_job.tag.user    = USER_LEAF;
      ring_job.tag.buffer  = leaf[0];
      ring_job.tag.addr    = node_addr(4'd0, leaf, ring_sel, ring_tree[0]);
    end
  end

  // PUSH SIDE
  // Per tree: the kept secret, then the auth nodes from height 0 up.
  logic       push_active;
  logic [3:0] push_step;
  logic [13:0] push_path;
  logic       push_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_active  <= 1'b0;
      pushed_trees <= '0;
    end else if (start) begin
      push_active  <= 1'b0;
      pushed_trees <= '0;
    end else if (!push_active) begin
      if (pushed_trees != roots_done) begin
        push_active <= 1'b1;
        push_step   <= '0;
        push_odd    <= pushed_trees[0];
      end
    end else if (push_grant) begin
      if (push_step == height) begin
        push_active  <= 1'b0;
        pushed_trees <= pushed_trees + 6'd1;
      end else begin
        push_step <= push_step + 4'd1;
      end
    end
  end

  // PUSH PATH
  logic push_path_enable;
  logic push_path_clk;

  assign push_path_enable = rst_n & ~start
                          & (push_active ? (push_grant & (push_step != height) & (push_step != 4'd0))
                                         : (pushed_trees != roots_done));

  slh_clock_gate u_push_path_gate (
    .clk         (clk),
    .enable      (push_path_enable),
    .test_enable (test_mode),
    .gated_clk   (push_path_clk)
  );

  always_ff @(posedge push_path_clk) begin
    if (push_active) begin
      push_path <= push_path >> 1;
    end else begin
      push_path <= sel_store[pushed_trees[0]];
    end
  end

  always_comb begin
    push.valid = push_active;
    push.last  = (pushed_trees == last_tree) & (push_step == height);
    if (push_step == 4'd0) begin
      push.buffer = push_odd;
      push.addr   = KEEP_ADDR;
    end else begin
      push.buffer = ~push_path[0];
      push.addr   = (push_odd ? AUTH_ODD_BASE : AUTH_EVEN_BASE) + {4'd0, push_step - 4'd1};
    end
  end

  assign roots_ready = (roots_done == params.k);
  assign pushes_done = (pushed_trees == params.k);

endmodule
