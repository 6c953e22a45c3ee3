// WOTS+ chain scheduler: PRF chain starts, interleaved F steps and the T_len of each leaf.
module slh_wots_engine
  import slh_pkg::*;
  import slh_jobs_pkg::*;
#(
  parameter int POOL = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ring_done_valid,
  input  job_tag_t     ring_done_tag,
  input  logic         masked_out_valid,
  input  job_tag_t     masked_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // LEAF PUBLIC KEYS
  output logic         leaf_valid,    // one cycle, T result written
  output logic [19:0]  leaf_index,

  // SIG_WOTS LOOKUP
  input  logic [6:0]   sig_chain,
  output logic         sig_buffer,
  output logic [7:0]   sig_addr
);

  // RUN SETUP
  logic [6:0]  chain_count;
  logic [2:0]  node_words;
  logic        sign_mode;
  logic        verify_mode;

  logic        busy_q;
  logic [1:0]  mode_q;
  logic [1:0]  owner_q;
  logic [6:0]  len_q;
  logic [7:0]  layer_q;
  logic [63:0] tree_q;
  logic [9:0]  end_leaf_q;
  logic [8:0]  sign_leaf_q;
  logic        auth_enable_q;
  logic [19:0] auth_leaf_q;
  logic [11:0] checksum_q;

  assign chain_count = set_chains(set);
  assign node_words = set_node_words(set);
  assign sign_mode = (mode_q == WOTS_SIGN);
  assign verify_mode = (mode_q == WOTS_VERIFY);

  // Checksum of the message digits, shifted left by 4 bits
  logic [11:0] checksum;

  always_comb begin
    checksum = '0;
    for (int i = 0; i < 64; i++) begin
      if (i < 16 * int'(node_words)) begin
        checksum = checksum + 12'd15 - {8'd0, message[8*(i/2) + 4*(1 - i%2) +: 4]};
      end
    end
  end

  logic setup_clk;

  slh_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    mode_q <= mode;
    owner_q <= owner;
    len_q <= chain_count;
    layer_q <= layer;
    tree_q <= tree;
    end_leaf_q <= {1'b0, first_leaf} + leaf_count;
    sign_leaf_q <= sign_leaf;
    auth_enable_q <= auth_enable;
    auth_leaf_q <= auth_leaf;
    checksum_q <= checksum;
  end

  // Digit of a chain: message nibbles high first, then three checksum nibbles
  function automatic logic [3:0] chain_digit(input logic [6:0] chain, input logic [6:0] len, input logic [255:0] msg, input logic [11:0] sum);
    logic [1:0] tail;
    tail = 2'(chain - (len - 7'd3));
    if (chain < len - 7'd3) begin
      return msg[8*chain[6:1] + 4*(1 - chain[0]) +: 4];
    end
    case (tail)
      2'd0: return sum[11:8];
      2'd1: return sum[7:4];
      default: return sum[3:0];
    endcase
  endfunction

  // Chain storage
  function automatic logic [7:0] chain_base(input logic [9:0] leaf, input logic sign, input logic [8:0] sign_at);
    if (sign && (leaf == {1'b0, sign_at})) begin
      return CHAIN_SIGN_BASE;
    end
    return leaf[0] ? CHAIN_BANK1_BASE : CHAIN_BANK0_BASE;
  endfunction

  // PRF ISSUE
  // The PRF of leaf X may start once the T_len of leaf X-2 is done, so its
  // chain bank is free again.
  logic [9:0] prf_leaf_q;
  logic [6:0] prf_chain_q;
  logic [7:0] prf_ahead_q;    // PRF results not yet taken by the pool
  logic [9:0] t_done_leaf_q;
  logic [3:0] prf_digit;
  logic       prf_sig;
  logic [7:0] prf_addr;
  logic       prf_result;

  assign prf_digit = chain_digit(prf_chain_q, len_q, message, checksum_q);
  assign prf_sig = sign_mode && (prf_leaf_q == {1'b0, sign_leaf_q}) && (prf_digit == 4'd0);
  assign prf_addr = (prf_sig ? WOTS_SIG_BASE : chain_base(prf_leaf_q, sign_mode, sign_leaf_q)) + {2'd0, prf_chain_q[6:1]};
  assign prf_valid = busy_q && !verify_mode && (prf_leaf_q < end_leaf_q) && (prf_leaf_q <= t_done_leaf_q + 10'd1);
  assign prf_result = busy_q && masked_out_valid && (masked_out_tag.owner == owner_q) && (masked_out_tag.user == USER_WOTS_PRF);

  always_comb begin
    prf_job = '0;
    prf_job.kind = JOB_PRF;
    prf_job.adrs.layer = layer_q;
    prf_job.adrs.tree = tree_q;
    prf_job.adrs.kind = ADRS_WOTS_PRF;
    prf_job.adrs.keypair = {6'd0, prf_leaf_q};
    prf_job.adrs.chain = {1'b0, prf_chain_q};
    prf_job.tag.owner = owner_q;
    prf_job.tag.write = 1'b1;
    prf_job.tag.buffer = prf_chain_q[0];
    prf_job.tag.user = USER_WOTS_PRF;
    prf_job.tag.addr = prf_addr;
  end

  // CHAIN POOL
  logic [POOL-1:0]       entry_valid_q;
  logic [POOL-1:0]       entry_ready_q;
  logic [POOL-1:0][9:0]  entry_leaf_q;
  logic [POOL-1:0][6:0]  entry_chain_q;
  logic [POOL-1:0][3:0]  entry_step_q;
  logic [POOL-1:0][3:0]  entry_digit_q;

  logic [9:0] alloc_leaf_q;
  logic [6:0] alloc_chain_q;
  logic [6:0] digit_chain;
  logic [3:0] alloc_digit;
  logic [3:0] alloc_step;
  logic       alloc_open;
  logic       alloc_go;
  logic       alloc_finished;   // verify chain whose digit is already 15
  logic       alloc_free;
  logic [$clog2(POOL)-1:0] alloc_entry;

  // The digit lookup serves the pool while running and SIG_WOTS after.
  assign digit_chain = busy_q ? alloc_chain_q : sig_chain;
  assign alloc_digit = chain_digit(digit_chain, len_q, message, checksum_q);
  assign alloc_step = verify_mode ? alloc_digit : 4'd0;
  assign alloc_open = busy_q && (alloc_leaf_q < end_leaf_q) && (verify_mode || (prf_ahead_q != 8'd0));

  always_comb begin
    alloc_free = 1'b0;
    alloc_entry = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (!entry_valid_q[e]) begin
        alloc_free = 1'b1;
        alloc_entry = e[$clog2(POOL)-1:0];
      end
    end
  end

  assign alloc_finished = alloc_open && (alloc_step == 4'd15);
  assign alloc_go = alloc_open && (alloc_free || alloc_finished);

  // Step issue, lowest ready entry first
  logic                    issue_any;
  logic [$clog2(POOL)-1:0] issue_entry;
  logic [9:0]              issue_leaf;
  logic [6:0]              issue_chain;
  logic [3:0]              issue_step;
  logic [3:0]              issue_digit;
  logic                    issue_sign_leaf;
  logic                    read_sig;
  logic                    write_sig;
  logic [7:0]              issue_base;

  always_comb begin
    issue_any = 1'b0;
    issue_entry = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (entry_valid_q[e] && entry_ready_q[e]) begin
        issue_any = 1'b1;
        issue_entry = e[$clog2(POOL)-1:0];
      end
    end
  end

  assign issue_leaf = entry_leaf_q[issue_entry];
  assign issue_chain = entry_chain_q[issue_entry];
  assign issue_step = entry_step_q[issue_entry];
  assign issue_digit = entry_digit_q[issue_entry];
  assign issue_sign_leaf = sign_mode && (issue_leaf == {1'b0, sign_leaf_q});
  assign read_sig = issue_sign_leaf && (issue_step == issue_digit) && (issue_digit != 4'd15);
  assign write_sig = issue_sign_leaf && ((issue_step + 4'd1) == issue_digit) && (issue_digit != 4'd15);
  assign issue_base = chain_base(issue_leaf, sign_mode, sign_leaf_q);
  assign chain_valid = issue_any;

  always_comb begin
    chain_job = '0;
    chain_job.kind = JOB_F;
    chain_job.adrs.layer = layer_q;
    chain_job.adrs.tree = tree_q;
    chain_job.adrs.kind = ADRS_WOTS_HASH;
    chain_job.adrs.keypair = {6'd0, issue_leaf};
    chain_job.adrs.chain = {1'b0, issue_chain};
    chain_job.adrs.hash = {20'd0, issue_step};
    chain_job.left_buffer = issue_chain[0];
    chain_job.addr0 = (read_sig ? WOTS_SIG_BASE : issue_base) + {2'd0, issue_chain[6:1]};
    chain_job.addr1 = chain_job.addr0;
    chain_job.tag.owner = owner_q;
    chain_job.tag.write = 1'b1;
    chain_job.tag.buffer = issue_chain[0];
    chain_job.tag.user = {1'b0, 3'(issue_entry)};
    chain_job.tag.addr = (write_sig ? WOTS_SIG_BASE : issue_base) + {2'd0, issue_chain[6:1]};
  end

  // Step results
  logic                    step_result;
  logic [$clog2(POOL)-1:0] result_entry;
  logic                    result_final;

  assign step_result = busy_q && ring_done_valid && (ring_done_tag.owner == owner_q) && !ring_done_tag.user[3];
  assign result_entry = ring_done_tag.user[$clog2(POOL)-1:0];
  assign result_final = (entry_step_q[result_entry] == 4'd14);

  // LEAF COMPRESSION
  logic       t_busy_q;
  logic [9:0] t_leaf_q;         // next leaf to compress
  logic [9:0] t_flight_leaf_q;
  logic [6:0] count_current_q;  // finished chains of t_leaf_q
  logic [6:0] count_next_q;     // finished chains of the leaf after it
  logic       t_result;
  logic       finish_current;
  logic       finish_next;
  logic [1:0] add_current;
  logic [1:0] add_next;

  // A chain finishes through its last step result or at allocation.
  assign finish_current = step_result && result_final && (entry_leaf_q[result_entry] == t_leaf_q);
  assign finish_next = step_result && result_final && (entry_leaf_q[result_entry] != t_leaf_q);
  assign add_current = {1'b0, finish_current} + {1'b0, alloc_go && alloc_finished && (alloc_leaf_q == t_leaf_q)};
  assign add_next = {1'b0, finish_next} + {1'b0, alloc_go && alloc_finished && (alloc_leaf_q != t_leaf_q)};

  assign compress_valid = busy_q && !t_busy_q && (t_leaf_q < end_leaf_q) && (count_current_q == len_q);
  assign t_result = busy_q && ring_done_valid && (ring_done_tag.owner == owner_q) && (ring_done_tag.user == USER_WOTS_T);

  always_comb begin
    compress_job = '0;
    compress_job.kind = JOB_T;
    compress_job.adrs.layer = layer_q;
    compress_job.adrs.tree = tree_q;
    compress_job.adrs.kind = ADRS_WOTS_PK;
    compress_job.adrs.keypair = {6'd0, t_leaf_q};
    compress_job.left_buffer = 1'b0;
    compress_job.addr0 = chain_base(t_leaf_q, sign_mode, sign_leaf_q);
    compress_job.addr1 = compress_job.addr0;
    compress_job.count = len_q;
    compress_job.tag.owner = owner_q;
    compress_job.tag.write = 1'b1;
    compress_job.tag.buffer = t_leaf_q[0];
    compress_job.tag.user = USER_WOTS_T;
    compress_job.tag.addr = tree_node_addr(4'd0, {10'd0, t_leaf_q}, auth_enable_q, auth_leaf_q);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      t_busy_q <= 1'b0;
      entry_valid_q <= '0;
      entry_ready_q <= '0;
      leaf_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      leaf_valid <= t_result && t_busy_q;
      done <= 1'b0;

      if (start) begin
        busy_q <= 1'b1;
        t_busy_q <= 1'b0;
        entry_valid_q <= '0;
        entry_ready_q <= '0;
      end else begin
        if (busy_q && (t_done_leaf_q == end_leaf_q)) begin
          busy_q <= 1'b0;
          done <= 1'b1;
        end

        if (compress_grant) begin
          t_busy_q <= 1'b1;
        end else if (t_result) begin
          t_busy_q <= 1'b0;
        end

        if (chain_grant) begin
          entry_ready_q[issue_entry] <= 1'b0;
        end

        if (step_result) begin
          if (result_final) begin
            entry_valid_q[result_entry] <= 1'b0;
          end else begin
            entry_ready_q[result_entry] <= 1'b1;
          end
        end

        if (alloc_go && !alloc_finished) begin
          entry_valid_q[alloc_entry] <= 1'b1;
          entry_ready_q[alloc_entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prf_chain_q <= '0;
      prf_ahead_q <= '0;
      alloc_chain_q <= '0;
      count_current_q <= '0;
      count_next_q <= '0;
    end else begin
      if (prf_grant) begin
        if (prf_chain_q == len_q - 7'd1) begin
          prf_chain_q <= '0;
        end else begin
          prf_chain_q <= prf_chain_q + 7'd1;
        end
      end

      prf_ahead_q <= prf_ahead_q + {7'd0, prf_result} - {7'd0, alloc_go && !verify_mode};

      if (alloc_go) begin
        if (alloc_chain_q == len_q - 7'd1) begin
          alloc_chain_q <= '0;
        end else begin
          alloc_chain_q <= alloc_chain_q + 7'd1;
        end
      end

      if (compress_grant) begin
        count_current_q <= count_next_q + {5'd0, add_next};
        count_next_q <= '0;
      end else begin
        count_current_q <= count_current_q + {5'd0, add_current};
        count_next_q <= count_next_q + {5'd0, add_next};
      end
    end
  end

  // LEAF COUNTERS
  logic prf_leaf_enable;
  logic alloc_leaf_enable;
  logic t_leaf_enable;
  logic t_flight_enable;
  logic t_done_enable;
  logic prf_leaf_clk;
  logic alloc_leaf_clk;
  logic t_leaf_clk;
  logic t_flight_clk;
  logic t_done_clk;

  assign prf_leaf_enable = start | (prf_grant & (prf_chain_q == len_q - 7'd1));
  assign alloc_leaf_enable = start | (alloc_go & (alloc_chain_q == len_q - 7'd1));
  assign t_leaf_enable = start | compress_grant;
  assign t_flight_enable = ~start & compress_grant;
  assign t_done_enable = start | (t_result & t_busy_q);

  slh_clock_gate u_prf_leaf_gate (
    .clk         (clk),
    .enable      (prf_leaf_enable),
    .test_enable (test_mode),
    .gated_clk   (prf_leaf_clk)
  );

  slh_clock_gate u_alloc_leaf_gate (
    .clk         (clk),
    .enable      (alloc_leaf_enable),
    .test_enable (test_mode),
    .gated_clk   (alloc_leaf_clk)
  );

  slh_clock_gate u_t_leaf_gate (
    .clk         (clk),
    .enable      (t_leaf_enable),
    .test_enable (test_mode),
    .gated_clk   (t_leaf_clk)
  );

  slh_clock_gate u_t_flight_gate (
    .clk         (clk),
    .enable      (t_flight_enable),
    .test_enable (test_mode),
    .gated_clk   (t_flight_clk)
  );

  slh_clock_gate u_t_done_gate (
    .clk         (clk),
    .enable      (t_done_enable),
    .test_enable (test_mode),
    .gated_clk   (t_done_clk)
  );

  always_ff @(posedge prf_leaf_clk) begin
    if (start) begin
      prf_leaf_q <= {1'b0, first_leaf};
    end else begin
      prf_leaf_q <= prf_leaf_q + 10'd1;
    end
  end

  always_ff @(posedge alloc_leaf_clk) begin
    if (start) begin
      alloc_leaf_q <= {1'b0, first_leaf};
    end else begin
      alloc_leaf_q <= alloc_leaf_q + 10'd1;
    end
  end

  always_ff @(posedge t_leaf_clk) begin
    if (start) begin
      t_leaf_q <= {1'b0, first_leaf};
    end else begin
      t_leaf_q <= t_leaf_q + 10'd1;
    end
  end

  always_ff @(posedge t_flight_clk) begin
    t_flight_leaf_q <= t_leaf_q;
  end

  always_ff @(posedge t_done_clk) begin
    if (start) begin
      t_done_leaf_q <= {1'b0, first_leaf};
    end else begin
      t_done_leaf_q <= t_done_leaf_q + 10'd1;
    end
  end

  // POOL ENTRIES
  // The step of an entry also counts on each result, so it stays on the
  // free clock.
  for (genvar e = 0; e < POOL; e++) begin : gen_entry
    localparam logic [$clog2(POOL)-1:0] ENTRY = e;

    logic       entry_clk;
    logic [9:0] leaf_q;
    logic [6:0] chain_q;
    logic [3:0] digit_q;

    slh_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_go & ~alloc_finished & (alloc_entry == ENTRY)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      leaf_q <= alloc_leaf_q;
      chain_q <= alloc_chain_q;
      digit_q <= alloc_digit;
    end

    assign entry_leaf_q[e] = leaf_q;
    assign entry_chain_q[e] = chain_q;
    assign entry_digit_q[e] = digit_q;
  end

  always_ff @(posedge clk) begin
    if (alloc_go && !alloc_finished) begin
      entry_step_q[alloc_entry] <= alloc_step;
    end
    if (step_result && !result_final) begin
      entry_step_q[result_entry] <= entry_step_q[result_entry] + 4'd1;
    end
  end

  // LEAF RESULT
  logic leaf_index_clk;

  slh_clock_gate u_leaf_index_gate (
    .clk         (clk),
    .enable      (t_result),
    .test_enable (test_mode),
    .gated_clk   (leaf_index_clk)
  );

  always_ff @(posedge leaf_index_clk) begin
    leaf_index <= {10'd0, t_flight_leaf_q};
  end

  assign busy = busy_q;

  // SIG_WOTS LOOKUP
  assign sig_buffer = sig_chain[0];
  assign sig_addr = ((alloc_digit == 4'd15) ? CHAIN_SIGN_BASE : WOTS_SIG_BASE) + {2'd0, sig_chain[6:1]};

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) chain_grant |-> chain_valid);
  assert property (@(posedge clk) disable iff (!rst_n) step_result |-> entry_valid_q[result_entry]);

endmodule
