// Seed store: SK.seed and SK.prf in two shares, PK.seed and PK.root, loaded from the input stream.
module slh_seed_store
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   set,

  // LOAD COMMANDS
  input  logic         load_start,
  input  logic         load_public,     // LOAD_PUBLIC, else LOAD_KEY
  output logic         load_done,       // one cycle
  output logic         load_short,      // with load_done, FORMAT

  // INPUT STREAM QUEUE
  input  logic         word_valid,
  input  logic [63:0]  word,
  input  logic [7:0]   word_keep,       // all ones but on a segment's last beat
  input  logic         word_last,
  output logic         word_take,

  // ROOT FROM KEYGEN
  input  logic         root_load,
  input  logic [255:0] root_data,

  // SEEDS
  output logic [255:0] sk_seed_share0,
  output logic [255:0] sk_seed_share1,
  output logic [255:0] sk_prf_share0,
  output logic [255:0] sk_prf_share1,
  output logic [255:0] pk_seed,
  output logic [255:0] pk_root,
  output logic         key_loaded
);

  localparam logic [2:0] VALUE_SK_SEED0 = 3'd0;
  localparam logic [2:0] VALUE_SK_SEED1 = 3'd1;
  localparam logic [2:0] VALUE_SK_PRF0 = 3'd2;
  localparam logic [2:0] VALUE_SK_PRF1 = 3'd3;
  localparam logic [2:0] VALUE_PK_SEED = 3'd4;
  localparam logic [2:0] VALUE_PK_ROOT = 3'd5;

  logic [2:0]   node_words;
  logic [255:0] node_mask;

  assign node_words = set_node_words(set);
  assign node_mask = {256{1'b1}} >> (9'd256 - {node_words, 6'd0});

  // LOAD SEQUENCE
  logic       loading_q;
  logic       dropping_q;
  logic [2:0] value_q;
  logic [1:0] word_q;
  logic       last_word;
  logic       last_value;
  logic       word_full;
  logic       take;

  assign last_word = (3'(word_q) == node_words - 3'd1);
  assign last_value = (value_q == VALUE_PK_ROOT);
  assign word_full = (word_keep == 8'hFF);
  assign take = (loading_q || dropping_q) && word_valid;
  assign word_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      dropping_q <= 1'b0;
      load_done <= 1'b0;
      load_short <= 1'b0;
    end else begin
      load_done <= 1'b0;
      load_short <= 1'b0;
      if (load_start) begin
        loading_q <= 1'b1;
      end else if (loading_q && take) begin
        // A last beat that keeps fewer than eight bytes leaves the segment
        // short, even when it brings the last word.
        if (last_word && last_value) begin
          loading_q <= 1'b0;
          dropping_q <= !word_last;
          load_done <= word_last;
          load_short <= !word_full;
        end else if (word_last) begin
          loading_q <= 1'b0;
          load_done <= 1'b1;
          load_short <= 1'b1;
        end
      end else if (dropping_q && take && word_last) begin
        dropping_q <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      value_q <= load_public ? VALUE_PK_SEED : VALUE_SK_SEED0;
      word_q <= '0;
    end else if (loading_q && take) begin
      if (last_word) begin
        word_q <= '0;
        value_q <= value_q + 3'd1;
      end else begin
        word_q <= word_q + 2'd1;
      end
    end
  end

  // SEED REGISTERS
  // Secrets clear at reset and whenever a load starts, so a short LOAD_KEY
  // leaves no key behind. Each word of each value is a bank on its own gate.
  localparam int VALUES = 6;

  logic                     key_done;
  logic                     load_public_q;
  logic                     clear;
  logic                     load_word;
  logic [255:0]             root_masked;
  logic [VALUES-1:0][255:0] values;

  assign key_done = loading_q && take && last_word && last_value && word_full;
  assign clear = !rst_n || load_start;
  assign load_word = loading_q && take;
  assign root_masked = root_data & node_mask;

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_public_q <= load_public;
    end
  end

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    for (genvar position = 0; position < 4; position++) begin : g_word
      logic        taken;
      logic        word_load;
      logic        word_clk;
      logic [63:0] value_word_q;

      slh_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      // The root takes the stream words of every value past PK.seed, and the
      // whole keygen root when no stream word is taken.
      if (value == int'(VALUE_PK_ROOT)) begin : g_root
        assign taken = load_word && (value_q >= VALUE_PK_ROOT) && (word_q == 2'(position));
        assign word_load = clear || taken || (!load_word && root_load);

        always_ff @(posedge word_clk) begin
          if (clear) begin
            value_word_q <= '0;
          end else if (load_word) begin
            value_word_q <= word;
          end else begin
            value_word_q <= root_masked[64*position +: 64];
          end
        end
      end else begin : g_share
        assign taken = load_word && (value_q == 3'(value)) && (word_q == 2'(position));
        assign word_load = clear || taken;

        always_ff @(posedge word_clk) begin
          if (clear) begin
            value_word_q <= '0;
          end else begin
            value_word_q <= word;
          end
        end
      end

      assign values[value][64*position +: 64] = value_word_q;
    end
  end

  assign sk_seed_share0 = values[VALUE_SK_SEED0];
  assign sk_seed_share1 = values[VALUE_SK_SEED1];
  assign sk_prf_share0 = values[VALUE_SK_PRF0];
  assign sk_prf_share1 = values[VALUE_SK_PRF1];
  assign pk_seed = values[VALUE_PK_SEED];
  assign pk_root = values[VALUE_PK_ROOT];

  // KEY FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_loaded <= 1'b0;
    end else begin
      if (load_start) begin
        key_loaded <= 1'b0;
      end
      if (key_done && !load_public_q) begin
        key_loaded <= 1'b1;
      end
    end
  end

endmodule
