// Synchroniser delay testbench

module sync_delay_tb;

  harare_lpm_tb bench ();

  // Synchronisers to slow down: all, none, or one of the names below
  string hold;
  int failures = 0;

  initial begin
    if (!$value$plusargs("hold=%s", hold))
      hold = "all";
    $display("sync-delay: first stage held one more edge at every change, synchronisers: %s", hold);

    // Allow a third cycle of late response, and skip presetn pulses below the specified two cycles
    if (held("apb_reset")) begin
      bench.late_cycles_allowed = 3;
      bench.shortest_apb_pulse = 2;
    end
  end

  function automatic bit held(string name);
    return hold == "all" || hold == name;
  endfunction

  // Hold the first stage of a synchroniser at its old value for one more edge of its clock
  // Just after each edge the stage is set to what it took at the edge before, so every change
  // reaches the next stage one edge late, as after a first stage that resolves late. Pulses keep
  // their length. A pulse of one edge that a slow stage loses altogether is not modelled.
`define HOLD_FIRST_STAGE(NAME, CLOCK, SYNC) \
  logic NAME``_taken; \
  int NAME``_holds = 0; \
  always @(posedge CLOCK) begin \
    logic sampled; \
    #1ps; \
    sampled = SYNC.chain[0]; \
    if (held(`"NAME`")) begin \
      if (sampled !== NAME``_taken) \
        NAME``_holds++; \
      SYNC.chain[0] = NAME``_taken; \
    end \
    NAME``_taken = sampled; \
  end

  `HOLD_FIRST_STAGE(core_reset, bench.clk, bench.dut.u_core_reset_sync)
  `HOLD_FIRST_STAGE(apb_reset, bench.pclk, bench.dut.u_apb_reset_sync)
  `HOLD_FIRST_STAGE(request, bench.clk, bench.dut.u_cdc.u_request_sync)
  `HOLD_FIRST_STAGE(answer, bench.pclk, bench.dut.u_cdc.u_answer_sync)
  `HOLD_FIRST_STAGE(core_reset_seen, bench.pclk, bench.dut.u_cdc.u_core_reset_seen_sync)

  // Fail a synchroniser that was to be slowed down but never changed
  function automatic void expect_holds(string name, int holds);
    $display("sync-delay: %s synchroniser held %0d times", name, holds);
    if (held(name) && holds == 0) begin
      $display("sync-delay: ERROR %s synchroniser never held", name);
      failures++;
    end
  endfunction

  // Report the holds and the verdict once the bench has finished
  final begin
    expect_holds("core_reset", core_reset_holds);
    expect_holds("apb_reset", apb_reset_holds);
    expect_holds("request", request_holds);
    expect_holds("answer", answer_holds);
    expect_holds("core_reset_seen", core_reset_seen_holds);
    if (bench.errors == 0 && failures == 0 && bench.cycle <= bench.cycle_limit) begin
      $display("sync-delay: PASS %s with %s held", bench.test_name, hold);
    end else begin
      $display("sync-delay: FAIL %s with %s held, %0d bench errors", bench.test_name, hold, bench.errors);
      $error("sync-delay check failed");
    end
  end

endmodule
