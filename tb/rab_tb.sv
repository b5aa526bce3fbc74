// Self-checking top-level testbench of rab

module rab_tb;

  import rab_tb_pkg::*;

  // Clocks
  real period_ns = 0.941;
  real core_high_ns = 0.470;
  real core_low_ns = 0.471;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  always #2.5 cfg_clk = ~cfg_clk;
  always #5.0 scan_clk = ~scan_clk;

  // Block under test
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic ig_valid = 1'b0;
  logic [31:0] ig_hdr = '0;
  logic [255:0] ig_data = '0;
  logic [31:0] ig_xoff;
  logic eg_valid;
  logic [31:0] eg_hdr;
  logic [255:0] eg_data;
  logic eg_credit = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [15:0] test_si = '0;
  logic [15:0] test_so;

  rab dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .ig_valid   (ig_valid),
    .ig_hdr     (ig_hdr),
    .ig_data    (ig_data),
    .ig_xoff    (ig_xoff),
    .eg_valid   (eg_valid),
    .eg_hdr     (eg_hdr),
    .eg_data    (eg_data),
    .eg_credit  (eg_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si),
    .test_so    (test_so)
  );

  // Bench constants
  localparam int XOFF_DELAY = 4;
  localparam int CREDIT_LATENCY = 16;
  localparam int SPRAY_DISPLACEMENT = 16;
  localparam int SPRAY_LEAD_LIMIT = 24;
  localparam int LATENCY_IDLE = 8;
  localparam int ACK_CYCLES = 12;
  localparam int ACK_AFTER_CORE_RESET = 16;
  localparam int LEAVE_RESET_CYCLES = 4;
  localparam int XOFF_FOLLOW_CYCLES = 4;
  localparam int CORE_RESET_MIN = 32;
  localparam int CFG_RESET_MIN = 8;

  rab_ref_model model = new();
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int trace_source = -1;

  // The write-queue depth is not visible at the ports, so a bench of a different depth is told it
  int wq_depth = 2;
  int latency_busy = LATENCY_IDLE + 2;

  // Error report and verdict
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void finish_run();
    if (model.unsure_offers != 0)
      fail($sformatf("%0d cell(s) were offered at the edge of settling, where the outcome is open", model.unsure_offers));
    $display("RESULT %s: %0d error(s) in %0d core cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] payload;
    for (int word = 0; word < 8; word++) payload[word*32 +: 32] = $urandom();
    return payload;
  endfunction

  function automatic logic [31:0] make_header(int source, logic [11:0] seq);
    logic [31:0] header = $urandom();
    header[4:0] = 5'(source);
    header[16:5] = seq;
    return header;
  endfunction

  // Monitor state
  bit checks_on = 0;
  bit in_core_reset = 0;
  longint core_reset_asserted_at = 0;
  longint core_reset_released_at = -1;
  longint core_left_reset_at = -1;
  logic [31:0] xoff_history[8];
  longint xoff_rose_at[SOURCES];
  longint xoff_fell_at[SOURCES];
  longint accept_history[8];
  longint worst_latency = 0;
  longint egress_cells = 0;
  longint last_egress_cycle = -1;

  // Egress order of one source
  int order_source = -1;
  logic [11:0] order_seen[$];

  // Probe cell for latency cases
  int probe_source = -1;
  logic [11:0] probe_seq = '0;
  longint probe_latency = -1;
  longint probe_offered_at = 0;

  // Credit limit that the traffic manager holds the block to
  int limit_now = 32;
  int limit_upper = 32;
  longint limit_settle_at = -1;

  // Traffic manager model
  int tm_held = 0;
  longint tm_due[$];
  bit tm_hold = 0;

  // The header and payload carry no meaning while ig_valid is low. With this set they keep the last cell.
  bit idle_bus_hold = 0;
  int tm_latency = CREDIT_LATENCY;
  int tm_latency_spread = 0;
  int tm_spurious = 0;
  int tm_release = 0;
  bit tm_credit_in_reset = 0;

  // Ingress drivers: directed cells first, then the spray sources
  logic [288:0] ingress_queue[$];
  bit spray_on = 0;
  bit spray_obey_xoff = 1;
  bit spray_in_reset = 0;
  logic [31:0] spray_sources = '1;
  int spray_start[SOURCES];
  int spray_low[SOURCES];
  int spray_position[SOURCES];
  logic [SPRAY_DISPLACEMENT:0] spray_sent[SOURCES];
  longint spray_throttled = 0;

  function automatic void spray_init(bit near_wrap);
    for (int s = 0; s < SOURCES; s++) begin
      spray_start[s] = near_wrap && (s % 4 == 0) ? 4096 - 8 - (s % 7) : int'($urandom_range(0, 4095));
      spray_low[s] = 0;
      spray_position[s] = 0;
      spray_sent[s] = '0;
    end
  endfunction

  function automatic logic [11:0] spray_seq(int source, int index);
    return 12'(spray_start[source] + index);
  endfunction

  // Cells behind the released edge are certain window drops once the source has settled, and while it
  // settles they move E back. At the settling edge, or where a cell of the last few cycles sets the
  // reach, an older cell waits.
  function automatic bit spray_allowed(int source, int index);
    logic [11:0] seq = spray_seq(source, index);
    int lead;
    if (!model.synced[source]) return 1;
    lead = model.lead(source, seq);
    if (lead < SPRAY_LEAD_LIMIT) return 1;
    if (lead <= SEQ_MOD - 100) return 0;
    if (lead <= SEQ_MOD - WINDOW) return 1;
    case (model.settle_state(source, cycle + 2))
      SETTLED: return 1;
      SETTLING: return model.pulls_back(source, seq) == model.pulls_back(source, seq, cycle - 4);
      default: return !model.pulls_back(source, seq, cycle - 4);
    endcase
  endfunction

  // Picks the next index of a source within the displacement bound; -1 when it must wait
  function automatic int spray_pick(int source);
    int choices[$];
    int offset;
    if (spray_position[source] - spray_low[source] >= SPRAY_DISPLACEMENT)
      return spray_allowed(source, spray_low[source]) ? spray_low[source] : -1;
    for (offset = 0; offset <= SPRAY_DISPLACEMENT; offset++)
      if (!spray_sent[source][offset] && spray_allowed(source, spray_low[source] + offset))
        choices.push_back(spray_low[source] + offset);
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic void spray_mark(int source, int index);
    spray_sent[source][index - spray_low[source]] = 1'b1;
    spray_position[source]++;
    while (spray_sent[source][0]) begin
      spray_sent[source] = spray_sent[source] >> 1;
      spray_low[source]++;
    end
  endfunction

  function automatic bit spray_next(output logic [288:0] entry);
    int first = $urandom_range(0, SOURCES - 1);
    logic [31:0] xoff_seen = xoff_history[XOFF_DELAY - 1];
    bit reset_seen = in_core_reset || ig_xoff === '1;
    entry = '0;
    for (int step = 0; step < SOURCES; step++) begin
      int source = (first + step) % SOURCES;
      int index;
      if (!spray_sources[source]) continue;
      if (spray_obey_xoff && xoff_seen[source] && !(spray_in_reset && reset_seen)) continue;
      index = spray_pick(source);
      if (index < 0) begin
        spray_throttled++;
        continue;
      end
      spray_mark(source, index);
      entry = {1'b1, make_header(source, spray_seq(source, index)), random_payload()};
      return 1;
    end
    return 0;
  endfunction

  // A cell for the first cycle in which the block is out of reset
  bit leave_pending = 0;
  logic [288:0] leave_entry = '0;

  // Stops the spray and closes every source's open gaps, so that all held cells can leave
  task automatic spray_stop();
    @(negedge core_clk);
    spray_on = 0;
    for (int s = 0; s < SOURCES; s++) begin
      int top = -1;
      for (int offset = 0; offset <= SPRAY_DISPLACEMENT; offset++) if (spray_sent[s][offset]) top = offset;
      for (int offset = 0; offset < top; offset++)
        if (!spray_sent[s][offset]) ingress_queue.push_back({1'b1, make_header(s, spray_seq(s, spray_low[s] + offset)), random_payload()});
      spray_low[s] += top + 1;
      spray_position[s] = spray_low[s];
      spray_sent[s] = '0;
    end
  endtask

  always @(negedge core_clk) begin
    logic [288:0] entry;
    entry = '0;
    if (leave_pending && in_core_reset && core_rst_n && ig_xoff !== '1) begin
      entry = leave_entry;
      leave_pending = 0;
    end else if (ingress_queue.size() != 0) entry = ingress_queue.pop_front();
    else if (spray_on) void'(spray_next(entry));
    ig_valid <= entry[288];
    if (entry[288] || !idle_bus_hold) begin
      ig_hdr <= entry[288] ? entry[287:256] : 32'h0;
      ig_data <= entry[288] ? entry[255:0] : 256'h0;
    end

    // Credit return
    if (tm_credit_in_reset && (in_core_reset || !core_rst_n)) eg_credit <= 1'b1;
    else if (tm_spurious > 0) begin
      eg_credit <= 1'b1;
      tm_spurious--;
    end else if (!tm_hold && tm_due.size() != 0 && tm_due[0] <= cycle) begin
      eg_credit <= 1'b1;
      void'(tm_due.pop_front());
    end else if (tm_release > 0 && tm_due.size() != 0 && tm_due[0] <= cycle) begin
      eg_credit <= 1'b1;
      void'(tm_due.pop_front());
      tm_release--;
    end else eg_credit <= 1'b0;
  end

  // Core monitor and scoreboard
  always @(posedge core_clk) begin
    bit reset_low;
    bit in_reset_full;
    reset_low = !core_rst_n;

    if (!checks_on && reset_low) checks_on = 1;

    if (checks_on) begin
      in_reset_full = in_core_reset && cycle > core_reset_asserted_at;

      // The cycle in which ig_xoff falls is already out of reset, so eg_valid is judged there too
      if (in_reset_full && !reset_low && core_reset_released_at >= 0 && ig_xoff !== '1) in_reset_full = 0;

      // Egress, including a cell in the cycle in which core_rst_n falls
      if (eg_valid === 1'b1 && !in_reset_full) begin
        longint latency;
        if ($isunknown({eg_hdr, eg_data})) fail("eg_hdr or eg_data is unknown while eg_valid is high");
        if (!model.egress(eg_hdr, eg_data, cycle, latency)) fail(model.error);
        egress_cells++;
        last_egress_cycle = cycle;
        tm_held++;
        tm_due.push_back(cycle + tm_latency + $urandom_range(0, tm_latency_spread));
        if (tm_held > limit_upper)
          fail($sformatf("traffic manager holds %0d cells, CREDIT_LIMIT is %0d", tm_held, limit_upper));
      end else if (!in_reset_full && eg_valid !== 1'b0) fail("eg_valid is unknown");

      // Reset assertion: every held cell is lost
      if (reset_low && !in_core_reset) begin
        in_core_reset = 1;
        core_reset_asserted_at = cycle;
        core_reset_released_at = -1;
        model.reset();

        // The traffic manager drops this port's cells and pending credits with the same reset
        tm_held = 0;
        tm_due.delete();
        limit_now = 32;
        limit_upper = 32;
        limit_settle_at = -1;
        shadow_reset();
      end
      if (in_core_reset && !reset_low && core_reset_released_at < 0) core_reset_released_at = cycle;
      if (in_core_reset && reset_low) core_reset_released_at = -1;

      // Leaving reset
      if (in_core_reset && !reset_low && ig_xoff !== '1 && core_reset_released_at >= 0) begin
        in_core_reset = 0;
        in_reset_full = 0;
        core_left_reset_at = cycle;
        if (cycle - core_reset_released_at > LEAVE_RESET_CYCLES)
          fail($sformatf("block left reset %0d cycles after core_rst_n rose, bound %0d",
                         cycle - core_reset_released_at, LEAVE_RESET_CYCLES));
      end
      if (in_core_reset && core_reset_released_at >= 0 && cycle - core_reset_released_at == LEAVE_RESET_CYCLES + 1)
        fail("ig_xoff still all high 5 cycles after core_rst_n rose");

      // Nothing from before a core reset reaches the egress pins, and a cell offered in the first cycle
      // out of reset needs LATENCY_IDLE cycles
      if (in_reset_full || (!in_core_reset && core_left_reset_at >= 0 && cycle - core_left_reset_at < LATENCY_IDLE))
        egress_quiet_in_reset: assert (eg_valid !== 1'b1)
          else $error("eg_valid high %0d cycles after the core left reset", cycle - core_left_reset_at);

      if (in_reset_full) begin
        if (eg_valid !== 1'b0) fail("eg_valid is not low in core reset");
        if (ig_xoff !== '1) fail($sformatf("ig_xoff is %08h in core reset, expected all high", ig_xoff));
      end

      // Ingress
      if (ig_valid && !in_core_reset) void'(model.offer(ig_hdr, ig_data, cycle));

      if (ig_valid && int'(ig_hdr[4:0]) == probe_source && ig_hdr[16:5] == probe_seq) probe_offered_at = cycle;
      if (eg_valid === 1'b1 && int'(eg_hdr[4:0]) == probe_source && eg_hdr[16:5] == probe_seq)
        probe_latency = cycle - probe_offered_at;

      if (eg_valid === 1'b1 && int'(eg_hdr[4:0]) == order_source) order_seen.push_back(eg_hdr[16:5]);

      if (ig_valid && (trace_source == 32 || int'(ig_hdr[4:0]) == trace_source))
        $display("trace %0d: in  source %0d sequence %0d%s, ig_xoff %08h", cycle, ig_hdr[4:0], ig_hdr[16:5],
                 in_core_reset ? " (in reset)" : "", ig_xoff);
      if (eg_valid === 1'b1 && (trace_source == 32 || int'(eg_hdr[4:0]) == trace_source))
        $display("trace %0d: out source %0d sequence %0d", cycle, eg_hdr[4:0], eg_hdr[16:5]);

      // Credits
      if (eg_credit && !in_core_reset && tm_held > 0) tm_held--;

      if (limit_settle_at >= 0 && cycle >= limit_settle_at) begin
        limit_upper = limit_now;
        limit_settle_at = -1;
      end

      // Unknown outputs after reset
      if (!in_core_reset && $isunknown(ig_xoff)) fail("ig_xoff is unknown");
    end

    for (int source = 0; source < SOURCES; source++) begin
      if (ig_xoff[source] === 1'b1 && xoff_history[0][source] !== 1'b1) xoff_rose_at[source] = cycle;
      if (ig_xoff[source] === 1'b0 && xoff_history[0][source] !== 1'b0) xoff_fell_at[source] = cycle;
    end
    for (int depth = 7; depth > 0; depth--) begin
      xoff_history[depth] = xoff_history[depth - 1];
      accept_history[depth] = accept_history[depth - 1];
    end
    xoff_history[0] = ig_xoff;
    accept_history[0] = model.count[CNT_ACCEPT];

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    cycle++;
  end

  // Register port monitor
  bit cfg_checks_on = 0;
  logic ack_before = 1'b0;
  logic cfg_reset_before = 1'b1;
  longint cfg_cycle = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_checks_on && !cfg_rst_n) cfg_checks_on = 1;
    if (cfg_checks_on) begin
      if (!cfg_rst_n && !cfg_reset_before && reg_ack !== 1'b0) fail("reg_ack is not low in register port reset");
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !ack_before && !reg_req) fail("reg_ack rose with no request");
      if (reg_ack === 1'b1 && !ack_before && in_core_reset) fail("reg_ack rose while the core is in reset");
      if (reg_ack === 1'b0 && ack_before && reg_req && cfg_rst_n && cfg_reset_before) fail("reg_ack fell while reg_req is high");
      if (cfg_rst_n && cfg_reset_before && $isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown while reg_ack is high");

      // LATE_COUNT counts a fault of the block
      if (reg_ack === 1'b1 && !ack_before && reg_req && !reg_we && reg_addr == ADDR_LATE_COUNT)
        late_count_zero: assert (reg_rdata === 32'h0) else $error("LATE_COUNT reads %0d", reg_rdata);
    end
    ack_before = reg_ack === 1'b1;
    cfg_reset_before = !cfg_rst_n;
    cfg_cycle++;
  end

  // Register host
  bit host_abort = 0;
  int host_ack_bound = ACK_CYCLES;
  longint host_ack_cycle = 0;
  int host_hold_cycles = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited = 0;
    logic [31:0] first_rdata;
    done = 0;
    rdata = '0;
    @(negedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;

    forever begin
      @(posedge cfg_clk);
      waited++;
      if (host_abort) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (waited > host_ack_bound) begin
        fail($sformatf("no reg_ack %0d cfg_clk cycles after a %s of %03h", waited - 1, write ? "write" : "read", address));
        @(negedge cfg_clk);
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    first_rdata = reg_rdata;
    host_ack_cycle = cycle;

    // A slow host keeps the request up after the acknowledge
    repeat (host_hold_cycles) begin
      @(posedge cfg_clk);
      if (reg_ack !== 1'b1) fail("reg_ack fell before reg_req");
      if (!write && reg_rdata !== first_rdata) fail("reg_rdata changed while reg_ack is high");
    end

    @(negedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (host_abort) return;
      if (reg_ack === 1'b0) break;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell", waited - 1));
        return;
      end
    end
    done = 1;
  endtask

  // Expected register contents
  logic [31:0] shadow[logic [11:0]];

  function automatic void shadow_reset();
    shadow[ADDR_CREDIT_LIMIT] = 32;
    shadow[ADDR_XOFF_THRESHOLD] = 24;
    shadow[ADDR_HEAD_TIMEOUT] = 0;
    shadow[ADDR_SETTLE_TIME] = SETTLE_TIME_RESET;
    shadow[ADDR_PRIORITY_LO] = 0;
    shadow[ADDR_PRIORITY_HI] = 0;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_CREDIT_LIMIT: return 32'h7f;
      ADDR_XOFF_THRESHOLD: return 32'h3f;
      ADDR_HEAD_TIMEOUT, ADDR_SETTLE_TIME: return 32'hff;
      ADDR_PRIORITY_LO, ADDR_PRIORITY_HI: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    int value = int'(data & 32'h7f);
    if (address == ADDR_CREDIT_LIMIT) begin
      if (value > limit_upper) limit_upper = value;
      limit_settle_at = -1;
    end
    reg_access(1'b1, address, data, unused, done);
    if (done && shadow.exists(address)) shadow[address] = data & field_mask(address);
    if (done && address == ADDR_SETTLE_TIME) model.settle_ticks = int'(data & 32'hff);
    if (address == ADDR_CREDIT_LIMIT) begin
      limit_now = value;
      limit_settle_at = cycle + 16;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic set_priority(input int source, input int level);
    logic [11:0] address = source < 16 ? ADDR_PRIORITY_LO : ADDR_PRIORITY_HI;
    logic [31:0] value = shadow[address];
    value[(source % 16) * 2 +: 2] = 2'(level);
    reg_write(address, value);
  endtask

  // Core-side tasks
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic offer(input int source, input logic [11:0] seq);
    ingress_queue.push_back({1'b1, make_header(source, seq), random_payload()});
  endtask

  task automatic offer_gap(input int count);
    repeat (count) ingress_queue.push_back('0);
  endtask

  task automatic wait_offered();
    while (ingress_queue.size() != 0) @(negedge core_clk);
    core_cycles(2);
  endtask

  task automatic show_held();
    int shown = 0;
    foreach (model.held[index]) begin
      if (shown < 8) $display("  held: source %0d sequence %0d offered in cycle %0d",
                              index / SEQ_MOD, index % SEQ_MOD, model.offered_at[index]);
      shown++;
    end
  endtask

  // Cycles until every synchronized source has surely settled
  function automatic int settle_remaining();
    longint remaining = 0;
    for (int source = 0; source < SOURCES; source++)
      if (model.settle_state(source, cycle) != SETTLED && model.settle_over_by(source) - cycle > remaining)
        remaining = model.settle_over_by(source) - cycle;
    return int'(remaining);
  endfunction

  task automatic wait_settled();
    core_cycles(settle_remaining());
  endtask

  function automatic int synced_sources();
    int total = 0;
    for (int source = 0; source < SOURCES; source++) total += model.synced[source];
    return total;
  endfunction

  // Waits until every accepted entry has left and the traffic manager has its credits back
  task automatic wait_drained(input int timeout, input string what);
    int waited = 0;
    wait_offered();
    timeout += settle_remaining();
    while (model.held_total() != 0 || (tm_held != 0 && !tm_hold)) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d entry(s) still held after %0d cycles, traffic manager holds %0d",
                       what, model.held_total(), timeout, tm_held));
        show_held();
        return;
      end
    end
    core_cycles(12);
  endtask

  // Both resets assert at once, so that at the start of a run they act before the first clock edge
  task automatic reset_both(input int core_length, input int cfg_length);
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    fork
      begin
        repeat (core_length) @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (cfg_length) @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    while (in_core_reset || !core_rst_n) @(negedge core_clk);
  endtask

  task automatic pulse_core_reset(input int length);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // Counter check once idle
  task automatic check_counters(input string what);
    logic [31:0] value[6];
    for (int index = 0; index < 6; index++) reg_read(ADDR_ACCEPT_COUNT + 12'(index), value[index]);
    if (value[CNT_EGRESS] != 32'(model.count[CNT_EGRESS]))
      fail($sformatf("%s: EGRESS_COUNT %0d, expected %0d", what, value[CNT_EGRESS], model.count[CNT_EGRESS]));
    if (value[CNT_DUPLICATE] != 32'(model.count[CNT_DUPLICATE]))
      fail($sformatf("%s: DUPLICATE_DROP_COUNT %0d, expected %0d", what, value[CNT_DUPLICATE], model.count[CNT_DUPLICATE]));
    if (value[CNT_SKIP] != 32'(model.count[CNT_SKIP]))
      fail($sformatf("%s: SKIP_COUNT %0d, expected %0d", what, value[CNT_SKIP], model.count[CNT_SKIP]));
    if (value[CNT_WINDOW] + value[CNT_LATE] != 32'(model.count[CNT_WINDOW] + model.skipped_heads)
        || value[CNT_LATE] != 0)
      fail($sformatf("%s: WINDOW_DROP_COUNT %0d and LATE_COUNT %0d, expected %0d window drops, %0d dropped heads and no late cell",
                     what, value[CNT_WINDOW], value[CNT_LATE], model.count[CNT_WINDOW], model.skipped_heads));
    if (value[CNT_ACCEPT] != 32'(model.count[CNT_ACCEPT]) + value[CNT_LATE])
      fail($sformatf("%s: ACCEPT_COUNT %0d, expected %0d plus LATE_COUNT %0d", what, value[CNT_ACCEPT],
                     model.count[CNT_ACCEPT], value[CNT_LATE]));
    if (model.identity_valid && model.held_total() == 0 && 64'(value[CNT_EGRESS]) + value[CNT_WINDOW] + value[CNT_DUPLICATE] + value[CNT_LATE]
        != 64'(model.offered))
      fail($sformatf("%s: accounting identity fails, %0d offered, egress %0d window %0d duplicate %0d late %0d",
                     what, model.offered, value[CNT_EGRESS], value[CNT_WINDOW], value[CNT_DUPLICATE], value[CNT_LATE]));
  endtask

  task automatic check_status(input int source, input string what);
    logic [31:0] value;
    logic [31:0] expected = '0;
    settle_t at_request = model.settle_state(source, cycle);
    settle_t at_answer;
    reg_read(ADDR_SOURCE_STATUS + 12'(source), value);
    at_answer = model.settle_state(source, cycle);
    expected[11:0] = model.synced[source] ? model.expected[source] : 12'h0;
    expected[21:16] = 6'(model.occupancy[source]);
    expected[24] = model.synced[source];
    expected[25] = model.occupancy[source] >= int'(shadow[ADDR_XOFF_THRESHOLD]);
    if (at_request == SETTLING && at_answer == SETTLING) expected[26] = 1'b1;
    else if (at_request == SETTLED && at_answer == SETTLED) expected[26] = 1'b0;
    else expected[26] = value[26];
    if (!model.synced[source]) expected[11:0] = value[11:0];
    if (value !== expected)
      fail($sformatf("%s: SOURCE_STATUS[%0d] reads %08h, expected %08h (E %0d, occupancy %0d, synchronized %0d, %s)",
                     what, source, value, expected, model.expected[source], model.occupancy[source], model.synced[source],
                     at_answer.name()));
  endtask

  // Start of every run
  task automatic start_run(input int core_length, input int cfg_length);
    spray_init(1);
    shadow_reset();
    reset_both(core_length, cfg_length);
    core_cycles(4);
  endtask

  `include "rab_tb_runs.svh"

  initial begin
    logic [31:0] late_count;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_source)) trace_source = -1;
    if (!$value$plusargs("wq_depth=%d", wq_depth)) wq_depth = 2;
    latency_busy = LATENCY_IDLE + wq_depth;
    void'($urandom(seed));
    for (int depth = 0; depth < 8; depth++) begin
      xoff_history[depth] = '0;
      accept_history[depth] = 0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      xoff_rose_at[source] = -1;
      xoff_fell_at[source] = -1;
    end
    shadow_reset();
    $display("run %s, seed %0d, core_clk period %0.3f ns, write queues %0d deep", test_name, seed, period_ns, wq_depth);

    case (test_name)
      "workload": run_workload();
      "cut_through": run_cut_through();
      "registers": run_registers();
      "credits": run_credits();
      "window": run_window();
      "priority": run_priority();
      "head_timeout": run_head_timeout();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "xoff": run_xoff();
      "edges": run_edges();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);

    // Every run ends with a read of LATE_COUNT, which the register monitor checks
    reg_read(ADDR_LATE_COUNT, late_count);
    finish_run();
  end

endmodule
