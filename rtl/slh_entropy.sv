// DRBG port that requests reseed beats for the masked core's PRNG.
module slh_entropy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] ent_data,
  input  logic        ent_valid,
  output logic        ent_ready,
  input  logic        perm_done,
  output logic        seed_valid,
  input  logic        seed_ready,
  output logic [63:0] seed_data
);

  localparam logic [2:0] RESEED_BEATS = 3'd7;

  logic [63:0] port_data_q;       // sampled every cycle next to the pins
  logic        port_valid_q;
  logic        asked_q;           // ent_ready was high in the sampled cycle
  logic        ready_q;
  logic [2:0]  wanted_q;
  logic [5:0]  perm_count_q;
  logic        seed_valid_q;
  logic [63:0] seed_data_q;
  logic        seed_clk;
  logic        arrived;
  logic        reseed_due;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    port_data_q <= ent_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      asked_q <= 1'b0;
    end else begin
      port_valid_q <= ent_valid;
      asked_q <= ready_q;
    end
  end

  assign arrived = port_valid_q & asked_q;

  // REQUEST POLICY
  // Ready is raised for one cycle at a time and only with the seed register
  // empty, so a beat taken at the pins always has a place two cycles later.
  // Reseeds need a few beats per thousands of cycles, so the rate does not matter.
  assign reseed_due = perm_done & (perm_count_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wanted_q <= RESEED_BEATS;
      perm_count_q <= 6'd0;
    end else begin
      ready_q <= (wanted_q != 3'd0) & ~ready_q & ~asked_q & ~seed_valid_q;
      if (perm_done) begin
        perm_count_q <= perm_count_q + 6'd1;
      end
      if (reseed_due) begin
        wanted_q <= RESEED_BEATS;
      end else if (arrived) begin
        wanted_q <= wanted_q - 3'd1;
      end
    end
  end

  assign ent_ready = ready_q & rst_n;

  // SEED REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
    end else if (arrived) begin
      seed_valid_q <= 1'b1;
    end else if (seed_ready) begin
      seed_valid_q <= 1'b0;
    end
  end

  slh_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (test_mode),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data_q <= port_data_q;
  end

  assign seed_valid = seed_valid_q;
  assign seed_data = seed_data_q;

endmodule
