// Trie level

module lpm_level #(
  parameter LEVEL = 0,
  parameter BANKS = 8,
  parameter LANE_DEPTH = 8,
  parameter NEXT_DEPTH = 8
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,

  input  wire [3:0]         in_valid_a,
  input  wire [4*63-1:0]    in_walk_a,
  input  wire [3:0]         in_valid_b,
  input  wire [4*63-1:0]    in_walk_b,
  output wire [3:0]         lane_pop,
  input  wire [3:0]         next_pop,

  output wire [3:0]         out_valid_a,
  output wire [4*63-1:0]    out_walk_a,
  output wire [3:0]         out_valid_b,
  output wire [4*63-1:0]    out_walk_b,

  input  wire               op_valid,
  input  wire               op_write,
  input  wire [3:0]         op_bank,
  input  wire [10:0]        op_index,
  input  wire [38:0]        op_wdata,
  output wire               op_done,
  output wire [31:0]        op_rdata,
  output wire [1:0]         op_ecc,

  output wire [BANKS-1:0]   ecc_corrected,
  output wire [BANKS-1:0]   ecc_uncorrectable
);

  `include "lpm_walk.vh"

  // Queued walks keep only the destination bits that this and later levels use.
  localparam DST_BITS = walk_dst_bits(LEVEL);
  localparam STORED_WIDTH = WALK_DST + DST_BITS;
  localparam CONTEXT_WIDTH = WALK_SLOT_BITS + DST_BITS;
  localparam BYPASS_WIDTH = WALK_SLOT_BITS + WALK_STATUS_BITS + WALK_NEXT_HOP_BITS;

  wire [3:0] head_valid;
  wire [3:0] credit_ok;

  wire [4*BANKS-1:0] lane_request;
  wire [3:0] bypass_issue;
  wire [3:0] lane_granted;
  wire [4*WALK_INDEX_BITS-1:0] lane_index;
  wire [4*CONTEXT_WIDTH-1:0] lane_context;
  wire [4*BYPASS_WIDTH-1:0] lane_result;

  // Land walks in the lane queues
  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [STORED_WIDTH-1:0] head;
      wire [BANKS-1:0] head_request;

      lpm_lane_queue #(
        .WIDTH       (STORED_WIDTH),
        .BANKS       (BANKS),
        .DEPTH       (LANE_DEPTH),
        .CREDITS     (NEXT_DEPTH),
        .USE_CREDITS (LEVEL < 4)
      ) u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .in_valid_a   (in_valid_a[lane]),
        .in_walk_a    (in_walk_a[lane*WALK_WIDTH +: STORED_WIDTH]),
        .in_valid_b   (in_valid_b[lane]),
        .in_walk_b    (in_walk_b[lane*WALK_WIDTH +: STORED_WIDTH]),
        .pop          (lane_pop[lane]),
        .next_pop     (next_pop[lane]),
        .head_valid   (head_valid[lane]),
        .head_walk    (head),
        .head_request (head_request),
        .credit_ok    (credit_ok[lane])
      );

      // Send the head to its bank, or beside the banks once ended
      assign lane_request[lane*BANKS +: BANKS] = head_request & {BANKS{credit_ok[lane]}};
      assign bypass_issue[lane] = head_valid[lane] & credit_ok[lane] & head[WALK_ENDED];
      assign lane_pop[lane] = lane_granted[lane] | bypass_issue[lane];

      assign lane_index[lane*WALK_INDEX_BITS +: WALK_INDEX_BITS] = head[WALK_INDEX +: WALK_INDEX_BITS];
      assign lane_result[lane*BYPASS_WIDTH +: BYPASS_WIDTH] = {head[WALK_STATUS +: WALK_STATUS_BITS + WALK_NEXT_HOP_BITS], head[WALK_SLOT +: WALK_SLOT_BITS]};

      if (DST_BITS > 0) begin : g_context
        assign lane_context[lane*CONTEXT_WIDTH +: CONTEXT_WIDTH] = {head[WALK_DST +: DST_BITS], head[WALK_SLOT +: WALK_SLOT_BITS]};
      end else begin : g_slot_only
        assign lane_context[lane*CONTEXT_WIDTH +: CONTEXT_WIDTH] = head[WALK_SLOT +: WALK_SLOT_BITS];
      end
    end
  endgenerate

  // Copy the operation fields
  // Load a copy in every level each cycle rather than fan one register out to
  // all SRAMs and arbiters. The table controller holds the fields from before
  // op_valid until op_done, so the copy already matches when an operation is
  // issued and no multicycle exception is needed.
  reg op_write_copy;
  reg [10:0] op_index_copy;
  reg [38:0] op_wdata_copy;
  reg [BANKS-1:0] op_bank_copy;
  reg [BANKS-1:0] op_bank_decode;
  integer target;

  always @(*) begin
    for (target = 0; target < BANKS; target = target + 1) begin
      op_bank_decode[target] = op_bank == target[3:0];
    end
  end

  always @(posedge clk) begin
    op_write_copy <= op_write;
    op_index_copy <= op_index;
    op_wdata_copy <= op_wdata;
    op_bank_copy <= op_bank_decode;
  end

  // Check the copies at each operation
  always @(posedge clk) begin
    if (op_valid) begin
      assert (op_write_copy == op_write);
      assert (op_index_copy == op_index);
      assert (op_wdata_copy == op_wdata);
      assert (op_bank_copy == op_bank_decode);
    end
  end

  // Arbitrate, queue and read each bank
  wire [BANKS*4-1:0] bank_grant;
  wire [BANKS*32-1:0] bank_entry;
  wire [BANKS-1:0] bank_corrected;
  wire [BANKS-1:0] bank_uncorrectable;
  wire [BANKS*CONTEXT_WIDTH-1:0] bank_context;
  wire [BANKS*4-1:0] bank_waited;
  wire [BANKS*4-1:0] bank_unwaited;
  wire [BANKS-1:0] bank_read_op;
  wire [BANKS-1:0] bank_write_op;

  genvar bank;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      wire [3:0] request;
      wire op_request = op_valid & op_bank_copy[bank];
      wire queue_busy;
      wire [3:0] first_lane;
      wire [3:0] second_lane;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_request
        assign request[lane] = lane_request[lane*BANKS + bank];
      end

      lpm_bank_arb u_arb (
        .clk         (clk),
        .rst         (rst),
        .request     (request),
        .op_request  (op_request),
        .queue_busy  (queue_busy),
        .grant       (bank_grant[bank*4 +: 4]),
        .first_lane  (first_lane),
        .second_lane (second_lane)
      );

      wire head_valid_bank;
      wire head_write;
      wire head_op;
      wire [10:0] head_index;
      wire [3:0] head_lane;
      wire head_waited;
      wire [CONTEXT_WIDTH-1:0] head_context;

      lpm_bank_queue #(
        .CONTEXT_WIDTH (CONTEXT_WIDTH)
      ) u_queue (
        .clk          (clk),
        .rst          (rst),
        .op_request   (op_request),
        .op_write     (op_write_copy),
        .op_index     (op_index_copy),
        .first_lane   (first_lane),
        .second_lane  (second_lane),
        .lane_index   (lane_index),
        .lane_context (lane_context),
        .queue_busy   (queue_busy),
        .head_valid   (head_valid_bank),
        .head_write   (head_write),
        .head_op      (head_op),
        .head_index   (head_index),
        .head_lane    (head_lane),
        .head_waited  (head_waited),
        .head_context (head_context)
      );

      lpm_bank #(
        .CONTEXT_WIDTH (CONTEXT_WIDTH)
      ) u_bank (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .request_valid      (head_valid_bank),
        .request_write      (head_write),
        .request_op         (head_op),
        .request_index      (head_index),
        .request_lane       (head_lane),
        .request_waited     (head_waited),
        .request_context    (head_context),
        .write_data         (op_wdata_copy),
        .read_entry         (bank_entry[bank*32 +: 32]),
        .read_corrected     (bank_corrected[bank]),
        .read_uncorrectable (bank_uncorrectable[bank]),
        .read_context       (bank_context[bank*CONTEXT_WIDTH +: CONTEXT_WIDTH]),
        .read_waited        (bank_waited[bank*4 +: 4]),
        .read_unwaited      (bank_unwaited[bank*4 +: 4]),
        .read_op            (bank_read_op[bank]),
        .write_op           (bank_write_op[bank])
      );
    end
  endgenerate

  // Gather each lane's grant
  reg [3:0] granted;
  integer source;

  always @(*) begin
    granted = 4'd0;
    for (source = 0; source < BANKS; source = source + 1) begin
      granted = granted | bank_grant[source*4 +: 4];
    end
  end

  assign lane_granted = granted;

  // Delay ended walks as long as a bank read
  localparam BYPASS_STAGE = 4 * BYPASS_WIDTH;

  reg [3*4-1:0] bypass_valid;
  wire [3*BYPASS_STAGE-1:0] bypass_result;

  always @(posedge clk) begin
    if (rst) begin
      bypass_valid <= {3*4{1'b0}};
    end else begin
      bypass_valid <= {bypass_valid[2*4-1:0], bypass_issue};
    end
  end

  // Load each stage of a lane only with an ended walk in it
  wire [3*4-1:0] bypass_load = {bypass_valid[2*4-1:0], bypass_issue};
  wire [3*BYPASS_STAGE-1:0] bypass_next = {bypass_result[2*BYPASS_STAGE-1:0], lane_result};
  genvar stage;

  generate
    for (stage = 0; stage < 3; stage = stage + 1) begin : g_bypass_stage
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        localparam LOW = stage * BYPASS_STAGE + lane * BYPASS_WIDTH;
        wire stage_clk;
        reg [BYPASS_WIDTH-1:0] stored;

        lpm_clock_gate u_gate (
          .clk       (clk),
          .enable    (bypass_load[stage*4 + lane]),
          .scan_en   (scan_en),
          .gated_clk (stage_clk)
        );

        always @(posedge stage_clk) begin
          stored <= bypass_next[LOW +: BYPASS_WIDTH];
        end

        assign bypass_result[LOW +: BYPASS_WIDTH] = stored;
      end
    end
  endgenerate

  // Restore the ended bit for the crossbar
  wire [4*24-1:0] bypass_walk;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_bypass
      wire [BYPASS_WIDTH-1:0] result = bypass_result[2*BYPASS_STAGE + lane*BYPASS_WIDTH +: BYPASS_WIDTH];

      assign bypass_walk[lane*24 +: 24] = {result[BYPASS_WIDTH-1:WALK_SLOT_BITS], 1'b1, result[WALK_SLOT_BITS-1:0]};
    end
  endgenerate

  // Check, index and steer the responses
  lpm_rsp_xbar #(
    .LEVEL         (LEVEL),
    .BANKS         (BANKS),
    .CONTEXT_WIDTH (CONTEXT_WIDTH)
  ) u_xbar (
    .clk                (clk),
    .rst                (rst),
    .bank_entry         (bank_entry),
    .bank_corrected     (bank_corrected),
    .bank_uncorrectable (bank_uncorrectable),
    .bank_context       (bank_context),
    .bank_waited        (bank_waited),
    .bank_unwaited      (bank_unwaited),
    .bank_read_op       (bank_read_op),
    .bank_write_op      (bank_write_op),
    .bypass_valid       (bypass_valid[2*4 +: 4]),
    .bypass_walk        (bypass_walk),
    .out_valid_a        (out_valid_a),
    .out_walk_a         (out_walk_a),
    .out_valid_b        (out_valid_b),
    .out_walk_b         (out_walk_b),
    .op_done            (op_done),
    .op_rdata           (op_rdata),
    .op_ecc             (op_ecc),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable)
  );

endmodule
