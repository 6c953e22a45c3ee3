// Sign controller for the SIGN_FORS and SIGN_LAYER commands.
module slh_sign
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // COMMAND
  input  logic                     start,
  input  logic [3:0]               opcode,
  input  logic [2:0]               set,
  input  logic [7:0]               layer,
  input  logic [63:0]              tree,
  input  logic [8:0]               leaf,
  output logic                     busy,
  output logic                     done,          // one cycle at the end of the command
  output logic [3:0]               error_code,    // with done
  output logic                     position_valid,
  output logic [7:0]               next_layer,
  output logic [63:0]              next_tree,
  output logic [8:0]               next_leaf,

  // RING JOBS
  output logic [RING_LEVELS-1:0]   ring_valid,
  output job_t [RING_LEVELS-1:0]   ring_job,
  input  logic [RING_LEVELS-1:0]   ring_grant,

  // MASKED JOBS
  output logic                     masked_valid,
  output job_t                     masked_job,
  input  logic                     masked_grant,

  // NODE BUFFER REQUESTS
  output node_load_t               load,
  input  node_load_result_t        load_result,
  output node_push_t               push,
  input  logic                     push_grant,

  // RESULTS
  input  logic                     ring_done_valid,
  input  job_tag_t                 ring_done_tag,
  input  logic [NODE_BITS-1:0]     digest,
  input  logic                     md_valid,
  input  logic [MD_BITS-1:0]       md,
  input  logic                     masked_out_valid,
  input  job_tag_t                 masked_out_tag
);

  // NODE BUFFER MAP
  // FORS commands own the whole buffer. R and opt_rand sit below the
  // treehash area, and the FORS roots start at word 8 of both buffers.
  localparam logic [7:0] R_ADDR = 8'd0;
  localparam logic [7:0] OPT_RAND_ADDR = 8'd0;
  localparam logic [7:0] FORS_ROOT_BASE = 8'd8;

  localparam logic [3:0] USER_R = 4'b1100;
  localparam logic [3:0] USER_HMSG = 4'b1110;
  localparam logic [3:0] USER_FORS_PK = 4'b1101;

  // SET SIZES
  /* verilator lint_off UNUSEDSIGNAL */
  set_params_t  params;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] node_mask;

  assign params    = set_params(set);
  assign node_mask = {256{1'b1}} >> (9'd256 - {params.n, 3'd0});

  // COMMAND STATE
  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD_OPT_RAND,
    S_PRF_MSG,
    S_WAIT_R,
    S_PUSH_R,
    S_HMSG,
    S_WAIT_MD,
    S_TREES_START,
    S_TREES,
    S_FORS_PK,
    S_WAIT_FORS_PK,
    S_FORS_END,
    S_LAYER_START,
    S_LAYER_RUN,
    S_LAYER_PUSH,
    S_END
  } state_t;

  state_t         state;
  logic           request;       // registered request of the current state
  logic [3:0]     end_code;
  logic           end_position;
  logic [NODE_BITS-1:0] node_to_sign;
  logic           fors_command;

  // COMMAND FIELDS
  logic [7:0]  command_layer;
  logic [63:0] command_tree;
  logic [8:0]  command_leaf;

  // FORS DIGEST
  logic [63:0] idx_tree;
  logic [8:0]  idx_leaf;
  logic        index_start;
  logic        index_next;
  logic        index_ready;
  logic [13:0] index;

  slh_fors_index u_index (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .set         (set),
    .md_valid    (md_valid & (state == S_WAIT_MD)),
    .md          (md),
    .tree_index  (idx_tree),
    .leaf_index  (idx_leaf),
    .index_start (index_start),
    .index_next  (index_next),
    .index_ready (index_ready),
    .index       (index)
  );

  // FORS TREES
  logic       trees_start;
  logic       roots_ready;
  logic       pushes_done;
  logic       fors_ring_valid;
  job_t       fors_ring_job;
  logic       fors_ring_grant;
  logic       fors_prf_valid;
  job_t       fors_prf_job;
  node_push_t fors_push;

  assign trees_start = (state == S_TREES_START);
  assign index_start = trees_start;

  slh_fors_treehash #(
    .OWNER (OWNER_SIGN)
  ) u_treehash (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (trees_start),
    .set              (set),
    .tree             (idx_tree),
    .keypair          (idx_leaf),
    .roots_ready      (roots_ready),
    .pushes_done      (pushes_done),
    .index_next       (index_next),
    .index_ready      (index_ready),
    .index            (index),
    .ring_valid       (fors_ring_valid),
    .ring_job         (fors_ring_job),
    .ring_grant       (fors_ring_grant),
    .ring_done_valid  (ring_done_valid),
    .ring_done_tag    (ring_done_tag),
    .prf_valid        (fors_prf_valid),
    .prf_job          (fors_prf_job),
    .prf_grant        (masked_grant & fors_command & (state != S_PRF_MSG)),
    .masked_out_valid (masked_out_valid),
    .masked_out_tag   (masked_out_tag),
    .push             (fors_push),
    .push_grant       (push_grant & (state != S_PUSH_R))
  );

  // LAYER ENGINES
  logic        layer_start;
  logic        wots_busy;
  logic        wots_done;
  logic        chain_valid;
  job_t        chain_job;
  logic        compress_valid;
  job_t        compress_job;
  logic        wots_prf_valid;
  job_t        wots_prf_job;
  logic        leaf_valid;
  logic [19:0] leaf_index;
  logic [6:0]  sig_chain;
  logic        sig_buffer;
  logic [7:0]  sig_addr;
  logic        tree_busy;
  logic        node_valid;
  job_t        node_job;
  logic        root_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        root_buffer;
  logic [7:0]  root_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  layer_leaves;

  assign layer_start  = (state == S_LAYER_START);
  assign layer_leaves = 10'd1 << params.hp;

  slh_wots_engine u_wots (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (layer_start),
    .mode             (WOTS_SIGN),
    .set              (set),
    .owner            (OWNER_SIGN),
    .layer            (command_layer),
    .tree             (command_tree),
    .first_leaf       (9'd0),
    .leaf_count       (layer_leaves),
    .sign_leaf        (command_leaf),
    .message          (node_to_sign),
    .auth_enable      (1'b1),
    .auth_leaf        ({11'd0, command_leaf}),
    .busy             (wots_busy),
    .done             (wots_done),
    .chain_valid      (chain_valid),
    .chain_job        (chain_job),
    .chain_grant      (ring_grant[LEVEL_CHAIN] & ~fors_command),
    .compress_valid   (compress_valid),
    .compress_job     (compress_job),
    .compress_grant   (ring_grant[LEVEL_COMPRESS] & ~fors_command),
    .prf_valid        (wots_prf_valid),
    .prf_job          (wots_prf_job),
    .prf_grant        (masked_grant & ~fors_command),
    .ring_done_valid  (ring_done_valid),
    .ring_done_tag    (ring_done_tag),
    .masked_out_valid (masked_out_valid),
    .masked_out_tag   (masked_out_tag),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .sig_chain        (sig_chain),
    .sig_buffer       (sig_buffer),
    .sig_addr         (sig_addr)
  );

  slh_tree_engine u_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (layer_start),
    .owner           (OWNER_SIGN),
    .height          (params.hp),
    .layer           (command_layer),
    .tree            (command_tree),
    .adrs_kind       (ADRS_TREE),
    .keypair         (16'd0),
    .auth_enable     (1'b1),
    .auth_leaf       ({11'd0, command_leaf}),
    .busy            (tree_busy),
    .leaf_valid      (leaf_valid),
    .leaf_index      (leaf_index),
    .node_valid      (node_valid),
    .node_job        (node_job),
    .node_grant      (ring_grant[LEVEL_NODE] & ~fors_command),
    .ring_done_valid (ring_done_valid),
    .ring_done_tag   (ring_done_tag),
    .root_valid      (root_valid),
    .root_buffer     (root_buffer),
    .root_addr       (root_addr)
  );

  // LAYER PUSHES
  // SIG_WOTS chain by chain from the engine's staging words, then the auth
  // node of every height from the auth area. The engine looks up SIG_WOTS
  // through the digits of the node to sign, so the root replaces that node
  // only after the last push. The root is the last ring result of the
  // layer, so the digest register still holds it then.
  logic       root_seen;
  logic       wots_seen;
  logic [6:0] push_chain;
  logic [3:0] push_height;
  logic       push_auth;
  logic [7:0] auth_addr;

  assign sig_chain = push_chain;
  assign auth_addr = tree_node_addr(push_height, {11'd0, command_leaf >> push_height} ^ 20'd1,
                                    1'b1, {11'd0, command_leaf});

  // CONTROL
  logic fors_grant;
  logic is_mine_ring;

  assign fors_grant   = (state == S_HMSG || state == S_FORS_PK) ? ring_grant[LEVEL_COMPRESS] : 1'b0;
  assign is_mine_ring = ring_done_valid & (ring_done_tag.owner == OWNER_SIGN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      request      <= 1'b0;
      fors_command <= 1'b0;
      end_code     <= ERR_NONE;
      end_position <= 1'b0;
      root_seen    <= 1'b0;
      wots_seen    <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start && (opcode == OP_SIGN_FORS)) begin
            state        <= S_LOAD_OPT_RAND;
            request      <= 1'b1;
            fors_command <= 1'b1;
          end else if (start && (opcode == OP_SIGN_LAYER)) begin
            state        <= S_LAYER_START;
            fors_command <= 1'b0;
            root_seen    <= 1'b0;
            wots_seen    <= 1'b0;
          end
        end

        // SIGN_FORS
        S_LOAD_OPT_RAND: begin
          if (load_result.done) begin
            request <= 1'b0;
            if (load_result.short_segment) begin
              end_code     <= ERR_FORMAT;
              end_position <= 1'b0;
              state        <= S_END;
            end else begin
              request <= 1'b1;
              state   <= S_PRF_MSG;
            end
          end
        end
        S_PRF_MSG: begin
          if (masked_grant) begin
            request <= 1'b0;
            state   <= S_WAIT_R;
          end
        end
        S_WAIT_R: begin
          if (masked_out_valid && (masked_out_tag.owner == OWNER_SIGN) && (masked_out_tag.user == USER_R)) begin
            request <= 1'b1;
            state   <= S_PUSH_R;
          end
        end
        S_PUSH_R: begin
          if (push_grant) begin
            state <= S_HMSG;
          end
        end
        S_HMSG: begin
          if (fors_grant) begin
            request <= 1'b0;
            state   <= S_WAIT_MD;
          end
        end
        S_WAIT_MD: begin
          if (md_valid) begin
            state <= S_TREES_START;
          end
        end
        S_TREES_START: begin
          state <= S_TREES;
        end
        S_TREES: begin
          if (roots_ready) begin
            request <= 1'b1;
            state   <= S_FORS_PK;
          end
        end
        S_FORS_PK: begin
          if (fors_grant) begin
            request <= 1'b0;
            state   <= S_WAIT_FORS_PK;
          end
        end
        S_WAIT_FORS_PK: begin
          if (is_mine_ring && (ring_done_tag.user == USER_FORS_PK)) begin
            state <= S_FORS_END;
          end
        end
        S_FORS_END: begin
          if (pushes_done) begin
            end_code     <= ERR_NONE;
            end_position <= 1'b1;
            state        <= S_END;
          end
        end

        // SIGN_LAYER
        S_LAYER_START: begin
          state <= S_LAYER_RUN;
        end
        S_LAYER_RUN: begin
          if (root_valid) begin
            root_seen <= 1'b1;
          end
          if (wots_done) begin
            wots_seen <= 1'b1;
          end
          if (root_seen && wots_seen && !wots_busy && !tree_busy) begin
            state       <= S_LAYER_PUSH;
            push_chain  <= '0;
            push_height <= '0;
            push_auth   <= 1'b0;
          end
        end
        S_LAYER_PUSH: begin
          if (push_grant) begin
            if (!push_auth) begin
              if (push_chain == params.len - 7'd1) begin
                push_auth <= 1'b1;
              end else begin
                push_chain <= push_chain + 7'd1;
              end
            end else if (push_height == params.hp - 4'd1) begin
              end_code     <= ERR_NONE;
              end_position <= 1'b1;
              state        <= S_END;
            end else begin
              push_height <= push_height + 4'd1;
            end
          end
        end

        S_END: begin
          state   <= S_IDLE;
          request <= 1'b0;
        end
        default: begin
          state   <= S_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // COMMAND FIELDS AND NODE TO SIGN
  // The node to sign is cleared in reset, so its gate stays open while
  // reset is held.
  logic command_enable;
  logic node_enable;
  logic command_clk;
  logic node_clk;

  assign command_enable = rst_n & (state == S_IDLE);
  assign node_enable = ~rst_n
                     | ((state == S_WAIT_FORS_PK) & is_mine_ring & (ring_done_tag.user == USER_FORS_PK))
                     | ((state == S_LAYER_PUSH) & push_grant & push_auth & (push_height == params.hp - 4'd1));

  slh_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  slh_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge command_clk) begin
    command_layer <= layer;
    command_tree  <= tree;
    command_leaf  <= leaf;
  end

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      node_to_sign <= '0;
    end else begin
      node_to_sign <= digest & node_mask;
    end
  end

  // RING REQUESTS
  job_t own_job;

  always_comb begin
    own_job              = '0;
    own_job.tag.owner    = OWNER_SIGN;
    own_job.adrs.tree    = idx_tree;
    own_job.adrs.keypair = {7'd0, idx_leaf};
    own_job.left_buffer  = 1'b0;
    if (state == S_FORS_PK) begin
      own_job.kind      = JOB_T;
      own_job.adrs.kind = ADRS_FORS_ROOTS;
      own_job.addr0     = FORS_ROOT_BASE;
      own_job.addr1     = FORS_ROOT_BASE;
      own_job.count     = {1'b0, params.k};
      own_job.tag.user  = USER_FORS_PK;
    end else begin
      own_job.kind      = JOB_HMSG;
      own_job.addr0     = R_ADDR;
      own_job.tag.user  = USER_HMSG;
    end
  end

  always_comb begin
    ring_valid = '0;
    ring_job   = '{default: '0};
    if (fors_command) begin
      ring_valid[LEVEL_COMPRESS] = request & (state == S_HMSG || state == S_FORS_PK);
      ring_job[LEVEL_COMPRESS]   = own_job;
      ring_valid[LEVEL_NODE]     = fors_ring_valid & (fors_ring_job.kind == JOB_H);
      ring_job[LEVEL_NODE]       = fors_ring_job;
      ring_valid[LEVEL_CHAIN]    = fors_ring_valid & (fors_ring_job.kind == JOB_F);
      ring_job[LEVEL_CHAIN]      = fors_ring_job;
    end else begin
      ring_valid[LEVEL_COMPRESS] = compress_valid;
      ring_job[LEVEL_COMPRESS]   = compress_job;
      ring_valid[LEVEL_NODE]     = node_valid;
      ring_job[LEVEL_NODE]       = node_job;
      ring_valid[LEVEL_CHAIN]    = chain_valid;
      ring_job[LEVEL_CHAIN]      = chain_job;
    end
  end

  assign fors_ring_grant = fors_command & (ring_grant[LEVEL_NODE] | ring_grant[LEVEL_CHAIN]);

  // MASKED REQUESTS
  always_comb begin
    if (!fors_command) begin
      masked_valid = wots_prf_valid;
      masked_job   = wots_prf_job;
    end else if (state == S_PRF_MSG) begin
      masked_valid               = request;
      masked_job                 = '0;
      masked_job.kind            = JOB_PRF_MSG;
      masked_job.left_buffer     = 1'b1;
      masked_job.addr1           = OPT_RAND_ADDR;
      masked_job.tag.owner       = OWNER_SIGN;
      masked_job.tag.write       = 1'b1;
      masked_job.tag.buffer      = 1'b0;
      masked_job.tag.addr        = R_ADDR;
      masked_job.tag.user        = USER_R;
    end else begin
      masked_valid = fors_prf_valid;
      masked_job   = fors_prf_job;
    end
  end

  // NODE LOADS AND PUSHES
  always_comb begin
    load        = '0;
    load.valid  = request & (state == S_LOAD_OPT_RAND);
    load.buffer = 1'b1;
    load.addr   = OPT_RAND_ADDR;
    load.last   = 1'b1;
  end

  always_comb begin
    push = '0;
    case (state)
      S_PUSH_R: begin
        push.valid  = request;
        push.buffer = 1'b0;
        push.addr   = R_ADDR;
      end
      S_LAYER_PUSH: begin
        push.valid  = 1'b1;
        push.buffer = push_auth ? ~command_leaf[push_height] : sig_buffer;
        push.addr   = push_auth ? auth_addr : sig_addr;
        push.last   = push_auth & (push_height == params.hp - 4'd1);
      end
      default: begin
        push = fors_push;
      end
    endcase
  end

  // STATUS
  assign busy           = (state != S_IDLE);
  assign done           = (state == S_END);
  assign error_code     = end_code;
  assign position_valid = (state == S_END) & end_position;

  always_comb begin
    if (fors_command) begin
      next_layer = 8'd0;
      next_tree  = idx_tree;
      next_leaf  = idx_leaf;
    end else begin
      next_layer = command_layer + 8'd1;
      next_tree  = command_tree >> params.hp;
      next_leaf  = command_tree[8:0] & ((9'd1 << params.hp) - 9'd1);
    end
  end

endmodule
