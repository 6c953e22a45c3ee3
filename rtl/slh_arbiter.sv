// Fixed-priority job issue to the ring and the masked core, and node buffer port arbitration.
module slh_arbiter
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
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
  output logic         push_grant,

  // RING
  input  logic         issue_next,
  input  logic         done_valid,
  input  logic [TAG_W-1:0] done_tag,
  input  logic [255:0] digest,

  // MASKED CORE RESULT
  input  logic         out_valid,
  input  logic [TAG_W-1:0] out_tag,
  input  logic [255:0] out_data,

  // ADDRESS UNIT
  output logic         single_issue,
  output logic         multi_issue,
  output logic         multi_start,
  output job_t         issue_ring_job,
  output logic         prf_issue,
  output logic         prf_msg_issue,
  output job_t         issue_masked_job,
  input  logic         multi_busy,
  input  logic         multi_start_request,
  input  logic         masked_free,
  input  logic         block_read_valid,
  input  logic         block_read_buffer,
  input  logic [7:0]   block_read_addr,
  output logic         block_read_grant,

  // INPUT STREAM QUEUE
  input  logic         word_valid,
  input  logic [63:0]  word,
  input  logic         word_last,
  output logic         word_take,

  // NODE BUFFERS
  output logic [1:0]   nb_enable,
  output logic [1:0]   nb_write,
  output logic [1:0][7:0] nb_addr,
  output logic [1:0][255:0] nb_wdata,

  // OUTPUT ITEMS
  output logic         item_push,
  output logic [15:0]  item_push_slice,    // copies of item_push, one per 16-bit slice of the item
  output logic [15:0]  item_source_slice,  // per slice: 0 takes node buffer 0, 1 node buffer 1
  output logic [2:0]   item_beats,
  output logic         item_last,
  input  logic         item_ready
);

  logic [2:0] node_words;

  assign node_words = set_node_words(set);

  // RESULT WRITES
  // The masked result waits in out_data when the ring writes the same
  // buffer in that cycle. The next result is at least one permutation away,
  // so one pending write is enough.
  /* verilator lint_off UNUSEDSIGNAL */
  job_tag_t ring_tag;
  job_tag_t masked_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     masked_clk;
  logic     masked_pending_q;
  logic     masked_buffer_q;
  logic [7:0] masked_addr_q;
  logic     masked_active;
  logic     masked_buffer;
  logic [7:0] masked_addr;
  logic [1:0] ring_write;
  logic [1:0] masked_write;
  logic [1:0] load_write;
  logic [1:0] port_free;

  assign ring_tag = job_tag_t'(done_tag);
  assign masked_tag = job_tag_t'(out_tag);
  assign masked_active = (out_valid && masked_tag.write) || masked_pending_q;
  assign masked_buffer = masked_pending_q ? masked_buffer_q : masked_tag.buffer;
  assign masked_addr = masked_pending_q ? masked_addr_q : masked_tag.addr;

  // Node loader state
  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_COLLECT = 2'd1;
  localparam logic [1:0] LOAD_WRITE = 2'd2;
  localparam logic [1:0] LOAD_DROP = 2'd3;

  logic [1:0]   load_state_q;
  logic         load_buffer_q;
  logic [7:0]   load_addr_q;
  logic         load_last_q;
  logic         load_drop_q;
  logic [1:0]   load_count_q;
  logic [3:0][63:0] load_data_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ring_write[b] = done_valid && ring_tag.write && (ring_tag.buffer == 1'(b));
      masked_write[b] = masked_active && (masked_buffer == 1'(b)) && !ring_write[b];
      load_write[b] = (load_state_q == LOAD_WRITE) && (load_buffer_q == 1'(b)) && !ring_write[b] && !masked_write[b];
      port_free[b] = !ring_write[b] && !masked_write[b] && !load_write[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked_pending_q <= 1'b0;
    end else begin
      masked_pending_q <= masked_active && !(|masked_write);
    end
  end

  slh_clock_gate u_masked_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_mode),
    .gated_clk   (masked_clk)
  );

  always_ff @(posedge masked_clk) begin
    masked_buffer_q <= masked_tag.buffer;
    masked_addr_q <= masked_tag.addr;
  end

  // RING ISSUE
  // Multi-block jobs only enter the block register and need no ring slot.
  // Block 0 of a waiting multi-block job takes the first free slot.
  logic [1:0] single_reads;
  logic [RING_LEVELS-1:0] single_grant;
  logic [RING_LEVELS-1:0] multi_grant;

  always_comb begin
    logic single_taken;
    logic multi_taken;
    single_taken = issue_next && multi_start_request;
    multi_taken = multi_busy;
    single_reads = 2'b00;
    single_grant = '0;
    multi_grant = '0;
    issue_ring_job = ring_job[0];
    for (int l = 0; l < RING_LEVELS; l++) begin
      logic [1:0] needs;
      needs = 2'b00;
      if (ring_job[l].kind == JOB_H) begin
        needs = 2'b11;
      end else if (ring_job[l].left_buffer) begin
        needs = 2'b10;
      end else begin
        needs = 2'b01;
      end
      if (ring_valid[l] && job_is_multi_block(ring_job[l].kind)) begin
        if (!multi_taken) begin
          multi_grant[l] = 1'b1;
          multi_taken = 1'b1;
        end
      end else if (ring_valid[l]) begin
        if (issue_next && !single_taken && ((needs & ~port_free) == 2'b00)) begin
          single_grant[l] = 1'b1;
          single_taken = 1'b1;
          single_reads = needs;
        end
      end
    end
    // A single and a multi-block grant in one cycle would share the job
    // bus, so the multi-block grant waits a cycle then, and the bus carries
    // the single grant's job.
    for (int l = RING_LEVELS - 1; l >= 0; l--) begin
      if (single_grant[l] || (multi_grant[l] && (single_grant == '0))) begin
        issue_ring_job = ring_job[l];
      end
    end
  end

  logic [RING_LEVELS-1:0] multi_grant_final;

  assign multi_grant_final = (|single_grant) ? '0 : multi_grant;
  assign ring_grant = single_grant | multi_grant_final;
  assign single_issue = |single_grant;
  assign multi_issue = |multi_grant_final;
  assign multi_start = issue_next && multi_start_request;

  // MASKED ISSUE
  logic masked_multi;

  assign masked_multi = (masked_job.kind == JOB_PRF_MSG);
  assign prf_issue = masked_valid && !masked_multi && masked_free;
  assign prf_msg_issue = masked_valid && masked_multi && masked_free && !multi_busy && !multi_issue;
  assign masked_grant = prf_issue || prf_msg_issue;
  assign issue_masked_job = masked_job;

  // READS
  logic [7:0] single_addr0;
  logic [7:0] single_addr1;
  logic [1:0] block_reads;
  logic [1:0] push_reads;
  logic       push_clk;
  logic       push_pending_q;
  logic [15:0] push_slice_q;   // copies of push_pending_q, one per 16-bit slice of the item
  logic [15:0] buffer_slice_q; // the buffer read for the push, a copy per slice
  logic       push_last_q;

  assign single_addr0 = issue_ring_job.addr0;
  assign single_addr1 = issue_ring_job.addr1;

  assign block_read_grant = block_read_valid && port_free[block_read_buffer] && !single_reads[block_read_buffer];
  assign block_reads = block_read_grant ? (block_read_buffer ? 2'b10 : 2'b01) : 2'b00;

  // One push every other cycle, so item_ready always counts the last push.
  assign push_grant = push.valid && !push_pending_q && item_ready && port_free[push.buffer] && !single_reads[push.buffer] && !block_reads[push.buffer];
  assign push_reads = push_grant ? (push.buffer ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending_q <= 1'b0;
      push_slice_q <= '0;
    end else begin
      push_pending_q <= push_grant;
      push_slice_q <= {16{push_grant}};
    end
  end

  slh_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_grant),
    .test_enable (test_mode),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    buffer_slice_q <= {16{push.buffer}};
    push_last_q <= push.last;
  end

  assign item_push = push_pending_q;
  assign item_push_slice = push_slice_q;
  assign item_source_slice = buffer_slice_q;
  assign item_beats = node_words;
  assign item_last = push_last_q;

  // NODE BUFFER PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      nb_write[b] = ring_write[b] || masked_write[b] || load_write[b];
      nb_enable[b] = nb_write[b] || single_reads[b] || block_reads[b] || push_reads[b];
      if (ring_write[b]) begin
        nb_addr[b] = ring_tag.addr;
        nb_wdata[b] = digest;
      end else if (masked_write[b]) begin
        nb_addr[b] = masked_addr;
        nb_wdata[b] = out_data;
      end else if (load_write[b]) begin
        nb_addr[b] = load_addr_q;
        nb_wdata[b] = load_data_q;
      end else if (single_reads[b]) begin
        nb_addr[b] = (b == 0) ? single_addr0 : single_addr1;
        nb_wdata[b] = load_data_q;
      end else if (block_reads[b]) begin
        nb_addr[b] = block_read_addr;
        nb_wdata[b] = load_data_q;
      end else begin
        nb_addr[b] = push.addr;
        nb_wdata[b] = load_data_q;
      end
    end
  end

  // NODE LOADER
  logic load_written;
  logic load_final_word;

  assign load_written = |load_write;
  assign load_final_word = (3'(load_count_q) == node_words - 3'd1);

  always_comb begin
    word_take = 1'b0;
    load_result = '0;
    case (load_state_q)
      LOAD_COLLECT: begin
        word_take = word_valid;
        load_result.done = word_valid && word_last && (!load_final_word || !load_last_q);
        load_result.short_segment = load_result.done;
      end
      LOAD_WRITE: begin
        load_result.done = load_written && !load_drop_q;
      end
      LOAD_DROP: begin
        word_take = word_valid;
        load_result.done = word_valid && word_last;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state_q <= LOAD_IDLE;
    end else begin
      case (load_state_q)
        LOAD_IDLE: begin
          if (load.valid) begin
            load_state_q <= LOAD_COLLECT;
          end
        end
        LOAD_COLLECT: begin
          if (word_valid && word_last && (!load_final_word || !load_last_q)) begin
            load_state_q <= LOAD_IDLE;
          end else if (word_valid && load_final_word) begin
            load_state_q <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          if (load_written) begin
            load_state_q <= load_drop_q ? LOAD_DROP : LOAD_IDLE;
          end
        end
        default: begin
          if (word_valid && word_last) begin
            load_state_q <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_state_q == LOAD_IDLE) begin
      load_buffer_q <= load.buffer;
      load_addr_q <= load.addr;
      load_last_q <= load.last;
      load_count_q <= '0;
      load_data_q <= '0;
    end else if ((load_state_q == LOAD_COLLECT) && word_valid) begin
      load_data_q[load_count_q] <= word;
      load_count_q <= load_count_q + 2'd1;
      load_drop_q <= load_last_q && !word_last;
    end
  end

  // CHECKS
  // An F or H read in cycle t enters unit 0 at the end of t+1, and its
  // digest is written, or held for its owner, at t+26, inside the 30-cycle
  // bound. Only that job can finish then, so the check compares its tag.
  logic [TAG_W-1:0] check_tag;

  assign check_tag = issue_ring_job.tag;

  // A reset inside those 26 cycles drops the job, so its check is skipped.
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(single_issue, 26) &&
      $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) &&
      $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12) &&
      $past(rst_n, 13) && $past(rst_n, 14) && $past(rst_n, 15) && $past(rst_n, 16) && $past(rst_n, 17) && $past(rst_n, 18) &&
      $past(rst_n, 19) && $past(rst_n, 20) && $past(rst_n, 21) && $past(rst_n, 22) && $past(rst_n, 23) && $past(rst_n, 24) &&
      $past(rst_n, 25) && $past(rst_n, 26)) |->
    (done_valid && (done_tag == $past(check_tag, 26))));
  /* verilator lint_on TICKCOUNT */

endmodule
