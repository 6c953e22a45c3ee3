// WOTS+ chain scheduler: PRF chain starts, interleaved F steps and the T_len of each leaf.
module slh_wots_engine
  import slh_pkg::*;
  import slh_jobs_pkg::*;
#(
  parameter int POOL = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // RUN SETUP
  input  logic         start,
  input  logic [1:0]   mode,          // WOTS_KEYGEN, WOTS_SIGN, WOTS_VERIFY
  input  logic [2:0]   set,
  input  logic [1:0]   owner,
  input  logic [7:0]   layer,
  input  logic [63:0]  tree,
  input  logic [8:0]  first_leaf,
  input  logic [9:0]  leaf_count,
  input  logic [8:0]   sign_leaf,     // WOTS_SIGN, the leaf whose chains give SIG_WOTS
  input  logic [255:0] message,       // node to sign or to check, low 8n bits
  input  logic         auth_enable,   // leaf nodes go where the tree engine expects them
  input  logic [19:0]  auth_leaf,
  output logic         busy,
  output logic         done,

  // RING JOBS
  output logic         chain_valid,
  output job_t         chain_job,
  input  logic         chain_grant,
  output logic         compress_valid,
  output job_t         compress_job,
  input  logic         compress_grant,

  // MASKED JOBS
  output logic         prf_valid,
  output job_t         prf_job,
  input  logic         prf_grant,

  // RESULTS
  input  logic         ring_done_valid,
  input  job_tag_t     ring_done_tag,
  input  logic         masked_out_valid,
  input  job_tag_t     masked_out_tag,

  // LEAF PUBLIC KEYS
  output logic         leaf_valid,    // one cycle, T result written
  output logic [19:0]  leaf_index,

  // SIG_WOTS LOOKUP
  input  logic [6:0]   sig_chain,
  output logic         sig_buffer,
  output logic [7:0]   sig_addr
);

endmodule
