// Shared sizes, parameter-set table and codes of the SLH-DSA engine.
package slh_pkg;

  // SIZING
  // One unit brings the first full synthesis nearest 50,000 cells (79,000
  // against 91,500 at two units); the WOTS+ bound scales with it.
  localparam int ROUND_UNITS = 1;
  localparam int TAG_W = 16;
  localparam int RATE_BITS = 1088;
  localparam int STATE_BITS = 1600;
  localparam int NODE_BITS = 256;
  localparam int MD_BITS = 392;

  // COMMANDS
  localparam logic [3:0] OP_LOAD_KEY = 4'd1;
  localparam logic [3:0] OP_LOAD_PUBLIC = 4'd2;
  localparam logic [3:0] OP_KEYGEN_LAYER = 4'd3;
  localparam logic [3:0] OP_SIGN_FORS = 4'd4;
  localparam logic [3:0] OP_SIGN_LAYER = 4'd5;
  localparam logic [3:0] OP_VERIFY_FORS = 4'd6;
  localparam logic [3:0] OP_VERIFY_LAYER = 4'd7;

  // ERROR CODES
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_BUSY = 4'd1;
  localparam logic [3:0] ERR_BAD_OPCODE = 4'd2;
  localparam logic [3:0] ERR_BAD_SET = 4'd3;
  localparam logic [3:0] ERR_NO_KEY = 4'd4;
  localparam logic [3:0] ERR_CORE_RESET = 4'd5;
  localparam logic [3:0] ERR_FORMAT = 4'd6;

  // PARAMETER SETS
  typedef struct packed {
    logic [5:0] n;        // bytes
    logic [4:0] d;
    logic [3:0] hp;       // h'
    logic [3:0] a;
    logic [5:0] k;
    logic [6:0] len;
    logic [5:0] m;        // bytes
  } set_params_t;

  function automatic set_params_t set_params(input logic [2:0] code);
    set_params_t p;
    case (code)
      3'd0: p = '{n: 6'd16, d: 5'd7, hp: 4'd9, a: 4'd12, k: 6'd14, len: 7'd35, m: 6'd30};
      3'd1: p = '{n: 6'd16, d: 5'd22, hp: 4'd3, a: 4'd6, k: 6'd33, len: 7'd35, m: 6'd34};
      3'd2: p = '{n: 6'd24, d: 5'd7, hp: 4'd9, a: 4'd14, k: 6'd17, len: 7'd51, m: 6'd39};
      3'd3: p = '{n: 6'd24, d: 5'd22, hp: 4'd3, a: 4'd8, k: 6'd33, len: 7'd51, m: 6'd42};
      3'd4: p = '{n: 6'd32, d: 5'd8, hp: 4'd8, a: 4'd14, k: 6'd22, len: 7'd67, m: 6'd47};
      default: p = '{n: 6'd32, d: 5'd17, hp: 4'd4, a: 4'd9, k: 6'd35, len: 7'd67, m: 6'd49};
    endcase
    return p;
  endfunction

endpackage
