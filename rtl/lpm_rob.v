// Reorder buffer

module lpm_rob #(
  parameter WIDTH = 63
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  input  wire             alloc_valid,
  input  wire [4:0]       alloc_slot,
  input  wire [5:0]       alloc_tag,

  // verilator lint_off UNUSEDSIGNAL
  input  wire             write_valid_a,
  input  wire [WIDTH-1:0] write_walk_a,
  input  wire             write_valid_b,
  input  wire [WIDTH-1:0] write_walk_b,
  // verilator lint_on UNUSEDSIGNAL

  output reg              res_valid,
  output reg  [5:0]       res_tag,
  output reg  [15:0]      res_next_hop,
  output reg  [1:0]       res_status
);

  `include "lpm_walk.vh"

  reg [5:0] tag [0:31];
  wire [32*16-1:0] next_hop;
  wire [32*2-1:0] status;
  reg [31:0] written;
  reg [4:0] head;
  reg [5:0] allocated;

  wire [4:0] slot_a = write_walk_a[WALK_SLOT +: WALK_SLOT_BITS];
  wire [4:0] slot_b = write_walk_b[WALK_SLOT +: WALK_SLOT_BITS];

  // Record the tag of a new lookup
  always @(posedge clk) begin
    if (alloc_valid) begin
      tag[alloc_slot] <= alloc_tag;
    end
  end

  // Store the level-4 results
  // Each slot's next hop and status load on a gated clock, since a slot is written once a lookup.
  genvar slot;

  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
      wire write_a = write_valid_a && slot_a == slot;
      wire write_b = write_valid_b && slot_b == slot;
      wire slot_clk;
      reg [15:0] slot_next_hop;
      reg [1:0] slot_status;

      lpm_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_a | write_b),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (write_a) begin
          slot_next_hop <= write_walk_a[WALK_NEXT_HOP +: WALK_NEXT_HOP_BITS];
          slot_status <= write_walk_a[WALK_STATUS +: WALK_STATUS_BITS];
        end else begin
          slot_next_hop <= write_walk_b[WALK_NEXT_HOP +: WALK_NEXT_HOP_BITS];
          slot_status <= write_walk_b[WALK_STATUS +: WALK_STATUS_BITS];
        end
      end

      assign next_hop[slot*16 +: 16] = slot_next_hop;
      assign status[slot*2 +: 2] = slot_status;
    end
  endgenerate

  // Retire the head in order
  wire retire = written[head];
  wire [1:0] head_status = status[head*2 +: 2];

  always @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_tag <= 6'd0;
      res_next_hop <= 16'd0;
      res_status <= 2'd0;
    end else begin
      res_valid <= retire;
      if (retire) begin
        res_tag <= tag[head];
        res_next_hop <= head_status == STATUS_HIT ? next_hop[head*16 +: 16] : 16'd0;
        res_status <= head_status;
      end
    end
  end

  // Track written slots and the head
  wire [31:0] write_set = ({32{write_valid_a}} & (32'd1 << slot_a)) | ({32{write_valid_b}} & (32'd1 << slot_b));
  wire [31:0] retire_clear = {32{retire}} & (32'd1 << head);

  always @(posedge clk) begin
    if (rst) begin
      written <= 32'd0;
      head <= 5'd0;
      allocated <= 6'd0;
    end else begin
      written <= (written | write_set) & ~retire_clear;
      head <= head + {4'd0, retire};
      allocated <= allocated + {5'd0, alloc_valid} - {5'd0, retire};
    end
  end

  // Check allocation and the level-4 writes
  wire [4:0] offset_a = slot_a - head;
  wire [4:0] offset_b = slot_b - head;

  always @(posedge clk) begin
    if (!rst) begin
      if (alloc_valid) begin
        assert (allocated != 6'd32);
        assert (alloc_slot == head + allocated[4:0]);
      end
      if (write_valid_a && write_valid_b) begin
        assert (slot_a != slot_b);
      end
      if (write_valid_a) begin
        assert ({1'b0, offset_a} < allocated);
        assert (!written[slot_a]);
      end
      if (write_valid_b) begin
        assert ({1'b0, offset_b} < allocated);
        assert (!written[slot_b]);
      end
    end
  end

endmodule
