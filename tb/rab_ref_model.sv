// Reference model of the reassembly buffer, at the level of cells and counters

package rab_tb_pkg;

  localparam int SOURCES = 32;
  localparam int WINDOW = 32;
  localparam int SEQ_MOD = 4096;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h001;
  localparam logic [11:0] ADDR_XOFF_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_HEAD_TIMEOUT = 12'h003;
  localparam logic [11:0] ADDR_SETTLE_TIME = 12'h004;
  localparam logic [11:0] ADDR_PRIORITY_LO = 12'h008;
  localparam logic [11:0] ADDR_PRIORITY_HI = 12'h009;
  localparam logic [11:0] ADDR_ACCEPT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_WINDOW_DROP_COUNT = 12'h011;
  localparam logic [11:0] ADDR_DUPLICATE_DROP_COUNT = 12'h012;
  localparam logic [11:0] ADDR_LATE_COUNT = 12'h013;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_EGRESS_COUNT = 12'h015;
  localparam logic [11:0] ADDR_SOURCE_STATUS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5241_4231;
  localparam int SETTLE_TIME_RESET = 32;
  localparam int TICK_CYCLES = 16;
  localparam int RESYNC_DROPS = 32;

  // Counter indices, in address order from ACCEPT_COUNT
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_WINDOW = 1;
  localparam int CNT_DUPLICATE = 2;
  localparam int CNT_LATE = 3;
  localparam int CNT_SKIP = 4;
  localparam int CNT_EGRESS = 5;

  typedef enum int {
    SETTLED,
    SETTLING,
    SETTLE_UNSURE
  } settle_t;

  typedef enum int {
    OUTCOME_ACCEPT,
    OUTCOME_WINDOW,
    OUTCOME_DUPLICATE
  } outcome_t;

  function automatic int seq_distance(logic [11:0] later, logic [11:0] earlier);
    return int'(12'(later - earlier));
  endfunction

  class rab_ref_model;

    // Per-source state as the block must hold it
    bit synced[SOURCES];
    logic [11:0] expected[SOURCES];
    int occupancy[SOURCES];

    // Settling from the synchronizing cell, and the run of window drops at an empty ring
    longint synced_at[SOURCES];
    int settle_length[SOURCES];
    int drop_run[SOURCES];
    int settle_ticks;

    // Held cells, keyed by source * 4096 + sequence
    logic [287:0] held[int];
    longint offered_at[int];

    // Counter values since the last clear or core reset
    longint count[6];

    // Heads that were in the block when a skip passed them: window drop or late
    longint skipped_heads;

    // Offered cells of synchronized sources and synchronizing cells, for the identity
    longint offered;
    bit identity_valid;

    bit skip_enabled;
    int timeout_ticks;
    bit skip_prompt;
    int skip_race_cycles;
    string error;

    // Offers whose outcome depended on a settling edge that the specification leaves open
    int unsure_offers;

    function new();
      skip_race_cycles = 20;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SOURCES; s++) begin
        synced[s] = 0;
        expected[s] = '0;
        occupancy[s] = 0;
        synced_at[s] = 0;
        settle_length[s] = 0;
        drop_run[s] = 0;
      end
      settle_ticks = SETTLE_TIME_RESET;
      held.delete();
      offered_at.delete();
      foreach (count[i]) count[i] = 0;
      skipped_heads = 0;
      offered = 0;
      identity_valid = 1;
    endfunction

    function void clear_counter(int index);
      count[index] = 0;
      identity_valid = 0;
      if (index == CNT_WINDOW || index == CNT_LATE) skipped_heads = 0;
    endfunction

    // The head timer of a sequence cannot have started before the first later cell arrived
    function longint earliest_later(int source, logic [11:0] seq);
      longint first = -1;
      for (int step = 1; step < WINDOW; step++) begin
        int index = key(source, 12'(seq + 12'(step)));
        if (held.exists(index) && (first < 0 || offered_at[index] < first)) first = offered_at[index];
      end
      return first;
    endfunction

    function int key(int source, logic [11:0] seq);
      return source * SEQ_MOD + int'(seq);
    endfunction

    function bit is_held(int source, logic [11:0] seq);
      return held.exists(key(source, seq));
    endfunction

    // Cells that could be granted now, in order from each source's expected sequence
    function int ready_cells();
      int total = 0;
      for (int s = 0; s < SOURCES; s++)
        for (int step = 0; step < WINDOW && is_held(s, 12'(expected[s] + 12'(step))); step++) total++;
      return total;
    endfunction

    function int held_total();
      return held.num();
    endfunction

    // How far ahead of the released edge a sequence would sit
    function int lead(int source, logic [11:0] seq);
      return seq_distance(seq, expected[source]);
    endfunction

    // The tick phase is not visible at the ports, so settling is taken as certain only up to one tick
    // short of SETTLE_TIME, and as over only one tick and a few cycles past it
    function longint settle_sure_until(int source);
      return synced_at[source] + TICK_CYCLES * (settle_length[source] - 1) - 2;
    endfunction

    function longint settle_over_by(int source);
      return synced_at[source] + TICK_CYCLES * (settle_length[source] + 1) + 4;
    endfunction

    function settle_t settle_state(int source, longint cycle);
      if (!synced[source] || settle_length[source] == 0 || cycle >= settle_over_by(source)) return SETTLED;
      if (cycle < settle_sure_until(source)) return SETTLING;
      return SETTLE_UNSURE;
    endfunction

    // Highest lead over the held cells of a source, leaving out cells offered after not_after
    function int high_lead(int source, longint not_after = -1);
      int high = 0;
      for (int step = 0; step < WINDOW; step++) begin
        int index = key(source, 12'(expected[source] + 12'(step)));
        if (held.exists(index) && (not_after < 0 || offered_at[index] <= not_after)) high = step;
      end
      return high;
    endfunction

    function int behind(int source, logic [11:0] seq);
      return seq_distance(expected[source], seq);
    endfunction

    // An older cell that a settling source takes, moving E back to it
    function bit pulls_back(int source, logic [11:0] seq, longint not_after = -1);
      int distance = behind(source, seq);
      return distance >= 1 && distance < WINDOW && distance + high_lead(source, not_after) < WINDOW;
    endfunction

    function outcome_t offer(logic [31:0] hdr, logic [255:0] data, longint cycle);
      int source = int'(hdr[4:0]);
      logic [11:0] seq = hdr[16:5];
      offered++;

      if (!synced[source]) begin
        synced[source] = 1;
        expected[source] = seq;
        synced_at[source] = cycle;
        settle_length[source] = settle_ticks;
      end else if (settle_state(source, cycle) != SETTLED && pulls_back(source, seq)) begin
        if (settle_state(source, cycle) == SETTLE_UNSURE) unsure_offers++;
        expected[source] = seq;
      end else if (lead(source, seq) >= WINDOW) begin
        count[CNT_WINDOW]++;
        if (occupancy[source] == 0) drop_run[source]++;
        if (drop_run[source] >= RESYNC_DROPS) begin
          synced[source] = 0;
          drop_run[source] = 0;
        end
        return OUTCOME_WINDOW;
      end else if (is_held(source, seq)) begin
        count[CNT_DUPLICATE]++;
        return OUTCOME_DUPLICATE;
      end

      held[key(source, seq)] = {hdr, data};
      offered_at[key(source, seq)] = cycle;
      occupancy[source]++;
      drop_run[source] = 0;
      count[CNT_ACCEPT]++;
      return OUTCOME_ACCEPT;
    endfunction

    // Checks one egress cell. Returns 0 and sets error on a mismatch.
    function bit egress(logic [31:0] hdr, logic [255:0] data, longint cycle, output longint latency);
      int source = int'(hdr[4:0]);
      logic [11:0] seq = hdr[16:5];
      int gap;
      latency = -1;

      if (!is_held(source, seq)) begin
        error = $sformatf("source %0d sequence %0d left the block but is not held (expected sequence %0d)",
                          source, seq, expected[source]);
        return 0;
      end

      if (held[key(source, seq)] !== {hdr, data}) begin
        error = $sformatf("source %0d sequence %0d left with header %08h, expected %08h, or a payload mismatch",
                          source, seq, hdr, held[key(source, seq)][287:256]);
        return 0;
      end

      if (settle_length[source] != 0 && cycle < synced_at[source] + TICK_CYCLES * (settle_length[source] - 1)) begin
        error = $sformatf("source %0d sequence %0d left in cycle %0d while settling, synchronized in cycle %0d with SETTLE_TIME %0d",
                          source, seq, cycle, synced_at[source], settle_length[source]);
        return 0;
      end

      gap = lead(source, seq);
      if (gap != 0) begin
        if (!skip_enabled) begin
          error = $sformatf("source %0d sequence %0d left out of order, expected sequence %0d",
                            source, seq, expected[source]);
          return 0;
        end

        // Every passed sequence must have been skipped, and a held one only if it came within 3 cycles of
        // the skip. No skip can come before the timeout has run from the first later cell at the pins.
        for (int step = 0; step < gap; step++) begin
          logic [11:0] passed = 12'(expected[source] + 12'(step));
          if (is_held(source, passed)) begin
            longint arrived = offered_at[key(source, passed)];
            if (arrived + 3 < earliest_later(source, passed) + 16 * timeout_ticks
                || (skip_prompt && arrived < cycle - skip_race_cycles)) begin
              error = $sformatf("source %0d sequence %0d left before held sequence %0d (offered in cycle %0d)",
                                source, seq, passed, arrived);
              return 0;
            end
            held.delete(key(source, passed));
            offered_at.delete(key(source, passed));
            occupancy[source]--;
            count[CNT_ACCEPT]--;
            skipped_heads++;
          end
          count[CNT_SKIP]++;
        end
      end

      latency = cycle - offered_at[key(source, seq)];
      held.delete(key(source, seq));
      offered_at.delete(key(source, seq));
      occupancy[source]--;
      expected[source] = 12'(seq + 12'd1);
      count[CNT_EGRESS]++;
      return 1;
    endfunction

  endclass

endpackage
