// SRAM and register group activity

module activity_tb;

  harare_lpm_tb bench ();

  localparam BANKS = 6;
  localparam LEVELS = 5;
  localparam LANES = 4;
  localparam PORTS = 4;
  localparam SPARE = 9;
  localparam SLOTS = 32;

  // Counts over the traffic window and over the whole run after reset
  longint window_cycles = 0;
  longint run_cycles = 0;
  longint sram_window [LEVELS][BANKS];
  longint sram_run [LEVELS][BANKS];
  longint spare_window [LEVELS];
  longint spare_run [LEVELS];
  longint head_window [LEVELS];
  longint head_run [LEVELS];
  longint bypass_window [LEVELS];
  longint bypass_run [LEVELS];
  longint rob_window = 0;
  longint rob_run = 0;

  wire in_window = bench.cycle > bench.window_from && bench.cycle <= bench.window_to;
  wire counting = bench.core_judging;

  initial begin
    for (int level = 0; level < LEVELS; level++) begin
      spare_window[level] = 0;
      spare_run[level] = 0;
      head_window[level] = 0;
      head_run[level] = 0;
      bypass_window[level] = 0;
      bypass_run[level] = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        sram_window[level][bank] = 0;
        sram_run[level][bank] = 0;
      end
    end
  end

  // Count the cycles
  always @(posedge bench.clk) begin
    if (counting) begin
      run_cycles++;
      if (in_window)
        window_cycles++;
    end
  end

  // Count each level's SRAM accesses, spare entry loads, head loads and bypass stage loads
  // A spare entry loads once for each arriving walk. Each bypass stage loads with its valid bit.
`define COUNT_LEVEL(LEVEL, INST) \
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_``LEVEL \
    always @(posedge bench.clk) begin \
      if (counting && INST.g_bank[bank].u_bank.request_valid) begin \
        sram_run[LEVEL][bank]++; \
        if (in_window) \
          sram_window[LEVEL][bank]++; \
      end \
    end \
  end \
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_``LEVEL \
    always @(posedge bench.clk) begin \
      int loads; \
      loads = int'(INST.g_lane[lane].u_lane.in_first_valid) + int'(INST.g_lane[lane].u_lane.in_second_valid); \
      if (counting) begin \
        spare_run[LEVEL] += loads; \
        head_run[LEVEL] += int'(INST.g_lane[lane].u_lane.head_free); \
        if (in_window) begin \
          spare_window[LEVEL] += loads; \
          head_window[LEVEL] += int'(INST.g_lane[lane].u_lane.head_free); \
        end \
      end \
    end \
  end \
  always @(posedge bench.clk) begin \
    int loads; \
    loads = $countones(INST.bypass_issue) + $countones(INST.bypass_valid[2*4-1:0]); \
    if (counting) begin \
      bypass_run[LEVEL] += loads; \
      if (in_window) \
        bypass_window[LEVEL] += loads; \
    end \
  end

  `COUNT_LEVEL(0, bench.dut.u_level0)
  `COUNT_LEVEL(1, bench.dut.u_level1)
  `COUNT_LEVEL(2, bench.dut.u_level2)
  `COUNT_LEVEL(3, bench.dut.u_level3)
  `COUNT_LEVEL(4, bench.dut.u_level4)

  // Count the result writes into the reorder buffers
`define COUNT_ROB(INST) \
  always @(posedge bench.clk) begin \
    int writes; \
    writes = int'(INST.write_valid_a) + int'(INST.write_valid_b); \
    if (counting) begin \
      rob_run += writes; \
      if (in_window) \
        rob_window += writes; \
    end \
  end

  `COUNT_ROB(bench.dut.u_rob0)
  `COUNT_ROB(bench.dut.u_rob1)
  `COUNT_ROB(bench.dut.u_rob2)
  `COUNT_ROB(bench.dut.u_rob3)

  // Report the duties once the bench ends
  function automatic real duty(longint events, longint cycles, int groups);
    return cycles == 0 ? 0.0 : real'(events) / real'(cycles) / real'(groups);
  endfunction

  final begin
    longint sram_window_all = 0;
    longint sram_run_all = 0;
    $display("activity: %0d cycles after reset, %0d in the window from cycle %0d to %0d", run_cycles,
             window_cycles, bench.window_from, bench.window_to);
    if (window_cycles == 0)
      $display("activity: ERROR no cycle fell in the traffic window");
    for (int level = 0; level < LEVELS; level++) begin
      string line;
      line = $sformatf("activity: level %0d SRAM duty by bank, window", level);
      for (int bank = 0; bank < BANKS; bank++) begin
        line = {line, $sformatf(" %0.3f", duty(sram_window[level][bank], window_cycles, 1))};
        sram_window_all += sram_window[level][bank];
        sram_run_all += sram_run[level][bank];
      end
      line = {line, ", run"};
      for (int bank = 0; bank < BANKS; bank++)
        line = {line, $sformatf(" %0.3f", duty(sram_run[level][bank], run_cycles, 1))};
      $display("%s", line);
    end
    $display("activity: SRAM duty, mean of %0d banks: window %0.3f, run %0.3f", LEVELS * BANKS,
             duty(sram_window_all, window_cycles, LEVELS * BANKS), duty(sram_run_all, run_cycles, LEVELS * BANKS));
    for (int level = 0; level < LEVELS; level++)
      $display("activity: level %0d enable duty: spare entry window %0.3f run %0.3f, lane head window %0.3f run %0.3f, bypass stage window %0.4f run %0.4f",
               level, duty(spare_window[level], window_cycles, LANES * SPARE),
               duty(spare_run[level], run_cycles, LANES * SPARE), duty(head_window[level], window_cycles, LANES),
               duty(head_run[level], run_cycles, LANES), duty(bypass_window[level], window_cycles, 3 * LANES),
               duty(bypass_run[level], run_cycles, 3 * LANES));
    $display("activity: reorder buffer slot enable duty: window %0.4f, run %0.4f",
             duty(rob_window, window_cycles, PORTS * SLOTS), duty(rob_run, run_cycles, PORTS * SLOTS));
  end

endmodule
