// Access unit request arbiter
module gmu_access_arbiter
  import gmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             turn_valid,
  input  logic             turn_retry,
  input  logic [2:0]       turn_core,
  input  logic [CORES-1:0] link_request,
  input  logic             retry_request,
  output logic [CORES-1:0] link_grant,
  output logic             retry_grant
);

  logic [CORES-1:0] after_last_q;
  logic [CORES-1:0] masked;
  logic [CORES-1:0] first_masked;
  logic [CORES-1:0] first_any;
  logic [CORES-1:0] round_robin;
  logic [2:0]       waited_q;
  logic             retry_turn;
  logic [CORES-1:0] turn_link;

  // Pick the first link after the last winner
  assign masked = link_request & after_last_q;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = link_request & (~link_request + 1'b1);
  assign round_robin = (|masked) ? first_masked : first_any;

  // A waiting retry goes in a cycle without link requests, or after seven lost
  // cycles. The count holds at seven until the retry is granted: a request that
  // holds the port's turn can take the eighth cycle, and the retry then takes
  // the next one without a turn
  assign retry_turn = ~|link_request | (&waited_q);

  // Serve the holder of the request port's turn first, and leave the
  // round-robin order where it was. While the holder is not asking, the
  // others go on as usual, so that a decision that must wait behind the
  // holder takes its own claim.
  assign turn_link = {CORES{turn_valid & ~turn_retry}} & (CORES'(1) << turn_core) & link_request;
  assign retry_grant = retry_request & ((turn_valid & turn_retry) | (~(|turn_link) & retry_turn));
  assign link_grant = retry_grant ? '0 : (|turn_link) ? turn_link : round_robin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last_q <= '1;
      waited_q <= '0;
    end else begin
      if ((|link_grant) & ~(|turn_link)) begin
        after_last_q <= ~((link_grant << 1) - 1'b1);
      end
      if (retry_request & ~retry_grant) begin
        waited_q <= waited_q + {2'b0, ~&waited_q};
      end else begin
        waited_q <= '0;
      end
    end
  end

endmodule
