// Per-source ring state: expected sequence, valid bitmap, occupancy, XOFF,
// head timers, settling and resynchronization, and the registered ready bits
// that feed the arbiter.
// A grant advances E[s] and clears the head bit at the end of its own cycle,
// so the loop from E through the ready bits to the next grant is two cycles.
// A macro write sets its valid bit only while the cell is still inside its
// source's window, otherwise the cell is counted late and its occupancy
// returned.
module rab_state (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  accept,
  input  logic                  accept_synchronize,
  input  logic                  accept_lower,
  input  logic [4:0]            accept_span,
  input  logic                  drop_window,
  input  logic                  resynchronize,
  input  logic [16:0]           stage2_tag,

  input  logic [3:0]            macro_write,
  input  logic [3:0]            macro_write_from_queue,
  input  logic [3:0][7:0]       macro_write_address,
  input  logic [3:0][16:0]      queue_head_tag,
  input  logic [3:0][31:0]      queue_head_source,

  input  logic [31:0]           grant,
  input  logic [31:0]           hold,

  input  logic [7:0]            head_timeout,
  input  logic [7:0]            settle_time,
  input  logic [5:0]            xoff_threshold,

  output logic [31:0][11:0]     expected,
  output logic [31:0]           synchronized,
  output logic [31:0]           settling,
  output logic [31:0]           settling_next,
  output logic                  any_settling,
  output logic [31:0][4:0]      span,
  output logic [31:0]           resync_armed,
  output logic [31:0][31:0]     valid_bitmap,
  output logic [31:0][5:0]      occupancy,
  output logic [31:0]           xoff,
  output logic [31:0]           ig_xoff,

  output logic [31:0]           ready_head,
  output logic [31:0]           ready_next,
  output logic [31:0][1:0]      head_bank,
  output logic [31:0][4:0]      granted_index,

  output logic                  any_held,
  output logic [2:0]            late_events,
  output logic [5:0]            skip_events
);

  logic [4:0]  decision_source;
  logic [11:0] decision_sequence;

  assign decision_source   = stage2_tag[4:0];
  assign decision_sequence = stage2_tag[16:5];

  // Window check at the macro write. A cell was inside the window when it
  // was accepted and E moves one step at a time, so six sequence bits tell
  // whether E has passed it. This keeps the check short enough for the
  // cycle of the write.
  function automatic logic inside_window(input logic [5:0] sequence_low,
                                         input logic [5:0] expected_low);
    logic [5:0] offset;
    offset = sequence_low - expected_low;
    return offset < 6'd32;
  endfunction

  logic       direct_in_window;
  logic [3:0] head_in_window;
  logic [3:0] write_sets;
  logic [3:0] write_late;

  // A direct write of the cell that synchronizes its source or lowers its E
  // is in window, although E is only written at the end of the cycle.
  assign direct_in_window = ~synchronized[decision_source]
                          | accept_lower
                          | inside_window(decision_sequence[5:0], expected[decision_source][5:0]);

  logic [3:0][5:0] head_expected;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_expected[bank] = '0;
      for (int source = 0; source < 32; source++) begin
        head_expected[bank] = head_expected[bank] | ({6{queue_head_source[bank][source]}} & expected[source][5:0]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_in_window[bank] = inside_window(queue_head_tag[bank][10:5], head_expected[bank]);
      write_sets[bank]     = macro_write[bank] & (macro_write_from_queue[bank] ? head_in_window[bank] : direct_in_window);
      write_late[bank]     = macro_write[bank] & ~(macro_write_from_queue[bank] ? head_in_window[bank] : direct_in_window);
    end
  end

  // Late cells return their occupancy one cycle after the write
  logic [3:0]      late_pending;
  logic [3:0][4:0] late_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_pending <= '0;
      late_source  <= '0;
    end else begin
      late_pending <= write_late;
      for (int bank = 0; bank < 4; bank++) begin
        if (write_late[bank]) begin
          late_source[bank] <= macro_write_address[bank][7:3];
        end
      end
    end
  end

  assign late_events = 3'(late_pending[0]) + 3'(late_pending[1]) + 3'(late_pending[2]) + 3'(late_pending[3]);

  // Head decode and ready lookup
  logic [31:0][31:0] head_select;
  logic [31:0]       head_present;
  logic [31:0]       next_present;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      head_select[source]  = 32'd1 << expected[source][4:0];
      head_present[source] = |(head_select[source] & valid_bitmap[source]);
      next_present[source] = |({head_select[source][30:0], head_select[source][31]} & valid_bitmap[source]);
      head_bank[source]     = expected[source][1:0];
      granted_index[source] = expected[source][4:0] - 5'd1;
    end
  end

  // A settling source is masked here rather than at the request, to keep the
  // grant cone short. The mask also covers the cycle after a lowering, in
  // which the ready bits still describe the old head.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_head <= '0;
      ready_next <= '0;
    end else begin
      ready_head <= head_present & ~settling;
      ready_next <= next_present & ~settling;
    end
  end

  // Timer tick, one every 16 cycles while any cell is held or any source settles
  logic [3:0] tick_count;
  logic       tick;
  logic       tick_run;

  assign tick_run = any_held | any_settling;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 4'd0;
    end else if (tick_run) begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign tick = tick_run & (tick_count == 4'd15);

  // Head timers. A timer counts one tick more than HEAD_TIMEOUT before it
  // skips, because the first tick may come right after the head went missing.
  logic [31:0][8:0] head_timer;
  logic [31:0]      head_missing;
  logic [31:0]      skip;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      head_missing[source] = (occupancy[source] != 6'd0) & ~head_present[source];
      skip[source]         = head_missing[source] & ~hold[source] & (head_timeout != 8'd0)
                           & (head_timer[source] > {1'b0, head_timeout});
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset || !head_missing[source] || skip[source]) begin
        head_timer[source] <= 9'd0;
      end else if (tick && !hold[source] && head_timer[source] != 9'h1ff) begin
        head_timer[source] <= head_timer[source] + 9'd1;
      end
    end
  end

  always_comb begin
    skip_events = '0;
    for (int source = 0; source < 32; source++) begin
      skip_events = skip_events + 6'(skip[source]);
    end
  end

  // Decision events per source
  logic [31:0] decision_hit;
  logic [31:0] accept_hit;
  logic [31:0] synchronize_hit;
  logic [31:0] lower_hit;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      decision_hit[source]    = (decision_source == 5'(source));
      accept_hit[source]      = accept & decision_hit[source];
      synchronize_hit[source] = accept_hit[source] & accept_synchronize;
      lower_hit[source]       = accept_hit[source] & accept_lower;
    end
  end

  // Expected sequence and synchronized bit. Grants and skips never meet a
  // lowering, because a settling source is not ready and its head is held.
  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset) begin
        expected[source] <= 12'd0;
      end else if (synchronize_hit[source] || lower_hit[source]) begin
        expected[source] <= decision_sequence;
      end else if (grant[source] || skip[source]) begin
        expected[source] <= expected[source] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset) begin
        synchronized[source] <= 1'b0;
      end else if (synchronize_hit[source]) begin
        synchronized[source] <= 1'b1;
      end else if (resynchronize && decision_hit[source]) begin
        synchronized[source] <= 1'b0;
      end
    end
  end

  // Settling. The timer is loaded at the synchronizing cell and settling
  // ends on the tick after it reaches 0, so a source settles between
  // SETTLE_TIME and SETTLE_TIME + 1 ticks, as the head timer counts.
  logic [31:0][7:0] settle_timer;
  logic [31:0]      settle_end;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      settle_end[source]    = tick & settling[source] & (settle_timer[source] == 8'd0);
      settling_next[source] = settling[source] & ~settle_end[source];
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset) begin
        settling[source]     <= 1'b0;
        settle_timer[source] <= 8'd0;
      end else if (synchronize_hit[source]) begin
        settling[source]     <= (settle_time != 8'd0);
        settle_timer[source] <= settle_time;
      end else begin
        settling[source] <= settling_next[source];
        if (tick && settle_timer[source] != 8'd0) begin
          settle_timer[source] <= settle_timer[source] - 8'd1;
        end
      end
    end
  end

  assign any_settling = |settling;

  // Highest offset H over held cells, used while settling
  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset) begin
        span[source] <= 5'd0;
      end else if (accept_hit[source]) begin
        span[source] <= accept_span;
      end
    end
  end

  // Window drops in a row at an empty source. A run can only start while
  // the occupancy is 0 and every accepted cell clears it, so the count of
  // 31 alone tells that the next window drop resynchronizes the source.
  logic [31:0][4:0] drop_run;

  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset || accept_hit[source] || (resynchronize && decision_hit[source])) begin
        drop_run[source] <= 5'd0;
      end else if (drop_window && decision_hit[source] && occupancy[source] == 6'd0) begin
        drop_run[source] <= drop_run[source] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      resync_armed[source] = (drop_run[source] == 5'd31);
    end
  end

  // Valid bitmap
  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      for (int index = 0; index < 32; index++) begin
        if (reset) begin
          valid_bitmap[source][index] <= 1'b0;
        end else if (write_sets[index % 4] && macro_write_address[index % 4] == {5'(source), 3'(index / 4)}) begin
          valid_bitmap[source][index] <= 1'b1;
        end else if (grant[source] && head_select[source][index]) begin
          valid_bitmap[source][index] <= 1'b0;
        end
      end
    end
  end

  // Occupancy and XOFF
  logic [31:0][2:0] late_hit;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      late_hit[source] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        late_hit[source] = late_hit[source] + 3'(late_pending[bank] & (late_source[bank] == 5'(source)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 32; source++) begin
      if (reset) begin
        occupancy[source] <= 6'd0;
        xoff[source]      <= 1'b0;
      end else begin
        occupancy[source] <= occupancy[source] + 6'(accept_hit[source]) - 6'(grant[source]) - 6'(late_hit[source]);
        xoff[source]      <= (occupancy[source] >= xoff_threshold);
      end
    end
  end

  // XOFF is forced high from the moment the core reset asserts
  assign ig_xoff = xoff | {32{reset}};

  // Cells held anywhere in the block, one cycle late but never short
  logic [31:0] source_held;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      source_held[source] = (occupancy[source] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any_held <= 1'b0;
    end else begin
      any_held <= (|source_held) | accept;
    end
  end

endmodule
