// Access unit request port claims
module gmu_access_claims
  import gmu_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       decision_valid,
  input  logic       decision_retry,
  input  logic [2:0] decision_core,
  input  logic       decision_dropped,

  output logic       turn_valid,
  output logic       turn_retry,
  output logic [2:0] turn_core,
  output logic       retry_claimed
);

  // One claim for each link and one for the retry engine
  localparam int CLAIMS = CORES + 1;

  logic [3:0]        entry_q [CLAIMS];
  logic [CLAIMS-1:0] valid_q;
  logic [3:0]        decision_id;
  logic [CLAIMS-1:0] hit;
  logic [CLAIMS-1:0] shift;
  logic [CLAIMS-1:0] free;
  logic [CLAIMS-1:0] waiting_retry;
  logic              member;
  logic              add;
  logic              remove;

  // Name the retry engine after the links
  assign decision_id = decision_retry ? 4'(CORES) : {1'b0, decision_core};

  // Find the decision's claim in the queue, and the first free entry
  always_comb begin
    for (int i = 0; i < CLAIMS; i++) begin
      hit[i] = valid_q[i] & (entry_q[i] == decision_id);
      waiting_retry[i] = valid_q[i] & entry_q[i][3];
      free[i] = ~valid_q[i] & ((i > 0) ? valid_q[(i + CLAIMS - 1) % CLAIMS] : 1'b1);
    end
  end

  // Move every claim after the one that goes down by one entry
  always_comb begin
    for (int i = 0; i < CLAIMS; i++) begin
      shift[i] = |(hit & CLAIMS'((1 << (i + 1)) - 1));
    end
  end

  assign member = |hit;

  // A dropped decision joins the queue once and keeps its place until it
  // goes. The oldest claim holds the port's turn.
  assign add = decision_valid & decision_dropped & ~member;
  assign remove = decision_valid & ~decision_dropped & member;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (remove) begin
      valid_q <= valid_q >> 1;
    end else if (add) begin
      valid_q <= {valid_q[CLAIMS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLAIMS; i++) begin
      if (remove && shift[i]) begin
        entry_q[i] <= (i + 1 < CLAIMS) ? entry_q[(i + 1) % CLAIMS] : '0;
      end else if (add && free[i]) begin
        entry_q[i] <= decision_id;
      end
    end
  end

  // Give the turn to the oldest claim
  assign turn_valid = valid_q[0];
  assign turn_retry = entry_q[0][3];
  assign turn_core = entry_q[0][2:0];
  assign retry_claimed = |waiting_retry;

`ifndef SYNTHESIS
  // Check only after a reset of four cycles or more, because a netlist's
  // flops start at random values
  bit reset_seen = 1'b0;

  int unsigned reset_cycles;

  initial reset_cycles = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3) reset_seen <= 1'b1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // The queue holds each claim once, oldest first
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $onehot0(hit));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (valid_q & (valid_q + 1'b1)) == '0);
`endif

endmodule
