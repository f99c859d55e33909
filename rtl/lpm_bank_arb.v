// Bank arbiter

module lpm_bank_arb (
  input  wire       clk,
  input  wire       rst,
  input  wire [3:0] request,
  input  wire       op_request,
  input  wire       queue_busy,
  output wire [3:0] grant,
  output reg  [3:0] first_lane,
  output reg  [3:0] second_lane
);

  reg [3:0] priority_lane;

  // Mark the lanes that come before each lane in round-robin order
  reg [3:0] precedes [0:3];
  integer lane;
  integer other;
  integer start;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      precedes[lane] = 4'd0;
      for (other = 0; other < 4; other = other + 1) begin
        for (start = 0; start < 4; start = start + 1) begin
          if (((other - start) & 3) < ((lane - start) & 3)) begin
            precedes[lane][other] = precedes[lane][other] | priority_lane[start];
          end
        end
      end
    end
  end

  // Rank the requesting lanes
  reg [3:0] rank_first;
  reg [3:0] rank_second;
  reg [3:0] ahead;
  integer contender;

  always @(*) begin
    for (contender = 0; contender < 4; contender = contender + 1) begin
      ahead = request & precedes[contender];
      rank_first[contender] = request[contender] & (ahead == 4'd0);
      rank_second[contender] = request[contender] & (ahead != 4'd0) & ((ahead & (ahead - 4'd1)) == 4'd0);
    end
  end

  // Fill the queue room, table operation first
  always @(*) begin
    case ({op_request, queue_busy})
      2'b00: begin
        first_lane = rank_first;
        second_lane = rank_second;
      end
      2'b01: begin
        first_lane = rank_first;
        second_lane = 4'd0;
      end
      2'b10: begin
        first_lane = 4'd0;
        second_lane = rank_first;
      end
      default: begin
        first_lane = 4'd0;
        second_lane = 4'd0;
      end
    endcase
  end

  assign grant = first_lane | second_lane;

  // Move priority past the last lane granted
  wire [3:0] last_lane = (second_lane != 4'd0) ? second_lane : first_lane;

  always @(posedge clk) begin
    if (rst) begin
      priority_lane <= 4'b0001;
    end else if (grant != 4'd0) begin
      priority_lane <= {last_lane[2:0], last_lane[3]};
    end
  end

endmodule
