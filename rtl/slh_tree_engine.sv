// Treehash over leaf nodes in the node buffers, with auth path capture.
module slh_tree_engine
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RUN SETUP
  input  logic         start,
  input  logic [1:0]   owner,
  input  logic [3:0]   height,        // tree height, root at this height
  input  logic [7:0]   layer,
  input  logic [63:0]  tree,
  input  logic [2:0]   adrs_kind,     // ADRS_TREE or ADRS_FORS_TREE
  input  logic [15:0]  keypair,       // FORS: idx_leaf, XMSS: zero
  input  logic [19:0]  index_base,    // global index of leaf 0
  input  logic         auth_enable,
  input  logic [19:0]  auth_leaf,     // global index of the signing leaf
  output logic         busy,

  // LEAVES
  input  logic         leaf_valid,    // leaf node written at tree_node_addr(0, leaf_index)
  input  logic [19:0]  leaf_index,

  // RING JOBS
  output logic         node_valid,
  output job_t         node_job,
  input  logic         node_grant,

  // RESULTS
  input  logic         ring_done_valid,
  input  job_tag_t     ring_done_tag,

  // ROOT
  output logic         root_valid,    // one cycle, root written
  output logic         root_buffer,
  output logic [7:0]   root_addr
);

endmodule
