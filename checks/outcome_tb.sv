// Outcome and ECC testbench

module outcome_tb;

  localparam int BANKS = 6;
  localparam int LEVELS = 5;
  localparam int PORTS = 4;
  localparam int CODE_BITS = 39;
  localparam int APB_TIMEOUT = 200;
  localparam int RESULT_TIMEOUT = 2000;
  localparam int REPORTED_ERRORS = 20;

  localparam logic [20:0] ROOT_ADDRESS = 21'h100000;
  localparam logic [20:0] INJECT_DATA_ADDRESS = 21'h100100;
  localparam logic [20:0] INJECT_CHECK_ADDRESS = 21'h100104;
  localparam logic [20:0] TABLE_ECC_ADDRESS = 21'h100108;
  localparam logic [20:0] ERR_COUNT_ADDRESS = 21'h10010C;
  localparam logic [20:0] ERR_CLEAR_ADDRESS = 21'h100110;
  localparam logic [20:0] CONFIG_ADDRESS = 21'h100114;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'd1;
  localparam logic [1:0] STATUS_ECC_ERROR = 2'd2;
  localparam logic [1:0] STATUS_TABLE_ERROR = 2'd3;

  localparam logic [1:0] ECC_CLEAN = 2'd0;
  localparam logic [1:0] ECC_CORRECTED = 2'd1;
  localparam logic [1:0] ECC_UNCORRECTABLE = 2'd2;

  // Table indices of the ECC entries and the trie arrays
  localparam int ECC_INDEX = 'h7FF;
  localparam int CROSSING_LEVEL = 2;
  localparam int CROSSING_BANK = 1;
  localparam int CROSSING_INDEX = 'h7F0;
  localparam int ARRAY_BASE [LEVELS] = '{'h10, 'h10, 'h10, 'h13, 'h25};
  localparam int POINTER_SLOT = 5;

  // Access results of the APB master
  localparam int APB_DONE = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  int checks = 0;
  int failures = 0;

  // Run the clocks apart
  always #0.43475 clk = ~clk;
  always #5.0 pclk = ~pclk;

  harare_lpm #(.BANKS(BANKS)) dut (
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

  // Count a check and report the first failures
  function automatic void check(bit pass, string what);
    checks++;
    if (!pass) begin
      failures++;
      if (failures <= REPORTED_ERRORS) begin
        $display("outcome: ERROR %s", what);
      end
    end
  endfunction

  // Stop at once on a hang
  task automatic give_up(string what);
    $display("outcome: FAIL %s after %0d checks, %0d failed", what, checks, failures);
    $fatal(1, "outcome: %s", what);
  endtask

  function automatic logic [20:0] table_address(int level, int bank, int index);
    return 21'((level << 17) | (bank << 13) | (index << 2));
  endfunction

  function automatic logic [31:0] make_entry(logic [15:0] next_hop, bit child, bit route, int bank, int base);
    return {next_hop, child, route, 3'b000, 4'(bank), 7'(base)};
  endfunction

  // Mix a number into a data pattern
  function automatic logic [31:0] pattern(int seed);
    logic [31:0] value = 32'h9E3779B9 * (seed + 1);
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    return value;
  endfunction

  // APB master

  realtime apb_ended = -1.0;

  // Run one transfer and report how it ended
  // A transfer called at the edge that completed the one before starts its setup phase at once. The transfer
  // is abandoned when another process drops psel, as the master does when presetn falls.
  task automatic apb_transfer(input bit write, input logic [20:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int result);
    int waits = 0;
    if ($realtime != apb_ended) begin
      @(posedge pclk);
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (psel && !pready) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        give_up($sformatf("APB access to %h never completed", address));
      end
      @(posedge pclk);
    end
    read_data = prdata;
    if (!psel) begin
      result = APB_ABANDONED;
    end else if (pslverr) begin
      result = APB_ERROR;
    end else begin
      result = APB_DONE;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_ended = $realtime;
  endtask

  task automatic apb_write(input logic [20:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int result;
    apb_transfer(1'b1, address, data, read_data, result);
    check(result == APB_DONE, $sformatf("write of %h to %h ended with %0d", data, address, result));
  endtask

  task automatic apb_read(input logic [20:0] address, output logic [31:0] read_data);
    int result;
    apb_transfer(1'b0, address, '0, read_data, result);
    check(result == APB_DONE, $sformatf("read of %h ended with %0d", address, result));
  endtask

  task automatic read_table_ecc(output logic [1:0] outcome);
    logic [31:0] read_data;
    apb_read(TABLE_ECC_ADDRESS, read_data);
    check(read_data[31:2] == '0, $sformatf("TABLE_ECC upper bits are %h", read_data));
    outcome = read_data[1:0];
  endtask

  // Set both injection masks from one codeword mask
  task automatic set_injection(logic [CODE_BITS-1:0] mask);
    apb_write(INJECT_DATA_ADDRESS, mask[31:0]);
    apb_write(INJECT_CHECK_ADDRESS, {25'd0, mask[38:32]});
  endtask

  // Write an entry through a codeword mask
  task automatic write_entry(int level, int bank, int index, logic [31:0] data, logic [CODE_BITS-1:0] mask);
    if (mask != '0) begin
      set_injection(mask);
    end
    apb_write(table_address(level, bank, index), data);
    if (mask != '0) begin
      set_injection('0);
    end
  endtask

  // Read an entry and check its data and outcome
  task automatic check_entry(int level, int bank, int index, logic [31:0] data, logic [1:0] outcome, string what);
    logic [31:0] read_data;
    logic [1:0] read_outcome;
    apb_read(table_address(level, bank, index), read_data);
    read_table_ecc(read_outcome);
    check(read_data === data, $sformatf("%s at level %0d bank %0d: read %h, expected %h", what, level, bank, read_data, data));
    check(read_outcome === outcome, $sformatf("%s at level %0d bank %0d: TABLE_ECC %0d, expected %0d", what, level, bank,
                                              read_outcome, outcome));
  endtask

  task automatic check_error_count(int corrected, int uncorrectable, string what);
    logic [31:0] count;
    apb_read(ERR_COUNT_ADDRESS, count);
    check(count === {16'(uncorrectable), 16'(corrected)},
          $sformatf("ERR_COUNT after %s is %0d uncorrectable, %0d corrected, expected %0d and %0d", what, count[31:16],
                    count[15:0], uncorrectable, corrected));
  endtask

  // Lookup ports

  typedef struct {
    logic [5:0] tag;
    logic [1:0] status;
    logic [15:0] next_hop;
    string what;
  } result_t;

  result_t expected [PORTS][$];
  logic [5:0] next_tag [PORTS];
  int results = 0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_vrf[port] = '0;
      req_dst[port] = '0;
      req_tag[port] = '0;
      next_tag[port] = '0;
    end
  end

  // Check every result against its port's queue
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (res_valid[port] === 1'b1) begin
        if (expected[port].size() == 0) begin
          check(1'b0, $sformatf("port %0d returned tag %0d with no lookup outstanding", port, res_tag[port]));
        end else begin
          automatic result_t result = expected[port].pop_front();
          results++;
          check(res_tag[port] === result.tag && res_status[port] === result.status && res_next_hop[port] === result.next_hop,
                $sformatf("port %0d, %s: tag %0d status %0d next_hop %h, expected tag %0d status %0d next_hop %h", port,
                          result.what, res_tag[port], res_status[port], res_next_hop[port], result.tag, result.status,
                          result.next_hop));
        end
      end
    end
  end

  // Send one request and queue its expected result
  task automatic lookup(int port, logic [5:0] vrf, logic [31:0] dst, logic [1:0] status, logic [15:0] next_hop, string what);
    result_t result;
    int waits = 0;
    @(posedge clk);
    req_valid[port] <= 1'b1;
    req_vrf[port] <= vrf;
    req_dst[port] <= dst;
    req_tag[port] <= next_tag[port];
    @(posedge clk);
    while (!req_ready[port]) begin
      waits++;
      if (waits > RESULT_TIMEOUT) begin
        give_up($sformatf("port %0d never became ready", port));
      end
      @(posedge clk);
    end
    result.tag = next_tag[port];
    result.status = status;
    result.next_hop = next_hop;
    result.what = what;
    expected[port].push_back(result);
    next_tag[port]++;
    req_valid[port] <= 1'b0;
  endtask

  task automatic wait_results();
    int waits = 0;
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0) begin
      waits++;
      if (waits > RESULT_TIMEOUT) begin
        give_up("results missing");
      end
      @(posedge clk);
    end
  endtask

  // Resets

  // Hold both resets, the core one until the APB one has taken effect
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #3.1 presetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // Pulse the core reset at an offset from now
  task automatic pulse_core_reset(realtime offset, realtime width);
    #(offset) rst_n = 1'b0;
    #(width) rst_n = 1'b1;
  endtask

  // Pulse the APB reset and drop the access as it falls
  task automatic pulse_apb_reset(realtime offset, realtime width);
    #(offset);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #(width) presetn = 1'b1;
  endtask

  // ECC outcomes of table reads

  function automatic bit bank_chosen(int level, int bank, int rotation);
    return rotation < 0 || bank == (rotation + level) % BANKS;
  endfunction

  // Flip one codeword bit, or two, in an entry of every bank, or of one bank a level when rotation is set
  task automatic flip_banks(logic [CODE_BITS-1:0] mask, int seed, int flipped, int rotation);
    set_injection(mask);
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_chosen(level, bank, rotation)) begin
          apb_write(table_address(level, bank, ECC_INDEX), pattern(seed + level * BANKS + bank));
        end
      end
    end
    set_injection('0);
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [31:0] data = pattern(seed + level * BANKS + bank);
        if (bank_chosen(level, bank, rotation)) begin
          if (flipped == 1) begin
            check_entry(level, bank, ECC_INDEX, data, ECC_CORRECTED, $sformatf("single flip %h_%h", mask[38:32], mask[31:0]));
          end else begin
            check_entry(level, bank, ECC_INDEX, data ^ mask[31:0], ECC_UNCORRECTABLE,
                        $sformatf("double flip %h_%h", mask[38:32], mask[31:0]));
          end
        end
      end
    end
  endtask

  // Neighbouring data bits are flipped as a pair in every bank, since many such pairs give the syndrome of a third
  // data bit, and a decoder that corrects on those returns a changed word. Every other pair goes to one bank a level
  // in turn.
  task automatic run_table_ecc();
    int seed = 1;
    int singles = 0;
    int doubles = 0;
    int pairs = 0;
    logic [31:0] config_value;

    $display("outcome: table reads with injected errors");
    apb_read(CONFIG_ADDRESS, config_value);
    check(config_value === 32'h00002056, $sformatf("CONFIG is %h", config_value));
    apb_write(ERR_CLEAR_ADDRESS, 32'd0);

    // Read clean entries
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [31:0] data = pattern(seed + level * BANKS + bank);
        write_entry(level, bank, ECC_INDEX, data, '0);
        check_entry(level, bank, ECC_INDEX, data, ECC_CLEAN, "clean entry");
      end
    end
    check_error_count(0, 0, "clean reads");

    // Flip each codeword bit alone
    for (int bit_index = 0; bit_index < CODE_BITS; bit_index++) begin
      seed += LEVELS * BANKS;
      flip_banks(CODE_BITS'(1) << bit_index, seed, 1, -1);
      singles += LEVELS * BANKS;
    end
    $display("outcome: %0d single flips read, %0d checks, %0d failed", singles, checks, failures);
    check_error_count(singles, 0, "single flips");

    // Flip every pair of codeword bits
    for (int first = 0; first < CODE_BITS - 1; first++) begin
      for (int second = first + 1; second < CODE_BITS; second++) begin
        int rotation = (second == first + 1 && second < 32) ? -1 : pairs % BANKS;
        seed += LEVELS * BANKS;
        flip_banks((CODE_BITS'(1) << first) | (CODE_BITS'(1) << second), seed, 2, rotation);
        doubles += rotation < 0 ? LEVELS * BANKS : LEVELS;
        pairs++;
      end
      $display("outcome: double flips from bit %0d done at %.1f us, %0d reads, %0d checks, %0d failed", first, $realtime / 1000.0,
               doubles, checks, failures);
    end
    check_error_count(singles, doubles, "double flips");
  endtask

  // Walk results

  function automatic logic [15:0] hop(int level, int bank, int slot);
    return {4'h9, 4'(level), 4'(bank), 4'(slot)};
  endfunction

  function automatic int chain_bank(int vrf, int level);
    return (vrf + level) % BANKS;
  endfunction

  // Place a destination's bits so that the walk ends at one slot of one level
  function automatic logic [31:0] destination(int level, int slot, int fill);
    logic [31:0] dst = pattern(fill);
    for (int above = 0; above < level; above++) begin
      if (above < 3) begin
        dst[31 - 8 * above -: 8] = 8'(POINTER_SLOT);
      end else begin
        dst[7:4] = 4'(POINTER_SLOT);
      end
    end
    if (level < 3) begin
      dst[31 - 8 * level -: 8] = 8'(slot);
    end else if (level == 3) begin
      dst[7:4] = 4'(slot);
    end else begin
      dst[3:0] = 4'(slot);
    end
    return dst;
  endfunction

  function automatic int array_index(int level, int slot);
    return level < 3 ? ((ARRAY_BASE[level] >> 4) << 8) + slot : (ARRAY_BASE[level] << 4) + slot;
  endfunction

  // Pick no flip, one or two from a number
  function automatic logic [CODE_BITS-1:0] flips(int seed, int count);
    int first = seed % CODE_BITS;
    int second = (first + 1 + (seed * 7) % (CODE_BITS - 1)) % CODE_BITS;
    logic [CODE_BITS-1:0] mask = '0;
    if (count > 0) begin
      mask |= CODE_BITS'(1) << first;
    end
    if (count > 1) begin
      mask |= CODE_BITS'(1) << second;
    end
    return mask;
  endfunction

  // Pick two flips that leave the next_hop field as written
  function automatic logic [CODE_BITS-1:0] flips_below_hop(int seed);
    int first = seed % 16;
    int second = seed % 2 == 1 ? 32 + seed % 7 : (first + 1 + seed % 15) % 16;
    return (CODE_BITS'(1) << first) | (CODE_BITS'(1) << second);
  endfunction

  // Build one chain of arrays per VRF, with its level L array in bank (VRF + L) mod BANKS
  // Slot 1 is a leaf without a route, slot 2 a hit with two flipped bits, slot 3 a child in a bank above BANKS,
  // slot 4 a hit with one flipped bit and slot 5 the pointer to the next level. Slot 6 is a child whose base
  // is not on a 256-entry boundary at levels 0 and 1, and any child at level 4.
  task automatic build_chains();
    for (int vrf = 0; vrf < BANKS; vrf++) begin
      for (int level = 0; level < LEVELS; level++) begin
        int bank = chain_bank(vrf, level);
        int seed = level * BANKS + bank;
        write_entry(level, bank, array_index(level, 1), make_entry(hop(level, bank, 1), 1'b0, 1'b0, 0, 0), '0);
        write_entry(level, bank, array_index(level, 2), make_entry(hop(level, bank, 2), 1'b0, 1'b1, 0, 0),
                    flips_below_hop(seed));
        write_entry(level, bank, array_index(level, 3), make_entry(hop(level, bank, 3), 1'b1, 1'b0, 6 + seed % 10, 0), '0);
        write_entry(level, bank, array_index(level, 4), make_entry(hop(level, bank, 4), 1'b0, 1'b1, 0, 0),
                    flips(seed * 4 + 3, 1));
        if (level < 4) begin
          write_entry(level, bank, array_index(level, POINTER_SLOT),
                      make_entry(hop(level, bank, POINTER_SLOT), 1'b1, 1'b0, chain_bank(vrf, level + 1), ARRAY_BASE[level + 1]),
                      '0);
        end
        if (level < 2) begin
          write_entry(level, bank, array_index(level, 6),
                      make_entry(hop(level, bank, 6), 1'b1, 1'b1, chain_bank(vrf, level + 1), 'h20 | (1 + seed % 15)), '0);
        end else if (level == 4) begin
          write_entry(level, bank, array_index(level, 6), make_entry(hop(level, bank, 6), 1'b1, 1'b1, bank, 0), '0);
        end
      end
    end

    set_roots();
  endtask

  function automatic logic [11:0] chain_root(int vrf);
    return {1'b1, 4'(vrf), 7'(ARRAY_BASE[0])};
  endfunction

  // Set the chain roots, then the malformed ones
  task automatic set_roots();
    for (int vrf = 0; vrf < BANKS; vrf++) begin
      apb_write(ROOT_ADDRESS | 21'(vrf << 2), {20'd0, chain_root(vrf)});
    end
    apb_write(ROOT_ADDRESS | 21'(BANKS << 2), {20'd0, 1'b0, 4'd0, 7'h10});
    apb_write(ROOT_ADDRESS | 21'((BANKS + 1) << 2), {20'd0, 1'b1, 4'(BANKS), 7'h10});
    apb_write(ROOT_ADDRESS | 21'((BANKS + 2) << 2), {20'd0, 1'b1, 4'd0, 7'h13});
  endtask

  function automatic int slots_at(int level);
    return level < 2 || level == 4 ? 5 : 4;
  endfunction

  // Walk to the nth used slot of an array, of 1, 2, 3, 4 and 6, and queue its expected result
  task automatic walk_slot(int port, int vrf, int level, int slot_number, int fill);
    int bank = chain_bank(vrf, level);
    string where = $sformatf("level %0d bank %0d", level, bank);
    case (slot_number)
      0: lookup(port, 6'(vrf), destination(level, 1, fill), STATUS_NO_ROUTE, 16'd0, {where, " no route"});
      1: lookup(port, 6'(vrf), destination(level, 2, fill), STATUS_ECC_ERROR, 16'd0, {where, " two flips"});
      2: lookup(port, 6'(vrf), destination(level, 3, fill), STATUS_TABLE_ERROR, 16'd0, {where, " child bank above BANKS"});
      3: lookup(port, 6'(vrf), destination(level, 4, fill), STATUS_HIT, hop(level, bank, 4), {where, " hit, one flip"});
      default: lookup(port, 6'(vrf), destination(level, 6, fill), STATUS_TABLE_ERROR, 16'd0, {where, " malformed child"});
    endcase
  endtask

  // Walk to every slot of every level and bank
  task automatic run_walks(string when);
    int walks = 0;
    int first_result = results;

    $display("outcome: walks that end at every level and bank, %s", when);
    apb_write(ERR_CLEAR_ADDRESS, 32'd0);

    // Walk the malformed and invalid roots
    lookup(0, 6'(BANKS), 32'h05050505, STATUS_NO_ROUTE, 16'd0, "invalid root");
    lookup(1, 6'(BANKS + 1), 32'h05050505, STATUS_TABLE_ERROR, 16'd0, "root bank above BANKS");
    lookup(2, 6'(BANKS + 2), 32'h05050505, STATUS_TABLE_ERROR, 16'd0, "root base off its boundary");
    lookup(3, 6'(BANKS + 3), 32'h05050505, STATUS_NO_ROUTE, 16'd0, "root never written");
    walks += 4;

    for (int level = 0; level < LEVELS; level++) begin
      for (int vrf = 0; vrf < BANKS; vrf++) begin
        for (int slot_number = 0; slot_number < slots_at(level); slot_number++) begin
          walk_slot(walks % PORTS, vrf, level, slot_number, walks);
          walks++;
        end
      end
      wait_results();
      $display("outcome: walks ending at level %0d done, %0d walks, %0d checks, %0d failed", level, walks, checks, failures);
    end
    check(results - first_result == walks, $sformatf("%0d results for %0d walks", results - first_result, walks));

    // Count the one array entry with two flips and the one with a single flip in every bank
    check_error_count(LEVELS * BANKS, LEVELS * BANKS, {"walks ", when});
  endtask

  // Walk every slot from all ports at once, each port in its own order
  task automatic run_mixed_walks();
    int first_result = results;
    int combinations = 0;

    $display("outcome: walks of every outcome from all ports at once");
    for (int level = 0; level < LEVELS; level++) begin
      combinations += BANKS * slots_at(level);
    end
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int lane = port;
        for (int step = 0; step < combinations; step++) begin
          automatic int number = (step + lane * combinations / PORTS) % combinations;
          automatic int level = 0;
          while (number >= BANKS * slots_at(level)) begin
            number -= BANKS * slots_at(level);
            level++;
          end
          walk_slot(lane, number % BANKS, level, number / BANKS, step);
        end
      join_none
    end
    wait fork;
    wait_results();
    check(results - first_result == PORTS * combinations, $sformatf("%0d results for %0d mixed walks", results - first_result,
                                                                  PORTS * combinations));
    $display("outcome: %0d mixed walks done, %0d checks, %0d failed", PORTS * combinations, checks, failures);
  endtask

  // Write index 0 of every bank, which no other run uses
  task automatic write_spare_entries();
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        apb_write(table_address(level, bank, 0), pattern(2000 + level * BANKS + bank));
      end
    end
  endtask

  task automatic check_spare_entries(string when);
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        check_entry(level, bank, 0, pattern(2000 + level * BANKS + bank), ECC_CLEAN, {"spare entry ", when});
      end
    end
  endtask

  // Check that a core reset cleared only the valid bits of the roots
  task automatic check_roots_after_core_reset();
    logic [31:0] root;
    for (int vrf = 0; vrf < BANKS; vrf++) begin
      apb_read(ROOT_ADDRESS | 21'(vrf << 2), root);
      check(root === {20'd0, 1'b0, chain_root(vrf)[10:0]}, $sformatf("root of VRF %0d after core reset is %h", vrf, root));
      lookup(vrf % PORTS, 6'(vrf), destination(4, 4, vrf), STATUS_NO_ROUTE, 16'd0, "walk after core reset");
    end
    wait_results();
  endtask

  // Crossing outcome

  // Write the crossing entries, clean, with one flip and with two
  task automatic write_crossing_entries();
    for (int flipped = 0; flipped < 3; flipped++) begin
      write_entry(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + flipped, pattern(1000 + flipped), flips(17, flipped));
    end
  endtask

  function automatic logic [31:0] crossing_data(int flipped);
    logic [CODE_BITS-1:0] mask = flips(17, 2);
    return flipped == 2 ? pattern(1000 + flipped) ^ mask[31:0] : pattern(1000 + flipped);
  endfunction

  function automatic logic [1:0] crossing_outcome(int flipped);
    return flipped == 0 ? ECC_CLEAN : flipped == 1 ? ECC_CORRECTED : ECC_UNCORRECTABLE;
  endfunction

  // Leave TABLE_ECC at an outcome other than the next read's
  // A core access that starts within four pclk cycles of a core reset may fail, so it is retried.
  task automatic settle_table_ecc(int flipped, output logic [1:0] outcome);
    int other = (flipped + 1) % 3;
    logic [31:0] read_data;
    int result = APB_ERROR;
    for (int attempt = 0; attempt < 3 && result != APB_DONE; attempt++) begin
      apb_transfer(1'b0, table_address(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + other), '0, read_data, result);
    end
    check(result == APB_DONE, "read before the crossing try failed three times");
    read_table_ecc(outcome);
    check(outcome === crossing_outcome(other), $sformatf("TABLE_ECC %0d before the crossing try", outcome));
  endtask

  // Judge a table read that a reset may have cut short
  task automatic judge_crossing_read(int flipped, int result, logic [31:0] read_data, logic [1:0] previous, string what,
                                     inout int completed, inout int failed);
    logic [1:0] outcome;
    read_table_ecc(outcome);
    if (result == APB_DONE) begin
      completed++;
      check(read_data === crossing_data(flipped), $sformatf("%s: read %h, expected %h", what, read_data, crossing_data(flipped)));
      check(outcome === crossing_outcome(flipped), $sformatf("%s: TABLE_ECC %0d, expected %0d", what, outcome,
                                                             crossing_outcome(flipped)));
    end else begin
      failed++;
      check(read_data === 32'd0, $sformatf("%s: failed read gave prdata %h", what, read_data));
      check(outcome === previous, $sformatf("%s: failed read changed TABLE_ECC from %0d to %0d", what, previous, outcome));
    end
  endtask

  // Read the crossing entries while walks read other entries of the same bank
  task automatic run_crossing_under_walks();
    int vrf = (CROSSING_BANK - CROSSING_LEVEL + BANKS) % BANKS;
    int first_result = results;
    int slots [3] = '{1, 2, 4};
    logic [1:0] walk_status [3] = '{STATUS_NO_ROUTE, STATUS_ECC_ERROR, STATUS_HIT};
    bit walking;

    $display("outcome: table reads beside walks on level %0d bank %0d", CROSSING_LEVEL, CROSSING_BANK);
    for (int walk = 0; walk < 3; walk++) begin
      walking = 1'b1;
      fork
        for (int port = 0; port < PORTS; port++) begin
          fork
            automatic int lane = port;
            while (walking) begin
              lookup(lane, 6'(vrf), destination(CROSSING_LEVEL, slots[walk], lane), walk_status[walk],
                     walk_status[walk] == STATUS_HIT ? hop(CROSSING_LEVEL, CROSSING_BANK, 4) : 16'd0, "walk beside table reads");
            end
          join_none
        end
        begin
          for (int round = 0; round < 4; round++) begin
            for (int flipped = 0; flipped < 3; flipped++) begin
              check_entry(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + flipped, crossing_data(flipped),
                          crossing_outcome(flipped), $sformatf("crossing entry with %0d flips beside walks", flipped));
            end
          end
          walking = 1'b0;
        end
      join
      wait fork;
      wait_results();
    end
    $display("outcome: table reads beside walks done, %0d walks, %0d checks, %0d failed", results - first_result, checks, failures);
  endtask

  // Sweep a short core reset across a table read
  task automatic run_crossing_core_reset();
    realtime widths [4] = '{0.4, 1.5, 4.0, 12.0};

    $display("outcome: core reset pulses across table reads");
    foreach (widths[width]) begin
      int completed = 0;
      int failed = 0;
      for (int flipped = 0; flipped < 3; flipped++) begin
        for (int step = 0; step < 70; step++) begin
          logic [1:0] previous;
          logic [31:0] read_data;
          int result;
          settle_table_ecc(flipped, previous);
          @(posedge pclk);
          fork
            apb_transfer(1'b0, table_address(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + flipped), '0, read_data, result);
            pulse_core_reset(step * 1.0, widths[width]);
          join
          judge_crossing_read(flipped, result, read_data, previous,
                              $sformatf("core reset of %.1f ns at %0d ns, %0d flips", widths[width], step, flipped), completed,
                              failed);
          repeat (6) @(posedge pclk);
        end
      end
      $display("outcome: core reset of %.1f ns done, %0d reads completed, %0d ended with pslverr, %0d checks, %0d failed",
               widths[width], completed, failed, checks, failures);
    end
  endtask

  // Sweep an APB reset across a table read, then read at once
  // The reset clears TABLE_ECC whether it cut the read short or came after it.
  task automatic run_crossing_apb_reset();
    int completed = 0;
    int abandoned = 0;

    $display("outcome: APB reset pulses across table reads");
    for (int flipped = 0; flipped < 3; flipped++) begin
      for (int step = 0; step < 35; step++) begin
        logic [1:0] previous;
        logic [1:0] outcome;
        logic [31:0] read_data;
        int result;
        int next = (flipped + 2) % 3;
        string what = $sformatf("APB reset at %.1f ns, %0d flips", 10.2 + step * 4.0, flipped);
        settle_table_ecc(flipped, previous);
        @(posedge pclk);
        fork
          apb_transfer(1'b0, table_address(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + flipped), '0, read_data, result);
          pulse_apb_reset(10.2 + step * 4.0, 25.0);
        join
        if (result == APB_ABANDONED) begin
          abandoned++;
        end else begin
          completed++;
          check(result == APB_DONE, $sformatf("%s: read ended with %0d", what, result));
          check(read_data === crossing_data(flipped), $sformatf("%s: read %h, expected %h", what, read_data,
                                                                crossing_data(flipped)));
        end

        // Read in the first cycle after the reset
        read_table_ecc(outcome);
        check(outcome === ECC_CLEAN, $sformatf("%s: TABLE_ECC %0d after the reset", what, outcome));
        check_entry(CROSSING_LEVEL, CROSSING_BANK, CROSSING_INDEX + next, crossing_data(next), crossing_outcome(next),
                    $sformatf("%s, next read", what));
      end
    end
    $display("outcome: APB resets done, %0d reads completed before the reset, %0d abandoned, %0d checks, %0d failed",
             completed, abandoned, checks, failures);
  endtask

  initial begin
    power_up();
    $display("outcome: resets released at %.1f ns", $realtime);

    run_table_ecc();
    build_chains();
    run_walks("after the table writes");
    run_mixed_walks();
    write_crossing_entries();
    write_spare_entries();
    run_crossing_under_walks();

    run_crossing_apb_reset();
    check_spare_entries("after the APB resets");
    run_walks("after the APB resets");

    run_crossing_core_reset();
    check_spare_entries("after the core resets");
    check_roots_after_core_reset();
    set_roots();
    run_walks("after the core resets");

    if (failures == 0 && checks > 0) begin
      $display("outcome: PASS %0d checks", checks);
    end else begin
      $display("outcome: FAIL %0d of %0d checks failed", failures, checks);
      $fatal(1, "outcome: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
