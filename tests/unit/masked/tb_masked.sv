module tb_masked;

  localparam int MAX_BLOCKS = 256;
  localparam int PERM_CYCLES = 120;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [63:0]   ent_data = '0;
  logic          ent_valid = 1'b0;
  logic          ent_ready;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [1087:0] in_share0 = '0;
  logic [1087:0] in_share1 = '0;
  logic          in_first = 1'b0;
  logic          in_last = 1'b0;
  logic [15:0]   in_tag = '0;
  logic          out_valid;
  logic [255:0]  out_data;
  logic [15:0]   out_tag;
  logic          perm_done;
  logic          seed_valid;
  logic          seed_ready;
  logic [63:0]   seed_data;
  logic          seeded;

  logic [1087:0] share0_mem [MAX_BLOCKS];
  logic [1087:0] share1_mem [MAX_BLOCKS];
  logic [7:0]    flag_mem [MAX_BLOCKS];
  logic [7:0]    gap_mem [MAX_BLOCKS];
  logic [255:0]  expect_mem [MAX_BLOCKS];

  int blocks;
  int hashes;
  int ent_seed;
  int errors = 0;
  int outputs = 0;
  int perms = 0;
  int beats = 0;
  int cycle = 0;
  int reset_beats = 0;
  int handshake_cycle = -1;
  int longest = 0;
  bit entropy_on = 1'b0;
  logic ent_ready_sampled = 1'b0;
  logic [63:0] share_signature = '0;
  int result_tags [$];

  always #5 clk = ~clk;

  slh_entropy u_entropy (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .ent_data  (ent_data),
    .ent_valid (ent_valid),
    .ent_ready (ent_ready),
    .perm_done (perm_done),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data (seed_data)
  );

  slh_masked_keccak u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_share0 (in_share0),
    .in_share1 (in_share1),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .perm_done (perm_done),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data (seed_data),
    .seeded    (seeded)
  );

  // DRBG MODEL
  always @(negedge clk) begin
    if (ent_valid && !entropy_on) begin
      ent_valid <= 1'b0;
    end else if (entropy_on && (!ent_valid || ent_ready_sampled)) begin
      ent_valid <= ($urandom % 3) != 0;
      ent_data <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ent_ready_sampled <= ent_valid & ent_ready;
    if (ent_valid && ent_ready) begin
      beats <= beats + 1;
    end
    if (!rst_n && ent_ready) begin
      $error("ent_ready high during reset");
      errors <= errors + 1;
    end
    if (!seeded && in_ready) begin
      $error("in_ready high before seeding");
      errors <= errors + 1;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      handshake_cycle <= cycle;
    end
    if (rst_n && perm_done) begin
      perms <= perms + 1;
      if (cycle - handshake_cycle > longest) begin
        longest <= cycle - handshake_cycle;
      end
      if (cycle - handshake_cycle > PERM_CYCLES) begin
        $error("permutation took %0d cycles", cycle - handshake_cycle);
        errors <= errors + 1;
      end
      if (perms == 0) begin
        share_signature <= fold_shares();
      end
    end
    if (rst_n && out_valid) begin
      outputs <= outputs + 1;
      if (result_tags.size() == 0 || out_tag != 16'(result_tags[0]) || out_data !== expect_mem[int'(out_tag)]) begin
        $error("result %0d tag %0d: got %h expected %h", outputs, out_tag, out_data, expect_mem[int'(out_tag)]);
        errors <= errors + 1;
      end
      if (result_tags.size() != 0) begin
        void'(result_tags.pop_front());
      end
    end
  end

  function automatic logic [63:0] fold_shares();
    logic [63:0] folded = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 400; i++) begin
        folded[(q * 400 + i) % 64] ^= u_dut.slot1_q[q][i];
      end
    end
    return folded;
  endfunction

  // DRIVER
  task automatic send_block(input int index, input int tag);
    repeat (int'(gap_mem[index])) @(negedge clk);
    in_valid = 1'b1;
    in_share0 = share0_mem[index];
    in_share1 = share1_mem[index];
    in_first = flag_mem[index][0];
    in_last = flag_mem[index][1];
    in_tag = 16'(tag);
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    if (in_last) begin
      result_tags.push_back(tag);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_share0 = {34{$urandom}};
    in_share1 = {34{$urandom}};
    in_first = 1'($urandom);
    in_last = 1'($urandom);
  endtask

  initial begin
    int tag;
    if (!$value$plusargs("blocks=%d", blocks) || !$value$plusargs("hashes=%d", hashes)) begin
      $fatal(1, "give +blocks= and +hashes=");
    end
    if (!$value$plusargs("ent_seed=%d", ent_seed)) begin
      ent_seed = 1;
    end
    void'($urandom(ent_seed));
    $readmemh("share0.hex", share0_mem);
    $readmemh("share1.hex", share1_mem);
    $readmemh("flags.hex", flag_mem);
    $readmemh("gaps.hex", gap_mem);
    $readmemh("expect.hex", expect_mem);

    // RESET WITHOUT ENTROPY
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last = 1'b1;
    repeat (200) @(negedge clk);
    if (seeded || beats != 0) begin
      $error("seeded without entropy");
      errors++;
    end
    in_valid = 1'b0;

    // SEEDING
    entropy_on = 1'b1;
    while (!seeded) begin
      @(negedge clk);
    end
    $display("seeded after %0d beats at cycle %0d", beats, cycle);

    // HASHES
    tag = 0;
    for (int b = 0; b < blocks; b++) begin
      send_block(b, tag);
      if (flag_mem[b][1]) begin
        tag++;
      end
    end
    repeat (PERM_CYCLES + 200) @(negedge clk);

    if (outputs != hashes) begin
      $error("%0d results for %0d hashes", outputs, hashes);
      errors++;
    end
    if (perms != blocks) begin
      $error("%0d permutations for %0d blocks", perms, blocks);
      errors++;
    end
    if (beats != 7 * (1 + blocks / 64)) begin
      $error("%0d entropy beats taken, expected %0d", beats, 7 * (1 + blocks / 64));
      errors++;
    end

    // CORE RESET IN MID-PERMUTATION
    // The cut permutation gives no result, the core waits for seven new beats,
    // and the first hash then runs again from a cleared state.
    in_valid = 1'b1;
    in_share0 = share0_mem[0];
    in_share1 = share1_mem[0];
    in_first = 1'b1;
    in_last = 1'b1;
    in_tag = 16'd0;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (50) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reset_beats = beats;
    @(negedge clk);
    if (seeded || in_ready) begin
      $error("seeded flag survived the core reset");
      errors++;
    end
    gap_mem[0] = 8'd0;
    send_block(0, 0);
    repeat (PERM_CYCLES + 20) @(negedge clk);
    if (outputs != hashes + 1 || beats - reset_beats != 7) begin
      $error("after the reset: %0d results, %0d beats", outputs - hashes, beats - reset_beats);
      errors++;
    end
    $display("longest permutation %0d cycles", longest);
    $display("entropy beats %0d", beats);
    $display("share signature %h", share_signature);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", hashes + 1);
    end else begin
      $display("%0d passed, %0d failed", hashes + 1 - errors, errors);
    end
    $finish;
  end

endmodule
