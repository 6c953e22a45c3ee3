// Fixed-priority job issue to the ring and the masked core, and node buffer port arbitration.
module slh_arbiter
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   set,

  // CONTROLLER REQUESTS
  input  logic [RING_LEVELS-1:0] ring_valid,
  input  job_t [RING_LEVELS-1:0] ring_job,
  output logic [RING_LEVELS-1:0] ring_grant,
  input  logic         masked_valid,
  input  job_t         masked_job,
  output logic         masked_grant,
  input  node_load_t   load,
  output node_load_result_t load_result,
  input  node_push_t   push,
  output logic         push_grant
);

endmodule
