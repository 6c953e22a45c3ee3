// Bank of first-order DOM-independent AND gadgets with an in-domain addend.
module slh_dom_and #(
  parameter int WIDTH = 400
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] x0,
  input  logic [WIDTH-1:0] x1,
  input  logic [WIDTH-1:0] y0,
  input  logic [WIDTH-1:0] y1,
  input  logic [WIDTH-1:0] addend0,
  input  logic [WIDTH-1:0] addend1,
  input  logic [WIDTH-1:0] fresh,
  output logic [WIDTH-1:0] out0,
  output logic [WIDTH-1:0] out1
);

  logic [WIDTH-1:0] inner0_q;
  logic [WIDTH-1:0] inner1_q;
  logic [WIDTH-1:0] cross0_q;
  logic [WIDTH-1:0] cross1_q;

  // DOMAIN TERMS
  // The fresh bit is added to each cross-domain product before its register, so
  // no wire carries the product of two shares into the recombining XOR.
  always_ff @(posedge clk) begin
    inner0_q <= addend0 ^ (x0 & y0);
    inner1_q <= addend1 ^ (x1 & y1);
    cross0_q <= (x0 & y1) ^ fresh;
    cross1_q <= (x1 & y0) ^ fresh;
  end

  // RECOMBINATION
  assign out0 = inner0_q ^ cross0_q;
  assign out1 = inner1_q ^ cross1_q;

endmodule
