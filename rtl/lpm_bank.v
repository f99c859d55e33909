// Table bank

module lpm_bank #(
  parameter CONTEXT_WIDTH = 29
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,

  input  wire                     request_valid,
  input  wire                     request_write,
  input  wire                     request_op,
  input  wire [10:0]              request_index,
  input  wire [3:0]               request_lane,
  input  wire                     request_waited,
  input  wire [CONTEXT_WIDTH-1:0] request_context,
  input  wire [38:0]              write_data,

  output reg  [31:0]              read_entry,
  output reg                      read_corrected,
  output reg                      read_uncorrectable,
  output reg  [CONTEXT_WIDTH-1:0] read_context,
  output reg  [3:0]               read_waited,
  output reg  [3:0]               read_unwaited,
  output reg                      read_op,
  output reg                      write_op
);

  // Clock the macro only in cycles with a read or a write
  // The gate is the macro's own leaf clock driver, so its enable is the queue head's registered valid bit, the
  // same signal that the macro samples as its enable.
  wire sram_clk;

  lpm_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // Issue to the macro
  wire [38:0] sram_data;

  lpm_sram u_sram (
    .clk        (sram_clk),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_index),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // Follow the access while the SRAM reads
  reg       read_issued;
  reg [3:0] access_waited;
  reg [3:0] access_unwaited;
  reg       access_read_op;
  reg       access_write_op;
  reg [CONTEXT_WIDTH-1:0] access_context;

  wire request_walk = request_valid & !request_op;

  always @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      access_waited <= 4'd0;
      access_unwaited <= 4'd0;
      access_read_op <= 1'b0;
      access_write_op <= 1'b0;
    end else begin
      read_issued <= request_valid & !request_write;
      access_waited <= request_lane & {4{request_walk & request_waited}};
      access_unwaited <= request_lane & {4{request_walk & !request_waited}};
      access_read_op <= request_valid & request_op & !request_write;
      access_write_op <= request_valid & request_op & request_write;
    end
  end

  // Load the context with the access
  // Only the capture after a read takes the context, so a bank with a wide context loads it on a gated clock. The
  // level 4 context is a slot number alone, and stays on the free-running clock.
  generate
    if (CONTEXT_WIDTH >= 8) begin : g_context_gate
      wire context_clk;

      lpm_clock_gate u_gate (
        .clk       (clk),
        .enable    (request_valid),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
      );

      always @(posedge context_clk) begin
        access_context <= request_context;
      end
    end else begin : g_context_free
      always @(posedge clk) begin
        access_context <= request_context;
      end
    end
  endgenerate

  // Gate the capture clock to cycles after a read
  wire capture_clk;

  lpm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Correct the entry on its way to the capture register
  // The decode runs in the data flight, which has time to spare once the
  // SRAM's read pins face the logic band, so the next cycle only checks
  // the entry and steers it.
  wire [31:0] entry;
  wire corrected;
  wire uncorrectable;

  lpm_ecc_dec u_decode (
    .code          (sram_data),
    .data          (entry),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always @(posedge capture_clk) begin
    read_entry <= entry;
    read_corrected <= corrected;
    read_uncorrectable <= uncorrectable;
    read_context <= access_context;
  end

  // Mark what the capture register holds
  always @(posedge clk) begin
    if (rst) begin
      read_waited <= 4'd0;
      read_unwaited <= 4'd0;
      read_op <= 1'b0;
      write_op <= 1'b0;
    end else begin
      read_waited <= access_waited;
      read_unwaited <= access_unwaited;
      read_op <= access_read_op;
      write_op <= access_write_op;
    end
  end

endmodule
