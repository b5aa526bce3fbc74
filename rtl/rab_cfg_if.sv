// Register port on cfg_clk, and the cfg half of the crossing to the core.
// A host request is copied into hold registers and passed to the core as a
// level that stays up until the core acknowledges. The hold registers do not
// change while that level is up, so the core samples them only behind its
// synchronized request. The next request is taken once the core acknowledge
// has fallen again.
module rab_cfg_if (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_request,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        core_acknowledge,
  input  logic        core_reset,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        acknowledge_register;
  logic [31:0] read_data;

  rab_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  rab_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_reset),
    .sync_out (core_reset_sync)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state                <= IDLE;
      core_request         <= 1'b0;
      acknowledge_register <= 1'b0;
      read_data            <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            state        <= WAIT_CORE;
            core_request <= 1'b1;
          end
        end
        WAIT_CORE: begin
          // An acknowledge from a core in reset is ignored, and the request
          // stays up until the core performs it after the reset.
          if (acknowledge_sync && !core_reset_sync) begin
            state                <= ACKNOWLEDGE;
            core_request         <= 1'b0;
            acknowledge_register <= 1'b1;
            read_data            <= core_read_data;
          end
        end
        default: begin
          if (!reg_req) begin
            state                <= IDLE;
            acknowledge_register <= 1'b0;
            read_data            <= 32'd0;
          end
        end
      endcase
    end
  end

  // Request hold registers
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write   <= 1'b0;
      hold_address <= 12'd0;
      hold_data    <= 32'd0;
    end else if (state == IDLE && reg_req && !acknowledge_sync) begin
      hold_write   <= reg_we;
      hold_address <= reg_addr;
      hold_data    <= reg_wdata;
    end
  end

  // The reset asserts asynchronously, so reg_ack drops at once
  assign reg_ack   = acknowledge_register & ~reset;
  assign reg_rdata = {32{reg_ack}} & read_data;

endmodule
