// Route lookup slice

module harare_lpm #(
  parameter BANKS = 6
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req0_valid,
  output wire        req0_ready,
  input  wire [5:0]  req0_vrf,
  input  wire [31:0] req0_dst,
  input  wire [5:0]  req0_tag,
  input  wire        req1_valid,
  output wire        req1_ready,
  input  wire [5:0]  req1_vrf,
  input  wire [31:0] req1_dst,
  input  wire [5:0]  req1_tag,
  input  wire        req2_valid,
  output wire        req2_ready,
  input  wire [5:0]  req2_vrf,
  input  wire [31:0] req2_dst,
  input  wire [5:0]  req2_tag,
  input  wire        req3_valid,
  output wire        req3_ready,
  input  wire [5:0]  req3_vrf,
  input  wire [31:0] req3_dst,
  input  wire [5:0]  req3_tag,

  output wire        res0_valid,
  output wire [5:0]  res0_tag,
  output wire [15:0] res0_next_hop,
  output wire [1:0]  res0_status,
  output wire        res1_valid,
  output wire [5:0]  res1_tag,
  output wire [15:0] res1_next_hop,
  output wire [1:0]  res1_status,
  output wire        res2_valid,
  output wire [5:0]  res2_tag,
  output wire [15:0] res2_next_hop,
  output wire [1:0]  res2_status,
  output wire        res3_valid,
  output wire [5:0]  res3_tag,
  output wire [15:0] res3_next_hop,
  output wire [1:0]  res3_status,

  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [20:0] paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,

  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0] scan_out
);

  `include "lpm_walk.vh"

  localparam LANE_DEPTH = 10;

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Synchronise the resets
  wire core_reset_n;
  wire apb_reset_n;

  lpm_sync #(.STAGES(3)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  lpm_sync #(.STAGES(2)) u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  wire apb_rst = !apb_reset_n;

  // Distribute the core reset from registers of their own
  // The synchroniser output drives only these registers and the ready gates
  // of the ports, so the ports close one cycle before the logic behind them
  // resets and reopen only after it has left reset. Every copy loads at the
  // same edge, and each drives only its own unit to keep the reset nets short.
  wire core_reset_early = !core_reset_n;
  reg [4:0] level_reset;
  reg [3:0] port_reset;
  reg [3:0] rob_reset;
  reg root_reset;
  reg table_reset;

  always @(posedge clk) begin
    level_reset <= {5{core_reset_early}};
    port_reset <= {4{core_reset_early}};
    rob_reset <= {4{core_reset_early}};
    root_reset <= core_reset_early;
    table_reset <= core_reset_early;
  end

  // Walk buses between the ports, levels and reorder buffers
  // Index L is the input of level L, and index 5 is the output of level 4.
  wire [LANES-1:0] valid_a [0:5];
  wire [LANES*WALK_WIDTH-1:0] walk_a [0:5];
  wire [LANES-1:0] valid_b [0:5];
  wire [LANES*WALK_WIDTH-1:0] walk_b [0:5];
  wire [LANES-1:0] lane_pop [0:4];

  wire [LANES-1:0] port_valid;
  wire [LANES*WALK_WIDTH-1:0] port_walk;

  assign valid_a[0] = {LANES{1'b0}};
  assign walk_a[0] = {LANES*WALK_WIDTH{1'b0}};
  assign valid_b[0] = port_valid;
  assign walk_b[0] = port_walk;

  wire [LANES*6-1:0] root_vrf;
  wire [LANES*12-1:0] root_pointer;
  wire [LANES-1:0] alloc_valid;
  wire [LANES*5-1:0] alloc_slot;
  wire [LANES*6-1:0] alloc_tag;

  // Table operation buses
  wire [4:0] level_op_valid;
  wire level_op_write;
  wire [3:0] level_op_bank;
  wire [10:0] level_op_index;
  wire [38:0] level_op_wdata;
  wire [4:0] level_op_done;
  wire [159:0] level_op_rdata;
  wire [9:0] level_op_ecc;
  wire [5*BANKS-1:0] ecc_corrected;
  wire [5*BANKS-1:0] ecc_uncorrectable;

  wire root_write;
  wire [5:0] root_check_vrf;
  wire [11:0] root_wdata;
  wire [11:0] root_rdata;

  // Lookup ports
  lpm_port #(
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .WIDTH      (WALK_WIDTH)
  ) u_port0 (
    .clk          (clk),
    .rst          (port_reset[0]),
    .rst_early    (core_reset_early),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_vrf      (req0_vrf),
    .req_dst      (req0_dst),
    .req_tag      (req0_tag),
    .root_vrf     (root_vrf[0*6 +: 6]),
    .root_pointer (root_pointer[0*12 +: 12]),
    .walk_valid   (port_valid[0]),
    .walk         (port_walk[0*WALK_WIDTH +: WALK_WIDTH]),
    .lane_pop     (lane_pop[0][0]),
    .alloc_valid  (alloc_valid[0]),
    .alloc_slot   (alloc_slot[0*5 +: 5]),
    .alloc_tag    (alloc_tag[0*6 +: 6]),
    .retire       (res0_valid)
  );

  lpm_port #(
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .WIDTH      (WALK_WIDTH)
  ) u_port1 (
    .clk          (clk),
    .rst          (port_reset[1]),
    .rst_early    (core_reset_early),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_vrf      (req1_vrf),
    .req_dst      (req1_dst),
    .req_tag      (req1_tag),
    .root_vrf     (root_vrf[1*6 +: 6]),
    .root_pointer (root_pointer[1*12 +: 12]),
    .walk_valid   (port_valid[1]),
    .walk         (port_walk[1*WALK_WIDTH +: WALK_WIDTH]),
    .lane_pop     (lane_pop[0][1]),
    .alloc_valid  (alloc_valid[1]),
    .alloc_slot   (alloc_slot[1*5 +: 5]),
    .alloc_tag    (alloc_tag[1*6 +: 6]),
    .retire       (res1_valid)
  );

  lpm_port #(
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .WIDTH      (WALK_WIDTH)
  ) u_port2 (
    .clk          (clk),
    .rst          (port_reset[2]),
    .rst_early    (core_reset_early),
    .req_valid    (req2_valid),
    .req_ready    (req2_ready),
    .req_vrf      (req2_vrf),
    .req_dst      (req2_dst),
    .req_tag      (req2_tag),
    .root_vrf     (root_vrf[2*6 +: 6]),
    .root_pointer (root_pointer[2*12 +: 12]),
    .walk_valid   (port_valid[2]),
    .walk         (port_walk[2*WALK_WIDTH +: WALK_WIDTH]),
    .lane_pop     (lane_pop[0][2]),
    .alloc_valid  (alloc_valid[2]),
    .alloc_slot   (alloc_slot[2*5 +: 5]),
    .alloc_tag    (alloc_tag[2*6 +: 6]),
    .retire       (res2_valid)
  );

  lpm_port #(
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .WIDTH      (WALK_WIDTH)
  ) u_port3 (
    .clk          (clk),
    .rst          (port_reset[3]),
    .rst_early    (core_reset_early),
    .req_valid    (req3_valid),
    .req_ready    (req3_ready),
    .req_vrf      (req3_vrf),
    .req_dst      (req3_dst),
    .req_tag      (req3_tag),
    .root_vrf     (root_vrf[3*6 +: 6]),
    .root_pointer (root_pointer[3*12 +: 12]),
    .walk_valid   (port_valid[3]),
    .walk         (port_walk[3*WALK_WIDTH +: WALK_WIDTH]),
    .lane_pop     (lane_pop[0][3]),
    .alloc_valid  (alloc_valid[3]),
    .alloc_slot   (alloc_slot[3*5 +: 5]),
    .alloc_tag    (alloc_tag[3*6 +: 6]),
    .retire       (res3_valid)
  );

  // Root pointers
  lpm_root u_root (
    .clk           (clk),
    .rst           (root_reset),
    .scan_en       (scan_en),
    .read_vrf      (root_vrf),
    .read_pointer  (root_pointer),
    .write_enable  (root_write),
    .write_vrf     (root_check_vrf),
    .write_pointer (root_wdata),
    .check_vrf     (root_check_vrf),
    .check_pointer (root_rdata)
  );

  // Trie levels
  lpm_level #(
    .LEVEL      (0),
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .NEXT_DEPTH (LANE_DEPTH)
  ) u_level0 (
    .clk               (clk),
    .rst               (level_reset[0]),
    .scan_en           (scan_en),
    .in_valid_a        (valid_a[0]),
    .in_walk_a         (walk_a[0]),
    .in_valid_b        (valid_b[0]),
    .in_walk_b         (walk_b[0]),
    .lane_pop          (lane_pop[0]),
    .next_pop          (lane_pop[1]),
    .out_valid_a       (valid_a[1]),
    .out_walk_a        (walk_a[1]),
    .out_valid_b       (valid_b[1]),
    .out_walk_b        (walk_b[1]),
    .op_valid          (level_op_valid[0]),
    .op_write          (level_op_write),
    .op_bank           (level_op_bank),
    .op_index          (level_op_index),
    .op_wdata          (level_op_wdata),
    .op_done           (level_op_done[0]),
    .op_rdata          (level_op_rdata[0*32 +: 32]),
    .op_ecc            (level_op_ecc[0*2 +: 2]),
    .ecc_corrected     (ecc_corrected[0*BANKS +: BANKS]),
    .ecc_uncorrectable (ecc_uncorrectable[0*BANKS +: BANKS])
  );

  lpm_level #(
    .LEVEL      (1),
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .NEXT_DEPTH (LANE_DEPTH)
  ) u_level1 (
    .clk               (clk),
    .rst               (level_reset[1]),
    .scan_en           (scan_en),
    .in_valid_a        (valid_a[1]),
    .in_walk_a         (walk_a[1]),
    .in_valid_b        (valid_b[1]),
    .in_walk_b         (walk_b[1]),
    .lane_pop          (lane_pop[1]),
    .next_pop          (lane_pop[2]),
    .out_valid_a       (valid_a[2]),
    .out_walk_a        (walk_a[2]),
    .out_valid_b       (valid_b[2]),
    .out_walk_b        (walk_b[2]),
    .op_valid          (level_op_valid[1]),
    .op_write          (level_op_write),
    .op_bank           (level_op_bank),
    .op_index          (level_op_index),
    .op_wdata          (level_op_wdata),
    .op_done           (level_op_done[1]),
    .op_rdata          (level_op_rdata[1*32 +: 32]),
    .op_ecc            (level_op_ecc[1*2 +: 2]),
    .ecc_corrected     (ecc_corrected[1*BANKS +: BANKS]),
    .ecc_uncorrectable (ecc_uncorrectable[1*BANKS +: BANKS])
  );

  lpm_level #(
    .LEVEL      (2),
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .NEXT_DEPTH (LANE_DEPTH)
  ) u_level2 (
    .clk               (clk),
    .rst               (level_reset[2]),
    .scan_en           (scan_en),
    .in_valid_a        (valid_a[2]),
    .in_walk_a         (walk_a[2]),
    .in_valid_b        (valid_b[2]),
    .in_walk_b         (walk_b[2]),
    .lane_pop          (lane_pop[2]),
    .next_pop          (lane_pop[3]),
    .out_valid_a       (valid_a[3]),
    .out_walk_a        (walk_a[3]),
    .out_valid_b       (valid_b[3]),
    .out_walk_b        (walk_b[3]),
    .op_valid          (level_op_valid[2]),
    .op_write          (level_op_write),
    .op_bank           (level_op_bank),
    .op_index          (level_op_index),
    .op_wdata          (level_op_wdata),
    .op_done           (level_op_done[2]),
    .op_rdata          (level_op_rdata[2*32 +: 32]),
    .op_ecc            (level_op_ecc[2*2 +: 2]),
    .ecc_corrected     (ecc_corrected[2*BANKS +: BANKS]),
    .ecc_uncorrectable (ecc_uncorrectable[2*BANKS +: BANKS])
  );

  lpm_level #(
    .LEVEL      (3),
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .NEXT_DEPTH (LANE_DEPTH)
  ) u_level3 (
    .clk               (clk),
    .rst               (level_reset[3]),
    .scan_en           (scan_en),
    .in_valid_a        (valid_a[3]),
    .in_walk_a         (walk_a[3]),
    .in_valid_b        (valid_b[3]),
    .in_walk_b         (walk_b[3]),
    .lane_pop          (lane_pop[3]),
    .next_pop          (lane_pop[4]),
    .out_valid_a       (valid_a[4]),
    .out_walk_a        (walk_a[4]),
    .out_valid_b       (valid_b[4]),
    .out_walk_b        (walk_b[4]),
    .op_valid          (level_op_valid[3]),
    .op_write          (level_op_write),
    .op_bank           (level_op_bank),
    .op_index          (level_op_index),
    .op_wdata          (level_op_wdata),
    .op_done           (level_op_done[3]),
    .op_rdata          (level_op_rdata[3*32 +: 32]),
    .op_ecc            (level_op_ecc[3*2 +: 2]),
    .ecc_corrected     (ecc_corrected[3*BANKS +: BANKS]),
    .ecc_uncorrectable (ecc_uncorrectable[3*BANKS +: BANKS])
  );

  lpm_level #(
    .LEVEL      (4),
    .BANKS      (BANKS),
    .LANE_DEPTH (LANE_DEPTH),
    .NEXT_DEPTH (LANE_DEPTH)
  ) u_level4 (
    .clk               (clk),
    .rst               (level_reset[4]),
    .scan_en           (scan_en),
    .in_valid_a        (valid_a[4]),
    .in_walk_a         (walk_a[4]),
    .in_valid_b        (valid_b[4]),
    .in_walk_b         (walk_b[4]),
    .lane_pop          (lane_pop[4]),
    .next_pop          (4'd0),
    .out_valid_a       (valid_a[5]),
    .out_walk_a        (walk_a[5]),
    .out_valid_b       (valid_b[5]),
    .out_walk_b        (walk_b[5]),
    .op_valid          (level_op_valid[4]),
    .op_write          (level_op_write),
    .op_bank           (level_op_bank),
    .op_index          (level_op_index),
    .op_wdata          (level_op_wdata),
    .op_done           (level_op_done[4]),
    .op_rdata          (level_op_rdata[4*32 +: 32]),
    .op_ecc            (level_op_ecc[4*2 +: 2]),
    .ecc_corrected     (ecc_corrected[4*BANKS +: BANKS]),
    .ecc_uncorrectable (ecc_uncorrectable[4*BANKS +: BANKS])
  );

  // Reorder buffers
  lpm_rob #(
    .WIDTH (WALK_WIDTH)
  ) u_rob0 (
    .clk           (clk),
    .rst           (rob_reset[0]),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid[0]),
    .alloc_slot    (alloc_slot[0*5 +: 5]),
    .alloc_tag     (alloc_tag[0*6 +: 6]),
    .write_valid_a (valid_a[5][0]),
    .write_walk_a  (walk_a[5][0*WALK_WIDTH +: WALK_WIDTH]),
    .write_valid_b (valid_b[5][0]),
    .write_walk_b  (walk_b[5][0*WALK_WIDTH +: WALK_WIDTH]),
    .res_valid     (res0_valid),
    .res_tag       (res0_tag),
    .res_next_hop  (res0_next_hop),
    .res_status    (res0_status)
  );

  lpm_rob #(
    .WIDTH (WALK_WIDTH)
  ) u_rob1 (
    .clk           (clk),
    .rst           (rob_reset[1]),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid[1]),
    .alloc_slot    (alloc_slot[1*5 +: 5]),
    .alloc_tag     (alloc_tag[1*6 +: 6]),
    .write_valid_a (valid_a[5][1]),
    .write_walk_a  (walk_a[5][1*WALK_WIDTH +: WALK_WIDTH]),
    .write_valid_b (valid_b[5][1]),
    .write_walk_b  (walk_b[5][1*WALK_WIDTH +: WALK_WIDTH]),
    .res_valid     (res1_valid),
    .res_tag       (res1_tag),
    .res_next_hop  (res1_next_hop),
    .res_status    (res1_status)
  );

  lpm_rob #(
    .WIDTH (WALK_WIDTH)
  ) u_rob2 (
    .clk           (clk),
    .rst           (rob_reset[2]),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid[2]),
    .alloc_slot    (alloc_slot[2*5 +: 5]),
    .alloc_tag     (alloc_tag[2*6 +: 6]),
    .write_valid_a (valid_a[5][2]),
    .write_walk_a  (walk_a[5][2*WALK_WIDTH +: WALK_WIDTH]),
    .write_valid_b (valid_b[5][2]),
    .write_walk_b  (walk_b[5][2*WALK_WIDTH +: WALK_WIDTH]),
    .res_valid     (res2_valid),
    .res_tag       (res2_tag),
    .res_next_hop  (res2_next_hop),
    .res_status    (res2_status)
  );

  lpm_rob #(
    .WIDTH (WALK_WIDTH)
  ) u_rob3 (
    .clk           (clk),
    .rst           (rob_reset[3]),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid[3]),
    .alloc_slot    (alloc_slot[3*5 +: 5]),
    .alloc_tag     (alloc_tag[3*6 +: 6]),
    .write_valid_a (valid_a[5][3]),
    .write_walk_a  (walk_a[5][3*WALK_WIDTH +: WALK_WIDTH]),
    .write_valid_b (valid_b[5][3]),
    .write_walk_b  (walk_b[5][3*WALK_WIDTH +: WALK_WIDTH]),
    .res_valid     (res3_valid),
    .res_tag       (res3_tag),
    .res_next_hop  (res3_next_hop),
    .res_status    (res3_status)
  );

  // APB side
  wire cdc_start;
  wire [2:0] cdc_op;
  wire [2:0] cdc_level;
  wire [3:0] cdc_bank;
  wire [10:0] cdc_index;
  wire [38:0] cdc_data;
  wire cdc_ready;
  wire cdc_done;
  wire cdc_aborted;
  wire [31:0] cdc_rdata;
  wire [1:0] cdc_ecc;
  wire core_reset_seen;

  lpm_apb #(
    .BANKS (BANKS)
  ) u_apb (
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .start           (cdc_start),
    .start_op        (cdc_op),
    .start_level     (cdc_level),
    .start_bank      (cdc_bank),
    .start_index     (cdc_index),
    .start_data      (cdc_data),
    .cdc_ready       (cdc_ready),
    .cdc_done        (cdc_done),
    .cdc_aborted     (cdc_aborted),
    .cdc_rdata       (cdc_rdata),
    .cdc_ecc         (cdc_ecc),
    .core_reset_seen (core_reset_seen)
  );

  // Clock crossing
  wire exec_start;
  wire [2:0] exec_op;
  wire [2:0] exec_level;
  wire [3:0] exec_bank;
  wire [10:0] exec_index;
  wire [38:0] exec_data;
  wire exec_done;
  wire [31:0] exec_rdata;
  wire [1:0] exec_ecc;

  lpm_cdc u_cdc (
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .start           (cdc_start),
    .start_op        (cdc_op),
    .start_level     (cdc_level),
    .start_bank      (cdc_bank),
    .start_index     (cdc_index),
    .start_data      (cdc_data),
    .ready           (cdc_ready),
    .done            (cdc_done),
    .aborted         (cdc_aborted),
    .answer_rdata    (cdc_rdata),
    .answer_ecc      (cdc_ecc),
    .core_reset_seen (core_reset_seen),
    .clk             (clk),
    .core_rst        (table_reset),
    .exec_start      (exec_start),
    .exec_op         (exec_op),
    .exec_level      (exec_level),
    .exec_bank       (exec_bank),
    .exec_index      (exec_index),
    .exec_data       (exec_data),
    .exec_done       (exec_done),
    .exec_rdata      (exec_rdata),
    .exec_ecc        (exec_ecc)
  );

  // Table controller
  lpm_table_ctl #(
    .BANKS (BANKS)
  ) u_table_ctl (
    .clk               (clk),
    .rst               (table_reset),
    .start             (exec_start),
    .op                (exec_op),
    .level             (exec_level),
    .bank              (exec_bank),
    .index             (exec_index),
    .data              (exec_data),
    .done              (exec_done),
    .rdata             (exec_rdata),
    .ecc               (exec_ecc),
    .level_op_valid    (level_op_valid),
    .level_op_write    (level_op_write),
    .level_op_bank     (level_op_bank),
    .level_op_index    (level_op_index),
    .level_op_wdata    (level_op_wdata),
    .level_op_done     (level_op_done),
    .level_op_rdata    (level_op_rdata),
    .level_op_ecc      (level_op_ecc),
    .root_write        (root_write),
    .root_vrf          (root_check_vrf),
    .root_wdata        (root_wdata),
    .root_rdata        (root_rdata),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

endmodule
