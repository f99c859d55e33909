// Lookup port

module lpm_port #(
  parameter BANKS = 8,
  parameter LANE_DEPTH = 8,
  parameter WIDTH = 63
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             rst_early,

  input  wire             req_valid,
  output wire             req_ready,
  input  wire [5:0]       req_vrf,
  input  wire [31:0]      req_dst,
  input  wire [5:0]       req_tag,

  output wire [5:0]       root_vrf,
  input  wire [11:0]      root_pointer,

  output wire             walk_valid,
  output wire [WIDTH-1:0] walk,
  input  wire             lane_pop,

  output wire             alloc_valid,
  output wire [4:0]       alloc_slot,
  output wire [5:0]       alloc_tag,
  input  wire             retire
);

  `include "lpm_walk.vh"

  localparam [3:0] BANK_COUNT = BANKS;
  localparam [3:0] CREDIT_START = LANE_DEPTH;
  localparam [5:0] SLOTS = 6'd32;

  reg ready;
  reg request_valid;
  reg [4:0] request_slot;
  reg [5:0] request_vrf;
  reg [31:0] request_dst;
  reg [5:0] request_tag;

  reg [4:0] tail;
  reg [3:0] credit;
  reg [5:0] free_slots;
  reg pop_q;

  // Gate ready with both resets
  // The ready register can hold 1 in the first cycle of a reset, so the
  // synchroniser output, which leads the reset of the logic by a cycle,
  // holds the pin low. After a reset pulse seen at one edge only, the
  // early reset has already fallen in that cycle, so rst holds it too.
  assign req_ready = ready & !rst_early & !rst;

  wire accept = req_valid & req_ready;

  // Count credits and free slots after this cycle
  // The retire input is the port's result valid register, so a slot counts
  // free in the cycle in which its result is out, with no register between.
  wire [3:0] credit_after = credit + {3'd0, pop_q} - {3'd0, accept};
  wire [5:0] free_after = free_slots + {5'd0, retire} - {5'd0, accept};

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      request_valid <= 1'b0;
      tail <= 5'd0;
      credit <= CREDIT_START;
      free_slots <= SLOTS;
      pop_q <= 1'b0;
    end else begin
      ready <= (credit_after != 4'd0) & (free_after != 6'd0);
      request_valid <= accept;
      tail <= tail + {4'd0, accept};
      credit <= credit_after;
      free_slots <= free_after;
      pop_q <= lane_pop;
    end
  end

  // Capture the request
  // Load every cycle, qualified only by request_valid, to keep the late
  // accept term off the enables of these registers.
  always @(posedge clk) begin
    request_slot <= tail;
    request_vrf <= req_vrf;
    request_dst <= req_dst;
    request_tag <= req_tag;
  end

  // Check the counts
  always @(posedge clk) begin
    if (!rst) begin
      assert (credit <= CREDIT_START);
      assert (free_slots <= SLOTS);
    end
  end

  // Read the root pointer
  assign root_vrf = request_vrf;

  wire root_valid = root_pointer[11];
  wire [3:0] root_bank = root_pointer[10:7];
  wire [6:0] root_base = root_pointer[6:0];
  wire root_error = (root_bank >= BANK_COUNT) | (root_base[3:0] != 4'd0);

  // Form the level-0 walk
  assign walk_valid = request_valid;
  assign walk[WALK_SLOT +: WALK_SLOT_BITS] = request_slot;
  assign walk[WALK_ENDED] = !root_valid | root_error;
  assign walk[WALK_STATUS +: WALK_STATUS_BITS] = !root_valid ? STATUS_NO_ROUTE : root_error ? STATUS_TABLE_ERROR : STATUS_HIT;
  assign walk[WALK_NEXT_HOP +: WALK_NEXT_HOP_BITS] = 16'd0;
  assign walk[WALK_BANK +: WALK_BANK_BITS] = root_bank;
  assign walk[WALK_INDEX +: WALK_INDEX_BITS] = {root_base[6:4], request_dst[31:24]};
  assign walk[WALK_DST +: WALK_DST_BITS] = request_dst[23:0];

  // Record the slot and tag in the reorder buffer
  assign alloc_valid = request_valid;
  assign alloc_slot = request_slot;
  assign alloc_tag = request_tag;

endmodule
