// Seed store: SK.seed and SK.prf in two shares, PK.seed and PK.root, loaded from the input stream.
module slh_seed_store
  import slh_pkg::*;
  import slh_jobs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  // leaves no key behind.
  logic key_done;
  logic load_public_q;

  assign key_done = loading_q && take && last_word && last_value && word_full;

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_public_q <= load_public;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sk_seed_share0 <= '0;
      sk_seed_share1 <= '0;
      sk_prf_share0 <= '0;
      sk_prf_share1 <= '0;
      pk_seed <= '0;
      pk_root <= '0;
      key_loaded <= 1'b0;
    end else begin
      if (load_start) begin
        sk_seed_share0 <= '0;
        sk_seed_share1 <= '0;
        sk_prf_share0 <= '0;
        sk_prf_share1 <= '0;
        pk_seed <= '0;
        pk_root <= '0;
        key_loaded <= 1'b0;
      end else if (loading_q && take) begin
        // Constant word selects, one per word position
        for (int position = 0; position < 4; position++) begin
          if (word_q == 2'(position)) begin
            case (value_q)
              VALUE_SK_SEED0: sk_seed_share0[64*position +: 64] <= word;
              VALUE_SK_SEED1: sk_seed_share1[64*position +: 64] <= word;
              VALUE_SK_PRF0: sk_prf_share0[64*position +: 64] <= word;
              VALUE_SK_PRF1: sk_prf_share1[64*position +: 64] <= word;
              VALUE_PK_SEED: pk_seed[64*position +: 64] <= word;
              default: pk_root[64*position +: 64] <= word;
            endcase
          end
        end
      end else if (root_load) begin
        pk_root <= root_data & node_mask;
      end

      if (key_done && !load_public_q) begin
        key_loaded <= 1'b1;
      end
    end
  end

endmodule
