// Unit bench of the arbiter's ring issue: grants, the job on the issue bus and the tags that come back.
module tb_arbiter;

  timeunit 1ns;
  timeprecision 1ps;

  import slh_pkg::*;
  import slh_jobs_pkg::*;

  localparam int LATENCY = 26;           // single issue to done_valid
  localparam int RANDOM_CYCLES = 20000;

  // DUT
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [RING_LEVELS-1:0] ring_valid = '0;
  job_t [RING_LEVELS-1:0] ring_job = '0;
  logic [RING_LEVELS-1:0] ring_grant;
  node_load_result_t      load_result;
  logic                   push_grant;
  logic                   issue_next = 1'b0;
  logic                   done_valid;
  logic [TAG_W-1:0]       done_tag;
  logic                   single_issue;
  logic                   multi_issue;
  logic                   multi_start;
  job_t                   issue_ring_job;
  logic                   prf_issue;
  logic                   prf_msg_issue;
  logic                   masked_grant;
  job_t                   issue_masked_job;
  logic                   multi_busy = 1'b0;
  logic                   multi_start_request = 1'b0;
  logic                   block_read_grant;
  logic                   word_take;
  logic [1:0]             nb_enable;
  logic [1:0]             nb_write;
  logic [1:0][7:0]        nb_addr;
  logic [1:0][255:0]      nb_wdata;
  logic                   item_push;
  logic [15:0]            item_push_slice;
  logic [15:0]            item_source_slice;
  logic [2:0]             item_beats;
  logic                   item_last;

  slh_arbiter dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .set                 (3'd1),
    .ring_valid          (ring_valid),
    .ring_job            (ring_job),
    .ring_grant          (ring_grant),
    .masked_valid        (1'b0),
    .masked_job          ('0),
    .masked_grant        (masked_grant),
    .load                ('0),
    .load_result         (load_result),
    .push                ('0),
    .push_grant          (push_grant),
    .issue_next          (issue_next),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .digest              ('0),
    .out_valid           (1'b0),
    .out_tag             ('0),
    .out_data            ('0),
    .single_issue        (single_issue),
    .multi_issue         (multi_issue),
    .multi_start         (multi_start),
    .issue_ring_job      (issue_ring_job),
    .prf_issue           (prf_issue),
    .prf_msg_issue       (prf_msg_issue),
    .issue_masked_job    (issue_masked_job),
    .multi_busy          (multi_busy),
    .multi_start_request (multi_start_request),
    .masked_free         (1'b1),
    .block_read_valid    (1'b0),
    .block_read_buffer   (1'b0),
    .block_read_addr     (8'd0),
    .block_read_grant    (block_read_grant),
    .word_valid          (1'b0),
    .word                (64'd0),
    .word_last           (1'b0),
    .word_take           (word_take),
    .nb_enable           (nb_enable),
    .nb_write            (nb_write),
    .nb_addr             (nb_addr),
    .nb_wdata            (nb_wdata),
    .item_push           (item_push),
    .item_push_slice     (item_push_slice),
    .item_source_slice   (item_source_slice),
    .item_beats          (item_beats),
    .item_last           (item_last),
    .item_ready          (1'b1)
  );

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int together = 0;        // cycles with a single and a multi-block grant due at once
  int single_count = 0;
  int multi_count = 0;

  task automatic fail(input string what);
    $display("FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic bit is_multi(input job_t job);
    return job.kind inside {JOB_T, JOB_HMSG};
  endfunction

  function automatic string describe(input job_t job);
    return $sformatf("%s tag %h addr0 %0d addr1 %0d", job.kind.name(), job.tag, job.addr0, job.addr1);
  endfunction

  // RING MODEL
  // A single job returns its tag LATENCY cycles after its issue, as the ring
  // does. Results are never written, so the node buffer ports stay free.
  logic [LATENCY-1:0]            ring_live = '0;
  logic [LATENCY-1:0][TAG_W-1:0] ring_tags = '0;

  assign done_valid = ring_live[LATENCY-1];
  assign done_tag = ring_tags[LATENCY-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_live <= '0;
    end else begin
      ring_live <= {ring_live[LATENCY-2:0], single_issue};
      ring_tags <= {ring_tags[LATENCY-2:0], TAG_W'(issue_ring_job.tag)};
    end
  end

  // RESULT CHECK
  // Each controller expects the tag of the job it was granted, in grant order.
  logic [TAG_W-1:0] expected_tags [$];

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      if (expected_tags.size() == 0) begin
        fail($sformatf("result with tag %h that no grant expects", done_tag));
      end else if (done_tag !== expected_tags[0]) begin
        fail($sformatf("result with tag %h, the granted job has tag %h", done_tag, expected_tags[0]));
        void'(expected_tags.pop_front());
      end else begin
        void'(expected_tags.pop_front());
      end
    end
  end

  // ISSUE CHECK
  // Sampled in the middle of the low clock phase, once the inputs driven at
  // the falling edge have settled.
  task automatic check_issue();
    int granted;
    granted = -1;
    if (!$onehot0(ring_grant)) fail($sformatf("grants %b at once", ring_grant));
    if ((ring_grant & ~ring_valid) != '0) fail($sformatf("grant %b without a request (%b)", ring_grant, ring_valid));
    if (single_issue && multi_issue) fail("single and multi-block issue in one cycle");
    for (int l = 0; l < RING_LEVELS; l++) begin
      if (ring_grant[l]) granted = l;
    end
    if (granted >= 0) begin
      if (issue_ring_job !== ring_job[granted]) begin
        fail($sformatf("level %0d granted with %s, the issue bus carries %s", granted, describe(ring_job[granted]),
                       describe(issue_ring_job)));
      end
      if (is_multi(ring_job[granted])) begin
        if (!multi_issue || single_issue) fail($sformatf("multi-block grant at level %0d without multi_issue", granted));
        if (multi_busy) fail("multi-block grant while the block register is busy");
        multi_count++;
      end else begin
        if (!single_issue || multi_issue) fail($sformatf("single grant at level %0d without single_issue", granted));
        if (!issue_next) fail("single grant without a free ring slot");
        expected_tags.push_back(TAG_W'(ring_job[granted].tag));
        single_count++;
      end
    end else if (single_issue || multi_issue) begin
      fail("issue without a grant");
    end
  endtask

  // Inputs change at the falling edge and settle by the middle of the low
  // phase, where the outputs are checked before the rising edge.
  task automatic settle();
    #0.5;
  endtask

  task automatic advance();
    check_issue();
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  task automatic step();
    settle();
    advance();
  endtask

  function automatic job_t make_job(input job_kind_t kind, input int level, input int serial);
    job_t job;
    job = '0;
    job.kind = kind;
    job.adrs.layer = 8'(serial);
    job.adrs.hash = 24'(serial * 7 + level);
    job.left_buffer = 1'(serial);
    job.addr0 = 8'(16 * level + serial);
    job.addr1 = 8'(200 - 16 * level - serial);
    job.count = (kind == JOB_T) ? 7'd35 : 7'd0;
    job.tag.owner = 2'(level);
    job.tag.user = 4'(serial);
    job.tag.addr = 8'(serial * 3 + level);
    return job;
  endfunction

  // DIRECTED: A SINGLE AND A MULTI-BLOCK JOB DUE TOGETHER
  // The multi-block job must wait one cycle, and the bus must carry the
  // single job then and the multi-block job in the next cycle.
  task automatic single_beside_multi(input int multi_level, input int single_level, input job_kind_t multi_kind,
                                     input job_kind_t single_kind, input int serial);
    job_t multi_job;
    job_t single_job;
    string what;
    what = $sformatf("%s at level %0d beside %s at level %0d", single_kind.name(), single_level, multi_kind.name(),
                     multi_level);
    multi_job = make_job(multi_kind, multi_level, serial);
    single_job = make_job(single_kind, single_level, serial + 1);
    ring_job[multi_level] = multi_job;
    ring_job[single_level] = single_job;
    ring_valid = RING_LEVELS'((1 << multi_level) | (1 << single_level));
    issue_next = 1'b1;
    multi_busy = 1'b0;

    settle();
    together++;
    if (ring_grant !== RING_LEVELS'(1 << single_level) || !single_issue || multi_issue) begin
      fail($sformatf("%s: grants %b, single_issue %b, multi_issue %b", what, ring_grant, single_issue, multi_issue));
    end
    if (issue_ring_job.tag !== single_job.tag || issue_ring_job.addr0 !== single_job.addr0 ||
        issue_ring_job.addr1 !== single_job.addr1) begin
      fail($sformatf("%s: the issue bus carries %s, expected %s", what, describe(issue_ring_job), describe(single_job)));
    end
    advance();

    // The single level's controller saw its grant and has nothing more
    ring_valid[single_level] = 1'b0;
    settle();
    if (ring_grant !== RING_LEVELS'(1 << multi_level) || !multi_issue || single_issue) begin
      fail($sformatf("%s, a cycle later: grants %b, single_issue %b, multi_issue %b", what, ring_grant, single_issue,
                     multi_issue));
    end
    if (issue_ring_job !== multi_job) begin
      fail($sformatf("%s, a cycle later: the issue bus carries %s, expected %s", what, describe(issue_ring_job),
                     describe(multi_job)));
    end
    advance();

    // The block register holds the multi-block job for a while
    ring_valid = '0;
    multi_busy = 1'b1;
    repeat (3) step();
    multi_busy = 1'b0;
    step();
  endtask

  // RANDOM TRAFFIC
  logic [RING_LEVELS-1:0] grant_seen = '0;
  logic                   multi_issue_seen = 1'b0;

  always @(posedge clk) begin
    grant_seen <= ring_grant;
    multi_issue_seen <= multi_issue;
  end

  function automatic bit multi_requested();
    for (int l = 0; l < RING_LEVELS; l++) begin
      if (ring_valid[l] && is_multi(ring_job[l])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each level holds its request until it is granted, and may then offer a
  // new job in the next cycle. The block register stays busy for a few
  // cycles after each multi-block issue.
  task automatic random_traffic(input int cycles);
    int serial;
    int busy_left;
    job_kind_t kind;
    serial = 100;
    busy_left = 0;
    ring_valid = '0;
    for (int i = 0; i < cycles; i++) begin
      for (int l = 0; l < RING_LEVELS; l++) begin
        if (!ring_valid[l] && $urandom_range(2, 0) != 0) begin
          case ($urandom_range(3, 0))
            0: kind = JOB_F;
            1: kind = JOB_H;
            2: kind = JOB_T;
            default: kind = JOB_HMSG;
          endcase
          ring_job[l] = make_job(kind, l, serial);
          ring_valid[l] = 1'b1;
          serial++;
        end
      end
      issue_next = ($urandom_range(3, 0) != 0);
      multi_busy = (busy_left > 0);
      multi_start_request = multi_busy && ($urandom_range(3, 0) == 0);

      settle();
      if (!multi_busy && single_issue && multi_requested()) together++;
      advance();
      busy_left = (busy_left > 0) ? busy_left - 1 : 0;
      if (multi_issue_seen) busy_left = $urandom_range(8, 2);
      ring_valid &= ~grant_seen;
    end
    ring_valid = '0;
    multi_busy = 1'b0;
    multi_start_request = 1'b0;
    issue_next = 1'b0;
  endtask

  job_kind_t multi_kinds [2] = '{JOB_T, JOB_HMSG};
  job_kind_t single_kinds [2] = '{JOB_F, JOB_H};

  initial begin
    int serial;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    serial = 1;
    foreach (multi_kinds[i]) begin
      foreach (single_kinds[j]) begin
        for (int m = 0; m < RING_LEVELS; m++) begin
          for (int s = 0; s < RING_LEVELS; s++) begin
            if (m != s) begin
              single_beside_multi(m, s, multi_kinds[i], single_kinds[j], serial);
              serial += 2;
            end
          end
        end
      end
    end

    random_traffic(RANDOM_CYCLES);

    // Every granted single job has come back
    issue_next = 1'b0;
    repeat (LATENCY + 2) step();
    if (expected_tags.size() != 0) fail($sformatf("%0d granted jobs never came back", expected_tags.size()));

    $display("arbiter: %0d cycles, %0d single and %0d multi-block issues, %0d with both due, %0d errors", cycle,
             single_count, multi_count, together, errors);
    if (errors != 0) $fatal(1, "arbiter bench failed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "arbiter bench timed out");
  end

endmodule
