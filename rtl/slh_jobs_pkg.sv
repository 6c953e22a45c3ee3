// Hash job descriptors, ring and masked tags, and node buffer requests shared by the controllers.
package slh_jobs_pkg;

  import slh_pkg::*;

  // JOB KINDS
  typedef enum logic [2:0] {
    JOB_F       = 3'd0,
    JOB_H       = 3'd1,
    JOB_T       = 3'd2,
    JOB_PRF     = 3'd3,
    JOB_HMSG    = 3'd4,
    JOB_PRF_MSG = 3'd5
  } job_kind_t;

  // ADRS TYPES
  localparam logic [2:0] ADRS_WOTS_HASH = 3'd0;
  localparam logic [2:0] ADRS_WOTS_PK = 3'd1;
  localparam logic [2:0] ADRS_TREE = 3'd2;
  localparam logic [2:0] ADRS_FORS_TREE = 3'd3;
  localparam logic [2:0] ADRS_FORS_ROOTS = 3'd4;
  localparam logic [2:0] ADRS_WOTS_PRF = 3'd5;
  localparam logic [2:0] ADRS_FORS_PRF = 3'd6;

  // The three low ADRS words are narrowed to the widest value any set uses.
  // They go out big-endian, zero-extended to 32 bits.
  typedef struct packed {
    logic [7:0]  layer;
    logic [63:0] tree;
    logic [2:0]  kind;
    logic [15:0] keypair;   // word 5
    logic [7:0]  chain;     // word 6, chain address or tree height
    logic [23:0] hash;      // word 7, hash address or tree index
  } adrs_t;

  // RING AND MASKED TAGS
  localparam logic [1:0] OWNER_KEYGEN = 2'd0;
  localparam logic [1:0] OWNER_SIGN = 2'd1;
  localparam logic [1:0] OWNER_VERIFY = 2'd2;
  localparam logic [1:0] OWNER_COMMAND = 2'd3;

  // With write set, the arbiter writes the result to buffer/address in the
  // cycle of done_valid (ring) or out_valid (masked core). Without it the
  // result stays in the ring's digest or md register, or in the masked
  // core's out_data, until the next result, and the owner takes it there.
  typedef struct packed {
    logic [1:0] owner;
    logic       write;
    logic       buffer;
    logic [3:0] user;     // free for the owner
    logic [7:0] addr;
  } job_tag_t;

  // JOB DESCRIPTOR
  // Message placement by kind:
  //   F        message node in buffer left_buffer at that buffer's address
  //   H        left child in left_buffer, right child in the other buffer
  //   T        node i in buffer left_buffer ^ i[0], at that buffer's
  //            address plus i >> 1, for i below count
  //   PRF      no node; SK.seed shares from the seed store
  //   HMSG     R from the node in left_buffer, then PK.seed, PK.root and M
  //            from the stream up to tlast
  //   PRF_MSG  SK.prf shares, opt_rand from the node in left_buffer, then M
  //            from the stream up to tlast
  typedef struct packed {
    job_kind_t  kind;
    adrs_t      adrs;
    logic       left_buffer;
    logic [7:0] addr0;      // address in node buffer 0
    logic [7:0] addr1;      // address in node buffer 1
    logic [6:0] count;      // T node count, 2 to 67
    job_tag_t   tag;
  } job_t;

  // n/8, the words of a node
  function automatic logic [2:0] set_node_words(input logic [2:0] set);
    case (set)
      3'd0, 3'd1: return 3'd2;
      3'd2, 3'd3: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // len, the chains of a WOTS+ key
  function automatic logic [6:0] set_chains(input logic [2:0] set);
    case (set)
      3'd0, 3'd1: return 7'd35;
      3'd2, 3'd3: return 7'd51;
      default: return 7'd67;
    endcase
  endfunction

  // h', the height of an XMSS tree
  function automatic logic [3:0] set_tree_height(input logic [2:0] set);
    case (set)
      3'd0, 3'd2: return 4'd9;
      3'd1, 3'd3: return 4'd3;
      3'd4: return 4'd8;
      default: return 4'd4;
    endcase
  endfunction

  // d, the layers of the hypertree
  function automatic logic [4:0] set_layers(input logic [2:0] set);
    case (set)
      3'd0, 3'd2: return 5'd7;
      3'd1, 3'd3: return 5'd22;
      3'd4: return 5'd8;
      default: return 5'd17;
    endcase
  endfunction

  function automatic logic job_is_masked(input job_kind_t kind);
    return (kind == JOB_PRF) || (kind == JOB_PRF_MSG);
  endfunction

  function automatic logic job_is_multi_block(input job_kind_t kind);
    return (kind == JOB_T) || (kind == JOB_HMSG) || (kind == JOB_PRF_MSG);
  endfunction

  // RESULT TAG USER CODES
  // Codes of the shared engines, under the owner of the controller that
  // runs them. A chain step carries 4'b0 and its pool entry. User codes
  // 4'b1011 to 4'b1111 stay free for the controllers.
  localparam logic [3:0] USER_WOTS_PRF = 4'b1000;
  localparam logic [3:0] USER_WOTS_T = 4'b1001;
  localparam logic [3:0] USER_TREE_H = 4'b1010;

  // WOTS+ ENGINE MODES
  localparam logic [1:0] WOTS_KEYGEN = 2'd0;
  localparam logic [1:0] WOTS_SIGN = 2'd1;
  localparam logic [1:0] WOTS_VERIFY = 2'd2;

  // RING REQUEST LEVELS
  // A controller offers up to three ring jobs a cycle, one per level, and
  // the arbiter takes the first level that can issue. Valid and job must
  // not depend on the grant of the same cycle.
  localparam int RING_LEVELS = 3;
  localparam int LEVEL_COMPRESS = 0;  // T, H_msg
  localparam int LEVEL_NODE = 1;      // H
  localparam int LEVEL_CHAIN = 2;     // F

  // NODE BUFFER REQUESTS
  // A controller's node load takes the next n/8 words of the input stream
  // into one node buffer word. With last set, the load closes its segment:
  // later beats up to tlast are dropped, and a tlast before the node is
  // full ends the load with short. Without last, a tlast on the node's last
  // word also ends it with short, since the command needs more nodes.
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [7:0] addr;
    logic       last;
  } node_load_t;

  typedef struct packed {
    logic done;         // one cycle, the node is written
    logic short_segment;
  } node_load_result_t;

  // A push reads one node and sends its n/8 words as one output item.
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [7:0] addr;
    logic       last;   // tlast after this item
  } node_push_t;

  // NODE BUFFER MAP
  // Word addresses, the same in both buffers. Chain c of a WOTS+ key sits
  // in buffer c[0] at bank base plus c >> 1. Addresses from 168 up are
  // free during layer commands, and FORS commands may use every address.
  localparam logic [7:0] CHAIN_BANK0_BASE = 8'd0;
  localparam logic [7:0] CHAIN_BANK1_BASE = 8'd34;
  localparam logic [7:0] CHAIN_SIGN_BASE = 8'd68;   // chains of the signing leaf
  localparam logic [7:0] WOTS_SIG_BASE = 8'd102;    // SIG_WOTS staging
  localparam logic [7:0] TREE_STACK_BASE = 8'd136;  // node of height z at base + z
  localparam logic [7:0] AUTH_BASE = 8'd152;        // auth node of height z at base + z

  // Tree node (height, index) of a Merkle or FORS tree, in buffer index[0].
  // The sibling of the signing path at each height goes to the auth area
  // instead of the stack, where its parent reads it and the output push
  // finds it afterwards.
  function automatic logic [7:0] tree_node_addr(
    input logic [3:0]  height,
    input logic [19:0] index,
    input logic        auth_enable,
    input logic [19:0] auth_leaf
  );
    logic [19:0] path_sibling;
    path_sibling = (auth_leaf >> height) ^ 20'd1;
    if (auth_enable && (index == path_sibling)) begin
      return AUTH_BASE + {4'd0, height};
    end
    return TREE_STACK_BASE + {4'd0, height};
  endfunction

endpackage
