// Four-state reset check

module four_state_tb;

  localparam int PORTS = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic skip_reset;

  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [5:0] req_vrf [PORTS];
  logic [31:0] req_dst [PORTS];
  logic [5:0] req_tag [PORTS];
  logic res_valid [PORTS];
  logic [5:0] res_tag [PORTS];
  logic [15:0] res_next_hop [PORTS];
  logic [1:0] res_status [PORTS];

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [20:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [15:0] scan_out;

  // Run the clocks apart
  always #0.43475 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Hold the request inputs still
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_vrf[port] = '0;
      req_dst[port] = '0;
      req_tag[port] = '0;
    end
  end

  harare_lpm dut (
    .clk (clk),
    .rst_n (rst_n),
    .req0_valid (req_valid[0]), .req0_ready (req_ready[0]), .req0_vrf (req_vrf[0]), .req0_dst (req_dst[0]), .req0_tag (req_tag[0]),
    .req1_valid (req_valid[1]), .req1_ready (req_ready[1]), .req1_vrf (req_vrf[1]), .req1_dst (req_dst[1]), .req1_tag (req_tag[1]),
    .req2_valid (req_valid[2]), .req2_ready (req_ready[2]), .req2_vrf (req_vrf[2]), .req2_dst (req_dst[2]), .req2_tag (req_tag[2]),
    .req3_valid (req_valid[3]), .req3_ready (req_ready[3]), .req3_vrf (req_vrf[3]), .req3_dst (req_dst[3]), .req3_tag (req_tag[3]),
    .res0_valid (res_valid[0]), .res0_tag (res_tag[0]), .res0_next_hop (res_next_hop[0]), .res0_status (res_status[0]),
    .res1_valid (res_valid[1]), .res1_tag (res_tag[1]), .res1_next_hop (res_next_hop[1]), .res1_status (res_status[1]),
    .res2_valid (res_valid[2]), .res2_tag (res_tag[2]), .res2_next_hop (res_next_hop[2]), .res2_status (res_status[2]),
    .res3_valid (res_valid[3]), .res3_tag (res_tag[3]), .res3_next_hop (res_next_hop[3]), .res3_status (res_status[3]),
    .pclk (pclk),
    .presetn (presetn),
    .psel (psel),
    .penable (penable),
    .pwrite (pwrite),
    .paddr (paddr),
    .pwdata (pwdata),
    .prdata (prdata),
    .pready (pready),
    .pslverr (pslverr),
    .scan_en (1'b0),
    .scan_in (16'd0),
    .scan_out (scan_out)
  );

  // Count outputs that are not 0 or 1
  function automatic int unknown_outputs();
    int count = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(req_ready[port])) begin
        $display("four-state: req%0d_ready is %b", port, req_ready[port]);
        count++;
      end
      if ($isunknown(res_valid[port])) begin
        $display("four-state: res%0d_valid is %b", port, res_valid[port]);
        count++;
      end
      if ($isunknown({res_tag[port], res_next_hop[port], res_status[port]})) begin
        $display("four-state: res%0d tag, next hop or status is %h %h %h", port, res_tag[port], res_next_hop[port], res_status[port]);
        count++;
      end
    end
    if ($isunknown({pready, pslverr})) begin
      $display("four-state: pready %b, pslverr %b", pready, pslverr);
      count++;
    end
    if ($isunknown(prdata)) begin
      $display("four-state: prdata is %h", prdata);
      count++;
    end
    if ($isunknown(scan_out)) begin
      $display("four-state: scan_out is %h", scan_out);
      count++;
    end
    return count;
  endfunction

  initial begin
    automatic int failures = 0;
    skip_reset = $test$plusargs("skip_reset");

    // Hold both resets, the APB one for four pclk cycles
    if (skip_reset) begin
      $display("four-state: resets left high, as a bad input");
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (4) @(posedge pclk);
    @(negedge clk);
    presetn = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: resets released at %0t", $time);

    // Let the synchronisers and the quiet wait settle
    repeat (8) @(posedge pclk);

    // Check every output for a hundred clk cycles
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge clk);
      failures += unknown_outputs();
    end

    if (failures == 0) begin
      $display("four-state: no unknown output after reset");
      $display("1 passed, 0 failed");
    end else begin
      $display("four-state: %0d unknown output samples after reset", failures);
      $display("0 passed, 1 failed");
      $error("four-state: unknown outputs after reset");
    end
    $finish;
  end

endmodule
