// Response crossbar

module lpm_rsp_xbar #(
  parameter LEVEL = 0,
  parameter BANKS = 8,
  parameter CONTEXT_WIDTH = 29
) (
  input  wire                             clk,
  input  wire                             rst,

  input  wire [BANKS*32-1:0]              bank_entry,
  input  wire [BANKS-1:0]                 bank_corrected,
  input  wire [BANKS-1:0]                 bank_uncorrectable,
  input  wire [BANKS*CONTEXT_WIDTH-1:0]   bank_context,
  input  wire [BANKS*4-1:0]               bank_waited,
  input  wire [BANKS*4-1:0]               bank_unwaited,
  input  wire [BANKS-1:0]                 bank_read_op,
  input  wire [BANKS-1:0]                 bank_write_op,

  input  wire [3:0]                       bypass_valid,
  input  wire [4*24-1:0]                  bypass_walk,

  output reg  [3:0]                       out_valid_a,
  output reg  [4*63-1:0]                  out_walk_a,
  output reg  [3:0]                       out_valid_b,
  output reg  [4*63-1:0]                  out_walk_b,

  output reg                              op_done,
  output reg  [31:0]                      op_rdata,
  output reg  [1:0]                       op_ecc,
  output reg  [BANKS-1:0]                 ecc_corrected,
  output reg  [BANKS-1:0]                 ecc_uncorrectable
);

  `include "lpm_walk.vh"

  localparam DST_BITS = walk_dst_bits(LEVEL);
  localparam NEXT_DST_BITS = walk_dst_bits(LEVEL + 1);
  localparam [WALK_DST_BITS-1:0] NEXT_DST_MASK = (24'd1 << NEXT_DST_BITS) - 24'd1;
  localparam [3:0] BANK_LIMIT = BANKS[3:0];

  wire [BANKS*WALK_WIDTH-1:0] bank_walk;

  // Form each bank's next walk ahead of the crossbar
  genvar bank;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      wire uncorrectable = bank_uncorrectable[bank];

      // Unpack slot and destination
      wire [WALK_SLOT_BITS-1:0] slot = bank_context[bank*CONTEXT_WIDTH +: WALK_SLOT_BITS];
      wire [WALK_DST_BITS-1:0] dst;
      genvar position;

      for (position = 0; position < WALK_DST_BITS; position = position + 1) begin : g_dst
        if (position < DST_BITS) begin : g_kept
          assign dst[position] = bank_context[bank*CONTEXT_WIDTH + WALK_SLOT_BITS + position];
        end else begin : g_used
          assign dst[position] = 1'b0;
        end
      end

      // Check the entry
      wire [15:0] entry_hop = bank_entry[bank*32 + 16 +: 16];
      wire child = bank_entry[bank*32 + 15];
      wire route = bank_entry[bank*32 + 14];
      wire [3:0] child_bank = bank_entry[bank*32 + 7 +: 4];
      wire [3:0] base_low = bank_entry[bank*32 +: 4];
      wire misaligned = (LEVEL < 2) && (base_low != 4'd0);
      wire table_error = child & ((LEVEL == 4) | (child_bank >= BANK_LIMIT) | misaligned);
      wire ended = (LEVEL == 4) | uncorrectable | !child | table_error;
      wire hit = !uncorrectable & !child & route;

      wire [1:0] status = uncorrectable ? STATUS_ECC_ERROR : table_error ? STATUS_TABLE_ERROR : (!child && !route) ? STATUS_NO_ROUTE : STATUS_HIT;
      wire [15:0] next_hop = {16{hit}} & entry_hop;

      // Index the child array
      wire [3:0] next_bank;
      wire [10:0] next_index;

      if (LEVEL < 2) begin : g_stride8
        assign next_bank = child_bank;
        assign next_index = {bank_entry[bank*32 + 4 +: 3], dst[DST_BITS-1 -: 8]};
      end else if (LEVEL < 4) begin : g_stride4
        assign next_bank = child_bank;
        assign next_index = {bank_entry[bank*32 +: 7], dst[DST_BITS-1 -: 4]};
      end else begin : g_last
        assign next_bank = 4'd0;
        assign next_index = 11'd0;
      end

      assign bank_walk[bank*WALK_WIDTH +: WALK_WIDTH] = {dst & NEXT_DST_MASK, next_index, next_bank, next_hop, status, ended, slot};
    end
  endgenerate

  // Gather the selects of each lane
  wire [4*BANKS-1:0] waited_hits;
  wire [4*(BANKS+1)-1:0] unwaited_hits;
  genvar lane_number;

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : g_lane
      for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_source
        assign waited_hits[lane_number*BANKS + bank] = bank_waited[bank*4 + lane_number];
        assign unwaited_hits[lane_number*(BANKS+1) + bank] = bank_unwaited[bank*4 + lane_number];
      end
      assign unwaited_hits[lane_number*(BANKS+1) + BANKS] = bypass_valid[lane_number];
    end
  endgenerate

  // Steer walks to their lanes, waited ones to port a
  integer lane;
  integer source;

  always @(*) begin
    out_walk_a = {4*WALK_WIDTH{1'b0}};
    out_walk_b = {4*WALK_WIDTH{1'b0}};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      out_valid_a[lane] = waited_hits[lane*BANKS +: BANKS] != {BANKS{1'b0}};
      out_valid_b[lane] = unwaited_hits[lane*(BANKS+1) +: BANKS+1] != {(BANKS+1){1'b0}};
      for (source = 0; source < BANKS; source = source + 1) begin
        out_walk_a[lane*WALK_WIDTH +: WALK_WIDTH] = out_walk_a[lane*WALK_WIDTH +: WALK_WIDTH] | ({WALK_WIDTH{waited_hits[lane*BANKS + source]}} & bank_walk[source*WALK_WIDTH +: WALK_WIDTH]);
        out_walk_b[lane*WALK_WIDTH +: WALK_WIDTH] = out_walk_b[lane*WALK_WIDTH +: WALK_WIDTH] | ({WALK_WIDTH{unwaited_hits[lane*(BANKS+1) + source]}} & bank_walk[source*WALK_WIDTH +: WALK_WIDTH]);
      end
      out_walk_b[lane*WALK_WIDTH +: 24] = out_walk_b[lane*WALK_WIDTH +: 24] | ({24{bypass_valid[lane]}} & bypass_walk[lane*24 +: 24]);
    end
  end

  // Collect the table operation result
  reg op_finish;
  reg [31:0] op_data;
  reg [1:0] op_outcome;
  reg [BANKS-1:0] bank_read;
  integer reader;

  always @(*) begin
    op_finish = (bank_read_op | bank_write_op) != {BANKS{1'b0}};
    op_data = 32'd0;
    op_outcome = 2'd0;
    for (reader = 0; reader < BANKS; reader = reader + 1) begin
      op_data = op_data | ({32{bank_read_op[reader]}} & bank_entry[reader*32 +: 32]);
      op_outcome = op_outcome | ({2{bank_read_op[reader]}} & {bank_uncorrectable[reader], bank_corrected[reader]});
      bank_read[reader] = bank_read_op[reader] | (bank_waited[reader*4 +: 4] != 4'd0) | (bank_unwaited[reader*4 +: 4] != 4'd0);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      op_done <= 1'b0;
      ecc_corrected <= {BANKS{1'b0}};
      ecc_uncorrectable <= {BANKS{1'b0}};
    end else begin
      op_done <= op_finish;
      ecc_corrected <= bank_read & bank_corrected;
      ecc_uncorrectable <= bank_read & bank_uncorrectable;
    end
  end

  always @(posedge clk) begin
    if (op_finish) begin
      op_rdata <= op_data;
      op_ecc <= op_outcome;
    end
  end

  // Check that a lane never takes two waited or two unwaited walks at once
  wire [BANKS-1:0] waited_lane [0:3];
  wire [BANKS:0] unwaited_lane [0:3];

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : g_check
      assign waited_lane[lane_number] = waited_hits[lane_number*BANKS +: BANKS];
      assign unwaited_lane[lane_number] = unwaited_hits[lane_number*(BANKS+1) +: BANKS+1];

      always @(posedge clk) begin
        if (!rst) begin
          assert ((waited_lane[lane_number] & (waited_lane[lane_number] - 1'b1)) == {BANKS{1'b0}});
          assert ((unwaited_lane[lane_number] & (unwaited_lane[lane_number] - 1'b1)) == {(BANKS+1){1'b0}});
        end
      end
    end
  endgenerate

endmodule
