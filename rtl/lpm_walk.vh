// Walk bus fields

// verilator lint_off UNUSEDPARAM

localparam LANES = 4;

localparam WALK_WIDTH = 63;

localparam WALK_SLOT = 0;
localparam WALK_SLOT_BITS = 5;
localparam WALK_ENDED = 5;
localparam WALK_STATUS = 6;
localparam WALK_STATUS_BITS = 2;
localparam WALK_NEXT_HOP = 8;
localparam WALK_NEXT_HOP_BITS = 16;
localparam WALK_BANK = 24;
localparam WALK_BANK_BITS = 4;
localparam WALK_INDEX = 28;
localparam WALK_INDEX_BITS = 11;

// Level outputs clear the destination bits that no later level reads, so
// dst_tail is exact only in the bits the receiving level still uses.
localparam WALK_DST = 39;
localparam WALK_DST_BITS = 24;

// Result status
localparam [1:0] STATUS_HIT = 2'd0;
localparam [1:0] STATUS_NO_ROUTE = 2'd1;
localparam [1:0] STATUS_ECC_ERROR = 2'd2;
localparam [1:0] STATUS_TABLE_ERROR = 2'd3;

// verilator lint_on UNUSEDPARAM

// Destination bits still carried by a walk entering a level
function integer walk_dst_bits(input integer level);
  begin
    case (level)
      0: walk_dst_bits = 24;
      1: walk_dst_bits = 16;
      2: walk_dst_bits = 8;
      3: walk_dst_bits = 4;
      default: walk_dst_bits = 0;
    endcase
  end
endfunction
