// Table controller

module lpm_table_ctl #(
  parameter BANKS = 8
) (
  input  wire               clk,
  input  wire               rst,

  input  wire               start,
  input  wire [2:0]         op,
  input  wire [2:0]         level,
  input  wire [3:0]         bank,
  input  wire [10:0]        index,
  input  wire [38:0]        data,
  output wire               done,
  output reg  [31:0]        rdata,
  output reg  [1:0]         ecc,

  output reg  [4:0]         level_op_valid,
  output wire               level_op_write,
  output wire [3:0]         level_op_bank,
  output wire [10:0]        level_op_index,
  output wire [38:0]        level_op_wdata,
  input  wire [4:0]         level_op_done,
  input  wire [159:0]       level_op_rdata,
  input  wire [9:0]         level_op_ecc,

  output reg                root_write,
  output wire [5:0]         root_vrf,
  output wire [11:0]        root_wdata,
  input  wire [11:0]        root_rdata,

  input  wire [5*BANKS-1:0] ecc_corrected,
  input  wire [5*BANKS-1:0] ecc_uncorrectable
);

  localparam [2:0] OP_TABLE_WRITE = 3'd1;
  localparam [2:0] OP_TABLE_READ = 3'd2;
  localparam [2:0] OP_ROOT_WRITE = 3'd3;
  localparam [2:0] OP_ROOT_READ = 3'd4;
  localparam [2:0] OP_COUNT_READ = 3'd5;
  localparam [2:0] OP_COUNT_CLEAR = 3'd6;

  // Decode the operation
  // The fields drive the levels straight from the crossing's capture
  // registers, which hold still until the answer.
  wire table_op = (op == OP_TABLE_WRITE) | (op == OP_TABLE_READ);
  wire [4:0] level_select = 5'd1 << level;

  assign level_op_write = op == OP_TABLE_WRITE;
  assign level_op_bank = bank;
  assign level_op_index = index;
  assign level_op_wdata = data;

  assign root_vrf = index[5:0];
  assign root_wdata = data[11:0];

  // Issue one operation
  reg active;

  assign done = active & (table_op ? |(level_op_done & level_select) : 1'b1);

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      level_op_valid <= 5'd0;
      root_write <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      level_op_valid <= {5{start & table_op}} & level_select;
      root_write <= start & (op == OP_ROOT_WRITE);
    end
  end

  // Count bank errors per level
  reg [3:0] corrected_level [0:4];
  reg [3:0] uncorrectable_level [0:4];
  integer l;

  always @(posedge clk) begin
    for (l = 0; l < 5; l = l + 1) begin
      if (rst) begin
        corrected_level[l] <= 4'd0;
        uncorrectable_level[l] <= 4'd0;
      end else begin
        corrected_level[l] <= count_ones(ecc_corrected[l*BANKS +: BANKS]);
        uncorrectable_level[l] <= count_ones(ecc_uncorrectable[l*BANKS +: BANKS]);
      end
    end
  end

  function [3:0] count_ones(input [BANKS-1:0] pulses);
    integer b;
    begin
      count_ones = 4'd0;
      for (b = 0; b < BANKS; b = b + 1) begin
        count_ones = count_ones + {3'd0, pulses[b]};
      end
    end
  endfunction

  // Sum the five levels
  reg [5:0] corrected_sum;
  reg [5:0] uncorrectable_sum;

  always @(posedge clk) begin
    if (rst) begin
      corrected_sum <= 6'd0;
      uncorrectable_sum <= 6'd0;
    end else begin
      corrected_sum <= {2'd0, corrected_level[0]} + {2'd0, corrected_level[1]} + {2'd0, corrected_level[2]} + {2'd0, corrected_level[3]} + {2'd0, corrected_level[4]};
      uncorrectable_sum <= {2'd0, uncorrectable_level[0]} + {2'd0, uncorrectable_level[1]} + {2'd0, uncorrectable_level[2]} + {2'd0, uncorrectable_level[3]} + {2'd0, uncorrectable_level[4]};
    end
  end

  // Accumulate with saturation
  reg [15:0] corrected_count;
  reg [15:0] uncorrectable_count;

  wire [16:0] corrected_total = {1'b0, corrected_count} + {11'd0, corrected_sum};
  wire [16:0] uncorrectable_total = {1'b0, uncorrectable_count} + {11'd0, uncorrectable_sum};
  wire clear = done & (op == OP_COUNT_CLEAR);

  always @(posedge clk) begin
    if (rst || clear) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      corrected_count <= corrected_total[16] ? 16'hffff : corrected_total[15:0];
      uncorrectable_count <= uncorrectable_total[16] ? 16'hffff : uncorrectable_total[15:0];
    end
  end

  // Select the answer
  reg [31:0] table_rdata;
  reg [1:0] table_ecc;

  integer source;

  always @(*) begin
    table_rdata = 32'd0;
    table_ecc = 2'd0;
    for (source = 0; source < 5; source = source + 1) begin
      table_rdata = table_rdata | ({32{level_select[source]}} & level_op_rdata[source*32 +: 32]);
      table_ecc = table_ecc | ({2{level_select[source]}} & level_op_ecc[source*2 +: 2]);
    end
  end

  always @(*) begin
    case (op)
      OP_TABLE_READ: begin
        rdata = table_rdata;
        ecc = table_ecc;
      end
      OP_ROOT_READ: begin
        rdata = {20'd0, root_rdata};
        ecc = 2'd0;
      end
      OP_COUNT_READ: begin
        rdata = {uncorrectable_count, corrected_count};
        ecc = 2'd0;
      end
      default: begin
        rdata = 32'd0;
        ecc = 2'd0;
      end
    endcase
  end

endmodule
