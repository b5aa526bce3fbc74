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

  // Counter indices, in address order from ACCEPT_COUNT
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_WINDOW = 1;
  localparam int CNT_DUPLICATE = 2;
  localparam int CNT_LATE = 3;
  localparam int CNT_SKIP = 4;
  localparam int CNT_EGRESS = 5;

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

    function new();
      skip_race_cycles = 20;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SOURCES; s++) begin
        synced[s] = 0;
        expected[s] = '0;
        occupancy[s] = 0;
      end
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

    function outcome_t offer(logic [31:0] hdr, logic [255:0] data, longint cycle);
      int source = int'(hdr[4:0]);
      logic [11:0] seq = hdr[16:5];
      offered++;

      if (!synced[source]) begin
        synced[source] = 1;
        expected[source] = seq;
      end else if (lead(source, seq) >= WINDOW) begin
        count[CNT_WINDOW]++;
        return OUTCOME_WINDOW;
      end else if (is_held(source, seq)) begin
        count[CNT_DUPLICATE]++;
        return OUTCOME_DUPLICATE;
      end

      held[key(source, seq)] = {hdr, data};
      offered_at[key(source, seq)] = cycle;
      occupancy[source]++;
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
