// Access unit thread table
module gmu_access_table
  import gmu_pkg::*;
#(
  parameter int ENTRY_BITS = 121
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [6:0]            node_id,

  input  logic [CORES-1:0]      link_grant,
  input  logic [CORES*4-1:0]    link_op,
  input  logic [CORES*4-1:0]    link_thread,
  input  logic [CORES*3-1:0]    link_bits,
  input  logic [CORES*7-1:0]    link_home,
  input  logic [CORES*48-1:0]   link_address,
  input  logic [CORES*4-1:0]    link_size_offset,
  input  logic [CORES-1:0]      link_error,
  input  logic [CORES*64-1:0]   link_store_data,
  input  logic                  retry_grant,
  input  logic [6:0]            retry_slot,

  output logic [CORES-1:0]      requeue,
  output logic                  turn_valid,
  output logic                  turn_retry,
  output logic [2:0]            turn_core,
  output logic                  next_valid,
  output logic                  next_retry,
  output logic [2:0]            next_core,
  output logic                  retry_claimed,
  output logic [CORES-1:0]      answer_valid,
  output logic [3:0]            answer_status,
  output logic [63:0]           answer_data,
  input  logic                  request_space,
  output logic                  request_push,
  output logic [ENTRY_BITS-1:0] request_entry,
  output logic                  retry_sent,
  output logic [6:0]            sent_slot,

  input  logic                  response_valid,
  input  logic                  response_to_slot,
  input  logic [2:0]            response_core,
  input  logic [3:0]            response_thread,
  input  logic                  response_seq,
  input  logic [2:0]            response_status,
  input  logic [63:0]           response_data,
  output logic                  rsp_dropped,
  output logic                  wait_entered,

  output logic [SLOTS-1:0]      slot_ready,
  output logic [SLOTS-1:0]      slot_lock_wait
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] LOCK_WAIT = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  localparam int RECORD_BITS = 60;

  // A request that is not answered ERROR has a zero global address above bit 41
  localparam int ADDRESS_BITS = 42;

  // Slot state
  logic [1:0]             state_q [SLOTS];
  logic [SLOTS-1:0]       seq_q;
  logic [2:0]             status_q [SLOTS];

  // Pick
  logic                   pick_valid;
  logic [6:0]             pick_slot;
  logic [3:0]             pick_op;
  logic [2:0]             pick_bits;
  logic [6:0]             pick_home;
  logic [ADDRESS_BITS-1:0] pick_address;
  logic [3:0]             pick_size_offset;
  logic                   pick_error;
  logic [63:0]            pick_data;
  logic [1:0]             pick_state;
  logic                   pick_seq;
  logic [2:0]             pick_status;

  // Stage
  logic                   stage_valid_q;
  logic                   stage_retry_q;
  logic [6:0]             stage_slot_q;
  logic [2:0]             stage_core;
  logic [3:0]             stage_op_q;
  logic [2:0]             stage_bits_q;
  logic [6:0]             stage_home_q;
  logic [ADDRESS_BITS-1:0] stage_address_q;
  logic [3:0]             stage_size_offset_q;
  logic                   stage_error_q;
  logic [63:0]            stage_data_q;
  logic [1:0]             stage_state_q;
  logic                   stage_seq_q;
  logic [2:0]             stage_status_q;

  // Stored record
  logic [RECORD_BITS-1:0] stored;
  logic [63:0]            stored_data;
  logic [3:0]             stored_op;
  logic [3:0]             stored_size_offset;
  logic [2:0]             stored_bits;
  logic [6:0]             stored_home;
  logic [ADDRESS_BITS-1:0] stored_address;

  // Decision
  logic                   is_link;
  logic                   is_retry;
  logic                   lock_op;
  logic                   same_request;
  logic                   needs_request;
  logic                   go;
  logic                   turn_holder;
  logic                   dropped;
  logic                   answer;
  logic [3:0]             decided_status;
  logic [63:0]            decided_data;
  logic                   state_write;
  logic [1:0]             decided_state;
  logic                   flip;
  logic                   store;
  logic                   status_write;
  logic [1:0]             destination;
  logic [2:0]             flit_op;
  logic [6:0]             request_node;
  logic [3:0]             request_size_offset;
  logic [2:0]             placed_bits;
  logic [ADDRESS_BITS-1:3] placed_address;
  logic [28:0]            local_granule;
  logic [31:0]            request_address;

  // Response
  logic [6:0]             response_slot;
  logic                   slot_response;
  logic                   taken;
  logic                   denied;
  logic                   enter_wait;
  logic                   stage_late_q;
  logic                   filled;

  // Select the winner and its slot state
  assign pick_valid = (|link_grant) | retry_grant;

  always_comb begin
    pick_slot = retry_grant ? retry_slot : '0;
    pick_state = retry_grant ? state_q[retry_slot] : '0;
    pick_seq = retry_grant & seq_q[retry_slot];
    pick_status = retry_grant ? status_q[retry_slot] : '0;
    // A retry picks no link, so it carries LOCK and zero store data
    pick_op = retry_grant ? OP_LOCK : '0;
    pick_bits = '0;
    pick_home = '0;
    pick_address = '0;
    pick_size_offset = '0;
    pick_error = 1'b0;
    pick_data = '0;
    for (int k = 0; k < CORES; k++) begin
      pick_slot |= {7{link_grant[k]}} & {3'(k), link_thread[k*4 +: 4]};
      pick_state |= {2{link_grant[k]}} & state_q[{3'(k), link_thread[k*4 +: 4]}];
      pick_seq |= link_grant[k] & seq_q[{3'(k), link_thread[k*4 +: 4]}];
      pick_status |= {3{link_grant[k]}} & status_q[{3'(k), link_thread[k*4 +: 4]}];
      pick_op |= {4{link_grant[k]}} & link_op[k*4 +: 4];
      pick_bits |= {3{link_grant[k]}} & link_bits[k*3 +: 3];
      pick_home |= {7{link_grant[k]}} & link_home[k*7 +: 7];
      pick_address |= {ADDRESS_BITS{link_grant[k]}} & link_address[k*48 +: ADDRESS_BITS];
      pick_size_offset |= {4{link_grant[k]}} & link_size_offset[k*4 +: 4];
      pick_error |= link_grant[k] & link_error[k];
      pick_data |= {64{link_grant[k]}} & link_store_data[k*64 +: 64];
    end
  end

  // Stage register, read at the same edge as the SRAMs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
      stage_retry_q <= 1'b0;
      stage_late_q <= 1'b0;
    end else begin
      stage_valid_q <= pick_valid;
      stage_retry_q <= retry_grant;
      stage_late_q <= retry_grant & enter_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage_slot_q <= pick_slot;
      stage_op_q <= pick_op;
      stage_bits_q <= pick_bits;
      stage_home_q <= pick_home;
      stage_address_q <= pick_address;
      stage_size_offset_q <= pick_size_offset;
      stage_error_q <= pick_error;
      stage_data_q <= pick_data;
      stage_state_q <= pick_state;
      stage_seq_q <= pick_seq;
      stage_status_q <= pick_status;
    end
  end

  // Address and data SRAMs
  gmu_regfile #(.WIDTH(RECORD_BITS)) u_address_sram (
    .clk           (clk),
    .read_enable   (pick_valid),
    .read_address  (pick_slot),
    .read_data     (stored),
    .write_enable  (store & go),
    .write_address (stage_slot_q),
    .write_data    ({stage_op_q, stage_size_offset_q, stage_bits_q, stage_home_q, stage_address_q})
  );

  gmu_regfile #(.WIDTH(64)) u_data_sram (
    .clk           (clk),
    .read_enable   (pick_valid),
    .read_address  (pick_slot),
    .read_data     (stored_data),
    .write_enable  (filled),
    .write_address (response_slot),
    .write_data    (response_data)
  );

  assign stored_op = stored[59:56];
  assign stored_size_offset = stored[55:52];
  assign stored_bits = stored[51:49];
  assign stored_home = stored[48:42];
  assign stored_address = stored[41:0];

  // Decide
  assign stage_core = stage_slot_q[6:4];
  assign is_link = stage_valid_q & ~stage_retry_q;
  assign is_retry = stage_valid_q & stage_retry_q;
  assign lock_op = stage_op_q == OP_LOCK || stage_op_q == OP_TRYLOCK || stage_op_q == OP_UNLOCK;

  // Compare global addresses, which a change of the configuration values
  // leaves alone. A reissued YIELD matches whatever its address.
  assign same_request = stored_op == stage_op_q
                   && (stored_op == OP_YIELD || stored_address == stage_address_q);

  always_comb begin
    needs_request = 1'b0;
    answer = 1'b0;
    decided_status = ST_ERROR;
    decided_data = '0;
    state_write = 1'b0;
    decided_state = IDLE;
    flip = 1'b0;
    store = 1'b0;
    status_write = 1'b0;
    destination = DEST_NETWORK;
    if (is_link) begin
      if (stage_error_q) begin
        answer = 1'b1;
      end else begin
        case (stage_state_q)
          PENDING, LOCK_WAIT: begin
            answer = 1'b1;
            decided_status = ST_DEFERRED;
          end
          READY: begin
            answer = 1'b1;
            if (same_request) begin
              decided_status = {1'b0, stage_status_q};
              decided_data = (stage_op_q == OP_LOAD && stage_status_q == RS_OK) ? stored_data : '0;
              state_write = 1'b1;
              decided_state = IDLE;
            end
          end
          default: begin
            if (stage_op_q == OP_YIELD) begin
              answer = 1'b1;
              decided_status = ST_DEFERRED;
              state_write = 1'b1;
              decided_state = READY;
              store = 1'b1;
              status_write = 1'b1;
            end else if (stage_home_q == node_id) begin
              needs_request = 1'b1;
              destination = lock_op ? DEST_LOCK : DEST_MEMORY;
              store = lock_op;
            end else begin
              needs_request = 1'b1;
              answer = 1'b1;
              decided_status = ST_DEFERRED;
              state_write = 1'b1;
              decided_state = PENDING;
              flip = 1'b1;
              store = 1'b1;
            end
          end
        endcase
      end
    end
    // A retry granted in the cycle in which a slot enters LOCK_WAIT is not
    // sent, because that entry starts the retry's BACKOFF again
    if (is_retry && stage_state_q == LOCK_WAIT && !stage_late_q) begin
      needs_request = 1'b1;
      state_write = 1'b1;
      decided_state = PENDING;
      flip = 1'b1;
      destination = (stored_home == node_id) ? DEST_LOCK : DEST_NETWORK;
    end
  end

  // Drop a decision that finds the request port full, or that needs the
  // port while another decision holds its turn, so that its link asks
  // again. Every dropped decision keeps a claim in the order it was first
  // dropped, and the oldest claim holds the turn until it goes. A decision
  // that lost its place would wait again behind the links, however long the
  // port stays busy.
  assign turn_holder = turn_valid & (stage_retry_q ? turn_retry : ~turn_retry & turn_core == stage_core);
  assign go = ~needs_request | (request_space & (~turn_valid | turn_holder));
  assign dropped = needs_request & ~go;

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      requeue[k] = is_link & dropped & (stage_core == 3'(k));
    end
  end

  gmu_access_claims u_claims (
    .clk              (clk),
    .reset_n          (reset_n),
    .decision_valid   (stage_valid_q),
    .decision_retry   (stage_retry_q),
    .decision_core    (stage_core),
    .decision_dropped (dropped),
    .wait_entered     (enter_wait),
    .turn_valid       (turn_valid),
    .turn_retry       (turn_retry),
    .turn_core        (turn_core),
    .next_valid       (next_valid),
    .next_retry       (next_retry),
    .next_core        (next_core),
    .retry_claimed    (retry_claimed)
  );

  // Build the request
  always_comb begin
    case (stage_op_q)
      OP_LOAD: flit_op = FOP_LOAD;
      OP_STORE: flit_op = FOP_STORE;
      OP_LOCK: flit_op = FOP_LOCK;
      OP_TRYLOCK: flit_op = FOP_TRYLOCK;
      default: flit_op = FOP_UNLOCK;
    endcase
  end

  // Send a retry to the home node and local address of its stored LOCK
  assign request_node = stage_retry_q ? stored_home : stage_home_q;
  assign request_size_offset = stage_retry_q ? stored_size_offset : stage_size_offset_q;
  assign placed_bits = stage_retry_q ? stored_bits : stage_bits_q;
  assign placed_address = stage_retry_q ? stored_address[ADDRESS_BITS-1:3] : stage_address_q[ADDRESS_BITS-1:3];

  // Drop the node bits from the local doubleword address
  assign local_granule = 29'(placed_address[ADDRESS_BITS-1:6] >> placed_bits);
  assign request_address = {local_granule[28:0], placed_address[5:3]};
  assign request_push = needs_request & go;
  assign request_entry = {destination,
                          flit_op,
                          request_node,
                          stage_slot_q,
                          stage_seq_q ^ flip,
                          stage_retry_q,
                          request_size_offset,
                          request_address,
                          stage_data_q};

  assign retry_sent = is_retry & request_push;
  assign sent_slot = stage_slot_q;

  // Answer register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
    end else begin
      for (int k = 0; k < CORES; k++) begin
        answer_valid[k] <= answer & go & (stage_core == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer & go) begin
      answer_status <= decided_status;
      answer_data <= decided_data;
    end
  end

  // Take a response
  assign response_slot = {response_core, response_thread};
  assign slot_response = response_valid & response_to_slot;
  assign taken = slot_response & (state_q[response_slot] == PENDING) & (seq_q[response_slot] == response_seq);
  assign denied = response_status == RS_DENIED;
  assign enter_wait = (taken & denied) | (response_valid & ~response_to_slot & denied);
  assign filled = taken & ~denied;
  assign wait_entered = enter_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_dropped <= 1'b0;
    end else begin
      rsp_dropped <= slot_response & ~taken;
    end
  end

  // Update the slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        state_q[s] <= IDLE;
        seq_q[s] <= 1'b0;
      end else begin
        if (state_write & go & (stage_slot_q == 7'(s))) begin
          state_q[s] <= decided_state;
        end
        if (flip & go & (stage_slot_q == 7'(s))) begin
          seq_q[s] <= ~seq_q[s];
        end
        if (enter_wait & (response_slot == 7'(s))) begin
          state_q[s] <= LOCK_WAIT;
        end
        if (filled & (response_slot == 7'(s))) begin
          state_q[s] <= READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (status_write & go & (stage_slot_q == 7'(s))) begin
        status_q[s] <= RS_OK;
      end
      if (filled & (response_slot == 7'(s))) begin
        status_q[s] <= response_status;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = state_q[s] == READY;
      slot_lock_wait[s] = state_q[s] == LOCK_WAIT;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset of four cycles or more, because a netlist's
  // flops start at random values. The tile's reset synchronizers among them
  // can give a unit a cycle or two of reset at power-up and then release it
  // before the chip's reset reaches it.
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

  // A decision and a response never change one slot at the same edge
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                   !(state_write && go && (enter_wait || filled) && stage_slot_q == response_slot));
`endif

endmodule
