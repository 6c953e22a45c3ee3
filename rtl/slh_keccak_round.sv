// One Keccak-f[1600] round, combinational.
module slh_keccak_round (
  input  logic [slh_pkg::STATE_BITS-1:0] state_in,
  input  logic [4:0]                     round_index,
  output logic [slh_pkg::STATE_BITS-1:0] state_out
);

  // rho offsets by lane x + 5*y
  localparam int RHO [25] = '{
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14
  };

  logic [63:0] lane [25];
  logic [63:0] parity [5];
  logic [63:0] column_mix [5];
  logic [63:0] theta [25];
  logic [63:0] permuted [25];
  logic [63:0] chi [25];
  logic [6:0]  constant_bits;   // bits 0, 1, 3, 7, 15, 31, 63 of the constant
  logic [63:0] round_constant;

  // THETA
  for (genvar l = 0; l < 25; l++) begin : gen_lane
    assign lane[l] = state_in[64*l +: 64];
  end

  for (genvar x = 0; x < 5; x++) begin : gen_parity
    assign parity[x] = lane[x] ^ lane[x+5] ^ lane[x+10] ^ lane[x+15] ^ lane[x+20];
  end

  for (genvar x = 0; x < 5; x++) begin : gen_column_mix
    assign column_mix[x] = parity[(x+4)%5] ^ {parity[(x+1)%5][62:0], parity[(x+1)%5][63]};
  end

  for (genvar l = 0; l < 25; l++) begin : gen_theta
    assign theta[l] = lane[l] ^ column_mix[l%5];
  end

  // RHO AND PI
  for (genvar x = 0; x < 5; x++) begin : gen_pi_x
    for (genvar y = 0; y < 5; y++) begin : gen_pi_y
      if (RHO[x+5*y] == 0) begin : gen_plain
        assign permuted[y + 5*((2*x+3*y)%5)] = theta[x+5*y];
      end else begin : gen_rotate
        assign permuted[y + 5*((2*x+3*y)%5)] = {theta[x+5*y][63-RHO[x+5*y]:0], theta[x+5*y][63:64-RHO[x+5*y]]};
      end
    end
  end

  // CHI
  for (genvar x = 0; x < 5; x++) begin : gen_chi_x
    for (genvar y = 0; y < 5; y++) begin : gen_chi_y
      assign chi[x+5*y] = permuted[x+5*y] ^ (~permuted[(x+1)%5+5*y] & permuted[(x+2)%5+5*y]);
    end
  end

  // IOTA
  always_comb begin
    case (round_index)
      5'd0:    constant_bits = 7'b0000001;
      5'd1:    constant_bits = 7'b0011010;
      5'd2:    constant_bits = 7'b1011110;
      5'd3:    constant_bits = 7'b1110000;
      5'd4:    constant_bits = 7'b0011111;
      5'd5:    constant_bits = 7'b0100001;
      5'd6:    constant_bits = 7'b1111001;
      5'd7:    constant_bits = 7'b1010101;
      5'd8:    constant_bits = 7'b0001110;
      5'd9:    constant_bits = 7'b0001100;
      5'd10:   constant_bits = 7'b0110101;
      5'd11:   constant_bits = 7'b0100110;
      5'd12:   constant_bits = 7'b0111111;
      5'd13:   constant_bits = 7'b1001111;
      5'd14:   constant_bits = 7'b1011101;
      5'd15:   constant_bits = 7'b1010011;
      5'd16:   constant_bits = 7'b1010010;
      5'd17:   constant_bits = 7'b1001000;
      5'd18:   constant_bits = 7'b0010110;
      5'd19:   constant_bits = 7'b1100110;
      5'd20:   constant_bits = 7'b1111001;
      5'd21:   constant_bits = 7'b1011000;
      5'd22:   constant_bits = 7'b0100001;
      5'd23:   constant_bits = 7'b1110100;
      default: constant_bits = 7'b0000000;
    endcase
  end

  always_comb begin
    round_constant = '0;
    for (int b = 0; b < 7; b++) begin
      round_constant[2**b - 1] = constant_bits[b];
    end
  end

  assign state_out[63:0] = chi[0] ^ round_constant;

  for (genvar l = 1; l < 25; l++) begin : gen_out
    assign state_out[64*l +: 64] = chi[l];
  end

endmodule
