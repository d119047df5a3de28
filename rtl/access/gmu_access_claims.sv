// Access unit request port claims
module gmu_access_claims
  import gmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             decision_valid,
  input  logic             decision_retry,
  input  logic [2:0]       decision_core,
  input  logic             decision_dropped,
  input  logic             wait_entered,

  output logic             turn_valid,
  output logic             turn_retry,
  output logic [2:0]       turn_core,
  output logic             next_valid,
  output logic             next_retry,
  output logic [2:0]       next_core,
  output logic             retry_claimed
);

  // One claim for each link and one for the retry engine
  localparam int CLAIMS = CORES + 1;
  localparam logic [3:0] RETRY_ID = 4'(CORES);

  logic [3:0]        entry_q [CLAIMS];
  logic [CLAIMS-1:0] valid_q;
  logic [CLAIMS-1:0] claimed_q;
  logic [3:0]        decision_id;
  logic              member;
  logic              add;
  logic              remove;
  logic              withdraw;
  logic [3:0]        first [CLAIMS];
  logic [CLAIMS-1:0] first_valid;
  logic [3:0]        second [CLAIMS];
  logic [CLAIMS-1:0] second_valid;
  logic [CLAIMS-1:0] first_hit;
  logic [CLAIMS-1:0] second_hit;
  logic [CLAIMS-1:0] first_shift;
  logic [CLAIMS-1:0] second_shift;
  logic [3:0]        entry_next [CLAIMS];
  logic [CLAIMS-1:0] valid_next;
  logic [CLAIMS-1:0] claimed_next;

  // Name the retry engine after the links
  assign decision_id = decision_retry ? RETRY_ID : {1'b0, decision_core};
  assign member = claimed_q[decision_id];

  // A dropped decision joins the queue once and keeps its place until it
  // goes. A slot that enters LOCK_WAIT restarts the retry's backoff, so the
  // retry gives up its claim then and asks again after the backoff.
  assign withdraw = wait_entered & (claimed_q[CORES] | (decision_valid & decision_retry & decision_dropped));
  assign add = decision_valid & decision_dropped & ~member & ~(decision_retry & withdraw);
  assign remove = decision_valid & ~decision_dropped & member;

  // Take out the claim that goes, then a withdrawn retry, moving the later
  // claims down by one entry each time, then add the new claim at the end
  always_comb begin
    for (int i = 0; i < CLAIMS; i++) begin
      first_hit[i] = remove & valid_q[i] & (entry_q[i] == decision_id);
    end
    for (int i = 0; i < CLAIMS; i++) begin
      first_shift[i] = |(first_hit & CLAIMS'((1 << (i + 1)) - 1));
      first[i] = (first_shift[i] && i + 1 < CLAIMS) ? entry_q[(i + 1) % CLAIMS] : entry_q[i];
    end
    first_valid = remove ? valid_q >> 1 : valid_q;
    for (int i = 0; i < CLAIMS; i++) begin
      second_hit[i] = withdraw & first_valid[i] & (first[i] == RETRY_ID);
    end
    for (int i = 0; i < CLAIMS; i++) begin
      second_shift[i] = |(second_hit & CLAIMS'((1 << (i + 1)) - 1));
      second[i] = (second_shift[i] && i + 1 < CLAIMS) ? first[(i + 1) % CLAIMS] : first[i];
    end
    second_valid = (|second_hit) ? first_valid >> 1 : first_valid;
    for (int i = 0; i < CLAIMS; i++) begin
      entry_next[i] = (add && !second_valid[i] && (i == 0 || second_valid[(i + CLAIMS - 1) % CLAIMS])) ? decision_id : second[i];
    end
    valid_next = add ? {second_valid[CLAIMS-2:0], 1'b1} : second_valid;
    claimed_next = claimed_q;
    if (remove) claimed_next[decision_id] = 1'b0;
    if (withdraw) claimed_next[CORES] = 1'b0;
    if (add) claimed_next[decision_id] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      claimed_q <= '0;
    end else begin
      valid_q <= valid_next;
      claimed_q <= claimed_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLAIMS; i++) begin
      entry_q[i] <= entry_next[i];
    end
  end

  // Give the turn to the oldest claim, and name the one after it, which the
  // arbiter serves while the oldest decides, so that claims can go in
  // consecutive cycles
  assign turn_valid = valid_q[0];
  assign turn_retry = entry_q[0][3];
  assign turn_core = entry_q[0][2:0];
  assign next_valid = valid_q[1];
  assign next_retry = entry_q[1][3];
  assign next_core = entry_q[1][2:0];

  // The retry engine asks while it holds a claim, whatever its count
  assign retry_claimed = claimed_q[CORES];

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

  // The claims fill the queue from its head, each one once
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (valid_q & (valid_q + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $countones(valid_q) == $countones(claimed_q));
`endif

endmodule
