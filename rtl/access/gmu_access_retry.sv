// Access unit lock retry engine
module gmu_access_retry
  import gmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [9:0]       backoff,

  input  logic [SLOTS-1:0] lock_wait,
  input  logic             wait_entered,
  input  logic             retry_sent,
  input  logic [6:0]       sent_slot,
  input  logic             retry_claimed,

  output logic             retry_request,
  input  logic             retry_grant,
  output logic [6:0]       retry_slot
);

  logic [9:0]       elapsed_q;
  logic [6:0]       last_q;
  logic             found;
  // Bit 7 of the index only tells which copy of the waiting slots was hit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       next_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             candidate_valid_q;
  logic             in_stage_q;
  logic [SLOTS-1:0] after_last;

  // Count cycles since a slot entered LOCK_WAIT or a retry was sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      elapsed_q <= '0;
      last_q <= '1;
    end else begin
      if (wait_entered | retry_sent) begin
        elapsed_q <= '0;
      end else if (~&elapsed_q) begin
        elapsed_q <= elapsed_q + 1'b1;
      end
      if (retry_sent) begin
        last_q <= sent_slot;
      end
    end
  end

  // Find the next waiting slot after the last one retried
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      after_last[i] = 7'(i) > last_q;
    end
  end

  gmu_access_first_set #(.WIDTH(2 * SLOTS)) u_first (
    .bits  ({lock_wait, lock_wait & after_last}),
    .found (found),
    .index (next_slot)
  );

  // The candidate is a cycle old, so the table checks its state again when it is picked
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid_q <= 1'b0;
      retry_slot <= '0;
      in_stage_q <= 1'b0;
    end else begin
      candidate_valid_q <= found;
      retry_slot <= next_slot[6:0];
      in_stage_q <= retry_grant;
    end
  end

  // Ask once BACKOFF cycles have passed, and keep asking while a retry held
  // back at the request port holds a claim there, whatever the count: a
  // later write of BACKOFF changes no held request's place. Hold off while a
  // retry is still deciding, to avoid a second retry of the same slot.
  assign retry_request = candidate_valid_q & (retry_claimed | (elapsed_q >= backoff)) & ~in_stage_q;

endmodule
