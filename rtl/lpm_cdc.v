// Table operation crossing

module lpm_cdc (
  input  wire        pclk,
  input  wire        apb_rst,

  input  wire        start,
  input  wire [2:0]  start_op,
  input  wire [2:0]  start_level,
  input  wire [3:0]  start_bank,
  input  wire [10:0] start_index,
  input  wire [38:0] start_data,
  output wire        ready,
  output wire        done,
  output wire        aborted,
  output wire [31:0] answer_rdata,
  output wire [1:0]  answer_ecc,
  output wire        core_reset_seen,

  input  wire        clk,
  input  wire        core_rst,

  output reg         exec_start,
  output reg  [2:0]  exec_op,
  output reg  [2:0]  exec_level,
  output reg  [3:0]  exec_bank,
  output reg  [10:0] exec_index,
  output reg  [38:0] exec_data,
  input  wire        exec_done,
  input  wire [31:0] exec_rdata,
  input  wire [1:0]  exec_ecc
);

  localparam [2:0] OP_NONE = 3'd0;

  reg request_toggle;
  reg answer_toggle;

  wire answer_seen;
  wire request_seen;

  // Synchronise the toggles and the core reset
  lpm_sync #(.STAGES(2)) u_answer_sync (
    .clk (pclk),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  lpm_sync #(.STAGES(2)) u_core_reset_seen_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  lpm_sync #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Hold the request on the APB side
  reg [2:0] held_op;
  reg [2:0] held_level;
  reg [3:0] held_bank;
  reg [10:0] held_index;
  reg [38:0] held_data;
  reg flip_pending;
  reg busy;
  reg [2:0] quiet_count;

  wire quiet = quiet_count == 3'd4;

  assign ready = quiet & !busy;
  assign done = busy & !flip_pending & (answer_seen == request_toggle);

  always @(posedge pclk) begin
    if (start) begin
      held_level <= start_level;
      held_bank <= start_bank;
      held_index <= start_index;
      held_data <= start_data;
    end
  end

  // Load the request a cycle before the toggle flips
  always @(posedge pclk) begin
    if (apb_rst) begin
      held_op <= OP_NONE;
      request_toggle <= 1'b0;
      flip_pending <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      held_op <= start_op;
      flip_pending <= 1'b1;
      busy <= 1'b1;
    end else if (flip_pending) begin
      request_toggle <= !request_toggle;
      flip_pending <= 1'b0;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Wait for a quiet crossing after reset
  // Start nothing until the toggles have been equal for four cycles, because
  // the core may still be finishing an operation that the reset abandoned,
  // and its answer would be taken for the next request.
  always @(posedge pclk) begin
    if (apb_rst) begin
      quiet_count <= 3'd0;
    end else if (!quiet) begin
      if (answer_seen == request_toggle) begin
        quiet_count <= quiet_count + 3'd1;
      end else begin
        quiet_count <= 3'd0;
      end
    end
  end

  // Serve the request on the core side
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WATCH = 2'd1;
  localparam [1:0] EXECUTE = 2'd2;

  reg [1:0] state;
  reg [2:0] watch_count;
  reg answer_aborted;
  reg [31:0] answer_data;
  reg [1:0] answer_outcome;

  wire pending = request_seen != answer_toggle;

  // Watch the toggle for four cycles after the capture
  // Drop the request if the toggle falls back in that time. An APB reset that
  // changes the held request at the capture edge reaches the synchroniser
  // output at most three edges later.
  always @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      exec_start <= 1'b0;
      watch_count <= 3'd0;
    end else begin
      exec_start <= 1'b0;
      watch_count <= 3'd0;
      case (state)
        IDLE: begin
          if (pending) begin
            state <= WATCH;
          end
        end
        WATCH: begin
          if (!pending) begin
            state <= IDLE;
          end else if (watch_count == 3'd4) begin
            state <= EXECUTE;
            exec_start <= 1'b1;
          end else begin
            watch_count <= watch_count + 3'd1;
          end
        end
        default: begin
          if (exec_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request a cycle after the toggle is seen
  always @(posedge clk) begin
    if (state == WATCH && watch_count == 3'd0) begin
      exec_op <= held_op;
      exec_level <= held_level;
      exec_bank <= held_bank;
      exec_index <= held_index;
      exec_data <= held_data;
    end
  end

  // Answer, or abort during reset
  // The answer toggle has no reset. In reset it follows the request toggle,
  // so a request that was pending is answered as aborted.
  always @(posedge clk) begin
    if (core_rst) begin
      answer_toggle <= request_seen;
      if (pending) begin
        answer_aborted <= 1'b1;
      end
    end else if (exec_done) begin
      answer_toggle <= request_seen;
      answer_aborted <= 1'b0;
      answer_data <= exec_rdata;
      answer_outcome <= exec_ecc;
    end
  end

  assign aborted = answer_aborted;
  assign answer_rdata = answer_data;
  assign answer_ecc = answer_outcome;

endmodule
