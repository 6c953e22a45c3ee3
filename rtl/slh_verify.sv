// Verify controller for the VERIFY_FORS and VERIFY_LAYER commands.
module slh_verify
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
  output logic                     verify_ok,

  // SEEDS
  input  logic [NODE_BITS-1:0]     pk_root,

  // RING JOBS
  output logic [RING_LEVELS-1:0]   ring_valid,
  output job_t [RING_LEVELS-1:0]   ring_job,
  input  logic [RING_LEVELS-1:0]   ring_grant,

  // NODE BUFFER REQUESTS
  output node_load_t               load,
  input  node_load_result_t        load_result,

  // STATUS BEAT
  output logic                     status_push,
  output logic [63:0]              status_word,
  input  logic                     status_ready,

  // RESULTS
  input  logic                     ring_done_valid,
  input  job_tag_t                 ring_done_tag,
  input  logic [NODE_BITS-1:0]     digest,
  input  logic                     md_valid,
  input  logic [MD_BITS-1:0]       md
);

  // NODE BUFFER MAP
  // VERIFY_FORS keeps R, the secret value and the two climbing words in
  // both buffers below the FORS roots, which start at word 8.
  localparam logic [7:0] R_ADDR = 8'd0;
  localparam logic [7:0] SECRET_ADDR = 8'd1;
  localparam logic [7:0] CLIMB_NODE_ADDR = 8'd2;
  localparam logic [7:0] CLIMB_AUTH_ADDR = 8'd3;
  localparam logic [7:0] FORS_ROOT_BASE = 8'd8;

  localparam logic [3:0] USER_HMSG = 4'b1110;
  localparam logic [3:0] USER_FORS_PK = 4'b1101;
  localparam logic [3:0] USER_CLIMB = 4'b1100;
  localparam logic [3:0] USER_ROOT = 4'b1011;

  localparam logic [63:0] STATUS_VALID = 64'h5645_5249_4659_0001;
  localparam logic [63:0] STATUS_INVALID = 64'h5645_5249_4659_0000;

  // SET SIZES
  /* verilator lint_off UNUSEDSIGNAL */
  set_params_t  params;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] node_mask;

  assign params    = set_params(set);
  assign node_mask = {256{1'b1}} >> (9'd256 - {params.n, 3'd0});

  // COMMAND STATE
  typedef enum logic [4:0] {
    S_IDLE,
    S_LOAD_R,
    S_HMSG,
    S_WAIT_MD,
    S_TREE_INDEX,
    S_TREE_WAIT_INDEX,
    S_LOAD_SECRET,
    S_FORS_LEAF,
    S_LOAD_AUTH,
    S_FORS_NODE,
    S_FORS_WAIT,
    S_FORS_PK,
    S_WAIT_FORS_PK,
    S_LOAD_SIG,
    S_WOTS_START,
    S_LAYER_AUTH,
    S_LAYER_WAIT,
    S_LAYER_NODE,
    S_LAYER_NODE_WAIT,
    S_STATUS,
    S_DRAIN,
    S_END
  } state_t;

  state_t              state;
  logic                request;
  logic [3:0]          end_code;
  logic                end_position;
  logic [NODE_BITS-1:0] node_to_check;
  logic                fors_command;
  logic                ring_pending;   // a granted ring job has not returned

  // COMMAND FIELDS
  logic [7:0]  command_layer;
  logic [63:0] command_tree;
  logic [8:0]  command_leaf;
  logic        final_layer;

  assign final_layer = (command_layer == {3'd0, params.d} - 8'd1);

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

  assign index_start = (state == S_WAIT_MD);
  assign index_next  = (state == S_TREE_INDEX);

  // WOTS+ ENGINE
  logic        wots_start;
  logic        wots_busy;
  logic        wots_done;
  logic        chain_valid;
  job_t        chain_job;
  logic        compress_valid;
  job_t        compress_job;
  logic        leaf_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic        wots_prf_valid;
  job_t        wots_prf_job;
  logic [19:0] leaf_index;
  logic        sig_buffer;
  logic [7:0]  sig_addr;
  // verilator lint_on UNUSEDSIGNAL

  assign wots_start = (state == S_WOTS_START);

  slh_wots_engine u_wots (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (wots_start),
    .mode             (WOTS_VERIFY),
    .set              (set),
    .owner            (OWNER_VERIFY),
    .layer            (command_layer),
    .tree             (command_tree),
    .first_leaf       (command_leaf),
    .leaf_count       (10'd1),
    .sign_leaf        (command_leaf),
    .message          (node_to_check),
    .auth_enable      (1'b0),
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
    .prf_grant        (1'b0),
    .ring_done_valid  (ring_done_valid),
    .ring_done_tag    (ring_done_tag),
    .masked_out_valid (1'b0),
    .masked_out_tag   ('0),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .sig_chain        (7'd0),
    .sig_buffer       (sig_buffer),
    .sig_addr         (sig_addr)
  );

  // CLIMB POSITION
  logic [5:0]  fors_tree;
  logic [3:0]  level;           // height of the current node
  logic [13:0] node;            // its index within the tree
  logic [23:0] node_base;       // global index of the tree's first node at that height
  logic [6:0]  load_count;      // loads finished in this phase
  logic        leaf_seen;
  logic        wots_seen;

  // RESULT EVENTS
  logic mine_done;

  assign mine_done = ring_done_valid & (ring_done_tag.owner == OWNER_VERIFY) & ring_pending;

  // CONTROL
  logic ring_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      request       <= 1'b0;
      fors_command  <= 1'b0;
      verify_ok     <= 1'b0;
      end_code      <= ERR_NONE;
      end_position  <= 1'b0;
      ring_pending  <= 1'b0;
      leaf_seen     <= 1'b0;
      wots_seen     <= 1'b0;
    end else begin
      if (ring_take) begin
        ring_pending <= 1'b1;
      end else if (mine_done) begin
        ring_pending <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          load_count <= '0;
          if (start && (opcode == OP_VERIFY_FORS)) begin
            state        <= S_LOAD_R;
            request      <= 1'b1;
            fors_command <= 1'b1;
          end else if (start && (opcode == OP_VERIFY_LAYER)) begin
            state        <= S_LOAD_SIG;
            request      <= 1'b1;
            fors_command <= 1'b0;
          end
        end

        // VERIFY_FORS
        S_LOAD_R: begin
          if (load_result.done) begin
            if (load_result.short_segment) begin
              request      <= 1'b0;
              end_code     <= ERR_FORMAT;
              end_position <= 1'b0;
              state        <= S_END;
            end else begin
              state <= S_HMSG;
            end
          end
        end
        S_HMSG: begin
          if (ring_take) begin
            request <= 1'b0;
            state   <= S_WAIT_MD;
          end
        end
        S_WAIT_MD: begin
          fors_tree <= '0;
          if (md_valid) begin
            state <= S_TREE_INDEX;
          end
        end
        S_TREE_INDEX: begin
          state <= S_TREE_WAIT_INDEX;
        end
        S_TREE_WAIT_INDEX: begin
          level <= '0;
          if (index_ready) begin
            request <= 1'b1;
            state   <= S_LOAD_SECRET;
          end
        end
        S_LOAD_SECRET: begin
          if (load_result.done) begin
            if (load_result.short_segment) begin
              request    <= 1'b0;
              state      <= S_DRAIN;
            end else begin
              state <= S_FORS_LEAF;
            end
          end
        end
        S_FORS_LEAF: begin
          if (ring_take) begin
            state <= S_LOAD_AUTH;
          end
        end
        S_LOAD_AUTH: begin
          if (load_result.done) begin
            if (load_result.short_segment) begin
              request    <= 1'b0;
              state      <= S_DRAIN;
            end else begin
              state <= S_FORS_NODE;
            end
          end
        end
        S_FORS_NODE: begin
          if (ring_take) begin
            request <= 1'b0;
            level   <= level + 4'd1;
            state   <= S_FORS_WAIT;
          end
        end
        S_FORS_WAIT: begin
          if (!ring_pending || mine_done) begin
            request <= 1'b1;
            if (level != params.a) begin
              state <= S_LOAD_AUTH;
            end else if (fors_tree == params.k - 6'd1) begin
              state <= S_FORS_PK;
            end else begin
              fors_tree <= fors_tree + 6'd1;
              request   <= 1'b0;
              state     <= S_TREE_INDEX;
            end
          end
        end
        S_FORS_PK: begin
          if (ring_take) begin
            request <= 1'b0;
            state   <= S_WAIT_FORS_PK;
          end
        end
        S_WAIT_FORS_PK: begin
          if (mine_done) begin
            end_code     <= ERR_NONE;
            end_position <= 1'b1;
            state        <= S_END;
          end
        end

        // VERIFY_LAYER
        S_LOAD_SIG: begin
          if (load_result.done) begin
            load_count <= load_count + 7'd1;
            if (load_result.short_segment) begin
              request    <= 1'b0;
              state      <= S_DRAIN;
            end else if (load_count == params.len - 7'd1) begin
              load_count <= '0;
              request    <= 1'b0;
              leaf_seen  <= 1'b0;
              wots_seen  <= 1'b0;
              state      <= S_WOTS_START;
            end
          end
        end
        S_WOTS_START: begin
          request <= 1'b1;
          state   <= S_LAYER_AUTH;
        end
        S_LAYER_AUTH: begin
          if (load_result.done) begin
            load_count <= load_count + 7'd1;
            if (load_result.short_segment) begin
              request    <= 1'b0;
              state      <= S_DRAIN;
            end else if (load_count == {3'd0, params.hp} - 7'd1) begin
              request <= 1'b0;
              state   <= S_LAYER_WAIT;
            end
          end
        end
        S_LAYER_WAIT: begin
          level <= '0;
          if (leaf_seen && wots_seen && !wots_busy) begin
            request <= 1'b1;
            state   <= S_LAYER_NODE;
          end
        end
        S_LAYER_NODE: begin
          if (ring_take) begin
            request <= 1'b0;
            level   <= level + 4'd1;
            state   <= S_LAYER_NODE_WAIT;
          end
        end
        S_LAYER_NODE_WAIT: begin
          if (mine_done) begin
            if (level != params.hp) begin
              request <= 1'b1;
              state   <= S_LAYER_NODE;
            end else begin
              end_code     <= ERR_NONE;
              end_position <= 1'b1;
              if (final_layer) begin
                verify_ok <= ((digest & node_mask) == (pk_root & node_mask));
                request   <= 1'b1;
                state     <= S_STATUS;
              end else begin
                state <= S_END;
              end
            end
          end
        end
        S_STATUS: begin
          if (status_ready) begin
            request <= 1'b0;
            state   <= S_END;
          end
        end

        // FORMAT ERROR
        // Jobs already in flight finish before the command ends, so their
        // results cannot reach the next command.
        S_DRAIN: begin
          if (!ring_pending && !wots_busy) begin
            end_code     <= ERR_FORMAT;
            end_position <= 1'b0;
            state        <= S_END;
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

      if (leaf_valid) begin
        leaf_seen <= 1'b1;
      end
      if (wots_done) begin
        wots_seen <= 1'b1;
      end
    end
  end

  // COMMAND FIELDS AND CLIMB
  // The node to check is cleared in reset, so its gate stays open while
  // reset is held.
  logic command_enable;
  logic check_enable;
  logic node_enable;
  logic node_base_enable;
  logic command_clk;
  logic check_clk;
  logic node_clk;
  logic node_base_clk;

  assign command_enable = rst_n & (state == S_IDLE);
  assign check_enable = ~rst_n
                      | (mine_done & ((state == S_WAIT_FORS_PK)
                                      | ((state == S_LAYER_NODE_WAIT) & (level == params.hp))));
  assign node_enable = rst_n
                     & (((state == S_TREE_WAIT_INDEX) & index_ready)
                        | (((state == S_FORS_NODE) | (state == S_LAYER_NODE)) & ring_take)
                        | (state == S_LAYER_WAIT));
  assign node_base_enable = rst_n
                          & ((state == S_WAIT_MD)
                             | ((state == S_FORS_NODE) & ring_take)
                             | ((state == S_FORS_WAIT) & (!ring_pending || mine_done) & (level == params.a)
                                & (fors_tree != params.k - 6'd1)));

  slh_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  slh_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (test_mode),
    .gated_clk   (check_clk)
  );

  slh_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  slh_clock_gate u_node_base_gate (
    .clk         (clk),
    .enable      (node_base_enable),
    .test_enable (test_mode),
    .gated_clk   (node_base_clk)
  );

  always_ff @(posedge command_clk) begin
    command_layer <= layer;
    command_tree  <= tree;
    command_leaf  <= leaf;
  end

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      node_to_check <= '0;
    end else begin
      node_to_check <= digest & node_mask;
    end
  end

  always_ff @(posedge node_clk) begin
    case (state)
      S_TREE_WAIT_INDEX: node <= index;
      S_LAYER_WAIT:      node <= {5'd0, command_leaf};
      default:           node <= node >> 1;
    endcase
  end

  always_ff @(posedge node_base_clk) begin
    case (state)
      S_WAIT_MD:   node_base <= '0;
      S_FORS_WAIT: node_base <= ({18'd0, fors_tree} + 24'd1) << params.a;
      default:     node_base <= node_base >> 1;
    endcase
  end

  // OWN RING JOB
  job_t own_job;
  logic own_valid;
  logic own_level_compress;
  logic parent_root;
  logic node_odd;

  assign parent_root = fors_command ? (level + 4'd1 == params.a) : (level + 4'd1 == params.hp);
  assign node_odd    = node[0];

  always_comb begin
    own_job           = '0;
    own_job.tag.owner = OWNER_VERIFY;
    own_job.tag.write = 1'b1;
    own_valid          = 1'b0;
    own_level_compress = 1'b0;
    case (state)
      S_HMSG: begin
        own_valid          = request;
        own_level_compress = 1'b1;
        own_job.kind       = JOB_HMSG;
        own_job.addr0      = R_ADDR;
        own_job.tag.write  = 1'b0;
        own_job.tag.user   = USER_HMSG;
      end
      S_FORS_LEAF: begin
        own_valid            = request;
        own_job.kind         = JOB_F;
        own_job.adrs.tree    = idx_tree;
        own_job.adrs.kind    = ADRS_FORS_TREE;
        own_job.adrs.keypair = {7'd0, idx_leaf};
        own_job.adrs.hash    = node_base | {10'd0, node};
        own_job.left_buffer  = 1'b0;
        own_job.addr0        = SECRET_ADDR;
        own_job.tag.buffer   = node_odd;
        own_job.tag.addr     = CLIMB_NODE_ADDR;
        own_job.tag.user     = USER_CLIMB;
      end
      S_FORS_NODE: begin
        own_valid            = request & ~ring_pending;
        own_job.kind         = JOB_H;
        own_job.adrs.tree    = idx_tree;
        own_job.adrs.kind    = ADRS_FORS_TREE;
        own_job.adrs.keypair = {7'd0, idx_leaf};
        own_job.adrs.chain   = {4'd0, level} + 8'd1;
        own_job.adrs.hash    = (node_base >> 1) | {11'd0, node[13:1]};
        own_job.left_buffer  = 1'b0;
        own_job.addr0        = node_odd ? CLIMB_AUTH_ADDR : CLIMB_NODE_ADDR;
        own_job.addr1        = node_odd ? CLIMB_NODE_ADDR : CLIMB_AUTH_ADDR;
        own_job.tag.user     = USER_CLIMB;
        if (parent_root) begin
          own_job.tag.buffer = fors_tree[0];
          own_job.tag.addr   = FORS_ROOT_BASE + {3'd0, fors_tree[5:1]};
        end else begin
          own_job.tag.buffer = node[1];
          own_job.tag.addr   = CLIMB_NODE_ADDR;
        end
      end
      S_FORS_PK: begin
        own_valid            = request;
        own_level_compress   = 1'b1;
        own_job.kind         = JOB_T;
        own_job.adrs.tree    = idx_tree;
        own_job.adrs.kind    = ADRS_FORS_ROOTS;
        own_job.adrs.keypair = {7'd0, idx_leaf};
        own_job.left_buffer  = 1'b0;
        own_job.addr0        = FORS_ROOT_BASE;
        own_job.addr1        = FORS_ROOT_BASE;
        own_job.count        = {1'b0, params.k};
        own_job.tag.write    = 1'b0;
        own_job.tag.user     = USER_FORS_PK;
      end
      S_LAYER_NODE: begin
        own_valid            = request;
        own_job.kind         = JOB_H;
        own_job.adrs.layer   = command_layer;
        own_job.adrs.tree    = command_tree;
        own_job.adrs.kind    = ADRS_TREE;
        own_job.adrs.chain   = {4'd0, level} + 8'd1;
        own_job.adrs.hash    = {11'd0, node[13:1]};
        own_job.left_buffer  = 1'b0;
        own_job.addr0        = node_odd ? AUTH_BASE + {4'd0, level} : TREE_STACK_BASE + {4'd0, level};
        own_job.addr1        = node_odd ? TREE_STACK_BASE + {4'd0, level} : AUTH_BASE + {4'd0, level};
        own_job.tag.buffer   = node[1];
        own_job.tag.addr     = TREE_STACK_BASE + {4'd0, level} + 8'd1;
        own_job.tag.user     = parent_root ? USER_ROOT : USER_CLIMB;
        own_job.tag.write    = ~parent_root;
      end
      default: begin
      end
    endcase
  end

  assign ring_take = own_valid & (own_level_compress ? ring_grant[LEVEL_COMPRESS]
                                                     : (own_job.kind == JOB_F) ? ring_grant[LEVEL_CHAIN]
                                                                               : ring_grant[LEVEL_NODE]);

  always_comb begin
    ring_valid = '0;
    ring_job   = '{default: '0};
    if (fors_command || state == S_LAYER_NODE) begin
      if (own_level_compress) begin
        ring_valid[LEVEL_COMPRESS] = own_valid;
        ring_job[LEVEL_COMPRESS]   = own_job;
      end else if (own_job.kind == JOB_F) begin
        ring_valid[LEVEL_CHAIN] = own_valid;
        ring_job[LEVEL_CHAIN]   = own_job;
      end else begin
        ring_valid[LEVEL_NODE] = own_valid;
        ring_job[LEVEL_NODE]   = own_job;
      end
    end else begin
      ring_valid[LEVEL_COMPRESS] = compress_valid;
      ring_job[LEVEL_COMPRESS]   = compress_job;
      ring_valid[LEVEL_CHAIN]    = chain_valid;
      ring_job[LEVEL_CHAIN]      = chain_job;
    end
  end

  // NODE LOADS
  // SIG_WOTS chain c goes where the engine starts chain c of the leaf, in
  // the bank of the leaf's parity. AUTH of height z goes opposite the
  // climbing node.
  logic [3:0] auth_height;
  logic       auth_odd;

  assign auth_height = load_count[3:0];
  assign auth_odd    = command_leaf[auth_height];

  always_comb begin
    load       = '0;
    load.valid = request;
    case (state)
      S_LOAD_R: begin
        load.buffer = 1'b0;
        load.addr   = R_ADDR;
        load.last   = 1'b1;
      end
      S_LOAD_SECRET: begin
        load.buffer = 1'b0;
        load.addr   = SECRET_ADDR;
      end
      S_LOAD_AUTH: begin
        load.buffer = ~node[0];
        load.addr   = CLIMB_AUTH_ADDR;
        load.last   = (fors_tree == params.k - 6'd1) && (level == params.a - 4'd1);
      end
      S_LOAD_SIG: begin
        load.buffer = load_count[0];
        load.addr   = (command_leaf[0] ? CHAIN_BANK1_BASE : CHAIN_BANK0_BASE) + {2'd0, load_count[6:1]};
      end
      S_LAYER_AUTH: begin
        load.buffer = ~auth_odd;
        load.addr   = AUTH_BASE + {4'd0, auth_height};
        load.last   = (auth_height == params.hp - 4'd1);
      end
      default: begin
        load.valid = 1'b0;
      end
    endcase
  end

  // STATUS
  assign status_push = (state == S_STATUS) & request & status_ready;
  assign status_word = verify_ok ? STATUS_VALID : STATUS_INVALID;

  assign busy           = (state != S_IDLE);
  assign done           = (state == S_END);
  assign error_code     = end_code;
  assign position_valid = (state == S_END) & end_position;
  assign next_layer     = fors_command ? 8'd0 : command_layer + 8'd1;
  assign next_tree      = fors_command ? idx_tree : command_tree >> params.hp;
  assign next_leaf      = fors_command ? idx_leaf : command_tree[8:0] & ((9'd1 << params.hp) - 9'd1);

endmodule
