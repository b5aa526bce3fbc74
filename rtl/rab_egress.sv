// Egress register and credit capture
module rab_egress (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 reset,

  input  logic [3:0]           pipe_valid,
  input  logic [3:0][31:0]     pipe_header,
  input  logic [3:0][255:0]    pipe_payload,

  input  logic                 eg_credit,
  output logic                 credit,

  output logic                 eg_valid,
  output logic [31:0]          eg_hdr,
  output logic [255:0]         eg_data,

  output logic                 wake
);

  logic         egress_valid;
  logic [31:0]  selected_header;
  logic [255:0] selected_payload;

  // Credit capture, on the free clock
  always_ff @(posedge clk_free) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= eg_credit;
    end
  end

  // Bank select
  always_comb begin
    selected_header  = '0;
    selected_payload = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_header  = selected_header  | ({32{pipe_valid[bank]}}  & pipe_header[bank]);
      selected_payload = selected_payload | ({256{pipe_valid[bank]}} & pipe_payload[bank]);
    end
  end

  // Egress register
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= |pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|pipe_valid) begin
      eg_hdr  <= selected_header;
      eg_data <= selected_payload;
    end
  end

  // The reset asserts asynchronously, so this gate holds eg_valid low from
  // the first moment of a core reset rather than from the next edge.
  assign eg_valid = egress_valid & ~reset;

  assign wake = (|pipe_valid) | egress_valid;

endmodule
