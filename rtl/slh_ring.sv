// Keccak ring of R round units with the unit 0 input mux and result capture.
module slh_ring #(
  parameter int R     = slh_pkg::ROUND_UNITS,
  parameter int TAG_W = slh_pkg::TAG_W
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // JOB START
  output logic                           issue_next,
  input  logic                           start_valid,
  input  logic [slh_pkg::RATE_BITS-1:0]  start_block,
  input  logic                           start_more,
  input  logic                           start_md,
  input  logic [TAG_W-1:0]               start_tag,

  // NEXT BLOCK
  input  logic                           absorb_valid,
  input  logic [slh_pkg::RATE_BITS-1:0]  absorb_block,
  input  logic                           absorb_last,
  output logic                           absorb_take,

  // RESULTS
  output logic                           done_valid,
  output logic [TAG_W-1:0]               done_tag,
  output logic [slh_pkg::NODE_BITS-1:0]  digest,
  output logic                           md_valid,
  output logic [slh_pkg::MD_BITS-1:0]    md,

  // STATUS
  output logic                           busy,
  output logic                           hold
);

  localparam int STATE_BITS  = slh_pkg::STATE_BITS;
  localparam int STATE_LANES = STATE_BITS / 64;
  localparam int RATE_LANES  = slh_pkg::RATE_BITS / 64;
  localparam int LAST        = R - 1;
  localparam logic [4:0] FINAL_ROUND = 5'd23;

  // SLOTS
  logic [R-1:0]          valid_q;
  logic [R-1:0]          valid_next;
  logic [R-1:0]          valid_d;
  logic [R-1:0]          slot_more;
  logic [R-1:0]          slot_md;
  logic [4:0]            slot_round [R];
  logic [TAG_W-1:0]      slot_tag [R];
  logic [R-1:0]          more_next;
  logic [R-1:0]          md_next;
  logic [4:0]            round_next [R];
  logic [TAG_W-1:0]      tag_next [R];
  logic [R-1:0]          unit_enable;
  logic [STATE_BITS-1:0] unit_in [R];
  logic [STATE_BITS-1:0] unit_out [R];

  // UNIT 0 ENTRY
  logic                  entry_valid;
  logic [4:0]            entry_round;
  logic                  entry_more;
  logic                  entry_md;
  logic [TAG_W-1:0]      entry_tag;
  logic [STATE_BITS-1:0] entry_state;

  // LOOKAHEAD
  logic                  next_valid;
  logic [4:0]            next_round;
  logic                  next_more;
  logic                  next_md;
  logic                  finish_d;
  logic                  fresh_d;
  logic                  absorb_d;
  logic                  hold_d;
  logic                  continue_d;
  logic                  capture_d;
  logic                  md_capture_d;

  // CONTROL REGISTERS
  logic                   fresh_q;
  logic                   absorb_q;
  logic                   hold_q;
  logic                   continue_q;
  logic                   capture_q;
  logic                   md_capture_q;
  logic                   done_valid_q;
  logic                   md_valid_q;
  logic [STATE_LANES-1:0][3:0] fresh_lane_q;    // a copy of the fresh select per quarter lane
  logic [RATE_LANES-1:0][1:0]  absorb_lane_q;   // a copy of the absorb select per half lane

  // RESULT REGISTERS
  logic                          digest_clk;
  logic                          md_clk;
  logic [slh_pkg::NODE_BITS-1:0] digest_q;
  logic [slh_pkg::MD_BITS-1:0]   message_digest_q;
  logic [TAG_W-1:0]              done_tag_q;

  // ENTRY SLOT
  always_comb begin
    if (fresh_q) begin
      entry_valid = start_valid;
      entry_round = 5'd0;
      entry_more  = start_more;
      entry_md    = start_md;
      entry_tag   = start_tag;
    end else if (absorb_q) begin
      entry_valid = 1'b1;
      entry_round = 5'd0;
      entry_more  = ~absorb_last;
      entry_md    = slot_md[LAST];
      entry_tag   = slot_tag[LAST];
    end else begin
      entry_valid = 1'b1;
      entry_round = slot_round[LAST] + 5'd1;
      entry_more  = slot_more[LAST];
      entry_md    = slot_md[LAST];
      entry_tag   = slot_tag[LAST];
    end
  end

  // ENTRY STATE
  // The fresh block takes a single mux level because it arrives late from the node buffer read.
  for (genvar l = 0; l < STATE_LANES; l++) begin : gen_entry
    if (l < RATE_LANES) begin : gen_rate
      for (genvar q = 0; q < 4; q++) begin : gen_quarter
        assign entry_state[64*l+16*q +: 16] = fresh_lane_q[l][q] ? start_block[64*l+16*q +: 16]
                                              : unit_out[LAST][64*l+16*q +: 16] ^ (absorb_block[64*l+16*q +: 16] & {16{absorb_lane_q[l][q/2]}});
      end
    end else begin : gen_capacity
      for (genvar q = 0; q < 4; q++) begin : gen_quarter
        assign entry_state[64*l+16*q +: 16] = unit_out[LAST][64*l+16*q +: 16] & {16{~fresh_lane_q[l][q]}};
      end
    end
  end

  // ROUND UNITS
  for (genvar k = 0; k < R; k++) begin : gen_unit
    logic             slot_clk;
    logic [4:0]       round_q;
    logic             more_q;
    logic             md_q;
    logic [TAG_W-1:0] tag_q;

    if (k == 0) begin : gen_entry_slot
      assign valid_next[k] = entry_valid;
      assign round_next[k] = entry_round;
      assign more_next[k]  = entry_more;
      assign md_next[k]    = entry_md;
      assign tag_next[k]   = entry_tag;
      assign unit_in[k]    = entry_state;
      assign unit_enable[k] = start_valid | continue_q;
    end else begin : gen_chain_slot
      logic enable_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= valid_d[k-1] & ~hold_d;
        end
      end

      assign valid_next[k] = valid_q[k-1];
      assign round_next[k] = slot_round[k-1] + 5'd1;
      assign more_next[k]  = slot_more[k-1];
      assign md_next[k]    = slot_md[k-1];
      assign tag_next[k]   = slot_tag[k-1];
      assign unit_in[k]    = unit_out[k-1];
      assign unit_enable[k] = enable_q;
    end

    slh_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (unit_enable[k]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      round_q <= round_next[k];
      more_q  <= more_next[k];
      md_q    <= md_next[k];
      tag_q   <= tag_next[k];
    end

    assign slot_round[k] = round_q;
    assign slot_more[k]  = more_q;
    assign slot_md[k]    = md_q;
    assign slot_tag[k]   = tag_q;

    slh_round_unit u_unit (
      .clk         (clk),
      .test_mode   (test_mode),
      .enable      (unit_enable[k]),
      .state_in    (unit_in[k]),
      .round_index (slot_round[k]),
      .state_out   (unit_out[k])
    );
  end

  // VALID BITS
  assign valid_d = hold_q ? valid_q : valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  // LOOKAHEAD
  // Decide for the slot that sits in the last unit next cycle. A held slot stays there.
  assign next_valid = valid_d[LAST];
  assign next_round = hold_q ? slot_round[LAST] : round_next[LAST];
  assign next_more  = hold_q ? slot_more[LAST] : more_next[LAST];
  assign next_md    = hold_q ? slot_md[LAST] : md_next[LAST];

  assign finish_d     = next_valid & (next_round == FINAL_ROUND);
  assign fresh_d      = ~next_valid | (finish_d & ~next_more);
  assign absorb_d     = finish_d & next_more;
  assign capture_d    = finish_d & ~next_more;
  assign md_capture_d = capture_d & next_md;

  // Assume absorb_valid stays high once raised, so a block seen now will still be there next cycle.
  assign hold_d     = absorb_d & ~absorb_valid;
  assign continue_d = ~fresh_d & ~hold_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q       <= 1'b1;
      absorb_q      <= 1'b0;
      hold_q        <= 1'b0;
      continue_q    <= 1'b0;
      capture_q     <= 1'b0;
      md_capture_q  <= 1'b0;
      fresh_lane_q  <= '1;
      absorb_lane_q <= '0;
    end else begin
      fresh_q       <= fresh_d;
      absorb_q      <= absorb_d;
      hold_q        <= hold_d;
      continue_q    <= continue_d;
      capture_q     <= capture_d;
      md_capture_q  <= md_capture_d;
      fresh_lane_q  <= {(4 * STATE_LANES){fresh_d}};
      absorb_lane_q <= {(2 * RATE_LANES){absorb_d}};
    end
  end

  assign issue_next  = fresh_d;
  assign absorb_take = absorb_q & ~hold_q;

  // RESULT CAPTURE
  slh_clock_gate u_digest_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (test_mode),
    .gated_clk   (digest_clk)
  );

  slh_clock_gate u_md_gate (
    .clk         (clk),
    .enable      (md_capture_q),
    .test_enable (test_mode),
    .gated_clk   (md_clk)
  );

  always_ff @(posedge digest_clk) begin
    digest_q   <= unit_out[LAST][slh_pkg::NODE_BITS-1:0];
    done_tag_q <= slot_tag[LAST];
  end

  always_ff @(posedge md_clk) begin
    message_digest_q <= unit_out[LAST][slh_pkg::MD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      md_valid_q   <= 1'b0;
    end else begin
      done_valid_q <= capture_q;
      md_valid_q   <= md_capture_q;
    end
  end

  // OUTPUTS
  assign done_valid = done_valid_q;
  assign done_tag   = done_tag_q;
  assign digest     = digest_q;
  assign md_valid   = md_valid_q;
  assign md         = message_digest_q;
  assign busy       = |valid_q;
  assign hold       = hold_q;

  // PROTOCOL CHECKS
  start_after_issue : assert property (@(posedge clk) disable iff (!rst_n) start_valid |-> $past(issue_next));
  take_needs_block  : assert property (@(posedge clk) disable iff (!rst_n) absorb_take |-> absorb_valid);
  block_stays       : assert property (@(posedge clk) disable iff (!rst_n) absorb_valid & ~absorb_take |=> absorb_valid);
  one_multi_block   : assert property (@(posedge clk) disable iff (!rst_n) start_valid & start_more |-> (valid_q & slot_more) == '0);

endmodule
