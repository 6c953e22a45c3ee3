// Mask generator of the masked Keccak core, reseeded in 64-bit beats.
module slh_prng (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         step,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,
  output logic         seeded,
  output logic [399:0] fresh
);

  // The state is a Fibonacci LFSR on the primitive trinomial x^521 + x^32 + 1,
  // advanced 400 steps per cycle. Its nearer tap lies 489 bits back, further
  // than one step, so every new bit is one XOR of two current bits, and the
  // masks are the 400 bits that leave the register, taken straight from flops.
  // Each sequence bit is used once, and the masks of one cycle are linearly
  // independent.
  localparam int STATE_BITS = 521;
  localparam int STEP_BITS = 400;
  localparam int TAP_LAG = 32;
  localparam int SEED_BEATS = 7;
  localparam int CLEARED_BITS = STATE_BITS - 64 * SEED_BEATS;

  logic [STATE_BITS-1:CLEARED_BITS] upper_q;
  logic [CLEARED_BITS-1:0] lower_q;
  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] stepped;
  logic [STATE_BITS-1:0] reseeded;
  logic [63:0]           wrapped;
  logic [2:0]            beat_count_q;
  logic                  take;
  logic                  state_enable;
  logic                  state_clk;

  assign seed_ready = ~step;
  assign take = seed_valid & ~step;
  assign seeded = (beat_count_q == 3'(SEED_BEATS));

  // SEED COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
    end else if (take && !seeded) begin
      beat_count_q <= beat_count_q + 3'd1;
    end
  end

  // STEP BY 400
  assign stepped = {state[STEP_BITS+TAP_LAG-1:TAP_LAG] ^ state[STEP_BITS-1:0], state[STATE_BITS-1:STEP_BITS]};

  // RESEED
  // Beats rotate the state by 64 and are XORed in at the bottom. Before the
  // first seeding the top word is dropped instead, so seven beats replace 448
  // bits and reset clears the other 73, which leaves no unknown state.
  assign wrapped = state[STATE_BITS-1:STATE_BITS-64] & {64{seeded}};
  assign reseeded = {state[STATE_BITS-65:0], wrapped ^ seed_data};

  assign state_enable = step | take | ~rst_n;

  slh_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (state_enable),
    .test_enable(test_mode),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      lower_q <= '0;
    end else if (step) begin
      lower_q <= stepped[CLEARED_BITS-1:0];
    end else begin
      lower_q <= reseeded[CLEARED_BITS-1:0];
    end
  end

  always_ff @(posedge state_clk) begin
    if (step) begin
      upper_q <= stepped[STATE_BITS-1:CLEARED_BITS];
    end else begin
      upper_q <= reseeded[STATE_BITS-1:CLEARED_BITS];
    end
  end

  assign state = {upper_q, lower_q};

  assign fresh = state[STEP_BITS-1:0];

endmodule
