// Punakha-GMU tile testbench
module gmu_tile_tb;
  import gmu_ref_pkg::*;
  import gmu_stimulus_pkg::*;

  // Clocks and resets
  real           period_ns;
  logic          clk;
  logic          clk_reg;
  logic          rst_n;
  logic          regs_rst_n;

  // Core links
  logic [31:0]   core_req_valid;
  logic [31:0]   core_req_ready;
  logic [4095:0] core_req_data;
  logic [31:0]   core_rsp_valid;
  logic [31:0]   core_rsp_ready;
  logic [2303:0] core_rsp_data;
  logic [31:0]   core_irq;
  logic [31:0]   core_next_valid;
  logic [127:0]  core_next_tid;

  // Network port
  logic          noc_up;
  logic          noc_peer_up;
  logic          noc_tx_valid;
  logic          noc_tx_vc;
  logic [127:0]  noc_tx_flit;
  logic [1:0]    noc_tx_credit;
  logic          noc_rx_valid;
  logic          noc_rx_vc;
  logic [127:0]  noc_rx_flit;
  logic [1:0]    noc_rx_credit;

  // Memory port
  logic          mem_awvalid;
  logic          mem_awready;
  logic [5:0]    mem_awid;
  logic [34:0]   mem_awaddr;
  logic [7:0]    mem_awlen;
  logic [2:0]    mem_awsize;
  logic [1:0]    mem_awburst;
  logic          mem_wvalid;
  logic          mem_wready;
  logic [63:0]   mem_wdata;
  logic [7:0]    mem_wstrb;
  logic          mem_wlast;
  logic          mem_bvalid;
  logic          mem_bready;
  logic [5:0]    mem_bid;
  logic [1:0]    mem_bresp;
  logic          mem_arvalid;
  logic          mem_arready;
  logic [5:0]    mem_arid;
  logic [34:0]   mem_araddr;
  logic [7:0]    mem_arlen;
  logic [2:0]    mem_arsize;
  logic [1:0]    mem_arburst;
  logic          mem_rvalid;
  logic          mem_rready;
  logic [5:0]    mem_rid;
  logic [63:0]   mem_rdata;
  logic [1:0]    mem_rresp;
  logic          mem_rlast;

  // Register port
  logic          regs_awvalid;
  logic          regs_awready;
  logic [7:0]    regs_awaddr;
  logic          regs_wvalid;
  logic          regs_wready;
  logic [31:0]   regs_wdata;
  logic [3:0]    regs_wstrb;
  logic          regs_bvalid;
  logic          regs_bready;
  logic [1:0]    regs_bresp;
  logic          regs_arvalid;
  logic          regs_arready;
  logic [7:0]    regs_araddr;
  logic          regs_rvalid;
  logic          regs_rready;
  logic [31:0]   regs_rdata;
  logic [1:0]    regs_rresp;

  // Test port
  logic          scan_en;
  logic          scan_mode;
  logic [48:0]   scan_in;
  logic [48:0]   scan_out;

  gmu_tile dut (.*);

  // ---------------------------------------------------------------------------
  // Run control

  string        test_name;
  int           seed;
  longint       scan_pulse_at;
  int           banks_wanted;
  longint       cycle;
  longint       cycle_limit;
  bit           finished;
  logic [63:0]  prng;
  gmu_ref_model ref_model;
  gmu_stimulus  stim;
  int unsigned  bench_checks [string];

  function automatic void count(string name);
    if (bench_checks.exists(name)) bench_checks[name]++;
    else bench_checks[name] = 1;
  endfunction

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void progress(string text);
    $display("[%7d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void print_summary();
    int unsigned total;
    total = 0;
    $display("[%7d] %s: checks made", cycle, test_name);
    foreach (ref_model.checks[name]) begin
      $display("    %-44s %0d", name, ref_model.checks[name]);
      total += ref_model.checks[name];
    end
    foreach (bench_checks[name]) begin
      $display("    %-44s %0d", name, bench_checks[name]);
      total += bench_checks[name];
    end
    $display("    %-44s %0d", "total", total);
  endfunction

  // Record the first failure, which the clock process then reports. Verilator inlines every call of a function,
  // so the report stays in one place to keep the generated C++ small.
  string failure;

  function automatic void fail(string reason);
    if (finished || failure != "") return;
    failure = reason;
  endfunction

  function automatic void report_failure();
    finished = 1'b1;
    $display("[%7d] %s: CHECK FAILED: %s", cycle, test_name, failure);
    print_summary();
    $display("BENCH FAIL: %s: %s", test_name, failure);
    $finish;
  endfunction

  function automatic void judge(string where, string verdict);
    if (verdict != "") fail({where, ": ", verdict});
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // Toggle clk_reg on every rising edge of clk, so its rising edges fall on every other one
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      clk_reg = !clk_reg;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset lags

  int     rst_low_edges;
  int     rst_high_edges;
  longint released_at;
  int regs_low_edges;
  int regs_high_edges;

  // Outputs sampled at this edge belong to the cycle after the previous edge
  function automatic void check_clk_lags(int low, int high);
    bit noc_any;
    bit mem_any;
    bit core_any;
    noc_any = noc_tx_valid || (|noc_rx_credit) || noc_up;
    mem_any = mem_awvalid || mem_wvalid || mem_arvalid || mem_bready || mem_rready;
    core_any = (|core_req_ready) || (|core_rsp_valid) || (|core_irq) || (|core_next_valid);
    if (low >= 4) begin
      count("reset lag, noc_ and mem_ low");
      if (noc_any) fail($sformatf("noc_ output high in the cycle after edge %0d of rst_n assertion", low));
      if (mem_any) fail($sformatf("mem_ valid or ready high in the cycle after edge %0d of rst_n assertion", low));
    end
    if (low >= 5) begin
      count("reset lag, core_ low");
      if (core_any) fail($sformatf("core_ output high in the cycle after edge %0d of rst_n assertion", low));
    end
    if (high >= 1 && high <= 3) begin
      count("release lag, noc_ and mem_ low");
      if (noc_any) fail($sformatf("noc_ output high in the cycle after edge %0d of rst_n release", high));
      if (mem_any) fail($sformatf("mem_ valid or ready high in the cycle after edge %0d of rst_n release", high));
    end
    if (high >= 1 && high <= 4) begin
      count("release lag, core_ low");
      if (core_any) fail($sformatf("core_ output high in the cycle after edge %0d of rst_n release", high));
    end
    if (high >= 4 && !noc_up) fail($sformatf("noc_up low in the cycle after edge %0d of rst_n release", high));
  endfunction

  // ---------------------------------------------------------------------------
  // Core models

  fifo_c #(instruction_t) thread_program [CORES][THREADS];
  bit           waiting [CORES][THREADS];
  int           answers [CORES][THREADS];
  int           first_status [CORES][THREADS];
  longint       delay_until [CORES][THREADS];
  longint       wait_since [CORES][THREADS];
  int           last_status [CORES][THREADS];
  int           last_first_status [CORES][THREADS];
  int           last_answers [CORES][THREADS];

  bit           offering [CORES];
  bit           in_flight [CORES];
  int           link_thread [CORES];
  request_t     link_req [CORES];
  longint       link_accepted_at [CORES];
  longint       first_accepted_at [CORES];
  bit           response_held [CORES];
  response_t    response_last [CORES];
  int           round_robin [CORES];
  request_t     req_drive [CORES];
  bit           cores_live;

  // Per-test behaviour of the cores
  int           offer_gap_percent;
  int           rsp_ready_percent;
  bit           rsp_stall [CORES];
  bit           flags [16];
  longint       response_timeout;
  longint       wait_timeout;

  // Counters for the figures
  longint       accepted_count [CORES];
  longint       lock_answer_count;
  longint       response_count;
  int           grant_latency_worst;
  int           grant_latency_samples;
  int           ready_probe_core;
  int           ready_probe_thread;
  longint       ready_probe_start;
  int           ready_latency_worst;
  int           ready_latency_samples;

  always_comb begin
    for (int k = 0; k < CORES; k++) core_req_data[128*k+:128] = req_drive[k];
  end

  function automatic void push(int k, int thread, instruction_t ins);
    ins.req.thread = 4'(thread);
    thread_program[k][thread].push_back(ins);
  endfunction

  function automatic void clear_core(int k);
    for (int t = 0; t < THREADS; t++) begin
      thread_program[k][t].clear();
      waiting[k][t] = 1'b0;
      answers[k][t] = 0;
      delay_until[k][t] = 0;
    end
    offering[k] = 1'b0;
  endfunction

  // Drop what a core has not issued yet, and let deferred threads finish
  function automatic void trim_core(int k);
    instruction_t ins;
    for (int t = 0; t < THREADS; t++) begin
      if (thread_program[k][t].size() == 0) continue;
      if (waiting[k][t] || ((offering[k] || in_flight[k]) && link_thread[k] == t)) begin
        thread_program[k][t].keep_head();
        ins = thread_program[k][t].head();
        ins.unlock_if_granted = 1'b0;
        thread_program[k][t].set(0, ins);
      end else begin
        thread_program[k][t].clear();
      end
    end
  endfunction

  function automatic bit core_idle(int k);
    if (offering[k] || in_flight[k]) return 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (thread_program[k][t].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int pick_thread(int k, bit next_valid, int next_tid);
    int t;
    if (next_valid && waiting[k][next_tid] && thread_program[k][next_tid].size() != 0) return next_tid;
    for (int i = 0; i < THREADS; i++) begin
      t = (round_robin[k] + i) % THREADS;
      if (!waiting[k][t] && thread_program[k][t].size() != 0 && thread_program[k][t].head().kind == I_REQUEST) begin
        round_robin[k] = (t + 1) % THREADS;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void finish_instruction(int k, int t, response_t rsp);
    instruction_t ins;
    request_t     unlock;
    ins = thread_program[k][t].head();
    if (ins.expect_first >= 0 && first_status[k][t] != ins.expect_first) begin
      fail($sformatf("core %0d: %s was first answered %s, the test expects %s", k, request_text(ins.req),
                     status_name(4'(first_status[k][t])), status_name(4'(ins.expect_first))));
    end
    if (ins.expect_final >= 0 && int'(rsp.status) != ins.expect_final) begin
      fail($sformatf("core %0d: %s was answered %s, the test expects %s", k, request_text(ins.req),
                     status_name(rsp.status), status_name(4'(ins.expect_final))));
    end
    if (ins.expect_count >= 0 && answers[k][t] != ins.expect_count) begin
      fail($sformatf("core %0d: %s got %0d responses, the test expects %0d", k, request_text(ins.req), answers[k][t],
                     ins.expect_count));
    end
    if (ins.expect_first >= 0 || ins.expect_final >= 0 || ins.expect_count >= 0) count("directed expectation");
    thread_program[k][t].drop_head();
    last_answers[k][t] = answers[k][t];
    waiting[k][t] = 1'b0;
    answers[k][t] = 0;
    last_status[k][t] = int'(rsp.status);
    last_first_status[k][t] = first_status[k][t];
    if (ins.unlock_if_granted && rsp.status == ST_GRANTED) begin
      unlock = ins.req;
      unlock.op = OP_UNLOCK;
      thread_program[k][t].push_front(stim.run(unlock, ST_OK));
    end
  endfunction

  function automatic void take_response(int k, response_t rsp);
    int           t;
    instruction_t ins;
    t = link_thread[k];
    ins = thread_program[k][t].head();
    judge($sformatf("core %0d", k), ref_model.core_response(k, rsp, cycle));
    response_count++;
    if (is_lock_op(ins.req.op) && rsp.status != ST_DEFERRED) lock_answer_count++;
    answers[k][t]++;
    if (answers[k][t] == 1) first_status[k][t] = int'(rsp.status);
    if (rsp.status == ST_DEFERRED && ins.reissue) begin
      waiting[k][t] = 1'b1;
      wait_since[k][t] = cycle;
      return;
    end
    finish_instruction(k, t, rsp);
  endfunction

  function automatic void advance_threads(int k, bit next_valid, int next_tid);
    instruction_t ins;
    for (int t = 0; t < THREADS; t++) begin
      if (thread_program[k][t].size() == 0) continue;
      ins = thread_program[k][t].head();
      case (ins.kind)
        I_DELAY: begin
          if (delay_until[k][t] == 0) begin
            delay_until[k][t] = cycle + longint'(ins.argument);
          end else if (cycle >= delay_until[k][t]) begin
            delay_until[k][t] = 0;
            thread_program[k][t].drop_head();
          end
        end
        I_WAIT_NAMED: begin
          if (next_valid && next_tid == t) thread_program[k][t].drop_head();
        end
        I_WAIT_FLAG: begin
          if (flags[ins.argument]) thread_program[k][t].drop_head();
        end
        default: ;
      endcase
      if (waiting[k][t] && cycle - wait_since[k][t] > wait_timeout) begin
        fail($sformatf("core %0d: thread %0d waited %0d cycles for core_next_tid after DEFERRED to %s", k, t,
                       cycle - wait_since[k][t], request_text(thread_program[k][t].head().req)));
      end
    end
  endfunction

  function automatic void core_edge(int k, bit live, bit may_offer);
    bit        valid;
    bit        ready;
    bit        rsp_valid;
    bit        rsp_ready;
    bit        irq;
    bit        next_valid;
    int        next_tid;
    bit        first;
    response_t rsp;
    int        t;
    valid = core_req_valid[k];
    ready = core_req_ready[k];
    rsp_valid = core_rsp_valid[k];
    rsp_ready = core_rsp_ready[k];
    rsp = core_rsp_data[72*k+:72];
    irq = core_irq[k];
    next_valid = core_next_valid[k];
    next_tid = int'(core_next_tid[4*k+:4]);

    if (!live) begin
      // A transfer while the link is in reset is lost with the reset
      if (valid && ready) offering[k] = 1'b0;
      if (!may_offer) offering[k] = 1'b0;
    end else begin
      // Check the link handshake
      count("core link cycle");
      if (ready != !in_flight[k]) begin
        fail($sformatf("core %0d: core_req_ready is %0d while the link is %s", k, ready,
                       in_flight[k] ? "busy" : "idle"));
      end
      if (rsp_valid && !in_flight[k]) fail($sformatf("core %0d: core_rsp_valid with no request in flight", k));
      if (response_held[k] && (!rsp_valid || rsp != response_last[k])) begin
        fail($sformatf("core %0d: response %h changed or withdrawn before it was taken", k, response_last[k]));
      end
      first = rsp_valid && !response_held[k];
      if (irq != (first && rsp.status == ST_DEFERRED)) begin
        fail($sformatf("core %0d: core_irq %0d with response valid %0d status %s first cycle %0d", k, irq, rsp_valid,
                       status_name(rsp.status), first));
      end

      // Check the picker as it stood before this edge
      if (next_valid) begin
        judge($sformatf("core %0d", k), ref_model.picker_named(k, next_tid, cycle));
        if (k == ready_probe_core && next_tid == ready_probe_thread && ready_probe_start > 0) begin
          ready_latency_worst = (int'(cycle - ready_probe_start) > ready_latency_worst) ?
                                int'(cycle - ready_probe_start) : ready_latency_worst;
          ready_latency_samples++;
          ready_probe_start = 0;
          ready_probe_core = -1;
        end
      end
      judge($sformatf("core %0d", k), ref_model.picker_settled(k, next_valid, 4'(next_tid), cycle));

      // Time a measured request to its first valid response
      if (first && in_flight[k] && thread_program[k][link_thread[k]].size() != 0 && thread_program[k][link_thread[k]].head().measure) begin
        if (int'(cycle - link_accepted_at[k]) > grant_latency_worst) grant_latency_worst = int'(cycle - link_accepted_at[k]);
        grant_latency_samples++;
      end

      if (first && in_flight[k]) judge($sformatf("core %0d", k), ref_model.core_first(k, cycle));

      // Take a response
      if (rsp_valid && rsp_ready) begin
        take_response(k, rsp);
        in_flight[k] = 1'b0;
        response_held[k] = 1'b0;
      end else begin
        response_held[k] = rsp_valid;
        response_last[k] = rsp;
      end

      // Hand an accepted request to the reference
      if (valid && ready) begin
        ref_model.core_accept(k, link_req[k], cycle);
        in_flight[k] = 1'b1;
        offering[k] = 1'b0;
        link_accepted_at[k] = cycle;
        if (first_accepted_at[k] == 0) first_accepted_at[k] = cycle;
        accepted_count[k]++;
      end
      if (in_flight[k] && cycle - link_accepted_at[k] > response_timeout) begin
        fail($sformatf("core %0d: no response %0d cycles after %s was accepted", k, cycle - link_accepted_at[k],
                       request_text(link_req[k])));
      end
    end

    // Run the threads and offer the next request
    advance_threads(k, next_valid, next_tid);
    if (may_offer && !offering[k] && !in_flight[k] && !chance(offer_gap_percent)) begin
      t = pick_thread(k, next_valid, next_tid);
      if (t >= 0) begin
        offering[k] = 1'b1;
        link_thread[k] = t;
        link_req[k] = thread_program[k][t].head().req;
      end
    end
    core_req_valid[k] <= offering[k];
    req_drive[k] <= link_req[k];
    core_rsp_ready[k] <= !live || (!rsp_stall[k] && chance(rsp_ready_percent));
  endfunction

  function automatic void cores_edge(int low, int high);
    bit live;
    live = high >= 5;
    if (live != cores_live) begin
      for (int k = 0; k < CORES; k++) begin
        in_flight[k] = 1'b0;
        response_held[k] = 1'b0;
      end
    end
    cores_live = live;
    for (int k = 0; k < CORES; k++) core_edge(k, live, low == 0 || low >= 5);
  endfunction

  // ---------------------------------------------------------------------------
  // Network router and remote nodes

  localparam int REMOTE_THREADS = 40;

  fifo_c #(flit_t)  out_flit [2];
  fifo_c #(longint) out_due [2];
  bit         router_reset;
  bit         router_saw_both;
  bit         tile_saw_both;
  int         router_initial_credits;
  int         router_initial_left [2];
  int         router_owed [2];
  int         router_credit_percent;
  bit         router_credit_hold [2];
  int         tile_credits [2];
  int         router_credits [2];
  longint     rx_returned [2];
  longint     rx_sent [2];
  longint     tx_seen [2];
  int         rx_turn;
  bit         hold_responses;
  int         latency_min;
  int         latency_max;
  longint     retry_flits;
  int         retry_gap_limit;
  longint     last_retry_at [SLOTS];
  int         request_flits_of [SLOTS];
  int         unit_retries [UNITS];
  int         unit_retry_wait_worst [UNITS];
  int         retry_wait_limit;
  int         unit_retries_late [UNITS];

  logic [6:0] remote_node [REMOTE_THREADS];
  bit         remote_busy [REMOTE_THREADS];
  bit         remote_seq [REMOTE_THREADS];
  flit_t      remote_current [REMOTE_THREADS];
  longint     remote_next_at [REMOTE_THREADS];
  int         remote_answers [REMOTE_THREADS];
  int         remote_issued [REMOTE_THREADS];
  int         remote_retry_gap;
  longint     remote_denials;
  bit         remote_trylock_unlocks;
  int         remote_flag_on_delivery [REMOTE_THREADS];
  logic [2:0] remote_last_status [REMOTE_THREADS];
  fifo_c #(remote_op_t) remote_program [REMOTE_THREADS];

  function automatic void router_clear();
    for (int v = 0; v < 2; v++) begin
      out_flit[v].clear();
      out_due[v].clear();
      router_initial_left[v] = router_initial_credits;
      router_owed[v] = 0;
      router_credits[v] = 0;
    end
    router_saw_both = 1'b0;
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      remote_busy[i] = 1'b0;
      remote_program[i].clear();
    end
  endfunction

  function automatic void schedule(bit vc, flit_t f, longint due);
    out_flit[vc].push_back(f);
    out_due[vc].push_back(due);
  endfunction

  // Let held responses go one cycle apart, in the order of their requests or the reverse
  function automatic void release_responses(bit reverse = 1'b0);
    int last;
    hold_responses = 1'b0;
    last = out_due[VC_RSP].size() - 1;
    for (int i = 0; i <= last; i++) begin
      if (out_due[VC_RSP].at(i) == NEVER) out_due[VC_RSP].set(i, cycle + 2 + (reverse ? last - i : i));
    end
  endfunction

  function automatic int remote_find(flit_t f);
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      if (remote_busy[i] && remote_node[i] == f.dst && remote_current[i].tag_unit == f.tag_unit &&
          remote_current[i].tag_core == f.tag_core && remote_current[i].tag_thread == f.tag_thread &&
          remote_current[i].tag_seq == f.tag_seq) return i;
    end
    return -1;
  endfunction

  function automatic void remote_threads_edge();
    remote_op_t item;
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      if (remote_busy[i] || remote_program[i].size() == 0 || cycle < remote_next_at[i]) continue;
      item = remote_program[i].head();
      remote_program[i].drop_head();
      remote_seq[i] = !remote_seq[i];
      item.f.src = remote_node[i];
      if (!item.fixed_dst) item.f.dst = ref_model.cfg.node_id;
      item.f.tag_unit = 2'(i);
      item.f.tag_core = 3'(i / 4);
      item.f.tag_thread = 4'(i / 32);
      item.f.tag_seq = remote_seq[i];
      remote_current[i] = item.f;
      remote_busy[i] = 1'b1;
      remote_issued[i]++;
      schedule(VC_REQ, item.f, cycle + item.delay);
    end
  endfunction

  function automatic bit remote_idle();
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      if (remote_busy[i] || remote_program[i].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A flit the tile sent this cycle
  function automatic void tile_flit(bit vc, flit_t f);
    flit_t  answer;
    flit_t  unlock;
    int     i;
    int     s;
    int     waited;
    longint due;
    tx_seen[vc]++;
    if (vc == VC_REQ) begin
      s = slot_index(int'(f.tag_unit), int'(f.tag_core), int'(f.tag_thread));
      request_flits_of[s]++;
      if (ref_model.slot[s].state == SLOT_LOCK_WAIT) begin
        retry_flits++;

        // Time the retry from the denial that put its slot into LOCK_WAIT
        waited = int'(cycle - ref_model.slot[s].denied_at);
        unit_retries[f.tag_unit]++;
        if (waited > unit_retry_wait_worst[f.tag_unit]) unit_retry_wait_worst[f.tag_unit] = waited;
        if (retry_wait_limit > 0 && waited > retry_wait_limit) begin
          unit_retries_late[f.tag_unit]++;
          progress($sformatf("retry of slot %0d sent %0d cycles after its denial, more than %0d", s, waited,
                             retry_wait_limit));
        end
        if (retry_gap_limit > 0 && last_retry_at[s] > 0 && cycle - last_retry_at[s] > longint'(retry_gap_limit)) begin
          fail($sformatf("noc_tx: retry of slot %0d came %0d cycles after the one before, more than %0d", s,
                         cycle - last_retry_at[s], retry_gap_limit));
        end
        last_retry_at[s] = cycle;
      end
      judge("noc_tx", ref_model.tile_request(f, cycle, answer));
      due = hold_responses ? NEVER : cycle + latency_min + below(latency_max - latency_min + 1);
      schedule(VC_RSP, answer, due);
    end else begin
      judge("noc_tx", ref_model.tile_response(f, cycle));
      i = remote_find(f);
      if (i < 0) fail($sformatf("noc_tx: response flit %s for no remote thread", flit_text(f)));
      remote_busy[i] = 1'b0;
      remote_answers[i]++;
      remote_last_status[i] = f.op;
      remote_next_at[i] = cycle + 2;
      if (f.op == FST_DENIED && remote_current[i].op == FOP_LOCK) begin
        remote_denials++;
        remote_program[i].push_front('{f: remote_current[i], fixed_dst: 1'b0, delay: 0});
        remote_next_at[i] = cycle + longint'(remote_retry_gap);
      end
      if (remote_trylock_unlocks && f.op == FST_GRANTED && remote_current[i].op == FOP_TRYLOCK) begin
        unlock = remote_current[i];
        unlock.op = FOP_UNLOCK;
        remote_program[i].push_front('{f: unlock, fixed_dst: 1'b0, delay: 0});
      end
    end
  endfunction

  function automatic void network_edge(int low);
    flit_t f;
    bit    sent;
    bit    vc;
    int    pick;

    // Take what the router drove into the tile in the last cycle
    if (noc_rx_valid && !router_reset) begin
      f = noc_rx_flit;
      if (noc_rx_vc == VC_RSP) begin
        ref_model.rx_response(f, cycle);
        if (ready_probe_core >= 0 && int'({f.tag_unit, f.tag_core}) == ready_probe_core &&
            int'(f.tag_thread) == ready_probe_thread) ready_probe_start = cycle;
      end else begin
        judge("noc_rx", ref_model.rx_request(f, cycle));
        for (int i = 0; i < REMOTE_THREADS; i++) begin
          if (remote_busy[i] && remote_flag_on_delivery[i] >= 0 && remote_current[i] == f) begin
            flags[remote_flag_on_delivery[i]] = 1'b1;
            remote_flag_on_delivery[i] = -1;
          end
        end
      end
    end

    // Check the tile's side while it is out of reset
    if (low != 0) begin
      tile_saw_both = 1'b0;
      for (int v = 0; v < 2; v++) begin
        tile_credits[v] = 0;
        rx_returned[v] = 0;
        rx_sent[v] = 0;
      end
    end else begin
      count("network cycle");
      if (noc_tx_valid) begin
        if (tile_credits[noc_tx_vc] <= 0) fail($sformatf("noc_tx flit on VC %0d without a credit", noc_tx_vc));
        tile_credits[noc_tx_vc]--;
        if (!router_reset) router_owed[noc_tx_vc]++;
        tile_flit(noc_tx_vc, noc_tx_flit);
      end
      for (int v = 0; v < 2; v++) begin
        tile_credits[v] += int'(noc_tx_credit[v]);
        if (tile_credits[v] > TX_CREDITS_MAX) fail("the router gave the tile more than 15 credits");
        if (noc_rx_credit[v]) begin
          if (!tile_saw_both) fail($sformatf("noc_rx_credit on VC %0d before the tile saw noc_peer_up with noc_up", v));
          rx_returned[v]++;
          router_credits[v]++;
          if (rx_returned[v] > RX_SLOTS + rx_sent[v]) begin
            fail($sformatf("noc_rx_credit: %0d credits returned on VC %0d for %0d flits and %0d buffer slots",
                           rx_returned[v], v, rx_sent[v], RX_SLOTS));
          end
        end
      end
      if (noc_up && noc_peer_up) tile_saw_both = 1'b1;
    end

    // Router in reset
    if (router_reset) begin
      router_clear();
      noc_peer_up <= 1'b0;
      noc_tx_credit <= 2'b00;
      noc_rx_valid <= 1'b0;
      noc_rx_vc <= 1'b0;
      noc_rx_flit <= '0;
      return;
    end
    noc_peer_up <= 1'b1;

    // Return credits to the tile, the initial ones only after both ends are seen up
    for (int v = 0; v < 2; v++) begin
      if (router_saw_both && !router_credit_hold[v] && chance(router_credit_percent) &&
          (router_initial_left[v] > 0 || router_owed[v] > 0)) begin
        noc_tx_credit[v] <= 1'b1;
        if (router_initial_left[v] > 0) router_initial_left[v]--;
        else router_owed[v]--;
      end else begin
        noc_tx_credit[v] <= 1'b0;
      end
    end
    if (noc_up && noc_peer_up) router_saw_both = 1'b1;

    // Send one flit into the tile
    remote_threads_edge();
    sent = 1'b0;
    vc = 1'b0;
    for (int attempt = 0; attempt < 2 && !sent; attempt++) begin
      vc = 1'((rx_turn + attempt) % 2);
      if (router_credits[vc] <= 0) continue;
      pick = -1;
      for (int i = 0; i < out_due[vc].size() && pick < 0; i++) begin
        if (out_due[vc].at(i) <= cycle) pick = i;
      end
      if (pick < 0) continue;
      f = out_flit[vc].at(pick);
      out_flit[vc].delete_at(pick);
      out_due[vc].delete_at(pick);
      router_credits[vc]--;
      rx_sent[vc]++;
      rx_turn = int'(!vc);
      sent = 1'b1;
    end
    noc_rx_valid <= sent;
    noc_rx_vc <= vc;
    noc_rx_flit <= sent ? f : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory controller

  typedef struct {
    logic [5:0]  id;
    logic [34:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } axi_address_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strb;
    logic        last;
  } axi_data_t;

  typedef struct {
    bit          write;
    logic [5:0]  id;
    logic [1:0]  resp;
    logic [63:0] data;
    bit          last;
    longint      due;
  } axi_answer_t;

  memory_c      local_memory;
  bit           mem_reset;
  bit           mem_hold;
  bit           mem_stall;
  int           mem_ready_percent;
  int           mem_latency_min;
  int           mem_latency_max;
  int           mem_error_percent;
  bit           aw_held;
  bit           w_held;
  bit           ar_held;
  axi_address_t aw_last;
  axi_data_t    w_last;
  axi_address_t ar_last;
  axi_address_t aw_queue [$];
  axi_data_t    w_queue [$];
  axi_answer_t  b_pending [$];
  axi_answer_t  r_pending [$];
  axi_answer_t  b_current;
  axi_answer_t  r_current;
  bit           b_active;
  bit           r_active;
  bit           id_busy [64];
  int           remote_ids_busy;
  int           remote_ids_peak;
  longint       mem_accesses;

  // Answer by address. Bit 34 of the byte address marks the error region, and bits 31:30 pick the answer.
  function automatic logic [1:0] memory_resp(logic [34:0] addr, bit write, output bit last);
    last = 1'b1;
    if (addr[34]) begin
      case (addr[31:30])
        2'd0: return RESP_SLVERR;
        2'd1: return RESP_DECERR;
        2'd2: return RESP_EXOKAY;
        default: begin
          last = write;
          return RESP_OKAY;
        end
      endcase
    end
    if (chance(mem_error_percent)) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic void memory_clear();
    aw_queue.delete();
    w_queue.delete();
    b_pending.delete();
    r_pending.delete();
    b_active = 1'b0;
    r_active = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    for (int i = 0; i < 64; i++) id_busy[i] = 1'b0;
    remote_ids_busy = 0;
  endfunction

  function automatic void claim_id(logic [5:0] id);
    if (id_busy[id]) fail($sformatf("mem_: id %h issued while an access with that id is in flight", id));
    id_busy[id] = 1'b1;
    if (id[5]) begin
      remote_ids_busy++;
      if (remote_ids_busy > remote_ids_peak) remote_ids_peak = remote_ids_busy;
    end
  endfunction

  function automatic void free_id(logic [5:0] id);
    id_busy[id] = 1'b0;
    if (id[5]) remote_ids_busy--;
  endfunction

  function automatic longint memory_due();
    return mem_hold ? NEVER : cycle + mem_latency_min + below(mem_latency_max - mem_latency_min + 1);
  endfunction

  function automatic int pick_due(ref axi_answer_t pending [$]);
    int choice;
    int found;
    found = 0;
    choice = -1;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle) begin
        found++;
        if (below(found) == 0) choice = i;
      end
    end
    return choice;
  endfunction

  function automatic void memory_edge();
    axi_address_t aw;
    axi_data_t    w;
    axi_address_t ar;
    axi_answer_t  answer;
    bit           new_aw;
    bit           new_w;
    bit           new_ar;
    bit           last;
    int           choice;

    if (mem_reset) begin
      memory_clear();
      mem_awready <= 1'b0;
      mem_wready <= 1'b0;
      mem_arready <= 1'b0;
      mem_bvalid <= 1'b0;
      mem_rvalid <= 1'b0;
      return;
    end
    aw = '{id: mem_awid, addr: mem_awaddr, len: mem_awlen, size: mem_awsize, burst: mem_awburst};
    w = '{data: mem_wdata, strb: mem_wstrb, last: mem_wlast};
    ar = '{id: mem_arid, addr: mem_araddr, len: mem_arlen, size: mem_arsize, burst: mem_arburst};

    // Check that offers are held, unchanged, until taken
    count("memory cycle");
    if (aw_held && (!mem_awvalid || aw != aw_last)) fail("mem_aw: offer changed or withdrawn before it was taken");
    if (w_held && (!mem_wvalid || w != w_last)) fail("mem_w: offer changed or withdrawn before it was taken");
    if (ar_held && (!mem_arvalid || ar != ar_last)) fail("mem_ar: offer changed or withdrawn before it was taken");
    new_aw = mem_awvalid && !aw_held;
    new_w = mem_wvalid && !w_held;
    new_ar = mem_arvalid && !ar_held;
    if (new_aw != new_w) fail($sformatf("mem_: AW offered %0d and W offered %0d in one cycle", new_aw, new_w));
    if (new_aw && (aw.len != 0 || aw.burst != BURST_INCR)) fail($sformatf("mem_aw: len %0d burst %0d", aw.len, aw.burst));
    if (new_w && !w.last) fail("mem_w: wlast low on a single-beat write");
    if (new_ar && (ar.len != 0 || ar.burst != BURST_INCR)) fail($sformatf("mem_ar: len %0d burst %0d", ar.len, ar.burst));
    if (new_aw) judge("mem_aw", ref_model.axi_offered(aw.id, cycle));
    if (new_ar) judge("mem_ar", ref_model.axi_offered(ar.id, cycle));

    // Take addresses and data
    if (mem_awvalid && mem_awready) aw_queue.push_back(aw);
    if (mem_wvalid && mem_wready) w_queue.push_back(w);
    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      aw = aw_queue[0];
      void'(aw_queue.pop_front());
      w = w_queue[0];
      void'(w_queue.pop_front());
      claim_id(aw.id);
      judge("mem_", ref_model.axi_request(1'b1, aw.id, aw.addr, aw.size, w.strb, w.data, cycle));
      answer = '{write: 1'b1, id: aw.id, resp: memory_resp(aw.addr, 1'b1, last), data: 0, last: 1'b1,
                 due: memory_due()};
      if (!answer.resp[1]) local_memory.write(longint'(aw.addr >> 3), w.data, w.strb);
      b_pending.push_back(answer);
      mem_accesses++;
    end
    if (mem_arvalid && mem_arready) begin
      claim_id(ar.id);
      judge("mem_", ref_model.axi_request(1'b0, ar.id, ar.addr, ar.size, 8'h00, 64'd0, cycle));
      answer = '{write: 1'b0, id: ar.id, resp: memory_resp(ar.addr, 1'b0, last), data: 0, last: 1'b1,
                 due: memory_due()};
      answer.last = last;
      answer.data = local_memory.read(longint'(ar.addr >> 3));
      r_pending.push_back(answer);
      mem_accesses++;
    end
    aw_held = mem_awvalid && !mem_awready;
    w_held = mem_wvalid && !mem_wready;
    ar_held = mem_arvalid && !mem_arready;
    aw_last = aw;
    w_last = w;
    ar_last = ar;
    if (aw_held) aw_last = '{id: mem_awid, addr: mem_awaddr, len: mem_awlen, size: mem_awsize, burst: mem_awburst};
    if (w_held) w_last = '{data: mem_wdata, strb: mem_wstrb, last: mem_wlast};

    // Answer on B and R, in any order across ids
    if (b_active && mem_bready) begin
      ref_model.axi_result(b_current.id, 1'b1, 64'd0, b_current.resp, 1'b1, cycle);
      free_id(b_current.id);
      b_active = 1'b0;
    end
    if (!b_active && !mem_hold) begin
      choice = pick_due(b_pending);
      if (choice >= 0) begin
        b_current = b_pending[choice];
        b_pending.delete(choice);
        b_active = 1'b1;
      end
    end
    if (r_active && mem_rready) begin
      ref_model.axi_result(r_current.id, 1'b0, r_current.data, r_current.resp, r_current.last, cycle);
      free_id(r_current.id);
      r_active = 1'b0;
    end
    if (!r_active && !mem_hold) begin
      choice = pick_due(r_pending);
      if (choice >= 0) begin
        r_current = r_pending[choice];
        r_pending.delete(choice);
        r_active = 1'b1;
      end
    end
    mem_bvalid <= b_active;
    mem_bid <= b_current.id;
    mem_bresp <= b_current.resp;
    mem_rvalid <= r_active;
    mem_rid <= r_current.id;
    mem_rdata <= r_current.data;
    mem_rresp <= r_current.resp;
    mem_rlast <= r_current.last;

    // Offer readiness for the next cycle
    mem_awready <= !mem_stall && chance(mem_ready_percent);
    mem_wready <= !mem_stall && chance(mem_ready_percent);
    mem_arready <= !mem_stall && chance(mem_ready_percent);
  endfunction

  function automatic bit memory_idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_pending.size() == 0 && r_pending.size() == 0 &&
           !b_active && !r_active;
  endfunction

  // ---------------------------------------------------------------------------
  // Main clock edge

  longint write_response_at;
  longint write_taken_at;
  bit     regs_bvalid_seen;

  // What the sequence waits for, worked out once per cycle
  bit idle_core [CORES];
  bit idle_cores;
  bit idle_everything;

  function automatic void update_idle();
    idle_cores = 1'b1;
    for (int k = 0; k < CORES; k++) begin
      idle_core[k] = core_idle(k);
      if (!idle_core[k]) idle_cores = 1'b0;
    end
    idle_everything = idle_cores && remote_idle() && ref_model.inbound.size() == 0 && out_due[VC_RSP].size() == 0 &&
                      out_due[VC_REQ].size() == 0 && memory_idle();
  endfunction

  always @(posedge clk) begin
    int low;
    int high;
    low = rst_low_edges;
    high = rst_high_edges;
    cycle = cycle + 1;
    check_clk_lags(low, high);
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000000) rst_high_edges++;
      if (rst_high_edges == 1) released_at = cycle;
    end
    cores_edge(low, high);
    // Treat the cycles before the first release as reset, because the
    // tile's outputs are undefined until the synchronized reset reaches them
    network_edge((low == 0 && high == 0) ? 1 : low);
    memory_edge();
    update_idle();

    // Note when a register write's response first shows, for the configuration runs
    if (regs_bvalid && !regs_bvalid_seen) write_response_at = cycle;
    regs_bvalid_seen = regs_bvalid;

    // Check the test controls at every edge of both clocks. The func
    // constraints hold them at 0 and drop the setup of their paths.
    count("scan_en and scan_mode at 0");
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) fail($sformatf("scan_en %b and scan_mode %b in functional traffic", scan_en, scan_mode));

    // Outputs sampled at the first edge of rst_n still belong to the state before it
    if (!rst_n && rst_low_edges == 1) ref_model.reset(cycle);
    if (cycle > cycle_limit) fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
    if (failure != "" && !finished) report_failure();
  end

  // ---------------------------------------------------------------------------
  // Register master on clk_reg

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          aw_early;
    bit          check;
  } register_op_t;

  register_op_t write_queue [$];
  register_op_t read_queue [$];
  register_op_t write_current;
  register_op_t read_current;
  int           write_state;
  int           read_state;
  int           writes_done;
  int           reads_done;
  int           register_ops_dropped;
  logic [31:0]  read_data;
  bit           regs_ready_stall;
  bit           b_held;
  bit           r_held;
  logic [1:0]   b_resp_last;
  logic [33:0]  r_last;
  longint       reg_cycle;
  bit           regs_master_resets;
  bit           write_just_dropped;
  int           drops_meeting_ready;

  // A writable register other than addr, for a channel whose valid is low
  function automatic logic [7:0] other_register(logic [7:0] addr, logic [5:0] pick);
    int index;
    index = int'(pick) % (int'(REG_LAST) / 4 + 1);
    if (8'(4 * index) == REG_DROP_COUNT) index++;
    if (8'(4 * index) == addr) index++;
    if (8'(4 * index) == REG_DROP_COUNT) index++;
    return 8'(4 * (index % (int'(REG_LAST) / 4 + 1)));
  endfunction

  function automatic void registers_edge(int low, int high);
    logic [31:0] want;
    logic [63:0] idle;
    logic [31:0] idle_data;
    logic [3:0]  idle_strb;
    bit          live;
    bit          w_up;
    live = low == 0 && high >= 3;
    reg_cycle++;

    // Lags on clk_reg for either reset
    if (low >= 3 || (high >= 1 && high <= 2)) begin
      count("reset lag, regs_ low");
      if (regs_awready || regs_wready || regs_arready || regs_bvalid || regs_rvalid) begin
        fail($sformatf("regs_ ready or valid high in the cycle after clk_reg edge %0d of a reset %s", low >= 3 ? low : high,
                       low >= 3 ? "assertion" : "release"));
      end
    end

    if (!live) begin
      // A transaction taken or answered around the reset is dropped
      if (write_state == 2 || (write_state == 1 && regs_awvalid && regs_awready)) begin
        write_state = 0;
        register_ops_dropped++;
      end
      if (read_state == 2 || (read_state == 1 && regs_arvalid && regs_arready)) begin
        read_state = 0;
        register_ops_dropped++;
      end
      b_held = 1'b0;
      r_held = 1'b0;
    end else begin
      count("register port cycle");
      if ((regs_awvalid && regs_awready) != (regs_wvalid && regs_wready)) begin
        fail($sformatf("regs_: AW taken %0d and W taken %0d in one cycle", regs_awvalid && regs_awready,
                       regs_wvalid && regs_wready));
      end
      if (regs_bvalid && write_state != 2) fail("regs_bvalid with no write in flight");
      if (regs_rvalid && read_state != 2) fail("regs_rvalid with no read in flight");
      if (b_held && (!regs_bvalid || regs_bresp != b_resp_last)) fail("regs_b: response changed or withdrawn before it was taken");
      if (r_held && (!regs_rvalid || {regs_rresp, regs_rdata} != r_last)) fail("regs_r: response changed or withdrawn before it was taken");
      b_held = regs_bvalid && !regs_bready;
      r_held = regs_rvalid && !regs_rready;
      b_resp_last = regs_bresp;
      r_last = {regs_rresp, regs_rdata};

      // Write channel
      if (write_state == 1 && regs_awvalid && regs_awready) begin
        write_state = 2;
        write_taken_at = cycle;
      end else if (write_state == 2 && regs_bvalid && regs_bready) begin
        want = 32'(ref_model.reg_write(write_current.addr, write_current.data, write_current.strb));
        count("register write");
        if (write_current.addr == REG_DROP_COUNT) begin
          if (regs_bresp != RESP_OKAY && regs_bresp != RESP_SLVERR) fail("regs_: write of DROP_COUNT answered neither OKAY nor SLVERR");
        end else if (regs_bresp != want[1:0]) begin
          fail($sformatf("regs_: write of %h to %h answered %0d, expected %0d", write_current.data, write_current.addr,
                         regs_bresp, want[1:0]));
        end
        write_state = 0;
        writes_done++;
      end

      // Read channel
      if (read_state == 1 && regs_arvalid && regs_arready) read_state = 2;
      else if (read_state == 2 && regs_rvalid && regs_rready) begin
        read_data = regs_rdata;
        count("register read");
        if (!ref_model.reg_known(read_current.addr)) begin
          if (regs_rresp != RESP_SLVERR) fail($sformatf("regs_: read of %h answered %0d, expected SLVERR", read_current.addr, regs_rresp));
        end else if (read_current.check) begin
          want = ref_model.reg_value(read_current.addr);
          if (regs_rresp != RESP_OKAY || regs_rdata != want) begin
            fail($sformatf("regs_: read of %h gave %h resp %0d, expected %h OKAY", read_current.addr, regs_rdata,
                           regs_rresp, want));
          end
        end
        read_state = 0;
        reads_done++;
      end
    end

    // Count writes dropped in a cycle in which the slave was ready
    if (write_just_dropped && regs_awready && regs_wready) drops_meeting_ready++;
    write_just_dropped = 1'b0;

    // Drop the offers while the master is reset with regs_rst_n, when the run asks for it. Otherwise the
    // offers stay up through a reset.
    if (regs_master_resets && !regs_rst_n) begin
      if (write_state == 1) begin
        write_state = 0;
        register_ops_dropped++;
        write_just_dropped = 1'b1;
      end
      if (read_state == 1) begin
        read_state = 0;
        register_ops_dropped++;
      end
    end else begin
      // Start the next transactions
      if (write_state == 0 && write_queue.size() != 0) begin
        write_current = write_queue[0];
        void'(write_queue.pop_front());
        write_state = 1;
      end
      if (read_state == 0 && read_queue.size() != 0) begin
        read_current = read_queue[0];
        void'(read_queue.pop_front());
        read_state = 1;
      end
    end

    // Drive another address, data and strobes on a channel whose valid is low, as an AXI4 master may
    idle = hash64(64'(reg_cycle) ^ 64'h6c8e_9cf5_7093_2b4d);
    idle_data = idle[63:32];
    if (idle_data == write_current.data) idle_data = ~idle_data;
    idle_strb = {idle[15:13], 1'b1};
    if (idle_strb == write_current.strb) idle_strb ^= 4'b0010;
    w_up = write_state == 1 && !(write_current.aw_early && !regs_awvalid);
    regs_awvalid <= write_state == 1;
    regs_awaddr <= write_state == 1 ? write_current.addr : other_register(write_current.addr, idle[5:0]);
    regs_wvalid <= w_up;
    regs_wdata <= w_up ? write_current.data : idle_data;
    regs_wstrb <= w_up ? write_current.strb : idle_strb;
    regs_arvalid <= read_state == 1;
    regs_araddr <= read_state == 1 ? read_current.addr : other_register(read_current.addr, idle[11:6]);
    regs_bready <= !regs_ready_stall;
    regs_rready <= !regs_ready_stall;
  endfunction

  always @(posedge clk_reg) begin
    int low;
    int high;
    low = regs_low_edges;
    high = regs_high_edges;
    if (!rst_n || !regs_rst_n) begin
      regs_low_edges++;
      regs_high_edges = 0;
    end else begin
      regs_low_edges = 0;
      if (regs_high_edges < 1000000) regs_high_edges++;
    end
    registers_edge(low, high);
  end

  // ---------------------------------------------------------------------------
  // Sequencing, on the falling edge of clk

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until_idle(string what, int limit);
    longint start;
    start = cycle;
    do begin
      step();
      if (cycle - start > limit) begin
        report_outstanding();
        fail($sformatf("%s did not finish within %0d cycles", what, limit));
      end
    end while (!idle_everything && failure == "");
  endtask

  // Print what a wait is still waiting for
  function automatic void report_outstanding();
    for (int k = 0; k < CORES; k++) begin
      if (in_flight[k]) $display("    core %0d: %s in flight since cycle %0d", k, request_text(link_req[k]), link_accepted_at[k]);
      for (int t = 0; t < THREADS; t++) begin
        if (waiting[k][t]) $display("    core %0d: thread %0d waits since cycle %0d after DEFERRED to %s", k, t,
                                    wait_since[k][t], request_text(thread_program[k][t].head().req));
      end
    end
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      if (remote_busy[i]) $display("    remote thread %0d: %s unanswered", i, flit_text(remote_current[i]));
    end
    foreach (ref_model.inbound[i]) $display("    remote request in the tile since cycle %0d: %s", ref_model.inbound[i].rx_at,
                                            flit_text(ref_model.inbound[i].req));
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < out_flit[v].size(); i++) begin
        $display("    router VC %0d, %0d credits: flit due at %0d: %s", v, router_credits[v], out_due[v].at(i),
                 flit_text(out_flit[v].at(i)));
      end
    end
    $display("    memory: %0d writes and %0d reads unanswered", b_pending.size() + int'(b_active),
             r_pending.size() + int'(r_active));
  endfunction

  task automatic register_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    int     target;
    longint start;
    target = writes_done + 1;
    write_queue.push_back('{write: 1'b1, addr: addr, data: data, strb: strb, aw_early: 1'b0, check: 1'b1});
    start = cycle;
    while (writes_done < target) begin
      @(negedge clk);
      if (cycle - start > 400) fail($sformatf("register write to %h not answered", addr));
    end
  endtask

  task automatic register_read(logic [7:0] addr, output logic [31:0] data, input bit check = 1'b1);
    int     target;
    longint start;
    target = reads_done + 1;
    read_queue.push_back('{write: 1'b0, addr: addr, data: 0, strb: 0, aw_early: 1'b0, check: check});
    start = cycle;
    while (reads_done < target) begin
      @(negedge clk);
      if (cycle - start > 400) fail($sformatf("register read of %h not answered", addr));
    end
    data = read_data;
  endtask

  task automatic check_registers();
    logic [31:0] value;
    register_read(REG_NODE_ID, value);
    register_read(REG_NODE_BITS, value);
    register_read(REG_BACKOFF, value);
    register_read(REG_DROP_COUNT, value);
    for (int i = 0; i < KEY_MASKS; i++) begin
      register_read(8'(REG_KEY_MASK + 8 * i), value);
      register_read(8'(REG_KEY_MASK + 8 * i + 4), value);
    end
  endtask

  // Program the configuration values, with random key masks unless told otherwise
  task automatic configure(int node_id, int node_bits, int backoff, bit random_masks = 1'b1);
    logic [41:0] mask;
    if (node_id >= (1 << node_bits)) fail($sformatf("the bench asked for NODE_ID %0d with NODE_BITS %0d", node_id, node_bits));
    register_write(REG_NODE_ID, 32'(node_id));
    register_write(REG_NODE_BITS, 32'(node_bits));
    register_write(REG_BACKOFF, 32'(backoff));
    for (int i = 0; i < KEY_MASKS; i++) begin
      mask = random_masks ? 42'(stim.random64()) : 42'd0;
      register_write(8'(REG_KEY_MASK + 8 * i), mask[31:0]);
      register_write(8'(REG_KEY_MASK + 8 * i + 4), 32'(mask[41:32]));
    end
    progress($sformatf("configured NODE_ID %0d NODE_BITS %0d BACKOFF %0d", node_id, node_bits, backoff));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic

  function automatic void push_random(int k, int t, int count_wanted);
    instruction_t list [$];
    stim.random_instructions(k, t, count_wanted, list);
    foreach (list[i]) push(k, t, list[i]);
  endfunction

  function automatic void push_random_remote(int i, int count_wanted);
    remote_op_t list [$];
    stim.random_remote_program(i, count_wanted, list);
    foreach (list[n]) remote_program[i].push_back(list[n]);
  endfunction

  function automatic void assign_remote_nodes();
    for (int i = 0; i < REMOTE_THREADS; i++) remote_node[i] = 7'(stim.other_node());
  endfunction

  // ---------------------------------------------------------------------------
  // Reset sequences

  task automatic initial_reset();
    rst_n = 1'b0;
    regs_rst_n = 1'b0;
    router_reset = 1'b1;
    mem_reset = 1'b1;
    step(8);
    rst_n = 1'b1;
    regs_rst_n = 1'b1;
    router_reset = 1'b0;
    mem_reset = 1'b0;
    step(8);
    progress("reset released");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  `include "gmu_tile_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng = hash64(64'(seed) ^ 64'h1357_9bdf_2468_ace0);
    if (prng == 0) prng = 1;
    ref_model = new();
    stim = new(ref_model, seed);
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < THREADS; t++) thread_program[k][t] = new();
    end
    for (int i = 0; i < REMOTE_THREADS; i++) remote_program[i] = new();
    for (int v = 0; v < 2; v++) begin
      out_flit[v] = new();
      out_due[v] = new();
    end
    local_memory = new(64'h0f1e_2d3c_4b5a_6978);
    finished = 1'b0;
    failure = "";
    cycle = 0;
    reg_cycle = 0;
    cycle_limit = 8000;
    rst_n = 1'b0;
    regs_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    released_at = 0;
    regs_low_edges = 0;
    regs_high_edges = 0;
    cores_live = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      clear_core(k);
      in_flight[k] = 1'b0;
      response_held[k] = 1'b0;
      round_robin[k] = 0;
      req_drive[k] = '0;
      rsp_stall[k] = 1'b0;
      accepted_count[k] = 0;
      link_req[k] = '0;
      link_thread[k] = 0;
    end
    core_req_valid = '0;
    core_rsp_ready = '0;
    for (int i = 0; i < 16; i++) flags[i] = 1'b0;
    offer_gap_percent = 0;
    rsp_ready_percent = 100;
    response_timeout = 3000;
    wait_timeout = 3000;
    lock_answer_count = 0;
    response_count = 0;
    grant_latency_worst = 0;
    grant_latency_samples = 0;
    ready_probe_core = -1;
    ready_probe_thread = -1;
    ready_probe_start = 0;
    ready_latency_worst = 0;
    ready_latency_samples = 0;
    router_reset = 1'b1;
    router_initial_credits = TX_CREDITS_MAX;
    router_credit_percent = 100;
    router_credit_hold[0] = 1'b0;
    router_credit_hold[1] = 1'b0;
    hold_responses = 1'b0;
    latency_min = 4;
    latency_max = 30;
    retry_flits = 0;
    retry_gap_limit = 0;
    remote_retry_gap = 24;
    remote_denials = 0;
    remote_trylock_unlocks = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      last_retry_at[s] = 0;
      request_flits_of[s] = 0;
    end
    for (int u = 0; u < UNITS; u++) begin
      unit_retries[u] = 0;
      unit_retry_wait_worst[u] = 0;
      unit_retries_late[u] = 0;
    end
    retry_wait_limit = 0;
    ref_model.inbound_age_limit = 0;
    rx_turn = 0;
    tile_saw_both = 1'b0;
    for (int v = 0; v < 2; v++) begin
      tile_credits[v] = 0;
      rx_returned[v] = 0;
      rx_sent[v] = 0;
      tx_seen[v] = 0;
    end
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      remote_seq[i] = 1'b0;
      remote_next_at[i] = 0;
      remote_answers[i] = 0;
      remote_issued[i] = 0;
      remote_flag_on_delivery[i] = -1;
      remote_node[i] = 7'(i + 1);
    end
    router_clear();
    noc_peer_up = 1'b0;
    noc_tx_credit = 2'b00;
    noc_rx_valid = 1'b0;
    noc_rx_vc = 1'b0;
    noc_rx_flit = '0;
    mem_reset = 1'b1;
    mem_hold = 1'b0;
    mem_stall = 1'b0;
    mem_ready_percent = 80;
    mem_latency_min = 2;
    mem_latency_max = 12;
    mem_error_percent = 0;
    mem_accesses = 0;
    remote_ids_peak = 0;
    memory_clear();
    mem_awready = 1'b0;
    mem_wready = 1'b0;
    mem_arready = 1'b0;
    mem_bvalid = 1'b0;
    mem_bid = '0;
    mem_bresp = '0;
    mem_rvalid = 1'b0;
    mem_rid = '0;
    mem_rdata = '0;
    mem_rresp = '0;
    mem_rlast = 1'b0;
    b_current = '{write: 1'b0, id: 0, resp: 0, data: 0, last: 1'b0, due: 0};
    r_current = b_current;
    write_state = 0;
    read_state = 0;
    writes_done = 0;
    reads_done = 0;
    register_ops_dropped = 0;
    regs_master_resets = 1'b0;
    write_just_dropped = 1'b0;
    drops_meeting_ready = 0;
    write_response_at = 0;
    write_taken_at = 0;
    regs_bvalid_seen = 1'b0;
    regs_ready_stall = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    write_current = '{write: 1'b0, addr: 0, data: 0, strb: 0, aw_early: 1'b0, check: 1'b0};
    read_current = write_current;
    regs_awvalid = 1'b0;
    regs_awaddr = '0;
    regs_wvalid = 1'b0;
    regs_wdata = '0;
    regs_wstrb = '0;
    regs_bready = 1'b0;
    regs_arvalid = 1'b0;
    regs_araddr = '0;
    regs_rready = 1'b0;

    progress($sformatf("seed %0d, clk period %0.3f ns, %0d lock banks", seed, period_ns, gmu_pkg::LOCK_BANKS));

    // A build for another bank count names it, so that a define the RTL does not read shows
    if ($value$plusargs("lock_banks=%d", banks_wanted) && banks_wanted != gmu_pkg::LOCK_BANKS) begin
      fail($sformatf("the tile was built with %0d lock banks, the run asks for %0d", gmu_pkg::LOCK_BANKS, banks_wanted));
    end

    // The limits run starts with the router keeping its credits back
    if (test_name == "limits") begin
      router_credit_hold[0] = 1'b1;
      router_credit_hold[1] = 1'b1;
    end
    initial_reset();

    // Raise scan_en for one cycle of traffic, as a bad input for the check above
    if ($value$plusargs("scan_pulse=%d", scan_pulse_at)) begin
      fork
        begin
          wait (cycle >= scan_pulse_at);
          step();
          scan_en = 1'b1;
          step();
          scan_en = 1'b0;
        end
      join_none
    end

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "reset_core":  test_reset_core();
      "reset_regs":  test_reset_regs();
      "locks": begin
        test_locks();
        wait_until_idle("the lock cases", 3000);
        test_retry_wait();
      end
      "errors":      test_errors();
      "limits":      test_limits();
      "config": begin
        test_config();
        wait_until_idle("the configuration writes", 3000);
        test_config_place();
        wait_until_idle("placement across a write", 3000);
        test_config_slot();
      end
      "config_place": test_config_place();
      "config_slot":  test_config_slot();
      "remote":      test_remote();
      "model_cases": test_model_cases();
      "random":      test_random();
      "retry_wait":  test_retry_wait();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_until_idle("the end of the run", 3000);
    check_registers();
    step(2);
    $display("FIGURE cycles %0d", cycle);
    print_summary();
    if (!finished && failure == "") begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
