// Arbiter: one grant per cycle among sources with a ready head, by priority
// then by age, held by the credit limit and by the write queue of each bank.
// Priority and age are folded into a registered precedence matrix, so a
// grant is one AND-OR level over the requests. The one-hot grant is
// registered and selects source, bank and address for the read in the next
// cycle. A source left waiting behind a busy bank for two cycles keeps
// blocking every source that it beats until it is granted.
module rab_arb #(
  parameter int WQ_DEPTH = 3
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [31:0]           ready_head,
  input  logic [31:0]           ready_next,
  input  logic [31:0][1:0]      head_bank,
  input  logic [31:0][4:0]      granted_index,

  input  logic [3:0][2:0]       queue_count,
  input  logic                  stage1_valid,
  input  logic [1:0]            stage1_bank,
  input  logic                  stage2_valid,
  input  logic [1:0]            stage2_bank,

  input  logic                  credit,
  input  logic [6:0]            credit_limit,
  input  logic [63:0]           priority_level,

  input  logic                  any_held,
  input  logic                  any_settling,
  input  logic                  register_pending,

  output logic [31:0]           grant,
  output logic                  grant_valid,
  output logic [3:0]            read_enable,
  output logic [7:0]            read_address,

  output logic                  wake
);

  function automatic int pair_index(input int winner, input int loser);
    return winner * 31 - (winner * (winner - 1)) / 2 + (loser - winner - 1);
  endfunction

  logic [31:0] grant_registered;
  logic        credit_ok;
  logic [31:0] waiting;
  logic [31:0] starving;

  // Bank room. A read granted now takes the bank in the next cycle, so the
  // queue must hold its count plus the cells now in stages 1 and 2.
  logic [3:0] bank_room;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_room[bank] = (queue_count[bank]
                         + 3'(stage2_valid & (stage2_bank == 2'(bank)))
                         + 3'(stage1_valid & (stage1_bank == 2'(bank)))) <= 3'(WQ_DEPTH);
    end
  end

  // Requests. A source granted in the previous cycle looks one entry ahead.
  logic [31:0] ready_effective;
  logic [31:0] request;
  logic [31:0] blocker;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      ready_effective[source] = grant_registered[source] ? ready_next[source] : ready_head[source];
      request[source]         = ready_effective[source] & bank_room[head_bank[source]] & credit_ok;
      blocker[source]         = request[source] | starving[source];
    end
  end

  // Precedence matrix, upper triangle only
  logic [495:0] age_order;
  logic [495:0] precedence;
  logic [31:0][31:0] beats;

  always_comb begin
    for (int winner = 0; winner < 32; winner++) begin
      for (int loser = 0; loser < 32; loser++) begin
        if (winner < loser) begin
          beats[winner][loser] = precedence[pair_index(winner, loser)];
        end else if (winner > loser) begin
          beats[winner][loser] = ~precedence[pair_index(loser, winner)];
        end else begin
          beats[winner][loser] = 1'b0;
        end
      end
    end
  end

  // Grant
  logic [31:0][31:0] beats_column;
  logic [31:0]       beaten;

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      for (int other = 0; other < 32; other++) begin
        beats_column[source][other] = beats[other][source];
      end
    end
  end

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      beaten[source] = |(blocker & beats_column[source]);
      grant[source]  = request[source] & ~beaten[source];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_registered <= '0;
      grant_valid      <= 1'b0;
    end else begin
      grant_registered <= grant;
      grant_valid      <= |grant;
    end
  end

  // Age and precedence update. Lower source numbers start older.
  logic [1:0] level [32];

  always_comb begin
    for (int source = 0; source < 32; source++) begin
      level[source] = priority_level[2 * source +: 2];
    end
  end

  logic [495:0] age_next;
  logic [495:0] precedence_next;

  always_comb begin
    age_next        = age_order;
    precedence_next = precedence;
    for (int winner = 0; winner < 32; winner++) begin
      for (int loser = winner + 1; loser < 32; loser++) begin
        if (grant[winner]) begin
          age_next[pair_index(winner, loser)] = 1'b0;
        end else if (grant[loser]) begin
          age_next[pair_index(winner, loser)] = 1'b1;
        end
        precedence_next[pair_index(winner, loser)] = (level[winner] > level[loser])
                                                   | ((level[winner] == level[loser]) & age_next[pair_index(winner, loser)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_order  <= '1;
      precedence <= '1;
    end else begin
      age_order  <= age_next;
      precedence <= precedence_next;
    end
  end

  // Starvation guard
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting  <= '0;
      starving <= '0;
    end else begin
      waiting  <= ready_effective & {32{credit_ok}} & ~grant;
      starving <= ready_effective & {32{credit_ok}} & ~grant & waiting;
    end
  end

  // Outstanding cells. The grant of the previous cycle is counted here one
  // cycle late, so the limit check adds it back in.
  logic [7:0] outstanding;
  logic       credit_taken;
  logic [7:0] outstanding_next;
  logic [3:0] below_limit;
  logic [1:0] step;

  assign credit_taken     = credit & ((outstanding != 8'd0) | grant_valid);
  assign outstanding_next = outstanding + 8'(grant_valid) - 8'(credit_taken);

  // The count for the next check lies one below to two above the present
  // one. We compare all four against the limit and select at the end, with
  // any request taken as a grant, which can only make the check stricter.
  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      below_limit[offset] = ({1'b0, outstanding} + 9'(offset)) < {2'b0, credit_limit} + 9'd1;
    end
  end

  assign step = 2'(grant_valid) + 2'(|request) + {1'b0, !credit_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
      credit_ok   <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      credit_ok   <= below_limit[step];
    end
  end

  // Read issue from the registered grant
  always_comb begin
    read_enable  = '0;
    read_address = '0;
    for (int source = 0; source < 32; source++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_enable[bank] = read_enable[bank] | (grant_registered[source] & (granted_index[source][1:0] == 2'(bank)));
      end
      read_address = read_address | ({8{grant_registered[source]}} & {5'(source), granted_index[source][4:2]});
    end
  end

  // Region clock request. Ready bits, XOFF, the precedence matrix and the
  // credit check follow a change one cycle later, so the gate stays open for
  // one cycle after every event. The settling timers sit in this region and
  // count ticks, so a settling source keeps it running.
  logic activity;
  logic events;

  assign events = stage2_valid | (queue_count != '0) | any_held | any_settling | grant_valid | credit | register_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      activity <= 1'b0;
    end else begin
      activity <= events;
    end
  end

  assign wake = events | activity;

endmodule
