// Aquila-RAB egress cell reassembly buffer
module rab #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         ig_valid,
  input  logic [31:0]  ig_hdr,
  input  logic [255:0] ig_data,
  output logic [31:0]  ig_xoff,

  output logic         eg_valid,
  output logic [31:0]  eg_hdr,
  output logic [255:0] eg_data,
  input  logic         eg_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         test_se,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  test_so
);

  // Clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic arb_clock;
  logic egress_clock;
  logic core_reset;
  logic cfg_reset;

  rab_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .select_scan    (test_mode),
    .clk_out        (core_clock)
  );

  rab_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .select_scan    (test_mode),
    .clk_out        (cfg_clock)
  );

  rab_reset_sync u_core_reset_sync (
    .clk           (core_clock),
    .async_reset_n (core_rst_n),
    .reset         (core_reset)
  );

  rab_reset_sync u_cfg_reset_sync (
    .clk           (cfg_clock),
    .async_reset_n (cfg_rst_n),
    .reset         (cfg_reset)
  );

  // Scan chains are stitched into the netlist by the layout flow
  assign test_so = 16'd0;

  // Ingress
  logic                     stage1_valid;
  logic [1:0]               stage1_bank;
  logic                     stage2_valid;
  logic [1:0]               stage2_bank;
  logic [3:0]               stage2_hit;
  logic [16:0]              stage2_tag;
  logic                     accept;
  logic                     accept_synchronize;
  logic                     accept_lower;
  logic [4:0]               accept_span;
  logic                     resynchronize;
  logic                     drop_window;
  logic                     drop_duplicate;
  logic [3:0]               write_request;
  logic [7:0]               write_address;
  logic [31:0]              write_header;
  logic [255:0]             write_payload;
  logic [31:0]              hold;

  logic [31:0][11:0]        expected;
  logic [31:0]              synchronized;
  logic [31:0]              settling;
  logic [31:0]              settling_next;
  logic                     any_settling;
  logic [31:0][4:0]         span;
  logic [31:0]              resync_armed;
  logic [7:0]               settle_time;
  logic [31:0][31:0]        valid_bitmap;
  logic [31:0][5:0]         occupancy;
  logic [31:0]              xoff;

  logic [3:0]               queue_push;
  logic [3:0][1:0]          queue_write_pointer;
  logic [3:0][WQ_DEPTH-1:0] queue_entry_valid;
  logic [3:0][2:0]          queue_count;
  logic [3:0][16:0]         queue_head_tag;
  logic [3:0][31:0]         queue_head_source;
  logic [3:0]               macro_write;
  logic [3:0]               macro_write_from_queue;
  logic [3:0][7:0]          macro_write_address;
  logic [3:0]               pipe_valid;
  logic [3:0][31:0]         pipe_header;
  logic [3:0][255:0]        pipe_payload;
  logic [3:0]               bank_wake;

  rab_ingress #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_ingress (
    .clk                 (core_clock),
    .reset               (core_reset),
    .ig_valid            (ig_valid),
    .ig_hdr              (ig_hdr),
    .ig_data             (ig_data),
    .expected            (expected),
    .synchronized        (synchronized),
    .valid_bitmap        (valid_bitmap),
    .settling_next       (settling_next),
    .span                (span),
    .resync_armed        (resync_armed),
    .settle_time         (settle_time),
    .queue_push          (queue_push),
    .queue_write_pointer (queue_write_pointer),
    .queue_entry_valid   (queue_entry_valid),
    .stage1_valid        (stage1_valid),
    .stage1_bank         (stage1_bank),
    .stage2_valid        (stage2_valid),
    .stage2_bank         (stage2_bank),
    .stage2_hit          (stage2_hit),
    .stage2_tag          (stage2_tag),
    .accept              (accept),
    .accept_synchronize  (accept_synchronize),
    .accept_lower        (accept_lower),
    .accept_span         (accept_span),
    .resynchronize       (resynchronize),
    .drop_window         (drop_window),
    .drop_duplicate      (drop_duplicate),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_header        (write_header),
    .write_payload       (write_payload),
    .hold                (hold)
  );

  // Arbiter region: state, arbiter and registers
  logic [31:0]       grant;
  logic              grant_valid;
  logic [3:0]        read_enable;
  logic [7:0]        read_address;
  logic [31:0]       ready_head;
  logic [31:0]       ready_next;
  logic [31:0][1:0]  head_bank;
  logic [31:0][4:0]  granted_index;
  logic              any_held;
  logic [2:0]        late_events;
  logic [5:0]        skip_events;
  logic              arb_wake;
  logic              credit;

  logic              core_request;
  logic              request_sync;
  logic              hold_write;
  logic [11:0]       hold_address;
  logic [31:0]       hold_data;
  logic              core_acknowledge;
  logic [31:0]       core_read_data;
  logic              register_pending;
  logic [6:0]        credit_limit;
  logic [5:0]        xoff_threshold;
  logic [7:0]        head_timeout;
  logic [63:0]       priority_level;

  rab_clock_gate u_arb_gate (
    .clk         (core_clock),
    .enable      (arb_wake),
    .force_open  (core_reset),
    .test_enable (test_se),
    .gated_clk   (arb_clock)
  );

  rab_state u_state (
    .clk                    (arb_clock),
    .reset                  (core_reset),
    .accept                 (accept),
    .accept_synchronize     (accept_synchronize),
    .accept_lower           (accept_lower),
    .accept_span            (accept_span),
    .drop_window            (drop_window),
    .resynchronize          (resynchronize),
    .stage2_tag             (stage2_tag),
    .macro_write            (macro_write),
    .macro_write_from_queue (macro_write_from_queue),
    .macro_write_address    (macro_write_address),
    .queue_head_tag         (queue_head_tag),
    .queue_head_source      (queue_head_source),
    .grant                  (grant),
    .hold                   (hold),
    .head_timeout           (head_timeout),
    .settle_time            (settle_time),
    .xoff_threshold         (xoff_threshold),
    .expected               (expected),
    .synchronized           (synchronized),
    .settling               (settling),
    .settling_next          (settling_next),
    .any_settling           (any_settling),
    .span                   (span),
    .resync_armed           (resync_armed),
    .valid_bitmap           (valid_bitmap),
    .occupancy              (occupancy),
    .xoff                   (xoff),
    .ig_xoff                (ig_xoff),
    .ready_head             (ready_head),
    .ready_next             (ready_next),
    .head_bank              (head_bank),
    .granted_index          (granted_index),
    .any_held               (any_held),
    .late_events            (late_events),
    .skip_events            (skip_events)
  );

  rab_arb #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_arb (
    .clk              (arb_clock),
    .reset            (core_reset),
    .ready_head       (ready_head),
    .ready_next       (ready_next),
    .head_bank        (head_bank),
    .granted_index    (granted_index),
    .queue_count      (queue_count),
    .stage1_valid     (stage1_valid),
    .stage1_bank      (stage1_bank),
    .stage2_valid     (stage2_valid),
    .stage2_bank      (stage2_bank),
    .credit           (credit),
    .credit_limit     (credit_limit),
    .priority_level   (priority_level),
    .any_held         (any_held),
    .any_settling     (any_settling),
    .register_pending (register_pending),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .wake             (arb_wake)
  );

  rab_sync u_request_sync (
    .clk      (core_clock),
    .reset    (core_reset),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  rab_regs u_regs (
    .clk             (arb_clock),
    .reset           (core_reset),
    .request         (request_sync),
    .request_write   (hold_write),
    .request_address (hold_address),
    .request_data    (hold_data),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .pending         (register_pending),
    .accept          (accept),
    .drop_window     (drop_window),
    .drop_duplicate  (drop_duplicate),
    .late_events     (late_events),
    .skip_events     (skip_events),
    .egress_event    (grant_valid),
    .expected        (expected),
    .occupancy       (occupancy),
    .synchronized    (synchronized),
    .xoff            (xoff),
    .settling        (settling),
    .credit_limit    (credit_limit),
    .xoff_threshold  (xoff_threshold),
    .head_timeout    (head_timeout),
    .settle_time     (settle_time),
    .priority_level  (priority_level)
  );

  rab_cfg_if u_cfg_if (
    .clk              (cfg_clock),
    .reset            (cfg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_data        (hold_data),
    .core_acknowledge (core_acknowledge),
    .core_reset       (core_reset),
    .core_read_data   (core_read_data)
  );

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_clock;

    rab_clock_gate u_gate (
      .clk         (core_clock),
      .enable      (bank_wake[bank]),
      .force_open  (core_reset),
      .test_enable (test_se),
      .gated_clk   (bank_clock)
    );

    rab_bank #(
      .WQ_DEPTH (WQ_DEPTH)
    ) u_bank (
      .clk                    (bank_clock),
      .reset                  (core_reset),
      .test_mode              (test_mode),
      .read_enable            (read_enable[bank]),
      .read_address           (read_address),
      .stage2_hit             (stage2_hit[bank]),
      .write_request          (write_request[bank]),
      .write_address          (write_address),
      .write_header           (write_header),
      .write_payload          (write_payload),
      .queue_push             (queue_push[bank]),
      .queue_write_pointer    (queue_write_pointer[bank]),
      .queue_entry_valid      (queue_entry_valid[bank]),
      .queue_count            (queue_count[bank]),
      .queue_head_tag         (queue_head_tag[bank]),
      .queue_head_source      (queue_head_source[bank]),
      .macro_write            (macro_write[bank]),
      .macro_write_from_queue (macro_write_from_queue[bank]),
      .macro_write_address    (macro_write_address[bank]),
      .pipe_valid             (pipe_valid[bank]),
      .pipe_header            (pipe_header[bank]),
      .pipe_payload           (pipe_payload[bank]),
      .wake                   (bank_wake[bank])
    );
  end

  // Egress
  logic egress_wake;

  rab_clock_gate u_egress_gate (
    .clk         (core_clock),
    .enable      (egress_wake),
    .force_open  (core_reset),
    .test_enable (test_se),
    .gated_clk   (egress_clock)
  );

  rab_egress u_egress (
    .clk          (egress_clock),
    .clk_free     (core_clock),
    .reset        (core_reset),
    .pipe_valid   (pipe_valid),
    .pipe_header  (pipe_header),
    .pipe_payload (pipe_payload),
    .eg_credit    (eg_credit),
    .credit       (credit),
    .eg_valid     (eg_valid),
    .eg_hdr       (eg_hdr),
    .eg_data      (eg_data),
    .wake         (egress_wake)
  );

endmodule
