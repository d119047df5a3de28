// Access unit partition
module gmu_access
  import gmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [CORES-1:0]                    core_req_valid,
  output logic [CORES-1:0]                    core_req_ready,
  input  logic [CORES*REQ_BITS-1:0]           core_req_data,
  output logic [CORES-1:0]                    core_rsp_valid,
  input  logic [CORES-1:0]                    core_rsp_ready,
  output logic [CORES*RSP_BITS-1:0]           core_rsp_data,
  output logic [CORES-1:0]                    core_irq,
  output logic [CORES-1:0]                    core_next_valid,
  output logic [CORES*4-1:0]                  core_next_tid,

  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [1:0]                          req_dest,
  output logic [2:0]                          req_op,
  output logic [6:0]                          req_node,
  output logic [2:0]                          req_core,
  output logic [3:0]                          req_thread,
  output logic                                req_seq,
  output logic                                req_retry,
  output logic [3:0]                          req_size_offset,
  output logic [31:0]                         req_addr,
  output logic [63:0]                         req_data,

  input  logic                                rsp_valid,
  input  logic                                rsp_slot,
  input  logic [2:0]                          rsp_core,
  input  logic [3:0]                          rsp_thread,
  input  logic                                rsp_seq,
  input  logic [2:0]                          rsp_status,
  input  logic [63:0]                         rsp_data,
  output logic                                rsp_dropped,

  input  logic [6:0]                          cfg_node_id,
  input  logic [2:0]                          cfg_node_bits,
  input  logic [KEY_MASKS*GRANULE_BITS-1:0]   cfg_key_mask,
  input  logic [9:0]                          cfg_backoff,
  // The unit number is carried by the tile's switch port, so the unit itself needs no copy
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                          cfg_unit_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int ENTRY_BITS = 121;

  logic                              reset_n_q;
  logic                              started_q;

  logic [6:0]                        node_id_q;
  logic [2:0]                        node_bits_q;
  logic [KEY_MASKS*GRANULE_BITS-1:0] key_mask_q;
  logic [9:0]                        backoff_q;

  logic                              rsp_valid_q;
  logic                              rsp_slot_q;
  logic [2:0]                        rsp_core_q;
  logic [3:0]                        rsp_thread_q;
  logic                              rsp_seq_q;
  logic [2:0]                        rsp_status_q;
  logic [63:0]                       rsp_data_q;

  logic [CORES-1:0]                  link_held;
  logic [CORES*4-1:0]                link_op;
  logic [CORES*4-1:0]                link_thread;
  logic [CORES*2-1:0]                link_size;
  logic [CORES*48-1:0]               link_address;
  logic [CORES*64-1:0]               link_store_data;
  logic [CORES-1:0]                  link_fresh_q;
  logic [CORES*3-1:0]                link_bits_q;
  logic [CORES*7-1:0]                link_home_q;
  logic [CORES*3-1:0]                link_bits;
  logic [CORES*7-1:0]                scrambled_home;
  logic [CORES*7-1:0]                link_home;
  logic [CORES*4-1:0]                link_size_offset;
  logic [CORES-1:0]                  link_error;
  logic [CORES-1:0]                  link_grant;
  logic [CORES-1:0]                  requeue;
  logic                              turn_valid;
  logic                              turn_retry;
  logic [2:0]                        turn_core;
  logic                              next_valid;
  logic                              next_retry;
  logic [2:0]                        next_core;
  logic [CORES-1:0]                  answer_valid;
  logic [3:0]                        answer_status;
  logic [63:0]                       answer_data;
  logic [CORES-1:0]                  direct_valid;

  logic                              retry_request;
  logic                              retry_claimed;
  logic                              retry_grant;
  logic [6:0]                        retry_slot;
  logic                              retry_sent;
  logic [6:0]                        sent_slot;
  logic                              wait_entered;

  logic                              request_space;
  logic                              request_push;
  logic [ENTRY_BITS-1:0]             request_entry;
  logic [ENTRY_BITS-1:0]             req_entry;

  logic [SLOTS-1:0]                  slot_ready;
  logic [SLOTS-1:0]                  slot_lock_wait;

  // Reset and configuration registers
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    node_id_q <= cfg_node_id;
    node_bits_q <= cfg_node_bits;
    key_mask_q <= cfg_key_mask;
    backoff_q <= cfg_backoff;
  end

  // Response input register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_slot_q <= rsp_slot;
    rsp_core_q <= rsp_core;
    rsp_thread_q <= rsp_thread;
    rsp_seq_q <= rsp_seq;
    rsp_status_q <= rsp_status;
    rsp_data_q <= rsp_data;
  end

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      direct_valid[k] = rsp_valid_q & ~rsp_slot_q & (rsp_core_q == 3'(k));
    end
  end

  // Links and scramblers
  for (genvar k = 0; k < CORES; k++) begin : g_link
    gmu_access_link u_link (
      .clk            (clk),
      .reset_n        (reset_n_q),
      .started        (started_q),
      .core_req_valid (core_req_valid[k]),
      .core_req_ready (core_req_ready[k]),
      .core_req_data  (core_req_data[k*REQ_BITS +: REQ_BITS]),
      .core_rsp_valid (core_rsp_valid[k]),
      .core_rsp_ready (core_rsp_ready[k]),
      .core_rsp_data  (core_rsp_data[k*RSP_BITS +: RSP_BITS]),
      .core_irq       (core_irq[k]),
      .held           (link_held[k]),
      .op             (link_op[k*4 +: 4]),
      .thread         (link_thread[k*4 +: 4]),
      .size           (link_size[k*2 +: 2]),
      .address        (link_address[k*48 +: 48]),
      .store_data     (link_store_data[k*64 +: 64]),
      .taken          (link_grant[k]),
      .requeue        (requeue[k]),
      .answer_valid   (answer_valid[k]),
      .answer_status  (answer_status),
      .answer_data    (answer_data),
      .direct_valid   (direct_valid[k]),
      .direct_status  (rsp_status_q),
      .direct_data    (rsp_data_q)
    );

    // Place the request with the values of its acceptance cycle. The link
    // can wait many cycles for a grant, so the node bits and the home node
    // are kept from the cycle after acceptance, while a later write may
    // already be on its way to the configuration registers.
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        link_fresh_q[k] <= 1'b0;
      end else begin
        link_fresh_q[k] <= core_req_valid[k] & core_req_ready[k];
      end
    end

    always_ff @(posedge clk) begin
      if (link_fresh_q[k]) begin
        link_bits_q[k*3 +: 3] <= node_bits_q;
        link_home_q[k*7 +: 7] <= scrambled_home[k*7 +: 7];
      end
    end

    assign link_bits[k*3 +: 3] = link_fresh_q[k] ? node_bits_q : link_bits_q[k*3 +: 3];
    assign link_home[k*7 +: 7] = link_fresh_q[k] ? scrambled_home[k*7 +: 7] : link_home_q[k*7 +: 7];

    gmu_access_scrambler u_scrambler (
      .op          (link_op[k*4 +: 4]),
      .size        (link_size[k*2 +: 2]),
      .address     (link_address[k*48 +: 48]),
      .node_bits   (link_bits[k*3 +: 3]),
      .key_mask    (key_mask_q),
      .home        (scrambled_home[k*7 +: 7]),
      .size_offset (link_size_offset[k*4 +: 4]),
      .error       (link_error[k])
    );
  end

  // Arbiter
  gmu_access_arbiter u_arbiter (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .turn_valid    (turn_valid),
    .turn_retry    (turn_retry),
    .turn_core     (turn_core),
    .next_valid    (next_valid),
    .next_retry    (next_retry),
    .next_core     (next_core),
    .request_space (request_space),
    .link_request  (link_held),
    .retry_request (retry_request),
    .link_grant    (link_grant),
    .retry_grant   (retry_grant)
  );

  // Thread table
  gmu_access_table #(.ENTRY_BITS(ENTRY_BITS)) u_table (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .node_id            (node_id_q),
    .link_grant         (link_grant),
    .link_op            (link_op),
    .link_thread        (link_thread),
    .link_bits          (link_bits),
    .link_home          (link_home),
    .link_address       (link_address),
    .link_size_offset   (link_size_offset),
    .link_error         (link_error),
    .link_store_data    (link_store_data),
    .retry_grant        (retry_grant),
    .retry_slot         (retry_slot),
    .requeue            (requeue),
    .turn_valid         (turn_valid),
    .turn_retry         (turn_retry),
    .turn_core          (turn_core),
    .next_valid         (next_valid),
    .next_retry         (next_retry),
    .next_core          (next_core),
    .retry_claimed      (retry_claimed),
    .answer_valid       (answer_valid),
    .answer_status      (answer_status),
    .answer_data        (answer_data),
    .request_space      (request_space),
    .request_push       (request_push),
    .request_entry      (request_entry),
    .retry_sent         (retry_sent),
    .sent_slot          (sent_slot),
    .response_valid     (rsp_valid_q),
    .response_to_slot   (rsp_slot_q),
    .response_core      (rsp_core_q),
    .response_thread    (rsp_thread_q),
    .response_seq       (rsp_seq_q),
    .response_status    (rsp_status_q),
    .response_data      (rsp_data_q),
    .rsp_dropped        (rsp_dropped),
    .wait_entered       (wait_entered),
    .slot_ready         (slot_ready),
    .slot_lock_wait     (slot_lock_wait)
  );

  // Lock retry
  gmu_access_retry u_retry (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .backoff       (backoff_q),
    .lock_wait     (slot_lock_wait),
    .wait_entered  (wait_entered),
    .retry_sent    (retry_sent),
    .sent_slot     (sent_slot),
    .retry_claimed (retry_claimed),
    .retry_request (retry_request),
    .retry_grant   (retry_grant),
    .retry_slot    (retry_slot)
  );

  // Request port
  gmu_access_request_queue #(.WIDTH(ENTRY_BITS)) u_request_queue (
    .clk        (clk),
    .reset_n    (reset_n_q),
    .space      (request_space),
    .push       (request_push),
    .push_entry (request_entry),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_entry  (req_entry)
  );

  assign {req_dest,
          req_op,
          req_node,
          req_core,
          req_thread,
          req_seq,
          req_retry,
          req_size_offset,
          req_addr,
          req_data} = req_entry;

  // Pickers
  for (genvar k = 0; k < CORES; k++) begin : g_picker
    gmu_access_picker u_picker (
      .clk             (clk),
      .reset_n         (reset_n_q),
      .ready_slots     (slot_ready[k*THREADS +: THREADS]),
      .last_thread     (link_thread[k*4 +: 4]),
      .core_next_valid (core_next_valid[k]),
      .core_next_tid   (core_next_tid[k*4 +: 4])
    );
  end

  assign scan_out = '0;

endmodule
