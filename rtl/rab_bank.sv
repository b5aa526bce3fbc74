// One memory bank: header and payload macros, write queue and read pipe.
// A read granted by the arbiter always takes the macros in its cycle. An
// accepted cell is written straight through when the queue is empty and no
// read is issued, otherwise it joins the queue, which drains in order in
// cycles without a read. The arbiter keeps the queue from overflowing.
module rab_bank #(
  parameter int WQ_DEPTH = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,

  input  logic                read_enable,
  input  logic [7:0]          read_address,

  input  logic                stage2_hit,
  input  logic                write_request,
  input  logic [7:0]          write_address,
  input  logic [31:0]         write_header,
  input  logic [255:0]        write_payload,

  output logic                queue_push,
  output logic [1:0]          queue_write_pointer,
  output logic [WQ_DEPTH-1:0] queue_entry_valid,
  output logic [2:0]          queue_count,
  output logic [16:0]         queue_head_tag,
  output logic [31:0]         queue_head_source,

  output logic                macro_write,
  output logic                macro_write_from_queue,
  output logic [7:0]          macro_write_address,

  output logic                pipe_valid,
  output logic [31:0]         pipe_header,
  output logic [255:0]        pipe_payload,

  output logic                wake
);

  localparam int POINTER_WIDTH = (WQ_DEPTH > 2) ? 2 : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(WQ_DEPTH - 1);

  // Queue storage
  logic [7:0]   entry_address [WQ_DEPTH];
  logic [31:0]  entry_header  [WQ_DEPTH];
  logic [255:0] entry_payload [WQ_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;

  logic         queue_occupied;
  logic         queue_drain;
  logic         direct_write;

  logic [7:0]   head_address;
  logic [31:0]  head_header;
  logic [255:0] head_payload;

  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [31:0]  macro_write_header;
  logic [255:0] macro_write_payload;
  logic [31:0]  macro_read_header;
  logic [255:0] macro_read_payload;

  logic         read_pending;

  // Issue
  assign queue_occupied = (queue_count != 3'd0);
  assign queue_drain    = queue_occupied & ~read_enable;
  assign direct_write   = write_request & ~queue_occupied & ~read_enable;
  assign queue_push     = write_request & (queue_occupied | read_enable);

  always_comb begin
    head_address = '0;
    head_header  = '0;
    head_payload = '0;
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        head_address = entry_address[entry];
        head_header  = entry_header[entry];
        head_payload = entry_payload[entry];
      end
    end
  end

  assign macro_write            = queue_drain | direct_write;
  assign macro_write_from_queue = queue_occupied;
  assign macro_write_address    = queue_occupied ? head_address : write_address;

  assign macro_enable        = read_enable | macro_write;
  assign macro_address       = read_enable ? read_address : macro_write_address;
  assign macro_write_header  = queue_occupied ? head_header : write_header;
  assign macro_write_payload = queue_occupied ? head_payload : write_payload;

  // The head's source and sequence are kept in their own registers, the
  // source also one-hot, because the state checks them against the window
  // in the cycle of the drain.
  logic [POINTER_WIDTH-1:0] next_read_pointer;
  logic [16:0]              next_head_tag;

  assign next_read_pointer = queue_drain ? ((read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1) : read_pointer;

  always_comb begin
    next_head_tag = write_header[16:0];
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      if (next_read_pointer == POINTER_WIDTH'(entry) && !(queue_push && write_pointer == POINTER_WIDTH'(entry))) begin
        next_head_tag = entry_header[entry][16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_tag    <= '0;
      queue_head_source <= '0;
    end else begin
      queue_head_tag    <= next_head_tag;
      queue_head_source <= 32'd1 << next_head_tag[4:0];
    end
  end

  // Queue pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer      <= '0;
      write_pointer     <= '0;
      queue_count       <= 3'd0;
      queue_entry_valid <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= next_read_pointer;
      for (int entry = 0; entry < WQ_DEPTH; entry++) begin
        if (queue_push && write_pointer == POINTER_WIDTH'(entry)) begin
          queue_entry_valid[entry] <= 1'b1;
        end else if (queue_drain && read_pointer == POINTER_WIDTH'(entry)) begin
          queue_entry_valid[entry] <= 1'b0;
        end
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_drain};
    end
  end

  assign queue_write_pointer = 2'(write_pointer);

  // Queue entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      if (queue_push && write_pointer == POINTER_WIDTH'(entry)) begin
        entry_address[entry] <= write_address;
        entry_header[entry]  <= write_header;
        entry_payload[entry] <= write_payload;
      end
    end
  end

  // Macros
  rab_sram_header u_header_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_header),
    .read_data    (macro_read_header)
  );

  rab_sram_payload u_payload_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_payload),
    .read_data    (macro_read_payload)
  );

  // Read pipe
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      pipe_valid   <= 1'b0;
    end else begin
      read_pending <= read_enable;
      pipe_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      pipe_header  <= macro_read_header;
      pipe_payload <= macro_read_payload;
    end
  end

  // Region clock request
  assign wake = read_enable | stage2_hit | queue_occupied | read_pending | pipe_valid;

  // Queue bound
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset)
    !(queue_push && !queue_drain && queue_count == 3'(WQ_DEPTH)));

endmodule
