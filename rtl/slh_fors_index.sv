// H_msg digest split into idx_tree, idx_leaf and the FORS leaf indices.
module slh_fors_index
  import slh_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [2:0]         set,

  // DIGEST
  input  logic               md_valid,
  input  logic [MD_BITS-1:0] md,
  output logic [63:0]        tree_index,
  output logic [8:0]         leaf_index,

  // LEAF INDICES
  input  logic               index_start,   // rewind to the first index
  input  logic               index_next,    // read the next a bits
  output logic               index_ready,   // index holds the value read last
  output logic [13:0]        index
);

  // FIELD POSITIONS
  // Byte offsets of the tree and leaf fields follow ceil(k*a/8) bytes of md.
  logic [5:0]  tree_offset;
  logic [5:0]  leaf_offset;
  logic [63:0] tree_mask;
  logic [8:0]  leaf_mask;
  logic [3:0]  index_bits;

  always_comb begin
    case (set)
      3'd0: begin
        tree_offset = 6'd21;
        leaf_offset = 6'd28;
        tree_mask   = {10'd0, {54{1'b1}}};
        leaf_mask   = 9'h1ff;
        index_bits  = 4'd12;
      end
      3'd1: begin
        tree_offset = 6'd25;
        leaf_offset = 6'd33;
        tree_mask   = {1'b0, {63{1'b1}}};
        leaf_mask   = 9'h007;
        index_bits  = 4'd6;
      end
      3'd2: begin
        tree_offset = 6'd30;
        leaf_offset = 6'd37;
        tree_mask   = {10'd0, {54{1'b1}}};
        leaf_mask   = 9'h1ff;
        index_bits  = 4'd14;
      end
      3'd3: begin
        tree_offset = 6'd33;
        leaf_offset = 6'd41;
        tree_mask   = {1'b0, {63{1'b1}}};
        leaf_mask   = 9'h007;
        index_bits  = 4'd8;
      end
      3'd4: begin
        tree_offset = 6'd39;
        leaf_offset = 6'd46;
        tree_mask   = {8'd0, {56{1'b1}}};
        leaf_mask   = 9'h0ff;
        index_bits  = 4'd14;
      end
      default: begin
        tree_offset = 6'd40;
        leaf_offset = 6'd48;
        tree_mask   = {64{1'b1}};
        leaf_mask   = 9'h00f;
        index_bits  = 4'd9;
      end
    endcase
  end

  // TREE AND LEAF FIELDS
  // Both fields are big-endian. A 7-byte tree field reads one byte beyond
  // it, which the mask removes, and a 1-byte leaf field likewise.
  logic [MD_BITS+7:0] md_padded;
  logic [63:0]        tree_field;
  logic [15:0]        leaf_field;

  assign md_padded = {8'd0, md};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tree_field[63-8*i -: 8] = md_padded[8*(int'(tree_offset)+i) +: 8];
    end
    for (int i = 0; i < 2; i++) begin
      leaf_field[15-8*i -: 8] = md_padded[8*(int'(leaf_offset)+i) +: 8];
    end
  end

  logic [63:0] tree_shifted;
  logic [8:0]  leaf_shifted;

  always_comb begin
    case (set)
      3'd0, 3'd2, 3'd4: tree_shifted = {8'd0, tree_field[63:8]};
      default:          tree_shifted = tree_field;
    endcase
    case (set)
      3'd0, 3'd2: leaf_shifted = leaf_field[8:0];
      default:    leaf_shifted = {1'b0, leaf_field[15:8]};
    endcase
  end

  logic field_clk;

  slh_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (md_valid),
    .test_enable (test_mode),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    tree_index <= tree_shifted & tree_mask;
    leaf_index <= leaf_shifted & leaf_mask;
  end

  // INDEX READER
  // Reads md as a bit string, most significant bit of byte 0 first, one bit a cycle.
  logic [8:0] bit_position;
  logic [3:0] bits_left;
  logic       md_bit;
  logic       shift;
  logic       position_enable;
  logic       index_enable;
  logic       position_clk;
  logic       index_clk;

  assign md_bit = md[{bit_position[8:3], ~bit_position[2:0]}];
  assign shift = (bits_left != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_left <= '0;
    end else if (index_start) begin
      bits_left <= '0;
    end else if (index_next) begin
      bits_left <= index_bits;
    end else if (shift) begin
      bits_left <= bits_left - 4'd1;
    end
  end

  // READER GATES
  assign position_enable = ~rst_n | index_start | (~index_next & shift);
  assign index_enable = index_next | shift;

  slh_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  slh_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (test_mode),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n || index_start) begin
      bit_position <= '0;
    end else begin
      bit_position <= bit_position + 9'd1;
    end
  end

  always_ff @(posedge index_clk) begin
    if (index_next) begin
      index <= '0;
    end else begin
      index <= {index[12:0], md_bit};
    end
  end

  assign index_ready = (bits_left == 4'd0) & ~index_next;

endmodule
