// Ingress capture, window lookup and accept decision, on the free clock.
// Cycle 1 looks up the expected sequence, the synchronized and settling state
// and whether the entry is already held (bitmap, cell in stage 2 or queued
// cell), and registers the window, settling and busy tests. Cycle 2 decides
// and hands an accepted cell to its bank.
// We also keep a copy of every queued cell's address here, so that the
// duplicate check and the head-timer hold never reach into the banks.
module rab_ingress #(
  parameter int WQ_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          ig_valid,
  input  logic [31:0]                   ig_hdr,
  input  logic [255:0]                  ig_data,

  input  logic [31:0][11:0]             expected,
  input  logic [31:0]                   synchronized,
  input  logic [31:0][31:0]             valid_bitmap,
  input  logic [31:0]                   settling_next,
  input  logic [31:0][4:0]              span,
  input  logic [31:0]                   resync_armed,
  input  logic [7:0]                    settle_time,

  input  logic [3:0]                    queue_push,
  input  logic [3:0][1:0]               queue_write_pointer,
  input  logic [3:0][WQ_DEPTH-1:0]      queue_entry_valid,

  output logic                          stage1_valid,
  output logic [1:0]                    stage1_bank,
  output logic                          stage2_valid,
  output logic [1:0]                    stage2_bank,
  output logic [3:0]                    stage2_hit,
  output logic [16:0]                   stage2_tag,

  output logic                          accept,
  output logic                          accept_synchronize,
  output logic                          accept_lower,
  output logic [4:0]                    accept_span,
  output logic                          resynchronize,
  output logic                          drop_window,
  output logic                          drop_duplicate,
  output logic [3:0]                    write_request,
  output logic [7:0]                    write_address,
  output logic [31:0]                   write_header,
  output logic [255:0]                  write_payload,

  output logic [31:0]                   hold
);

  localparam int ENTRIES = 2 + 4 * WQ_DEPTH;

  // Stage 1 registers
  logic         capture_valid;
  logic [31:0]  capture_header;
  logic [255:0] capture_payload;
  logic [4:0]   capture_source;
  logic [4:0]   capture_index;

  // Stage 2 registers
  logic         lookup_valid;
  logic [31:0]  lookup_header;
  logic [255:0] lookup_payload;
  logic         lookup_in_window;
  logic         lookup_synchronized;
  logic         lookup_busy;
  logic         lookup_lower;
  logic [4:0]   lookup_span;
  logic [4:0]   lookup_source;
  logic [11:0]  lookup_sequence;

  logic [7:0]   queued_address [4][WQ_DEPTH];

  logic         follows_synchronizing;
  logic         follows_write;
  logic [11:0]  distance;
  logic [11:0]  distance_to_previous;

  logic [31:0]  bitmap_row;
  logic         bitmap_hit;
  logic         queue_hit;
  logic         stage2_match;
  logic         same_source;

  // Capture
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ig_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_header  <= ig_hdr;
    capture_payload <= ig_data;
  end

  assign capture_source   = capture_header[4:0];
  assign capture_index    = capture_header[9:5];

  // Entry lookup
  assign bitmap_row = valid_bitmap[capture_source];
  assign bitmap_hit = bitmap_row[capture_index];

  always_comb begin
    queue_hit = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < WQ_DEPTH; entry++) begin
        if (queue_entry_valid[bank][entry]
            && queued_address[bank][entry] == {capture_source, capture_index[4:2]}
            && capture_index[1:0] == 2'(bank)) begin
          queue_hit = 1'b1;
        end
      end
    end
  end

  assign same_source  = lookup_valid & (lookup_source == capture_source);
  assign stage2_match = same_source & (lookup_sequence[4:0] == capture_index) & accept;

  // Window test. A cell whose source has E written by the cell just ahead
  // of it (synchronized or lowered) is judged against that cell's sequence.
  // Both distances are formed in parallel so that the select comes last.
  assign follows_synchronizing = same_source & ~lookup_synchronized;
  assign follows_write         = same_source & (~lookup_synchronized | lookup_lower);
  assign distance              = capture_header[16:5] - expected[capture_source];
  assign distance_to_previous  = capture_header[16:5] - lookup_sequence;

  // Settling test. H and the settling state are taken as they stand after the
  // cell in stage 2, which may have synchronized the source or moved H. With
  // the offset o = (q - E) mod 32, d + H <= 31 is the same as H < o for an
  // older cell, and H < o also tells a newer cell that raises H, so one
  // 5-bit compare per distance serves both.
  logic       settle_enabled;
  logic       source_settling;
  logic [4:0] span_ahead;
  logic       newer_direct;
  logic       newer_previous;
  logic       older_direct;
  logic       older_previous;
  logic       newer;
  logic       older;
  logic [4:0] offset;
  logic       lowers;
  logic [4:0] span_next;

  assign settle_enabled  = (settle_time != 8'd0);
  assign source_settling = follows_synchronizing ? settle_enabled : settling_next[capture_source];
  assign span_ahead      = (same_source & accept) ? accept_span : span[capture_source];

  assign newer_direct    = span_ahead < distance[4:0];
  assign newer_previous  = span_ahead < distance_to_previous[4:0];
  assign older_direct    = &distance[11:5];
  assign older_previous  = &distance_to_previous[11:5];

  assign newer  = follows_write ? newer_previous : newer_direct;
  assign older  = follows_write ? older_previous : older_direct;
  assign offset = follows_write ? distance_to_previous[4:0] : distance[4:0];
  assign lowers = source_settling & older & newer;

  always_comb begin
    if (lowers) begin
      span_next = span_ahead - offset;
    end else if (newer) begin
      span_next = offset;
    end else begin
      span_next = span_ahead;
    end
  end

  // Lookup registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid        <= 1'b0;
      lookup_in_window    <= 1'b0;
      lookup_synchronized <= 1'b0;
      lookup_busy         <= 1'b0;
      lookup_lower        <= 1'b0;
    end else begin
      lookup_valid        <= capture_valid;
      lookup_in_window    <= follows_write ? (distance_to_previous < 12'd32) : (distance < 12'd32);
      lookup_synchronized <= same_source ? ~resynchronize : synchronized[capture_source];
      lookup_busy         <= bitmap_hit | queue_hit | stage2_match;
      lookup_lower        <= lowers;
    end
  end

  always_ff @(posedge clk) begin
    lookup_span <= span_next;
  end

  always_ff @(posedge clk) begin
    lookup_header  <= capture_header;
    lookup_payload <= capture_payload;
  end

  assign lookup_source   = lookup_header[4:0];
  assign lookup_sequence = lookup_header[16:5];

  // Decision. A lowering cell needs no busy check, because d + H <= 31 keeps
  // its slot apart from every held cell.
  assign accept             = lookup_valid & (~lookup_synchronized | lookup_lower | (lookup_in_window & ~lookup_busy));
  assign accept_synchronize = ~lookup_synchronized;
  assign accept_lower       = lookup_valid & lookup_synchronized & lookup_lower;
  assign accept_span        = lookup_synchronized ? lookup_span : 5'd0;
  assign drop_window        = lookup_valid & lookup_synchronized & ~lookup_in_window & ~lookup_lower;
  assign drop_duplicate     = lookup_valid & lookup_synchronized & lookup_in_window & lookup_busy;
  assign resynchronize      = drop_window & resync_armed[lookup_source];

  // Write issue
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_request[bank] = accept & (lookup_sequence[1:0] == 2'(bank));
      stage2_hit[bank]    = lookup_valid & (lookup_sequence[1:0] == 2'(bank));
    end
  end

  assign write_address = {lookup_source, lookup_sequence[4:2]};
  assign write_header  = lookup_header;
  assign write_payload = lookup_payload;

  assign stage1_valid = capture_valid;
  assign stage1_bank  = capture_index[1:0];
  assign stage2_valid = lookup_valid;
  assign stage2_bank  = lookup_sequence[1:0];
  assign stage2_tag   = lookup_header[16:0];

  // Queued address copies
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int entry = 0; entry < WQ_DEPTH; entry++) begin
          queued_address[bank][entry] <= 8'd0;
        end
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int entry = 0; entry < WQ_DEPTH; entry++) begin
          if (queue_push[bank] && queue_write_pointer[bank] == 2'(entry)) begin
            queued_address[bank][entry] <= write_address;
          end
        end
      end
    end
  end

  // Head-timer hold. Every cell in stage 1, stage 2 or a queue whose ring
  // index equals its source's head index holds that source's timer. Accepted
  // cells lie inside the window, so the index compare is exact for them. We
  // compare per source rather than select E per entry to keep this shallow.
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][4:0] entry_source;
  logic [ENTRIES-1:0][4:0] entry_index;

  always_comb begin
    entry_valid[0]  = capture_valid;
    entry_source[0] = capture_source;
    entry_index[0]  = capture_index;
    entry_valid[1]  = lookup_valid;
    entry_source[1] = lookup_source;
    entry_index[1]  = lookup_sequence[4:0];
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < WQ_DEPTH; entry++) begin
        entry_valid[2 + bank * WQ_DEPTH + entry]  = queue_entry_valid[bank][entry];
        entry_source[2 + bank * WQ_DEPTH + entry] = queued_address[bank][entry][7:3];
        entry_index[2 + bank * WQ_DEPTH + entry]  = {queued_address[bank][entry][2:0], 2'(bank)};
      end
    end
  end

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      hold[source] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hold[source] = hold[source]
                     | (entry_valid[entry]
                        & (entry_source[entry] == 5'(source))
                        & (entry_index[entry] == expected[source][4:0]));
      end
    end
  end

endmodule
