// Beat queue through a pair of stream buffers, shared by both stream ports.
module slh_stream_queue #(
  parameter int DEPTH = 4,   // head queue entries
  parameter int MARKS = 4    // last beats held in the buffers
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PUSH
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_keep,
  input  logic        push_last,
  output logic [9:0]  beats_next,
  output logic [2:0]  marks_next,

  // HEAD
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_keep,
  output logic        head_last,
  input  logic        head_take,

  // STREAM BUFFERS
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata_even,
  output logic [63:0] mem_wdata_odd,
  input  logic [63:0] mem_rdata_even,
  input  logic [63:0] mem_rdata_odd
);

  // Even beats go to one buffer and odd beats to the other at one address, so
  // a pair write or a pair read uses both ports for one cycle. Pair writes
  // never fall in adjacent cycles, which leaves every other cycle for reads.

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic [9:0] seq;
    logic [7:0] keep;
  } mark_t;

  // STATE
  logic [9:0]  beats_q;
  logic        even_valid_q;
  logic [63:0] even_data_q;
  logic [8:0]  pairs_q;
  logic [7:0]  write_addr_q;
  logic [7:0]  read_addr_q;
  logic        read_pending_q;
  logic [9:0]  push_seq_q;
  logic [9:0]  head_seq_q;
  logic [2:0]  head_count_q;
  logic        head_valid_q;
  beat_t       head_q [DEPTH];
  logic [2:0]  mark_count_q;
  mark_t       mark_q [MARKS];

  // ROUTING
  logic       pop;
  logic [2:0] head_base;
  logic       direct;
  logic       even_out;
  logic       push_out;
  logic       write_now;
  logic       even_load;
  logic       read_now;
  logic       mark_push;

  assign pop = head_take & head_valid_q;
  assign head_base = head_count_q - 3'(pop);

  // Beats skip the buffers only when nothing older is stored or in flight
  assign direct = (pairs_q == 9'd0) & ~read_pending_q;
  assign even_out = direct & even_valid_q & (head_base < 3'(DEPTH));
  assign push_out = direct & push_valid & (even_valid_q ? (even_out & (head_base < 3'(DEPTH - 1))) : (head_base < 3'(DEPTH)));
  assign write_now = push_valid & ~push_out & even_valid_q & ~even_out;
  assign even_load = push_valid & ~push_out & ~write_now;
  assign mark_push = push_valid & ~push_out & push_last;

  // Room for two more beats after any landing read
  assign read_now = (pairs_q != 9'd0) & ~write_now & (read_pending_q ? (head_base == 3'd0) : (head_base <= 3'(DEPTH - 2)));

  assign mem_enable = write_now | read_now;
  assign mem_write = write_now;
  assign mem_addr = write_now ? write_addr_q : read_addr_q;
  assign mem_wdata_even = even_data_q;
  assign mem_wdata_odd = push_data;

  // ENTERING BEATS
  logic  first_valid;
  logic  second_valid;
  logic  first_marked;
  logic  first_hit;
  logic  second_hit;
  beat_t first_beat;
  beat_t second_beat;
  beat_t push_beat;
  logic [1:0] mark_pops;
  logic [9:0] second_seq;

  assign first_valid = read_pending_q | even_out | (push_out & ~even_valid_q);
  assign second_valid = read_pending_q | (push_out & even_valid_q);
  assign first_marked = read_pending_q | even_out;
  assign second_seq = head_seq_q + 10'd1;

  assign first_hit = first_marked & (mark_count_q != 3'd0) & (mark_q[0].seq == head_seq_q);
  assign second_hit = read_pending_q & (first_hit ? ((mark_count_q > 3'd1) & (mark_q[1].seq == second_seq)) : ((mark_count_q != 3'd0) & (mark_q[0].seq == second_seq)));
  assign mark_pops = 2'(first_hit) + 2'(second_hit);

  assign push_beat.data = push_data;
  assign push_beat.keep = push_last ? push_keep : 8'hFF;
  assign push_beat.last = push_last;

  always_comb begin
    if (first_marked) begin
      first_beat.data = read_pending_q ? mem_rdata_even : even_data_q;
      first_beat.keep = first_hit ? mark_q[0].keep : 8'hFF;
      first_beat.last = first_hit;
    end else begin
      first_beat = push_beat;
    end

    if (read_pending_q) begin
      second_beat.data = mem_rdata_odd;
      second_beat.keep = second_hit ? (first_hit ? mark_q[1].keep : mark_q[0].keep) : 8'hFF;
      second_beat.last = second_hit;
    end else begin
      second_beat = push_beat;
    end
  end

  // CONTROL REGISTERS
  logic [2:0] head_count_next;
  logic [2:0] mark_base;

  assign head_count_next = head_base + 3'(first_valid) + 3'(second_valid);
  assign mark_base = mark_count_q - 3'(mark_pops);
  assign beats_next = beats_q + 10'(push_valid) - 10'(pop);
  assign marks_next = mark_base + 3'(mark_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
      even_valid_q <= 1'b0;
      pairs_q <= '0;
      write_addr_q <= '0;
      read_addr_q <= '0;
      read_pending_q <= 1'b0;
      push_seq_q <= '0;
      head_seq_q <= '0;
      head_count_q <= '0;
      head_valid_q <= 1'b0;
      mark_count_q <= '0;
    end else begin
      beats_q <= beats_next;
      even_valid_q <= even_load | (even_valid_q & ~even_out & ~push_valid);
      pairs_q <= pairs_q + 9'(write_now) - 9'(read_now);
      write_addr_q <= write_addr_q + 8'(write_now);
      read_addr_q <= read_addr_q + 8'(read_now);
      read_pending_q <= read_now;
      push_seq_q <= push_seq_q + 10'(push_valid);
      head_seq_q <= head_seq_q + 10'(first_valid) + 10'(second_valid);
      head_count_q <= head_count_next;
      head_valid_q <= head_count_next != 3'd0;
      mark_count_q <= marks_next;
    end
  end

  // DATA REGISTERS
  logic even_clk;

  slh_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data_q <= push_data;
  end

  // Head queue shifts toward entry 0 and appends behind the survivors. An
  // entry is clocked only when it moves or takes a new beat.
  for (genvar i = 0; i < DEPTH; i++) begin : g_head
    logic  kept;
    logic  shift;
    logic  first_here;
    logic  second_here;
    logic  entry_load;
    logic  entry_clk;
    beat_t appended;
    beat_t entry_d;
    beat_t entry_q;

    assign kept = 3'(i) < head_base;
    assign first_here = (3'(i) == head_base) & first_valid;
    assign second_here = ~kept & (3'(i) == head_base + 3'd1) & second_valid;
    assign appended = first_here ? first_beat : second_beat;

    if (i < DEPTH - 1) begin : g_inner
      assign shift = kept & pop;
      assign entry_d = kept ? head_q[i + 1] : appended;
    end else begin : g_tail
      assign shift = 1'b0;
      assign entry_d = appended;
    end

    assign entry_load = shift | first_here | second_here;

    slh_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_d;
    end

    assign head_q[i] = entry_q;
  end

  // Marks shift toward entry 0 as last beats leave and append behind the
  // survivors, each entry on its own gate.
  mark_t mark_new;

  assign mark_new = '{seq: push_seq_q, keep: push_keep};

  for (genvar i = 0; i < MARKS; i++) begin : g_mark
    logic  kept;
    logic  moves;         // a pop brings a later mark into this entry
    logic  mark_load;
    logic  mark_clk;
    mark_t mark_d;
    mark_t mark_entry_q;

    assign kept = 3'(i) < mark_base;

    if (i + 2 < MARKS) begin : g_inner
      assign moves = (mark_pops == 2'd1) | (mark_pops == 2'd2);
      assign mark_d = kept ? ((mark_pops == 2'd1) ? mark_q[i + 1] : mark_q[i + 2]) : mark_new;
    end else if (i + 1 < MARKS) begin : g_next_to_last
      assign moves = mark_pops == 2'd1;
      assign mark_d = kept ? mark_q[i + 1] : mark_new;
    end else begin : g_last
      assign moves = 1'b0;
      assign mark_d = mark_new;
    end

    assign mark_load = (kept & moves) | ((3'(i) == mark_base) & mark_push);

    slh_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (mark_load),
      .test_enable (test_mode),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      mark_entry_q <= mark_d;
    end

    assign mark_q[i] = mark_entry_q;
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q[0].data;
  assign head_keep = head_q[0].keep;
  assign head_last = head_q[0].last;

endmodule
