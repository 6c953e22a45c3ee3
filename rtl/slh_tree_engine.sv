// Treehash over leaf nodes in the node buffers, with auth path capture.
module slh_tree_engine
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // RUN SETUP
  input  logic         start,
  input  logic [1:0]   owner,
  input  logic [3:0]   height,        // tree height, root at this height
  input  logic [7:0]   layer,
  input  logic [63:0]  tree,
  input  logic [2:0]   adrs_kind,     // ADRS_TREE or ADRS_FORS_TREE
  input  logic [15:0]  keypair,       // FORS: idx_leaf, XMSS: zero
  input  logic         auth_enable,
  input  logic [19:0]  auth_leaf,     // global index of the signing leaf
  output logic         busy,

  // LEAVES
  input  logic         leaf_valid,    // leaf node written at tree_node_addr(0, leaf_index)
  input  logic [19:0]  leaf_index,    // global index

  // RING JOBS
  output logic         node_valid,
  output job_t         node_job,
  input  logic         node_grant,

  // RESULTS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ring_done_valid,
  input  job_tag_t     ring_done_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // ROOT
  output logic         root_valid,    // one cycle, root written
  output logic         root_buffer,
  output logic [7:0]   root_addr
);

  logic        busy_q;
  logic [1:0]  owner_q;
  logic [3:0]  height_q;
  logic [7:0]  layer_q;
  logic [63:0] tree_q;
  logic [2:0]  adrs_kind_q;
  logic [15:0] keypair_q;
  logic        auth_enable_q;
  logic [19:0] auth_leaf_q;

  logic        setup_clk;

  slh_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    owner_q <= owner;
    height_q <= height;
    layer_q <= layer;
    tree_q <= tree;
    adrs_kind_q <= adrs_kind;
    keypair_q <= keypair;
    auth_enable_q <= auth_enable;
    auth_leaf_q <= auth_leaf;
  end

  // CASCADE
  // After each leaf, H jobs climb while the new node is a right child. A
  // leaf that lands during a climb waits in the pending register.
  logic        climb_q;       // a node of the climb is written
  logic        node_busy_q;   // its parent H is requested or in flight
  logic        in_flight_q;
  logic [3:0]  node_height_q;
  logic [19:0] node_index_q;  // global index of the newest node
  logic        pending_q;
  logic [19:0] pending_index_q;

  logic        right_child;
  logic        at_root;
  logic [19:0] parent_index;
  logic [19:0] left_index;
  logic        node_result;
  logic        leaf_in;
  logic [19:0] leaf_in_index;

  assign right_child = node_index_q[0];
  assign at_root = (node_height_q == height_q);
  assign parent_index = node_index_q >> 1;
  assign left_index = {node_index_q[19:1], 1'b0};
  assign node_result = busy_q && ring_done_valid && (ring_done_tag.owner == owner_q) && (ring_done_tag.user == USER_TREE_H);
  assign leaf_in = pending_q || leaf_valid;
  assign leaf_in_index = pending_q ? pending_index_q : leaf_index;

  assign node_valid = climb_q && node_busy_q && !in_flight_q;

  always_comb begin
    node_job = '0;
    node_job.kind = JOB_H;
    node_job.adrs.layer = layer_q;
    node_job.adrs.tree = tree_q;
    node_job.adrs.kind = adrs_kind_q;
    node_job.adrs.keypair = keypair_q;
    node_job.adrs.chain = {4'd0, node_height_q + 4'd1};
    node_job.adrs.hash = {4'd0, parent_index};
    node_job.left_buffer = 1'b0;
    node_job.addr0 = tree_node_addr(node_height_q, left_index, auth_enable_q, auth_leaf_q);
    node_job.addr1 = tree_node_addr(node_height_q, node_index_q, auth_enable_q, auth_leaf_q);
    node_job.tag.owner = owner_q;
    node_job.tag.write = 1'b1;
    node_job.tag.buffer = parent_index[0];
    node_job.tag.user = USER_TREE_H;
    node_job.tag.addr = tree_node_addr(node_height_q + 4'd1, parent_index, auth_enable_q, auth_leaf_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      climb_q <= 1'b0;
      node_busy_q <= 1'b0;
      in_flight_q <= 1'b0;
      pending_q <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      root_valid <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        climb_q <= 1'b0;
        node_busy_q <= 1'b0;
        in_flight_q <= 1'b0;
        pending_q <= 1'b0;
      end else if (busy_q) begin
        if (climb_q) begin
          if (node_busy_q) begin
            if (node_grant) begin
              in_flight_q <= 1'b1;
            end
            if (node_result) begin
              in_flight_q <= 1'b0;
              node_busy_q <= 1'b0;
            end
          end else if (at_root) begin
            climb_q <= 1'b0;
            busy_q <= 1'b0;
            root_valid <= 1'b1;
          end else if (right_child) begin
            node_busy_q <= 1'b1;
          end else begin
            climb_q <= 1'b0;
          end
          if (leaf_valid) begin
            pending_q <= 1'b1;
          end
        end else if (leaf_in) begin
          climb_q <= 1'b1;
          pending_q <= 1'b0;
        end
      end
    end
  end

  // NODE REGISTERS
  logic node_enable;
  logic pending_enable;
  logic node_clk;
  logic pending_clk;

  assign node_enable = rst_n & ~start & busy_q & (climb_q ? (node_busy_q & node_result) : leaf_in);
  assign pending_enable = rst_n & ~start & busy_q & climb_q & leaf_valid;

  slh_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  slh_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge node_clk) begin
    if (climb_q) begin
      node_height_q <= node_height_q + 4'd1;
      node_index_q <= parent_index;
    end else begin
      node_height_q <= '0;
      node_index_q <= leaf_in_index;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_index_q <= leaf_index;
  end

  assign busy = busy_q;
  assign root_buffer = node_index_q[0];
  assign root_addr = tree_node_addr(height_q, node_index_q, 1'b0, auth_leaf_q);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) leaf_valid |-> !pending_q);
  assert property (@(posedge clk) disable iff (!rst_n) node_result |-> in_flight_q);

endmodule
