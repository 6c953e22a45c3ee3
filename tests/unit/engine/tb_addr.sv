// Drives the block assembly with random jobs of every kind and logs its blocks for check_addr.py.
module tb_addr;

  import slh_pkg::*;
  import slh_jobs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [2:0]   set;
  logic [255:0] pk_seed;
  logic [255:0] pk_root;
  logic [255:0] sk_seed_share0;
  logic [255:0] sk_seed_share1;
  logic [255:0] sk_prf_share0;
  logic [255:0] sk_prf_share1;
  logic         single_issue = 1'b0;
  logic         multi_issue = 1'b0;
  logic         multi_start = 1'b0;
  job_t         ring_job;
  logic         prf_issue = 1'b0;
  logic         prf_msg_issue = 1'b0;
  job_t         masked_job;
  logic         multi_busy;
  logic         multi_start_request;
  logic         masked_free;
  logic         read_valid;
  logic         read_buffer;
  logic [7:0]   read_addr;
  logic         read_grant;
  logic [255:0] nb0_rdata;
  logic [255:0] nb1_rdata;
  logic         word_valid;
  logic [63:0]  word;
  logic [7:0]   word_keep;
  logic         word_last;
  logic         word_take;
  logic         start_valid;
  logic [RATE_BITS-1:0] start_block;
  logic         start_more;
  logic         start_md;
  logic [TAG_W-1:0] start_tag;
  logic         absorb_valid;
  logic [RATE_BITS-1:0] absorb_block;
  logic         absorb_last;
  logic         absorb_take;
  logic         in_valid;
  logic         in_ready;
  logic [RATE_BITS-1:0] in_share0;
  logic [RATE_BITS-1:0] in_share1;
  logic         in_first;
  logic         in_last;
  logic [TAG_W-1:0] in_tag;

  slh_addr dut (.*);

  // NODE BUFFERS
  // Words above the node hold noise, as a full digest write leaves them.
  logic [255:0] nb [2][256];
  logic         bench_read = 1'b0;
  logic [7:0]   bench_addr0;
  logic [7:0]   bench_addr1;
  logic         read_q = 1'b0;
  logic         read_buffer_q;
  logic [7:0]   read_addr_q;
  logic         bench_read_q = 1'b0;
  logic [7:0]   bench_addr0_q;
  logic [7:0]   bench_addr1_q;

  logic grant_random = 1'b0;

  assign read_grant = read_valid && grant_random;

  always @(posedge clk) begin
    grant_random <= ($urandom_range(3) != 0);
    read_q <= read_valid && read_grant;
    read_buffer_q <= read_buffer;
    read_addr_q <= read_addr;
    bench_read_q <= bench_read;
    bench_addr0_q <= bench_addr0;
    bench_addr1_q <= bench_addr1;
  end

  always_comb begin
    nb0_rdata = {8{32'hDEAD_BEEF}};
    nb1_rdata = {8{32'hDEAD_BEEF}};
    if (bench_read_q) begin
      nb0_rdata = nb[0][bench_addr0_q];
      nb1_rdata = nb[1][bench_addr1_q];
    end else if (read_q) begin
      if (read_buffer_q) begin
        nb1_rdata = nb[1][read_addr_q];
      end else begin
        nb0_rdata = nb[0][read_addr_q];
      end
    end
  end

  // INPUT STREAM
  // The read position moves by a nonblocking write. A pop at the clock edge
  // races the unit's registers, which can then see the next word or none.
  logic [63:0] stream_words [$];
  logic [7:0]  stream_keeps [$];
  int          stream_position = 0;
  logic        stream_left;
  logic        stream_gap;

  always @(posedge clk) begin
    stream_gap <= ($urandom_range(4) == 0);
  end

  assign stream_left = (stream_position < stream_words.size());
  assign word_valid = stream_left && !stream_gap;
  assign word = stream_left ? stream_words[stream_position] : 64'h0;
  assign word_keep = stream_left ? stream_keeps[stream_position] : 8'h0;
  assign word_last = (stream_position == stream_words.size() - 1);

  always @(posedge clk) begin
    if (word_take) begin
      stream_position <= stream_position + 1;
    end
  end

  // RING AND MASKED CORE SIDES
  logic absorb_ready;

  always @(posedge clk) begin
    absorb_ready <= ($urandom_range(2) == 0);
    in_ready <= ($urandom_range(2) == 0);
  end

  assign absorb_take = absorb_valid && absorb_ready;

  int log;

  always @(posedge clk) begin
    if (start_valid) begin
      $fdisplay(log, "BLOCK %h %0d", start_block, !start_more);
    end
    if (absorb_take) begin
      $fdisplay(log, "BLOCK %h %0d", absorb_block, absorb_last);
    end
    if (in_valid && in_ready) begin
      $fdisplay(log, "BLOCK %h %0d", in_share0 ^ in_share1, in_last);
      $fdisplay(log, "SHARE1 %h", in_share1);
    end
  end

  // JOBS
  function automatic logic [255:0] random_node();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic job_t random_job(input job_kind_t kind);
    job_t job;
    job = '0;
    job.kind = kind;
    job.adrs.layer = 8'($urandom);
    job.adrs.tree = {$urandom, $urandom};
    job.adrs.kind = 3'($urandom_range(6));
    job.adrs.keypair = 16'($urandom);
    job.adrs.chain = 8'($urandom);
    job.adrs.hash = 24'($urandom);
    job.left_buffer = 1'($urandom);
    job.addr0 = 8'($urandom_range(100));
    job.addr1 = 8'($urandom_range(100));
    job.tag = TAG_W'($urandom);
    return job;
  endfunction

  task automatic log_job(input job_t job);
    $fdisplay(log, "JOB %0d %h %h %h %h %h %h %0d %h %h %0d", job.kind, job.adrs.layer, job.adrs.tree, job.adrs.kind,
              job.adrs.keypair, job.adrs.chain, job.adrs.hash, job.left_buffer, job.addr0, job.addr1, job.count);
  endtask

  task automatic log_node(input int buffer, input int addr);
    $fdisplay(log, "NODE %0d %0d %h", buffer, addr, nb[buffer][addr]);
  endtask

  task automatic run_single(input job_kind_t kind);
    job_t job;
    job = random_job(kind);
    log_job(job);
    log_node(0, job.addr0);
    log_node(1, job.addr1);
    @(negedge clk);
    ring_job = job;
    single_issue = 1'b1;
    bench_read = 1'b1;
    bench_addr0 = job.addr0;
    bench_addr1 = job.addr1;
    @(negedge clk);
    single_issue = 1'b0;
    bench_read = 1'b0;
    @(negedge clk);
    $fdisplay(log, "END");
  endtask

  task automatic run_prf();
    job_t job;
    job = random_job(JOB_PRF);
    log_job(job);
    while (!masked_free) @(negedge clk);
    masked_job = job;
    prf_issue = 1'b1;
    @(negedge clk);
    prf_issue = 1'b0;
    while (!masked_free) @(negedge clk);
    $fdisplay(log, "END");
  endtask

  task automatic load_message(input int length);
    int bytes_left;
    stream_words.delete();
    stream_keeps.delete();
    stream_position <= 0;
    bytes_left = length;
    do begin
      logic [63:0] value;
      logic [7:0]  keep;
      int          count;
      count = (bytes_left > 8) ? 8 : bytes_left;
      value = {$urandom, $urandom};
      keep = 8'((9'd1 << count) - 9'd1);
      stream_words.push_back(value);
      stream_keeps.push_back(keep);
      bytes_left -= count;
    end while (bytes_left > 0);
    $fdisplay(log, "MESSAGE %0d", length);
    foreach (stream_words[i]) begin
      $fdisplay(log, "WORD %h %h", stream_words[i], stream_keeps[i]);
    end
  endtask

  task automatic run_multi(input job_kind_t kind, input int count, input int length);
    job_t job;
    job = random_job(kind);
    job.count = 7'(count);
    if (kind == JOB_T) begin
      for (int i = 0; i < count; i++) begin
        int buffer;
        buffer = int'(job.left_buffer) ^ (i % 2);
        log_node(buffer, int'(buffer ? job.addr1 : job.addr0) + i / 2);
      end
    end else begin
      log_node(int'(job.left_buffer), int'(job.left_buffer ? job.addr1 : job.addr0));
      load_message(length);
    end
    log_job(job);
    @(negedge clk);
    if (kind == JOB_PRF_MSG) begin
      masked_job = job;
      prf_msg_issue = 1'b1;
    end else begin
      ring_job = job;
      multi_issue = 1'b1;
    end
    @(negedge clk);
    prf_msg_issue = 1'b0;
    multi_issue = 1'b0;
    while (multi_busy) begin
      if (multi_start_request && ($urandom_range(1) == 0)) begin
        multi_start = 1'b1;
      end
      @(negedge clk);
      multi_start = 1'b0;
    end
    repeat (2) @(negedge clk);
    $fdisplay(log, "END");
  endtask

  initial begin
    static int lengths [8] = '{0, 1, 7, 8, 9, 39, 40, 300};
    set_params_t params;
    log = $fopen("addr_blocks.txt", "w");
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        nb[b][a] = random_node();
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < 6; s++) begin
      set = 3'(s);
      pk_seed = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      pk_root = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      sk_seed_share0 = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      sk_seed_share1 = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      sk_prf_share0 = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      sk_prf_share1 = random_node() & ({256{1'b1}} >> (256 - 64 * int'(set_node_words(set))));
      $fdisplay(log, "SET %0d %h %h %h %h %h %h", s, pk_seed, pk_root, sk_seed_share0, sk_seed_share1,
                sk_prf_share0, sk_prf_share1);
      repeat (4) begin
        run_single(JOB_F);
        run_single(JOB_H);
        run_prf();
      end
      run_multi(JOB_T, int'(set_chains(set)), 0);
      params = set_params(set);
      run_multi(JOB_T, int'(params.k), 0);
      foreach (lengths[i]) begin
        run_multi(JOB_HMSG, 0, lengths[i]);
        run_multi(JOB_PRF_MSG, 0, lengths[i]);
      end
    end
    $fclose(log);
    $display("blocks written");
    $finish;
  end

endmodule
