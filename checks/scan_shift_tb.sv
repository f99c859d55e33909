// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PORTS = 4;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [5:0] req_vrf [PORTS];
  logic [31:0] req_dst [PORTS];
  logic [5:0] req_tag [PORTS];
  logic res_valid [PORTS];
  logic [5:0] res_tag [PORTS];
  logic [15:0] res_next_hop [PORTS];
  logic [1:0] res_status [PORTS];
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Listed chains
  bit listed [CHAINS];
  string listed_clock [CHAINS];
  int listed_length [CHAINS];
  bit listed_inverted [CHAINS];
  int listed_flops [CHAINS];

  // Shift stream and samples
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] sample [];

  // Run both clocks at 10 ns
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Hold the functional inputs still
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
    .psel (1'b0),
    .penable (1'b0),
    .pwrite (1'b0),
    .paddr (21'd0),
    .pwdata (32'd0),
    .prdata (prdata),
    .pready (pready),
    .pslverr (pslverr),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Read the chain file
  function automatic int read_chains(string path);
    int file;
    int errors = 0;
    int line_number = 0;
    string line;
    string clock;
    string in_name;
    string out_name;
    string polarity;
    string flop_name;
    int chain;
    int length;
    int position;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-shift: cannot open %s", path);
      return 1;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %d %s %s %s", chain, clock, length, in_name, out_name, polarity) != 6 ||
            chain < 0 || chain >= CHAINS || listed[chain] || length < 1 ||
            (polarity != "inverted" && polarity != "true")) begin
          $display("scan-shift: %s line %0d not understood: %s", path, line_number, line);
          errors++;
          continue;
        end
        listed[chain] = 1'b1;
        listed_clock[chain] = clock;
        listed_length[chain] = length;
        listed_inverted[chain] = (polarity == "inverted");
      end else begin
        if ($sscanf(line, "%d %d %s", chain, position, flop_name) != 3 ||
            chain < 0 || chain >= CHAINS || position != listed_flops[chain]) begin
          $display("scan-shift: %s line %0d not understood: %s", path, line_number, line);
          errors++;
          continue;
        end
        listed_flops[chain]++;
      end
    end
    $fclose(file);

    // Check the listed lengths
    for (int index = 0; index < CHAINS; index++) begin
      if (listed[index] && listed_flops[index] != listed_length[index]) begin
        $display("scan-shift: chain %0d lists %0d flops but %0d instances", index, listed_length[index], listed_flops[index]);
        errors++;
      end
    end
    return errors;
  endfunction

  initial begin
    string chain_file;
    int read_errors;
    automatic int longest = 0;
    int window;
    int total;
    automatic int passed = 0;
    automatic int failed = 0;
    logic [15:0] lfsr [CHAINS];

    // Load the chain list
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan-shift: no chain file, give +chains=FILE");
      $display("0 passed, %0d failed", CHAINS);
      $error("scan-shift: no chain file");
      $finish;
    end
    $display("scan-shift: reading %s", chain_file);
    read_errors = read_chains(chain_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && listed_length[chain] > longest) begin
        longest = listed_length[chain];
      end
    end
    if (read_errors > 0 || longest == 0) begin
      $display("scan-shift: %0d errors in %s", read_errors, chain_file);
      $display("0 passed, %0d failed", CHAINS);
      $error("scan-shift: chain file not usable");
      $finish;
    end

    // Size the phases
    // Each phase outlasts the longest chain, so a chain up to an eighth longer than listed is still measured.
    window = longest + longest / 8 + MARGIN;
    total = 4 * window;
    stimulus = new[total];
    sample = new[total];
    $display("scan-shift: longest listed chain %0d flops, %0d cycles a phase", longest, window);

    // Build the shift stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      stimulus[cycle] = '0;
      if (cycle >= window && cycle < 2 * window) begin
        stimulus[cycle] = ((cycle - window) % 4 < 2) ? '1 : '0;
      end else if (cycle >= 2 * window && cycle < 3 * window) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          stimulus[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        end
      end
    end

    // Shift every chain
    // scan_out is sampled before each new bit goes in, so a chain of N flops returns a bit N samples later.
    $display("scan-shift: scan_en high, resets held, %0d cycles at 10 ns", total);
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      sample[cycle] = scan_out;
      scan_in = stimulus[cycle];
      if (cycle == 0) begin
        $display("scan-shift: flushing with zeros");
      end else if (cycle == window) begin
        $display("scan-shift: shifting pattern 1 (1100 repeated) at %0d ns", $time);
      end else if (cycle == 2 * window) begin
        $display("scan-shift: shifting pattern 2 (PRBS) at %0d ns", $time);
      end else if (cycle == 3 * window) begin
        $display("scan-shift: flushing pattern 2 out at %0d ns", $time);
      end
    end
    $display("scan-shift: shifting done at %0d ns, checking chains", $time);

    // Measure and check each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string problem = "";
      automatic string clock = listed[chain] ? listed_clock[chain] : "no clock";
      automatic logic polarity;
      automatic int length = -1;
      automatic int errors [2] = '{0, 0};
      automatic int first_error [2] = '{-1, -1};

      // Take polarity after flush
      polarity = sample[window - 1][chain];
      if (!listed[chain]) begin
        problem = "not in the chain file";
      end else if ($isunknown(polarity)) begin
        problem = "scan_out unknown after the flush";
      end

      // Measure the length
      if (problem == "") begin
        for (int cycle = window; cycle < 2 * window; cycle++) begin
          if (sample[cycle][chain] !== polarity) begin
            length = cycle - window;
            break;
          end
        end
        if (length < 1) begin
          problem = $sformatf("no pattern seen within %0d cycles", window);
        end
      end

      // Compare both patterns
      if (problem == "") begin
        for (int cycle = length; cycle < 3 * window + length; cycle++) begin
          automatic int pattern = cycle < 2 * window + length ? 0 : 1;
          if (sample[cycle][chain] !== (stimulus[cycle - length][chain] ^ polarity)) begin
            if (errors[pattern] == 0) begin
              first_error[pattern] = cycle;
            end
            errors[pattern]++;
          end
        end
        if (errors[0] > 0) begin
          problem = $sformatf("pattern 1 has %0d wrong bits, the first at cycle %0d", errors[0], first_error[0]);
        end else if (errors[1] > 0) begin
          problem = $sformatf("pattern 2 has %0d wrong bits, the first at cycle %0d", errors[1], first_error[1]);
        end else if (length != listed_length[chain]) begin
          problem = $sformatf("%0d flops listed", listed_length[chain]);
        end else if (polarity != listed_inverted[chain]) begin
          problem = $sformatf("listed as %s", listed_inverted[chain] ? "inverted" : "true");
        end
      end

      // Report the chain
      if (problem == "") begin
        $display("scan-shift: chain %0d on %s, %0d flops (%0d listed), scan_out %s, passed",
          chain, clock, length, listed_length[chain], polarity ? "inverted" : "true");
        passed++;
      end else if (length > 0) begin
        $display("scan-shift: chain %0d on %s, %0d flops, scan_out %s, %s, failed",
          chain, clock, length, polarity ? "inverted" : "true", problem);
        failed++;
      end else begin
        $display("scan-shift: chain %0d on %s, %s, failed", chain, clock, problem);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan-shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
