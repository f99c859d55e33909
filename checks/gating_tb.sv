// Clock gating testbench

// One gate against the load condition of the hold multiplexer it replaced
// The condition and the value to load are sampled at each clk edge and judged at the next falling edge, by which
// time the gated clock has risen or not and the register behind it has loaded.
module gating_check #(
  parameter int GROUP = 0,
  parameter int WIDTH = 1
) (
  input wire             clk,
  input wire             gated_clk,
  input wire             scan_en,
  input wire             load,
  input wire [WIDTH-1:0] value,
  input wire [WIDTH-1:0] stored
);

  int rises = 0;
  realtime rose_at;
  logic expected;
  logic loaded;
  logic shifted;
  logic [WIDTH-1:0] expected_value;

  initial gating_tb.gates[GROUP]++;

  // Count the gated clock's rising edges
  always @(posedge gated_clk) begin
    rises++;
    rose_at = $realtime;
  end

  // Sample the condition before the edge
  always @(posedge clk) begin
    expected <= load | scan_en;
    loaded <= load & !scan_en;
    shifted <= scan_en;
    expected_value <= value;
  end

  // Judge the cycle
  always @(negedge clk) begin
    if (gating_tb.armed) begin
      if ($isunknown(expected) || $isunknown(loaded)) begin
        gating_tb.fail(GROUP, $sformatf("%m: load condition unknown"));
      end else begin
        gating_tb.checks[GROUP]++;
        if (shifted)
          gating_tb.shift_checks[GROUP]++;
        if (rises != int'(expected))
          gating_tb.fail(GROUP, $sformatf("%m: gated clock rose %0d times, expected %0d (load condition %b, scan_en %b)",
                                          rises, expected, loaded, shifted));
        else if (rises > 0 && rose_at != gating_tb.clk_rose_at)
          gating_tb.fail(GROUP, $sformatf("%m: gated clock rose at %0t, away from the clk edge", rose_at));
        if (loaded) begin
          gating_tb.loads[GROUP]++;
          if (stored !== expected_value)
            gating_tb.fail(GROUP, $sformatf("%m: loaded %h, expected %h", stored, expected_value));
        end
      end
    end
    rises = 0;
  end

endmodule

module gating_tb;

  harare_lpm_tb bench ();

  localparam int BANKS = 6;
  localparam int LANES = 4;
  localparam int SPARE = 9;
  localparam int SLOTS = 32;
  localparam int STAGES = 3;
  localparam int BYPASS_WIDTH = 23;
  localparam int SHIFT_CYCLES = 8;
  localparam int PRINT_LIMIT = 5;

  // Groups
  localparam int SRAM = 0;
  localparam int CONTEXT = 1;
  localparam int ENTRY = 2;
  localparam int SLOT = 3;
  localparam int BYPASS = 4;
  localparam int GROUPS = 5;

  localparam string NAME [GROUPS] = '{"SRAM clock", "access context", "spare entry", "reorder slot", "bypass stage"};

  // Leave the register groups out with SRAM_CLOCK_ONLY defined, to run the SRAM check on a release without them
`ifdef SRAM_CLOCK_ONLY
  localparam int BUILT = 1;
`else
  localparam int BUILT = GROUPS;
`endif

  int gates [GROUPS] = '{default: 0};
  longint checks [GROUPS] = '{default: 0};
  longint loads [GROUPS] = '{default: 0};
  longint shift_checks [GROUPS] = '{default: 0};
  longint failures [GROUPS] = '{default: 0};
  longint captures = 0;
  bit armed = 1'b0;
  bit shift_done = 1'b0;
  string shift_problem = "not started";
  realtime clk_rose_at;

  always @(posedge bench.clk)
    clk_rose_at = $realtime;

  // Report a failed check, the first few of each group in full
  function automatic void fail(int group, string message);
    failures[group]++;
    if (failures[group] <= PRINT_LIMIT)
      $display("gating: ERROR %s check, cycle %0d, %s", NAME[group], bench.cycle, message);
  endfunction

  // Tell whether every unit of the core is held in reset
  function automatic bit core_in_reset();
    return bench.dut.level_reset === '1 && bench.dut.port_reset === '1 && bench.dut.rob_reset === '1
           && bench.dut.root_reset === 1'b1 && bench.dut.table_reset === 1'b1;
  endfunction

  // Shift with scan_en during the power-on reset
  // Scan shift loads every gated register on every edge. Done while the whole core is held in reset, it only
  // changes registers without a reset, which hold unknown values at power-on anyway, so the run that follows is
  // unchanged. scan_en changes at falling edges, while the gates' latches are open.
  initial begin
    do
      @(negedge bench.clk);
    while (!core_in_reset());
    repeat (2) @(negedge bench.clk);
    armed = 1'b1;
    if (bench.rst_n !== 1'b0) begin
      shift_problem = "rst_n rose before the shift phase";
    end else begin
      bench.scan_en = 1'b1;
      repeat (SHIFT_CYCLES) @(negedge bench.clk);
      bench.scan_en = 1'b0;
      if (bench.rst_n !== 1'b0 || !core_in_reset())
        shift_problem = "the core left reset during the shift phase";
      else
        shift_done = 1'b1;
    end
  end

  // SRAM clocks against the macros' chip enables
`define CHECK_SRAM(LEVEL, INST) \
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_sram_``LEVEL \
    gating_check #(.GROUP(SRAM)) u_check ( \
      .clk       (bench.clk), \
      .gated_clk (INST.g_bank[bank].u_bank.u_sram.u_macro.clk), \
      .scan_en   (bench.scan_en), \
      .load      (INST.g_bank[bank].u_bank.u_sram.u_macro.ce_in), \
      .value     (1'b0), \
      .stored    (1'b0) \
    ); \
  end

  // Access context loads with the access, and holds the last request's context at each capture
`define CHECK_CONTEXT(LEVEL, INST, CONTEXT_BITS) \
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_context_``LEVEL \
    logic [CONTEXT_BITS-1:0] context_before; \
    gating_check #(.GROUP(CONTEXT), .WIDTH(CONTEXT_BITS)) u_check ( \
      .clk       (bench.clk), \
      .gated_clk (INST.g_bank[bank].u_bank.g_context_gate.u_gate.gated_clk), \
      .scan_en   (bench.scan_en), \
      .load      (INST.g_bank[bank].u_bank.request_valid), \
      .value     (INST.g_bank[bank].u_bank.request_context), \
      .stored    (INST.g_bank[bank].u_bank.access_context) \
    ); \
    always @(posedge bench.clk) \
      context_before <= INST.g_bank[bank].u_bank.request_context; \
    always @(negedge bench.clk) begin \
      if (armed && INST.g_bank[bank].u_bank.read_issued === 1'b1) begin \
        captures++; \
        if (INST.g_bank[bank].u_bank.access_context !== context_before) \
          fail(CONTEXT, $sformatf("%m: context %h at a capture, last request's %h", \
                                  INST.g_bank[bank].u_bank.access_context, context_before)); \
      end \
    end \
  end

  // Spare entries load the arrival that their write select picks
`define CHECK_SPARE(LEVEL, INST, ENTRY_BITS) \
  for (genvar lane = 0; lane < LANES; lane++) begin : g_spare_``LEVEL \
    for (genvar entry = 0; entry < SPARE; entry++) begin : g_entry \
      wire first_load = INST.g_lane[lane].u_lane.in_first_valid & INST.g_lane[lane].u_lane.write_select[entry]; \
      wire second_load = INST.g_lane[lane].u_lane.in_second_valid & INST.g_lane[lane].u_lane.write_after_one[entry]; \
      wire [ENTRY_BITS-1:0] arrival = first_load ? INST.g_lane[lane].u_lane.in_first : INST.g_lane[lane].u_lane.in_walk_b; \
      for (genvar half = 0; half < (ENTRY_BITS > 40 ? 2 : 1); half++) begin : g_half \
        localparam int LOW = half * (ENTRY_BITS > 40 ? ENTRY_BITS / 2 : ENTRY_BITS); \
        localparam int BITS = half == 0 ? (ENTRY_BITS > 40 ? ENTRY_BITS / 2 : ENTRY_BITS) : ENTRY_BITS - LOW; \
        gating_check #(.GROUP(ENTRY), .WIDTH(BITS)) u_check ( \
          .clk       (bench.clk), \
          .gated_clk (INST.g_lane[lane].u_lane.g_spare[entry].g_half[half].u_gate.gated_clk), \
          .scan_en   (bench.scan_en), \
          .load      (first_load | second_load), \
          .value     (arrival[LOW +: BITS]), \
          .stored    (INST.g_lane[lane].u_lane.g_spare[entry].g_half[half].stored) \
        ); \
      end \
    end \
  end

  // Bypass stages load from the lane or the stage before, only with a valid walk
`define CHECK_BYPASS(LEVEL, INST) \
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_bypass_``LEVEL \
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane \
      localparam int LOW = (stage * LANES + lane) * BYPASS_WIDTH; \
      wire load; \
      wire [BYPASS_WIDTH-1:0] value; \
      if (stage == 0) begin : g_first \
        assign load = INST.bypass_issue[lane]; \
        assign value = INST.lane_result[lane * BYPASS_WIDTH +: BYPASS_WIDTH]; \
      end else begin : g_later \
        assign load = INST.bypass_valid[(stage - 1) * LANES + lane]; \
        assign value = INST.bypass_result[LOW - LANES * BYPASS_WIDTH +: BYPASS_WIDTH]; \
      end \
      gating_check #(.GROUP(BYPASS), .WIDTH(BYPASS_WIDTH)) u_check ( \
        .clk       (bench.clk), \
        .gated_clk (INST.g_bypass_stage[stage].g_lane[lane].u_gate.gated_clk), \
        .scan_en   (bench.scan_en), \
        .load      (load), \
        .value     (value), \
        .stored    (INST.bypass_result[LOW +: BYPASS_WIDTH]) \
      ); \
    end \
  end

  // Reorder buffer slots load the writing walk's next hop and status, walk a first
`define CHECK_ROB(PORT, INST) \
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_rob_``PORT \
    wire write_a = INST.write_valid_a && INST.slot_a == slot; \
    wire write_b = INST.write_valid_b && INST.slot_b == slot; \
    wire [17:0] result = write_a ? {INST.write_walk_a[8 +: 16], INST.write_walk_a[6 +: 2]} \
                                 : {INST.write_walk_b[8 +: 16], INST.write_walk_b[6 +: 2]}; \
    gating_check #(.GROUP(SLOT), .WIDTH(18)) u_check ( \
      .clk       (bench.clk), \
      .gated_clk (INST.g_slot[slot].u_gate.gated_clk), \
      .scan_en   (bench.scan_en), \
      .load      (write_a | write_b), \
      .value     (result), \
      .stored    ({INST.g_slot[slot].slot_next_hop, INST.g_slot[slot].slot_status}) \
    ); \
  end

  `CHECK_SRAM(0, bench.dut.u_level0)
  `CHECK_SRAM(1, bench.dut.u_level1)
  `CHECK_SRAM(2, bench.dut.u_level2)
  `CHECK_SRAM(3, bench.dut.u_level3)
  `CHECK_SRAM(4, bench.dut.u_level4)

`ifndef SRAM_CLOCK_ONLY
  `CHECK_CONTEXT(0, bench.dut.u_level0, 29)
  `CHECK_CONTEXT(1, bench.dut.u_level1, 21)
  `CHECK_CONTEXT(2, bench.dut.u_level2, 13)
  `CHECK_CONTEXT(3, bench.dut.u_level3, 9)

  `CHECK_SPARE(0, bench.dut.u_level0, 63)
  `CHECK_SPARE(1, bench.dut.u_level1, 55)
  `CHECK_SPARE(2, bench.dut.u_level2, 47)
  `CHECK_SPARE(3, bench.dut.u_level3, 43)
  `CHECK_SPARE(4, bench.dut.u_level4, 39)

  `CHECK_BYPASS(0, bench.dut.u_level0)
  `CHECK_BYPASS(1, bench.dut.u_level1)
  `CHECK_BYPASS(2, bench.dut.u_level2)
  `CHECK_BYPASS(3, bench.dut.u_level3)
  `CHECK_BYPASS(4, bench.dut.u_level4)

  `CHECK_ROB(0, bench.dut.u_rob0)
  `CHECK_ROB(1, bench.dut.u_rob1)
  `CHECK_ROB(2, bench.dut.u_rob2)
  `CHECK_ROB(3, bench.dut.u_rob3)
`endif

  // Report the counts and the verdict once the bench ends
  final begin
    string problems;
    int gates_all;
    longint checks_all;
    longint loads_all;

    problems = "";
    gates_all = 0;
    checks_all = 0;
    loads_all = 0;
    for (int group = 0; group < BUILT; group++) begin
      $display("gating: %-14s %3d gates, %0d gate cycles checked, %0d loads, %0d gate cycles in scan shift, %0d failed",
               NAME[group], gates[group], checks[group], loads[group], shift_checks[group], failures[group]);
      gates_all += gates[group];
      checks_all += checks[group];
      loads_all += loads[group];
      if (failures[group] > 0)
        problems = {problems, $sformatf(", %s check failed %0d times", NAME[group], failures[group])};
      else if (checks[group] == 0)
        problems = {problems, $sformatf(", no %s check ran", NAME[group])};
      if (loads[group] == 0)
        $display("gating: no %s gate loaded in this run", NAME[group]);
    end
    if (BUILT > CONTEXT)
      $display("gating: access context held the last request's at %0d captures", captures);

    // Require SRAM and spare entry loads of the workload run
    if (bench.test_name == "workload") begin
      if (loads[SRAM] == 0)
        problems = {problems, ", no SRAM clock load in the workload run"};
      if (BUILT > ENTRY && loads[ENTRY] == 0)
        problems = {problems, ", no spare entry load in the workload run"};
    end

    if (shift_done)
      $display("gating: every gate passed the clock for %0d scan shift cycles in the power-on reset", SHIFT_CYCLES);
    else
      problems = {problems, $sformatf(", scan shift not checked: %s", shift_problem)};
    if (bench.errors > 0)
      problems = {problems, $sformatf(", %0d bench errors", bench.errors)};

    if (problems == "") begin
      $display("gating: PASS %s, %0d gates in %0d groups, %0d gate cycles checked, %0d loads", bench.test_name,
               gates_all, BUILT, checks_all, loads_all);
    end else begin
      $display("gating: FAIL %s%s", bench.test_name, problems);
      $error("gating check failed");
    end
  end

endmodule
