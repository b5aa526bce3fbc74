// Core-side registers and counters, and the core half of the register handshake.
// An access is done once per synchronized request, and its acknowledge is
// held until the request falls. Nothing is done or acknowledged in reset.
module rab_regs (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  pending,

  input  logic                  accept,
  input  logic                  drop_window,
  input  logic                  drop_duplicate,
  input  logic [2:0]            late_events,
  input  logic [5:0]            skip_events,
  input  logic                  egress_event,

  input  logic [31:0][11:0]     expected,
  input  logic [31:0][5:0]      occupancy,
  input  logic [31:0]           synchronized,
  input  logic [31:0]           xoff,
  input  logic [31:0]           settling,

  output logic [6:0]            credit_limit,
  output logic [5:0]            xoff_threshold,
  output logic [7:0]            head_timeout,
  output logic [7:0]            settle_time,
  output logic [63:0]           priority_level
);

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CREDIT_LIMIT   = 12'h001;
  localparam logic [11:0] ADDRESS_XOFF_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDRESS_HEAD_TIMEOUT   = 12'h003;
  localparam logic [11:0] ADDRESS_SETTLE_TIME    = 12'h004;
  localparam logic [11:0] ADDRESS_PRIORITY_LO    = 12'h008;
  localparam logic [11:0] ADDRESS_PRIORITY_HI    = 12'h009;
  localparam logic [11:0] ADDRESS_ACCEPT         = 12'h010;
  localparam logic [11:0] ADDRESS_WINDOW_DROP    = 12'h011;
  localparam logic [11:0] ADDRESS_DUPLICATE_DROP = 12'h012;
  localparam logic [11:0] ADDRESS_LATE           = 12'h013;
  localparam logic [11:0] ADDRESS_SKIP           = 12'h014;
  localparam logic [11:0] ADDRESS_EGRESS         = 12'h015;

  localparam logic [31:0] BLOCK_ID = 32'h5241_4231;

  logic access;
  logic write;

  assign access  = request & ~acknowledge;
  assign write   = access & request_write;
  assign pending = request ^ acknowledge;

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit   <= 7'd32;
      xoff_threshold <= 6'd24;
      head_timeout   <= 8'd0;
      settle_time    <= 8'd32;
      priority_level <= '0;
    end else if (write) begin
      if (request_address == ADDRESS_CREDIT_LIMIT) begin
        credit_limit <= request_data[6:0];
      end
      if (request_address == ADDRESS_XOFF_THRESHOLD) begin
        xoff_threshold <= request_data[5:0];
      end
      if (request_address == ADDRESS_HEAD_TIMEOUT) begin
        head_timeout <= request_data[7:0];
      end
      if (request_address == ADDRESS_SETTLE_TIME) begin
        settle_time <= request_data[7:0];
      end
      if (request_address == ADDRESS_PRIORITY_LO) begin
        priority_level[31:0] <= request_data;
      end
      if (request_address == ADDRESS_PRIORITY_HI) begin
        priority_level[63:32] <= request_data;
      end
    end
  end

  // Counters. Events are registered once on the way in, and a clear wins
  // over an event that reaches its counter in the same cycle.
  logic [5:0][31:0] counter;
  logic [5:0][5:0]  counter_increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_increment <= '0;
    end else begin
      counter_increment[0] <= 6'(accept);
      counter_increment[1] <= 6'(drop_window);
      counter_increment[2] <= 6'(drop_duplicate);
      counter_increment[3] <= 6'(late_events);
      counter_increment[4] <= skip_events;
      counter_increment[5] <= 6'(egress_event);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (reset || (write && request_address == ADDRESS_ACCEPT + 12'(index))) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + 32'(counter_increment[index]);
      end
    end
  end

  // Read select
  logic [31:0] register_value;
  logic [4:0]  status_source;

  assign status_source = request_address[4:0];

  always_comb begin
    register_value = 32'd0;
    case (request_address)
      ADDRESS_ID:             register_value = BLOCK_ID;
      ADDRESS_CREDIT_LIMIT:   register_value = 32'(credit_limit);
      ADDRESS_XOFF_THRESHOLD: register_value = 32'(xoff_threshold);
      ADDRESS_HEAD_TIMEOUT:   register_value = 32'(head_timeout);
      ADDRESS_SETTLE_TIME:    register_value = 32'(settle_time);
      ADDRESS_PRIORITY_LO:    register_value = priority_level[31:0];
      ADDRESS_PRIORITY_HI:    register_value = priority_level[63:32];
      ADDRESS_ACCEPT:         register_value = counter[0];
      ADDRESS_WINDOW_DROP:    register_value = counter[1];
      ADDRESS_DUPLICATE_DROP: register_value = counter[2];
      ADDRESS_LATE:           register_value = counter[3];
      ADDRESS_SKIP:           register_value = counter[4];
      ADDRESS_EGRESS:         register_value = counter[5];
      default: begin
        if (request_address[11:5] == 7'h01) begin
          register_value = {5'd0, settling[status_source], xoff[status_source], synchronized[status_source],
                            2'd0, occupancy[status_source], 4'd0, expected[status_source]};
        end
      end
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      read_data   <= 32'd0;
    end else if (access) begin
      acknowledge <= 1'b1;
      read_data   <= request_write ? 32'd0 : register_value;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
