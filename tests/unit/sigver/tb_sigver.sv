module tb_sigver;
  import slh_pkg::*;
  import slh_jobs_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // KECCAK
  localparam logic [63:0] ROUND_CONSTANTS [24] = '{
    64'h0000000000000001, 64'h0000000000008082, 64'h800000000000808A, 64'h8000000080008000,
    64'h000000000000808B, 64'h0000000080000001, 64'h8000000080008081, 64'h8000000000008009,
    64'h000000000000008A, 64'h0000000000000088, 64'h0000000080008009, 64'h000000008000000A,
    64'h000000008000808B, 64'h800000000000008B, 64'h8000000000008089, 64'h8000000000008003,
    64'h8000000000008002, 64'h8000000000000080, 64'h000000000000800A, 64'h800000008000000A,
    64'h8000000080008081, 64'h8000000000008080, 64'h0000000080000001, 64'h8000000080008008
  };
  localparam int ROTATIONS [25] = '{
    0, 1, 62, 28, 27, 36, 44, 6, 55, 20, 3, 10, 43, 25, 39, 41, 45, 15, 21, 8, 18, 2, 61, 56, 14
  };

  function automatic logic [63:0] rotate(input logic [63:0] value, input int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic void permute(ref logic [63:0] lanes [25]);
    logic [63:0] column [5];
    logic [63:0] moved [25];
    for (int round = 0; round < 24; round++) begin
      for (int x = 0; x < 5; x++) begin
        column[x] = lanes[x] ^ lanes[x+5] ^ lanes[x+10] ^ lanes[x+15] ^ lanes[x+20];
      end
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          lanes[x+5*y] ^= column[(x+4)%5] ^ rotate(column[(x+1)%5], 1);
        end
      end
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          moved[y + 5*((2*x+3*y)%5)] = rotate(lanes[x+5*y], ROTATIONS[x+5*y]);
        end
      end
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          lanes[x+5*y] = moved[x+5*y] ^ (~moved[(x+1)%5+5*y] & moved[(x+2)%5+5*y]);
        end
      end
      lanes[0] ^= ROUND_CONSTANTS[round];
    end
  endfunction

  function automatic logic [511:0] shake256(input byte unsigned message [$]);
    logic [63:0] lanes [25];
    byte unsigned padded [$];
    logic [511:0] result;
    int last_index;
    padded = message;
    padded.push_back(8'h1F);
    while (padded.size() % 136 != 0) padded.push_back(8'h00);
    last_index = padded.size() - 1;
    padded[last_index] = padded[last_index] | 8'h80;
    for (int i = 0; i < 25; i++) lanes[i] = '0;
    for (int block = 0; block < padded.size() / 136; block++) begin
      for (int i = 0; i < 136; i++) begin
        lanes[i/8][8*(i%8) +: 8] ^= padded[136*block + i];
      end
      permute(lanes);
    end
    for (int i = 0; i < 8; i++) result[64*i +: 64] = lanes[i];
    return result;
  endfunction

  // CASE DATA
  logic [63:0] vector [$];
  int          vector_position = 0;
  int          set_code;
  int          node_bytes;
  logic [255:0] pk_seed;
  logic [255:0] pk_root;
  logic [255:0] sk_seed;
  logic [255:0] sk_prf;
  logic [63:0] in_data [$];
  logic [7:0]  in_keep [$];
  logic        in_last [$];
  int          in_position = 0;

  function automatic logic [63:0] next_value();
    vector_position++;
    return vector[vector_position-1];
  endfunction

  function automatic logic [255:0] next_node();
    logic [255:0] value;
    for (int i = 0; i < 4; i++) value[64*i +: 64] = next_value();
    return value;
  endfunction

  function automatic void append_node(ref byte unsigned message [$], input logic [255:0] value);
    for (int i = 0; i < node_bytes; i++) message.push_back(value[8*i +: 8]);
  endfunction

  function automatic void append_adrs(ref byte unsigned message [$], input adrs_t adrs);
    logic [255:0] bytes;
    bytes = '0;
    bytes[3*8 +: 8] = adrs.layer;
    for (int i = 0; i < 8; i++) bytes[(15-i)*8 +: 8] = adrs.tree[8*i +: 8];
    bytes[19*8 +: 8] = {5'd0, adrs.kind};
    bytes[22*8 +: 8] = adrs.keypair[15:8];
    bytes[23*8 +: 8] = adrs.keypair[7:0];
    bytes[27*8 +: 8] = adrs.chain;
    bytes[29*8 +: 8] = adrs.hash[23:16];
    bytes[30*8 +: 8] = adrs.hash[15:8];
    bytes[31*8 +: 8] = adrs.hash[7:0];
    for (int i = 0; i < 32; i++) message.push_back(bytes[8*i +: 8]);
  endfunction

  // Takes M from the stream up to tlast.
  function automatic void append_stream_message(ref byte unsigned message [$]);
    logic done;
    done = 1'b0;
    while (!done) begin
      for (int i = 0; i < 8; i++) begin
        if (in_keep[in_position][i]) message.push_back(in_data[in_position][8*i +: 8]);
      end
      done = in_last[in_position];
      in_position++;
    end
  endfunction

  // NODE BUFFERS
  logic [255:0] node_buffer [2][256];
  logic [255:0] node_mask;

  assign node_mask = {256{1'b1}} >> (256 - 8 * node_bytes);

  function automatic logic [255:0] read_node(input logic buffer, input logic [7:0] addr);
    return node_buffer[buffer][addr];
  endfunction

  // CONTROLLER PORTS
  logic                   command_start;
  logic [3:0]             command_opcode;
  logic [7:0]             command_layer;
  logic [63:0]            command_tree;
  logic [8:0]             command_leaf;

  logic                   sign_busy, sign_done, sign_position_valid;
  logic [3:0]             sign_error;
  logic [7:0]             sign_next_layer;
  logic [63:0]            sign_next_tree;
  logic [8:0]             sign_next_leaf;
  logic [RING_LEVELS-1:0] sign_ring_valid;
  job_t [RING_LEVELS-1:0] sign_ring_job;
  logic                   sign_masked_valid;
  job_t                   sign_masked_job;
  node_load_t             sign_load;
  node_push_t             sign_push;

  logic                   verify_busy, verify_done, verify_position_valid, verify_ok;
  logic [3:0]             verify_error;
  logic [7:0]             verify_next_layer;
  logic [63:0]            verify_next_tree;
  logic [8:0]             verify_next_leaf;
  logic [RING_LEVELS-1:0] verify_ring_valid;
  job_t [RING_LEVELS-1:0] verify_ring_job;
  node_load_t             verify_load;
  logic                   status_push;
  logic [63:0]            status_word;

  logic [RING_LEVELS-1:0] ring_grant;
  logic                   masked_grant;
  node_load_result_t      load_result;
  logic                   push_grant;
  logic                   status_ready;
  logic                   ring_done_valid = 1'b0;
  job_tag_t               ring_done_tag = '0;
  logic [255:0]           digest = '0;
  logic                   md_valid = 1'b0;
  logic [391:0]           md = '0;
  logic                   masked_out_valid = 1'b0;
  job_tag_t               masked_out_tag = '0;

  slh_sign u_sign (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .start            (command_start),
    .opcode           (command_opcode),
    .set              (3'(set_code)),
    .layer            (command_layer),
    .tree             (command_tree),
    .leaf             (command_leaf),
    .busy             (sign_busy),
    .done             (sign_done),
    .error_code       (sign_error),
    .position_valid   (sign_position_valid),
    .next_layer       (sign_next_layer),
    .next_tree        (sign_next_tree),
    .next_leaf        (sign_next_leaf),
    .ring_valid       (sign_ring_valid),
    .ring_job         (sign_ring_job),
    .ring_grant       (ring_grant & {RING_LEVELS{sign_busy}}),
    .masked_valid     (sign_masked_valid),
    .masked_job       (sign_masked_job),
    .masked_grant     (masked_grant),
    .load             (sign_load),
    .load_result      (load_result),
    .push             (sign_push),
    .push_grant       (push_grant),
    .ring_done_valid  (ring_done_valid),
    .ring_done_tag    (ring_done_tag),
    .digest           (digest),
    .md_valid         (md_valid),
    .md               (md),
    .masked_out_valid (masked_out_valid),
    .masked_out_tag   (masked_out_tag)
  );

  slh_verify u_verify (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .start           (command_start),
    .opcode          (command_opcode),
    .set             (3'(set_code)),
    .layer           (command_layer),
    .tree            (command_tree),
    .leaf            (command_leaf),
    .busy            (verify_busy),
    .done            (verify_done),
    .error_code      (verify_error),
    .position_valid  (verify_position_valid),
    .next_layer      (verify_next_layer),
    .next_tree       (verify_next_tree),
    .next_leaf       (verify_next_leaf),
    .verify_ok       (verify_ok),
    .pk_root         (pk_root),
    .ring_valid      (verify_ring_valid),
    .ring_job        (verify_ring_job),
    .ring_grant      (ring_grant & {RING_LEVELS{verify_busy}}),
    .load            (verify_load),
    .load_result     (load_result),
    .status_push     (status_push),
    .status_word     (status_word),
    .status_ready    (status_ready),
    .ring_done_valid (ring_done_valid),
    .ring_done_tag   (ring_done_tag),
    .digest          (digest),
    .md_valid        (md_valid),
    .md              (md)
  );

  // ACTIVE REQUESTS
  logic [RING_LEVELS-1:0] ring_valid;
  job_t [RING_LEVELS-1:0] ring_job;
  node_load_t             load;
  node_push_t             push;

  assign ring_valid = verify_busy ? verify_ring_valid : sign_ring_valid;
  assign ring_job   = verify_busy ? verify_ring_job : sign_ring_job;
  assign load       = verify_busy ? verify_load : sign_load;
  assign push       = sign_push;

  // RING MODEL
  // In order, two jobs in flight, one multi-block job at a time, results
  // a fixed time after issue plus a pass per extra block.
  typedef struct {
    int unsigned  due;
    job_tag_t     tag;
    logic [255:0] value;
    logic         is_md;
    logic [391:0] md_value;
    logic         multi;
  } ring_result_t;

  // The grant is taken from copies of the queue made by nonblocking writes.
  // Read from the queue itself, it changed within the edge that granted and
  // raced the controllers' registers.
  ring_result_t ring_queue [$];
  logic         ring_gate = 1'b1;
  logic         masked_gate = 1'b1;
  logic         push_gate = 1'b1;
  int           stall_percent = 20;
  int           ring_entries = 0;
  logic         multi_in_flight = 1'b0;

  always_comb begin
    ring_grant = '0;
    if (ring_gate && ring_entries < 2) begin
      for (int level = 0; level < RING_LEVELS; level++) begin
        if (ring_valid[level] && ring_grant == '0 && !(job_is_multi_block(ring_job[level].kind) && multi_in_flight)) begin
          ring_grant[level] = 1'b1;
        end
      end
    end
  end

  function automatic ring_result_t run_ring_job(input job_t job);
    byte unsigned message [$];
    logic [511:0] hash;
    ring_result_t result;
    int blocks;
    case (job.kind)
      JOB_HMSG: begin
        append_node(message, read_node(job.left_buffer, job.left_buffer ? job.addr1 : job.addr0));
        append_node(message, pk_seed);
        append_node(message, pk_root);
        append_stream_message(message);
      end
      JOB_T: begin
        append_node(message, pk_seed);
        append_adrs(message, job.adrs);
        for (int i = 0; i < job.count; i++) begin
          logic buffer;
          buffer = job.left_buffer ^ i[0];
          append_node(message, read_node(buffer, (buffer ? job.addr1 : job.addr0) + 8'(i >> 1)));
        end
      end
      default: begin
        append_node(message, pk_seed);
        append_adrs(message, job.adrs);
        append_node(message, read_node(job.left_buffer, job.left_buffer ? job.addr1 : job.addr0));
        if (job.kind == JOB_H) begin
          append_node(message, read_node(~job.left_buffer, job.left_buffer ? job.addr0 : job.addr1));
        end
      end
    endcase
    blocks = message.size() / 136 + 1;
    hash = shake256(message);
    result.due = cycle + 25 + 12 * (blocks - 1);
    result.tag = job.tag;
    result.value = hash[255:0];
    result.is_md = (job.kind == JOB_HMSG);
    result.md_value = hash[391:0];
    result.multi = job_is_multi_block(job.kind);
    return result;
  endfunction

  logic         pending_write = 1'b0;
  logic         pending_buffer;
  logic [7:0]   pending_addr;
  logic [255:0] pending_value;

  always @(posedge clk) begin
    ring_done_valid <= 1'b0;
    md_valid        <= 1'b0;
    if (pending_write) begin
      node_buffer[pending_buffer][pending_addr] = pending_value;
      pending_write <= 1'b0;
    end
    for (int level = 0; level < RING_LEVELS; level++) begin
      if (ring_grant[level]) begin
        ring_queue.push_back(run_ring_job(ring_job[level]));
      end
    end
    if (ring_queue.size() != 0 && ring_queue[0].due <= cycle) begin
      ring_result_t result;
      result = ring_queue.pop_front();
      ring_done_valid <= 1'b1;
      ring_done_tag   <= result.tag;
      digest          <= result.value;
      if (result.is_md) begin
        md_valid <= 1'b1;
        md       <= result.md_value;
      end
      if (result.tag.write) begin
        pending_write  <= 1'b1;
        pending_buffer <= result.tag.buffer;
        pending_addr   <= result.tag.addr;
        pending_value  <= result.value & node_mask;
      end
    end
    ring_entries <= ring_queue.size();
    multi_in_flight <= 1'b0;
    foreach (ring_queue[i]) begin
      if (ring_queue[i].multi) multi_in_flight <= 1'b1;
    end
    ring_gate   <= ($urandom_range(99) >= stall_percent);
    masked_gate <= ($urandom_range(99) >= stall_percent);
    push_gate   <= ($urandom_range(99) >= stall_percent);
  end

  // MASKED MODEL
  logic         masked_busy = 1'b0;
  int unsigned  masked_due;
  job_tag_t     masked_tag;
  logic [255:0] masked_value;
  logic         masked_write = 1'b0;

  assign masked_grant = sign_masked_valid & ~masked_busy & masked_gate;

  always @(posedge clk) begin
    masked_out_valid <= 1'b0;
    if (masked_write) begin
      node_buffer[masked_tag.buffer][masked_tag.addr] = masked_value & node_mask;
      masked_write <= 1'b0;
    end
    if (masked_grant) begin
      automatic byte unsigned message [$];
      logic [511:0] hash;
      message.delete();
      if (sign_masked_job.kind == JOB_PRF_MSG) begin
        append_node(message, sk_prf);
        append_node(message, read_node(sign_masked_job.left_buffer,
                                       sign_masked_job.left_buffer ? sign_masked_job.addr1 : sign_masked_job.addr0));
        append_stream_message(message);
      end else begin
        append_node(message, pk_seed);
        append_adrs(message, sign_masked_job.adrs);
        append_node(message, sk_seed);
      end
      hash = shake256(message);
      masked_busy  <= 1'b1;
      masked_due   <= cycle + 90 + 10 * (message.size() / 136);
      masked_tag   <= sign_masked_job.tag;
      masked_value <= hash[255:0];
    end else if (masked_busy && masked_due <= cycle) begin
      masked_busy      <= 1'b0;
      masked_out_valid <= 1'b1;
      masked_out_tag   <= masked_tag;
      masked_write     <= masked_tag.write;
    end
  end

  // LOAD MODEL
  // A load without last that meets tlast is short, like one that runs out.
  logic         load_active = 1'b0;
  logic         load_dropping = 1'b0;
  int           load_words;
  logic [255:0] load_value;
  logic         load_stall;

  always @(posedge clk) begin
    load_result <= '0;
    load_stall  <= ($urandom_range(99) < stall_percent);
    if (load_dropping) begin
      if (in_position < in_data.size()) begin
        if (in_last[in_position]) begin
          load_dropping <= 1'b0;
          load_result.done <= 1'b1;
        end
        in_position++;
      end
    end else if (load_active) begin
      if (!load_stall && in_position < in_data.size()) begin
        logic [255:0] value;
        logic         last_beat;
        value = load_value;
        value[64*load_words +: 64] = in_data[in_position];
        last_beat = in_last[in_position];
        in_position++;
        load_value <= value;
        load_words <= load_words + 1;
        if (load_words + 1 == node_bytes / 8) begin
          node_buffer[load.buffer][load.addr] = value;
          load_active <= 1'b0;
          if (last_beat) begin
            load_result.done          <= 1'b1;
            load_result.short_segment <= ~load.last;
          end else if (load.last) begin
            load_dropping <= 1'b1;
          end else begin
            load_result.done <= 1'b1;
          end
        end else if (last_beat) begin
          load_active <= 1'b0;
          load_result.done          <= 1'b1;
          load_result.short_segment <= 1'b1;
        end
      end
    end else if (load.valid && !load_result.done) begin
      load_active <= 1'b1;
      load_words  <= 0;
      load_value  <= '0;
    end
  end

  // OUTPUT MODEL
  logic [63:0] out_data [$];
  logic        out_last [$];

  assign push_grant   = push.valid & push_gate;
  assign status_ready = push_gate;

  always @(posedge clk) begin
    if (push_grant) begin
      logic [255:0] value;
      value = read_node(push.buffer, push.addr);
      for (int i = 0; i < node_bytes / 8; i++) begin
        out_data.push_back(value[64*i +: 64]);
        out_last.push_back(push.last && (i == node_bytes / 8 - 1));
      end
    end
    if (status_push) begin
      out_data.push_back(status_word);
      out_last.push_back(1'b1);
    end
  end

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (rst_n && sign_busy && verify_busy) $error("both controllers busy");
    if (rst_n && push.valid && status_push) $error("push and status in one cycle");
  end

  // COMMAND SEQUENCE
  int errors = 0;

  task automatic run_case(input string path);
    int file;
    int commands;
    int beats;
    logic [63:0] value;
    vector.delete();
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h\n", value) == 1) vector.push_back(value);
    $fclose(file);
    vector_position = 0;

    set_code   = int'(next_value());
    node_bytes = int'(set_params(3'(set_code)).n);
    pk_seed = next_node();
    pk_root = next_node();
    sk_seed = next_node();
    sk_prf  = next_node();
    beats = int'(next_value());
    in_data.delete();
    in_keep.delete();
    in_last.delete();
    in_position = 0;
    for (int i = 0; i < beats; i++) begin
      value = next_value();
      in_last.push_back(value[8]);
      in_keep.push_back(value[7:0]);
      in_data.push_back(next_value());
    end

    commands = int'(next_value());
    for (int c = 0; c < commands; c++) begin
      int opcode, error, outputs, start_cycle;
      logic check_position, check_node;
      logic [63:0] layer, tree, leaf, verify_expect;
      logic [255:0] node;
      logic [3:0] got_error;
      logic got_position;
      logic [7:0] got_layer;
      logic [63:0] got_tree;
      logic [8:0] got_leaf;
      opcode = int'(next_value());
      command_layer = 8'(next_value());
      command_tree  = next_value();
      command_leaf  = 9'(next_value());
      error = int'(next_value());
      check_position = next_value() != 0;
      layer = next_value();
      tree  = next_value();
      leaf  = next_value();
      verify_expect = next_value();
      check_node = next_value() != 0;
      node = next_node();
      if (next_value() != 0) begin
        pk_root = next_node();
      end else begin
        void'(next_node());
      end
      outputs = int'(next_value());
      out_data.delete();
      out_last.delete();

      @(negedge clk);
      command_opcode = 4'(opcode);
      command_start  = 1'b1;
      start_cycle    = cycle;
      @(negedge clk);
      command_start = 1'b0;
      while (!(sign_done || verify_done)) begin
        @(negedge clk);
        if (cycle - start_cycle > 40_000_000) $fatal(1, "%s: command %0d hangs", path, c);
      end
      got_error    = sign_done ? sign_error : verify_error;
      got_position = sign_done ? sign_position_valid : verify_position_valid;
      got_layer    = sign_done ? sign_next_layer : verify_next_layer;
      got_tree     = sign_done ? sign_next_tree : verify_next_tree;
      got_leaf     = sign_done ? sign_next_leaf : verify_next_leaf;
      repeat (4) @(negedge clk);

      if (got_error != 4'(error)) begin
        $display("FAIL %s: command %0d error %0d, expected %0d", path, c, got_error, error);
        errors++;
      end
      if (got_position != check_position) begin
        $display("FAIL %s: command %0d position update %0d, expected %0d", path, c, got_position, check_position);
        errors++;
      end else if (check_position && (got_layer != 8'(layer) || got_tree != tree || got_leaf != 9'(leaf))) begin
        $display("FAIL %s: command %0d position %0d %h %0d, expected %0d %h %0d", path, c,
                 got_layer, got_tree, got_leaf, layer, tree, leaf);
        errors++;
      end
      if (check_node) begin
        logic [255:0] got_node;
        got_node = (opcode == int'(OP_SIGN_FORS) || opcode == int'(OP_SIGN_LAYER)) ? u_sign.node_to_sign
                                                                                   : u_verify.node_to_check;
        if (got_node != node) begin
          $display("FAIL %s: command %0d node %h, expected %h", path, c, got_node, node);
          errors++;
        end
      end
      if (verify_expect != 64'd2 && verify_ok != verify_expect[0]) begin
        $display("FAIL %s: command %0d VERIFY_OK %0d", path, c, verify_ok);
        errors++;
      end
      if (out_data.size() != outputs) begin
        $display("FAIL %s: command %0d gave %0d output beats, expected %0d", path, c, out_data.size(), outputs);
        errors++;
      end
      for (int i = 0; i < outputs; i++) begin
        logic [63:0] last_expect, data_expect;
        last_expect = next_value();
        data_expect = next_value();
        if (i < out_data.size() && (out_data[i] != data_expect || out_last[i] != last_expect[0])) begin
          $display("FAIL %s: command %0d beat %0d is %h/%0d, expected %h/%0d", path, c, i,
                   out_data[i], out_last[i], data_expect, last_expect[0]);
          errors++;
          break;
        end
      end
      $display("%s: command %0d opcode %0d took %0d cycles", path, c, opcode, cycle - start_cycle);
    end
    if (in_position != in_data.size()) begin
      $display("FAIL %s: %0d of %0d input beats taken", path, in_position, in_data.size());
      errors++;
    end
  endtask

  initial begin
    string list;
    string name;
    int file;
    int passed = 0;
    int failed = 0;
    command_start  = 1'b0;
    command_opcode = '0;
    command_layer  = '0;
    command_tree   = '0;
    command_leaf   = '0;
    set_code       = 1;
    node_bytes     = 16;
    if (!$value$plusargs("cases=%s", list)) $fatal(1, "no +cases");
    void'($value$plusargs("stall=%d", stall_percent));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    file = $fopen(list, "r");
    while ($fscanf(file, "%s\n", name) == 1) begin
      int errors_before;
      errors_before = errors;
      run_case({list.substr(0, list.len() - 10), name, ".hex"});
      if (errors == errors_before) passed++;
      else failed++;
    end
    $fclose(file);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sigver bench failed");
    $finish;
  end

endmodule
