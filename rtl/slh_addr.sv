// Block assembly and SHAKE256 padding for every ring and masked core input.
module slh_addr
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [2:0]    set,

  // SEEDS
  input  logic [255:0]  pk_seed,
  input  logic [255:0]  pk_root,
  input  logic [255:0]  sk_seed_share0,
  input  logic [255:0]  sk_seed_share1,
  input  logic [255:0]  sk_prf_share0,
  input  logic [255:0]  sk_prf_share1,

  // ISSUE FROM ARBITER
  input  logic          single_issue,   // F or H from ring_job, node reads issued this cycle
  input  logic          multi_issue,    // T or H_msg from ring_job into the block register
  input  logic          multi_start,    // block 0 of the multi-block job takes this ring slot
  input  job_t          ring_job,
  input  logic          prf_issue,      // PRF from masked_job
  input  logic          prf_msg_issue,  // PRF_msg from masked_job into the block register
  input  job_t          masked_job,
  output logic          multi_busy,
  output logic          multi_start_request,
  output logic          masked_free,

  // BLOCK REGISTER READS
  output logic          read_valid,
  output logic          read_buffer,
  output logic [7:0]    read_addr,
  input  logic          read_grant,

  // NODE BUFFER READ DATA
  input  logic [255:0]  nb0_rdata,
  input  logic [255:0]  nb1_rdata,

  // INPUT STREAM QUEUE
  input  logic          word_valid,
  input  logic [63:0]   word,
  input  logic [7:0]    word_keep,
  input  logic          word_last,
  output logic          word_take,

  // RING
  output logic          start_valid,
  output logic [RATE_BITS-1:0] start_block,
  output logic          start_more,
  output logic          start_md,
  output logic [TAG_W-1:0] start_tag,
  output logic          absorb_valid,
  output logic [RATE_BITS-1:0] absorb_block,
  output logic          absorb_last,
  input  logic          absorb_take,

  // MASKED CORE
  output logic          in_valid,
  input  logic          in_ready,
  output logic [RATE_BITS-1:0] in_share0,
  output logic [RATE_BITS-1:0] in_share1,
  output logic          in_first,
  output logic          in_last,
  output logic [TAG_W-1:0] in_tag
);

  localparam int WORDS = RATE_BITS / 64;
  localparam logic [63:0] PAD_FIRST = 64'h1F;
  localparam logic [63:0] PAD_FINAL = 64'h8000_0000_0000_0000;

  // Big-endian ADRS bytes, byte i at bits 8i
  function automatic logic [255:0] adrs_bytes(input adrs_t adrs);
    logic [255:0] bytes;
    bytes = '0;
    bytes[3*8 +: 8] = adrs.layer;
    for (int i = 0; i < 8; i++) begin
      bytes[(15 - i)*8 +: 8] = adrs.tree[8*i +: 8];
    end
    bytes[19*8 +: 8] = {5'd0, adrs.kind};
    bytes[22*8 +: 8] = adrs.keypair[15:8];
    bytes[23*8 +: 8] = adrs.keypair[7:0];
    bytes[27*8 +: 8] = adrs.chain;
    bytes[29*8 +: 8] = adrs.hash[23:16];
    bytes[30*8 +: 8] = adrs.hash[15:8];
    bytes[31*8 +: 8] = adrs.hash[7:0];
    return bytes;
  endfunction

  // SET SIZE
  logic [2:0] node_words;

  assign node_words = set_node_words(set);

  // SINGLE-BLOCK JOBS
  // The node words of an F or H reach unit 0 through one AND-OR per word,
  // enabled by flops set in the issue cycle. PK.seed, ADRS and the padding
  // come from registers only.
  logic                  single_clk;
  logic                  single_valid_q;
  logic                  single_two_q;
  adrs_t                 single_adrs_q;
  logic [TAG_W-1:0]      single_tag_q;
  logic [WORDS-1:0][3:0][3:0] take0_q;   // block word i takes nb0 word j, a copy per quarter word
  logic [WORDS-1:0][3:0][3:0] take1_q;
  logic                  multi_start_q;
  logic [WORDS-1:0][7:0] multi_word_q;      // copies of multi_start_q, one per byte of a word

  logic [WORDS-1:0][3:0] take0_next;
  logic [WORDS-1:0][3:0] take1_next;
  logic [4:0]            left_base;
  logic [4:0]            right_base;

  assign left_base = 5'(node_words) + 5'd4;
  assign right_base = 5'(node_words) + 5'(node_words) + 5'd4;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic in_left;
        logic in_right;
        in_left = (3'(j) < node_words) && (5'(i) == left_base + 5'(j));
        in_right = (ring_job.kind == JOB_H) && (3'(j) < node_words) && (5'(i) == right_base + 5'(j));
        take0_next[i][j] = single_issue && ((in_left && !ring_job.left_buffer) || (in_right && ring_job.left_buffer));
        take1_next[i][j] = single_issue && ((in_left && ring_job.left_buffer) || (in_right && !ring_job.left_buffer));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_valid_q <= 1'b0;
      multi_start_q <= 1'b0;
      multi_word_q <= '0;
    end else begin
      single_valid_q <= single_issue;
      multi_start_q <= multi_start;
      multi_word_q <= {(8 * WORDS){multi_start}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      for (int j = 0; j < 4; j++) begin
        take0_q[i][j] <= {4{take0_next[i][j]}};
        take1_q[i][j] <= {4{take1_next[i][j]}};
      end
    end
  end

  slh_clock_gate u_single_gate (
    .clk         (clk),
    .enable      (single_issue),
    .test_enable (test_mode),
    .gated_clk   (single_clk)
  );

  always_ff @(posedge single_clk) begin
    single_two_q <= (ring_job.kind == JOB_H);
    single_adrs_q <= ring_job.adrs;
    single_tag_q <= ring_job.tag;
  end

  // Prefix words of F and H
  logic [255:0]          single_adrs_bytes;
  logic [4:0]            single_pad_word;
  logic [WORDS-1:0][63:0] single_prefix;

  assign single_adrs_bytes = adrs_bytes(single_adrs_q);
  assign single_pad_word = single_two_q ? right_base + 5'(node_words) : right_base;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      single_prefix[i] = '0;
      if (3'(i) < node_words && i < 4) begin
        single_prefix[i] = pk_seed[64*i +: 64];
      end
      for (int k = 0; k < 4; k++) begin
        if (5'(i) == 5'(node_words) + 5'(k)) begin
          single_prefix[i] = single_adrs_bytes[64*k +: 64];
        end
      end
      if (5'(i) == single_pad_word) begin
        single_prefix[i] = PAD_FIRST;
      end
    end
    single_prefix[WORDS-1] = single_prefix[WORDS-1] | PAD_FINAL;
  end

  // MULTI-BLOCK JOBS
  localparam logic [2:0] SOURCE_PK_SEED = 3'd0;
  localparam logic [2:0] SOURCE_PK_ROOT = 3'd1;
  localparam logic [2:0] SOURCE_ADRS = 3'd2;
  localparam logic [2:0] SOURCE_SK_PRF = 3'd3;
  localparam logic [2:0] SOURCE_NODE = 3'd4;
  localparam logic [2:0] SOURCE_NODES = 3'd5;
  localparam logic [2:0] SOURCE_STREAM = 3'd6;
  localparam logic [2:0] SOURCE_PAD = 3'd7;

  logic                  multi_clk;
  logic                  prf_valid_q;  // single PRF block waiting for the masked core
  logic                  multi_busy_q;
  job_kind_t             multi_kind_q;
  adrs_t                 multi_adrs_q;
  logic [TAG_W-1:0]      multi_tag_q;
  logic                  multi_left_q;
  logic [7:0]            multi_addr0_q;
  logic [7:0]            multi_addr1_q;
  logic [6:0]            multi_count_q;
  logic [WORDS-1:0][63:0] block_q;
  logic [4:0]            fill_q;       // words written in the current block
  logic                  final_q;      // the padding is in the block
  logic                  first_q;      // the block is block 0
  logic [2:0]            field_q;
  logic [6:0]            node_q;       // write side node and word counters
  logic [1:0]            word_q;
  logic [6:0]            read_node_q;
  logic [1:0]            read_word_q;
  logic                  read_done_q;
  logic                  pending_q;    // read data arrives this cycle
  logic                  pending_buffer_q;
  logic [1:0]            pending_word_q;

  function automatic logic [2:0] field_source(input job_kind_t kind, input logic [2:0] field);
    logic [2:0] source;
    source = SOURCE_PAD;
    case (kind)
      JOB_T: begin
        case (field)
          3'd0: source = SOURCE_PK_SEED;
          3'd1: source = SOURCE_ADRS;
          3'd2: source = SOURCE_NODES;
          default: source = SOURCE_PAD;
        endcase
      end
      JOB_HMSG: begin
        case (field)
          3'd0: source = SOURCE_NODE;
          3'd1: source = SOURCE_PK_SEED;
          3'd2: source = SOURCE_PK_ROOT;
          3'd3: source = SOURCE_STREAM;
          default: source = SOURCE_PAD;
        endcase
      end
      default: begin
        case (field)
          3'd0: source = SOURCE_SK_PRF;
          3'd1: source = SOURCE_NODE;
          3'd2: source = SOURCE_STREAM;
          default: source = SOURCE_PAD;
        endcase
      end
    endcase
    return source;
  endfunction

  logic         multi_take;
  job_t         multi_job;
  logic [2:0]   source;
  logic         block_ready;
  logic         block_take;
  logic         room;
  logic         write_enable;
  logic [63:0]  write_data;
  logic         field_end;
  logic         write_final;
  logic [255:0] multi_adrs_bytes;
  logic [63:0]  read_word;
  logic [63:0]  keep_mask;
  logic [8:0]   pad_select;
  logic [63:0]  stream_pad;
  logic         is_node_field;
  logic         multi_is_masked;

  assign multi_take = multi_issue || prf_msg_issue;
  assign multi_job = prf_msg_issue ? masked_job : ring_job;
  assign source = field_source(multi_kind_q, field_q);
  assign multi_adrs_bytes = adrs_bytes(multi_adrs_q);
  assign multi_is_masked = (multi_kind_q == JOB_PRF_MSG);
  assign block_ready = multi_busy_q && ((fill_q == 5'(WORDS)) || final_q);
  assign room = multi_busy_q && (fill_q != 5'(WORDS)) && !final_q;
  assign is_node_field = (source == SOURCE_NODE) || (source == SOURCE_NODES);

  // Stream bytes outside tkeep are dropped, and the first free byte of a
  // short last beat takes the padding start.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      keep_mask[8*b +: 8] = {8{word_keep[b]}};
    end
  end

  assign pad_select = {1'b0, word_keep} + 9'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      stream_pad[8*b +: 8] = pad_select[b] ? 8'h1F : 8'h00;
    end
  end

  assign read_word = pending_buffer_q ? nb1_rdata[64*pending_word_q +: 64] : nb0_rdata[64*pending_word_q +: 64];

  // Word writer
  always_comb begin
    write_enable = 1'b0;
    write_data = '0;
    field_end = 1'b0;
    write_final = 1'b0;
    word_take = 1'b0;
    case (source)
      SOURCE_PK_SEED: begin
        write_enable = room;
        write_data = pk_seed[64*word_q +: 64];
        field_end = (3'(word_q) == node_words - 3'd1);
      end
      SOURCE_PK_ROOT: begin
        write_enable = room;
        write_data = pk_root[64*word_q +: 64];
        field_end = (3'(word_q) == node_words - 3'd1);
      end
      SOURCE_SK_PRF: begin
        write_enable = room;
        write_data = sk_prf_share0[64*word_q +: 64];
        field_end = (3'(word_q) == node_words - 3'd1);
      end
      SOURCE_ADRS: begin
        write_enable = room;
        write_data = multi_adrs_bytes[64*word_q +: 64];
        field_end = (word_q == 2'd3);
      end
      SOURCE_NODE: begin
        write_enable = room && pending_q;
        write_data = read_word;
        field_end = (3'(word_q) == node_words - 3'd1);
      end
      SOURCE_NODES: begin
        write_enable = room && pending_q;
        write_data = read_word;
        field_end = (3'(word_q) == node_words - 3'd1) && (node_q == multi_count_q - 7'd1);
      end
      SOURCE_STREAM: begin
        write_enable = room && word_valid;
        word_take = write_enable;
        write_data = (word & keep_mask) | stream_pad;
        field_end = word_last;
        write_final = word_last && !pad_select[8];
      end
      default: begin
        write_enable = room;
        write_data = PAD_FIRST;
        field_end = 1'b1;
        write_final = 1'b1;
      end
    endcase
  end

  // Block reads, at most one ahead of the writer
  logic       read_room;
  logic [6:0] read_last_node;

  assign read_room = room && ((fill_q + 5'(pending_q)) < 5'(WORDS));
  assign read_last_node = (source == SOURCE_NODES) ? multi_count_q - 7'd1 : 7'd0;
  assign read_valid = is_node_field && !read_done_q && read_room;
  assign read_buffer = (source == SOURCE_NODES) ? multi_left_q ^ read_node_q[0] : multi_left_q;
  assign read_addr = (read_buffer ? multi_addr1_q : multi_addr0_q) + {2'd0, read_node_q[6:1]};

  // Block hand-over
  assign block_take = multi_start_q || absorb_take || (block_ready && multi_is_masked && !prf_valid_q && in_ready);
  assign multi_start_request = block_ready && first_q && !multi_is_masked && !multi_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multi_busy_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      pending_q <= read_valid && read_grant;
      if (multi_take) begin
        multi_busy_q <= 1'b1;
      end else if (block_take && final_q) begin
        multi_busy_q <= 1'b0;
      end
    end
  end

  slh_clock_gate u_multi_gate (
    .clk         (clk),
    .enable      (multi_take),
    .test_enable (test_mode),
    .gated_clk   (multi_clk)
  );

  always_ff @(posedge multi_clk) begin
    multi_kind_q <= multi_job.kind;
    multi_adrs_q <= multi_job.adrs;
    multi_tag_q <= multi_job.tag;
    multi_left_q <= multi_job.left_buffer;
    multi_addr0_q <= multi_job.addr0;
    multi_addr1_q <= multi_job.addr1;
    multi_count_q <= multi_job.count;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_grant) begin
      pending_buffer_q <= read_buffer;
      pending_word_q <= read_word_q;
    end

    if (multi_take || block_take) begin
      fill_q <= '0;
      final_q <= 1'b0;
      first_q <= multi_take;
    end else if (write_enable) begin
      fill_q <= fill_q + 5'd1;
      final_q <= write_final;
    end

    if (multi_take) begin
      field_q <= '0;
      node_q <= '0;
      word_q <= '0;
    end else if (write_enable) begin
      if (field_end) begin
        field_q <= field_q + 3'd1;
        node_q <= '0;
        word_q <= '0;
      end else if (3'(word_q) == node_words - 3'd1 && source != SOURCE_ADRS) begin
        node_q <= node_q + 7'd1;
        word_q <= '0;
      end else begin
        word_q <= word_q + 2'd1;
      end
    end

    if (multi_take || (write_enable && field_end)) begin
      read_node_q <= '0;
      read_word_q <= '0;
      read_done_q <= 1'b0;
    end else if (read_valid && read_grant) begin
      if (3'(read_word_q) == node_words - 3'd1) begin
        read_word_q <= '0;
        read_node_q <= read_node_q + 7'd1;
        read_done_q <= (read_node_q == read_last_node);
      end else begin
        read_word_q <= read_word_q + 2'd1;
      end
    end
  end

  // Block words
  logic        block_clear;
  logic [63:0] block_d;

  assign block_clear = multi_take || block_take;
  assign block_d = block_clear ? '0 : write_data;

  for (genvar i = 0; i < WORDS; i++) begin : gen_block_word
    logic        word_clk;
    logic [63:0] block_word_q;

    slh_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (block_clear || (write_enable && (fill_q == 5'(i)))),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      block_word_q <= block_d;
    end

    assign block_q[i] = block_word_q;
  end

  assign multi_busy = multi_busy_q;

  logic [RATE_BITS-1:0] multi_block;

  assign multi_block = block_q | (final_q ? {PAD_FINAL, {(RATE_BITS-64){1'b0}}} : '0);

  // RING START AND ABSORB
  logic [WORDS-1:0][63:0] start_words;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      logic [63:0] node_terms;
      node_terms = '0;
      for (int j = 0; j < 4; j++) begin
        for (int h = 0; h < 4; h++) begin
          node_terms[16*h +: 16] = node_terms[16*h +: 16] | (nb0_rdata[64*j+16*h +: 16] & {16{take0_q[i][j][h]}})
                                   | (nb1_rdata[64*j+16*h +: 16] & {16{take1_q[i][j][h]}});
        end
      end
      for (int h = 0; h < 8; h++) begin
        start_words[i][8*h +: 8] = (multi_word_q[i][h] ? multi_block[64*i+8*h +: 8] : single_prefix[i][8*h +: 8])
                                   | node_terms[8*h +: 8];
      end
    end
  end

  assign start_valid = single_valid_q || multi_start_q;
  assign start_block = start_words;
  assign start_more = multi_start_q && !final_q;
  assign start_md = multi_start_q && (multi_kind_q == JOB_HMSG);
  assign start_tag = multi_start_q ? multi_tag_q : single_tag_q;

  assign absorb_valid = block_ready && !first_q && !multi_is_masked;
  assign absorb_block = multi_block;
  assign absorb_last = final_q;

  // MASKED CORE
  logic                   prf_clk;
  adrs_t                  prf_adrs_q;
  logic [TAG_W-1:0]       prf_tag_q;
  logic [255:0]           prf_adrs_bytes;
  logic [WORDS-1:0][63:0] prf_share0;
  logic [WORDS-1:0][63:0] prf_share1;
  logic [WORDS-1:0][63:0] prf_msg_share1;
  logic                   prf_take;

  assign prf_take = prf_valid_q && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prf_valid_q <= 1'b0;
    end else if (prf_issue) begin
      prf_valid_q <= 1'b1;
    end else if (prf_take) begin
      prf_valid_q <= 1'b0;
    end
  end

  slh_clock_gate u_prf_gate (
    .clk         (clk),
    .enable      (prf_issue),
    .test_enable (test_mode),
    .gated_clk   (prf_clk)
  );

  always_ff @(posedge prf_clk) begin
    prf_adrs_q <= masked_job.adrs;
    prf_tag_q <= masked_job.tag;
  end

  assign prf_adrs_bytes = adrs_bytes(prf_adrs_q);

  // PRF block: PK.seed, ADRS, SK.seed with the secret in two shares
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      prf_share0[i] = '0;
      prf_share1[i] = '0;
      prf_msg_share1[i] = '0;
      if (3'(i) < node_words && i < 4) begin
        prf_share0[i] = pk_seed[64*i +: 64];
        prf_msg_share1[i] = first_q ? sk_prf_share1[64*i +: 64] : '0;
      end
      for (int k = 0; k < 4; k++) begin
        if (5'(i) == 5'(node_words) + 5'(k)) begin
          prf_share0[i] = prf_adrs_bytes[64*k +: 64];
        end
        if ((5'(i) == left_base + 5'(k)) && (3'(k) < node_words)) begin
          prf_share0[i] = sk_seed_share0[64*k +: 64];
          prf_share1[i] = sk_seed_share1[64*k +: 64];
        end
      end
      if (5'(i) == right_base) begin
        prf_share0[i] = PAD_FIRST;
      end
    end
    prf_share0[WORDS-1] = prf_share0[WORDS-1] | PAD_FINAL;
  end

  assign masked_free = !prf_valid_q && !(multi_busy_q && multi_is_masked);
  assign in_valid = prf_valid_q || (block_ready && multi_is_masked);
  assign in_share0 = prf_valid_q ? prf_share0 : multi_block;
  assign in_share1 = prf_valid_q ? prf_share1 : prf_msg_share1;
  assign in_first = prf_valid_q || first_q;
  assign in_last = prf_valid_q || final_q;
  assign in_tag = prf_valid_q ? prf_tag_q : multi_tag_q;

  // CHECKS
  // A read runs at most one word ahead of the writer, so its data always
  // finds room in the block.
  assert property (@(posedge clk) disable iff (!rst_n) pending_q |-> room);
  assert property (@(posedge clk) disable iff (!rst_n) multi_take |-> !multi_busy_q);

endmodule
