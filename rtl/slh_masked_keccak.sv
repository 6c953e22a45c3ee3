// Two-share Keccak-f[1600] core with DOM chi for the PRF calls on the secret seeds.
module slh_masked_keccak
  import slh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [RATE_BITS-1:0] in_share0,
  input  logic [RATE_BITS-1:0] in_share1,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_W-1:0]     in_tag,
  output logic                 out_valid,
  output logic [NODE_BITS-1:0] out_data,
  output logic [TAG_W-1:0]     out_tag,
  output logic                 perm_done,
  input  logic                 seed_valid,
  output logic                 seed_ready,
  input  logic [63:0]          seed_data,
  output logic                 seeded
);

  // A round takes five cycles: the linear layer on the whole state, then chi on
  // one quarter of the rows per cycle. The quarters shift one slot down per chi
  // cycle, so the gadgets always read slot 0, and after the fourth chi cycle
  // quarters 0 to 2 stand in slots 1 to 3 and quarter 3 sits in the gadget
  // registers. The next linear layer folds quarter 3 and iota in on its way.
  localparam int QUARTER_BITS = STATE_BITS / 4;
  localparam int ROUNDS = 24;

  localparam int RHO [25] = '{
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14
  };

  // INDEXING
  // Slot bit p holds row (y, z) of quarter q at p = 25 * (z mod 16) + 5 * y + x.
  // Both functions are called with constants only, so they vanish at elaboration.
  function automatic int state_index(input int quarter, input int position);
    int x;
    int y;
    int z;
    x = position % 5;
    y = (position / 5) % 5;
    z = 16 * quarter + position / 25;
    return 64 * (x + 5 * y) + z;
  endfunction

  function automatic logic [QUARTER_BITS-1:0] column_mask(input int first, input int last);
    logic [QUARTER_BITS-1:0] mask;
    for (int p = 0; p < QUARTER_BITS; p++) begin
      mask[p] = (p % 5 >= first) && (p % 5 <= last);
    end
    return mask;
  endfunction

  localparam logic [QUARTER_BITS-1:0] COLUMNS_0_TO_2 = column_mask(0, 2);
  localparam logic [QUARTER_BITS-1:0] COLUMNS_0_TO_3 = column_mask(0, 3);
  localparam logic [QUARTER_BITS-1:0] COLUMNS_3_TO_4 = column_mask(3, 4);
  localparam logic [QUARTER_BITS-1:0] COLUMN_4 = column_mask(4, 4);

  function automatic logic [63:0] rotate_left(input logic [63:0] lane, input int amount);
    return (lane << amount) | (lane >> (64 - amount));
  endfunction

  // THETA RHO PI
  function automatic logic [STATE_BITS-1:0] linear_layer(input logic [STATE_BITS-1:0] a);
    logic [63:0] column [5];
    logic [63:0] effect [5];
    logic [STATE_BITS-1:0] b;
    for (int x = 0; x < 5; x++) begin
      column[x] = a[64*x +: 64] ^ a[64*(x+5) +: 64] ^ a[64*(x+10) +: 64] ^ a[64*(x+15) +: 64] ^ a[64*(x+20) +: 64];
    end
    for (int x = 0; x < 5; x++) begin
      effect[x] = column[(x+4)%5] ^ rotate_left(column[(x+1)%5], 1);
    end
    for (int x = 0; x < 5; x++) begin
      for (int y = 0; y < 5; y++) begin
        b[64*(y + 5*((2*x + 3*y) % 5)) +: 64] = rotate_left(a[64*(x+5*y) +: 64] ^ effect[x], RHO[x+5*y]);
      end
    end
    return b;
  endfunction

  // IOTA
  // Round constants keep only bits 0, 1, 3, 7, 15, 31 and 63, stored in seven flops.
  function automatic logic [6:0] iota_bits(input logic [4:0] round);
    case (round)
      5'd0:    return 7'b0000001;
      5'd1:    return 7'b0011010;
      5'd2:    return 7'b1011110;
      5'd3:    return 7'b1110000;
      5'd4:    return 7'b0011111;
      5'd5:    return 7'b0100001;
      5'd6:    return 7'b1111001;
      5'd7:    return 7'b1010101;
      5'd8:    return 7'b0001110;
      5'd9:    return 7'b0001100;
      5'd10:   return 7'b0110101;
      5'd11:   return 7'b0100110;
      5'd12:   return 7'b0111111;
      5'd13:   return 7'b1001111;
      5'd14:   return 7'b1011101;
      5'd15:   return 7'b1010011;
      5'd16:   return 7'b1010010;
      5'd17:   return 7'b1001000;
      5'd18:   return 7'b0010110;
      5'd19:   return 7'b1100110;
      5'd20:   return 7'b1111001;
      5'd21:   return 7'b1011000;
      5'd22:   return 7'b0100001;
      default: return 7'b1110100;
    endcase
  endfunction

  logic                    busy_q;
  logic [2:0]              phase_q;        // 0 linear layer, 1 to 4 chi quarters
  logic [4:0]              round_q;
  logic                    last_q;
  logic                    reveal_q;
  logic                    perm_done_q;
  logic                    out_valid_q;
  logic [6:0]              iota_q;
  logic [TAG_W-1:0]        tag_q;
  logic [NODE_BITS-1:0]    out_data_q;
  logic [TAG_W-1:0]        out_tag_q;

  logic                    absorb;
  logic                    chi_cycle;
  logic                    load_linear;
  logic                    last_quarter;
  logic                    keep_state;

  logic [QUARTER_BITS-1:0] slot0_q [4];
  logic [QUARTER_BITS-1:0] slot1_q [4];
  logic [QUARTER_BITS-1:0] chi0;
  logic [QUARTER_BITS-1:0] chi1;
  logic [QUARTER_BITS-1:0] fresh;
  logic [QUARTER_BITS-1:0] not_x0;
  logic [QUARTER_BITS-1:0] x1;
  logic [QUARTER_BITS-1:0] y0;
  logic [QUARTER_BITS-1:0] y1;
  logic [QUARTER_BITS-1:0] a0;
  logic [QUARTER_BITS-1:0] a1;
  logic [STATE_BITS-1:0]   ordered0;
  logic [STATE_BITS-1:0]   ordered1;
  logic [63:0]             round_constant;
  logic [STATE_BITS-1:0]   folded0;
  logic [STATE_BITS-1:0]   folded1;
  logic [STATE_BITS-1:0]   linear0;
  logic [STATE_BITS-1:0]   linear1;
  logic [3:0][QUARTER_BITS-1:0] spread0;
  logic [3:0][QUARTER_BITS-1:0] spread1;
  logic [NODE_BITS-1:0]    unmasked;

  logic                    share_clk;
  logic                    gadget_clk;
  logic                    output_clk;
  logic [6:0]              handshake_age_q;

  // CONTROL
  assign in_ready = seeded & ~busy_q;
  assign absorb = in_valid & in_ready;
  assign chi_cycle = busy_q & (phase_q != 3'd0);
  assign load_linear = ~busy_q | (phase_q == 3'd0);
  assign last_quarter = busy_q & (phase_q == 3'd4) & (round_q == 5'(ROUNDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      phase_q <= 3'd0;
      round_q <= 5'd0;
      last_q <= 1'b0;
      reveal_q <= 1'b0;
      perm_done_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      perm_done_q <= last_quarter;
      reveal_q <= last_quarter & last_q;
      out_valid_q <= reveal_q;
      if (absorb) begin
        busy_q <= 1'b1;
        phase_q <= 3'd1;
        round_q <= 5'd0;
        last_q <= in_last;
      end else if (busy_q && phase_q == 3'd4) begin
        busy_q <= ~last_quarter;
        phase_q <= 3'd0;
        round_q <= round_q + 5'd1;
      end else if (busy_q) begin
        phase_q <= phase_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      tag_q <= in_tag;
    end
    if (busy_q && phase_q == 3'd4) begin
      iota_q <= iota_bits(round_q);
    end
  end

  // CLOCK GATES
  slh_clock_gate u_share_gate (
    .clk        (clk),
    .enable     (absorb | busy_q),
    .test_enable(test_mode),
    .gated_clk  (share_clk)
  );

  slh_clock_gate u_gadget_gate (
    .clk        (clk),
    .enable     (chi_cycle),
    .test_enable(test_mode),
    .gated_clk  (gadget_clk)
  );

  slh_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (reveal_q),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  // PRNG
  slh_prng u_prng (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (chi_cycle),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data (seed_data),
    .seeded    (seeded),
    .fresh     (fresh)
  );

  // FOLDED STATE
  for (genvar p = 0; p < QUARTER_BITS; p++) begin : gen_fold
    for (genvar q = 0; q < 3; q++) begin : gen_slot
      assign ordered0[state_index(q, p)] = slot0_q[q+1][p];
      assign ordered1[state_index(q, p)] = slot1_q[q+1][p];
    end
    assign ordered0[state_index(3, p)] = chi0[p];
    assign ordered1[state_index(3, p)] = chi1[p];
  end

  assign round_constant = {iota_q[6], 31'd0, iota_q[5], 15'd0, iota_q[4], 7'd0, iota_q[3], 3'd0, iota_q[2], 1'b0, iota_q[1:0]};
  assign folded0 = ordered0 ^ {{(STATE_BITS-64){1'b0}}, round_constant};
  assign folded1 = ordered1;

  // ABSORB AND LINEAR LAYER
  assign keep_state = busy_q | ~in_first;
  assign linear0 = linear_layer((folded0 & {STATE_BITS{keep_state}}) ^ {{(STATE_BITS-RATE_BITS){1'b0}}, in_share0 & {RATE_BITS{~busy_q}}});
  assign linear1 = linear_layer((folded1 & {STATE_BITS{keep_state}}) ^ {{(STATE_BITS-RATE_BITS){1'b0}}, in_share1 & {RATE_BITS{~busy_q}}});

  for (genvar q = 0; q < 4; q++) begin : gen_spread
    for (genvar p = 0; p < QUARTER_BITS; p++) begin : gen_bit
      assign spread0[q][p] = linear0[state_index(q, p)];
      assign spread1[q][p] = linear1[state_index(q, p)];
    end
  end

  // SHARE SLOTS
  always_ff @(posedge share_clk) begin
    if (load_linear) begin
      for (int q = 0; q < 4; q++) begin
        slot0_q[q] <= spread0[q];
        slot1_q[q] <= spread1[q];
      end
    end else begin
      for (int q = 0; q < 3; q++) begin
        slot0_q[q] <= slot0_q[q+1];
        slot1_q[q] <= slot1_q[q+1];
      end
      slot0_q[3] <= chi0;
      slot1_q[3] <= chi1;
    end
  end

  // CHI GADGETS
  // Row neighbours x+1 and x+2 are five-bit rotations within each row of slot 0.
  // Share 0 carries the inversion of chi, so only its copy of a[x+1] is inverted.
  assign a0 = slot0_q[0];
  assign a1 = slot1_q[0];
  assign not_x0 = ~(((slot0_q[0] >> 1) & COLUMNS_0_TO_3) | ((slot0_q[0] << 4) & COLUMN_4));
  assign x1 = ((slot1_q[0] >> 1) & COLUMNS_0_TO_3) | ((slot1_q[0] << 4) & COLUMN_4);
  assign y0 = ((slot0_q[0] >> 2) & COLUMNS_0_TO_2) | ((slot0_q[0] << 3) & COLUMNS_3_TO_4);
  assign y1 = ((slot1_q[0] >> 2) & COLUMNS_0_TO_2) | ((slot1_q[0] << 3) & COLUMNS_3_TO_4);

  slh_dom_and #(
    .WIDTH(QUARTER_BITS)
  ) u_chi (
    .clk    (gadget_clk),
    .x0     (not_x0),
    .x1     (x1),
    .y0     (y0),
    .y1     (y1),
    .addend0(a0),
    .addend1(a1),
    .fresh  (fresh),
    .out0   (chi0),
    .out1   (chi1)
  );

  // RESULT
  // Share 1 is held at zero by reveal_q outside the final cycle of a last block,
  // so the recombining XOR never sees both shares of an intermediate state.
  assign unmasked = folded0[NODE_BITS-1:0] ^ (folded1[NODE_BITS-1:0] & {NODE_BITS{reveal_q}});

  always_ff @(posedge output_clk) begin
    out_data_q <= unmasked;
    out_tag_q <= tag_q;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_tag = out_tag_q;
  assign perm_done = perm_done_q;

  // PERMUTATION LENGTH
  // The schedule is fixed, so every perm_done must follow its handshake by
  // exactly 120 cycles. The age of the last handshake saturates at 127 and
  // starts there after reset, so a permutation cut short by a core reset never
  // passes. Only the assertion reads the counter, so synthesis drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_age_q <= 7'd127;
    end else if (absorb) begin
      handshake_age_q <= 7'd1;
    end else if (handshake_age_q != 7'd127) begin
      handshake_age_q <= handshake_age_q + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) perm_done |-> handshake_age_q == 7'd120);

endmodule
