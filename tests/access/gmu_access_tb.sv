// Access unit testbench
`timescale 1ns/1ps
module gmu_access_tb;
  import gmu_pkg::*;

  localparam int BACKOFF = 16;
  localparam int CYCLE_LIMIT = 400_000;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [CORES-1:0]                  core_req_valid = '0;
  logic [CORES-1:0]                  core_req_ready;
  logic [CORES*REQ_BITS-1:0]         core_req_data = '0;
  logic [CORES-1:0]                  core_rsp_valid;
  logic [CORES-1:0]                  core_rsp_ready = '1;
  logic [CORES*RSP_BITS-1:0]         core_rsp_data;
  logic [CORES-1:0]                  core_irq;
  logic [CORES-1:0]                  core_next_valid;
  logic [CORES*4-1:0]                core_next_tid;
  logic                              req_valid;
  logic                              req_ready = 1'b1;
  logic [1:0]                        req_dest;
  logic [2:0]                        req_op;
  logic [6:0]                        req_node;
  logic [2:0]                        req_core;
  logic [3:0]                        req_thread;
  logic                              req_seq;
  logic                              req_retry;
  logic [3:0]                        req_size_offset;
  logic [31:0]                       req_addr;
  logic [63:0]                       req_data;
  logic                              rsp_valid = 1'b0;
  logic                              rsp_slot = 1'b0;
  logic [2:0]                        rsp_core = '0;
  logic [3:0]                        rsp_thread = '0;
  logic                              rsp_seq = 1'b0;
  logic [2:0]                        rsp_status = '0;
  logic [63:0]                       rsp_data = '0;
  logic                              rsp_dropped;
  logic [6:0]                        cfg_node_id = 7'd5;
  logic [2:0]                        cfg_node_bits = 3'd3;
  logic [KEY_MASKS*GRANULE_BITS-1:0] cfg_key_mask = '0;
  logic [9:0]                        cfg_backoff = 10'(BACKOFF);
  logic [SCAN_CHAINS-1:0]            scan_out;

  gmu_access dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_data   (core_req_data),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_data   (core_rsp_data),
    .core_irq        (core_irq),
    .core_next_valid (core_next_valid),
    .core_next_tid   (core_next_tid),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_dest        (req_dest),
    .req_op          (req_op),
    .req_node        (req_node),
    .req_core        (req_core),
    .req_thread      (req_thread),
    .req_seq         (req_seq),
    .req_retry       (req_retry),
    .req_size_offset (req_size_offset),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_slot        (rsp_slot),
    .rsp_core        (rsp_core),
    .rsp_thread      (rsp_thread),
    .rsp_seq         (rsp_seq),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .rsp_dropped     (rsp_dropped),
    .cfg_node_id     (cfg_node_id),
    .cfg_node_bits   (cfg_node_bits),
    .cfg_key_mask    (cfg_key_mask),
    .cfg_backoff     (cfg_backoff),
    .cfg_unit_id     (2'd1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  typedef struct {
    logic [3:0]  status;
    logic [3:0]  thread;
    logic [63:0] data;
    int          cycle;
  } answer_t;

  typedef struct {
    logic [1:0]  dest;
    logic [2:0]  op;
    logic [6:0]  node;
    logic [2:0]  core;
    logic [3:0]  thread;
    logic        seq;
    logic        retry;
    logic [3:0]  size_offset;
    logic [31:0] addr;
    logic [63:0] data;
    int          cycle;
  } request_t;

  typedef struct {
    int          due;
    logic        slot;
    logic [2:0]  core;
    logic [3:0]  thread;
    logic        seq;
    logic [2:0]  status;
    logic [63:0] data;
  } response_t;

  int        passed = 0;
  int        failed = 0;
  int        cycle = 0;
  int        accepted = 0;
  int        dropped = 0;
  int        finished = 0;
  bit        load_running = 1'b0;
  bit        in_reset = 1'b1;
  bit        auto_tile = 1'b0;
  int        network_delay = 6;
  answer_t   answers [CORES][$];
  request_t  sent [$];
  response_t responses [$];
  bit        response_shown [CORES];
  bit        stalled;
  request_t  stalled_request;
  logic      slot_seq [SLOTS];
  int        deny_left = 0;
  logic [6:0] deny_slot = '1;
  bit        deny_every = 1'b0;
  logic [6:0] last_retried = '1;
  int        denied_at = 0;
  int        retry_gaps [$];

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Reference scrambler written from the address scrambling rules
  function automatic void scramble(input logic [47:0] address, output logic [6:0] home,
                                   output logic [31:0] local_address, output bit beyond);
    logic [41:0]    granule;
    logic [41:0]    upper;
    logic [41:0]    hashed;
    longint unsigned local_byte;
    granule = address[47:6];
    upper = granule;
    hashed = granule;
    for (int i = 0; i < int'(cfg_node_bits); i++) begin
      upper[i] = 1'b0;
    end
    for (int i = 0; i < int'(cfg_node_bits); i++) begin
      hashed[i] = granule[i] ^ (^(upper & cfg_key_mask[i*42 +: 42]));
    end
    home = '0;
    for (int i = 0; i < int'(cfg_node_bits); i++) begin
      home[i] = hashed[i];
    end
    local_byte = ((64'(granule) >> cfg_node_bits) << 6) + 64'(address[5:0]);
    beyond = (local_byte >> 3) >= 64'h1_0000_0000;
    local_address = 32'(local_byte >> 3);
  endfunction

  function automatic logic [3:0] size_offset(logic [1:0] size, logic [2:0] offset);
    case (size)
      2'd0: return 4'd8 + 4'(offset);
      2'd1: return 4'd4 + 4'(offset >> 1);
      2'd2: return 4'd2 + 4'(offset >> 2);
      default: return 4'd1;
    endcase
  endfunction

  function automatic logic [63:0] pattern(logic [31:0] address, logic [3:0] thread);
    return {address, 28'h5a5a5a5, thread} ^ 64'h0123_4567_89ab_cdef;
  endfunction

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      check(1'b0, $sformatf("watchdog: the run did not end within %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  end

  // Watch the core ports just before each edge, after the bench has driven them
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int c = 0; c < CORES; c++) begin
        if (core_req_valid[c] && core_req_ready[c]) begin
          accepted++;
        end
        if (core_rsp_valid[c]) begin
          if (!response_shown[c]) begin
            check(core_irq[c] == (core_rsp_data[c*72+68 +: 4] == ST_DEFERRED),
                  $sformatf("core %0d interrupt in the first response cycle", c));
          end else begin
            check(!core_irq[c], $sformatf("core %0d interrupt longer than one cycle", c));
          end
          response_shown[c] = 1'b1;
          if (core_rsp_ready[c]) begin
            answers[c].push_back('{core_rsp_data[c*72+68 +: 4], core_rsp_data[c*72+64 +: 4],
                                   core_rsp_data[c*72 +: 64], cycle});
            response_shown[c] = 1'b0;
          end
        end else begin
          check(!core_irq[c], $sformatf("core %0d interrupt without a response", c));
        end
      end
    end
  end

  // Watch the request port and hold it steady while stalled
  always @(posedge clk) begin
    request_t r;
    r = '{req_dest, req_op, req_node, req_core, req_thread, req_seq, req_retry,
          req_size_offset, req_addr, req_data, cycle};
    if (!in_reset) begin
      if (stalled) begin
        check(req_valid && r.dest == stalled_request.dest && r.addr == stalled_request.addr
              && r.core == stalled_request.core && r.thread == stalled_request.thread
              && r.seq == stalled_request.seq && r.data == stalled_request.data,
              "request changed while stalled");
      end
      stalled = req_valid && !req_ready;
      stalled_request = r;
      if (req_valid && req_ready) begin
        sent.push_back(r);
      end
      if (req_valid && req_ready && req_retry) begin
        last_retried = {req_core, req_thread};
      end
      if (rsp_dropped) begin
        dropped++;
      end
    end else begin
      stalled = 1'b0;
    end
  end

  // Drive responses from the queue, one per cycle
  always @(negedge clk) begin
    int pick;
    pick = -1;
    for (int i = 0; i < responses.size(); i++) begin
      if (pick < 0 && responses[i].due <= cycle) begin
        pick = i;
      end
    end
    rsp_valid <= 1'b0;
    if (pick >= 0) begin
      rsp_valid <= 1'b1;
      rsp_slot <= responses[pick].slot;
      rsp_core <= responses[pick].core;
      rsp_thread <= responses[pick].thread;
      rsp_seq <= responses[pick].seq;
      rsp_status <= responses[pick].status;
      rsp_data <= responses[pick].data;
      responses.delete(pick);
    end
  end

  // Answer requests like the tile when asked to
  always @(posedge clk) begin
    if (auto_tile && !in_reset && req_valid && req_ready) begin
      case (req_dest)
        DEST_NETWORK: responses.push_back('{cycle + network_delay, 1'b1, req_core, req_thread, req_seq,
                                            (req_op == FOP_LOAD || req_op == FOP_STORE) ? RS_OK : RS_GRANTED,
                                            pattern(req_addr, req_thread)});
        DEST_MEMORY: responses.push_back('{cycle + 3, 1'b0, req_core, req_thread, req_seq, RS_OK,
                                           pattern(req_addr, req_thread)});
        default: begin
          if (deny_left > 0 && (deny_every || {req_core, req_thread} == deny_slot)) begin
            deny_left--;
            responses.push_back('{cycle + 4, req_retry, req_core, req_thread, req_seq, RS_DENIED, '0});
          end else begin
            responses.push_back('{cycle + 4, req_retry, req_core, req_thread, req_seq, RS_GRANTED, '0});
          end
        end
      endcase
    end
  end

  // Time each lock retry from the denial before it
  always @(posedge clk) begin
    if (!in_reset && rsp_valid && rsp_status == RS_DENIED && {rsp_core, rsp_thread} == deny_slot) begin
      denied_at = cycle;
    end
    if (!in_reset && req_valid && req_ready && req_retry && {req_core, req_thread} == deny_slot) begin
      retry_gaps.push_back(cycle - denied_at);
    end
  end

  // A DENIED sampled at the port in cycle D is registered, and its slot enters LOCK_WAIT at the end of cycle D+1.
  // That edge clears the retry count and takes back the claim of a held retry. A retry granted by cycle D decides
  // in D+1 and can still leave in D+2. A retry granted in D+1 must not go. Any later grant waits until the count,
  // 0 in D+2, reaches BACKOFF in D+2+BACKOFF, then decides in the next cycle and leaves in the one after, so it
  // leaves in D+4+BACKOFF or later. The count is compared with each cycle's BACKOFF, so the bound takes the least
  // value seen since D+1.
  localparam int DECIDED_LATEST = 2;
  localparam int ENTRY_RETRY_DELAY = 4;

  int        entered_at = -1;
  int        entry_backoff = 0;
  int        backoff_before = 0;
  bit        denial_q [2];
  bit        denial_to_slot_q [2];
  bit        port_stalled_q;
  int        flowed_q;
  int        flowed_qq;
  int        retries_checked = 0;

  // Check every lock retry against the last LOCK_WAIT entry
  always @(posedge clk) begin
    if (in_reset) begin
      entered_at = -1;
      denial_q = '{1'b0, 1'b0};
      port_stalled_q = 1'b0;
      flowed_q = cycle;
      flowed_qq = cycle;
    end else begin
      // Take the DENIED of two cycles ago, unless its slot dropped it
      if (denial_q[1] && !(denial_to_slot_q[1] && rsp_dropped)) begin
        entered_at = cycle - 2;
        entry_backoff = backoff_before;
      end
      if (int'(cfg_backoff) < entry_backoff) begin
        entry_backoff = int'(cfg_backoff);
      end

      // A retry pushed by D+1 may wait in the spare entry while the port stalls, so skip a retry that follows
      // a stall unbroken since D+1
      if (req_valid && req_retry && !port_stalled_q && entered_at >= 0 && cycle > entered_at + DECIDED_LATEST
          && flowed_qq > entered_at) begin
        retries_checked++;
        check(cycle - entered_at >= entry_backoff + ENTRY_RETRY_DELAY,
              $sformatf("retry of slot %0d shown %0d cycles after the DENIED of cycle %0d, allowed by %0d or from %0d",
                        {req_core, req_thread}, cycle - entered_at, entered_at, DECIDED_LATEST,
                        entry_backoff + ENTRY_RETRY_DELAY));
      end

      // Shift the history
      denial_q[1] = denial_q[0];
      denial_to_slot_q[1] = denial_to_slot_q[0];
      denial_q[0] = rsp_valid && rsp_status == RS_DENIED;
      denial_to_slot_q[0] = rsp_slot;
      flowed_qq = flowed_q;
      if (!req_valid || req_ready) begin
        flowed_q = cycle;
      end
      port_stalled_q = req_valid && !req_ready;
    end
    backoff_before = int'(cfg_backoff);
  end

  task automatic issue(int c, logic [3:0] op, logic [3:0] thread, logic [1:0] size,
                       logic [47:0] address, logic [63:0] data, bit now = 1'b0);
    if (!now) begin
      @(negedge clk);
    end
    core_req_valid[c] = 1'b1;
    core_req_data[c*128 +: 128] = {op, thread, size, 6'b101010, address, data};
    while (!core_req_ready[c]) begin
      @(negedge clk);
    end
    @(negedge clk);
    core_req_valid[c] = 1'b0;
  endtask

  task automatic wait_answer(int c, output answer_t a);
    int waited;
    waited = 0;
    while (answers[c].size() == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (answers[c].size() == 0) begin
      check(1'b0, $sformatf("core %0d got no answer", c));
      a = '{4'hf, 4'h0, 64'h0, cycle};
    end else begin
      a = answers[c].pop_front();
    end
  endtask

  task automatic wait_request(output request_t r, output bit found, input int limit);
    int waited;
    waited = 0;
    while (sent.size() == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    found = sent.size() != 0;
    if (found) begin
      r = sent.pop_front();
    end
  endtask

  task automatic respond(logic slot, int c, int thread, logic seq, logic [2:0] status, logic [63:0] data);
    responses.push_back('{cycle, slot, 3'(c), 4'(thread), seq, status, data});
    while (responses.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_answer(int c, logic [3:0] status, logic [3:0] thread, logic [63:0] data, string what);
    answer_t a;
    wait_answer(c, a);
    check(a.status == status && a.thread == thread && a.data == data,
          $sformatf("%s: core %0d answered status %0d thread %0d data %h, expected %0d %0d %h",
                    what, c, a.status, a.thread, a.data, status, thread, data));
  endtask

  task automatic expect_no_request(int cycles, string what);
    request_t r;
    bit       found;
    wait_request(r, found, cycles);
    check(!found, $sformatf("%s: unexpected request from core %0d thread %0d", what, r.core, r.thread));
  endtask

  task automatic expect_next(int c, bit valid, int thread, string what);
    repeat (4) @(negedge clk);
    check(core_next_valid[c] == valid && (!valid || core_next_tid[c*4 +: 4] == 4'(thread)),
          $sformatf("%s: core %0d next valid %0b thread %0d", what, c, core_next_valid[c],
                    core_next_tid[c*4 +: 4]));
  endtask

  // Find an address of the given size whose home is or is not this node
  function automatic logic [47:0] find_address(bit local_home, logic [1:0] size);
    logic [47:0] address;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    for (int tries = 0; tries < 10000; tries++) begin
      address = {13'h0, 35'($urandom()) << 3 | 35'($urandom_range(0, 7))};
      address = address & ~48'((1 << size) - 1);
      address[40:38] = 3'($urandom());
      scramble(address, home, local_address, beyond);
      if (!beyond && ((home == cfg_node_id) == local_home)) begin
        return address;
      end
    end
    return '0;
  endfunction

  // Find a doubleword address with the given home node
  function automatic logic [47:0] find_home(logic [6:0] wanted);
    logic [47:0] address;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    for (int tries = 0; tries < 100000; tries++) begin
      address = {7'h0, 41'({$urandom(), $urandom()})} & ~48'h7;
      scramble(address, home, local_address, beyond);
      if (!beyond && home == wanted) begin
        return address;
      end
    end
    return '0;
  endfunction

  // Run one load or store through the table and check each step
  task automatic access(int c, int thread, logic [3:0] op, logic [1:0] size, logic [47:0] address);
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    request_t    r;
    bit          found;
    logic [63:0] data;
    logic [63:0] store_data;
    int          slot;
    int          sent_cycle;
    slot = c * 16 + thread;
    scramble(address, home, local_address, beyond);
    store_data = {$urandom(), $urandom()};
    data = pattern(local_address, 4'(thread));
    issue(c, op, 4'(thread), size, address, store_data);
    wait_request(r, found, 40);
    check(found, "access sent no request");
    check(r.node == home && r.addr == local_address && r.core == 3'(c) && r.thread == 4'(thread)
          && r.op == ((op == OP_LOAD) ? FOP_LOAD : FOP_STORE) && !r.retry
          && r.size_offset == size_offset(size, address[2:0]) && r.data == store_data,
          $sformatf("request fields for address %h: node %0d addr %h so %0d", address, r.node, r.addr,
                    r.size_offset));
    if (home == cfg_node_id) begin
      check(r.dest == DEST_MEMORY, "local access goes to memory");
      check(answers[c].size() == 0, "local access answered early");
      respond(1'b0, c, thread, 1'b0, RS_OK, data);
      expect_answer(c, ST_OK, 4'(thread), (op == OP_LOAD) ? data : '0, "local access");
    end else begin
      check(r.dest == DEST_NETWORK, "remote access goes to the network");
      slot_seq[slot] = ~slot_seq[slot];
      check(r.seq == slot_seq[slot], "remote access flips the sequence bit");
      expect_answer(c, ST_DEFERRED, 4'(thread), '0, "remote access");
      respond(1'b1, c, thread, r.seq, RS_OK, data);
      sent_cycle = cycle;
      while (!core_next_valid[c] && cycle < sent_cycle + 20) begin
        @(negedge clk);
      end
      check(core_next_valid[c] && core_next_tid[c*4 +: 4] == 4'(thread) && cycle - sent_cycle <= 4,
            $sformatf("ready thread named after %0d cycles", cycle - sent_cycle));
      issue(c, op, 4'(thread), size, address, store_data);
      expect_answer(c, ST_OK, 4'(thread), (op == OP_LOAD) ? data : '0, "reissue");
      expect_next(c, 1'b0, 0, "after the reissue");
    end
    expect_no_request(2, "access");
  endtask

  task automatic reset_unit();
    in_reset = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check(core_req_ready == '0 && core_rsp_valid == '0 && core_irq == '0 && core_next_valid == '0
          && !req_valid && !rsp_dropped, "ports low two edges after reset");
    responses.delete();
    sent.delete();
    for (int c = 0; c < CORES; c++) begin
      answers[c].delete();
      response_shown[c] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_seq[s] = 1'b0;
    end
    // Count slot 127 as the last one retried, so that the first retry after a reset goes to the first waiting slot
    last_retried = '1;
    repeat (4) @(negedge clk);
    check(core_req_ready == '0 && !req_valid, "ports low while reset is held");
    rst_n = 1'b1;
    @(negedge clk);
    check(core_req_ready == '0, "ready still low one edge after release");
    @(negedge clk);
    check(core_req_ready == '1, "ready high two edges after release");
    in_reset = 1'b0;
  endtask

  // Tests
  task automatic test_scrambler();
    logic [1:0]  size;

    $display("test: loads and stores through the scrambler");
    for (int i = 0; i < 48; i++) begin
      cfg_node_bits = 3'(i / 6);
      cfg_node_id = 7'(69 & ((1 << (i / 6)) - 1));
      size = 2'($urandom());
      access($urandom_range(0, 7), $urandom_range(0, 15), (i % 3 == 2) ? OP_STORE : OP_LOAD,
             size, find_address(i % 4 == 0, size));
    end
    cfg_node_bits = 3'd7;
    cfg_node_id = 7'd69;
    access(1, 1, OP_LOAD, 2'd3, find_home(7'd5));
    access(1, 2, OP_LOAD, 2'd3, find_home(7'd69));
    cfg_node_id = 7'd5;
    access(1, 3, OP_LOAD, 2'd3, find_home(7'd69));
    access(1, 4, OP_LOAD, 2'd3, find_home(7'd5));
    cfg_node_bits = 3'd3;
  endtask

  task automatic test_checks();
    logic [47:0] address;

    $display("test: request checks");
    issue(0, 4'd0, 4'd2, 2'd3, 48'h40, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "op 0");
    issue(0, 4'd7, 4'd2, 2'd3, 48'h40, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "op 7");
    issue(0, 4'd15, 4'd2, 2'd3, 48'h40, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "op 15");
    issue(0, OP_LOAD, 4'd2, 2'd3, 48'h44, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "misaligned doubleword load");
    issue(0, OP_STORE, 4'd2, 2'd1, 48'h43, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "misaligned halfword store");
    issue(0, OP_LOAD, 4'd2, 2'd2, 48'h46, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "misaligned word load");
    cfg_node_bits = 3'd0;
    issue(0, OP_LOAD, 4'd2, 2'd3, 48'h8_0000_0000, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "doubleword address of 33 bits");
    issue(0, OP_LOCK, 4'd2, 2'd3, 48'h8_0000_0000, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "lock address of 33 bits");
    cfg_node_bits = 3'd7;
    issue(0, OP_LOAD, 4'd2, 2'd3, 48'hf_ffff_fff8 << 7, '0);
    expect_answer(0, ST_ERROR, 4'd2, '0, "doubleword address of 33 bits after seven node bits");
    cfg_node_bits = 3'd3;
    expect_no_request(4, "request checks");
    issue(0, OP_YIELD, 4'd2, 2'd3, '0, '0);
    expect_answer(0, ST_DEFERRED, 4'd2, '0, "slot left idle by the checks");
    issue(0, OP_YIELD, 4'd2, 2'd3, '0, '0);
    expect_answer(0, ST_OK, 4'd2, '0, "yield reissue");
  endtask

  task automatic test_local_lock();
    request_t r;
    bit       found;
    logic [47:0] address;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    int          start;
    int          count;
    logic [1:0]  size;

    $display("test: local lock denied, retried and granted");
    address = find_address(1'b1, 2'd3);
    scramble(address, home, local_address, beyond);
    issue(2, OP_LOCK, 4'd9, 2'd3, address, '0);
    wait_request(r, found, 20);
    check(found && r.dest == DEST_LOCK && r.op == FOP_LOCK && !r.retry && r.node == cfg_node_id
          && r.addr == local_address && r.core == 3'd2 && r.thread == 4'd9 && r.seq == slot_seq[41],
          "local lock request");
    check(answers[2].size() == 0, "local lock waits for the lock partition");
    respond(1'b0, 2, 9, 1'b0, RS_DENIED, '0);
    start = cycle;
    expect_answer(2, ST_DEFERRED, 4'd9, '0, "local lock denied");
    expect_next(2, 1'b0, 0, "lock waiting");
    issue(2, OP_LOCK, 4'd9, 2'd3, address, '0);
    expect_answer(2, ST_DEFERRED, 4'd9, '0, "reissue while waiting");
    wait_request(r, found, 100);
    slot_seq[41] = ~slot_seq[41];
    check(found && r.retry && r.dest == DEST_LOCK && r.op == FOP_LOCK && r.addr == local_address
          && r.node == cfg_node_id && r.core == 3'd2 && r.thread == 4'd9 && r.seq == slot_seq[41]
          && r.data == '0 && r.size_offset == 4'd1,
          "lock retry request");
    check(r.cycle - start >= BACKOFF && r.cycle - start <= BACKOFF + 6,
          $sformatf("retry %0d cycles after the denial", r.cycle - start));
    respond(1'b1, 2, 9, r.seq, RS_DENIED, '0);
    start = cycle;
    check(answers[2].size() == 0, "slot denial is not answered to the core");
    wait_request(r, found, 100);
    slot_seq[41] = ~slot_seq[41];
    check(found && r.retry && r.seq == slot_seq[41] && r.addr == local_address, "second lock retry");
    check(r.cycle - start >= BACKOFF, "second retry waits for the backoff");
    count = dropped;
    respond(1'b1, 2, 9, ~r.seq, RS_GRANTED, '0);
    repeat (3) @(negedge clk);
    check(dropped == count + 1, "response with the wrong sequence bit is dropped");
    expect_next(2, 1'b0, 0, "dropped response changes nothing");
    respond(1'b1, 2, 9, r.seq, RS_GRANTED, '0);
    expect_next(2, 1'b1, 9, "granted retry");
    issue(2, OP_LOCK, 4'd9, 2'd3, address, '0);
    expect_answer(2, ST_GRANTED, 4'd9, '0, "reissued lock");
    expect_next(2, 1'b0, 0, "after the grant");
    expect_no_request(BACKOFF + 8, "after the grant");
  endtask

  task automatic test_remote_lock();
    request_t r;
    bit       found;
    logic [47:0] address;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    logic [1:0]  size;

    $display("test: remote lock denied, retried and granted");
    address = find_address(1'b0, 2'd3);
    scramble(address, home, local_address, beyond);
    issue(6, OP_LOCK, 4'd0, 2'd3, address, '0);
    expect_answer(6, ST_DEFERRED, 4'd0, '0, "remote lock");
    wait_request(r, found, 20);
    slot_seq[96] = ~slot_seq[96];
    check(found && r.dest == DEST_NETWORK && r.op == FOP_LOCK && !r.retry && r.seq == slot_seq[96]
          && r.node == home && r.addr == local_address, "remote lock request");
    respond(1'b1, 6, 0, r.seq, RS_DENIED, '0);
    expect_next(6, 1'b0, 0, "remote denial");
    check(answers[6].size() == 0, "remote denial is not answered to the core");
    wait_request(r, found, 100);
    slot_seq[96] = ~slot_seq[96];
    check(found && r.retry && r.dest == DEST_NETWORK && r.op == FOP_LOCK && r.seq == slot_seq[96]
          && r.node == home && r.addr == local_address, "remote lock retry");
    respond(1'b1, 6, 0, r.seq, RS_FULL, '0);
    expect_next(6, 1'b1, 0, "retry answered FULL");
    issue(6, OP_LOCK, 4'd0, 2'd3, address, '0);
    expect_answer(6, ST_FULL, 4'd0, '0, "reissued lock after FULL");
  endtask

  task automatic test_picker();
    answer_t  a;
    logic [47:0] address;

    $display("test: picker order");
    issue(4, OP_YIELD, 4'd3, 2'd0, '0, '0);
    expect_answer(4, ST_DEFERRED, 4'd3, '0, "yield thread 3");
    issue(4, OP_YIELD, 4'd7, 2'd0, '0, '0);
    expect_answer(4, ST_DEFERRED, 4'd7, '0, "yield thread 7");
    issue(4, OP_YIELD, 4'd12, 2'd0, '0, '0);
    expect_answer(4, ST_DEFERRED, 4'd12, '0, "yield thread 12");
    expect_next(4, 1'b1, 3, "order after thread 12");
    issue(4, OP_YIELD, 4'd3, 2'd0, 48'h1234, '0);
    expect_answer(4, ST_OK, 4'd3, '0, "yield reissue at another address");
    expect_next(4, 1'b1, 7, "order after thread 3");
    issue(4, OP_LOAD, 4'd7, 2'd3, '0, '0);
    expect_answer(4, ST_ERROR, 4'd7, '0, "load to a yielded slot");
    expect_next(4, 1'b1, 12, "order after thread 7");
    issue(4, OP_YIELD, 4'd12, 2'd0, '0, '0);
    expect_answer(4, ST_OK, 4'd12, '0, "yield thread 12 reissue");
    expect_next(4, 1'b1, 7, "order after thread 12 with one left");
    issue(4, OP_YIELD, 4'd7, 2'd0, '0, '0);
    expect_answer(4, ST_OK, 4'd7, '0, "yield thread 7 reissue");
    expect_next(4, 1'b0, 0, "no thread left");
    issue(4, OP_YIELD, 4'd15, 2'd0, '0, '0);
    expect_answer(4, ST_DEFERRED, 4'd15, '0, "yield thread 15");
    issue(4, OP_YIELD, 4'd0, 2'd0, '0, '0);
    expect_answer(4, ST_DEFERRED, 4'd0, '0, "yield thread 0");
    expect_next(4, 1'b1, 15, "wrap to thread 15 after thread 0");
    issue(4, OP_YIELD, 4'd15, 2'd0, '0, '0);
    expect_answer(4, ST_OK, 4'd15, '0, "yield thread 15 reissue");
    expect_next(4, 1'b1, 0, "wrap to thread 0 after thread 15");
    issue(4, OP_YIELD, 4'd0, 2'd0, '0, '0);
    expect_answer(4, ST_OK, 4'd0, '0, "yield thread 0 reissue");
  endtask

  task automatic test_mismatch();
    request_t r;
    bit       found;
    answer_t  a;
    logic [47:0] address;
    logic [47:0] other;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    logic [1:0]  size;

    $display("test: mismatched reissue to a READY slot");
    address = find_address(1'b0, 2'd3);
    other = find_address(1'b0, 2'd3);
    scramble(address, home, local_address, beyond);
    issue(3, OP_LOAD, 4'd4, 2'd3, address, '0);
    expect_answer(3, ST_DEFERRED, 4'd4, '0, "remote load");
    wait_request(r, found, 20);
    respond(1'b1, 3, 4, r.seq, RS_OK, 64'hfeed_f00d_0000_0001);
    expect_next(3, 1'b1, 4, "load data returned");
    issue(3, OP_LOAD, 4'd4, 2'd3, other, '0);
    expect_answer(3, ST_ERROR, 4'd4, '0, "reissue at another address");
    issue(3, OP_LOAD, 4'd4, 2'd3, address ^ 48'h8, '0);
    expect_answer(3, ST_ERROR, 4'd4, '0, "reissue at the next doubleword");
    issue(3, OP_STORE, 4'd4, 2'd3, address, '0);
    expect_answer(3, ST_ERROR, 4'd4, '0, "reissue with another op");
    expect_next(3, 1'b1, 4, "slot stays READY");
    issue(3, OP_LOAD, 4'd4, 2'd3, address, '0);
    expect_answer(3, ST_OK, 4'd4, 64'hfeed_f00d_0000_0001, "matching reissue");
    expect_no_request(4, "mismatched reissues");
    address = find_address(1'b0, 2'd3) | 48'h3;
    issue(3, OP_LOAD, 4'd5, 2'd0, address, '0);
    expect_answer(3, ST_DEFERRED, 4'd5, '0, "remote byte load");
    wait_request(r, found, 20);
    check(found && r.size_offset == 4'd11, "byte load size and offset");
    respond(1'b1, 3, 5, r.seq, RS_OK, 64'h42);
    expect_next(3, 1'b1, 5, "byte load returned");
    issue(3, OP_LOAD, 4'd5, 2'd0, address ^ 48'h6, '0);
    expect_answer(3, ST_ERROR, 4'd5, '0, "reissue at another byte of the doubleword");
    issue(3, OP_LOAD, 4'd5, 2'd0, address, '0);
    expect_answer(3, ST_OK, 4'd5, 64'h42, "matching byte reissue");
  endtask

  task automatic test_retry_load();
    request_t r;
    bit       found;
    logic [47:0] address;
    int          start;

    $display("test: lock retry under load and with zero backoff");
    address = find_address(1'b1, 2'd3);
    issue(7, OP_LOCK, 4'd15, 2'd3, address, '0);
    wait_request(r, found, 20);
    check(found && r.dest == DEST_LOCK, "lock for the loaded retry");
    finished = 0;
    fork
      for (int c = 0; c < 7; c++) begin
        automatic int core = c;
        fork
          begin
            automatic answer_t got;
            for (int i = 0; i < 40; i++) begin
              issue(core, OP_YIELD, 4'd1, 2'd0, '0, '0);
              wait_answer(core, got);
              check(got.status == ((i % 2 == 0) ? ST_DEFERRED : ST_OK), "yield under load");
            end
            finished++;
          end
        join_none
      end
      begin
        repeat (20) @(negedge clk);
        respond(1'b0, 7, 15, 1'b0, RS_DENIED, '0);
        start = cycle;
        wait_request(r, found, 100);
        check(found && r.retry && r.core == 3'd7 && r.thread == 4'd15 && r.cycle - start <= BACKOFF + 14,
              $sformatf("retry %0d cycles after the denial while every link offers", r.cycle - start));
        respond(1'b1, 7, 15, r.seq, RS_GRANTED, '0);
      end
    join
    while (finished < 7) begin
      @(negedge clk);
    end
    expect_answer(7, ST_DEFERRED, 4'd15, '0, "loaded lock denied");
    issue(7, OP_LOCK, 4'd15, 2'd3, address, '0);
    expect_answer(7, ST_GRANTED, 4'd15, '0, "loaded lock granted");
    cfg_backoff = '0;
    address = find_address(1'b1, 2'd3);
    issue(7, OP_LOCK, 4'd14, 2'd3, address, '0);
    wait_request(r, found, 20);
    respond(1'b0, 7, 14, 1'b0, RS_DENIED, '0);
    expect_answer(7, ST_DEFERRED, 4'd14, '0, "lock denied with zero backoff");
    wait_request(r, found, 20);
    check(found && r.retry && r.thread == 4'd14, "retry with zero backoff");
    expect_no_request(30, "one retry for one waiting slot");
    respond(1'b1, 7, 14, r.seq, RS_GRANTED, '0);
    issue(7, OP_LOCK, 4'd14, 2'd3, address, '0);
    expect_answer(7, ST_GRANTED, 4'd14, '0, "lock granted with zero backoff");
    cfg_backoff = 10'(BACKOFF);
  endtask

  task automatic test_retry_order();
    request_t r;
    bit       found;
    logic [47:0] address;
    logic [47:0] other;
    logic [1:0]  size;

    $display("test: retry order");
    address = find_address(1'b1, 2'd3);
    other = find_address(1'b1, 2'd3);
    fork
      issue(0, OP_LOCK, 4'd5, 2'd3, address, '0);
      issue(1, OP_LOCK, 4'd3, 2'd3, other, '0);
    join
    repeat (4) @(negedge clk);
    check(sent.size() == 2, "two local locks sent");
    sent.delete();
    responses.push_back('{cycle, 1'b0, 3'd0, 4'd5, 1'b0, RS_DENIED, '0});
    responses.push_back('{cycle, 1'b0, 3'd1, 4'd3, 1'b0, RS_DENIED, '0});
    expect_answer(0, ST_DEFERRED, 4'd5, '0, "first lock denied");
    expect_answer(1, ST_DEFERRED, 4'd3, '0, "second lock denied");
    for (int i = 0; i < 4; i++) begin
      wait_request(r, found, 100);
      check(found && r.retry && {r.core, r.thread} == ((i % 2 == 0) ? 7'd5 : 7'd19),
            $sformatf("retry %0d went to slot %0d", i, {r.core, r.thread}));
      respond(1'b1, int'(r.core), int'(r.thread), r.seq, (i < 2) ? RS_DENIED : RS_GRANTED, '0);
    end
    issue(0, OP_LOCK, 4'd5, 2'd3, address, '0);
    expect_answer(0, ST_GRANTED, 4'd5, '0, "first lock granted on retry");
    issue(1, OP_LOCK, 4'd3, 2'd3, other, '0);
    expect_answer(1, ST_GRANTED, 4'd3, '0, "second lock granted on retry");
  endtask

  task automatic test_backpressure();
    request_t r;
    bit       found;
    logic [47:0] address;
    int          count;
    logic [47:0] stalled_address [4];
    logic [1:0]  size;

    $display("test: backpressure on the request port");
    address = find_address(1'b0, 2'd3);
    issue(5, OP_LOAD, 4'd1, 2'd3, address, '0);
    expect_answer(5, ST_DEFERRED, 4'd1, '0, "setup load");
    wait_request(r, found, 20);
    respond(1'b1, 5, 1, r.seq, RS_OK, 64'h77);
    expect_next(5, 1'b1, 1, "setup load ready");
    for (int c = 0; c < 4; c++) begin
      stalled_address[c] = find_address(c == 2, 2'd3);
    end
    req_ready = 1'b0;
    fork
      issue(0, OP_LOAD, 4'd0, 2'd3, stalled_address[0], '0);
      issue(1, OP_LOAD, 4'd0, 2'd3, stalled_address[1], '0);
      issue(2, OP_STORE, 4'd0, 2'd3, stalled_address[2], 64'h99);
      issue(3, OP_LOAD, 4'd0, 2'd3, stalled_address[3], '0);
    join
    issue(5, OP_LOAD, 4'd1, 2'd3, address, '0);
    expect_answer(5, ST_OK, 4'd1, 64'h77, "table answer while the request port is stalled");
    issue(6, OP_YIELD, 4'd5, 2'd0, '0, '0);
    expect_answer(6, ST_DEFERRED, 4'd5, '0, "yield while the request port is stalled");
    repeat (30) @(negedge clk);
    count = 0;
    for (int c = 0; c < 4; c++) begin
      count += answers[c].size();
    end
    check(count <= 2 && sent.size() == 0, $sformatf("%0d answers while stalled", count));
    req_ready = 1'b1;
    repeat (20) @(negedge clk);
    check(sent.size() == 4, $sformatf("%0d requests after the stall", sent.size()));
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        check(sent[i].core != sent[j].core, "each stalled request sent once");
      end
    end
    while (sent.size() != 0) begin
      r = sent.pop_front();
      if (r.dest == DEST_NETWORK) begin
        expect_answer(int'(r.core), ST_DEFERRED, 4'd0, '0, "stalled remote load");
        respond(1'b1, int'(r.core), 0, r.seq, RS_OK, pattern(r.addr, 4'd0));
        issue(int'(r.core), OP_LOAD, 4'd0, 2'd3, stalled_address[r.core], '0);
        expect_answer(int'(r.core), ST_OK, 4'd0, pattern(r.addr, 4'd0), "stalled load reissue");
      end else begin
        respond(1'b0, int'(r.core), 0, 1'b0, RS_OK, 64'h1);
        expect_answer(int'(r.core), ST_OK, 4'd0, '0, "stalled local store");
      end
    end
    issue(6, OP_YIELD, 4'd5, 2'd0, '0, '0);
    expect_answer(6, ST_OK, 4'd5, '0, "yield reissue");
  endtask

  // Two loads fill the request path, then five more are held back one after another and asked again while the
  // path stays full. The held loads must leave in the order they were first held back, after the first two.
  task automatic test_held_order();
    int          order [7] = '{6, 1, 4, 0, 7, 2, 5};
    logic [47:0] addresses [7];
    request_t    r;
    int          count;

    $display("test: held requests keep their order on a full request path");
    for (int i = 0; i < 7; i++) begin
      addresses[i] = find_address(1'b0, 2'd3);
    end
    sent.delete();
    req_ready = 1'b0;

    // Offer the loads a few cycles apart
    for (int i = 0; i < 7; i++) begin
      issue(order[i], OP_LOAD, 4'd9, 2'd3, addresses[i], '0);
      repeat (3) @(negedge clk);
    end

    // Keep the path full while the held loads ask again
    repeat (60) @(negedge clk);
    count = 0;
    for (int i = 0; i < 7; i++) begin
      count += answers[order[i]].size();
    end
    check(count == 2 && sent.size() == 0, $sformatf("%0d answers and %0d requests while the path is full",
                                                     count, sent.size()));

    // Release the path and check the order
    req_ready = 1'b1;
    repeat (30) @(negedge clk);
    check(sent.size() == 7, $sformatf("%0d of 7 held loads sent after the release", sent.size()));
    for (int i = 0; i < 7 && i < sent.size(); i++) begin
      check(sent[i].core == 3'(order[i]) && sent[i].thread == 4'd9 && sent[i].dest == DEST_NETWORK,
            $sformatf("held load %0d sent from core %0d, expected core %0d", i, sent[i].core, order[i]));
    end
    for (int i = 0; i < sent.size(); i++) begin
      for (int j = 0; j < i; j++) begin
        check(sent[i].core != sent[j].core, $sformatf("core %0d load sent more than once", sent[i].core));
      end
    end

    // Answer every load and finish it with a reissue
    for (int i = 0; i < 7; i++) begin
      expect_answer(order[i], ST_DEFERRED, 4'd9, '0, "held remote load");
    end
    for (int i = 0; i < 7 && sent.size() != 0; i++) begin
      r = sent.pop_front();
      respond(1'b1, int'(r.core), 9, r.seq, RS_OK, pattern(r.addr, 4'd9));
      for (int k = 0; k < 7; k++) begin
        if (order[k] == int'(r.core)) begin
          issue(order[k], OP_LOAD, 4'd9, 2'd3, addresses[k], '0);
        end
      end
      expect_answer(int'(r.core), ST_OK, 4'd9, pattern(r.addr, 4'd9), "held load reissue");
    end
    repeat (4) @(negedge clk);
    for (int i = 0; i < 7; i++) begin
      check(answers[order[i]].size() == 0, $sformatf("core %0d has %0d answers left", order[i],
                                                      answers[order[i]].size()));
    end
    expect_no_request(4, "after the held loads");
  endtask

  task automatic test_traffic();
    logic [1:0]  size;

    $display("test: traffic with random backpressure");
    for (int c = 0; c < CORES; c++) begin
      check(answers[c].size() == 0, $sformatf("core %0d has %0d answers left", c, answers[c].size()));
    end
    check(sent.size() == 0, $sformatf("%0d requests left", sent.size()));
    auto_tile = 1'b1;
    finished = 0;
    fork
      for (int c = 0; c < CORES; c++) begin
        automatic int core = c;
        fork
          begin
            automatic logic [47:0] addresses [16];
            automatic logic [6:0]  homes [16];
            automatic logic [31:0] locals [16];
            automatic bit          far;
            automatic answer_t     got;
            for (int t = 0; t < 16; t++) begin
              addresses[t] = find_address($urandom_range(0, 3) != 0, 2'd3);
              scramble(addresses[t], homes[t], locals[t], far);
              issue(core, OP_LOAD, 4'(t), 2'd3, addresses[t], '0);
              wait_answer(core, got);
              if (homes[t] == cfg_node_id) begin
                check(got.status == ST_OK && got.data == pattern(locals[t], 4'(t)),
                      $sformatf("core %0d thread %0d local load status %0d data %h", core, t, got.status, got.data));
              end else begin
                check(got.status == ST_DEFERRED, "remote load deferred");
              end
            end
            for (int t = 0; t < 16; t++) begin
              if (homes[t] != cfg_node_id) begin
                issue(core, OP_LOAD, 4'(t), 2'd3, addresses[t], '0);
                wait_answer(core, got);
                check(got.status == ST_OK && got.data == pattern(locals[t], 4'(t)),
                      $sformatf("core %0d thread %0d reissued load status %0d", core, t, got.status));
              end
            end
            finished++;
          end
        join_none
      end
      begin
        for (int i = 0; i < 600; i++) begin
          @(negedge clk);
          req_ready = $urandom_range(0, 2) != 0;
        end
        req_ready = 1'b1;
      end
    join
    while (finished < CORES) begin
      @(negedge clk);
    end
    req_ready = 1'b1;
    repeat (20) @(negedge clk);
    check(core_next_valid == '0, "no thread left READY");
    sent.delete();
  endtask

  task automatic test_throughput();
    int          start;
    int          count;

    $display("test: throughput with every core offering");
    network_delay = 4;
    start = cycle;
    count = accepted;
    finished = 0;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          automatic logic [47:0] addresses [16];
          for (int t = 0; t < 16; t++) begin
            addresses[t] = find_address(1'b0, 2'd3);
          end
          for (int round = 0; round < 6; round++) begin
            for (int t = 0; t < 16; t++) begin
              issue_fast(core, 4'(t), addresses[t], ST_DEFERRED);
            end
            for (int t = 0; t < 16; t++) begin
              issue_fast(core, 4'(t), addresses[t], ST_OK);
            end
          end
          finished++;
        end
      join_none
    end
    while (finished < CORES) begin
      @(negedge clk);
    end
    $display("FIGURE access_rate %0.3f (%0d requests in %0d cycles)",
             real'(accepted - count) / real'(cycle - start), accepted - count, cycle - start);
    check(real'(accepted - count) / real'(cycle - start) >= 0.95, "one request per cycle");
    repeat (20) @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      answers[c].delete();
    end
    sent.delete();
  endtask

  task automatic test_reset();
    request_t r;
    bit       found;
    logic [47:0] address;
    int          start;

    $display("test: reset in mid-traffic");
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        issue(core, OP_LOAD, 4'(core), 2'd3, find_address(1'b0, 2'd3), '0);
      join_none
    end
    @(negedge clk);
    auto_tile = 1'b0;
    reset_unit();
    core_req_valid = '0;
    check(core_next_valid == '0 && answers[0].size() == 0, "nothing left after reset");
    start = cycle;
    issue(0, OP_YIELD, 4'd6, 2'd0, '0, '0, 1'b1);
    check(cycle == start + 1, "request accepted in the first cycle after reset");
    expect_answer(0, ST_DEFERRED, 4'd6, '0, "yield in the first cycle after reset");
    expect_next(0, 1'b1, 6, "yield after reset");
    address = find_address(1'b0, 2'd3);
    issue(1, OP_LOAD, 4'd2, 2'd3, address, '0);
    wait_request(r, found, 20);
    check(found && r.seq == 1'b1, "sequence bits reset to 0");
    expect_answer(1, ST_DEFERRED, 4'd2, '0, "remote load after reset");
  endtask

  task automatic test_status();
    request_t    r;
    bit          found;
    logic [47:0] address;
    logic [3:0]  ops [5];
    logic [2:0]  statuses [5];
    logic [3:0]  thread;
    int          slot;
    logic [63:0] data;

    $display("test: stored status returned on the reissue, every core");
    ops = '{OP_LOCK, OP_TRYLOCK, OP_LOCK, OP_UNLOCK, OP_LOAD};
    statuses = '{RS_GRANTED, RS_FAIL, RS_FULL, RS_ERROR, RS_OK};
    for (int c = 0; c < CORES; c++) begin
      thread = 4'((c * 5 + 3) % 16);
      slot = c * 16 + int'(thread);
      for (int i = 0; i < 5; i++) begin
        // Fill the slot with one status
        address = find_address(1'b0, 2'd3);
        data = (statuses[i] == RS_OK) ? {$urandom(), $urandom()} : '0;
        issue(c, ops[i], thread, 2'd3, address, '0);
        expect_answer(c, ST_DEFERRED, thread, '0, "remote request for the status test");
        wait_request(r, found, 20);
        slot_seq[slot] = ~slot_seq[slot];
        check(found && r.dest == DEST_NETWORK && r.core == 3'(c) && r.thread == thread && !r.retry
              && r.seq == slot_seq[slot], $sformatf("core %0d thread %0d remote request", c, thread));
        respond(1'b1, c, int'(thread), r.seq, statuses[i], data);
        expect_next(c, 1'b1, int'(thread), "slot filled");

        // Take it back on the reissue
        issue(c, ops[i], thread, 2'd3, address, '0);
        expect_answer(c, {1'b0, statuses[i]}, thread, data,
                      $sformatf("reissue after status %0d to slot %0d", statuses[i], slot));

        // Check that a YIELD writes its own OK over the stored status
        issue(c, OP_YIELD, thread, 2'd0, '0, '0);
        expect_answer(c, ST_DEFERRED, thread, '0, "yield after a filled slot");
        issue(c, OP_YIELD, thread, 2'd0, 48'h40, '0);
        expect_answer(c, ST_OK, thread, '0, $sformatf("yield reissue after status %0d", statuses[i]));
      end
    end
    expect_no_request(4, "status test");
  endtask

  task automatic test_sequence();
    request_t    r;
    bit          found;
    logic [47:0] address;
    logic        old_seq;
    int          count;
    int          slots [3];
    int          first_dropped;

    $display("test: sequence bit of consecutive remote requests and stale responses");
    slots = '{89, 18, 127};
    first_dropped = dropped;
    foreach (slots[n]) begin
      automatic int c = slots[n] / 16;
      automatic int thread = slots[n] % 16;
      old_seq = slot_seq[slots[n]];
      for (int i = 0; i < 3; i++) begin
        address = find_address(1'b0, 2'd3);
        issue(c, OP_LOAD, 4'(thread), 2'd3, address, '0);
        expect_answer(c, ST_DEFERRED, 4'(thread), '0, "remote load for the sequence test");
        wait_request(r, found, 20);
        slot_seq[slots[n]] = ~slot_seq[slots[n]];
        check(found && r.seq == slot_seq[slots[n]] && r.seq != old_seq,
              $sformatf("slot %0d request %0d carries sequence bit %0b", slots[n], i, r.seq));

        // Drop a stale response that carries the previous bit
        count = dropped;
        respond(1'b1, c, thread, old_seq, RS_OK, 64'hdead);
        repeat (3) @(negedge clk);
        check(dropped == count + 1, $sformatf("stale response to slot %0d dropped", slots[n]));
        expect_next(c, 1'b0, 0, "stale response leaves the slot PENDING");
        issue(c, OP_LOAD, 4'(thread), 2'd3, address, '0);
        expect_answer(c, ST_DEFERRED, 4'(thread), '0, "reissue while PENDING");

        // Take the real response
        respond(1'b1, c, thread, r.seq, RS_OK, 64'(slots[n] * 1000 + i));
        expect_next(c, 1'b1, thread, "real response taken");
        issue(c, OP_LOAD, 4'(thread), 2'd3, address, '0);
        expect_answer(c, ST_OK, 4'(thread), 64'(slots[n] * 1000 + i), "reissue after the real response");
        old_seq = r.seq;
      end
    end
    check(dropped == first_dropped + 9, $sformatf("%0d responses dropped, expected 9", dropped - first_dropped));
  endtask

  // Offer a request that a READY slot rejects twice in a row. A rejection that overwrote the stored op or address
  // would answer the second offer from the slot.
  task automatic reject_twice(int c, logic [3:0] op, logic [3:0] thread, logic [1:0] size, logic [47:0] address,
                              string what);
    for (int i = 0; i < 2; i++) begin
      issue(c, op, thread, size, address, 64'h55);
      expect_answer(c, ST_ERROR, thread, '0, $sformatf("%s, offer %0d", what, i));
    end
  endtask

  task automatic test_ready_record();
    request_t    r;
    bit          found;
    logic [47:0] address;
    logic [47:0] other;
    logic [63:0] data;
    logic [3:0]  thread;
    int          failed_before;

    $display("test: rejected reissues leave a READY slot as it was, every core");
    for (int c = 0; c < CORES; c++) begin
      thread = 4'((c * 7 + 2) % 16);
      failed_before = failed;
      address = find_address(1'b0, 2'd3);
      do begin
        other = find_address(1'b0, 2'd3);
      end while (other == address);
      data = {$urandom(), $urandom()};

      // Fill the slot with a remote LOAD's data
      issue(c, OP_LOAD, thread, 2'd3, address, '0);
      expect_answer(c, ST_DEFERRED, thread, '0, "remote load for the record test");
      wait_request(r, found, 20);
      check(found && r.dest == DEST_NETWORK && r.core == 3'(c) && r.thread == thread,
            $sformatf("core %0d thread %0d remote load", c, thread));
      respond(1'b1, c, int'(thread), r.seq, RS_OK, data);
      expect_next(c, 1'b1, int'(thread), "load data returned");

      // Reject other ops and addresses at a READY (data) slot
      reject_twice(c, OP_LOAD, thread, 2'd3, other, "READY (data) slot, LOAD at another address");
      reject_twice(c, OP_YIELD, thread, 2'd0, address, "READY (data) slot, YIELD");
      reject_twice(c, OP_STORE, thread, 2'd3, address, "READY (data) slot, STORE at the stored address");
      reject_twice(c, OP_LOCK, thread, 2'd3, other, "READY (data) slot, LOCK at another address");
      expect_next(c, 1'b1, int'(thread), "READY (data) slot after rejected reissues");
      issue(c, OP_LOAD, thread, 2'd3, address, '0);
      expect_answer(c, ST_OK, thread, data, $sformatf("core %0d thread %0d matching LOAD after rejected reissues",
                                                     c, thread));
      expect_next(c, 1'b0, 0, "slot IDLE after the matching LOAD");
      expect_no_request(4, "READY (data) slot");

      // Reject every other op at a READY (yield) slot
      issue(c, OP_YIELD, thread, 2'd0, '0, '0);
      expect_answer(c, ST_DEFERRED, thread, '0, "yield for the record test");
      reject_twice(c, OP_LOAD, thread, 2'd3, other, "READY (yield) slot, LOAD");
      reject_twice(c, OP_LOCK, thread, 2'd3, address, "READY (yield) slot, LOCK");
      reject_twice(c, OP_STORE, thread, 2'd3, other, "READY (yield) slot, STORE");
      expect_next(c, 1'b1, int'(thread), "READY (yield) slot after rejected reissues");
      issue(c, OP_YIELD, thread, 2'd0, other, '0);
      expect_answer(c, ST_OK, thread, '0, $sformatf("core %0d thread %0d YIELD after rejected reissues", c, thread));
      expect_next(c, 1'b0, 0, "slot IDLE after the YIELD");

      // Check that the slot is IDLE with a LOAD that is sent
      issue(c, OP_LOAD, thread, 2'd3, other, '0);
      expect_answer(c, ST_DEFERRED, thread, '0, "remote load after the YIELD");
      wait_request(r, found, 20);
      check(found && r.dest == DEST_NETWORK && r.core == 3'(c) && r.thread == thread,
            $sformatf("core %0d thread %0d load sent after the YIELD", c, thread));
      respond(1'b1, c, int'(thread), r.seq, RS_OK, ~data);
      expect_next(c, 1'b1, int'(thread), "second load returned");
      issue(c, OP_LOAD, thread, 2'd3, other, '0);
      expect_answer(c, ST_OK, thread, ~data, "second load reissue");

      // Start the next core from a clean unit after a miss
      if (failed != failed_before) begin
        reset_unit();
      end
    end
    expect_no_request(4, "record test");
  endtask

  // Deny and grant a lock of each slot while the slot of the thread eight apart (thread bit 3 the other way) is
  // IDLE, and check that the other slot never changes. Even slot numbers lock locally, odd ones remotely.
  task automatic test_slot_pairs();
    request_t    r;
    request_t    first;
    bit          found;
    bit          local_lock;
    logic [47:0] address;
    logic [3:0]  thread;
    logic [3:0]  partner;
    int          failed_before;

    $display("test: lock answers to one thread leave the thread eight apart alone, every slot");
    for (int c = 0; c < CORES; c++) begin
      for (int t = 0; t < 16; t++) begin
        thread = 4'(t);
        partner = thread ^ 4'd8;
        local_lock = t % 2 == 0;
        address = find_address(local_lock, 2'd3);
        failed_before = failed;

        // Deny the lock
        issue(c, OP_LOCK, thread, 2'd3, address, '0);
        wait_request(first, found, 20);
        check(found && !first.retry && first.op == FOP_LOCK && first.core == 3'(c) && first.thread == thread
              && first.dest == (local_lock ? DEST_LOCK : DEST_NETWORK),
              $sformatf("core %0d thread %0d lock request", c, thread));
        if (local_lock) begin
          respond(1'b0, c, t, first.seq, RS_DENIED, '0);
          expect_answer(c, ST_DEFERRED, thread, '0, "local lock denied");
        end else begin
          expect_answer(c, ST_DEFERRED, thread, '0, "remote lock");
          respond(1'b1, c, t, first.seq, RS_DENIED, '0);
        end

        // Check that the partner is IDLE: a YIELD makes it READY and its reissue answers OK
        issue(c, OP_YIELD, partner, 2'd0, '0, '0);
        expect_answer(c, ST_DEFERRED, partner, '0, "partner yield");
        expect_next(c, 1'b1, int'(partner),
                    $sformatf("thread %0d named after its YIELD while thread %0d waits for its lock", partner, thread));
        issue(c, OP_YIELD, partner, 2'd0, '0, '0);
        expect_answer(c, ST_OK, partner, '0,
                      $sformatf("core %0d thread %0d YIELD reissue while thread %0d waits for its lock",
                                c, partner, thread));

        // Grant the retry
        wait_request(r, found, BACKOFF + 60);
        check(found && r.retry && r.op == FOP_LOCK && r.core == 3'(c) && r.thread == thread && r.dest == first.dest
              && r.node == first.node && r.addr == first.addr,
              $sformatf("core %0d thread %0d retry after its denial: %s", c, thread,
                        found ? $sformatf("sent for thread %0d retry %0b", r.thread, r.retry) : "none sent"));
        if (found) begin
          respond(1'b1, c, int'(r.thread), r.seq, RS_GRANTED, '0);
          expect_next(c, 1'b1, t, "thread named after its granted retry");
          check(answers[c].size() == 0, $sformatf("core %0d answered %0d times without a request", c,
                                                  answers[c].size()));
          issue(c, OP_LOCK, thread, 2'd3, address, '0);
          expect_answer(c, ST_GRANTED, thread, '0, $sformatf("core %0d thread %0d lock reissue", c, thread));
          expect_next(c, 1'b0, 0, $sformatf("no thread READY after the lock of thread %0d", thread));
        end
        expect_no_request(BACKOFF + 8, $sformatf("after the lock of core %0d thread %0d", c, thread));

        // Start the next pair from a clean unit after a miss
        if (failed != failed_before) begin
          reset_unit();
        end
      end
    end
  endtask

  // Two READY threads whose numbers differ in one bit, with the last thread on either side
  task automatic picker_pairs(int c);
    int high;
    for (int low = 0; low < 16; low++) begin
      for (int b = 0; b < 4; b++) begin
        if (((low >> b) & 1) == 0) begin
          high = low | (1 << b);
          issue(c, OP_YIELD, 4'(low), 2'd0, '0, '0);
          expect_answer(c, ST_DEFERRED, 4'(low), '0, "picker yield low");
          issue(c, OP_YIELD, 4'(high), 2'd0, '0, '0);
          expect_answer(c, ST_DEFERRED, 4'(high), '0, "picker yield high");
          expect_next(c, 1'b1, low, $sformatf("threads %0d and %0d ready, last %0d", low, high, high));

          // Move the last thread with requests that fail their checks
          issue(c, 4'd0, 4'(low), 2'd3, '0, '0);
          expect_answer(c, ST_ERROR, 4'(low), '0, "picker op 0");
          expect_next(c, 1'b1, high, $sformatf("threads %0d and %0d ready, last %0d", low, high, low));
          if (high - 1 != low) begin
            issue(c, 4'd0, 4'(high - 1), 2'd3, '0, '0);
            expect_answer(c, ST_ERROR, 4'(high - 1), '0, "picker op 0");
            expect_next(c, 1'b1, high, $sformatf("threads %0d and %0d ready, last %0d", low, high, high - 1));
          end
          if (low != 0) begin
            issue(c, 4'd0, 4'(low - 1), 2'd3, '0, '0);
            expect_answer(c, ST_ERROR, 4'(low - 1), '0, "picker op 0");
            expect_next(c, 1'b1, low, $sformatf("threads %0d and %0d ready, last %0d", low, high, low - 1));
          end

          // Empty the pair
          issue(c, OP_YIELD, 4'(low), 2'd0, '0, '0);
          expect_answer(c, ST_OK, 4'(low), '0, "picker reissue low");
          expect_next(c, 1'b1, high, "one thread left");
          issue(c, OP_YIELD, 4'(high), 2'd0, '0, '0);
          expect_answer(c, ST_OK, 4'(high), '0, "picker reissue high");
          expect_next(c, 1'b0, 0, "no thread left");
        end
      end
    end
  endtask

  task automatic test_picker_pairs();
    $display("test: picker order over pairs of ready threads, every core");
    finished = 0;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          picker_pairs(core);
          finished++;
        end
      join_none
    end
    while (finished < CORES) begin
      @(negedge clk);
    end
  endtask

  // Expects the retry engine's last slot to be 127, as after a reset
  task automatic test_retry_slots();
    request_t    r;
    bit          found;
    logic [47:0] addresses [3];
    int          slots [3];
    int          expected;

    $display("test: retry order over high slot numbers");
    slots = '{3, 77, 125};
    foreach (slots[n]) begin
      addresses[n] = find_address(1'b1, 2'd3);
      issue(slots[n] / 16, OP_LOCK, 4'(slots[n] % 16), 2'd3, addresses[n], '0);
      wait_request(r, found, 20);
      check(found && r.dest == DEST_LOCK && !r.retry && {r.core, r.thread} == 7'(slots[n]),
            $sformatf("local lock of slot %0d", slots[n]));
      respond(1'b0, slots[n] / 16, slots[n] % 16, 1'b0, RS_DENIED, '0);
      expect_answer(slots[n] / 16, ST_DEFERRED, 4'(slots[n] % 16), '0, "lock denied");
    end

    // Deny two rounds, then grant
    for (int i = 0; i < 9; i++) begin
      expected = slots[i % 3];
      wait_request(r, found, 200);
      check(found && r.retry && r.dest == DEST_LOCK && {r.core, r.thread} == 7'(expected),
            $sformatf("retry %0d went to slot %0d, expected slot %0d", i, {r.core, r.thread}, expected));
      if (!found) begin
        return;
      end
      slot_seq[{r.core, r.thread}] = ~slot_seq[{r.core, r.thread}];
      check(r.seq == slot_seq[{r.core, r.thread}], "retry flips the sequence bit");
      respond(1'b1, int'(r.core), int'(r.thread), r.seq, (i < 6) ? RS_DENIED : RS_GRANTED, '0);
    end
    foreach (slots[n]) begin
      issue(slots[n] / 16, OP_LOCK, 4'(slots[n] % 16), 2'd3, addresses[n], '0);
      expect_answer(slots[n] / 16, ST_GRANTED, 4'(slots[n] % 16), '0, "lock granted on retry");
    end
    expect_no_request(BACKOFF + 8, "retry order");
  endtask

  task automatic test_retry_turn();
    request_t    r;
    bit          found;
    logic [47:0] address;
    int          start;
    int          idle;
    int          loaded;

    $display("test: retry turn with idle links and under full link load");
    address = find_address(1'b1, 2'd3);
    issue(7, OP_LOCK, 4'd15, 2'd3, address, '0);
    wait_request(r, found, 20);
    check(found && r.dest == DEST_LOCK, "lock for the retry turn");
    respond(1'b0, 7, 15, 1'b0, RS_DENIED, '0);
    expect_answer(7, ST_DEFERRED, 4'd15, '0, "lock denied for the retry turn");
    wait_request(r, found, 100);
    check(found && r.retry, "first retry");

    // Measure the retry delay with idle links
    respond(1'b1, 7, 15, r.seq, RS_DENIED, '0);
    start = cycle;
    wait_request(r, found, 100);
    check(found && r.retry, "retry with idle links");
    idle = r.cycle - start;

    // Keep every link busy with yields, then measure again
    load_running = 1'b1;
    finished = 0;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          automatic answer_t got;
          while (load_running) begin
            issue(core, OP_YIELD, 4'd1, 2'd0, '0, '0);
            wait_answer(core, got);
            check(got.status == ST_DEFERRED, "yield under load");
            issue(core, OP_YIELD, 4'd1, 2'd0, '0, '0);
            wait_answer(core, got);
            check(got.status == ST_OK, "yield reissue under load");
          end
          finished++;
        end
      join_none
    end
    repeat (20) @(negedge clk);
    respond(1'b1, 7, 15, r.seq, RS_DENIED, '0);
    start = cycle;
    wait_request(r, found, 100);
    check(found && r.retry, "retry under load");
    loaded = r.cycle - start;
    load_running = 1'b0;
    while (finished < CORES) begin
      @(negedge clk);
    end
    $display("  retry after %0d cycles with idle links, %0d under full load", idle, loaded);
    check(loaded == idle + 7, $sformatf("retry under full load after %0d cycles, expected %0d", loaded, idle + 7));

    respond(1'b1, 7, 15, r.seq, RS_GRANTED, '0);
    issue(7, OP_LOCK, 4'd15, 2'd3, address, '0);
    expect_answer(7, ST_GRANTED, 4'd15, '0, "lock granted after the retry turn");
    expect_no_request(BACKOFF + 8, "retry turn");
  endtask

  // Every slot waits for its lock. The retries must then run through the slots in slot order, from the one after
  // the last retried, twice round: the first round is denied and the second granted.
  task automatic test_retry_every_slot();
    logic [47:0] addresses [SLOTS];
    logic [6:0]  home;
    logic [31:0] locals [SLOTS];
    bit          beyond;
    bit          seen [SLOTS];
    request_t    r;
    bit          found;
    int          expected;
    int          count;
    int          failed_before;

    $display("test: retry order with all 128 slots waiting");
    failed_before = failed;
    for (int s = 0; s < SLOTS; s++) begin
      addresses[s] = find_address(1'b1, 2'd3);
      scramble(addresses[s], home, locals[s], beyond);
      seen[s] = 1'b0;
    end

    // Hold retries off while the slots are filled
    cfg_backoff = '1;
    sent.delete();
    auto_tile = 1'b1;

    // Deny every first lock and the first round of retries
    deny_every = 1'b1;
    deny_left = 2 * SLOTS;
    finished = 0;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          automatic answer_t got;
          for (int t = 0; t < 16; t++) begin
            issue(core, OP_LOCK, 4'(t), 2'd3, addresses[core * 16 + t], '0);
            wait_answer(core, got);
            check(got.status == ST_DEFERRED && got.thread == 4'(t),
                  $sformatf("core %0d thread %0d lock answered %0d", core, t, got.status));
          end
          finished++;
        end
      join_none
    end
    while (finished < CORES) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    count = sent.size();
    while (sent.size() != 0) begin
      r = sent.pop_front();
      check(!r.retry && r.dest == DEST_LOCK && !seen[{r.core, r.thread}],
            $sformatf("lock request of slot %0d, retry %0b", {r.core, r.thread}, r.retry));
      seen[{r.core, r.thread}] = 1'b1;
    end
    check(count == SLOTS, $sformatf("%0d lock requests for %0d slots", count, SLOTS));

    // Release the retries and follow their order
    expected = (int'(last_retried) + 1) % SLOTS;
    cfg_backoff = 10'(BACKOFF);
    for (int i = 0; i < 2 * SLOTS; i++) begin
      wait_request(r, found, BACKOFF + 60);
      check(found && r.retry && r.dest == DEST_LOCK && r.op == FOP_LOCK && {r.core, r.thread} == 7'(expected)
            && r.node == cfg_node_id && r.addr == locals[expected],
            $sformatf("retry %0d: %s, expected slot %0d at %h", i,
                      found ? $sformatf("slot %0d retry %0b dest %0d at %h", {r.core, r.thread}, r.retry, r.dest, r.addr)
                            : "none sent", expected, locals[expected]));
      if (!found || {r.core, r.thread} != 7'(expected)) begin
        break;
      end
      expected = (expected + 1) % SLOTS;
    end
    deny_every = 1'b0;
    deny_left = 0;

    // Take every grant on the reissue
    if (failed == failed_before) begin
      repeat (8) @(negedge clk);
      check(core_next_valid == '1, "every core has a READY thread after the grants");
      finished = 0;
      for (int c = 0; c < CORES; c++) begin
        automatic int core = c;
        fork
          begin
            for (int t = 0; t < 16; t++) begin
              issue(core, OP_LOCK, 4'(t), 2'd3, addresses[core * 16 + t], '0);
              expect_answer(core, ST_GRANTED, 4'(t), '0, "lock reissue after the retries");
            end
            finished++;
          end
        join_none
      end
      while (finished < CORES) begin
        @(negedge clk);
      end
      expect_next(0, 1'b0, 0, "after the lock reissues");
      check(core_next_valid == '0, "no thread READY after the lock reissues");
      expect_no_request(BACKOFF + 8, "after the lock reissues");
    end
    auto_tile = 1'b0;
    cfg_backoff = 10'(BACKOFF);
    sent.delete();
    reset_unit();
  endtask

  // Four requests are held back at a full request path: a LOAD, then a lock retry whose BACKOFF has passed, then
  // two more LOADs after BACKOFF is raised. Once the path opens, its two entries leave in cycles 0 and 1 and the
  // spare entry is free from cycle 1. The first held request is picked in cycle 0 or 1, because a held link asks
  // every other cycle, so it decides by cycle 2 and leaves by cycle 3. The arbiter picks the next claim while
  // the one before decides, so the other three follow one a cycle, by cycle 6. The bound of 16 leaves ten
  // cycles for pipeline changes, while a retry that waits for the raised BACKOFF takes hundreds of cycles.
  localparam int HELD_FIRST_BACKOFF = 24;
  localparam int HELD_RAISED_BACKOFF = 1000;
  localparam int HELD_LIMIT = 16;

  // A retry that is still counting must wait for the raised BACKOFF. The count starts one cycle after the
  // denial is sampled, and the pick, the decision and the output register take three more, so the retry
  // leaves BACKOFF + 4 cycles after the denial. The check allows four more.
  localparam int RAISED_RETRY_MARGIN = 8;

  task automatic test_held_backoff();
    // Core -1 stands for the retry
    int          held_cores [4] = '{1, -1, 2, 5};
    int          fill_cores [2] = '{3, 4};
    logic [47:0] load_addresses [CORES];
    logic [47:0] lock_address;
    logic [6:0]  home;
    logic [31:0] lock_local;
    bit          beyond;
    request_t    r;
    bit          found;
    int          opened;
    int          dropped_before;
    int          count;
    int          gap;
    string       figures;

    $display("test: held requests keep their order when BACKOFF is raised at a full request path");
    for (int c = 0; c < CORES; c++) begin
      load_addresses[c] = find_address(1'b0, 2'd3);
    end
    lock_address = find_address(1'b0, 2'd3);
    scramble(lock_address, home, lock_local, beyond);
    deny_slot = 7'd15;
    cfg_backoff = 10'(HELD_FIRST_BACKOFF);
    sent.delete();

    // Send the remote lock of core 0 thread 15
    issue(0, OP_LOCK, 4'd15, 2'd3, lock_address, '0);
    expect_answer(0, ST_DEFERRED, 4'd15, '0, "remote lock before the full path");
    wait_request(r, found, 20);
    check(found && r.dest == DEST_NETWORK && r.op == FOP_LOCK && !r.retry && {r.core, r.thread} == 7'd15,
          "remote lock before the full path");
    slot_seq[15] = ~slot_seq[15];
    check(r.seq == slot_seq[15], "remote lock flips the sequence bit");

    // Fill the request path, then hold back the first load
    req_ready = 1'b0;
    foreach (fill_cores[i]) begin
      issue(fill_cores[i], OP_LOAD, 4'd9, 2'd3, load_addresses[fill_cores[i]], '0);
      expect_answer(fill_cores[i], ST_DEFERRED, 4'd9, '0, "load that fills the path");
    end
    issue(held_cores[0], OP_LOAD, 4'd9, 2'd3, load_addresses[held_cores[0]], '0);
    repeat (4) @(negedge clk);

    // Deny the lock and let its retry be held back behind the load
    dropped_before = dropped;
    respond(1'b1, 0, 15, r.seq, RS_DENIED, '0);
    repeat (HELD_FIRST_BACKOFF + 30) @(negedge clk);
    check(dropped == dropped_before, "lock denial taken by its slot");

    // Raise BACKOFF while both are held, then hold back two more loads
    cfg_backoff = 10'(HELD_RAISED_BACKOFF);
    repeat (4) @(negedge clk);
    for (int i = 2; i < 4; i++) begin
      issue(held_cores[i], OP_LOAD, 4'd9, 2'd3, load_addresses[held_cores[i]], '0);
      repeat (3) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    count = answers[0].size();
    foreach (held_cores[i]) begin
      if (held_cores[i] >= 0) begin
        count += answers[held_cores[i]].size();
      end
    end
    check(count == 0 && sent.size() == 0,
          $sformatf("%0d answers and %0d requests while the path is full", count, sent.size()));

    // Open the path and collect the six requests
    req_ready = 1'b1;
    opened = cycle;
    while (sent.size() < 6 && cycle < opened + HELD_RAISED_BACKOFF + 100) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    check(sent.size() == 6, $sformatf("%0d requests sent after the path opened, expected 6", sent.size()));

    // Check the path entries first, then the held requests in order and in time
    figures = "";
    for (int i = 0; i < 6 && i < sent.size(); i++) begin
      r = sent[i];
      gap = r.cycle - opened;
      slot_seq[{r.core, r.thread}] = ~slot_seq[{r.core, r.thread}];
      check(r.seq == slot_seq[{r.core, r.thread}], $sformatf("request %0d flips the sequence bit", i));
      if (i < 2) begin
        check(!r.retry && r.core == 3'(fill_cores[i]) && r.thread == 4'd9,
              $sformatf("request %0d after the opening: core %0d thread %0d retry %0b, expected core %0d",
                        i, r.core, r.thread, r.retry, fill_cores[i]));
      end else if (held_cores[i - 2] < 0) begin
        check(r.retry && {r.core, r.thread} == 7'd15 && r.dest == DEST_NETWORK && r.op == FOP_LOCK
              && r.node == home && r.addr == lock_local,
              $sformatf("request %0d after the opening: core %0d thread %0d retry %0b, expected the retry",
                        i, r.core, r.thread, r.retry));
      end else begin
        check(!r.retry && r.core == 3'(held_cores[i - 2]) && r.thread == 4'd9 && r.dest == DEST_NETWORK,
              $sformatf("request %0d after the opening: core %0d thread %0d retry %0b, expected core %0d",
                        i, r.core, r.thread, r.retry, held_cores[i - 2]));
      end
      if (i >= 2) begin
        figures = {figures, (i == 2) ? "" : ", ", $sformatf("%0d", gap)};
        check(gap <= HELD_LIMIT, $sformatf("held request %0d left %0d cycles after the opening, the bound is %0d",
                                           i - 2, gap, HELD_LIMIT));
      end
    end
    $display("  held requests left %s cycles after the path opened, the bound is %0d", figures, HELD_LIMIT);

    // Finish every load with a reissue
    while (sent.size() != 0) begin
      r = sent.pop_front();
      if (!r.retry) begin
        if (r.core != 3'(fill_cores[0]) && r.core != 3'(fill_cores[1])) begin
          expect_answer(int'(r.core), ST_DEFERRED, 4'd9, '0, "held load");
        end
        respond(1'b1, int'(r.core), 9, r.seq, RS_OK, pattern(r.addr, 4'd9));
        issue(int'(r.core), OP_LOAD, 4'd9, 2'd3, load_addresses[r.core], '0);
        expect_answer(int'(r.core), ST_OK, 4'd9, pattern(r.addr, 4'd9), "held load reissue");
      end
    end

    // Deny the retry, then raise BACKOFF while its count runs
    cfg_backoff = 10'(HELD_FIRST_BACKOFF);
    repeat (2) @(negedge clk);
    respond(1'b1, 0, 15, slot_seq[15], RS_DENIED, '0);
    repeat (HELD_FIRST_BACKOFF / 2) @(negedge clk);
    cfg_backoff = 10'(HELD_RAISED_BACKOFF);
    wait_request(r, found, HELD_RAISED_BACKOFF + 4 * RAISED_RETRY_MARGIN);
    gap = r.cycle - denied_at;
    slot_seq[15] = ~slot_seq[15];
    check(found && r.retry && {r.core, r.thread} == 7'd15 && r.seq == slot_seq[15],
          "retry after BACKOFF was raised during its count");
    check(found && gap >= HELD_RAISED_BACKOFF && gap <= HELD_RAISED_BACKOFF + RAISED_RETRY_MARGIN,
          $sformatf("retry %0d cycles after its denial, BACKOFF raised to %0d during the count", gap,
                    HELD_RAISED_BACKOFF));
    $display("  retry %0d cycles after its denial, BACKOFF raised from %0d to %0d during the count",
             gap, HELD_FIRST_BACKOFF, HELD_RAISED_BACKOFF);

    // Grant the lock
    if (found) begin
      respond(1'b1, 0, 15, r.seq, RS_GRANTED, '0);
    end
    issue(0, OP_LOCK, 4'd15, 2'd3, lock_address, '0);
    expect_answer(0, ST_GRANTED, 4'd15, '0, "lock reissue after the raised BACKOFF");
    expect_no_request(8, "after the lock reissue");
    for (int c = 0; c < CORES; c++) begin
      check(answers[c].size() == 0, $sformatf("core %0d has %0d answers left", c, answers[c].size()));
    end
    deny_slot = '1;
    cfg_backoff = 10'(BACKOFF);
  endtask

  // The retry of one lock is held back at a full request path, and a second lock's DENIED arrives at an offset
  // from the cycle in which the path opens. The path's entries leave in cycles 0 and 1 and it has space from
  // cycle 1. The held retry asks every other cycle, whatever its space, so it is granted in cycle 0 or 1 and
  // leaves in cycle 2 or 3. A DENIED in cycle -1 or 0 enters LOCK_WAIT in the cycle of that grant, which the
  // retry monitor then checks. The sweep runs twice, the second time with the path opened one cycle later, so
  // that each pass has the held retry asking in the other phase. Offsets from -4 to 8 take in DENIEDs while the
  // path is full and DENIEDs after the retry has left. BACKOFF is kept small so that a retry that ignores the
  // new entry stands out.
  localparam int LATE_BACKOFF = 24;
  localparam int LATE_FIRST_OFFSET = -4;
  localparam int LATE_LAST_OFFSET = 8;

  // At the latest both slots wait in LOCK_WAIT from the DENIED on, so the first retry leaves in D+4+BACKOFF. Its
  // decision clears the count, so the next grant comes BACKOFF+1 cycles later and the second retry leaves
  // BACKOFF+2 cycles after the first. The collection runs 16 cycles past that.
  localparam int LATE_LIMIT = 2 * LATE_BACKOFF + 6 + 16;
  localparam int LATE_OFFSETS = LATE_LAST_OFFSET - LATE_FIRST_OFFSET + 1;

  task automatic test_retry_late_denial();
    int          lock_cores [2] = '{0, 1};
    int          lock_threads [2] = '{15, 4};
    int          fill_cores [2] = '{3, 4};
    logic [47:0] lock_addresses [2];
    logic [47:0] load_addresses [2];
    logic [6:0]  homes [2];
    logic [31:0] locals [2];
    logic        seqs [2];
    bit          beyond;
    request_t    r;
    bit          found;
    int          dropped_before;
    int          opened;
    int          denied;
    int          retries;
    int          loads;
    int          lock;
    int          pass;
    int          offset;
    int          next_gap;
    string       gaps;
    string       figures [2];

    $display("test: a DENIED around the opening of a full request path restarts the BACKOFF of a held retry");
    foreach (lock_addresses[i]) begin
      lock_addresses[i] = find_address(1'b0, 2'd3);
      scramble(lock_addresses[i], homes[i], locals[i], beyond);
      load_addresses[i] = find_address(1'b0, 2'd3);
    end
    cfg_backoff = 10'(LATE_BACKOFF);

    figures = '{"", ""};

    for (int trial = 0; trial < 2 * LATE_OFFSETS; trial++) begin
      pass = trial / LATE_OFFSETS;
      offset = LATE_FIRST_OFFSET + trial % LATE_OFFSETS;
      reset_unit();

      // Send both remote locks
      foreach (lock_cores[i]) begin
        issue(lock_cores[i], OP_LOCK, 4'(lock_threads[i]), 2'd3, lock_addresses[i], '0);
        expect_answer(lock_cores[i], ST_DEFERRED, 4'(lock_threads[i]), '0, "remote lock before the full path");
        wait_request(r, found, 20);
        check(found && r.dest == DEST_NETWORK && r.op == FOP_LOCK && !r.retry && r.core == 3'(lock_cores[i])
              && r.thread == 4'(lock_threads[i]) && r.seq == 1'b1,
              $sformatf("remote lock of core %0d thread %0d", lock_cores[i], lock_threads[i]));
        seqs[i] = r.seq;
      end

      // Fill the request path
      req_ready = 1'b0;
      foreach (fill_cores[i]) begin
        issue(fill_cores[i], OP_LOAD, 4'd9, 2'd3, load_addresses[i], '0);
        expect_answer(fill_cores[i], ST_DEFERRED, 4'd9, '0, "load that fills the path");
      end

      // Deny the first lock and let its retry be held back
      dropped_before = dropped;
      respond(1'b1, lock_cores[0], lock_threads[0], seqs[0], RS_DENIED, '0);
      repeat (LATE_BACKOFF + 30) @(negedge clk);
      check(dropped == dropped_before && sent.size() == 0,
            $sformatf("%0d responses dropped and %0d requests sent while the path is full",
                      dropped - dropped_before, sent.size()));

      // Deny the second lock at the offset, then open the path
      @(negedge clk);
      opened = cycle + 5 + pass;
      denied = opened + offset;
      responses.push_back('{denied, 1'b1, 3'(lock_cores[1]), 4'(lock_threads[1]), seqs[1], RS_DENIED, '0});
      while (cycle < opened) begin
        @(negedge clk);
      end
      req_ready = 1'b1;

      // Grant each retry as it leaves
      retries = 0;
      loads = 0;
      gaps = "";
      next_gap = -1;
      while (cycle <= denied + LATE_LIMIT) begin
        @(negedge clk);
        while (sent.size() != 0) begin
          r = sent.pop_front();
          if (!r.retry) begin
            check(loads < 2 && r.core == 3'(fill_cores[loads]) && r.thread == 4'd9 && r.cycle - opened == loads,
                  $sformatf("request of core %0d thread %0d in cycle %0d of the opening", r.core, r.thread,
                            r.cycle - opened));
            loads++;
            continue;
          end
          lock = (retries < 2) ? retries : 1;
          check(retries < 2 && r.core == 3'(lock_cores[lock]) && r.thread == 4'(lock_threads[lock])
                && r.seq == ~seqs[lock] && r.dest == DEST_NETWORK && r.op == FOP_LOCK && r.node == homes[lock]
                && r.addr == locals[lock],
                $sformatf("retry %0d went to core %0d thread %0d, expected core %0d thread %0d", retries, r.core,
                          r.thread, lock_cores[lock], lock_threads[lock]));
          responses.push_back('{r.cycle + 4, 1'b1, r.core, r.thread, r.seq, RS_GRANTED, '0});
          gaps = {gaps, (retries == 0) ? "" : ", ", $sformatf("%0d", r.cycle - denied)};
          if (next_gap < 0 && r.cycle > denied) begin
            next_gap = r.cycle - denied;
          end
          retries++;
        end
      end
      check(loads == 2, $sformatf("%0d loads left the path, expected 2", loads));
      check(retries == 2, $sformatf("%0d retries for two waiting slots", retries));
      check(entered_at == denied,
            $sformatf("retry monitor took the LOCK_WAIT entry in cycle %0d, expected %0d", entered_at, denied));
      $display("  pass %0d, DENIED in cycle %0d of the opening, retries left %s cycles after it", pass, offset, gaps);
      figures[pass] = {figures[pass], (offset == LATE_FIRST_OFFSET) ? "" : ", ",
                       $sformatf("%0d:%0d", offset, next_gap)};

      // Take both grants on the reissue
      while (responses.size() != 0) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
      foreach (lock_cores[i]) begin
        issue(lock_cores[i], OP_LOCK, 4'(lock_threads[i]), 2'd3, lock_addresses[i], '0);
        expect_answer(lock_cores[i], ST_GRANTED, 4'(lock_threads[i]), '0, "lock reissue after its retry");
      end
      expect_no_request(LATE_BACKOFF + 8, "after the lock reissues");
    end
    foreach (figures[pass]) begin
      $display("  pass %0d, next retry after the DENIED, offset:cycles, %s", pass, figures[pass]);
    end
    cfg_backoff = 10'(BACKOFF);
    reset_unit();
  endtask

  // Configuration values and fairness

  // Drive the configuration inputs, with KEY_MASK0 alone set
  function automatic void set_config(logic [6:0] node_id, logic [2:0] node_bits, logic [41:0] mask0);
    cfg_node_id = node_id;
    cfg_node_bits = node_bits;
    cfg_key_mask = '0;
    cfg_key_mask[41:0] = mask0;
  endfunction

  // Offer one request on every link in the same cycle, so that all eight are accepted at one edge
  task automatic offer_all(logic [3:0] op, logic [3:0] thread, logic [47:0] addresses [CORES]);
    @(negedge clk);
    check(core_req_ready == '1, "every link idle before the common offer");
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = 1'b1;
      core_req_data[c*128 +: 128] = {op, thread, 2'd3, 6'b101010, addresses[c], 64'h0};
    end
    @(negedge clk);
    core_req_valid = '0;
  endtask

  // Take the request that core c thread sent, if any
  function automatic bit take_sent(int c, logic [3:0] thread, output request_t r);
    for (int i = 0; i < sent.size(); i++) begin
      if (sent[i].core == 3'(c) && sent[i].thread == thread) begin
        r = sent[i];
        sent.delete(i);
        return 1'b1;
      end
    end
    r = '{default: 0};
    return 1'b0;
  endfunction

  // Check core c's answer and request against the placement worked out for its LOAD
  task automatic expect_placed(int c, logic [3:0] thread, logic [47:0] address, logic [6:0] home,
                               logic [31:0] local_address, bit beyond, logic [6:0] node_id, string what);
    answer_t  a;
    request_t r;
    bit       found;
    string    seen;
    wait_answer(c, a);
    repeat (4) @(negedge clk);
    found = take_sent(c, thread, r);
    seen = found ? $sformatf("sent to dest %0d node %0d addr %h, answered %0d", r.dest, r.node, r.addr, a.status)
                 : $sformatf("sent nothing, answered %0d", a.status);
    if (beyond) begin
      check(!found && a.status == ST_ERROR,
            $sformatf("%s: core %0d LOAD %h %s, expected ERROR at once", what, c, address, seen));
    end else if (home == node_id) begin
      check(found && r.dest == DEST_MEMORY && r.node == home && r.addr == local_address && a.status == ST_OK
            && a.data == pattern(local_address, thread),
            $sformatf("%s: core %0d LOAD %h %s, expected memory at node %0d addr %h", what, c, address, seen,
                      home, local_address));
    end else begin
      check(found && r.dest == DEST_NETWORK && r.node == home && r.addr == local_address && a.status == ST_DEFERRED,
            $sformatf("%s: core %0d LOAD %h %s, expected the network to node %0d addr %h", what, c, address, seen,
                      home, local_address));
    end
  endtask

  // Eight LOADs accepted at one edge, then a change of the configuration inputs just after that edge. The tile's
  // copy reaches cfg_ two clk edges after the write's AW and W handshake at the earliest, so every one of these
  // requests stands for one accepted before AW and W were taken, and must be placed with the old values, however
  // long it waits for the request path.
  task automatic placement_round(string what, logic [47:0] addresses [CORES], int round, int stall,
                                 logic [6:0] node_id, logic [2:0] node_bits, logic [41:0] mask0);
    logic [6:0]  homes [CORES];
    logic [31:0] locals [CORES];
    bit          beyond [CORES];
    logic [6:0]  old_node_id;

    $display("  %s, request path stalled for %0d cycles", what, stall);
    old_node_id = cfg_node_id;
    for (int c = 0; c < CORES; c++) begin
      scramble(addresses[c], homes[c], locals[c], beyond[c]);
    end
    sent.delete();
    req_ready = stall == 0;
    offer_all(OP_LOAD, 4'(round), addresses);
    set_config(node_id, node_bits, mask0);

    // Release the path and check the old placement
    repeat (stall) @(negedge clk);
    req_ready = 1'b1;
    for (int c = 0; c < CORES; c++) begin
      expect_placed(c, 4'(round), addresses[c], homes[c], locals[c], beyond[c], old_node_id,
                    $sformatf("%s, accepted before the change", what));
    end
    set_config(7'd0, 3'd1, '0);
    repeat (10) @(negedge clk);
    sent.delete();

    // Change the values again and offer at the seventh edge after the change. The tile shows regs_bvalid one edge
    // after the handshake, so that edge is 8 cycles after the write's response, when the new values hold.
    set_config(node_id, node_bits, mask0);
    for (int c = 0; c < CORES; c++) begin
      scramble(addresses[c], homes[c], locals[c], beyond[c]);
    end
    repeat (5) @(negedge clk);
    offer_all(OP_LOAD, 4'(round + 8), addresses);
    for (int c = 0; c < CORES; c++) begin
      expect_placed(c, 4'(round + 8), addresses[c], homes[c], locals[c], beyond[c], cfg_node_id,
                    $sformatf("%s, accepted seven cycles after the change", what));
    end

    // Return to the base values
    set_config(7'd0, 3'd1, '0);
    repeat (10) @(negedge clk);
    sent.delete();
  endtask

  task automatic test_config_place();
    logic [47:0] spread [CORES];
    logic [47:0] near_limit [CORES];
    logic [47:0] past_limit [CORES];

    $display("test: requests placed with the configuration values of their acceptance");
    set_config(7'd0, 3'd1, '0);
    repeat (10) @(negedge clk);
    auto_tile = 1'b1;

    // Granules 2 + 8c are at node 0, and at node 1 once KEY_MASK0 is 2
    for (int c = 0; c < CORES; c++) begin
      spread[c] = 48'h80 + 48'h200 * c;
      near_limit[c] = 48'h8_0000_0000 + 48'h400 * c;
      past_limit[c] = 48'h10_0000_0000 + 48'h400 * c;
    end
    placement_round("KEY_MASK0 from 0 to 2", spread, 0, 0, 7'd0, 3'd1, 42'h2);
    placement_round("KEY_MASK0 from 0 to 2", spread, 1, 24, 7'd0, 3'd1, 42'h2);

    // Doubleword addresses of 32 bits with one node bit, 33 with none, and the other way round
    placement_round("NODE_BITS from 1 to 0", near_limit, 2, 0, 7'd0, 3'd0, '0);
    placement_round("NODE_BITS from 1 to 0", near_limit, 3, 24, 7'd0, 3'd0, '0);
    placement_round("NODE_BITS from 1 to 2", past_limit, 4, 0, 7'd0, 3'd2, '0);

    // NODE_ID is left out: it may change only while no request is in flight
    // (interface specification, "Configuration values")

    auto_tile = 1'b0;
    cfg_node_id = 7'd5;
    cfg_node_bits = 3'd3;
    for (int i = 0; i < KEY_MASKS; i++) begin
      cfg_key_mask[i*42 +: 42] = {10'($urandom()), 32'($urandom())};
    end
    reset_unit();
  endtask

  // Send a remote LOAD or LOCK that is answered DEFERRED, and return its request
  task automatic remote_deferred(int c, logic [3:0] op, int thread, logic [47:0] address, output request_t r);
    bit found;
    issue(c, op, 4'(thread), 2'd3, address, '0);
    expect_answer(c, ST_DEFERRED, 4'(thread), '0, "remote request before the change");
    wait_request(r, found, 20);
    check(found && r.dest == DEST_NETWORK && r.core == 3'(c) && r.thread == 4'(thread),
          $sformatf("core %0d thread %0d remote request before the change", c, thread));
  endtask

  // Reissue to a READY slot after the change, then check that the slot is IDLE
  task automatic reissue_after_change(int c, logic [3:0] op, int thread, logic [47:0] address, logic [3:0] status,
                                      logic [63:0] data, string what);
    issue(c, op, 4'(thread), 2'd3, address, '0);
    expect_answer(c, status, 4'(thread), data, $sformatf("%s, reissue after the change", what));
    issue(c, OP_YIELD, 4'(thread), 2'd0, '0, '0);
    expect_answer(c, ST_DEFERRED, 4'(thread), '0, $sformatf("%s, next request of the thread", what));
    issue(c, OP_YIELD, 4'(thread), 2'd0, '0, '0);
    expect_answer(c, ST_OK, 4'(thread), '0, $sformatf("%s, yield reissue", what));
  endtask

  task automatic test_config_slot();
    request_t r2;
    request_t r4;
    request_t r5;
    request_t r6;
    request_t r3;
    int       count;

    $display("test: READY and PENDING slots keep their answers across a configuration change");
    set_config(7'd0, 3'd1, '0);
    repeat (10) @(negedge clk);

    // Granules 3, 11 and 19 are at node 1, and at node 0 once KEY_MASK0 is 2
    remote_deferred(2, OP_LOAD, 3, 48'hC0, r2);
    respond(1'b1, 2, 3, r2.seq, RS_OK, 64'hfa45_2262_5c12_a5e5);
    expect_next(2, 1'b1, 3, "slot READY before the change");
    remote_deferred(4, OP_LOAD, 1, 48'hC0, r4);
    respond(1'b1, 4, 1, r4.seq, RS_OK, 64'h0bad_cafe_0000_0041);
    remote_deferred(6, OP_LOCK, 12, 48'h4C0, r6);
    respond(1'b1, 6, 12, r6.seq, RS_GRANTED, '0);
    remote_deferred(5, OP_LOAD, 9, 48'h2C0, r5);
    expect_next(5, 1'b0, 0, "slot PENDING across the change");

    // Change KEY_MASK0 and let the unit take it before the held response
    set_config(7'd0, 3'd1, 42'h2);
    repeat (10) @(negedge clk);
    issue(5, OP_LOAD, 4'd9, 2'd3, 48'h2C0, '0);
    expect_answer(5, ST_DEFERRED, 4'd9, '0, "PENDING slot reissued after the change");
    respond(1'b1, 5, 9, r5.seq, RS_OK, 64'h1357_9bdf_2468_ace0);
    expect_next(5, 1'b1, 9, "PENDING slot filled after the change");

    // Answer every reissue from the slots, whatever the unit sends
    auto_tile = 1'b1;
    sent.delete();
    count = dropped;
    reissue_after_change(2, OP_LOAD, 3, 48'hC0, ST_OK, 64'hfa45_2262_5c12_a5e5, "READY LOAD");
    reissue_after_change(5, OP_LOAD, 9, 48'h2C0, ST_OK, 64'h1357_9bdf_2468_ace0, "PENDING LOAD");
    reissue_after_change(6, OP_LOCK, 12, 48'h4C0, ST_GRANTED, '0, "READY LOCK");

    // Granule 2 now scrambles to node 1 and local granule 1, as granule 3 did before the change
    issue(4, OP_LOAD, 4'd1, 2'd3, 48'h80, '0);
    expect_answer(4, ST_ERROR, 4'd1, '0, "READY slot, reissue at another global address with the old scrambled place");
    expect_next(4, 1'b1, 1, "slot stays READY after the mismatch");
    reissue_after_change(4, OP_LOAD, 1, 48'hC0, ST_OK, 64'h0bad_cafe_0000_0041, "READY LOAD after a mismatch");
    check(sent.size() == 0, $sformatf("%0d requests sent for reissues that READY slots answer", sent.size()));
    auto_tile = 1'b0;
    sent.delete();

    // NODE_BITS from 1 to 2 moves granule 3 to node 3 and local granule 0
    set_config(7'd0, 3'd1, '0);
    repeat (10) @(negedge clk);
    remote_deferred(3, OP_LOAD, 7, 48'hC0, r3);
    respond(1'b1, 3, 7, r3.seq, RS_OK, 64'h7777_0000_1111_3333);
    expect_next(3, 1'b1, 7, "slot READY before the NODE_BITS change");
    set_config(7'd0, 3'd2, '0);
    repeat (10) @(negedge clk);
    auto_tile = 1'b1;
    reissue_after_change(3, OP_LOAD, 7, 48'hC0, ST_OK, 64'h7777_0000_1111_3333, "READY LOAD across NODE_BITS");
    check(sent.size() == 0, $sformatf("%0d requests sent for a reissue that a READY slot answers", sent.size()));
    check(dropped == count, $sformatf("%0d responses dropped", dropped - count));
    auto_tile = 1'b0;

    cfg_node_id = 7'd5;
    cfg_node_bits = 3'd3;
    for (int i = 0; i < KEY_MASKS; i++) begin
      cfg_key_mask[i*42 +: 42] = {10'($urandom()), 32'($urandom())};
    end
    reset_unit();
  endtask

  function automatic string gap_text();
    string text;
    text = "";
    foreach (retry_gaps[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", retry_gaps[i])};
    end
    return text;
  endfunction

  // Every link offers local LOADs back to back while req_ready toggles, so the request path has space about every
  // other cycle. Round-robin over eight links, with a retry taking at most one turn in eight, decides a waiting
  // link within nine grants, which is under 20 cycles at one free cycle in two, and a LOAD takes about ten more
  // through the stage, the queue and memory. The bound of 200 cycles leaves a margin of five or more.
  localparam int FAIR_LOAD_CYCLES = 3000;
  localparam int FAIR_WAIT_LIMIT = 200;

  task automatic test_fairness();
    int          served [CORES];
    int          worst [CORES];
    int          fewest;
    int          most;
    int          waited;
    logic [47:0] lock_address;
    bit          toggling;
    int          idle_gap;

    $display("test: every link and retry served while the request path has space every other cycle");
    auto_tile = 1'b1;
    network_delay = 6;
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          @(negedge clk);
          req_ready = ~req_ready;
        end
        req_ready = 1'b1;
      end
    join_none

    // Time a retry with idle links, denied twice and then granted
    lock_address = find_address(1'b1, 2'd3);
    deny_slot = 7'd126;
    deny_left = 2;
    retry_gaps.delete();
    issue(7, OP_LOCK, 4'd14, 2'd3, lock_address, '0);
    expect_answer(7, ST_DEFERRED, 4'd14, '0, "lock denied with idle links");
    for (int i = 0; i < 300 && !core_next_valid[7]; i++) begin
      @(negedge clk);
    end
    expect_next(7, 1'b1, 14, "lock retry granted with idle links");
    issue(7, OP_LOCK, 4'd14, 2'd3, lock_address, '0);
    expect_answer(7, ST_GRANTED, 4'd14, '0, "lock reissue with idle links");
    check(retry_gaps.size() == 2, $sformatf("%0d retries of a lock denied twice", retry_gaps.size()));
    idle_gap = 0;
    foreach (retry_gaps[i]) begin
      idle_gap = (retry_gaps[i] > idle_gap) ? retry_gaps[i] : idle_gap;
    end
    $display("  lock retries %s cycles after their denials with idle links", gap_text());

    // Load every link, with one lock on core 7 denied three times
    lock_address = find_address(1'b1, 2'd3);
    deny_slot = 7'd127;
    deny_left = 3;
    retry_gaps.delete();
    load_running = 1'b1;
    finished = 0;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          automatic logic [47:0] addresses [16];
          automatic logic [6:0]  home;
          automatic logic [31:0] locals [16];
          automatic bit          far;
          automatic answer_t     got;
          automatic int          start;
          automatic int          n = 0;
          automatic bit          locked = 1'b0;
          for (int t = 0; t < 16; t++) begin
            addresses[t] = find_address(1'b1, 2'd3);
            scramble(addresses[t], home, locals[t], far);
          end
          served[core] = 0;
          worst[core] = 0;
          @(negedge clk);
          while (load_running) begin
            automatic int t = n % 15;

            // Core 7 locks once through three denials, and takes the grant when its thread is named
            if (core == 7 && n == 20) begin
              issue(core, OP_LOCK, 4'd15, 2'd3, lock_address, '0, 1'b1);
              wait_answer(core, got);
              check(got.status == ST_DEFERRED, $sformatf("lock under load answered %0d", got.status));
            end else if (core == 7 && !locked && core_next_valid[7] && core_next_tid[28 +: 4] == 4'd15) begin
              issue(core, OP_LOCK, 4'd15, 2'd3, lock_address, '0, 1'b1);
              wait_answer(core, got);
              check(got.status == ST_GRANTED, $sformatf("lock reissue under load answered %0d", got.status));
              locked = 1'b1;
            end else begin
              issue(core, OP_LOAD, 4'(t), 2'd3, addresses[t], '0, 1'b1);
              start = cycle;
              while (answers[core].size() == 0 && cycle - start < 4000) begin
                @(negedge clk);
              end
              waited = cycle - start;
              worst[core] = (waited > worst[core]) ? waited : worst[core];
              if (answers[core].size() == 0) begin
                check(1'b0, $sformatf("core %0d got no answer in %0d cycles", core, waited));
                break;
              end
              got = answers[core].pop_front();
              served[core]++;
              check(got.status == ST_OK && got.data == pattern(locals[t], 4'(t)),
                    $sformatf("core %0d thread %0d load under path load answered %0d", core, t, got.status));
            end
            n++;
          end
          check(core != 7 || locked, "lock under load granted on its reissue");
          finished++;
        end
      join_none
    end
    repeat (FAIR_LOAD_CYCLES) @(negedge clk);
    load_running = 1'b0;
    while (finished < CORES) begin
      @(negedge clk);
    end
    toggling = 1'b0;
    repeat (4) @(negedge clk);

    // Check the worst wait and the spread of answers
    fewest = served[0];
    most = served[0];
    for (int c = 0; c < CORES; c++) begin
      $display("  core %0d: %0d loads answered, worst wait %0d cycles", c, served[c], worst[c]);
      check(worst[c] <= FAIR_WAIT_LIMIT, $sformatf("core %0d waited %0d cycles for an answer, the bound is %0d",
                                                  c, worst[c], FAIR_WAIT_LIMIT));
      fewest = (served[c] < fewest) ? served[c] : fewest;
      most = (served[c] > most) ? served[c] : most;
    end
    $display("FIGURE fair_served %0d to %0d loads per link in %0d cycles", fewest, most, FAIR_LOAD_CYCLES);
    check(4 * fewest >= most, $sformatf("link answers range from %0d to %0d", fewest, most));

    // Under load a retry loses at most seven cycles to the links. Then the decision ahead of it and its own may
    // each wait up to two cycles for path space, and three cycles are left as margin.
    $display("  lock retries %s cycles after their denials under load", gap_text());
    check(retry_gaps.size() == 3, $sformatf("%0d retries of a lock denied three times", retry_gaps.size()));
    foreach (retry_gaps[i]) begin
      check(retry_gaps[i] <= idle_gap + 14,
            $sformatf("retry %0d under load sent %0d cycles after its denial, %0d with idle links, the bound is %0d",
                      i, retry_gaps[i], idle_gap, idle_gap + 14));
    end
    fairness_shared_lane(idle_gap);

    deny_left = 0;
    deny_slot = '1;
    auto_tile = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      answers[c].delete();
    end
    sent.delete();
    reset_unit();
  endtask

  // The unit shares its lock lane with a partner unit that offers an op in FAIR_PARTNER_PERCENT of the cycles, and
  // the lane takes the two round-robin. The request path then has space in about three cycles of five, never two
  // cycles running without, and in no regular pattern. Threads 0 to 14 of every link lock and unlock locks of
  // their own, and a LOCK of core 7 thread 15 is denied FAIR_DENIALS times.
  //
  // After BACKOFF a waiting retry loses at most seven cycles to the links. Once held back it keeps its place
  // behind at most the eight links' held-back decisions, which go one at a time at two cycles or less each, and
  // then waits at most two cycles itself: 25 cycles over the wait with idle links.
  localparam int FAIR_PARTNER_PERCENT = 85;
  localparam int FAIR_DENIALS = 20;
  localparam int FAIR_LANE_MARGIN = 7 + 8 * 2 + 2;

  task automatic fairness_shared_lane(int idle_gap);
    int          served [CORES];
    int          worst [CORES];
    int          worst_gap;
    int          ready_cycles;
    int          start;
    logic [47:0] lock_address;
    bit          sharing;
    bit          granted;

    $display("test: a lock retry while the request path has space in about three cycles of five, irregularly");

    // Drive the path's space as the lane partner leaves it
    sharing = 1'b1;
    ready_cycles = 0;
    fork
      begin
        automatic bit partner_turn = 1'b0;
        automatic bit partner_wants;
        while (sharing) begin
          @(negedge clk);
          partner_wants = $urandom_range(0, 99) < FAIR_PARTNER_PERCENT;
          if (partner_wants && partner_turn) begin
            req_ready = 1'b0;
            partner_turn = 1'b0;
          end else begin
            req_ready = 1'b1;
            partner_turn = partner_wants;
            ready_cycles++;
          end
        end
        req_ready = 1'b1;
      end
    join_none

    // Load every link, with one lock on core 7 denied FAIR_DENIALS times
    lock_address = find_address(1'b1, 2'd3);
    deny_slot = 7'd127;
    deny_left = FAIR_DENIALS;
    retry_gaps.delete();
    load_running = 1'b1;
    granted = 1'b0;
    finished = 0;
    start = cycle;
    for (int c = 0; c < CORES; c++) begin
      automatic int core = c;
      fork
        begin
          automatic logic [47:0] addresses [15];
          automatic answer_t     got;
          automatic int          asked;
          automatic int          waited;
          automatic int          n = 0;
          automatic bit          locked = 1'b0;
          automatic bit          asked_lock = 1'b0;
          for (int t = 0; t < 15; t++) begin
            addresses[t] = find_address(1'b1, 2'd3);
          end
          served[core] = 0;
          worst[core] = 0;
          @(negedge clk);
          while (load_running) begin
            automatic int t = (n / 2) % 15;

            // Core 7 locks once through the denials, and takes the grant when its thread is named
            if (core == 7 && n == 10 && !asked_lock) begin
              issue(core, OP_LOCK, 4'd15, 2'd3, lock_address, '0, 1'b1);
              wait_answer(core, got);
              check(got.status == ST_DEFERRED, $sformatf("lock on a shared lane answered %0d", got.status));
              asked_lock = 1'b1;
            end else if (core == 7 && asked_lock && !locked && core_next_valid[7] && core_next_tid[28 +: 4] == 4'd15) begin
              issue(core, OP_LOCK, 4'd15, 2'd3, lock_address, '0, 1'b1);
              wait_answer(core, got);
              check(got.status == ST_GRANTED, $sformatf("lock reissue on a shared lane answered %0d", got.status));
              locked = 1'b1;
              granted = 1'b1;
            end else begin
              issue(core, (n % 2 == 0) ? OP_LOCK : OP_UNLOCK, 4'(t), 2'd3, addresses[t], '0, 1'b1);
              asked = cycle;
              while (answers[core].size() == 0 && cycle - asked < 4000) begin
                @(negedge clk);
              end
              waited = cycle - asked;
              worst[core] = (waited > worst[core]) ? waited : worst[core];
              if (answers[core].size() == 0) begin
                check(1'b0, $sformatf("core %0d got no answer in %0d cycles", core, waited));
                break;
              end
              got = answers[core].pop_front();
              served[core]++;
              check(got.status == ST_GRANTED, $sformatf("core %0d thread %0d lock op on a shared lane answered %0d",
                                                        core, t, got.status));
              n++;
            end
          end
          finished++;
        end
      join_none
    end

    // Keep the load on until the lock is granted
    while (!granted && cycle - start < 20 * FAIR_LOAD_CYCLES) begin
      @(negedge clk);
    end
    check(granted, $sformatf("lock on a shared lane granted within %0d cycles", 20 * FAIR_LOAD_CYCLES));
    load_running = 1'b0;
    while (finished < CORES) begin
      @(negedge clk);
    end
    $display("  the request path had space in %0d of %0d cycles", ready_cycles, cycle - start);
    sharing = 1'b0;
    repeat (4) @(negedge clk);

    // Check the retries and the links
    for (int c = 0; c < CORES; c++) begin
      $display("  core %0d: %0d lock ops answered, worst wait %0d cycles", c, served[c], worst[c]);
      check(worst[c] <= FAIR_WAIT_LIMIT, $sformatf("core %0d waited %0d cycles for a lock op on a shared lane, the bound is %0d",
                                                  c, worst[c], FAIR_WAIT_LIMIT));
    end
    worst_gap = 0;
    foreach (retry_gaps[i]) begin
      worst_gap = (retry_gaps[i] > worst_gap) ? retry_gaps[i] : worst_gap;
    end
    $display("  lock retries %s cycles after their denials on a shared lane", gap_text());
    $display("FIGURE fair_lane_retry_worst %0d", worst_gap);
    check(retry_gaps.size() == FAIR_DENIALS, $sformatf("%0d retries of a lock denied %0d times on a shared lane",
                                                      retry_gaps.size(), FAIR_DENIALS));
    foreach (retry_gaps[i]) begin
      check(retry_gaps[i] <= idle_gap + FAIR_LANE_MARGIN,
            $sformatf("retry %0d on a shared lane sent %0d cycles after its denial, %0d with idle links, the bound is %0d",
                      i, retry_gaps[i], idle_gap, idle_gap + FAIR_LANE_MARGIN));
    end
  endtask

  task automatic end_run();
    $display("retry monitor: %0d retries checked against the last LOCK_WAIT entry", retries_checked);
    $display("gmu_access_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    string test_name;
    real   period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    $display("Access unit bench, test %s, clk period %.3f ns", test_name, period_ns);

    // Start the clock
    fork
      forever begin
        #(period_ns * 0.5ns);
        clk = 1'b1;
        #(period_ns * 0.5ns);
        clk = 1'b0;
      end
    join_none

    for (int i = 0; i < KEY_MASKS; i++) begin
      cfg_key_mask[i*42 +: 42] = {10'($urandom()), 32'($urandom())};
    end
    reset_unit();

    // Run the selected tests
    case (test_name)
      "scrambler": begin
        test_scrambler();
        test_checks();
      end
      "locks": begin
        test_local_lock();
        test_remote_lock();
        test_retry_order();
        test_retry_load();
      end
      "table": begin
        test_picker();
        test_mismatch();
        test_status();
        test_sequence();
        test_ready_record();
        test_slot_pairs();
      end
      "picker": test_picker_pairs();
      "retry": begin
        test_retry_slots();
        test_retry_turn();
        test_retry_every_slot();
        test_held_backoff();
        test_retry_late_denial();
      end
      "traffic": begin
        test_backpressure();
        test_held_order();
        test_traffic();
        test_throughput();
        test_reset();
      end
      "config_place": test_config_place();
      "config_slot": test_config_slot();
      "fairness": test_fairness();
      "all": begin
        test_scrambler();
        test_checks();
        test_local_lock();
        test_remote_lock();
        test_picker();
        test_mismatch();
        test_retry_load();
        test_retry_order();
        test_status();
        test_sequence();
        test_ready_record();
        test_slot_pairs();
        test_picker_pairs();
        reset_unit();
        test_retry_slots();
        test_retry_turn();
        test_retry_every_slot();
        test_held_backoff();
        test_retry_late_denial();
        test_backpressure();
        test_held_order();
        test_traffic();
        test_throughput();
        test_reset();
        test_config_place();
        test_config_slot();
        test_fairness();
      end
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // Offer a request in the cycle after ready rises and take its answer at once
  task automatic issue_fast(int c, logic [3:0] thread, logic [47:0] address, logic [3:0] status);
    answer_t     got;
    logic [6:0]  home;
    logic [31:0] local_address;
    bit          beyond;
    scramble(address, home, local_address, beyond);
    issue(c, OP_LOAD, thread, 2'd3, address, '0);
    wait_answer(c, got);
    check(got.status == status && got.data == ((status == ST_OK) ? pattern(local_address, thread) : '0),
          $sformatf("core %0d thread %0d answer %0d in the throughput run", c, thread, got.status));
  endtask

endmodule
