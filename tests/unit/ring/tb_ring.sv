`ifndef RING_UNITS
`define RING_UNITS slh_pkg::ROUND_UNITS
`endif

module tb_ring;

  localparam int R       = `RING_UNITS;
  localparam int TAG_W   = slh_pkg::TAG_W;
  localparam int JOBS    = 64;
  localparam int LATENCY = 25;

  // VECTORS
  logic [slh_pkg::RATE_BITS-1:0] blocks [9];
  logic [slh_pkg::MD_BITS-1:0]   expect_md [6];
  int first_block [6] = '{0, 1, 2, 3, 4, 6};
  int block_count [6] = '{1, 1, 1, 1, 2, 3};

  // DUT
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          issue_next;
  logic                          start_valid = 1'b0;
  logic [slh_pkg::RATE_BITS-1:0] start_block = '0;
  logic                          start_more = 1'b0;
  logic                          start_md = 1'b0;
  logic [TAG_W-1:0]              start_tag = '0;
  logic                          absorb_valid = 1'b0;
  logic [slh_pkg::RATE_BITS-1:0] absorb_block = '0;
  logic                          absorb_last = 1'b0;
  logic                          absorb_take;
  logic                          done_valid;
  logic [TAG_W-1:0]              done_tag;
  logic [slh_pkg::NODE_BITS-1:0] digest;
  logic                          md_valid;
  logic [slh_pkg::MD_BITS-1:0]   md;
  logic                          busy;
  logic                          hold;

  slh_ring #(.R(R), .TAG_W(TAG_W)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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
    .busy         (busy),
    .hold         (hold)
  );

  always #1 clk = ~clk;

  // JOB TABLE
  int  job_vector [JOBS];
  bit  job_md [JOBS];
  int  job_start [JOBS];
  int  job_holds [JOBS];
  bit  job_done [JOBS];
  int  pending [$];
  int  done_order [$];
  int  next_tag = 0;
  int  cycle = 0;
  int  hold_cycles = 0;
  int  takes = 0;
  int  errors = 0;
  bit  issue_seen = 1'b0;

  // absorb plan of the multi-block job in flight
  int  absorb_tag = -1;
  int  absorb_index = 0;
  int  absorb_raise = 0;
  int  absorb_gap [$];
  bit  absorb_taken = 1'b0;

  task automatic fail(input string what);
    $display("FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic int queue_job(input int vector, input bit with_md);
    int tag = next_tag;
    next_tag++;
    job_vector[tag] = vector;
    job_md[tag] = with_md;
    job_done[tag] = 1'b0;
    pending.push_back(tag);
    return tag;
  endfunction

  // ARBITER MODEL
  always @(posedge clk) begin
    issue_seen <= issue_next;
  end

  always @(negedge clk) begin
    start_valid <= 1'b0;
    if (rst_n && issue_seen && pending.size() > 0) begin
      automatic int tag = pending.pop_front();
      automatic int vector = job_vector[tag];
      start_valid <= 1'b1;
      start_block <= blocks[first_block[vector]];
      start_more <= block_count[vector] > 1;
      start_md <= job_md[tag];
      start_tag <= TAG_W'(tag);
      job_start[tag] = cycle;
      job_holds[tag] = hold_cycles;
      if (block_count[vector] > 1) begin
        absorb_tag = tag;
        absorb_index = 1;
        absorb_raise = cycle + absorb_gap.pop_front();
      end
    end
  end

  // NEXT BLOCK SOURCE
  always @(negedge clk) begin
    if (absorb_taken) begin
      absorb_valid <= 1'b0;
    end
    if (absorb_tag >= 0 && (!absorb_valid || absorb_taken) && cycle >= absorb_raise) begin
      automatic int vector = job_vector[absorb_tag];
      absorb_valid <= 1'b1;
      absorb_block <= blocks[first_block[vector] + absorb_index];
      absorb_last <= absorb_index == block_count[vector] - 1;
    end
  end

  always @(posedge clk) begin
    absorb_taken = absorb_take;
    if (absorb_take) begin
      takes++;
      absorb_index++;
      if (absorb_index == block_count[job_vector[absorb_tag]]) begin
        absorb_tag = -1;
      end else begin
        absorb_raise = cycle + absorb_gap.pop_front();
      end
    end
  end

  // RESULT MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      if (done_valid) begin
        automatic int tag = int'(done_tag);
        automatic int vector = job_vector[tag];
        automatic int expected = job_start[tag] + LATENCY + 24 * (block_count[vector] - 1) + hold_cycles - job_holds[tag];
        if (tag >= next_tag || job_done[tag]) begin
          fail($sformatf("unexpected done tag %0d", tag));
        end else begin
          job_done[tag] = 1'b1;
          done_order.push_back(tag);
          if (cycle != expected) fail($sformatf("tag %0d done at %0d, expected %0d", tag, cycle, expected));
          if (digest !== expect_md[vector][slh_pkg::NODE_BITS-1:0]) fail($sformatf("tag %0d digest %h", tag, digest));
          if (md_valid !== job_md[tag]) fail($sformatf("tag %0d md_valid %b", tag, md_valid));
          if (md_valid && md !== expect_md[vector]) fail($sformatf("tag %0d md %h", tag, md));
        end
      end else if (md_valid) begin
        fail("md_valid without done_valid");
      end
      if (hold) hold_cycles++;
      if (hold && (start_valid || absorb_take)) fail("ring moved during hold");
    end
    cycle <= cycle + 1;
  end

  // SCENARIOS
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = (busy || pending.size() > 0 || start_valid || done_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic expect_order(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      if (done_order.size() == 0) begin
        fail("missing result");
        return;
      end
      if (done_order.pop_front() != first + i) fail($sformatf("result %0d out of order", first + i));
    end
  endtask

  initial begin
    string dir;
    int first;
    int holds;

    if (!$value$plusargs("vectors=%s", dir)) dir = "tests/unit/ring";
    $readmemh({dir, "/blocks.hex"}, blocks);
    $readmemh({dir, "/expect.hex"}, expect_md);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // single F-like job
    first = queue_job(0, 1'b1);
    wait_idle();
    expect_order(first, 1);

    // back-to-back singles, R in flight at once
    first = next_tag;
    for (int i = 0; i < 2 * R + 1; i++) begin
      void'(queue_job(i % 4, i[0]));
    end
    wait_idle();
    expect_order(first, 2 * R + 1);
    for (int i = 1; i < R; i++) begin
      if (job_start[first + i] != job_start[first] + i) fail($sformatf("job %0d did not start back to back", first + i));
    end

    // three blocks, second block late, third early, singles alongside and waiting
    holds = hold_cycles;
    absorb_gap.push_back(24 + 7);
    absorb_gap.push_back(1);
    first = queue_job(5, 1'b1);
    for (int i = 0; i < R + 1; i++) begin
      void'(queue_job(i % 4, 1'b0));
    end
    wait_idle();
    if (hold_cycles - holds != 8) fail($sformatf("three-block job held %0d cycles, expected 8", hold_cycles - holds));
    done_order.delete();

    // two blocks, block raised in the cycle the slot reaches the last unit
    holds = hold_cycles;
    absorb_gap.push_back(24);
    first = queue_job(4, 1'b0);
    for (int i = 0; i < R + 1; i++) begin
      void'(queue_job(3 - i % 4, 1'b1));
    end
    wait_idle();
    if (hold_cycles - holds != 1) fail($sformatf("two-block job held %0d cycles, expected 1", hold_cycles - holds));
    done_order.delete();

    // two blocks alone in the ring, singles queued during the hold
    holds = hold_cycles;
    absorb_gap.push_back(24 + 5);
    void'(queue_job(4, 1'b1));
    wait (hold);
    for (int i = 0; i < R; i++) begin
      void'(queue_job(i % 4, 1'b1));
    end
    wait_idle();
    if (hold_cycles - holds != 6) fail($sformatf("lone two-block job held %0d cycles, expected 6", hold_cycles - holds));
    done_order.delete();

    for (int tag = 0; tag < next_tag; tag++) begin
      if (!job_done[tag]) fail($sformatf("tag %0d never finished", tag));
    end
    if (takes != 4) fail($sformatf("%0d absorb takes, expected 4", takes));

    $display("ring R=%0d: %0d jobs, %0d hold cycles, %0d errors", R, next_tag, hold_cycles, errors);
    if (errors != 0) $fatal(1, "ring bench failed");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "ring bench timed out");
  end

endmodule
