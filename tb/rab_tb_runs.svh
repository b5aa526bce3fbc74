// Runs of the rab testbench, one task each

  task automatic wait_probe(input int timeout);
    int waited = 0;
    while (probe_latency < 0 && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic idle_latency(input int source, input string what);
    logic [11:0] seq = model.synced[source] ? model.expected[source] : 12'($urandom_range(0, 4095));
    probe_source = source;
    probe_seq = seq;
    probe_latency = -1;
    offer(source, seq);
    wait_probe(40);
    if (probe_latency < 0) fail($sformatf("%s: source %0d sequence %0d never left", what, source, seq));
    else begin
      if (probe_latency > worst_latency) worst_latency = probe_latency;
      if (probe_latency != LATENCY_IDLE)
        fail($sformatf("%s: source %0d sequence %0d (bank %0d) took %0d cycles at an idle block, expected %0d",
                       what, source, seq, seq % 4, probe_latency, LATENCY_IDLE));
    end
    probe_source = -1;
    core_cycles(4);
  endtask

  // The first cell of a source waits out SETTLE_TIME before it is granted
  task automatic settle_probe(input int source, input string what);
    int ticks = model.settle_ticks;
    int earliest = ticks == 0 ? LATENCY_IDLE : TICK_CYCLES * (ticks - 1);
    int latest = ticks == 0 ? LATENCY_IDLE : TICK_CYCLES * (ticks + 1) + LATENCY_IDLE + 4;
    probe_source = source;
    probe_seq = 12'($urandom_range(0, 4095));
    probe_latency = -1;
    offer(source, probe_seq);
    wait_probe(latest + 40);
    if (probe_latency < 0) fail($sformatf("%s: first cell of source %0d never left", what, source));
    else if (probe_latency < earliest || probe_latency > latest)
      fail($sformatf("%s: first cell of source %0d left %0d cycles after it was offered, expected %0d to %0d",
                     what, source, probe_latency, earliest, latest));
    probe_source = -1;
    core_cycles(4);
  endtask

  // Sustained spray from 32 sources
  task automatic run_workload();
    longint start_cycle;
    longint start_cells;
    longint permille;
    watchdog_cycles = 20000;
    start_run(64, 16);

    // Every source synchronizes and settles before the spray runs in earnest, so that the backlog of the
    // settling time is not counted as throughput
    spray_on = 1;
    while (synced_sources() != SOURCES) @(negedge core_clk);
    spray_stop();
    wait_drained(2000, "workload settling");

    spray_on = 1;
    core_cycles(1000);

    start_cycle = cycle;
    start_cells = egress_cells;
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    core_cycles(4000);
    permille = (egress_cells - start_cells) * 1000 / (cycle - start_cycle);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    $display("FIGURE egress_permille %0d", permille);
    $display("spray sources waited %0d times on the window", spray_throttled);

    spray_stop();
    wait_drained(2000, "workload drain");
    check_counters("workload");
    for (int source = 0; source < SOURCES; source++) check_status(source, "workload");
  endtask

  // One cut-through case behind writes to the probe's bank in every cycle
  longint worst_sustained = 0;

  task automatic busy_case(input int bank, input int heads, input int after_probe);
    int busy_sources[6] = '{8, 9, 10, 11, 12, 13};
    int probe = 31;
    logic [288:0] stream[$];
    bit heads_out;
    int waited;
    longint last_write;

    // Align the busy heads and the probe with the bank
    for (int index = 0; index < heads; index++) begin
      int source = busy_sources[index];
      while (int'(model.expected[source] % 4) != bank) begin
        offer(source, model.expected[source]);
        wait_drained(100, "align");
      end
    end
    while (int'(model.expected[probe] % 4) != bank) begin
      offer(probe, model.expected[probe]);
      wait_drained(100, "align");
    end

    // Stop grants with the traffic manager holding CREDIT_LIMIT cells
    tm_hold = 1;
    for (int source = 16; source < 24; source++)
      for (int step = 0; step < 4; step++) offer(source, 12'(model.expected[source] + 12'(step)));
    wait_offered();
    for (waited = 0; waited < 200 && tm_held < 32; waited++) @(negedge core_clk);
    if (tm_held != 32) fail($sformatf("busy bank %0d: traffic manager holds %0d cells, expected 32", bank, tm_held));

    // Ready heads in the bank, and filler cells that are never heads
    for (int index = 0; index < heads; index++) offer(busy_sources[index], model.expected[busy_sources[index]]);
    wait_offered();
    core_cycles(12);
    for (int source = 24; source < 31; source++)
      for (int step = 1; step < WINDOW; step++) begin
        logic [11:0] seq = 12'(model.expected[source] + 12'(step));
        if (int'(seq % 4) == bank) stream.push_back({1'b1, make_header(source, seq), random_payload()});
      end

    // One write to the bank in every cycle; the credits come back from the fourth
    @(negedge core_clk);
    #0.01;
    probe_source = probe;
    probe_seq = model.expected[probe];
    probe_latency = -1;
    heads_out = 0;
    waited = 0;
    forever begin
      ingress_queue.push_back(stream.pop_front());
      if (waited == 3) tm_hold = 0;
      waited++;
      heads_out = 1;
      for (int index = 0; index < heads; index++)
        if (model.is_held(busy_sources[index], model.expected[busy_sources[index]])) heads_out = 0;
      if ((heads_out && waited > 4) || waited > 40) break;
      @(negedge core_clk);
      #0.01;
    end
    @(negedge core_clk);
    #0.01;
    ingress_queue.push_back({1'b1, make_header(probe, probe_seq), random_payload()});
    for (int step = 0; step < after_probe && stream.size() != 0; step++) begin
      @(negedge core_clk);
      #0.01;
      ingress_queue.push_back(stream.pop_front());
    end
    last_write = cycle + 1;

    wait_probe(100);
    if (probe_latency < 0) fail($sformatf("busy bank %0d: probe never left", bank));
    else begin
      string state = heads_out ? "left" : "still ready";
      $display("busy bank %0d, %0d head(s) %s, %0d writes after the probe: %0d cycles", bank, heads,
               state, after_probe, probe_latency);
      if (heads_out && after_probe == 0 && probe_latency > worst_latency) worst_latency = probe_latency;
      if (heads_out && after_probe != 0 && probe_latency > worst_sustained) worst_sustained = probe_latency;
      if (heads_out && after_probe == 0 && probe_latency > latency_busy)
        fail($sformatf("busy bank %0d: probe source %0d sequence %0d behind a full write queue took %0d cycles, bound %0d",
                       bank, probe, probe_seq, probe_latency, latency_busy));

      // With more writes behind it the probe waits for the last one, then for the bound
      if (heads_out && after_probe != 0 && probe_offered_at + probe_latency > last_write + latency_busy)
        fail($sformatf("busy bank %0d: probe source %0d sequence %0d left in cycle %0d, the last write to its bank was at the pins in cycle %0d, bound %0d after it",
                       bank, probe, probe_seq, probe_offered_at + probe_latency, last_write, latency_busy));
    end
    probe_source = -1;

    // Close the fillers' gaps so that everything drains
    wait_offered();
    for (int source = 24; source < 31; source++)
      for (int step = 0; step < WINDOW; step++) begin
        logic [11:0] seq = 12'(model.expected[source] + 12'(step));
        if (!model.is_held(source, seq)) offer(source, seq);
      end
    wait_drained(600, $sformatf("busy bank %0d", bank));
  endtask

  // Cut-through latency, idle and behind a busy bank
  task automatic run_cut_through();
    int heads[3] = '{1, 3, 6};
    watchdog_cycles = 40000;
    start_run(64, 16);

    // Settle every source, timing the first
    settle_probe(0, "settling");
    for (int source = 1; source < SOURCES; source++) offer(source, 12'($urandom_range(0, 4095)));
    wait_drained(200, "settling");

    // Idle block, every source and bank
    for (int round = 0; round < 3; round++)
      for (int source = 0; source < SOURCES; source++) idle_latency(source, "idle");

    set_priority(31, 3);
    for (int bank = 0; bank < 4; bank++)
      foreach (heads[index]) begin
        busy_case(bank, heads[index], 0);
        busy_case(bank, heads[index], 24);
      end

    $display("FIGURE cut_through_cycles %0d", worst_latency);
    $display("FIGURE cut_through_sustained_cycles %0d", worst_sustained);
    check_counters("cut-through");
  endtask

  // Register map, reset values and handshake
  task automatic run_registers();
    logic [11:0] rw_registers[6] = '{ADDR_CREDIT_LIMIT, ADDR_XOFF_THRESHOLD, ADDR_HEAD_TIMEOUT,
                                     ADDR_SETTLE_TIME, ADDR_PRIORITY_LO, ADDR_PRIORITY_HI};
    logic [11:0] unmapped[14] = '{12'h006, 12'h005, 12'h007, 12'h00a, 12'h00f, 12'h016, 12'h01f,
                                  12'h040, 12'h041, 12'h100, 12'h420, 12'h800, 12'hfe0, 12'hfff};
    logic [31:0] value;
    logic [31:0] drops;
    longint before_request;
    longint after_ack;
    watchdog_cycles = 60000;
    start_run(64, 16);

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE, "reset value");
    foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "reset value");
    for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "reset value");
    for (int source = 0; source < SOURCES; source++) expect_reg(ADDR_SOURCE_STATUS + 12'(source), 32'h0, "reset value");

    // Read-back of every RW register
    foreach (rw_registers[index]) begin
      logic [11:0] address = rw_registers[index];
      logic [31:0] patterns[3] = '{32'hffff_ffff, 32'h0, $urandom()};
      foreach (patterns[step]) begin
        reg_write(address, patterns[step]);
        expect_reg(address, patterns[step] & field_mask(address), "read-back");
      end
    end
    reg_write(ADDR_CREDIT_LIMIT, 32);
    reg_write(ADDR_XOFF_THRESHOLD, 24);
    reg_write(ADDR_HEAD_TIMEOUT, 0);
    reg_write(ADDR_SETTLE_TIME, SETTLE_TIME_RESET);
    reg_write(ADDR_PRIORITY_LO, 32'h1b1b_e4e4);
    reg_write(ADDR_PRIORITY_HI, 32'h4e4e_b1b1);

    // Writes to read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE, "write to ID");
    reg_write(ADDR_SOURCE_STATUS + 12'd3, 32'hffff_ffff);
    expect_reg(ADDR_SOURCE_STATUS + 12'd3, 32'h0, "write to SOURCE_STATUS");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], $urandom());
      expect_reg(unmapped[index], 32'h0, "unmapped address");
    end
    foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after unmapped writes");
    for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "after unmapped writes");

    // Slow host and back-to-back requests
    host_hold_cycles = 5;
    expect_reg(ADDR_ID, ID_VALUE, "slow host");
    reg_write(ADDR_PRIORITY_LO, 32'h0);
    host_hold_cycles = 0;
    for (int step = 0; step < 4; step++) expect_reg(ADDR_PRIORITY_LO, 32'h0, "back-to-back");
    reg_write(ADDR_PRIORITY_HI, 32'h0);

    // Counter events and clear on write, on a source that settles first
    for (int step = 0; step < 10; step++) offer(2, 12'(100 + step));
    wait_offered();
    check_status(2, "settling");
    wait_drained(300, "counters");
    check_status(2, "settled");
    offer(2, 12'd50);
    offer(2, 12'd90);
    offer(2, 12'd200);
    wait_drained(100, "counters");
    check_counters("counters");
    expect_reg(ADDR_ACCEPT_COUNT, 10, "ACCEPT_COUNT");
    expect_reg(ADDR_WINDOW_DROP_COUNT, 3, "WINDOW_DROP_COUNT");
    expect_reg(ADDR_EGRESS_COUNT, 10, "EGRESS_COUNT");
    reg_write(ADDR_ACCEPT_COUNT, $urandom());
    model.clear_counter(CNT_ACCEPT);
    expect_reg(ADDR_ACCEPT_COUNT, 0, "ACCEPT_COUNT cleared");
    expect_reg(ADDR_EGRESS_COUNT, 10, "EGRESS_COUNT kept");
    reg_write(ADDR_WINDOW_DROP_COUNT, 32'hffff_ffff);
    model.clear_counter(CNT_WINDOW);
    expect_reg(ADDR_WINDOW_DROP_COUNT, 0, "WINDOW_DROP_COUNT cleared");
    reg_write(ADDR_EGRESS_COUNT, 32'h1);
    model.clear_counter(CNT_EGRESS);
    expect_reg(ADDR_EGRESS_COUNT, 0, "EGRESS_COUNT cleared");

    // Duplicate and skip counters, with grants stopped
    reg_write(ADDR_CREDIT_LIMIT, 0);
    offer(2, 12'd110);
    offer(2, 12'd110);
    offer(2, 12'd112);
    wait_offered();
    core_cycles(10);
    expect_reg(ADDR_DUPLICATE_DROP_COUNT, 1, "DUPLICATE_DROP_COUNT");
    check_status(2, "one held cell");

    // A write takes effect before its acknowledge
    reg_write(ADDR_XOFF_THRESHOLD, 2);
    if (!ig_xoff[2] || xoff_rose_at[2] > host_ack_cycle + XOFF_FOLLOW_CYCLES)
      fail($sformatf("ig_xoff[2] rose in cycle %0d, XOFF_THRESHOLD 2 was acknowledged in cycle %0d with 2 cells held",
                     xoff_rose_at[2], host_ack_cycle));
    if (ig_xoff !== 32'h4) fail($sformatf("ig_xoff %08h, only bit 2 expected", ig_xoff));
    check_status(2, "at threshold");
    reg_write(ADDR_XOFF_THRESHOLD, 3);
    if (ig_xoff[2] || xoff_fell_at[2] > host_ack_cycle + XOFF_FOLLOW_CYCLES)
      fail($sformatf("ig_xoff[2] fell in cycle %0d, XOFF_THRESHOLD 3 was acknowledged in cycle %0d", xoff_fell_at[2], host_ack_cycle));

    reg_write(ADDR_DUPLICATE_DROP_COUNT, 32'h0);
    model.clear_counter(CNT_DUPLICATE);
    expect_reg(ADDR_DUPLICATE_DROP_COUNT, 0, "DUPLICATE_DROP_COUNT cleared");
    model.timeout_ticks = 1;
    model.skip_enabled = 1;
    reg_write(ADDR_HEAD_TIMEOUT, 1);
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(300, "skip");
    expect_reg(ADDR_SKIP_COUNT, 1, "SKIP_COUNT");
    reg_write(ADDR_SKIP_COUNT, 32'h0);
    model.clear_counter(CNT_SKIP);
    expect_reg(ADDR_SKIP_COUNT, 0, "SKIP_COUNT cleared");
    reg_write(ADDR_LATE_COUNT, 32'h0);
    model.clear_counter(CNT_LATE);
    expect_reg(ADDR_LATE_COUNT, 0, "LATE_COUNT cleared");
    reg_write(ADDR_HEAD_TIMEOUT, 0);
    model.skip_enabled = 0;
    check_counters("after clears");

    // Short settling still takes an older cell, and SETTLE_TIME 0 takes none
    reg_read(ADDR_WINDOW_DROP_COUNT, drops);
    reg_write(ADDR_SETTLE_TIME, 3);
    settle_probe(3, "SETTLE_TIME 3");
    offer(5, 12'd700);
    offer(5, 12'd699);
    wait_drained(100, "SETTLE_TIME 3");
    check_status(5, "SETTLE_TIME 3");
    reg_write(ADDR_SETTLE_TIME, 0);
    settle_probe(4, "SETTLE_TIME 0");
    check_status(4, "SETTLE_TIME 0");
    offer(6, 12'd800);
    offer(6, 12'd799);
    wait_drained(100, "SETTLE_TIME 0");
    check_status(6, "SETTLE_TIME 0");
    expect_reg(ADDR_WINDOW_DROP_COUNT, drops + 1, "older cell with SETTLE_TIME 0");
    expect_reg(ADDR_SETTLE_TIME, 0, "SETTLE_TIME 0");
    reg_write(ADDR_SETTLE_TIME, SETTLE_TIME_RESET);
    check_counters("settling");

    // Clear while a cell is accepted in every cycle
    spray_on = 1;
    core_cycles(300);
    before_request = accept_history[7];
    reg_write(ADDR_ACCEPT_COUNT, 32'h0);
    after_ack = model.count[CNT_ACCEPT];
    spray_stop();
    wait_drained(2000, "clear in traffic");
    reg_read(ADDR_ACCEPT_COUNT, value);
    if (64'(value) > model.count[CNT_ACCEPT] - before_request || 64'(value) < model.count[CNT_ACCEPT] - after_ack)
      fail($sformatf("ACCEPT_COUNT %0d after a clear in traffic, expected %0d to %0d", value,
                     model.count[CNT_ACCEPT] - after_ack, model.count[CNT_ACCEPT] - before_request));
  endtask

  // CREDIT_LIMIT changed in traffic
  task automatic run_credits();
    int limits[6] = '{16, 1, 64, 127, 8, 32};
    longint cells_before;
    longint first_out;
    watchdog_cycles = 40000;
    start_run(64, 16);

    spray_on = 1;
    core_cycles(600);
    foreach (limits[index]) begin
      if (limits[index] == 8) tm_latency_spread = 40;
      reg_write(ADDR_CREDIT_LIMIT, limits[index]);
      core_cycles(limits[index] == 1 ? 900 : 500);
    end
    tm_latency_spread = 0;
    spray_stop();
    wait_drained(4000, "credits drain");

    // The block grants up to the limit and no further
    reg_write(ADDR_CREDIT_LIMIT, 4);
    tm_hold = 1;
    for (int step = 0; step < 10; step++) offer(5, 12'(model.expected[5] + 12'(step)));
    wait_offered();
    core_cycles(60);
    if (tm_held != 4) fail($sformatf("limit 4 with credits held back: traffic manager holds %0d cells", tm_held));
    tm_hold = 0;
    wait_drained(400, "limit 4");

    // Limits above 64 are held exactly as well, and with no write queued the grants come in every cycle
    reg_write(ADDR_CREDIT_LIMIT, 0);
    tm_hold = 1;
    for (int source = 8; source < 13; source++)
      for (int step = 0; step < 22; step++) offer(source, 12'(model.expected[source] + 12'(step)));
    wait_offered();
    core_cycles(10);
    cells_before = egress_cells;
    first_out = -1;
    fork
      reg_write(ADDR_CREDIT_LIMIT, 100);
      for (int waited = 0; waited < 400 && egress_cells < cells_before + 100; waited++) begin
        @(negedge core_clk);
        if (first_out < 0 && egress_cells != cells_before) first_out = last_egress_cycle;
      end
    join
    core_cycles(60);
    $display("limit 100 from a backlog: 100 cells out in %0d cycles", last_egress_cycle - first_out);
    if (tm_held != 100) fail($sformatf("limit 100 with credits held back: traffic manager holds %0d cells", tm_held));
    else if (last_egress_cycle - first_out > 100 + 8)
      fail($sformatf("limit 100 with 110 cells ready: 100 cells took %0d cycles at the egress pins", last_egress_cycle - first_out));
    tm_hold = 0;
    wait_drained(600, "limit 100");

    // Idle latency with 60 cells outstanding under limit 100, first with the credits held back and then
    // while they come back one a cycle
    reg_write(ADDR_CREDIT_LIMIT, 100);
    tm_hold = 1;
    for (int step = 0; step < 60; step++) offer(21, 12'(model.expected[21] + 12'(step)));
    wait_offered();
    core_cycles(80);
    if (tm_held != 60) fail($sformatf("limit 100 with 60 cells sent and credits held back: traffic manager holds %0d cells", tm_held));
    idle_latency(26, "limit 100, 60 cells outstanding");
    idle_latency(27, "limit 100, 61 cells outstanding");
    tm_hold = 0;
    idle_latency(28, "limit 100, credits coming back");
    wait_drained(600, "limit 100, 63 cells outstanding");
    reg_write(ADDR_CREDIT_LIMIT, 4);

    // Credits with nothing outstanding are ignored
    tm_spurious = 6;
    core_cycles(10);
    tm_hold = 1;
    for (int step = 0; step < 10; step++) offer(6, 12'(model.expected[6] + 12'(step)));
    wait_offered();
    core_cycles(60);
    if (tm_held != 4) fail($sformatf("after 6 spare credits: traffic manager holds %0d cells, limit 4", tm_held));
    tm_hold = 0;
    wait_drained(400, "spare credits");

    // Limit 0 stops every grant
    reg_write(ADDR_CREDIT_LIMIT, 0);
    core_cycles(20);
    for (int step = 0; step < 6; step++) offer(7, 12'(model.expected[7] + 12'(step)));
    wait_offered();
    core_cycles(100);
    if (model.held_total() != 6) fail($sformatf("limit 0: %0d of 6 cells left the block", 6 - model.held_total()));
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(400, "limit 0");
    check_counters("credits");
  endtask

  // Cells far ahead of the window or behind what has left
  task automatic offer_drops(input int source, input int count);
    for (int step = 0; step < count; step++)
      offer(source, 12'(model.expected[source] + 12'(step % 2 == 0 ? 100 + step : -40 - step)));
  endtask

  // A source with an empty ring resynchronizes after 32 window drops in a row
  task automatic resync_cases();
    int displaced[6] = '{2, 0, 1, 4, 3, 5};
    logic [11:0] first;
    reg_write(ADDR_WINDOW_DROP_COUNT, 32'h0);
    model.clear_counter(CNT_WINDOW);
    for (int source = 20; source < 24; source++)
      for (int step = 0; step < 4; step++) offer(source, 12'(1000 * (source - 19) + step));
    wait_drained(200, "resync sources");

    // 31 drops leave it synchronized, an accepted cell clears the run, and the 32nd drop in a row resynchronizes
    offer_drops(20, 31);
    wait_offered();
    check_status(20, "after 31 window drops");
    idle_latency(20, "after 31 window drops");
    offer_drops(20, 31);
    wait_offered();
    idle_latency(20, "after 31 more window drops");
    offer_drops(20, 32);
    wait_offered();
    check_status(20, "after 32 window drops");
    if (model.synced[20]) fail("bench: source 20 still synchronized after 32 window drops");
    settle_probe(20, "first cell after resynchronization");
    check_status(20, "resynchronized");

    // 32 cells lost, then displaced cells that the new settling time takes back
    first = 12'(model.expected[21] + 12'd32);
    for (int step = 0; step < 32; step++) offer(21, 12'(first + 12'(step)));
    wait_offered();
    first = 12'(first + 12'd32);
    order_source = 21;
    order_seen.delete();
    foreach (displaced[index]) offer(21, 12'(first + 12'(displaced[index])));
    wait_drained(100, "resynchronized after 32 lost cells");
    if (order_seen.size() != 6) fail($sformatf("source 21: %0d of 6 cells left after resynchronization", order_seen.size()));
    foreach (order_seen[index])
      if (order_seen[index] != 12'(first + 12'(index)))
        fail($sformatf("source 21: cell %0d out after resynchronization is sequence %0d, expected %0d",
                       index, order_seen[index], 12'(first + 12'(index))));
    order_source = -1;

    // The sender restarts at sequence 0
    for (int step = 0; step < 40; step++) offer(22, 12'(step));
    wait_drained(100, "sequence restart");
    check_status(22, "sequence restart");

    // Drops while cells are held do not count
    offer(23, 12'(model.expected[23] + 12'd1));
    offer_drops(23, 40);
    offer(23, model.expected[23]);
    wait_drained(100, "drops while held");
    check_status(23, "drops while held");

    expect_reg(ADDR_WINDOW_DROP_COUNT, 31 + 31 + 32 + 32 + 32 + 40, "resynchronization drops");
    check_counters("resynchronization");
  endtask

  // Window, duplicates and accounting
  task automatic run_window();
    logic [11:0] base[SOURCES];
    watchdog_cycles = 40000;
    start_run(64, 16);
    reg_write(ADDR_CREDIT_LIMIT, 0);

    // Unsynchronized pairs in consecutive cycles
    offer(1, 12'd100);
    offer(1, 12'd140);
    offer(2, 12'd200);
    offer(2, 12'd200);
    offer(3, 12'd300);
    offer(3, 12'd299);
    offer(4, 12'd400);
    offer(4, 12'd431);
    offer(9, 12'd4095);
    offer(9, 12'd30);

    // Window edges across the wrap
    offer(0, 12'd4090);
    offer_gap(3);
    offer(0, 12'd25);
    offer(0, 12'd26);
    offer(0, 12'd4089);
    offer(0, 12'd4095);
    offer(0, 12'd4095);
    offer_gap(1);
    offer(0, 12'd4095);
    offer(0, 12'd4090);
    offer(0, 12'd2042);

    // Random offers around the edge
    for (int source = 10; source < 16; source++) begin
      base[source] = 12'($urandom_range(0, 4095));
      offer(source, base[source]);
    end
    offer_gap(4);
    for (int step = 0; step < 300; step++) begin
      int source = $urandom_range(10, 15);
      int lead = $urandom_range(0, 80) - 40;
      offer(source, 12'(int'(base[source]) + lead));
      if ($urandom_range(0, 3) == 0) offer_gap(1);
    end
    wait_offered();
    core_cycles(10);
    check_counters("window, grants stopped");
    for (int source = 0; source < 16; source++) check_status(source, "window, grants stopped");
    for (int source = 0; source < SOURCES; source++)
      if (ig_xoff[source] !== (model.occupancy[source] >= 24))
        fail($sformatf("ig_xoff[%0d] is %b with occupancy %0d", source, ig_xoff[source], model.occupancy[source]));

    // Fill every gap, then let it drain
    for (int source = 0; source < 16; source++)
      if (model.synced[source])
        for (int step = 0; step < WINDOW; step++)
          if (!model.is_held(source, 12'(model.expected[source] + 12'(step)))) offer(source, 12'(model.expected[source] + 12'(step)));
    wait_offered();
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(3000, "window drain");
    check_counters("window, idle");

    // Sequences that have already left
    offer(0, 12'(model.expected[0] - 12'd1));
    offer(0, 12'(model.expected[0] - 12'd32));
    offer(1, 12'(model.expected[1] + 12'd32));
    offer(1, model.expected[1]);
    offer(1, model.expected[1]);
    wait_drained(300, "late offers");
    check_counters("window, final");
    for (int source = 0; source < 16; source++) check_status(source, "window, final");

    resync_cases();

    foreach (VECTOR_CASES[index]) vector_case(VECTOR_CASES[index]);
  endtask

  // Generated vectors from the Python reference model, each run from a core reset
  localparam int VECTOR_WORDS = 8192;
  localparam string VECTOR_CASES[5] = '{"reorder", "window", "resync", "random_1", "random_2"};

  bit vector_watch = 0;
  logic [31:0] vector_seen_header[SOURCES][$];
  logic [255:0] vector_seen_data[SOURCES][$];

  always @(posedge core_clk)
    if (checks_on && vector_watch && eg_valid === 1'b1) begin
      vector_seen_header[eg_hdr[4:0]].push_back(eg_hdr);
      vector_seen_data[eg_hdr[4:0]].push_back(eg_data);
    end

  function automatic logic [255:0] vector_payload(logic [31:0] seed);
    logic [255:0] payload;
    for (int word = 0; word < 8; word++) payload[word*32 +: 32] = seed ^ (32'(word) * 32'h9e37_79b9);
    return payload;
  endfunction

  task automatic vector_case(input string name);
    logic [31:0] cells[VECTOR_WORDS];
    logic [31:0] expect_words[VECTOR_WORDS];
    logic [31:0] value;
    int next_cycle = 0;
    int cell_count = 0;
    int egress_total;
    int position;
    int offered_cells;
    logic [31:0] expect_header[SOURCES][$];
    logic [31:0] expect_seed[SOURCES][$];
    string counter_name[6] = '{"ACCEPT_COUNT", "WINDOW_DROP_COUNT", "DUPLICATE_DROP_COUNT", "LATE_COUNT",
                               "SKIP_COUNT", "EGRESS_COUNT"};

    // Words past the end of a file keep their fill, so an offset of all ones ends the cells
    foreach (cells[index]) cells[index] = '1;
    foreach (expect_words[index]) expect_words[index] = '1;
    $readmemh({"tests/cases/vectors_", name, ".hex"}, cells);
    $readmemh({"tests/cases/vectors_", name, ".expect.hex"}, expect_words);
    egress_total = int'(expect_words[8]);
    if (cells[0] === '1 || expect_words[0] === '1 || egress_total < 0 || 9 + 2 * egress_total > VECTOR_WORDS) begin
      fail($sformatf("vectors %s: missing or unreadable vector files", name));
      return;
    end
    position = 9;
    for (int index = 0; index < egress_total; index++) begin
      int source = int'(expect_words[position][4:0]);
      expect_header[source].push_back(expect_words[position]);
      expect_seed[source].push_back(expect_words[position + 1]);
      position += 2;
    end

    // Core reset, then the settings the vectors assume
    wait_offered();
    pulse_core_reset(CORE_RESET_MIN);
    while (in_core_reset || !core_rst_n) @(negedge core_clk);
    core_cycles(4);
    reg_write(ADDR_SETTLE_TIME, expect_words[0]);
    reg_write(ADDR_HEAD_TIMEOUT, expect_words[1]);
    for (int source = 0; source < SOURCES; source++) begin
      vector_seen_header[source].delete();
      vector_seen_data[source].delete();
    end
    vector_watch = 1;

    // Cells at their offsets, idle cycles between them
    @(negedge core_clk);
    for (int index = 0; index + 2 < VECTOR_WORDS && cells[index] !== '1; index += 3) begin
      int offset = int'(cells[index]);
      if (offset < next_cycle) begin
        fail($sformatf("vectors %s: cell %0d at offset %0d is not after offset %0d", name, cell_count, offset, next_cycle - 1));
        break;
      end
      offer_gap(offset - next_cycle);
      ingress_queue.push_back({1'b1, cells[index + 1], vector_payload(cells[index + 2])});
      next_cycle = offset + 1;
      cell_count++;
    end
    wait_drained(4000, {"vectors ", name});
    vector_watch = 0;

    // Counters, then the release order of every source
    for (int index = 0; index < 6; index++) begin
      reg_read(ADDR_ACCEPT_COUNT + 12'(index), value);
      if (value !== expect_words[2 + index])
        fail($sformatf("vectors %s: %s is %0d, the model expects %0d", name, counter_name[index], value, expect_words[2 + index]));
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (vector_seen_header[source].size() != expect_header[source].size())
        fail($sformatf("vectors %s: source %0d released %0d cells, the model expects %0d", name, source,
                       vector_seen_header[source].size(), expect_header[source].size()));
      for (int index = 0; index < vector_seen_header[source].size() && index < expect_header[source].size(); index++) begin
        if (vector_seen_header[source][index] !== expect_header[source][index]) begin
          fail($sformatf("vectors %s: source %0d cell %0d out is sequence %0d (header %08h), the model expects sequence %0d (header %08h)",
                         name, source, index, vector_seen_header[source][index][16:5], vector_seen_header[source][index],
                         expect_header[source][index][16:5], expect_header[source][index]));
          break;
        end
        if (vector_seen_data[source][index] !== vector_payload(expect_seed[source][index])) begin
          fail($sformatf("vectors %s: source %0d sequence %0d left with a wrong payload", name, source,
                         expect_header[source][index][16:5]));
          break;
        end
      end
    end
    check_counters({"vectors ", name});
    $display("vectors %s: %0d cells offered, %0d released", name, cell_count, egress_total);
  endtask

  // Priority, then least recently granted
  bit priority_watch = 0;
  int priority_phase = 0;
  int priority_level[SOURCES];
  int priority_granted[SOURCES];
  int priority_remaining[SOURCES];

  always @(posedge core_clk) begin
    if (checks_on && priority_watch && eg_valid === 1'b1) begin
      int source;
      source = int'(eg_hdr[4:0]);
      for (int other = 0; other < SOURCES; other++) begin
        if (priority_remaining[other] > 0 && priority_level[other] > priority_level[source])
          fail($sformatf("priority phase %0d: source %0d (priority %0d) left while source %0d (priority %0d) held %0d ready cells",
                         priority_phase, source, priority_level[source], other, priority_level[other], priority_remaining[other]));
        if (priority_remaining[other] > 0 && priority_level[other] == priority_level[source]
            && priority_granted[other] < priority_granted[source])
          fail($sformatf("priority phase %0d: source %0d granted %0d times passed source %0d granted %0d times at equal priority %0d",
                         priority_phase, source, priority_granted[source], other, priority_granted[other], priority_level[source]));
        if (priority_phase == 0 && priority_remaining[other] > 0 && priority_level[other] == priority_level[source]
            && priority_granted[other] == priority_granted[source] && other < source)
          fail($sformatf("priority after reset: source %0d left before source %0d at equal priority %0d",
                         source, other, priority_level[source]));
      end
      priority_granted[source]++;
      priority_remaining[source]--;
    end
  end

  task automatic run_priority();
    logic [11:0] base[SOURCES];
    int cells_each = 6;
    watchdog_cycles = 40000;
    start_run(64, 16);

    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] low = '0;
      logic [31:0] high = '0;

      for (int source = 0; source < SOURCES; source++) begin
        priority_level[source] = $urandom_range(0, 3);
        if (source < 16) low[source*2 +: 2] = 2'(priority_level[source]);
        else high[(source-16)*2 +: 2] = 2'(priority_level[source]);
        priority_granted[source] = 0;
        priority_remaining[source] = cells_each;
      end
      reg_write(ADDR_PRIORITY_LO, low);
      reg_write(ADDR_PRIORITY_HI, high);

      // Fill every source while grants are stopped
      reg_write(ADDR_CREDIT_LIMIT, 0);
      for (int source = 0; source < SOURCES; source++)
        base[source] = model.synced[source] ? model.expected[source] : 12'($urandom_range(0, 4095));
      for (int step = 0; step < cells_each; step++)
        for (int source = 0; source < SOURCES; source++) offer(source, 12'(base[source] + 12'(step)));
      wait_offered();
      core_cycles(20);
      wait_settled();

      // Release and follow the order at the pins
      priority_phase = phase;
      priority_watch = 1;
      reg_write(ADDR_CREDIT_LIMIT, 127);
      wait_drained(1000, "priority drain");
      priority_watch = 0;
    end
    check_counters("priority");
  endtask

  // Cells of one source held in the write queue of a bank that is read in every cycle. Modes 0 to 2 fill
  // the queue with the head and later cells of the bank, at position 0 in mode 0 and at position 1 in
  // modes 1 and 2. Mode 1 then drains the oldest entry and pushes one more cell, so that over the rounds
  // the head takes each entry in turn. Mode 3 queues later cells only, so that the missing head must be
  // skipped on time.
  task automatic queue_round(input int target, input int bank, input int mode, output logic [11:0] head);
    int queued[$];
    int others[$];
    int top;
    int fill_count = 0;
    int pause_step = -1;
    logic [288:0] schedule[int];
    longint first_at;

    // Every source's head in the bank
    for (int source = 0; source < SOURCES; source++) begin
      int shift = (bank - int'(model.expected[source] % 4) + 4) % 4;
      for (int step = 0; step < shift; step++) offer(source, 12'(model.expected[source] + 12'(step)));
    end
    wait_drained(200, "queue round alignment");
    head = model.expected[target];

    // Hold back every credit with CREDIT_LIMIT cells at the traffic manager. The cells go 4 cycles apart,
    // so that no write meets a read of its bank and the queues stay empty.
    tm_hold = 1;
    for (int index = 0; index < 32; index++) begin
      offer((target + 1) % SOURCES, 12'(model.expected[(target + 1) % SOURCES] + 12'(index)));
      offer_gap(3);
    end
    wait_offered();
    while ((tm_held < 32 || model.held_total() != 0) && fill_count < 200) begin
      @(negedge core_clk);
      fill_count++;
    end
    if (tm_held != 32) fail($sformatf("queue round: traffic manager holds %0d cells, expected 32", tm_held));
    for (int source = 0; source < SOURCES; source++)
      if (source != target) offer(source, model.expected[source]);
    wait_offered();
    core_cycles(4);

    // Cells of the target, as offsets from its head. Exactly wq_depth cells go to the bank, because one
    // more write there while the queue is full would stop its reads and let the head out early.
    for (int position = 0; position < wq_depth; position++) begin
      case (mode)
        0: queued.push_back(4 * position);
        1, 2: queued.push_back(position == 0 ? 4 : position == 1 ? 0 : 4 * position);
        default: queued.push_back(4 * (position + 1));
      endcase
    end
    top = mode == 0 || mode == 2 ? 4 * (wq_depth - 1) : 4 * wq_depth;
    for (int offset = mode == 3 ? 1 : 2; offset < top; offset++)
      if (offset % 4 != 0) others.push_back(offset);

    // Steps count from the first egress cell, which shows that the reads of the bank are under way
    foreach (queued[index]) schedule[index] = {1'b1, make_header(target, 12'(head + 12'(queued[index]))), random_payload()};
    foreach (others[index]) schedule[wq_depth + index] = {1'b1, make_header(target, 12'(head + 12'(others[index]))), random_payload()};

    // In mode 1 one missing credit lets the oldest entry drain. Duplicates of every queued cell follow two
    // cycles apart, because a cell in the ingress stages counts against the queue room and two would stop
    // the reads. One more cell of the bank then takes the free entry.
    if (mode == 1) begin
      pause_step = 12;
      foreach (queued[index])
        schedule[pause_step + 3 + 2 * index] = {1'b1, make_header(target, 12'(head + 12'(queued[index]))), random_payload()};
      schedule[pause_step + 3 + 2 * wq_depth] = {1'b1, make_header(target, 12'(head + 12'(4 * wq_depth))), random_payload()};
    end

    probe_source = target;
    probe_seq = 12'(head + 12'd1);
    probe_latency = -1;

    // The later cell goes ahead of the release, so that the head follows it by 8 to 12 cycles, well
    // before any skip could come
    @(negedge core_clk);
    #0.01;
    if (mode != 3) offer(target, 12'(head + 12'd1));
    core_cycles(2);
    #0.01;
    tm_hold = 0;
    for (int waited = 0; eg_valid !== 1'b1; waited++) begin
      if (waited > 20) begin
        fail($sformatf("queue round: no cell left %0d cycles after the credits came back", waited));
        break;
      end
      @(negedge core_clk);
      #0.01;
    end

    for (int step = 0; step < 24; step++) begin
      if (schedule.exists(step)) ingress_queue.push_back(schedule[step]);
      if (step == pause_step) tm_hold = 1;
      if (step == pause_step + 1) tm_hold = 0;
      if (step == 8) first_at = model.offered_at.exists(model.key(target, 12'(head + 12'd4)))
                                ? model.offered_at[model.key(target, 12'(head + 12'd4))] : -1;
      @(negedge core_clk);
      #0.01;
    end

    // Without its head the target must still skip on time, although its later cells were queued
    wait_probe(200);
    if (mode == 3) begin
      if (probe_latency < 0) fail($sformatf("queue round: source %0d sequence %0d never left after its head was missing", target, probe_seq));
      else if (first_at < 0 || probe_offered_at + probe_latency - first_at > 16 * (model.timeout_ticks + 1) + 14)
        fail($sformatf("queue round, bank %0d: source %0d sequence %0d left %0d cycles after the first later cell, head timeout %0d ticks",
                       bank, target, probe_seq, probe_offered_at + probe_latency - first_at, model.timeout_ticks));
    end
    probe_source = -1;
    wait_drained(400, $sformatf("queue round, source %0d bank %0d mode %0d", target, bank, mode));
  endtask

  // The queue entry that held the head keeps a copy of its address. Once E has come round to the same
  // ring index, a missing head there must still be skipped. Grants are stopped while the cells are offered,
  // so that no write meets a read and the copies stay as they are.
  task automatic queue_stale_check(input int target, input logic [11:0] head);
    logic [11:0] missing = 12'(head + 12'd32);
    reg_write(ADDR_CREDIT_LIMIT, 0);
    for (logic [11:0] seq = model.expected[target]; seq != missing; seq++) offer(target, seq);
    for (int step = 1; step <= 4; step++) offer(target, 12'(missing + 12'(step)));
    wait_offered();
    core_cycles(4);
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(16 * (model.timeout_ticks + 1) + 200, $sformatf("source %0d with a missing head at sequence %0d, 32 after a queued head",
                                                              target, missing));
  endtask

  task automatic run_queue_rounds();
    logic [11:0] head;
    for (int target = 0; target < SOURCES; target++)
      for (int mode = 0; mode < 4; mode++)
        for (int bank = 0; bank < 4; bank++) begin
          queue_round(target, bank, mode, head);
          if (mode < 3) queue_stale_check(target, head);
        end
    check_counters("queue rounds");
  endtask

  // Head timeout and the head arriving around it
  task automatic run_head_timeout();
    logic [31:0] skips = 0;
    logic [31:0] drops = 0;
    logic [31:0] value;
    int timeout_ticks = 1;
    watchdog_cycles = 400000;
    start_run(64, 16);
    model.skip_enabled = 1;
    model.skip_prompt = 1;
    model.timeout_ticks = timeout_ticks;
    reg_write(ADDR_HEAD_TIMEOUT, timeout_ticks);

    for (int source = 0; source < SOURCES; source++) offer(source, 12'($urandom_range(0, 4095)));
    wait_drained(200, "synchronize");

    // No head at all: the skip falls between the timeout and one tick more
    for (int round = 0; round < 4; round++) begin
      int source = round;
      logic [11:0] head = model.expected[source];
      longint offered_at;
      probe_source = source;
      probe_seq = 12'(head + 12'd1);
      probe_latency = -1;
      offer(source, 12'(head + 12'd1));
      wait_probe(16 * (timeout_ticks + 1) + 40);
      offered_at = probe_offered_at;
      if (probe_latency < 0) fail($sformatf("head timeout: source %0d sequence %0d never left after its head was missing", source, probe_seq));
      else if (probe_latency < 16 * timeout_ticks || probe_latency > 16 * (timeout_ticks + 1) + 14)
        fail($sformatf("head timeout %0d ticks: source %0d sequence %0d left %0d cycles after it was offered, expected %0d to %0d",
                       timeout_ticks, source, probe_seq, probe_latency, 16 * timeout_ticks, 16 * (timeout_ticks + 1) + 14));
      probe_source = -1;
      skips++;
      wait_drained(100, "head timeout");
    end

    // The missing head is placed at index 0, and the last cell offered is a window drop at E + 32 of the
    // same index. The idle ingress bus then shows either that cell or a header of zeros, both with the
    // index of the missing head, and the skip must still come on time.
    for (int pass = 0; pass < 2; pass++)
    for (int source = 0; source < SOURCES; source++) begin
      logic [11:0] head = (model.expected[source] + 12'd31) & 12'hfe0;
      for (logic [11:0] seq = model.expected[source]; seq != head; seq++) offer(source, seq);
      wait_drained(100, "head timeout alignment");
      idle_bus_hold = pass == 1;
      probe_source = source;
      probe_seq = 12'(head + 12'd1);
      probe_latency = -1;
      offer(source, 12'(head + 12'd1));
      offer(source, 12'(head + 12'd32));
      wait_probe(16 * (timeout_ticks + 1) + 40);
      if (probe_latency < 0)
        fail($sformatf("head timeout after a window drop: source %0d sequence %0d never left", source, probe_seq));
      else if (probe_latency < 16 * timeout_ticks || probe_latency > 16 * (timeout_ticks + 1) + 14)
        fail($sformatf("head timeout after a window drop: source %0d sequence %0d left %0d cycles after it was offered, expected %0d to %0d",
                       source, probe_seq, probe_latency, 16 * timeout_ticks, 16 * (timeout_ticks + 1) + 14));
      probe_source = -1;
      wait_drained(100, "head timeout after a window drop");
    end
    idle_bus_hold = 0;
    check_counters("head timeout after a window drop");

    // The head arrives in each cycle around the timeout
    for (int delay = 0; delay < 48; delay++) begin
      int source = 4 + delay % 28;
      logic [11:0] head = model.expected[source];
      int later = 1 + delay % 3;
      longint skips_before = model.count[CNT_SKIP];
      longint dropped_before = model.skipped_heads + model.count[CNT_WINDOW];
      for (int step = 1; step <= later; step++) offer(source, 12'(head + 12'(step)));
      offer_gap(delay);
      offer(source, head);
      wait_drained(16 * (timeout_ticks + 2) + 80, $sformatf("head %0d cycles after the later cells", delay));
      reg_read(ADDR_SKIP_COUNT, value);
      if (value != 32'(model.count[CNT_SKIP]))
        fail($sformatf("head offered %0d cycles after %0d later cell(s) of source %0d: SKIP_COUNT %0d, expected %0d",
                       delay, later, source, value, model.count[CNT_SKIP]));
      if (model.count[CNT_SKIP] != skips_before && model.skipped_heads + model.count[CNT_WINDOW] == dropped_before)
        fail($sformatf("head %0d of source %0d: skipped but its late head was not dropped", head, source));
      check_counters($sformatf("head offered %0d cycles after %0d later cell(s) of source %0d", delay, later, source));
    end

    run_queue_rounds();

    // Two missing heads in a row and a longer timeout
    model.timeout_ticks = 3;
    reg_write(ADDR_HEAD_TIMEOUT, 3);
    for (int source = 0; source < 4; source++) begin
      logic [11:0] head = model.expected[source];
      offer(source, 12'(head + 12'd2));
      offer(source, 12'(head + 12'd3));
    end
    wait_drained(16 * 4 * 2 + 100, "two heads missing");
    reg_write(ADDR_HEAD_TIMEOUT, 0);
    check_counters("head timeout");
  endtask

  // Arms the cell for the first cycle out of reset, on source 31, which the spray leaves alone
  task automatic arm_leave_cell();
    spray_sources = 32'h7fff_ffff;
    probe_source = 31;
    probe_seq = 12'($urandom_range(0, 4095));
    probe_latency = -1;
    leave_entry = {1'b1, make_header(31, probe_seq), random_payload()};
    leave_pending = 1;
  endtask

  task automatic check_leave_cell(input string what);
    if (leave_pending) fail($sformatf("%s: no cycle out of reset was seen for the first-cycle cell", what));
    else if (probe_latency < 0)
      fail($sformatf("%s: source 31 sequence %0d, offered in the first cycle with ig_xoff low (cycle %0d), never left",
                     what, probe_seq, probe_offered_at));
    else if (probe_offered_at != core_left_reset_at)
      fail($sformatf("%s: first-cycle cell offered in cycle %0d, the block left reset in cycle %0d", what, probe_offered_at, core_left_reset_at));
    probe_source = -1;
    leave_pending = 0;
  endtask

  // Indices 0 to 31 in an order that puts no cell more than 16 places from its own. Pattern 0 is random
  // from index first, pattern 1 sends the upper half first, so that index 0 meets the reach of exactly
  // 31, and pattern 2 counts down from 16 before going on from 17.
  function automatic void displaced_order(input int pattern, input int first, output int order[32]);
    bit sent[32];
    int low = 0;
    if (pattern == 1) begin
      foreach (order[position]) order[position] = (position + 16) % 32;
      return;
    end
    if (pattern == 2) begin
      foreach (order[position]) order[position] = position <= 16 ? 16 - position : position;
      return;
    end
    foreach (sent[index]) sent[index] = 0;
    for (int position = 0; position < 32; position++) begin
      int choices[$];
      int index;
      if (position == 0) index = first;
      else if (position - low >= SPRAY_DISPLACEMENT) index = low;
      else begin
        for (int offset = 0; offset <= SPRAY_DISPLACEMENT && low + offset < 32; offset++)
          if (!sent[low + offset]) choices.push_back(low + offset);
        index = choices[$urandom_range(0, choices.size() - 1)];
      end
      order[position] = index;
      sent[index] = 1;
      while (low < 32 && sent[low]) low++;
    end
  endfunction

  // Out-of-order delivery just after the block leaves reset, with every source
  task automatic reordered_after_reset(input string what);
    int others[$];
    int order[4][32];
    logic [11:0] start[4];

    // Source 5 delivers 2, 0, 1, 3
    order_source = 5;
    order_seen.delete();
    offer(5, 12'd2);
    offer(5, 12'd0);
    offer(5, 12'd1);
    offer(5, 12'd3);

    // On source 6 an older cell that would put a held cell out of the window is dropped
    offer(6, 12'd10);
    offer(6, 12'd40);
    offer_gap(2);
    offer(6, 12'd8);
    offer(6, 12'd9);
    offer_gap(2);
    offer(6, 12'd7);
    for (int step = 11; step < 40; step++) offer(6, 12'(step));

    // The other sources four at a time, each with 32 cells displaced by up to 16 places
    for (int source = 0; source < SOURCES; source++) if (source != 5 && source != 6) others.push_back(source);
    while (others.size() != 0) begin
      int group = others.size() < 4 ? others.size() : 4;
      for (int member = 0; member < group; member++) begin
        displaced_order(others[member] % 3, member == 0 ? SPRAY_DISPLACEMENT : $urandom_range(1, SPRAY_DISPLACEMENT),
                        order[member]);
        start[member] = member == 0 ? 12'd4090 : 12'($urandom_range(0, 4095));
      end
      for (int position = 0; position < 32; position++)
        for (int member = 0; member < group; member++)
          offer(others[member], 12'(start[member] + 12'(order[member][position])));
      repeat (group) void'(others.pop_front());
    end
    wait_drained(2000, what);

    if (order_seen.size() != 4) fail($sformatf("%s: %0d of the 4 cells of source 5 left", what, order_seen.size()));
    foreach (order_seen[index])
      if (order_seen[index] != 12'(index))
        fail($sformatf("%s: cell %0d of source 5 out is sequence %0d, expected %0d", what, index, order_seen[index], index));
    order_source = -1;
    expect_reg(ADDR_WINDOW_DROP_COUNT, 2, $sformatf("%s, window drops", what));
    expect_reg(ADDR_EGRESS_COUNT, 4 + 32 + 30 * 32, $sformatf("%s, cells out", what));
    check_counters(what);
  endtask

  // Core reset alone in traffic
  task automatic run_core_reset();
    logic [31:0] value;
    bit done;
    watchdog_cycles = 40000;
    start_run(64, 16);
    tm_credit_in_reset = 1;

    // Cells out of order from power-up and from a quiet core reset, after which credits for nothing arrive
    reordered_after_reset("after power-up");
    pulse_core_reset(CORE_RESET_MIN);
    tm_spurious = 8;
    while (in_core_reset || !core_rst_n) @(negedge core_clk);
    reordered_after_reset("after a core reset");
    pulse_core_reset(CORE_RESET_MIN);
    while (in_core_reset || !core_rst_n) @(negedge core_clk);

    spray_in_reset = 1;
    for (int round = 0; round < 3; round++) begin
      longint left_at;
      reg_write(ADDR_CREDIT_LIMIT, 40);
      reg_write(ADDR_SETTLE_TIME, 40);
      reg_write(ADDR_PRIORITY_LO, 32'h1234_5678);
      spray_on = 1;
      core_cycles(400 + $urandom_range(0, 40));

      // A request raised just before or during the reset waits for the core
      arm_leave_cell();
      fork
        begin
          if (round == 0) core_cycles(3);
          pulse_core_reset(CORE_RESET_MIN);
          tm_spurious = 8;
        end
        begin
          if (round == 1) core_cycles(10);
          if (round == 2) core_cycles(CORE_RESET_MIN - 2);
          host_ack_bound = 200;
          reg_access(1'b1, ADDR_XOFF_THRESHOLD, 32'd20 + 32'(round), value, done);
          host_ack_bound = ACK_CYCLES;
          if (done) shadow[ADDR_XOFF_THRESHOLD] = 32'd20 + 32'(round);
          if (core_left_reset_at < 0 || host_ack_cycle < core_left_reset_at)
            fail($sformatf("core reset %0d: register write acknowledged in cycle %0d, before the core left reset", round, host_ack_cycle));
          else if (host_ack_cycle - core_left_reset_at > (ACK_AFTER_CORE_RESET * 5.0) / period_ns + 1)
            fail($sformatf("core reset %0d: reg_ack %0d core cycles after the core left reset, bound 16 cfg_clk cycles",
                           round, host_ack_cycle - core_left_reset_at));
        end
      join
      left_at = core_left_reset_at;

      // Cells lost in the reset leave holes in each source's sequence, which only the head timeout closes
      tm_hold = 1;
      model.timeout_ticks = 2;
      model.skip_enabled = 1;
      reg_write(ADDR_HEAD_TIMEOUT, 2);

      // With credits held back the block grants exactly up to the limit. The count restarted at 0 and took
      // none of the credits that came with nothing outstanding.
      wait_settled();
      core_cycles(150);
      if (tm_held != 32 && model.ready_cells() != 0)
        fail($sformatf("core reset %0d: traffic manager holds %0d cells after the reset with %0d cells ready, expected 32",
                       round, tm_held, model.ready_cells()));
      tm_hold = 0;
      core_cycles(300);
      spray_stop();
      wait_drained(3000, $sformatf("core reset %0d", round));
      reg_write(ADDR_HEAD_TIMEOUT, 0);
      model.skip_enabled = 0;
      check_leave_cell($sformatf("core reset %0d", round));

      expect_reg(ADDR_XOFF_THRESHOLD, 32'd20 + 32'(round), "write during core reset");
      expect_reg(ADDR_CREDIT_LIMIT, 32, "CREDIT_LIMIT after core reset");
      expect_reg(ADDR_SETTLE_TIME, SETTLE_TIME_RESET, "SETTLE_TIME after core reset");
      expect_reg(ADDR_PRIORITY_LO, 0, "PRIORITY_LO after core reset");
      check_counters($sformatf("core reset %0d", round));
      for (int source = 0; source < SOURCES; source += 5) check_status(source, "after core reset");
    end

    // A quiet core reset after a write, with no request up, leaves the reset values
    reg_write(ADDR_PRIORITY_HI, 32'h9abc_def0);
    core_cycles(40);
    pulse_core_reset(CORE_RESET_MIN);
    while (in_core_reset || !core_rst_n) @(negedge core_clk);
    core_cycles(40);
    expect_reg(ADDR_PRIORITY_HI, 32'h0, "PRIORITY_HI after a quiet core reset");
  endtask

  // Register port reset alone, in traffic and in each cycle of a transfer
  task automatic run_cfg_reset();
    logic [31:0] value;
    bit done;
    longint egress_before;
    watchdog_cycles = 60000;
    start_run(64, 16);
    spray_on = 1;
    while (synced_sources() != SOURCES) @(negedge core_clk);
    wait_settled();
    core_cycles(200);

    for (int offset = 0; offset < 22; offset++) begin
      logic [31:0] old_value = shadow[ADDR_PRIORITY_HI];
      logic [31:0] new_value = $urandom();
      bit is_write = offset % 3 != 2;
      egress_before = egress_cells;

      fork
        reg_access(is_write, is_write ? ADDR_PRIORITY_HI : ADDR_ACCEPT_COUNT, new_value, value, done);
        begin
          repeat (offset) @(negedge cfg_clk);
          @(negedge cfg_clk);
          cfg_rst_n <= 1'b0;
          host_abort = 1;
          reg_req <= 1'b0;
          repeat (CFG_RESET_MIN) @(negedge cfg_clk);
          cfg_rst_n <= 1'b1;
        end
      join
      host_abort = 0;

      // An access in the first cycle after the reset ends
      host_ack_bound = ACK_CYCLES + 12;
      reg_read(ADDR_PRIORITY_HI, value);
      host_ack_bound = ACK_CYCLES;
      if (is_write && value !== old_value && value !== new_value)
        fail($sformatf("cfg reset %0d cycles into a write: PRIORITY_HI reads %08h, expected %08h or %08h",
                       offset, value, old_value, new_value));
      if (!is_write && value !== old_value)
        fail($sformatf("cfg reset %0d cycles into a read: PRIORITY_HI reads %08h, expected %08h", offset, value, old_value));
      shadow[ADDR_PRIORITY_HI] = value;
      new_value = $urandom();
      reg_write(ADDR_PRIORITY_HI, new_value);
      expect_reg(ADDR_PRIORITY_HI, new_value, "after cfg reset");
      if (egress_cells == egress_before) fail($sformatf("cfg reset %0d: no cell left the block meanwhile", offset));
    end

    spray_stop();
    wait_drained(3000, "cfg reset drain");
    check_counters("cfg reset");
  endtask

  // Both resets at their minimum length, and XOFF
  task automatic run_both_resets();
    watchdog_cycles = 40000;

    // First reset from whatever state the block starts in
    spray_init(1);
    shadow_reset();
    fork
      reset_both(CORE_RESET_MIN, CFG_RESET_MIN);
      begin
        @(posedge cfg_rst_n);
        @(negedge cfg_clk);
        host_ack_bound = ACK_CYCLES + 12;
        expect_reg(ADDR_ID, ID_VALUE, "first access after both resets");
        host_ack_bound = ACK_CYCLES;
      end
    join
    expect_reg(ADDR_CREDIT_LIMIT, 32, "after both resets");
    expect_reg(ADDR_XOFF_THRESHOLD, 24, "after both resets");
    expect_reg(ADDR_ACCEPT_COUNT, 0, "after both resets");

    // Both again in traffic
    tm_credit_in_reset = 1;
    spray_in_reset = 1;
    spray_on = 1;
    core_cycles(400);
    reg_write(ADDR_XOFF_THRESHOLD, 30);
    arm_leave_cell();
    fork
      reset_both(CORE_RESET_MIN, CFG_RESET_MIN);
      begin
        @(posedge cfg_rst_n);
        @(negedge cfg_clk);
        host_ack_bound = ACK_CYCLES + 12;
        expect_reg(ADDR_XOFF_THRESHOLD, 24, "first access after both resets in traffic");
        host_ack_bound = ACK_CYCLES;
      end
    join
    model.timeout_ticks = 2;
    model.skip_enabled = 1;
    reg_write(ADDR_HEAD_TIMEOUT, 2);
    core_cycles(400);
    spray_stop();
    wait_drained(3000, "both resets");
    reg_write(ADDR_HEAD_TIMEOUT, 0);
    model.skip_enabled = 0;
    check_leave_cell("both resets");
    check_counters("both resets");
  endtask

  // XOFF threshold, and a source that obeys it
  task automatic run_xoff();
    int source = 7;
    watchdog_cycles = 20000;
    start_run(64, 16);

    // XOFF rises within 4 cycles of the cell that reaches the threshold, and not before
    reg_write(ADDR_XOFF_THRESHOLD, 5);
    reg_write(ADDR_CREDIT_LIMIT, 0);
    probe_source = source;
    probe_seq = 12'(model.expected[source] + 12'd4);
    for (int step = 0; step < 5; step++) begin
      offer(source, 12'(model.expected[source] + 12'(step)));
      offer_gap(6);
    end
    wait_offered();
    core_cycles(4);
    if (!ig_xoff[source] || xoff_rose_at[source] <= probe_offered_at || xoff_rose_at[source] > probe_offered_at + XOFF_FOLLOW_CYCLES)
      fail($sformatf("ig_xoff[%0d] rose in cycle %0d, the fifth cell at threshold 5 was at the pins in cycle %0d",
                     source, xoff_rose_at[source], probe_offered_at));
    probe_source = -1;

    // One grant takes the occupancy below the threshold
    tm_hold = 1;
    reg_write(ADDR_CREDIT_LIMIT, 1);
    while (model.occupancy[source] == 5) @(negedge core_clk);
    core_cycles(XOFF_FOLLOW_CYCLES + 2);
    if (ig_xoff[source] || xoff_fell_at[source] > last_egress_cycle + XOFF_FOLLOW_CYCLES)
      fail($sformatf("ig_xoff[%0d] fell in cycle %0d, the cell that left the threshold was at the egress pins in cycle %0d",
                     source, xoff_fell_at[source], last_egress_cycle));
    tm_hold = 0;
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(300, "xoff threshold");

    // A source that stops within 4 cycles of ig_xoff rising loses no cell, and two cycles more need 2 less
    reg_write(ADDR_CREDIT_LIMIT, 0);
    reg_write(ADDR_WINDOW_DROP_COUNT, 0);
    model.clear_counter(CNT_WINDOW);
    for (int round = 0; round < 2; round++) begin
      int threshold = round == 0 ? 24 : 22;
      int stop_cycles = round == 0 ? 4 : 6;
      int sent = 0;
      longint risen = -1;
      logic [11:0] first;
      source = 7 + round;
      first = model.synced[source] ? model.expected[source] : 12'($urandom_range(0, 4095));
      reg_write(ADDR_XOFF_THRESHOLD, threshold);

      // Each cell is queued one cycle ahead of the cycle in which it is at the pins
      forever begin
        @(negedge core_clk);
        #0.01;
        if (ig_xoff[source] && risen < 0) risen = cycle;
        if (risen >= 0 && cycle + 1 > risen + stop_cycles - 1) break;
        ingress_queue.push_back({1'b1, make_header(source, 12'(first + 12'(sent))), random_payload()});
        sent++;
      end
      wait_offered();
      core_cycles(10);
      $display("xoff threshold %0d, stop within %0d cycles: %0d cells sent, %0d held", threshold, stop_cycles,
               sent, model.occupancy[source]);
      expect_reg(ADDR_WINDOW_DROP_COUNT, 32'(model.count[CNT_WINDOW]), "window drops after stopping on ig_xoff");
      if (model.count[CNT_WINDOW] != 0)
        fail($sformatf("source %0d at threshold %0d stopping %0d cycles after ig_xoff rose in cycle %0d lost %0d cell(s) to the window",
                       source, threshold, stop_cycles, risen, model.count[CNT_WINDOW]));
    end
    reg_write(ADDR_XOFF_THRESHOLD, 24);
    reg_write(ADDR_CREDIT_LIMIT, 32);
    for (source = 7; source < 9; source++)
      for (int step = 0; step < WINDOW; step++)
        if (!model.is_held(source, 12'(model.expected[source] + 12'(step)))) offer(source, 12'(model.expected[source] + 12'(step)));
    wait_drained(500, "xoff window");
    check_counters("xoff");
  endtask

  // Cells at the egress pins while watched: the cycle, and per source the last one
  bit egress_watch = 0;
  longint egress_seen[$];
  longint egress_last[SOURCES];

  always @(posedge core_clk)
    if (checks_on && eg_valid === 1'b1) begin
      if (egress_watch) egress_seen.push_back(cycle);
      egress_last[eg_hdr[4:0]] = cycle;
    end

  function automatic void expect_back_to_back(input int count, input string what);
    if (egress_seen.size() != count) fail($sformatf("%s: %0d cell(s) left, expected %0d", what, egress_seen.size(), count));
    for (int index = 1; index < egress_seen.size(); index++)
      if (egress_seen[index] != egress_seen[index - 1] + 1) begin
        fail($sformatf("%s: cell %0d left %0d cycles after the one before it, with credit and ready cells",
                       what, index, egress_seen[index] - egress_seen[index - 1]));
        break;
      end
  endfunction

  task automatic return_credits(input int count);
    tm_release = count;
    while (tm_release != 0) @(negedge core_clk);
  endtask

  // Source 31 settles for 255 ticks from here. Its settling keeps the timer ticks on one grid for about
  // 4,000 cycles, so a round that starts on the same cycle of that grid meets the ticks the same way.
  task automatic anchor_ticks();
    reg_write(ADDR_SETTLE_TIME, 255);
    if (model.synced[31]) begin
      offer_drops(31, RESYNC_DROPS);
      wait_offered();
    end
    offer(31, 12'($urandom_range(0, 4095)));
    wait_offered();
    reg_write(ADDR_SETTLE_TIME, SETTLE_TIME_RESET);
  endtask

  task automatic wait_anchor_only(input int timeout, input string what);
    int waited = 0;
    wait_offered();
    while (model.held_total() > 1 && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.held_total() > 1) begin
      fail($sformatf("%s: %0d entry(s) still held after %0d cycles", what, model.held_total() - 1, timeout));
      show_held();
    end
  endtask

  // Later cells of sources 0 to 30 in consecutive cycles, then for each source the cell at its head's ring
  // index `delay` cycles after its later cell: the head itself, or E + 32, which is a window drop
  task automatic head_round(input int delay, input bit drop_at_index);
    logic [11:0] head[SOURCES];
    longint start;
    while (cycle % TICK_CYCLES != 0) @(negedge core_clk);
    start = cycle + 1;
    for (int source = 0; source < 31; source++) begin
      head[source] = model.expected[source];
      offer(source, 12'(head[source] + 12'd1));
    end
    offer_gap(delay - 31);
    for (int source = 0; source < 31; source++) offer(source, drop_at_index ? 12'(head[source] + 12'd32) : head[source]);
    wait_anchor_only(400, $sformatf("head round, delay %0d", delay));

    // A later cell leaves no earlier than the timeout. The drop at the head's index holds the timer until
    // its window check, which may put the skip one tick past HEAD_TIMEOUT + 1, so only the lower bound is
    // checked here. held_timer checks both bounds with the ticks that a drop holds.
    if (drop_at_index)
      for (int source = 0; source < 31; source++)
        if (egress_last[source] - (start + source) < TICK_CYCLES * model.timeout_ticks)
          fail($sformatf("source %0d sequence %0d left %0d cycles after it was offered, its head missing and HEAD_TIMEOUT %0d",
                         source, 12'(head[source] + 12'd1), egress_last[source] - (start + source), model.timeout_ticks));
  endtask

  // A steady stream of window drops at the head's ring position holds the head timer. The later cell
  // is offered first, then one drop per cycle for `ticks` ticks. No tick counts while the stream lasts,
  // so the skip comes HEAD_TIMEOUT to HEAD_TIMEOUT + 1 ticks after the last drop.
  task automatic held_timer(input int source, input int ticks);
    logic [11:0] head = model.expected[source];
    int length = 16 * ticks;
    int timeout = model.timeout_ticks;
    string what = $sformatf("head timer of source %0d held by %0d window drops at its ring position", source, length);
    probe_source = source;
    probe_seq = 12'(head + 12'd1);
    probe_latency = -1;
    offer(source, probe_seq);
    for (int step = 0; step < length; step++) offer(source, 12'(head + 12'd32 * 12'(1 + step % 8)));
    wait_probe(length + 16 * (timeout + 2) + 60);
    if (probe_latency < 0)
      fail($sformatf("%s: sequence %0d never left", what, probe_seq));
    else if (probe_latency < length + 16 * (timeout - 1) || probe_latency > length + 16 * (timeout + 1) + 20)
      fail($sformatf("%s: sequence %0d left %0d cycles after it was offered, expected %0d to %0d", what, probe_seq,
                     probe_latency, length + 16 * (timeout - 1), length + 16 * (timeout + 1) + 20));
    probe_source = -1;
    wait_drained(100, what);
  endtask

  // Window drops never resynchronize a source that holds a cell
  task automatic held_drops();
    reg_write(ADDR_CREDIT_LIMIT, 0);
    for (int source = 0; source < SOURCES; source++) offer(source, model.expected[source]);
    wait_offered();
    for (int source = 0; source < SOURCES; source++) offer_drops(source, RESYNC_DROPS + 8);
    wait_offered();
    core_cycles(10);
    for (int source = 0; source < SOURCES; source++) check_status(source, "window drops while a cell is held");
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(500, "window drops while a cell is held");
  endtask

  // The traffic manager holds `outstanding` cells with their credits before CREDIT_LIMIT goes to `limit`.
  // Every source then has cells ready in every bank and no write is queued, so each cell that the limit
  // allows is granted in the cycle after the one before it.
  task automatic credit_edge(input int limit, input int outstanding);
    int allowed = limit > outstanding ? limit - outstanding : 0;
    int backlog = (outstanding + allowed + 12 + SOURCES - 1) / SOURCES;
    int held;
    int waited;
    string what = $sformatf("CREDIT_LIMIT %0d with %0d cells outstanding", limit, outstanding);

    tm_hold = 1;
    reg_write(ADDR_CREDIT_LIMIT, outstanding);
    for (int step = 0; step < backlog; step++)
      for (int source = 0; source < SOURCES; source++) offer(source, 12'(model.expected[source] + 12'(step)));
    wait_offered();
    for (waited = 0; waited < 400 && tm_held < outstanding; waited++) @(negedge core_clk);
    core_cycles(20);
    if (tm_held != outstanding) fail($sformatf("%s: traffic manager holds %0d cells", what, tm_held));

    egress_seen.delete();
    egress_watch = 1;
    reg_write(ADDR_CREDIT_LIMIT, limit);
    core_cycles(40);
    expect_back_to_back(allowed, $sformatf("%s, raised", what));

    // Credits one at a time up to the limit, then a run of them in consecutive cycles
    held = tm_held;
    if (held > limit) begin
      egress_seen.delete();
      return_credits(held - limit);
      core_cycles(40);
      expect_back_to_back(0, $sformatf("%s, %0d credit(s) back to the limit", what, held - limit));
    end
    egress_seen.delete();
    return_credits(1);
    core_cycles(40);
    expect_back_to_back(1, $sformatf("%s, one credit below the limit", what));
    egress_seen.delete();
    return_credits(8);
    core_cycles(40);
    expect_back_to_back(8, $sformatf("%s, 8 credits in a row", what));
    egress_watch = 0;

    tm_hold = 0;
    reg_write(ADDR_CREDIT_LIMIT, 32);
    wait_drained(1000, what);
  endtask

  task automatic run_edges();
    int limits[3] = '{64, 100, 127};
    watchdog_cycles = 60000;
    start_run(64, 16);

    for (int source = 0; source < 31; source++) offer(source, 12'($urandom_range(0, 4095)));
    wait_drained(200, "synchronize");

    // Head in each cycle around its skip
    model.skip_enabled = 1;
    model.timeout_ticks = 2;
    reg_write(ADDR_HEAD_TIMEOUT, 2);
    anchor_ticks();
    for (int delay = 31; delay < 55; delay++) head_round(delay, 0);
    wait_drained(100, "head around its skip");
    check_counters("head around its skip");

    // Window drop at the head's ring index in each cycle of the third tick
    model.timeout_ticks = 3;
    reg_write(ADDR_HEAD_TIMEOUT, 3);
    anchor_ticks();
    for (int delay = 31; delay < 51; delay++) head_round(delay, 1);
    wait_drained(100, "window drop at the head's ring index");

    // A stream of window drops at the head's ring position, on every source
    for (int source = 0; source < SOURCES; source++) held_timer(source, 5);
    check_counters("head timer held by window drops");
    reg_write(ADDR_HEAD_TIMEOUT, 0);
    model.skip_enabled = 0;
    check_counters("window drop at the head's ring index");

    held_drops();

    // Credit limits with bit 6 set, from two below the limit to one above it
    foreach (limits[index])
      for (int outstanding = limits[index] - 2; outstanding <= limits[index] + 1 && outstanding <= 127; outstanding++)
        credit_edge(limits[index], outstanding);
    check_counters("edges");
  endtask
