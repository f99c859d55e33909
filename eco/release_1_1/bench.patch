--- a/tb/harare_lpm_tb.sv
+++ b/tb/harare_lpm_tb.sv
@@ -7,6 +7,7 @@
   localparam int PORTS = 4;
   localparam int ROB_DEPTH = 32;
   localparam int LATENCY_LIMIT = 25;
+  localparam int CONFLICT_FREE_LATENCY = 22;
   localparam int ERROR_LIMIT = 20;
 
   // Request and expected result of one lookup
@@ -177,6 +178,7 @@
       "hotbank": run_hotbank();
       "random": run_random();
       "ecc": run_ecc();
+      "bank_sweep": run_bank_sweep();
       "table_error": run_table_error();
       "freed_array": run_freed_array();
       "core_reset": run_core_reset();
--- a/tb/lpm_runs_errors.svh
+++ b/tb/lpm_runs_errors.svh
@@ -1,4 +1,4 @@
-// ECC, table error and freed array runs
+// ECC, table error, bank sweep and freed array runs
 
   // Codeword flips of the ECC run: every single bit, then pairs
   function automatic bit [38:0] flip_pattern(int number);
@@ -205,6 +205,148 @@
     check_counters("ecc: end");
   endtask
 
+  // Bank sweep layout
+  // Every bank of every level holds 48 sweep entries, in one array at levels 0 to 2 and in three
+  // arrays of 16 at levels 3 and 4. Entries 0 to 38 are leaves with one flipped codeword bit each.
+  // The rest give the other statuses or lead on to the next level.
+  localparam int SWEEP_ENTRIES = 48;
+  localparam int SWEEP_BASE = 7'h70;
+  localparam int SWEEP_SHORT_BASE = 7'h7C;
+  localparam int SPINE_BASE = 7'h60;
+  localparam int SPINE_VRF = 8;
+  localparam int SWEEP_VRF = 16;
+  localparam int ONWARD_ENTRY = 44;
+
+  int sweep_hop [LEVELS][16];
+
+  function automatic int sweep_base(int level, int number);
+    return stride_width(level) == 8 ? SWEEP_BASE : SWEEP_SHORT_BASE + number / 16;
+  endfunction
+
+  function automatic int sweep_value(int level, int number);
+    return stride_width(level) == 8 ? number : number % 16;
+  endfunction
+
+  function automatic int sweep_index(int level, int number);
+    return entry_index(level, sweep_base(level, number), sweep_value(level, number));
+  endfunction
+
+  // Choose what a sweep entry holds and which codeword bits its write flips
+  // The single-error leaves carry bank 15, so a child bit left uncorrected ends the walk with
+  // status 3. Pointers on to the next level lead to its onward entry in the next bank.
+  function automatic void sweep_entry(int level, int bank, int number, output bit [31:0] data,
+                                      output bit [38:0] flips);
+    bit [15:0] hop = 16'(sweep_hop[level][bank]);
+    bit [31:0] onward = child_entry((bank + 1) % banks, sweep_base(level + 1, ONWARD_ENTRY));
+    flips = '0;
+    if (number < 39) begin
+      data = leaf_entry(number % 2 == 0 ? hop : ~hop);
+      data[10:7] = 4'hF;
+      flips[number] = 1'b1;
+      return;
+    end
+    case (number)
+      39: data = no_route_entry();
+      40: begin
+        data = leaf_entry(~hop);
+        flips = flip_pattern(39 + (level + bank) % 9);
+      end
+      41: data = child_entry(banks + bank % (16 - banks), SWEEP_BASE);
+      42: data = level < 2 ? child_entry((bank + 1) % banks, SWEEP_BASE + 1 + bank) : onward | 32'h4000;
+      43: data = onward;
+      44: data = leaf_entry(hop);
+      45: begin
+        data = no_route_entry();
+        data[31:16] = 16'hFFFF;
+      end
+      46: begin
+        data = onward;
+        flips = flip_pattern(39 + (level + bank + 4) % 9);
+      end
+      default: data = leaf_entry(~hop);
+    endcase
+  endfunction
+
+  // Destination of a walk to a sweep entry, aimed at the onward entry of the next level
+  function automatic bit [31:0] sweep_dst(int level, int bank, int number);
+    bit [31:0] dst = $urandom;
+    int value = sweep_value(level, number);
+    int array = number / 16;
+    int onward = sweep_value(level + 1, ONWARD_ENTRY);
+    case (level)
+      0: dst[31:16] = {8'(value), 8'(onward)};
+      1: dst[31:8] = {8'(8'h10 + bank), 8'(value), 8'(onward)};
+      2: dst[31:4] = {8'h01, 8'(8'h10 + bank), 8'(value), 4'(onward)};
+      3: dst = {8'h01, 8'h01, 8'(8'h10 + 3 * bank + array), 4'(value), 4'(onward)};
+      default: dst = {8'h01, 8'h01, 8'(8'h40 + bank), 4'(array), 4'(value)};
+    endcase
+    return dst;
+  endfunction
+
+  // Write the spine from one VRF to every sweep array below level 0
+  // Level 2 leads to a level-3 spine array per bank, which points to that bank's level-4 arrays.
+  task automatic write_sweep_spine();
+    table_write(0, 0, entry_index(0, SPINE_BASE, 1), child_entry(0, SPINE_BASE));
+    table_write(1, 0, entry_index(1, SPINE_BASE, 1), child_entry(0, SPINE_BASE));
+    for (int bank = 0; bank < banks; bank++) begin
+      table_write(0, 0, entry_index(0, SPINE_BASE, 8'h10 + bank), child_entry(bank, SWEEP_BASE));
+      table_write(1, 0, entry_index(1, SPINE_BASE, 8'h10 + bank), child_entry(bank, SWEEP_BASE));
+      table_write(2, 0, entry_index(2, SPINE_BASE, 8'h40 + bank), child_entry(0, SPINE_BASE + bank));
+      for (int array = 0; array < 3; array++) begin
+        table_write(2, 0, entry_index(2, SPINE_BASE, 8'h10 + 3 * bank + array),
+                    child_entry(bank, SWEEP_SHORT_BASE + array));
+        table_write(3, 0, entry_index(3, SPINE_BASE + bank, array), child_entry(bank, SWEEP_SHORT_BASE + array));
+      end
+    end
+    root_write(SPINE_VRF, root_pointer(0, SPINE_BASE));
+  endtask
+
+  // Every codeword bit corrected, every status and every next-hop bit, in every bank of every level
+  task automatic run_bank_sweep();
+    cycle_limit = 400000;
+    start_bench();
+    for (int level = 0; level < LEVELS; level++)
+      for (int bank = 0; bank < banks; bank++)
+        sweep_hop[level][bank] = $urandom_range(16'hFFFF);
+
+    // Write entry by entry across the banks, so that each injection mask is set once
+    $display("bank_sweep: writing %0d entries in each of %0d banks", SWEEP_ENTRIES, LEVELS * banks);
+    for (int number = 0; number < SWEEP_ENTRIES; number++) begin
+      for (int level = 0; level < LEVELS; level++) begin
+        for (int bank = 0; bank < banks; bank++) begin
+          bit [31:0] data;
+          bit [38:0] flips;
+          sweep_entry(level, bank, number, data, flips);
+          write_flipped(level, bank, sweep_index(level, number), data, flips);
+        end
+      end
+      if (number % 16 == 15)
+        $display("bank_sweep: entries 0 to %0d written", number);
+    end
+    set_inject('0, '0);
+    write_sweep_spine();
+    for (int bank = 0; bank < banks; bank++)
+      root_write(SWEEP_VRF + bank, root_pointer(bank, SWEEP_BASE));
+
+    // Walk to every sweep entry
+    $display("bank_sweep: %0d walks", LEVELS * banks * SWEEP_ENTRIES);
+    for (int level = 0; level < LEVELS; level++)
+      for (int bank = 0; bank < banks; bank++)
+        for (int number = 0; number < SWEEP_ENTRIES; number++)
+          send_lookup((level + bank + number) % PORTS, 6'(level == 0 ? SWEEP_VRF + bank : SPINE_VRF),
+                      sweep_dst(level, bank, number));
+    wait_drained(10000);
+    check_counters("bank_sweep: after the walks");
+
+    // Read back the leaves whose flipped bit no walk uses
+    $display("bank_sweep: reading back the errors in bits 13 to 0");
+    for (int number = 0; number < 14; number++)
+      for (int level = 0; level < LEVELS; level++)
+        for (int bank = 0; bank < banks; bank++)
+          table_read(level, bank, sweep_index(level, number));
+    check_counters("bank_sweep: end");
+  endtask
+
   function automatic bit [31:0] random_tail(bit [31:0] prefix, int used_bits);
     return prefix | ($urandom & (32'hFFFF_FFFF >> used_bits));
   endfunction
@@ -240,10 +382,34 @@
       end
       wait_drained();
     end
+    switch_roots_off();
     for (int s = 0; s < 4; s++)
       status_count[s] = 0;
   endtask
 
+  // Clear every valid bit under traffic on its VRF, twice
+  // The cleared pointer also names another leaf, so a walk that read the old valid bit with the
+  // new bank and base returns a next hop that neither pointer gives.
+  task automatic switch_roots_off();
+    $display("table_error: every root pointer cleared under traffic");
+    level_strides[0] = '{8'h5A};
+    traffic_on = 1'b1;
+    for (int vrf = 0; vrf < 64; vrf++) begin
+      bit [11:0] valid_pointer = {1'b1, 4'(vrf % banks), 3'(vrf / 8), 4'h0};
+      bit [11:0] cleared_pointer = {1'b0, 4'((vrf + 1) % banks), 3'(vrf / 8 ^ 7), 4'h0};
+      traffic_vrfs = '{vrf};
+      for (int round = 0; round < 2; round++) begin
+        root_write(vrf, valid_pointer);
+        wait_cycles(20);
+        root_write(vrf, cleared_pointer);
+      end
+      if (vrf % 16 == 15)
+        $display("table_error: VRFs 0 to %0d cleared, %0d results so far", vrf, results_total);
+    end
+    stop_traffic();
+    level_strides[0].delete();
+  endtask
+
   // Malformed pointers and refused APB accesses
   task automatic run_table_error();
     bit [31:0] dst_list[$];
--- a/tb/lpm_runs_resets.svh
+++ b/tb/lpm_runs_resets.svh
@@ -226,7 +226,10 @@
     set_core_reset(1'b0);
     root_write_early(5, root_pointer(pool[0][0] >> 8, pool[0][0] & 8'hFF));
     root_read(5);
-    settle_spare(0, racing_data);
+    if (racing_error)
+      settle_spare(0, racing_data);
+    else
+      table_read(3, spare_bank, spare_base * 16 + 0);
     check_after_core_reset();
     wait_cycles(300);
 
@@ -262,6 +265,26 @@
       end
       wait_cycles(150);
     end
+
+    // Start a table read as rst_n falls
+    // Whether the APB side sees the reset first or sends the read into a core in reset, the read
+    // must end with pslverr and no data.
+    $display("core_reset: rst_n low as a table read starts");
+    fork
+      racing_table_read(3);
+    join_none
+    wait (psel === 1'b1);
+    rst_n = 1'b0;
+    wait (racing_done);
+    if (racing_abandoned || !racing_error || racing_data !== 32'h0)
+      fail($sformatf("table read met by a core reset: pslverr %0d prdata %08h", racing_error, racing_data));
+    $display("core_reset: read met by the reset ended after %0d wait states", racing_waits);
+    #20ns;
+    rst_n = 1'b1;
+    count_read_early();
+    for (int vrf = 1; vrf <= 4; vrf++)
+      root_write(vrf, root_pointer(pool[0][vrf - 1] >> 8, pool[0][vrf - 1] & 8'hFF));
+    wait_cycles(150);
     stop_traffic();
 
     // Read the settled entries again, in case an aborted write landed late
--- a/tb/lpm_runs_traffic.svh
+++ b/tb/lpm_runs_traffic.svh
@@ -269,6 +269,17 @@
           if (window_port[p] * 5 < seen)
             fail($sformatf("hot bank %0d at level %0d: port %0d got %0d of %0d results", bank, level, p,
                            window_port[p], seen));
+
+        // Drain, then time a lone walk through the bank that was hot
+        // The hot bank's queue admitted two walks at once, and a walk after the conflict must
+        // still take the conflict-free latency.
+        stop_traffic();
+        clear_latency_record();
+        lookup_alone(bank % PORTS, 6'(traffic_vrfs[0]), hot_dst(traffic_vrfs[0]));
+        if (latency_min[5] != CONFLICT_FREE_LATENCY || latency_max[5] != CONFLICT_FREE_LATENCY)
+          fail($sformatf("hot bank %0d at level %0d: lone walk after the conflict took %0d cycles, expected %0d",
+                         bank, level, latency_max[5], CONFLICT_FREE_LATENCY));
+        traffic_on = 1'b1;
       end
       $display("hotbank: level %0d, every bank hot in turn, %0d results so far", level, results_total);
     end
