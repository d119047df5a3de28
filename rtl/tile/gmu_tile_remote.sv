// Remote transaction entries
module gmu_tile_remote
  import gmu_pkg::*;
  import gmu_tile_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [6:0]      node_id,

  // Incoming request flits
  input  logic            request_valid,
  input  flit_body_t   request,
  output logic            request_taken,

  // Lock ops for lane 1
  output logic            lock_valid,
  output lock_op_t        lock_op,
  input  logic            lock_taken,

  // Lock results of every result lane. Only the remote flag and the entry
  // of the tag matter here.
  input  logic [RESULT_LANES-1:0]      result_valid,
  input  logic [RESULT_LANES-1:0][2:0] result_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lock_tag_t [RESULT_LANES-1:0] result_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory requests
  output logic            memory_push,
  output remote_request_t memory_request,
  input  logic            memory_full,

  // Memory completions
  input  logic            completion_valid,
  input  completion_t     completion,
  output logic            completion_taken,

  // Response flits
  output logic            response_valid,
  output flit_t           response,
  input  logic            response_taken
);

  typedef struct packed {
    logic [6:0]  src;
    source_tag_t tag;
    logic [3:0]  size_offset;
  } return_address_t;

  typedef struct packed {
    logic [6:0]  dst;
    logic [6:0]  src;
    source_tag_t tag;
    logic [2:0]  op;
    logic [3:0]  size_offset;
    logic [63:0] data;
  } response_body_t;

  return_address_t       return_address [ENTRIES];
  return_address_t       request_address;
  logic [ENTRIES-1:0]    busy;
  logic [ENTRIES-1:0]    done;
  logic [ENTRIES-1:0]    answered;
  logic [2:0]            answer [ENTRIES];
  logic [2:0]            done_status [ENTRIES];
  logic [ENTRIES-1:0]    free_one_hot;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  any_free;
  logic                  request_bad;
  logic                  request_memory;
  logic                  lock_free;
  logic                  take_memory;
  logic                  take_lock;
  logic                  allocate;
  logic                  response_free;
  logic                  arrival_valid;
  logic                  arrival_next;
  logic                  pick_valid;
  logic [ENTRIES-1:0]    done_left;
  logic [ENTRIES-1:0]    read_select;
  logic [ENTRIES-1:0]    select_above;
  logic [ENTRIES-1:0]    after_last;
  logic [ENTRIES-1:0]    pick_stay;
  logic [ENTRIES-1:0]    pick_next;
  logic                  last_completion;
  logic                  last_done;
  logic                  error_waiting;
  logic                  error_first;
  logic                  capture;
  logic                  load_completion;
  logic                  load_done;
  logic                  load_bad;
  return_address_t       selected;
  logic [2:0]            selected_status;
  logic                  response_owned;
  logic [ENTRY_BITS-1:0] response_entry;
  response_body_t        response_raw;
  logic [1:0]            response_size;
  logic [2:0]            response_offset;

  // Lowest set bit within the mask, or the lowest of all when none is
  function automatic logic [ENTRIES-1:0] first_after(input logic [ENTRIES-1:0] bits,
                                                     input logic [ENTRIES-1:0] mask);
    return ((bits & mask) != '0) ? lowest_one(bits & mask) : lowest_one(bits);
  endfunction

  // Bits above the set bit of a one-hot vector
  function automatic logic [ENTRIES-1:0] bits_above(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRIES-1:0] seen;
    seen = one_hot;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen << 1;
  endfunction

  // Take the lowest free entry
  assign free_one_hot = lowest_one(~busy);
  assign free_entry = one_hot_index(free_one_hot);
  assign any_free = (busy != '1);

  // Classify the request at the buffer head
  assign request_bad = (request.dst != node_id) | (request.op > FOP_UNLOCK) | (request.size_offset == 4'd0);
  assign request_memory = (request.op == FOP_LOAD) | (request.op == FOP_STORE);

  assign lock_free = ~lock_valid | lock_taken;
  assign response_free = ~response_valid | response_taken;

  // Serve completions, lock answers and bad requests in turn, in that order
  // from the one after the last kind loaded, skipping a kind that has none
  // waiting. A bad request is answered straight from the buffer head and
  // keeps no entry, but it still waits while every entry is taken.
  assign error_waiting = request_valid & request_bad & any_free;
  assign error_first = error_waiting & (last_done | last_completion & arrival_valid);

  assign load_completion = arrival_valid & response_free & ~error_first;
  assign load_done = ~arrival_valid & pick_valid & response_free & ~error_first;
  assign load_bad = error_waiting & response_free & (error_first | ~arrival_valid & ~pick_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_completion <= 1'b0;
      last_done <= 1'b0;
    end else if (load_completion || load_done || load_bad) begin
      last_completion <= load_completion;
      last_done <= load_done;
    end
  end

  // Register the entry to answer a cycle ahead as a one-hot select, so that
  // each entry's return address is gated by a register beside it. A memory
  // completion comes from the far side of the lock partition, and only its
  // entry number is taken on arrival. Its status and data stay in the AXI4
  // master's register until the flit is loaded, which pops it. After a
  // completion, the next one is taken only with or after a waiting lock
  // answer.
  assign capture = ~arrival_valid & completion_valid & (~last_completion | ~pick_valid | load_done);
  assign arrival_next = arrival_valid ? ~load_completion : capture;
  assign done_left = done & ~({ENTRIES{load_done}} & read_select);

  // Pick lock answers round-robin, from the entry after the one last loaded.
  // Both picks are formed ahead, so that the response credit only chooses
  // between them.
  assign select_above = bits_above(read_select);
  assign pick_stay = first_after(done, after_last);
  assign pick_next = first_after(done & ~read_select, select_above);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      pick_valid <= 1'b0;
      after_last <= '1;
    end else begin
      arrival_valid <= arrival_next;
      pick_valid <= (done_left != '0);
      if (load_done) begin
        after_last <= select_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_select <= ENTRIES'(1) << completion.entry;
    end else if (!arrival_valid || load_completion) begin
      read_select <= load_done ? pick_next : pick_stay;
    end
  end

  // Take an entry for every request before it leaves the receive buffer. A
  // lock op's entry keeps its result until the response flit is sent, so a
  // result never waits for a response credit. With every entry taken, the
  // request stays in the buffer, which holds back request credits.
  assign take_memory = request_valid & ~request_bad & request_memory & any_free & ~memory_full;
  assign take_lock = request_valid & ~request_bad & ~request_memory & any_free & lock_free;
  assign allocate = take_memory | take_lock;
  assign request_taken = allocate | load_bad;
  assign completion_taken = load_completion;

  // Match lock results to entries. An entry has one lock op in flight, so
  // at most one lane answers it in a cycle.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      answered[entry] = 1'b0;
      answer[entry] = '0;
      for (int lane = 0; lane < RESULT_LANES; lane++) begin
        if (result_valid[lane] && result_tag[lane].remote && result_tag[lane].entry == ENTRY_BITS'(entry)) begin
          answered[entry] = 1'b1;
          answer[entry] = answer[entry] | result_status[lane];
        end
      end
    end
  end

  // Track entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      done <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_one_hot[entry]) begin
          busy[entry] <= 1'b1;
        end else if (response_taken && response_owned && response_entry == ENTRY_BITS'(entry)) begin
          busy[entry] <= 1'b0;
        end
        if (answered[entry]) begin
          done[entry] <= 1'b1;
        end else if (load_done && read_select[entry]) begin
          done[entry] <= 1'b0;
        end
      end
    end
  end

  // Keep return addresses and lock answers. The buffer head is written into
  // the lowest free entry whether or not it is taken, which keeps the request
  // checks out of the write enables. A free entry's contents are never read.
  assign request_address.src = request.src;
  assign request_address.tag = request.tag;
  assign request_address.size_offset = request.size_offset;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free_one_hot[entry]) begin
        return_address[entry] <= request_address;
      end
      if (answered[entry]) begin
        done_status[entry] <= answer[entry];
      end
    end
  end

  // Send memory ops with the entry as AXI ID
  assign memory_push = take_memory;

  always_comb begin
    memory_request.entry = free_entry;
    memory_request.store = (request.op == FOP_STORE);
    memory_request.size_offset = request.size_offset;
    memory_request.addr = request.addr;
    memory_request.data = request.data;
  end

  // Send lock ops with the entry in the tag, owner {src, unit, core, thread}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
    end else if (lock_free) begin
      lock_valid <= take_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (take_lock) begin
      lock_op.code <= lock_code(request.op);
      lock_op.addr <= request.addr;
      lock_op.owner <= {request.src, request.tag.unit, request.tag.core, request.tag.thread};
      lock_op.tag.remote <= 1'b1;
      lock_op.tag.retry <= 1'b0;
      lock_op.tag.seq <= 1'b0;
      lock_op.tag.entry <= free_entry;
    end
  end

  // Read the selected entry
  always_comb begin
    selected = '0;
    selected_status = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      selected = selected | ({$bits(return_address_t){read_select[entry]}} & return_address[entry]);
      selected_status = selected_status | ({3{read_select[entry]}} & done_status[entry]);
    end
  end

  // Load the response flit register. Load data is aligned on the way out,
  // with size and offset decoded ahead to shorten that path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_free) begin
      response_valid <= load_completion | load_done | load_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (load_bad) begin
      response_raw.dst <= request.src;
      response_raw.src <= request.dst;
      response_raw.tag <= request.tag;
      response_raw.op <= RS_ERROR;
      response_raw.size_offset <= request.size_offset;
      response_raw.data <= '0;
      response_size <= access_size(request.size_offset);
      response_offset <= access_offset(request.size_offset);
      response_owned <= 1'b0;
    end else if (load_completion || load_done) begin
      response_raw.dst <= selected.src;
      response_raw.src <= node_id;
      response_raw.tag <= selected.tag;
      response_raw.op <= load_completion ? completion.status : selected_status;
      response_raw.size_offset <= selected.size_offset;
      response_raw.data <= load_completion ? completion.data : '0;
      response_size <= access_size(selected.size_offset);
      response_offset <= access_offset(selected.size_offset);
      response_owned <= 1'b1;
      response_entry <= one_hot_index(read_select);
    end
  end

  // Send address 0, because a requester matches its response by the tag alone
  always_comb begin
    response.spare = 1'b0;
    response.dst = response_raw.dst;
    response.src = response_raw.src;
    response.tag = response_raw.tag;
    response.op = response_raw.op;
    response.size_offset = response_raw.size_offset;
    response.addr = '0;
    response.data = align_load(response_raw.data, response_size, response_offset);
  end

endmodule
