// Bank queue

module lpm_bank_queue #(
  parameter CONTEXT_WIDTH = 29
) (
  input  wire                       clk,
  input  wire                       rst,

  input  wire                       op_request,
  input  wire                       op_write,
  input  wire [10:0]                op_index,
  input  wire [3:0]                 first_lane,
  input  wire [3:0]                 second_lane,
  input  wire [4*11-1:0]            lane_index,
  input  wire [4*CONTEXT_WIDTH-1:0] lane_context,

  output wire                       queue_busy,
  output reg                        head_valid,
  output wire                       head_write,
  output wire                       head_op,
  output wire [10:0]                head_index,
  output wire [3:0]                 head_lane,
  output reg                        head_waited,
  output wire [CONTEXT_WIDTH-1:0]   head_context
);

  // Entry: {context, lane one-hot, op, write, index}
  localparam ENTRY_WIDTH = CONTEXT_WIDTH + 17;

  reg [ENTRY_WIDTH-1:0] head_entry;
  reg [ENTRY_WIDTH-1:0] held_entry;
  reg held_valid;

  // Select the granted entries
  reg [ENTRY_WIDTH-1:0] first_entry;
  reg [ENTRY_WIDTH-1:0] second_entry;
  reg [ENTRY_WIDTH-1:0] lane_entry;
  integer lane;

  always @(*) begin
    first_entry = {{(CONTEXT_WIDTH+4){1'b0}}, op_request, op_request & op_write, {11{op_request}} & op_index};
    second_entry = {ENTRY_WIDTH{1'b0}};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_entry = {lane_context[lane*CONTEXT_WIDTH +: CONTEXT_WIDTH], 4'b0001 << lane, 2'b00, lane_index[lane*11 +: 11]};
      first_entry = first_entry | ({ENTRY_WIDTH{first_lane[lane]}} & lane_entry);
      second_entry = second_entry | ({ENTRY_WIDTH{second_lane[lane]}} & lane_entry);
    end
  end

  wire first_valid = op_request | (first_lane != 4'd0);
  wire second_valid = second_lane != 4'd0;

  // Advance the queue every cycle
  // The head always goes to the SRAM, so a held entry becomes the head next
  // cycle and an arrival waits at most one cycle.
  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (held_valid) begin
      head_valid <= 1'b1;
      held_valid <= first_valid;
    end else begin
      head_valid <= first_valid;
      held_valid <= second_valid;
    end
  end

  always @(posedge clk) begin
    if (held_valid) begin
      head_entry <= held_entry;
      head_waited <= 1'b1;
      held_entry <= first_entry;
    end else begin
      head_entry <= first_entry;
      head_waited <= 1'b0;
      held_entry <= second_entry;
    end
  end

  assign queue_busy = held_valid;

  assign head_index = head_entry[10:0];
  assign head_write = head_entry[11];
  assign head_op = head_entry[12];
  assign head_lane = head_entry[16:13];
  assign head_context = head_entry[ENTRY_WIDTH-1:17];

  // Check that the arbiter never overfills the queue
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(held_valid && second_valid));
      assert (!(second_valid && !first_valid));
    end
  end

endmodule
