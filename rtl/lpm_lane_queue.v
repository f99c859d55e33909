// Lane queue

module lpm_lane_queue #(
  parameter WIDTH = 63,
  parameter BANKS = 8,
  parameter DEPTH = 8,
  parameter CREDITS = 8,
  parameter USE_CREDITS = 1
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  input  wire             in_valid_a,
  input  wire [WIDTH-1:0] in_walk_a,
  input  wire             in_valid_b,
  input  wire [WIDTH-1:0] in_walk_b,

  input  wire             pop,
  input  wire             next_pop,

  output reg              head_valid,
  output reg  [WIDTH-1:0] head_walk,
  output reg  [BANKS-1:0] head_request,
  output wire             credit_ok
);

  `include "lpm_walk.vh"

  // Counts are four bits wide, enough for DEPTH and CREDITS up to 15.
  localparam COUNT_BITS = 4;
  localparam [COUNT_BITS-1:0] CREDIT_START = CREDITS[COUNT_BITS-1:0];
  localparam SPARE = DEPTH - 1;
  localparam [COUNT_BITS-1:0] SPARE_LIMIT = SPARE[COUNT_BITS-1:0];

  wire [SPARE*WIDTH-1:0] spare;
  reg [SPARE-1:0] read_select;
  reg [SPARE-1:0] write_select;
  reg [COUNT_BITS-1:0] spare_count;

  // Order the arriving walks, older first
  wire in_first_valid = in_valid_a | in_valid_b;
  wire [WIDTH-1:0] in_first = in_valid_a ? in_walk_a : in_walk_b;
  wire in_second_valid = in_valid_a & in_valid_b;
  wire [COUNT_BITS-1:0] arrivals = {{(COUNT_BITS-1){1'b0}}, in_first_valid} + {{(COUNT_BITS-1){1'b0}}, in_second_valid};

  // Read the spare front through the registered select
  reg [WIDTH-1:0] spare_front;
  integer entry;

  always @(*) begin
    spare_front = {WIDTH{1'b0}};
    for (entry = 0; entry < SPARE; entry = entry + 1) begin
      spare_front = spare_front | ({WIDTH{read_select[entry]}} & spare[entry*WIDTH +: WIDTH]);
    end
  end

  // Decide the head move
  wire spare_empty = spare_count == {COUNT_BITS{1'b0}};
  wire head_free = !head_valid | pop;
  wire refill = head_free & (!spare_empty | in_first_valid);
  wire [COUNT_BITS-1:0] spare_next = spare_count + arrivals - {{(COUNT_BITS-1){1'b0}}, refill};

  // Rotate the one-hot selects
  wire [SPARE-1:0] write_after_one = {write_select[SPARE-2:0], write_select[SPARE-1]};
  wire [SPARE-1:0] write_after_two = {write_after_one[SPARE-2:0], write_after_one[SPARE-1]};
  wire [SPARE-1:0] read_after_one = {read_select[SPARE-2:0], read_select[SPARE-1]};

  // Keep the head
  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !spare_empty | in_first_valid;
    end
  end

  wire [WIDTH-1:0] head_next = spare_empty ? in_first : spare_front;

  always @(posedge clk) begin
    if (head_free) begin
      head_walk <= head_next;
    end
  end

  // Decode the next head's bank request
  // The decode sits on the way into the head register so that the bank
  // arbiters see a one-hot request straight from a flop.
  wire next_requests = (!spare_empty | in_first_valid) & !head_next[WALK_ENDED];
  wire [WALK_BANK_BITS-1:0] next_bank = head_next[WALK_BANK +: WALK_BANK_BITS];
  integer bank;

  always @(posedge clk) begin
    if (rst) begin
      head_request <= {BANKS{1'b0}};
    end else if (head_free) begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        head_request[bank] <= next_requests & (next_bank == bank[WALK_BANK_BITS-1:0]);
      end
    end
  end

  // Write every arrival into the spare entries
  // An arrival that goes straight to the head is also written here and is
  // then skipped by advancing the read select, which keeps the late pop out
  // of the spare entries' write enables. Each entry loads on its own gated
  // clock, split in two halves on one enable where it is wider than a gate
  // can drive within the clock pin limit.
  localparam GATES = WIDTH > 40 ? 2 : 1;
  localparam LOW_WIDTH = GATES == 2 ? WIDTH / 2 : WIDTH;

  genvar slot;
  genvar half;

  generate
    for (slot = 0; slot < SPARE; slot = slot + 1) begin : g_spare
      wire first_load = in_first_valid & write_select[slot];
      wire load = first_load | (in_second_valid & write_after_one[slot]);
      wire [WIDTH-1:0] arrival = first_load ? in_first : in_walk_b;

      for (half = 0; half < GATES; half = half + 1) begin : g_half
        localparam LOW = half * LOW_WIDTH;
        localparam BITS = half == 0 ? LOW_WIDTH : WIDTH - LOW_WIDTH;
        wire entry_clk;
        reg [BITS-1:0] stored;

        lpm_clock_gate u_gate (
          .clk       (clk),
          .enable    (load),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          stored <= arrival[LOW +: BITS];
        end

        assign spare[slot*WIDTH + LOW +: BITS] = stored;
      end
    end
  endgenerate

  // Advance selects and count
  always @(posedge clk) begin
    if (rst) begin
      read_select <= {{(SPARE-1){1'b0}}, 1'b1};
      write_select <= {{(SPARE-1){1'b0}}, 1'b1};
      spare_count <= {COUNT_BITS{1'b0}};
    end else begin
      if (refill) begin
        read_select <= read_after_one;
      end
      if (in_second_valid) begin
        write_select <= write_after_two;
      end else if (in_first_valid) begin
        write_select <= write_after_one;
      end
      spare_count <= spare_next;
    end
  end

  // Check that credits keep the queue from overflowing
  always @(posedge clk) begin
    if (!rst) begin
      assert (spare_next <= SPARE_LIMIT);
    end
  end

  // Count credits towards the next level
  generate
    if (USE_CREDITS != 0) begin : g_credit
      reg next_pop_q;
      reg [COUNT_BITS-1:0] credit;
      reg credit_nonzero;

      wire [COUNT_BITS-1:0] credit_returned = credit + {{(COUNT_BITS-1){1'b0}}, next_pop_q};

      always @(posedge clk) begin
        if (rst) begin
          next_pop_q <= 1'b0;
          credit <= CREDIT_START;
          credit_nonzero <= 1'b1;
        end else begin
          next_pop_q <= next_pop;
          credit <= credit_returned - {{(COUNT_BITS-1){1'b0}}, pop};
          credit_nonzero <= pop ? (credit_returned > 1) : (credit_returned != 0);
        end
      end

      always @(posedge clk) begin
        if (!rst) begin
          assert (credit <= CREDIT_START);
        end
      end

      assign credit_ok = credit_nonzero;
    end else begin : g_no_credit
      assign credit_ok = 1'b1;
    end
  endgenerate

endmodule
