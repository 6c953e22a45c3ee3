// Top level of the SLH-DSA engine hard macro.
module qujing_slh
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ctrl_phase,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // ENTROPY
  input  logic [63:0] ent_data,
  input  logic        ent_valid,
  output logic        ent_ready,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        irq,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic clk_ctrl;
  logic rst_n;
  logic rst_ctrl_int_n;
  logic core_in_reset;
  logic test_mode;

  slh_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_ctrl_phase (clk_ctrl_phase),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_ctrl       (clk_ctrl),
    .rst_core_int_n (rst_n),
    .rst_ctrl_int_n (rst_ctrl_int_n),
    .core_in_reset  (core_in_reset),
    .test_mode      (test_mode)
  );

  // REGISTER FILE
  logic        cmd_valid;
  logic [3:0]  cmd_opcode;
  logic [2:0]  cmd_set;
  logic [7:0]  cmd_layer;
  logic [63:0] cmd_tree;
  logic [8:0]  cmd_leaf;
  logic [3:0]  cmd_index_write;
  logic        core_busy;
  logic        core_done;
  logic        core_error;
  logic [3:0]  core_error_code;
  logic        core_seeded;
  logic        core_verify_ok;
  logic        core_key_loaded;
  logic [7:0]  core_layer;
  logic [63:0] core_tree;
  logic [8:0]  core_leaf;
  logic [31:0] core_cycles;

  slh_regs u_regs (
    .clk             (clk_ctrl),
    .rst_n           (rst_ctrl_int_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .cmd_valid       (cmd_valid),
    .cmd_opcode      (cmd_opcode),
    .cmd_set         (cmd_set),
    .cmd_layer       (cmd_layer),
    .cmd_tree        (cmd_tree),
    .cmd_leaf        (cmd_leaf),
    .cmd_index_write (cmd_index_write),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_error      (core_error),
    .core_error_code (core_error_code),
    .core_seeded     (core_seeded),
    .core_verify_ok  (core_verify_ok),
    .core_key_loaded (core_key_loaded),
    .core_in_reset   (core_in_reset),
    .core_layer      (core_layer),
    .core_tree       (core_tree),
    .core_leaf       (core_leaf),
    .core_cycles     (core_cycles)
  );

  // COMMAND DISPATCH
  logic [3:0]  opcode;
  logic [2:0]  set;
  logic [7:0]  layer;
  logic [63:0] tree;
  logic [8:0]  leaf;
  logic [1:0]  active;
  logic        seeds_start;
  logic        seeds_public;
  logic        keygen_start;
  logic        sign_start;
  logic        verify_start;
  logic        seeds_done;
  logic        seeds_short;
  logic        keygen_done;
  logic        sign_done;
  logic [3:0]  sign_error_code;
  logic        sign_position_valid;
  logic [7:0]  sign_next_layer;
  logic [63:0] sign_next_tree;
  logic [8:0]  sign_next_leaf;
  logic        verify_done;
  logic [3:0]  verify_error_code;
  logic        verify_position_valid;
  logic [7:0]  verify_next_layer;
  logic [63:0] verify_next_tree;
  logic [8:0]  verify_next_leaf;

  slh_command u_command (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .cmd_valid             (cmd_valid),
    .cmd_opcode            (cmd_opcode),
    .cmd_set               (cmd_set),
    .cmd_layer             (cmd_layer),
    .cmd_tree              (cmd_tree),
    .cmd_leaf              (cmd_leaf),
    .cmd_index_write       (cmd_index_write),
    .core_busy             (core_busy),
    .core_done             (core_done),
    .core_error            (core_error),
    .core_error_code       (core_error_code),
    .core_layer            (core_layer),
    .core_tree             (core_tree),
    .core_leaf             (core_leaf),
    .core_cycles           (core_cycles),
    .opcode                (opcode),
    .set                   (set),
    .layer                 (layer),
    .tree                  (tree),
    .leaf                  (leaf),
    .active                (active),
    .seeds_start           (seeds_start),
    .seeds_public          (seeds_public),
    .keygen_start          (keygen_start),
    .sign_start            (sign_start),
    .verify_start          (verify_start),
    .seeds_done            (seeds_done),
    .seeds_short           (seeds_short),
    .keygen_done           (keygen_done),
    .sign_done             (sign_done),
    .sign_error_code       (sign_error_code),
    .sign_position_valid   (sign_position_valid),
    .sign_next_layer       (sign_next_layer),
    .sign_next_tree        (sign_next_tree),
    .sign_next_leaf        (sign_next_leaf),
    .verify_done           (verify_done),
    .verify_error_code     (verify_error_code),
    .verify_position_valid (verify_position_valid),
    .verify_next_layer     (verify_next_layer),
    .verify_next_tree      (verify_next_tree),
    .verify_next_leaf      (verify_next_leaf)
  );

  // STREAMS AND ENTROPY
  logic        word_valid;
  logic [63:0] word;
  logic [7:0]  word_keep;
  logic        word_last;
  logic        word_take;
  logic        addr_word_take;
  logic        load_word_take;
  logic        seeds_word_take;

  assign word_take = addr_word_take | load_word_take | seeds_word_take;

  slh_stream_in u_stream_in (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .word_valid    (word_valid),
    .word          (word),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_take     (word_take)
  );

  logic [1:0][255:0] nb_rdata;
  logic [255:0]      digest;
  logic [255:0]      masked_result;
  logic              item_push;
  logic [15:0]       item_push_slice;
  logic [15:0]       item_source_slice;
  logic [2:0]        item_beats;
  logic              item_last;
  logic              item_ready;
  logic              status_push;
  logic [63:0]       status_word;

  slh_stream_out u_stream_out (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .item_push         (item_push),
    .item_push_slice   (item_push_slice),
    .item_source_slice (item_source_slice),
    .item_beats    (item_beats),
    .item_last     (item_last),
    .item_ready    (item_ready),
    .status_push   (status_push),
    .status_word   (status_word),
    .nb0_rdata     (nb_rdata[0]),
    .nb1_rdata     (nb_rdata[1]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  logic        perm_done;
  logic        seed_valid;
  logic        seed_ready;
  logic [63:0] seed_data;

  slh_entropy u_entropy (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .ent_data   (ent_data),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .perm_done  (perm_done),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data)
  );

  // SEED STORE
  logic [255:0] sk_seed_share0;
  logic [255:0] sk_seed_share1;
  logic [255:0] sk_prf_share0;
  logic [255:0] sk_prf_share1;
  logic [255:0] pk_seed;
  logic [255:0] pk_root;
  logic         root_load;
  logic         root_buffer;

  slh_seed_store u_seeds (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .set            (set),
    .load_start     (seeds_start),
    .load_public    (seeds_public),
    .load_done      (seeds_done),
    .load_short     (seeds_short),
    .word_valid     (word_valid),
    .word           (word),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_take      (seeds_word_take),
    .root_load      (root_load),
    .root_data      (nb_rdata[root_buffer]),
    .sk_seed_share0 (sk_seed_share0),
    .sk_seed_share1 (sk_seed_share1),
    .sk_prf_share0  (sk_prf_share0),
    .sk_prf_share1  (sk_prf_share1),
    .pk_seed        (pk_seed),
    .pk_root        (pk_root),
    .key_loaded     (core_key_loaded)
  );

  // RING AND MASKED CORE
  logic                 issue_next;
  logic                 start_valid;
  logic [RATE_BITS-1:0] start_block;
  logic                 start_more;
  logic                 start_md;
  logic [TAG_W-1:0]     start_tag;
  logic                 absorb_valid;
  logic [RATE_BITS-1:0] absorb_block;
  logic                 absorb_last;
  logic                 absorb_take;
  logic                 done_valid;
  logic [TAG_W-1:0]     done_tag;
  logic                 md_valid;
  logic [MD_BITS-1:0]   md;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 ring_busy;
  logic                 ring_hold;
  /* verilator lint_on UNUSEDSIGNAL */

  slh_ring u_ring (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .issue_next   (issue_next),
    .start_valid  (start_valid),
    .start_block  (start_block),
    .start_more   (start_more),
    .start_md     (start_md),
    .start_tag    (start_tag),
    .absorb_valid (absorb_valid),
    .absorb_block (absorb_block),
    .absorb_last  (absorb_last),
    .absorb_take  (absorb_take),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .digest       (digest),
    .md_valid     (md_valid),
    .md           (md),
    .busy         (ring_busy),
    .hold         (ring_hold)
  );

  logic                 in_valid;
  logic                 in_ready;
  logic [RATE_BITS-1:0] in_share0;
  logic [RATE_BITS-1:0] in_share1;
  logic                 in_first;
  logic                 in_last;
  logic [TAG_W-1:0]     in_tag;
  logic                 out_valid;
  logic [TAG_W-1:0]     out_tag;

  slh_masked_keccak u_masked (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_share0  (in_share0),
    .in_share1  (in_share1),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_data   (masked_result),
    .out_tag    (out_tag),
    .perm_done  (perm_done),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .seeded     (core_seeded)
  );

  // CONTROLLERS
  logic [RING_LEVELS-1:0] keygen_ring_valid;
  job_t [RING_LEVELS-1:0] keygen_ring_job;
  logic                   keygen_masked_valid;
  job_t                   keygen_masked_job;
  node_push_t             keygen_push;
  logic [RING_LEVELS-1:0] sign_ring_valid;
  job_t [RING_LEVELS-1:0] sign_ring_job;
  logic                   sign_masked_valid;
  job_t                   sign_masked_job;
  node_load_t             sign_load;
  node_push_t             sign_push;
  logic [RING_LEVELS-1:0] verify_ring_valid;
  job_t [RING_LEVELS-1:0] verify_ring_job;
  node_load_t             verify_load;

  logic [RING_LEVELS-1:0] ring_valid;
  job_t [RING_LEVELS-1:0] ring_job;
  logic [RING_LEVELS-1:0] ring_grant;
  logic                   masked_valid;
  job_t                   masked_job;
  logic                   masked_grant;
  node_load_t             load;
  node_load_result_t      load_result;
  node_push_t             push;
  logic                   push_grant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   keygen_busy;
  logic                   sign_busy;
  logic                   verify_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  slh_keygen u_keygen (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (keygen_start),
    .set              (set),
    .layer            (layer),
    .tree             (tree),
    .busy             (keygen_busy),
    .done             (keygen_done),
    .root_load        (root_load),
    .root_buffer      (root_buffer),
    .ring_valid       (keygen_ring_valid),
    .ring_job         (keygen_ring_job),
    .ring_grant       (ring_grant & {RING_LEVELS{active == OWNER_KEYGEN}}),
    .masked_valid     (keygen_masked_valid),
    .masked_job       (keygen_masked_job),
    .masked_grant     (masked_grant && (active == OWNER_KEYGEN)),
    .push             (keygen_push),
    .push_grant       (push_grant && (active == OWNER_KEYGEN)),
    .ring_done_valid  (done_valid),
    .ring_done_tag    (job_tag_t'(done_tag)),
    .masked_out_valid (out_valid),
    .masked_out_tag   (job_tag_t'(out_tag))
  );

  slh_sign u_sign (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .start              (sign_start),
    .opcode             (opcode),
    .set                (set),
    .layer              (layer),
    .tree               (tree),
    .leaf               (leaf),
    .busy               (sign_busy),
    .done               (sign_done),
    .error_code         (sign_error_code),
    .position_valid     (sign_position_valid),
    .next_layer         (sign_next_layer),
    .next_tree          (sign_next_tree),
    .next_leaf          (sign_next_leaf),
    .ring_valid         (sign_ring_valid),
    .ring_job           (sign_ring_job),
    .ring_grant         (ring_grant & {RING_LEVELS{active == OWNER_SIGN}}),
    .masked_valid       (sign_masked_valid),
    .masked_job         (sign_masked_job),
    .masked_grant       (masked_grant && (active == OWNER_SIGN)),
    .load               (sign_load),
    .load_result        (active == OWNER_SIGN ? load_result : '0),
    .push               (sign_push),
    .push_grant         (push_grant && (active == OWNER_SIGN)),
    .ring_done_valid    (done_valid),
    .ring_done_tag      (job_tag_t'(done_tag)),
    .digest             (digest),
    .md_valid           (md_valid),
    .md                 (md),
    .masked_out_valid   (out_valid),
    .masked_out_tag     (job_tag_t'(out_tag))
  );

  slh_verify u_verify (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .start              (verify_start),
    .opcode             (opcode),
    .set                (set),
    .layer              (layer),
    .tree               (tree),
    .leaf               (leaf),
    .busy               (verify_busy),
    .done               (verify_done),
    .error_code         (verify_error_code),
    .position_valid     (verify_position_valid),
    .next_layer         (verify_next_layer),
    .next_tree          (verify_next_tree),
    .next_leaf          (verify_next_leaf),
    .verify_ok          (core_verify_ok),
    .pk_root            (pk_root),
    .ring_valid         (verify_ring_valid),
    .ring_job           (verify_ring_job),
    .ring_grant         (ring_grant & {RING_LEVELS{active == OWNER_VERIFY}}),
    .load               (verify_load),
    .load_result        (active == OWNER_VERIFY ? load_result : '0),
    .status_push        (status_push),
    .status_word        (status_word),
    .status_ready       (item_ready),
    .ring_done_valid    (done_valid),
    .ring_done_tag      (job_tag_t'(done_tag)),
    .digest             (digest),
    .md_valid           (md_valid),
    .md                 (md)
  );

  // Only the controller of the running command drives the arbiter.
  always_comb begin
    ring_valid = '0;
    ring_job = '0;
    masked_valid = 1'b0;
    masked_job = '0;
    load = '0;
    push = '0;
    case (active)
      OWNER_KEYGEN: begin
        ring_valid = keygen_ring_valid;
        ring_job = keygen_ring_job;
        masked_valid = keygen_masked_valid;
        masked_job = keygen_masked_job;
        push = keygen_push;
      end
      OWNER_SIGN: begin
        ring_valid = sign_ring_valid;
        ring_job = sign_ring_job;
        masked_valid = sign_masked_valid;
        masked_job = sign_masked_job;
        load = sign_load;
        push = sign_push;
      end
      OWNER_VERIFY: begin
        ring_valid = verify_ring_valid;
        ring_job = verify_ring_job;
        load = verify_load;
      end
      default: ;
    endcase
  end

  // ARBITER AND BLOCK ASSEMBLY
  logic         single_issue;
  logic         multi_issue;
  logic         multi_start;
  job_t         issue_ring_job;
  logic         prf_issue;
  logic         prf_msg_issue;
  job_t         issue_masked_job;
  logic         multi_busy;
  logic         multi_start_request;
  logic         masked_free;
  logic         block_read_valid;
  logic         block_read_buffer;
  logic [7:0]   block_read_addr;
  logic         block_read_grant;
  logic [1:0]   nb_enable;
  logic [1:0]   nb_write;
  logic [1:0][7:0] nb_addr;
  logic [1:0][255:0] nb_wdata;

  slh_arbiter u_arbiter (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .set                 (set),
    .ring_valid          (ring_valid),
    .ring_job            (ring_job),
    .ring_grant          (ring_grant),
    .masked_valid        (masked_valid),
    .masked_job          (masked_job),
    .masked_grant        (masked_grant),
    .load                (load),
    .load_result         (load_result),
    .push                (push),
    .push_grant          (push_grant),
    .issue_next          (issue_next),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .digest              (digest),
    .out_valid           (out_valid),
    .out_tag             (out_tag),
    .out_data            (masked_result),
    .single_issue        (single_issue),
    .multi_issue         (multi_issue),
    .multi_start         (multi_start),
    .issue_ring_job      (issue_ring_job),
    .prf_issue           (prf_issue),
    .prf_msg_issue       (prf_msg_issue),
    .issue_masked_job    (issue_masked_job),
    .multi_busy          (multi_busy),
    .multi_start_request (multi_start_request),
    .masked_free         (masked_free),
    .block_read_valid    (block_read_valid),
    .block_read_buffer   (block_read_buffer),
    .block_read_addr     (block_read_addr),
    .block_read_grant    (block_read_grant),
    .word_valid          (word_valid),
    .word                (word),
    .word_last           (word_last),
    .word_take           (load_word_take),
    .nb_enable           (nb_enable),
    .nb_write            (nb_write),
    .nb_addr             (nb_addr),
    .nb_wdata            (nb_wdata),
    .item_push           (item_push),
    .item_push_slice     (item_push_slice),
    .item_source_slice   (item_source_slice),
    .item_beats          (item_beats),
    .item_last           (item_last),
    .item_ready          (item_ready)
  );

  slh_addr u_addr (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .set                 (set),
    .pk_seed             (pk_seed),
    .pk_root             (pk_root),
    .sk_seed_share0      (sk_seed_share0),
    .sk_seed_share1      (sk_seed_share1),
    .sk_prf_share0       (sk_prf_share0),
    .sk_prf_share1       (sk_prf_share1),
    .single_issue        (single_issue),
    .multi_issue         (multi_issue),
    .multi_start         (multi_start),
    .ring_job            (issue_ring_job),
    .prf_issue           (prf_issue),
    .prf_msg_issue       (prf_msg_issue),
    .masked_job          (issue_masked_job),
    .multi_busy          (multi_busy),
    .multi_start_request (multi_start_request),
    .masked_free         (masked_free),
    .read_valid          (block_read_valid),
    .read_buffer         (block_read_buffer),
    .read_addr           (block_read_addr),
    .read_grant          (block_read_grant),
    .nb0_rdata           (nb_rdata[0]),
    .nb1_rdata           (nb_rdata[1]),
    .word_valid          (word_valid),
    .word                (word),
    .word_keep           (word_keep),
    .word_last           (word_last),
    .word_take           (addr_word_take),
    .start_valid         (start_valid),
    .start_block         (start_block),
    .start_more          (start_more),
    .start_md            (start_md),
    .start_tag           (start_tag),
    .absorb_valid        (absorb_valid),
    .absorb_block        (absorb_block),
    .absorb_last         (absorb_last),
    .absorb_take         (absorb_take),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_share0           (in_share0),
    .in_share1           (in_share1),
    .in_first            (in_first),
    .in_last             (in_last),
    .in_tag              (in_tag)
  );

  // NODE BUFFERS
  slh_sram_256x256 u_nb0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (nb_enable[0]),
    .write     (nb_write[0]),
    .addr      (nb_addr[0]),
    .wdata     (nb_wdata[0]),
    .rdata     (nb_rdata[0])
  );

  slh_sram_256x256 u_nb1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (nb_enable[1]),
    .write     (nb_write[1]),
    .addr      (nb_addr[1]),
    .wdata     (nb_wdata[1]),
    .rdata     (nb_rdata[1])
  );

endmodule
