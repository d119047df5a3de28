// Punakha-GMU tile runs

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic wait_core(int k, int limit = 2000);
    longint start;
    start = cycle;
    do begin
      step();
      if (cycle - start > limit) fail($sformatf("core %0d did not finish its program within %0d cycles", k, limit));
    end while (!idle_core[k] && failure == "");
  endtask

  task automatic wait_cores(int limit = 3000);
    longint start;
    start = cycle;
    do begin
      step();
      if (cycle - start > limit) fail($sformatf("cores did not finish their programs within %0d cycles", limit));
    end while (!idle_cores && failure == "");
  endtask

  // Wait until the lock banks have been cleared after the last release of rst_n
  task automatic wait_lock_clear();
    while (cycle < released_at + LOCK_CLEAR_CYCLES + 24) step();
  endtask

  task automatic wait_held_responses(int wanted, int limit = 1000);
    longint start;
    start = cycle;
    while (held_responses() < wanted) begin
      step();
      if (cycle - start > limit) fail($sformatf("only %0d of %0d request flits reached the router", held_responses(), wanted));
    end
  endtask

  function automatic int held_responses();
    int held;
    held = 0;
    for (int i = 0; i < out_due[VC_RSP].size(); i++) begin
      if (out_due[VC_RSP].at(i) == NEVER) held++;
    end
    return held;
  endfunction

  // Add a response flit of the router's own making
  function automatic void inject_response(flit_t f);
    schedule(VC_RSP, f, cycle);
  endfunction

  function automatic int find_held(int k, int t);
    flit_t f;
    for (int i = 0; i < out_flit[VC_RSP].size(); i++) begin
      f = out_flit[VC_RSP].at(i);
      if (int'({f.tag_unit, f.tag_core}) == k && int'(f.tag_thread) == t) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload

  localparam real MEMORY_RATE_LIMIT = 0.95;

  // One request of the access rate's remote or all-local mix. Local loads and stores hold their link for the
  // memory's round trip, so eight links could not offer one per cycle with them. The all-local mix is therefore
  // yields and their reissues, and the memory port's own rate is measured with every core below.
  function automatic request_t access_mix_request(int k, int t, int n, bit all_local);
    int     size;
    longint local_byte;
    if (all_local) return stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, n));
    size = stim.random_size();
    local_byte = stim.private_byte(k, t, n) + stim.aligned_offset(size);
    case (stim.below(3))
      0: return stim.make_request(OP_LOAD, t, size, stim.address_at(stim.other_node(), local_byte), 0);
      1: return stim.make_request(OP_STORE, t, size, stim.address_at(stim.other_node(), local_byte), stim.random64());
      default: return stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, 0));
    endcase
  endfunction

  task automatic test_workload();
    localparam longint WINDOW = 300;
    localparam longint LOCK_WINDOW = 500;
    real    rate;
    real    lowest;
    real    mix_lowest;
    longint memory_before;
    longint count_before;
    longint count_after;
    int     k;
    int     size;
    request_t req;

    configure(2, 3, 24);
    assign_remote_nodes();
    stim.pick_lock_pool();
    latency_min = 8;
    latency_max = 24;
    mem_ready_percent = 100;
    mem_latency_min = 1;
    mem_latency_max = 4;

    // The access rate is measured on one unit at a time, its eight cores offering every cycle, first with a remote
    // mix and then with an all-local one. Remote accesses and yields are answered DEFERRED at once and later
    // reissued, so a link turns over without waiting for memory.
    lowest = 1.0e9;
    for (int mix = 0; mix < 2; mix++) begin
      mix_lowest = 1.0e9;
      for (int u = 0; u < UNITS; u++) begin
        for (int c = 0; c < CORES_PER_UNIT; c++) begin
          k = u * CORES_PER_UNIT + c;
          for (int t = 0; t < THREADS; t++) begin
            for (int n = 0; n < 6; n++) push(k, t, stim.run(access_mix_request(k, t, n, mix == 1)));
          end
        end
        step(60);
        count_before = 0;
        for (int c = 0; c < CORES_PER_UNIT; c++) count_before += accepted_count[u * CORES_PER_UNIT + c];
        step(int'(WINDOW));
        count_after = 0;
        for (int c = 0; c < CORES_PER_UNIT; c++) count_after += accepted_count[u * CORES_PER_UNIT + c];
        rate = real'(count_after - count_before) / real'(WINDOW);
        progress($sformatf("%s mix, unit %0d accepted %0d requests in %0d cycles, %0.3f per cycle",
                           (mix == 1) ? "all-local" : "remote", u, count_after - count_before, WINDOW, rate));
        if (rate < mix_lowest) mix_lowest = rate;
        for (int c = 0; c < CORES_PER_UNIT; c++) trim_core(u * CORES_PER_UNIT + c);
        wait_until_idle("the access rate phase", 2000);
      end
      progress($sformatf("%s mix: lowest access rate %0.3f", (mix == 1) ? "all-local" : "remote", mix_lowest));
      if (mix_lowest < lowest) lowest = mix_lowest;
    end
    $display("FIGURE access_rate %0.3f", lowest);

    // For the lock rate, every core locks and unlocks addresses of its own rows, with random quotients, so the
    // ops spread over the banks and never meet. Lock answers at the core ports are counted over a window in
    // which all 32 cores keep an op in flight, which offers both lanes more than one op per cycle.
    for (k = 0; k < CORES; k++) begin
      for (int t = 0; t < THREADS; t++) begin
        for (int n = 0; n < 2; n++) begin
          req = stim.local_request(OP_LOCK, t, 3, stim.lock_byte(k * 8 + t / 2, stim.below(1 << 17)));
          push(k, t, stim.run(req, ST_GRANTED));
          req.op = OP_UNLOCK;
          push(k, t, stim.run(req, ST_OK));
        end
      end
    end
    step(150);
    count_before = lock_answer_count;
    step(int'(LOCK_WINDOW));
    count_after = lock_answer_count;
    rate = real'(count_after - count_before) / real'(LOCK_WINDOW);
    progress($sformatf("%0d lock answers in %0d cycles", count_after - count_before, LOCK_WINDOW));
    $display("FIGURE lock_rate %0.3f", rate);
    wait_until_idle("the lock rate phase", 2000);

    // Every core sends local loads and stores, which offer the AXI4 master more than one access per cycle
    progress("local loads and stores from every core");
    for (k = 0; k < CORES; k++) begin
      for (int t = 0; t < THREADS; t++) begin
        for (int n = 0; n < 2; n++) begin
          size = stim.random_size();
          if (stim.chance(50)) req = stim.local_request(OP_LOAD, t, size, stim.private_byte(k, t, 8 + n) + stim.aligned_offset(size));
          else req = stim.local_request(OP_STORE, t, size, stim.private_byte(k, t, 8 + n) + stim.aligned_offset(size), stim.random64());
          push(k, t, stim.run(req, ST_OK));
        end
      end
    end
    step(60);
    memory_before = mem_accesses;
    step(int'(WINDOW));
    rate = real'(mem_accesses - memory_before) / real'(WINDOW);
    progress($sformatf("the memory port took %0d accesses in %0d cycles, %0.3f per cycle", mem_accesses - memory_before,
                       WINDOW, rate));
    count("memory port rate");
    if (rate < MEMORY_RATE_LIMIT) begin
      fail($sformatf("the memory port took %0.3f accesses per cycle while every core offered local accesses, at least %0.2f",
                     rate, MEMORY_RATE_LIMIT));
    end
    wait_until_idle("the memory rate phase", 2000);

    // Mixed traffic on every port, for activity
    progress("mixed traffic on every port");
    rsp_ready_percent = 90;
    mem_ready_percent = 80;
    for (k = 0; k < CORES; k++) begin
      for (int t = 0; t < 4; t++) push_random(k, t, 2);
    end
    for (int i = 0; i < 16; i++) push_random_remote(i, 3);
    wait_until_idle("the mixed traffic", 3000);
  endtask

  // ---------------------------------------------------------------------------
  // Uncontended latencies

  task automatic test_latency();
    request_t     req;
    instruction_t ins;
    int           t;

    configure(1, 2, 16);
    latency_min = 6;
    latency_max = 6;
    mem_ready_percent = 100;

    // A response flit to a PENDING slot, named by the picker
    progress("ready latency of every core");
    for (int k = 0; k < CORES; k++) begin
      t = (k * 5) % THREADS;
      req = stim.make_request(OP_LOAD, t, 3, stim.address_at(stim.other_node(), stim.private_byte(k, t, 0)), 0);
      hold_responses = 1'b1;
      push(k, t, stim.once(req, ST_DEFERRED));
      wait_core(k);
      wait_held_responses(1);
      step(12);
      ready_probe_core = k;
      ready_probe_thread = t;
      ready_probe_start = 0;
      release_responses();
      push(k, t, stim.wait_named());
      push(k, t, stim.once(req, ST_OK));
      wait_core(k, 200);
      if (ready_probe_core >= 0) fail($sformatf("core %0d: no latency sample for thread %0d", k, t));
    end
    if (ready_latency_samples != CORES) fail("ready latency not measured on every core");
    $display("FIGURE ready_latency %0d", ready_latency_worst);

    // A LOCK of a free local lock, timed from its acceptance to its GRANTED response
    progress("grant latency of every core");
    wait_lock_clear();
    for (int k = 0; k < CORES; k++) begin
      t = (k * 3) % THREADS;
      req = stim.local_request(OP_LOCK, t, 3, stim.lock_byte(k, 1000 + 37 * k));
      ins = stim.once(req, ST_GRANTED);
      ins.measure = 1'b1;
      push(k, t, ins);
      wait_core(k, 400);
      req.op = OP_UNLOCK;
      push(k, t, stim.once(req, ST_OK));
      wait_core(k, 400);
    end
    if (grant_latency_samples != CORES) fail("grant latency not measured on every core");
    $display("FIGURE grant_latency %0d", grant_latency_worst);
    count("latency limits");
    if (ready_latency_worst > READY_LATENCY_LIMIT) begin
      fail($sformatf("ready latency %0d cycles, at most %0d", ready_latency_worst, READY_LATENCY_LIMIT));
    end
    if (grant_latency_worst > GRANT_LATENCY_LIMIT) begin
      fail($sformatf("grant latency %0d cycles, at most %0d", grant_latency_worst, GRANT_LATENCY_LIMIT));
    end

    // A local LOAD and STORE of every core, timed at the memory port and back
    progress("memory latency of every core");
    mem_latency_min = 3;
    mem_latency_max = 3;
    ref_model.memory_timing_clear();
    for (int k = 0; k < CORES; k++) begin
      t = (k * 7) % THREADS;
      push(k, t, stim.once(stim.local_request(OP_LOAD, t, 3, stim.private_byte(k, t, 1)), ST_OK));
      wait_core(k, 200);
      push(k, t, stim.once(stim.local_request(OP_STORE, t, 2, stim.private_byte(k, t, 2) + 4, stim.random64()), ST_OK));
      wait_core(k, 200);
    end
    progress($sformatf("local accesses offered to memory %0d to %0d cycles after acceptance, answered %0d to %0d cycles after memory",
                       ref_model.issue_min, ref_model.issue_max, ref_model.return_min, ref_model.return_max));
    count("memory latency");
    if (ref_model.issue_min != LOCAL_ISSUE_CYCLES || ref_model.issue_max != LOCAL_ISSUE_CYCLES) begin
      fail($sformatf("uncontended local accesses offered to memory %0d to %0d cycles after acceptance, expected %0d",
                     ref_model.issue_min, ref_model.issue_max, LOCAL_ISSUE_CYCLES));
    end
    if (ref_model.return_min != LOCAL_RETURN_CYCLES || ref_model.return_max != LOCAL_RETURN_CYCLES) begin
      fail($sformatf("uncontended local accesses answered %0d to %0d cycles after memory, expected %0d",
                     ref_model.return_min, ref_model.return_max, LOCAL_RETURN_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_n alone in mid-traffic

  task automatic test_reset_core();
    request_t    held;
    longint      release_at;
    int          t;

    configure(5, 3, 20);
    assign_remote_nodes();
    stim.pick_lock_pool();
    wait_lock_clear();

    // Hold a lock in every bank, then start traffic on every port
    progress("taking locks that will be held across the reset");
    for (int bank = 0; bank < gmu_pkg::LOCK_BANKS; bank++) begin
      held = stim.local_request(OP_LOCK, bank, 3, stim.lock_byte(9, 4321 + bank));
      push(0, bank, stim.run(held, ST_GRANTED));
    end
    wait_core(0);
    for (int k = 1; k < CORES; k++) begin
      for (t = 0; t < 4; t++) push_random(k, t, 3);
    end
    for (int i = 0; i < 12; i++) push_random_remote(i, 4);
    step(180);
    read_queue.push_back('{write: 1'b0, addr: REG_BACKOFF, data: 0, strb: 0, aw_early: 1'b0, check: 1'b1});
    step(1);

    // Assert rst_n with the router's and the memory controller's ends
    progress($sformatf("asserting rst_n with %0d core requests in flight", count_in_flight()));
    rst_n = 1'b0;
    router_reset = 1'b1;
    mem_reset = 1'b1;

    // The cores lose their work with the reset, and the remote nodes free the locks this tile's threads held
    // there, as the software that restarts the node would
    step(2);
    for (int k = 0; k < CORES; k++) clear_core(k);
    ref_model.remote_lock.delete();

    // These are offered from edge 5 on, so each is taken in the first cycle after the reset ends. The
    // configuration values are back at reset, so every address is local and unscrambled.
    push(3, 1, stim.run(stim.make_request(OP_LOAD, 1, 3, 48'(stim.private_byte(3, 1, 0)), 0), ST_OK));
    push(12, 2, stim.run(stim.make_request(OP_STORE, 2, 2, 48'(stim.private_byte(12, 2, 1) + 4), stim.random64()), ST_OK));
    push(9, 0, stim.run(stim.make_request(OP_LOCK, 0, 3, 48'(stim.lock_byte(9, 4321)), 0), ST_GRANTED));
    push(9, 0, stim.run(stim.make_request(OP_UNLOCK, 0, 3, 48'(stim.lock_byte(9, 4321)), 0), ST_OK));
    push(30, 4, stim.run(stim.make_request(OP_YIELD, 4, 3, 48'(stim.private_byte(30, 4, 0)), 0), ST_OK, ST_DEFERRED));
    step(12);
    for (int k = 0; k < CORES; k++) first_accepted_at[k] = 0;
    release_at = cycle;
    rst_n = 1'b1;
    mem_reset = 1'b0;
    progress("released rst_n, the router stays in reset for 25 cycles");
    step(25);
    router_reset = 1'b0;

    // The first accesses were taken in the cycle after edge 5
    foreach (first_accepted_at[k]) begin
      if (k == 3 || k == 9 || k == 12 || k == 30) begin
        if (first_accepted_at[k] != release_at + 6) begin
          fail($sformatf("core %0d: request offered through the reset taken %0d cycles after the release, expected 6", k,
                         first_accepted_at[k] - release_at));
        end
      end
    end
    count("first access after the reset");
    wait_cores(1000);
    progress("first accesses after the reset answered, and the held lock was free");

    // The tile returned its four initial credits on each VC, and no more
    step(20);
    for (int v = 0; v < 2; v++) begin
      count("initial credits");
      if (rx_returned[v] != RX_SLOTS || rx_sent[v] != 0) begin
        fail($sformatf("after the reset the tile returned %0d credits on VC %0d, expected %0d", rx_returned[v], v,
                       RX_SLOTS));
      end
    end

    // The configuration values are back at reset, and the locks' old owners may take them again
    check_registers();
    for (int bank = 0; bank < gmu_pkg::LOCK_BANKS; bank++) begin
      push(0, bank, stim.run(stim.make_request(OP_LOCK, bank, 3, 48'(stim.lock_byte(9, 4321 + bank)), 0), ST_GRANTED));
      push(0, bank, stim.run(stim.make_request(OP_UNLOCK, bank, 3, 48'(stim.lock_byte(9, 4321 + bank)), 0), ST_OK));
    end
    wait_cores();

    // Traffic goes on with a new configuration
    configure(2, 2, 16);
    assign_remote_nodes();
    stim.pick_lock_pool();
    for (int k = 0; k < CORES; k++) begin
      for (t = 0; t < 3; t++) push_random(k, t, 2);
    end
    for (int i = 0; i < 8; i++) push_random_remote(i, 3);
    wait_until_idle("traffic after the reset", 3000);
    progress($sformatf("traffic after the reset done, %0d flits sent by the router", rx_sent[0] + rx_sent[1]));
  endtask

  function automatic int count_in_flight();
    int busy;
    busy = 0;
    for (int k = 0; k < CORES; k++) busy += int'(in_flight[k]);
    return busy;
  endfunction

  // ---------------------------------------------------------------------------
  // regs_rst_n alone in mid-traffic

  task automatic test_reset_regs();
    logic [31:0] value;
    flit_t       bogus;
    longint      responses_before;
    longint      during;
    longint      start;

    configure(3, 2, 18);
    assign_remote_nodes();
    stim.pick_lock_pool();

    // Two dropped responses, so DROP_COUNT has something to keep
    bogus = '0;
    bogus.dst = ref_model.cfg.node_id;
    bogus.src = 7'(stim.other_node());
    bogus.tag_unit = 2'd1;
    bogus.tag_core = 3'd2;
    bogus.tag_thread = 4'd3;
    inject_response(bogus);
    bogus.tag_thread = 4'd4;
    inject_response(bogus);
    step(20);

    // Traffic, with register reads around the reset
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < 4; t++) push_random(k, t, 4);
    end
    for (int i = 0; i < 12; i++) push_random_remote(i, 4);
    step(100);
    register_read(REG_KEY_MASK, value);
    register_read(REG_NODE_BITS, value);
    read_queue.push_back('{write: 1'b0, addr: REG_BACKOFF, data: 0, strb: 0, aw_early: 1'b0, check: 1'b1});
    step(1);

    progress("asserting regs_rst_n with a register read in flight");
    responses_before = response_count;
    regs_rst_n = 1'b0;
    step(4);
    read_queue.push_back('{write: 1'b0, addr: REG_NODE_ID, data: 0, strb: 0, aw_early: 1'b0, check: 1'b1});
    step(20);
    during = response_count - responses_before;
    regs_rst_n = 1'b1;
    progress($sformatf("released regs_rst_n, %0d core responses during the reset", during));
    count("traffic through the register reset");
    if (during == 0) fail("no core traffic while regs_rst_n was asserted");

    // The read offered through the reset is answered
    start = cycle;
    while (read_state != 0 || read_queue.size() != 0) begin
      step();
      if (cycle - start > 200) fail("register read offered through regs_rst_n not answered");
    end
    progress($sformatf("register read offered through the reset answered, %0d transactions dropped",
                       register_ops_dropped));

    // Traffic finishes, and the configuration values and DROP_COUNT were kept
    wait_until_idle("traffic through the register reset", 3000);
    check_registers();

    // One write and one read in flight together
    write_queue.push_back('{write: 1'b1, addr: REG_BACKOFF, data: 32'd40, strb: 4'hf, aw_early: 1'b1, check: 1'b1});
    read_queue.push_back('{write: 1'b0, addr: REG_NODE_ID, data: 0, strb: 0, aw_early: 1'b0, check: 1'b1});
    step(40);
    if (write_state != 0 || read_state != 0) fail("a register write and read in flight together were not answered");
    check_registers();
    writes_meeting_reset();
  endtask

  // Key mask writes offered 0 to 11 cycles before regs_rst_n is asserted, once in each phase of clk_reg. The
  // register master is reset with the pin, so it drops an offer that has not been taken and drives another
  // address, data and strobes while its valids are low. Each write that the reset drops is taken by both
  // configuration copies or by neither: a read of the register tells the model which, every other register must
  // keep its value, and then every unit must place an address that the write moves at the same node as the model.
  task automatic writes_meeting_reset();
    config_t     previous;
    config_t     after;
    config_t     others [$];
    logic [31:0] value;
    logic [31:0] read_back;
    logic [47:0] check_addr;
    logic [7:0]  addr;
    int          dropped_before;
    int          taken;
    int          lost;
    int          offset;
    longint      start;
    taken = 0;
    lost = 0;
    progress("register writes that meet the assertion of regs_rst_n");
    regs_master_resets = 1'b1;
    for (int attempt = 0; attempt < 24; attempt++) begin
      offset = attempt % 12;
      addr = 8'(REG_KEY_MASK + 8 * (offset % 2));
      value = stim.random32();
      previous = ref_model.cfg;
      after = ref_model.config_after(addr, value, 4'hf);
      others.delete();
      others.push_back(after);
      check_addr = address_apart(stim.other_node(), previous, others, "write meeting regs_rst_n");
      dropped_before = register_ops_dropped;
      @(posedge clk_reg);
      step(1 + attempt / 12);
      write_queue.push_back('{write: 1'b1, addr: addr, data: value, strb: 4'hf, aw_early: 1'b0, check: 1'b1});
      step(offset);
      regs_rst_n = 1'b0;
      step(8);
      regs_rst_n = 1'b1;
      start = cycle;
      while (write_state != 0 || write_queue.size() != 0) begin
        step();
        if (cycle - start > 200) fail("register write offered through regs_rst_n not answered");
      end
      step(2);
      register_read(addr, read_back, 1'b0);
      if (register_ops_dropped != dropped_before) begin
        count("register write dropped by regs_rst_n");
        if (read_back == value) begin
          void'(ref_model.reg_write(addr, value, 4'hf));
          taken++;
        end else if (read_back == previous.key_mask[offset % 2][31:0]) begin
          lost++;
        end else begin
          fail($sformatf("a write of %h to %h dropped by regs_rst_n left %h", value, addr, read_back));
        end
      end else if (read_back != ref_model.reg_value(addr)) begin
        fail($sformatf("register %h reads %h after a write of %h, expected %h", addr, read_back, value,
                       ref_model.reg_value(addr)));
      end
      check_registers();
      step(CONFIG_SETTLE_CYCLES);
      for (int u = 0; u < UNITS; u++) begin
        push(u * CORES_PER_UNIT + 5, 11, stim.run(stim.make_request(OP_LOAD, 11, 3, check_addr, 0)));
      end
      wait_cores(1000);
      count("home checked after a write meeting regs_rst_n");
    end
    regs_master_resets = 1'b0;
    progress($sformatf("%0d writes met the reset: %0d taken, %0d not taken, every unit agreeing", taken + lost, taken,
                       lost));
    progress($sformatf("%0d offers dropped while the slave was ready", drops_meeting_ready));
    if (taken + lost == 0) fail("no register write met the assertion of regs_rst_n");
    wait_until_idle("writes meeting regs_rst_n", 2000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Locks

  task automatic test_locks();
    request_t     req;
    instruction_t ins;
    longint       lock_a;
    longint       full [3];
    longint       same_set [3];
    int           granted;
    int           full_answers;
    int           k;

    configure(1, 2, 24);
    assign_remote_nodes();
    wait_lock_clear();

    // Contention on one lock: a holder, a LOCK that waits, a TRYLOCK that fails, a remote LOCK that is denied
    progress("contention on one lock, with denial and hardware retry");
    lock_a = stim.lock_byte(10, 500);
    push(0, 0, stim.run(stim.local_request(OP_LOCK, 0, 3, lock_a), ST_GRANTED, ST_GRANTED));
    wait_core(0);
    ins = stim.run(stim.local_request(OP_LOCK, 3, 3, lock_a), ST_GRANTED, ST_DEFERRED);
    ins.expect_count = 2;
    push(8, 3, ins);
    push(8, 3, stim.run(stim.local_request(OP_UNLOCK, 3, 3, lock_a), ST_OK));
    push(16, 5, stim.once(stim.local_request(OP_TRYLOCK, 5, 3, lock_a), ST_FAIL));
    push(24, 7, stim.once(stim.local_request(OP_UNLOCK, 7, 3, lock_a), ST_ERROR));
    remote_program[0].push_back(stim.remote_op(FOP_LOCK, 32'(lock_a >> 3), 3, 0, 0));
    remote_program[0].push_back(stim.remote_op(FOP_UNLOCK, 32'(lock_a >> 3), 3, 0, 0, 30));
    step(150);
    count("directed expectation");
    if (!waiting[8][3]) fail("the LOCK of a held lock was not left waiting");
    push(0, 0, stim.run(stim.local_request(OP_UNLOCK, 0, 3, lock_a), ST_OK));
    wait_until_idle("contention on one lock", 2000);

    // A full set answers FULL, and a held lock in it still answers FAIL
    progress("a full set answers FULL");
    for (int i = 0; i < 3; i++) full[i] = stim.lock_byte(40, 1000 + BANKS_LCM * i);
    push(1, 1, stim.run(stim.local_request(OP_LOCK, 1, 3, full[0]), ST_GRANTED));
    push(2, 2, stim.run(stim.local_request(OP_LOCK, 2, 3, full[1]), ST_GRANTED));
    wait_cores();
    push(3, 3, stim.once(stim.local_request(OP_LOCK, 3, 3, full[2]), ST_FULL));
    push(3, 4, stim.once(stim.local_request(OP_TRYLOCK, 4, 3, full[2]), ST_FULL));
    push(4, 0, stim.once(stim.local_request(OP_TRYLOCK, 0, 3, full[0]), ST_FAIL));
    remote_program[1].push_back(stim.remote_op(FOP_LOCK, 32'(full[2] >> 3), 3, 0, 0));
    wait_until_idle("locks on a full set", 1000);
    count("directed expectation");
    if (remote_last_status[1] != FST_FULL) fail($sformatf("remote LOCK on a full set answered %0d, expected FULL",
                                                          remote_last_status[1]));
    push(2, 2, stim.run(stim.local_request(OP_UNLOCK, 2, 3, full[1]), ST_OK));
    wait_cores();
    push(3, 3, stim.run(stim.local_request(OP_LOCK, 3, 3, full[2]), ST_GRANTED));
    wait_cores();
    push(1, 1, stim.run(stim.local_request(OP_UNLOCK, 1, 3, full[0]), ST_OK));
    push(3, 3, stim.run(stim.local_request(OP_UNLOCK, 3, 3, full[2]), ST_OK));
    wait_cores();

    // A write to one way keeps the other way's owner and tag, in every bank
    lock_ways();

    // Back-to-back ops on one lock, one bank and one set, from two cores of every unit in the same cycle
    progress("back-to-back ops on one lock");
    flags[1] = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      for (int c = 0; c < 2; c++) begin
        k = u * CORES_PER_UNIT + c;
        push(k, 6, stim.wait_flag(1));
        ins = stim.once(stim.local_request(OP_TRYLOCK, 6, 3, stim.lock_byte(60, 2000)));
        ins.unlock_if_granted = 1'b1;
        push(k, 6, ins);
      end
    end
    step(2);
    flags[1] = 1'b1;
    wait_cores();
    flags[1] = 1'b0;

    progress("back-to-back ops on one bank");
    flags[2] = 1'b0;
    flags[3] = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      for (int c = 0; c < 2; c++) begin
        k = u * CORES_PER_UNIT + c;
        req = stim.local_request(OP_LOCK, 7, 3, stim.lock_byte(61 + 2 * u + c, 2000 + BANKS_LCM * (2 * u + c)));
        push(k, 7, stim.wait_flag(2));
        push(k, 7, stim.run(req, ST_GRANTED, ST_GRANTED));
        push(k, 7, stim.wait_flag(3));
        req.op = OP_UNLOCK;
        push(k, 7, stim.run(req, ST_OK));
      end
    end
    step(2);
    flags[2] = 1'b1;
    step(40);
    flags[3] = 1'b1;
    wait_cores();
    flags[2] = 1'b0;
    flags[3] = 1'b0;

    progress("back-to-back ops on one set");
    flags[4] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      same_set[i] = stim.lock_byte(70, 3000 + BANKS_LCM * i);
      push(8 * i + 2, 8, stim.wait_flag(4));
      push(8 * i + 2, 8, stim.once(stim.local_request(OP_LOCK, 8, 3, same_set[i])));
    end
    step(2);
    flags[4] = 1'b1;
    wait_cores();
    flags[4] = 1'b0;
    granted = 0;
    full_answers = 0;
    for (int i = 0; i < 3; i++) begin
      if (last_status[8 * i + 2][8] == ST_GRANTED) granted++;
      if (last_status[8 * i + 2][8] == ST_FULL) full_answers++;
    end
    count("directed expectation");
    if (granted != 2 || full_answers != 1) begin
      fail($sformatf("three LOCKs on one free set in one cycle: %0d GRANTED and %0d FULL, expected 2 and 1", granted,
                     full_answers));
    end
    for (int i = 0; i < 3; i++) begin
      if (last_status[8 * i + 2][8] == ST_GRANTED) begin
        push(8 * i + 2, 8, stim.once(stim.local_request(OP_UNLOCK, 8, 3, same_set[i]), ST_OK));
      end
    end
    wait_cores();

    // Every core locks and unlocks a lock of its own row in one bank, so the bank's queue and the lanes fill
    progress("every core on one bank");
    flags[5] = 1'b0;
    for (k = 0; k < CORES; k++) begin
      req = stim.local_request(OP_LOCK, 9, 3, stim.lock_byte(100 + k, 5000));
      push(k, 9, stim.wait_flag(5));
      push(k, 9, stim.run(req, ST_GRANTED, ST_GRANTED));
      req.op = OP_UNLOCK;
      push(k, 9, stim.run(req, ST_OK));
    end
    step(2);
    flags[5] = 1'b1;
    wait_cores();
    flags[5] = 1'b0;

    // Writes on one bank from lane 0, joined by lane 1 while the overflow queue is full
    lock_backlogs();

    // Streams on one bank per lane, with single ops of both lanes meeting in another bank
    lock_streams();

    // A LOCK_WAIT slot reissued before it is named stays waiting
    progress("reissue to a LOCK_WAIT slot");
    push(12, 0, stim.run(stim.local_request(OP_LOCK, 0, 3, stim.lock_byte(80, 80)), ST_GRANTED));
    wait_cores();
    push(11, 1, stim.once(stim.local_request(OP_LOCK, 1, 3, stim.lock_byte(80, 80)), ST_DEFERRED));
    push(11, 1, stim.pause(10));
    push(11, 1, stim.once(stim.local_request(OP_LOCK, 1, 3, stim.lock_byte(80, 80)), ST_DEFERRED));
    push(11, 1, stim.once(stim.local_request(OP_UNLOCK, 1, 3, stim.lock_byte(80, 80)), ST_DEFERRED));
    wait_cores();
    push(12, 0, stim.run(stim.local_request(OP_UNLOCK, 0, 3, stim.lock_byte(80, 80)), ST_OK));
    push(11, 1, stim.wait_named());
    push(11, 1, stim.once(stim.local_request(OP_LOCK, 1, 3, stim.lock_byte(80, 80)), ST_GRANTED));
    push(11, 1, stim.once(stim.local_request(OP_UNLOCK, 1, 3, stim.lock_byte(80, 80)), ST_OK));
    wait_cores();

    // Yield and its reissue
    progress("yield and its reissue");
    ins = stim.run(stim.local_request(OP_YIELD, 7, 3, stim.private_byte(5, 7, 0)), ST_OK, ST_DEFERRED);
    ins.expect_count = 2;
    push(5, 7, ins);
    push(6, 2, stim.once(stim.local_request(OP_YIELD, 2, 3, stim.private_byte(6, 2, 0)), ST_DEFERRED));
    push(6, 2, stim.wait_named());
    push(6, 2, stim.once(stim.local_request(OP_LOAD, 2, 3, stim.private_byte(6, 2, 0)), ST_ERROR));
    push(6, 2, stim.once(stim.local_request(OP_YIELD, 2, 3, stim.private_byte(6, 2, 9)), ST_OK));
    wait_until_idle("yields", 1000);

    // Picker order on every core. With all 16 threads READY, the reissues in ascending order move p past each
    // thread in turn. Then threads 0 to 3 and 7, and 8 to 11 and 15, are READY while a rejected request on
    // thread 3 or 11 puts p just after them.
    progress("picker order on every core");
    for (int t = 0; t < THREADS; t++) yield_on_every_core(t);
    wait_cores();
    for (int t = 0; t < THREADS; t++) begin
      reissue_on_every_core(t);
      expect_named((t < THREADS - 1) ? t + 1 : -1);
    end
    foreach (picker_groups[g]) begin
      for (int i = 0; i < 5; i++) yield_on_every_core(picker_groups[g][i]);
      wait_cores();
      for (int k = 0; k < CORES; k++) begin
        push(k, picker_groups[g][3], stim.once(stim.local_request(OP_LOAD, picker_groups[g][3], 3,
                                                                  stim.private_byte(k, 0, 0)), ST_ERROR));
      end
      wait_cores();
      expect_named(picker_groups[g][4]);
      for (int i = 0; i < 5; i++) reissue_on_every_core(picker_groups[g][i]);
      expect_named(-1);
    end
  endtask

  // Lane 0 sends a lock and an unlock of its own lock from each of 14 to 16 cores into one bank. Every op writes,
  // so the bank starts one op in two cycles, and its queue and the overflow queue in front of it fill. Five cores
  // of lane 1 join on the same bank some cycles later, and an op that lane 1 adds alone can meet an overflow queue
  // with one or two free entries while op_ready is low. The partition must still take and answer every op once,
  // with the table's outcome. The start of lane 1 is swept over eight cycles, because the cycle in which its first
  // op meets the fullest queue depends on it.
  localparam int BACKLOG_QUOTIENT = 5000;
  localparam int BACKLOG_JOINING_CORES = 5;
  localparam int BACKLOG_FIRST_DELAY = 16;
  localparam int BACKLOG_DELAYS = 8;

  task automatic lock_backlogs();
    request_t req;
    int       lane_cores;
    int       k;
    int       bursts;
    longint   answers_before;
    longint   answers_wanted;

    progress("lock ops of both lanes on one bank while its overflow queue is full");
    // Give the run's watchdog the bursts' time
    cycle_limit += 3000;
    bursts = 0;
    for (int streaming_cores = 14; streaming_cores <= 16; streaming_cores++) begin
      for (int delay = BACKLOG_FIRST_DELAY; delay < BACKLOG_FIRST_DELAY + BACKLOG_DELAYS; delay++) begin
        // Program lane 0 at once and lane 1 after the delay
        flags[6] = 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
          lane_cores = (lane == 0) ? streaming_cores : BACKLOG_JOINING_CORES;
          for (int c = 0; c < lane_cores; c++) begin
            k = (lane == 0) ? c : 16 + 8 * (c % 2) + c / 2;
            req = stim.local_request(OP_LOCK, 10, 3, stim.lock_byte(32 * lane + c + 1, BACKLOG_QUOTIENT));
            push(k, 10, stim.wait_flag(6));
            if (lane == 1) push(k, 10, stim.pause(delay));
            push(k, 10, stim.once(req, ST_GRANTED));
            req.op = OP_UNLOCK;
            push(k, 10, stim.once(req, ST_OK));
          end
        end
        answers_wanted = 2 * (streaming_cores + BACKLOG_JOINING_CORES);

        // Run the burst and count its answers
        answers_before = lock_answer_count;
        step(2);
        flags[6] = 1'b1;
        wait_cores();
        flags[6] = 1'b0;
        count("lock answers of a burst on one bank");
        if (lock_answer_count - answers_before != answers_wanted) begin
          fail($sformatf("%0d lock answers to %0d ops on one bank, lane 1 joining after %0d cycles",
                         lock_answer_count - answers_before, answers_wanted, delay));
        end
        bursts++;
      end
    end
    progress($sformatf("%0d bursts answered in full", bursts));
  endtask

  int picker_groups [2][5] = '{'{0, 1, 2, 3, 7}, '{8, 9, 10, 11, 15}};

  // The owners of each bank's set, core b of unit 0 thread b and core 7 - b of unit 3 thread 15 - b, differ in
  // every owner bit below the node, and the tags just below and at the top bit of the bank count's tag width (3FFF
  // and 4000 at 6 or 7 banks, 1FFF and 2000 at 8) differ in every tag bit. Each round locks both ways,
  // frees one and then checks the owner and tag left in the other. Over the four rounds each way is checked with
  // both owners and both tags.
  task automatic lock_ways();
    int     banks;
    int     tag_top;
    int     owner_core [2];
    int     owner_thread [2];
    int     way_owner [2];
    int     keeper;
    int     freer;
    longint lock_address [2];

    banks = gmu_pkg::LOCK_BANKS;
    tag_top = 1;
    while (tag_top * 2 * banks < (1 << 17)) tag_top = tag_top * 2;
    progress("a write to one way keeps the other way, in every bank");
    for (int round = 0; round < 4; round++) begin
      way_owner[0] = round % 2;
      way_owner[1] = 1 - round % 2;
      freer = way_owner[round / 2];
      keeper = way_owner[1 - round / 2];

      // Lock way 0, then way 1
      for (int bank = 0; bank < banks; bank++) begin
        owner_core[0] = bank % CORES_PER_UNIT;
        owner_thread[0] = bank;
        owner_core[1] = CORES - 1 - bank % CORES_PER_UNIT;
        owner_thread[1] = THREADS - 1 - bank;
        lock_address[0] = stim.lock_byte(150 + bank, bank + banks * ((round % 2 == 0) ? tag_top - 1 : tag_top));
        lock_address[1] = stim.lock_byte(150 + bank, bank + banks * ((round % 2 == 0) ? tag_top : tag_top - 1));
        for (int way = 0; way < 2; way++) begin
          push(owner_core[way_owner[way]], owner_thread[way_owner[way]], stim.wait_flag(13 + way));
          push(owner_core[way_owner[way]], owner_thread[way_owner[way]],
               stim.once(stim.local_request(OP_LOCK, owner_thread[way_owner[way]], 3, lock_address[way]), ST_GRANTED));
        end
      end
      flags[13] = 1'b1;
      step(40);
      flags[14] = 1'b1;
      wait_cores();
      flags[13] = 1'b0;
      flags[14] = 1'b0;

      // Free one way, then try the other from both owners and free it
      for (int bank = 0; bank < banks; bank++) begin
        owner_core[0] = bank % CORES_PER_UNIT;
        owner_thread[0] = bank;
        owner_core[1] = CORES - 1 - bank % CORES_PER_UNIT;
        owner_thread[1] = THREADS - 1 - bank;
        lock_address[0] = stim.lock_byte(150 + bank, bank + banks * ((round % 2 == 0) ? tag_top - 1 : tag_top));
        lock_address[1] = stim.lock_byte(150 + bank, bank + banks * ((round % 2 == 0) ? tag_top : tag_top - 1));
        push(owner_core[freer], owner_thread[freer],
             stim.once(stim.local_request(OP_UNLOCK, owner_thread[freer], 3, lock_address[round / 2]), ST_OK));
        push(owner_core[freer], owner_thread[freer], stim.wait_flag(13));
        push(owner_core[freer], owner_thread[freer],
             stim.once(stim.local_request(OP_TRYLOCK, owner_thread[freer], 3, lock_address[1 - round / 2]), ST_FAIL));
        push(owner_core[keeper], owner_thread[keeper], stim.wait_flag(13));
        push(owner_core[keeper], owner_thread[keeper],
             stim.once(stim.local_request(OP_TRYLOCK, owner_thread[keeper], 3, lock_address[1 - round / 2]), ST_ERROR));
        push(owner_core[keeper], owner_thread[keeper],
             stim.once(stim.local_request(OP_UNLOCK, owner_thread[keeper], 3, lock_address[1 - round / 2]), ST_OK));
      end
      step(40);
      flags[13] = 1'b1;
      wait_cores();
      flags[13] = 1'b0;
    end
  endtask

  // In each phase, eleven cores of each lane's two units keep one bank of the lane busy with ops that leave the
  // table unchanged, so the bank answers the lane in every cycle. A bank starts one such op per cycle, so each
  // lane must be served at close to one op per cycle. Early in the stream, another thread of the last streaming
  // core takes and frees two locks in the stream bank, and the second write stays in the write buffer while the
  // bank reads the stream from its queue in every cycle. Then the other five cores of both lanes lock free locks
  // in one probe bank at once. The probe bank is busy with the writes of both lanes, so some of its answers come
  // while the streams go on, and they must not wait for the streams to end. The phases put every bank in a
  // stream on each lane, and give every probe bank a stream on each lane that starts the merge's round-robin at
  // or below it.
  localparam longint LOCK_OUTSIDE = 64'h1000_0000;
  localparam int STREAM_CORES = 11;
  localparam int STREAM_OPS = 20;
  localparam int STREAM_WINDOW = 60;
  localparam int PROBE_DELAY = 90;
  localparam int BUFFER_PROBE_DELAY = 16;
  localparam int PROBE_LATENCY_LIMIT = 60;
  localparam real STREAM_RATE_LIMIT = 0.9;

  function automatic void push_measured(int k, request_t req, int status);
    instruction_t ins;
    ins = stim.once(req, status);
    ins.measure = 1'b1;
    push(k, int'(req.thread), ins);
  endfunction

  task automatic lock_streams();
    int banks;
    int stream_bank [2];
    int probe_bank;
    banks = gmu_pkg::LOCK_BANKS;
    for (int phase = 0; phase < 2 * banks - 1; phase++) begin
      if (phase < banks - 1) begin
        probe_bank = phase;
        stream_bank[0] = banks - 1;
        stream_bank[1] = (phase > 0) ? phase - 1 : banks - 2;
      end else if (phase == banks - 1) begin
        probe_bank = banks - 1;
        stream_bank[0] = banks - 2;
        stream_bank[1] = 0;
      end else if (phase == banks) begin
        probe_bank = 0;
        stream_bank[0] = banks - 2;
        stream_bank[1] = banks - 1;
      end else begin
        probe_bank = phase - banks;
        stream_bank[0] = phase - banks - 1;
        stream_bank[1] = banks - 1;
      end
      lock_stream_phase(stream_bank, probe_bank);
    end
  endtask

  task automatic lock_stream_phase(int stream_bank [2], int probe_bank);
    int          banks;
    int          k;
    int          t;
    longint      holder [2];
    longint      lock_address;
    longint      buffered [2];
    longint      accepted_before [2];
    longint      accepted_after [2];
    real         rate;

    banks = gmu_pkg::LOCK_BANKS;
    progress($sformatf("streams on banks %0d and %0d, single ops in bank %0d", stream_bank[0], stream_bank[1],
                       probe_bank));

    // Take the lock that the streams try, with the thread that streams on the lane's first core
    for (int lane = 0; lane < 2; lane++) begin
      holder[lane] = stim.lock_byte(112 + lane, stream_bank[lane] + banks * 9);
      push(16 * lane, 14, stim.run(stim.local_request(OP_LOCK, 14, 3, holder[lane]), ST_GRANTED));
    end
    wait_cores();

    // Program the streams and the single ops
    flags[12] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < STREAM_CORES; c++) begin
        k = 16 * lane + c;
        t = 14;
        push(k, t, stim.wait_flag(12));
        for (int n = 0; n < STREAM_OPS; n++) begin
          case (n % 4)
            0: push(k, t, stim.once(stim.local_request(OP_TRYLOCK, t, 3, holder[lane]), (c == 0) ? ST_ERROR : ST_FAIL));
            1: push(k, t, stim.once(stim.local_request(OP_UNLOCK, t, 3,
                                                       stim.lock_byte(113, stream_bank[lane] + banks * (11 + c))),
                                    ST_ERROR));
            2: push(k, t, stim.once(stim.local_request(OP_LOCK, t, 3, LOCK_OUTSIDE |
                                                       stim.lock_byte(114, stream_bank[lane] + banks * c)), ST_ERROR));
            default: push(k, t, stim.once(stim.local_request(OP_TRYLOCK, t, 3, LOCK_OUTSIDE |
                                                             stim.lock_byte(115, stream_bank[lane] + banks * c)),
                                          ST_ERROR));
          endcase
        end
      end
      for (int c = STREAM_CORES; c < 16; c++) begin
        k = 16 * lane + c;
        t = 13;
        lock_address = stim.lock_byte(120 + 8 * lane + c, probe_bank + banks * 13);
        push(k, t, stim.wait_flag(12));
        push(k, t, stim.pause(PROBE_DELAY));
        push_measured(k, stim.local_request(OP_LOCK, t, 3, lock_address), ST_GRANTED);
        push_measured(k, stim.local_request(OP_UNLOCK, t, 3, lock_address), ST_OK);
      end

      // The first write drains in the next cycle and leaves one op queued, so the second one stays in the buffer
      k = 16 * lane + STREAM_CORES - 1;
      t = 12;
      buffered[0] = stim.lock_byte(144 + 2 * lane, stream_bank[lane] + banks * 13);
      buffered[1] = stim.lock_byte(145 + 2 * lane, stream_bank[lane] + banks * 13);
      push(k, t, stim.wait_flag(12));
      push(k, t, stim.pause(BUFFER_PROBE_DELAY));
      for (int i = 0; i < 2; i++) push_measured(k, stim.local_request(OP_LOCK, t, 3, buffered[i]), ST_GRANTED);
      for (int i = 1; i >= 0; i--) push_measured(k, stim.local_request(OP_UNLOCK, t, 3, buffered[i]), ST_OK);
    end

    // The latency figure is not printed in this run, so its counters time the single ops here
    grant_latency_worst = 0;
    grant_latency_samples = 0;
    step(2);
    flags[12] = 1'b1;

    // Rate of each lane's stream before the single ops start
    step(20);
    for (int lane = 0; lane < 2; lane++) begin
      accepted_before[lane] = 0;
      for (int c = 0; c < 16; c++) accepted_before[lane] += accepted_count[16 * lane + c];
    end
    step(STREAM_WINDOW);
    for (int lane = 0; lane < 2; lane++) begin
      accepted_after[lane] = 0;
      for (int c = 0; c < 16; c++) accepted_after[lane] += accepted_count[16 * lane + c];
      rate = real'(accepted_after[lane] - accepted_before[lane]) / real'(STREAM_WINDOW);
      progress($sformatf("lane %0d stream on bank %0d: %0.3f ops per cycle", lane, stream_bank[lane], rate));
      count("stream rate");
      if (rate < STREAM_RATE_LIMIT) begin
        fail($sformatf("lane %0d took %0.3f ops per cycle of a stream on bank %0d, expected at least %0.2f", lane, rate,
                       stream_bank[lane], STREAM_RATE_LIMIT));
      end
    end

    // The single ops are answered while the streams go on
    wait_cores();
    flags[12] = 1'b0;
    progress($sformatf("%0d single ops, the slowest answered in %0d cycles", grant_latency_samples,
                       grant_latency_worst));
    count("single ops beside streams");
    if (grant_latency_samples != 2 * (2 * (16 - STREAM_CORES) + 4)) fail("not every single op beside the streams was timed");
    if (grant_latency_worst > PROBE_LATENCY_LIMIT) begin
      fail($sformatf("a single op waited %0d cycles for its answer beside streams on banks %0d and %0d, probe bank %0d",
                     grant_latency_worst, stream_bank[0], stream_bank[1], probe_bank));
    end
    for (int lane = 0; lane < 2; lane++) push(16 * lane, 14, stim.run(stim.local_request(OP_UNLOCK, 14, 3, holder[lane]),
                                                                       ST_OK));
    wait_cores();
  endtask

  function automatic void yield_on_every_core(int t);
    for (int k = 0; k < CORES; k++) push(k, t, stim.once(stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, 0)), ST_DEFERRED));
  endfunction

  task automatic reissue_on_every_core(int t);
    for (int k = 0; k < CORES; k++) push(k, t, stim.once(stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, 0)), ST_OK));
    wait_cores();
  endtask

  // Once the picker has followed the last change, every core names thread t, or none for -1
  task automatic expect_named(int t);
    step(12);
    for (int k = 0; k < CORES; k++) begin
      count("directed expectation");
      if (core_next_valid[k] != (t >= 0) || (t >= 0 && int'(core_next_tid[4*k+:4]) != t)) begin
        fail($sformatf("core %0d: core_next_valid %0d core_next_tid %0d, expected thread %0d", k, core_next_valid[k],
                       core_next_tid[4*k+:4], t));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Error cases

  task automatic test_errors();
    request_t    req;
    request_t    pending_load;
    longint      base;
    int          node;
    int          held_at;
    flit_t       answer;
    flit_t       bogus;
    logic [31:0] value;
    longint      lock_l;
    logic [3:0]  bad_ops [4];

    configure(2, 2, 20);
    assign_remote_nodes();
    wait_lock_clear();

    // Requests that fail on their own
    progress("unknown op codes, misaligned accesses and addresses beyond 32 GiB");
    bad_ops = '{4'd0, 4'd7, 4'd8, 4'd15};
    for (int j = 0; j < 4; j++) push(0, j, stim.once(stim.local_request(bad_ops[j], j, 3, stim.private_byte(0, j, 0)), ST_ERROR));
    push(1, 0, stim.once(stim.local_request(OP_LOAD, 0, 1, stim.private_byte(1, 0, 0) + 1), ST_ERROR));
    push(1, 1, stim.once(stim.local_request(OP_LOAD, 1, 2, stim.private_byte(1, 1, 0) + 2), ST_ERROR));
    push(1, 2, stim.once(stim.local_request(OP_LOAD, 2, 3, stim.private_byte(1, 2, 0) + 4), ST_ERROR));
    push(1, 3, stim.once(stim.local_request(OP_STORE, 3, 3, stim.private_byte(1, 3, 0) + 1), ST_ERROR));
    push(1, 4, stim.once(stim.local_request(OP_STORE, 4, 2, stim.private_byte(1, 4, 0) + 6), ST_ERROR));
    push(1, 5, stim.once(stim.local_request(OP_STORE, 5, 1, stim.private_byte(1, 5, 0) + 3), ST_ERROR));
    push(2, 0, stim.once(stim.local_request(OP_LOAD, 0, 3, 64'h8_0000_0000), ST_ERROR));
    push(2, 1, stim.once(stim.make_request(OP_LOAD, 1, 3, stim.address_at(stim.other_node(), 64'h10_0000_0000), 0), ST_ERROR));
    push(2, 2, stim.once(stim.local_request(OP_LOCK, 2, 3, 64'h8_0000_0100), ST_ERROR));
    push(2, 3, stim.once(stim.local_request(OP_STORE, 3, 3, 64'h3_ffff_fff8, stim.random64()), ST_OK));
    wait_until_idle("requests that fail on their own", 1000);

    // A PENDING slot is left as it was by requests that fail on their own
    progress("requests that fail on their own leave a PENDING slot");
    node = stim.other_node();
    pending_load = stim.make_request(OP_LOAD, 0, 3, stim.address_at(node, stim.private_byte(3, 0, 0)), 0);
    hold_responses = 1'b1;
    push(3, 0, stim.once(pending_load, ST_DEFERRED));
    req = pending_load;
    req.op = 4'd0;
    push(3, 0, stim.once(req, ST_ERROR));
    req = pending_load;
    req.addr = req.addr + 4;
    push(3, 0, stim.once(req, ST_ERROR));
    push(3, 0, stim.once(pending_load, ST_DEFERRED));
    wait_core(3);
    wait_held_responses(1);

    // Responses that are dropped and counted: wrong destination and wrong sequence bit
    progress("responses that are dropped and counted");
    held_at = find_held(3, 0);
    answer = out_flit[VC_RSP].at(held_at);
    bogus = answer;
    bogus.dst = ref_model.cfg.node_id ^ 7'd1;
    inject_response(bogus);
    bogus = answer;
    bogus.tag_seq = !answer.tag_seq;
    inject_response(bogus);
    bogus = answer;
    bogus.tag_thread = 4'd9;
    inject_response(bogus);
    step(20);
    push(3, 0, stim.once(pending_load, ST_DEFERRED));
    wait_core(3);
    release_responses();
    push(3, 0, stim.wait_named());
    inject_response(answer);
    step(20);

    // A READY slot answers only the stored op and address
    req = pending_load;
    req.addr = stim.address_at(node, stim.private_byte(3, 0, 1));
    push(3, 0, stim.once(req, ST_ERROR));
    req = pending_load;
    req.op = OP_STORE;
    push(3, 0, stim.once(req, ST_ERROR));
    req = pending_load;
    req.op = 4'd9;
    push(3, 0, stim.once(req, ST_ERROR));
    push(3, 0, stim.once(pending_load, ST_OK));
    wait_until_idle("the PENDING and READY slot", 1000);
    count("directed expectation");
    if (ref_model.drop_count != 4) fail($sformatf("the bench dropped %0d responses, expected 4", ref_model.drop_count));
    register_read(REG_DROP_COUNT, value);
    progress($sformatf("DROP_COUNT reads %0d", value));

    // A READY (yield) slot answers only YIELD
    progress("requests to a yielded slot");
    push(4, 0, stim.once(stim.local_request(OP_YIELD, 0, 3, stim.private_byte(4, 0, 0)), ST_DEFERRED));
    push(4, 0, stim.wait_named());
    push(4, 0, stim.once(stim.local_request(OP_LOAD, 0, 3, stim.private_byte(4, 0, 0)), ST_ERROR));
    push(4, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, stim.lock_byte(3, 3)), ST_ERROR));
    push(4, 0, stim.once(stim.local_request(OP_YIELD, 0, 3, stim.private_byte(4, 0, 5)), ST_OK));
    wait_cores();

    // Memory answers SLVERR, DECERR, EXOKAY, and a read beat without RLAST
    progress("memory errors");
    for (int r = 0; r < 4; r++) begin
      base = ERROR_REGION | (longint'(r) << 30) | stim.private_byte(5, r, 0);
      push(5, r, stim.once(stim.local_request(OP_LOAD, r, 3, base), (r == 2) ? ST_OK : ST_ERROR));
      push(5, r, stim.once(stim.local_request(OP_LOAD, r, 0, base + 3), (r == 2) ? ST_OK : ST_ERROR));
      push(6, r, stim.once(stim.local_request(OP_STORE, r, 2, base + 4, stim.random64()), (r < 2) ? ST_ERROR : ST_OK));
    end
    wait_until_idle("memory errors", 1000);

    // The lock table's errors leave it unchanged
    progress("lock errors");
    lock_l = stim.lock_byte(30, 900);
    push(7, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, 64'h1000_0000), ST_ERROR));
    push(7, 1, stim.once(stim.local_request(OP_TRYLOCK, 1, 3, 64'h1000_0008), ST_ERROR));
    push(7, 3, stim.once(stim.local_request(OP_UNLOCK, 3, 3, 64'h7fff_fff8), ST_ERROR));
    push(7, 4, stim.once(stim.local_request(OP_UNLOCK, 4, 3, lock_l), ST_ERROR));
    push(7, 2, stim.run(stim.local_request(OP_LOCK, 2, 3, lock_l), ST_GRANTED));
    push(7, 2, stim.once(stim.local_request(OP_LOCK, 2, 3, lock_l), ST_ERROR));
    push(7, 2, stim.once(stim.local_request(OP_TRYLOCK, 2, 3, lock_l), ST_ERROR));
    wait_cores();
    push(9, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_l), ST_ERROR));
    push(9, 1, stim.once(stim.local_request(OP_TRYLOCK, 1, 3, lock_l), ST_FAIL));
    wait_cores();
    push(7, 2, stim.once(stim.local_request(OP_UNLOCK, 2, 3, lock_l), ST_OK));
    push(7, 2, stim.once(stim.local_request(OP_UNLOCK, 2, 3, lock_l), ST_ERROR));
    wait_cores();

    // The same errors on one lock of every bank, each holder on its own core
    progress("lock errors in every bank");
    for (int q = 0; q < 8; q++) begin
      lock_l = stim.lock_byte(40 + q, q);
      push(q, 9, stim.once(stim.local_request(OP_LOCK, 9, 3, lock_l), ST_GRANTED));
      push(q, 9, stim.once(stim.local_request(OP_LOCK, 9, 3, lock_l), ST_ERROR));
      push(q, 9, stim.once(stim.local_request(OP_TRYLOCK, 9, 3, lock_l), ST_ERROR));
      push(q + 16, 9, stim.pause(40));
      push(q + 16, 9, stim.once(stim.local_request(OP_UNLOCK, 9, 3, lock_l), ST_ERROR));
      push(q + 16, 9, stim.once(stim.local_request(OP_TRYLOCK, 9, 3, lock_l), ST_FAIL));
      push(q, 9, stim.pause(80));
      push(q, 9, stim.once(stim.local_request(OP_UNLOCK, 9, 3, lock_l), ST_OK));
      push(q, 9, stim.once(stim.local_request(OP_UNLOCK, 9, 3, lock_l), ST_ERROR));
    end
    wait_cores();

    // Remote nodes answer ERROR, FULL and FAIL
    progress("remote answers ERROR, FULL and FAIL");
    node = stim.other_node();
    ref_model.remote_lock[memory_key(7'(node), longint'(stim.lock_byte(33, 9) >> 3))] = 16'hbeef;
    push(10, 0, stim.run(stim.make_request(OP_LOAD, 0, 3, stim.address_at(node, longint'(REMOTE_ERROR_BIT) << 3), 0), ST_ERROR,
                    ST_DEFERRED));
    push(10, 1, stim.run(stim.make_request(OP_STORE, 1, 1, stim.address_at(node, (longint'(REMOTE_ERROR_BIT) << 3) + 2), 5),
                    ST_ERROR));
    push(10, 2, stim.run(stim.make_request(OP_LOCK, 2, 3, stim.address_at(node, longint'(REMOTE_FULL_BIT) << 3), 0), ST_FULL));
    push(10, 3, stim.run(stim.make_request(OP_UNLOCK, 3, 3, stim.address_at(node, stim.lock_byte(33, 10)), 0), ST_ERROR));
    push(10, 4, stim.run(stim.make_request(OP_LOCK, 4, 3, stim.address_at(node, 64'h1000_0000), 0), ST_ERROR));
    push(10, 5, stim.run(stim.make_request(OP_TRYLOCK, 5, 3, stim.address_at(node, stim.lock_byte(33, 9)), 0), ST_FAIL));
    push(10, 6, stim.run(stim.make_request(OP_STORE, 6, 3, stim.address_at(node, stim.private_byte(10, 6, 0)), 64'h1234), ST_OK));
    wait_until_idle("remote error answers", 1500);

    // Requests from remote threads that answer ERROR
    progress("remote requests that answer ERROR");
    remote_program[0].push_back('{f: '{dst: ref_model.cfg.node_id ^ 7'd1, op: FOP_LOAD, size_offset: 4'd1,
                                      addr: 32'(INBOUND_BASE >> 3), default: 0}, fixed_dst: 1'b1, delay: 0});
    for (int op = 5; op < 8; op++) remote_program[1].push_back(stim.remote_op(3'(op), 32'(INBOUND_BASE >> 3) + 1, 3, 0, 0));
    remote_program[2].push_back('{f: '{op: FOP_LOAD, size_offset: 4'd0, addr: 32'(INBOUND_BASE >> 3) + 2,
                                      default: 0}, fixed_dst: 1'b0, delay: 0});
    remote_program[3].push_back(stim.remote_op(FOP_LOCK, 32'h0200_0000, 3, 0, 0));
    remote_program[3].push_back(stim.remote_op(FOP_UNLOCK, 32'(stim.lock_byte(34, 1) >> 3), 3, 0, 0));
    remote_program[4].push_back(stim.remote_op(FOP_LOAD, 32'((ERROR_REGION | INBOUND_BASE) >> 3), 3, 0, 0));
    remote_program[4].push_back(stim.remote_op(FOP_STORE, 32'((ERROR_REGION | (64'd1 << 30) | INBOUND_BASE) >> 3), 0, 5, 7));
    remote_program[5].push_back(stim.remote_op(FOP_LOCK, 32'(stim.lock_byte(34, 2) >> 3), 3, 0, 0));
    remote_program[5].push_back(stim.remote_op(FOP_TRYLOCK, 32'(stim.lock_byte(34, 2) >> 3), 3, 0, 0));
    remote_program[5].push_back(stim.remote_op(FOP_UNLOCK, 32'(stim.lock_byte(34, 2) >> 3), 3, 0, 0));
    wait_until_idle("remote requests that answer ERROR", 1500);
    count("directed expectation");
    for (int i = 0; i < 5; i++) begin
      if (remote_last_status[i] != FST_ERROR) fail($sformatf("remote thread %0d ended with status %0d, expected ERROR", i,
                                                             remote_last_status[i]));
    end
    if (remote_answers[1] != 3) fail("not every unknown remote op was answered");

    // Register port errors
    progress("register port errors");
    register_read(8'h01, value);
    register_read(8'h06, value);
    register_read(8'h48, value);
    register_read(8'hfc, value);
    register_write(8'h48, 32'hffff_ffff);
    register_write(8'h4c, 32'hffff_ffff);
    register_write(8'h05, 32'hffff_ffff);
    register_write(8'hff, 32'hffff_ffff);
    check_registers();
    register_write(REG_DROP_COUNT, 32'h1234);
    register_write(REG_KEY_MASK + 8, 32'ha5a5_a5a5, 4'b0101);
    register_write(REG_KEY_MASK + 12, 32'hffff_ffff, 4'b0010);
    register_write(REG_NODE_ID, 32'hffff_ffff);
    register_write(REG_NODE_BITS, 32'hffff_ff00, 4'b1110);
    register_write(REG_BACKOFF, 32'hffff_ffff);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Limits

  task automatic test_limits();
    request_t req;
    int       node;
    longint   sent_before;
    longint   retries_before;
    longint   local_byte;
    bit       failing;

    // The router has kept its initial credits back since the reset, so nothing may leave
    configure(0, 2, 16);
    assign_remote_nodes();
    progress("zero credits");
    for (int k = 0; k < CORES; k += 4) begin
      req = stim.make_request(OP_LOAD, 1, 3, stim.address_at(stim.other_node(), stim.private_byte(k, 1, 0)), 0);
      push(k, 1, stim.run(req, ST_OK));
    end
    step(200);
    count("zero credits");
    if (tx_seen[0] + tx_seen[1] != 0) fail("flits sent with zero credits");
    router_credit_hold[0] = 1'b0;
    router_credit_hold[1] = 1'b0;
    wait_until_idle("traffic after zero credits", 1500);

    // The whole thread table PENDING, twice, and a reissue to each core while it is. Each answer is ERROR or OK
    // by the parity of the slot number, swapped in the second round, so slots one bit apart always expect
    // different statuses. Every response reaches the tile before any slot is read, in the opposite order in the
    // second round, so a status written into a neighbouring slot or into none shows. A yield follows on every
    // slot, and its OK must replace the ERROR that half the slots hold.
    latency_min = 2;
    latency_max = 8;
    for (int round = 0; round < 2; round++) begin
      progress($sformatf("all 512 thread slots PENDING, round %0d", round));
      hold_responses = 1'b1;
      for (int k = 0; k < CORES; k++) begin
        for (int t = 0; t < THREADS; t++) begin
          failing = ($countones(slot_index(0, k % CORES_PER_UNIT, t)) % 2) != round;
          local_byte = stim.private_byte(k, t, 2 + round);
          if (failing) local_byte = local_byte | (longint'(REMOTE_ERROR_BIT) << 3);
          req = stim.make_request(OP_LOAD, t, 3, stim.address_at(stim.other_node(), local_byte), 0);
          push(k, t, stim.once(req, ST_DEFERRED));
          if (t == 5) push(k, t, stim.once(req, ST_DEFERRED));
          push(k, t, stim.wait_flag(5));
          push(k, t, stim.wait_named());
          push(k, t, stim.once(req, failing ? ST_ERROR : ST_OK));
          req = stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, 0));
          push(k, t, stim.once(req, ST_DEFERRED));
          push(k, t, stim.wait_named());
          push(k, t, stim.once(req, ST_OK));
        end
      end
      wait_held_responses(SLOTS, 2500);
      step(10);
      count("full thread table");
      if (held_responses() != SLOTS) fail($sformatf("%0d request flits for %0d slots", held_responses(), SLOTS));
      progress("releasing 512 responses");
      release_responses(round == 1);
      while (out_due[VC_RSP].size() != 0 && failure == "") step();
      step(20);
      flags[5] = 1'b1;
      wait_until_idle("the full thread table", 3000);
      flags[5] = 1'b0;
    end

    // All 32 remote transaction entries taken, with memory answering nothing
    progress("all 32 remote transaction entries taken");
    mem_hold = 1'b1;
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      remote_program[i].push_back(stim.remote_op(FOP_LOAD, 32'((INBOUND_BASE + i * 4096) >> 3), 3, 0, 0));
    end
    step(150);
    sent_before = rx_sent[0];
    count("remote entries exhausted");
    if (remote_ids_busy != REMOTE_ENTRIES) fail($sformatf("%0d remote accesses in flight at memory, expected %0d",
                                                          remote_ids_busy, REMOTE_ENTRIES));
    if (rx_sent[0] != REMOTE_ENTRIES + RX_SLOTS) fail($sformatf("%0d request flits taken by the tile, expected %0d",
                                                                rx_sent[0], REMOTE_ENTRIES + RX_SLOTS));

    // Responses still reach the tile while request credits are withheld
    node = stim.other_node();
    req = stim.make_request(OP_LOAD, 2, 3, stim.address_at(node, stim.private_byte(20, 2, 0)), 0);
    hold_responses = 1'b0;
    push(20, 2, stim.run(req, ST_OK, ST_DEFERRED));
    wait_core(20, 400);
    step(50);
    if (rx_sent[0] != sent_before) fail("request credits were returned while all remote entries were taken");
    progress("releasing memory");
    mem_hold = 1'b0;
    for (int i = 0; i < b_pending.size(); i++) b_pending[i].due = cycle + i;
    for (int i = 0; i < r_pending.size(); i++) r_pending[i].due = cycle + i;
    wait_until_idle("remote entries", 2000);

    // A denied remote LOCK keeps being retried while every link of its unit offers every cycle, in every unit
    progress("lock retries while every link offers");
    latency_min = 4;
    latency_max = 4;
    node = stim.other_node();
    for (int u = 0; u < UNITS; u++) begin
      ref_model.remote_lock[memory_key(7'(node), stim.lock_byte(66, u) >> 3)] = 16'hcafe;
      push(8 * u, 0, stim.run(stim.make_request(OP_LOCK, 0, 3, stim.address_at(node, stim.lock_byte(66, u)), 0),
                              ST_GRANTED));
      push(8 * u, 0, stim.run(stim.make_request(OP_UNLOCK, 0, 3, stim.address_at(node, stim.lock_byte(66, u)), 0),
                              ST_OK));
    end
    for (int u = 0; u < UNITS; u++) begin
      while (ref_model.slot[slot_index(u, 0, 0)].state != SLOT_LOCK_WAIT) step();
    end
    retry_gap_limit = int'(ref_model.cfg.backoff) + latency_max + 8 + 24;
    for (int k = 0; k < CORES; k++) begin
      for (int t = (k % CORES_PER_UNIT == 0) ? 1 : 0; t < THREADS; t++) begin
        push(k, t, stim.run(stim.local_request(OP_YIELD, t, 3, stim.private_byte(k, t, 0))));
      end
    end
    retries_before = retry_flits;
    step(200);
    progress($sformatf("%0d retries in 200 cycles while every link offered", retry_flits - retries_before));
    count("retries under load");
    if (retry_flits - retries_before < 4 * UNITS) begin
      fail($sformatf("%0d retries in 200 cycles of four units with BACKOFF %0d while every link offered",
                     retry_flits - retries_before, ref_model.cfg.backoff));
    end
    for (int u = 0; u < UNITS; u++) ref_model.remote_lock.delete(memory_key(7'(node), stim.lock_byte(66, u) >> 3));
    wait_until_idle("retries under load", 2000);
    retry_gap_limit = 0;

    // Responses to remote requests still leave while every core floods the request channel
    progress("response channel served while the request channel is flooded");
    latency_min = 20;
    latency_max = 30;
    ref_model.inbound_age_limit = 150;
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < 8; t++) begin
        push(k, t, stim.run(stim.make_request(OP_LOAD, t, 3, stim.address_at(stim.other_node(), stim.private_byte(k, t, 7)),
                                             0), ST_OK));
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int n = 0; n < 3; n++) begin
        remote_program[i].push_back(stim.remote_op(FOP_LOAD, 32'((INBOUND_BASE + i * 4096 + n * 8) >> 3), 3, 0, 0, 10));
      end
    end
    wait_until_idle("the flooded request channel", 3000);
    ref_model.inbound_age_limit = 0;

    // Long backpressure on every ready, with the response channel's credits held too
    progress("long backpressure on every ready");
    for (int k = 0; k < 8; k++) rsp_stall[k] = 1'b1;
    mem_stall = 1'b1;
    regs_ready_stall = 1'b1;
    router_credit_hold[0] = 1'b1;
    router_credit_hold[1] = 1'b1;
    for (int k = 0; k < CORES; k += 3) begin
      for (int t = 0; t < 2; t++) push_random(k, t, 2);
    end
    for (int i = 0; i < 4; i++) push_random_remote(i, 2);
    for (int i = 4; i < 8; i++) begin
      remote_program[i].push_back(stim.remote_op(FOP_LOCK, 32'(stim.lock_byte(70 + i, i) >> 3), 3, 0, 0));
      remote_program[i].push_back(stim.remote_op(FOP_TRYLOCK, 32'(stim.lock_byte(70 + i, i) >> 3), 3, 0, 0));
      remote_program[i].push_back(stim.remote_op(FOP_UNLOCK, 32'(stim.lock_byte(70 + i, i) >> 3), 3, 0, 0));
    end
    write_queue.push_back('{write: 1'b1, addr: REG_BACKOFF, data: 32'd16, strb: 4'hf, aw_early: 1'b0, check: 1'b1});
    read_queue.push_back('{write: 1'b0, addr: REG_NODE_BITS, data: 0, strb: 0, aw_early: 1'b0, check: 1'b1});
    step(300);
    count("long backpressure");
    for (int k = 0; k < 8; k++) rsp_stall[k] = 1'b0;
    mem_stall = 1'b0;
    regs_ready_stall = 1'b0;
    router_credit_hold[0] = 1'b0;
    router_credit_hold[1] = 1'b0;
    wait_until_idle("traffic after backpressure", 3000);

    lock_stream_without_response_credits();
  endtask

  // Every remote thread streams LOCK and UNLOCK pairs on locks of its own, spread over the banks, while the cores
  // lock and unlock beside them and the router returns no response credit. The tile must stop taking request
  // flits once it has no room left for their answers, and answer every op exactly once when credits return.
  task automatic lock_stream_without_response_credits();
    localparam int PAIRS = 3;
    longint lock_address;
    longint answers_before [REMOTE_THREADS];
    longint taken_before;
    longint taken_late;
    longint sent_before;
    int     missing;

    progress("remote lock ops while the router returns no response credit");
    latency_min = 4;
    latency_max = 8;
    router_credit_hold[VC_RSP] = 1'b1;
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < 2; t++) begin
        lock_address = stim.lock_byte(k * 2 + t, 20000 + stim.below(1 << 14));
        push(k, t, stim.run(stim.local_request(OP_LOCK, t, 3, lock_address), ST_GRANTED));
        push(k, t, stim.run(stim.local_request(OP_UNLOCK, t, 3, lock_address), ST_OK));
      end
    end
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      answers_before[i] = remote_answers[i];
      for (int n = 0; n < PAIRS; n++) begin
        lock_address = stim.lock_byte(100 + i, n * REMOTE_THREADS + i);
        remote_program[i].push_back(stim.remote_op(FOP_LOCK, 32'(lock_address >> 3), 3, 0, 0));
        remote_program[i].push_back(stim.remote_op(FOP_UNLOCK, 32'(lock_address >> 3), 3, 0, 0));
      end
    end
    // The tile spends the response credits it holds, and then must stall
    taken_before = rx_sent[VC_REQ];
    step(300);
    taken_late = rx_sent[VC_REQ];
    sent_before = tx_seen[VC_RSP];
    step(100);
    progress($sformatf("%0d request flits taken, %0d remote requests unanswered, %0d response credits left",
                       rx_sent[VC_REQ] - taken_before, ref_model.inbound.size(), tile_credits[VC_RSP]));
    count("request credits withheld without response credits");
    if (tile_credits[VC_RSP] != 0) fail("the tile kept response credits while remote lock ops waited for answers");
    if (tx_seen[VC_RSP] != sent_before) fail("response flits sent in the last 100 of 400 cycles without credits");
    if (rx_sent[VC_REQ] != taken_late) begin
      fail($sformatf("%0d request flits taken in the last 100 of 400 cycles without a response credit",
                     rx_sent[VC_REQ] - taken_late));
    end
    if (ref_model.inbound.size() == 0) fail("no remote lock op waited for a response credit");

    // Release the credits, and count the answers of every remote thread
    router_credit_hold[VC_RSP] = 1'b0;
    wait_until_idle("remote lock ops after response credits return", 3000);
    missing = 0;
    for (int i = 0; i < REMOTE_THREADS; i++) begin
      count("remote answers counted");
      if (remote_answers[i] - answers_before[i] != 2 * PAIRS) missing++;
    end
    if (missing != 0) fail($sformatf("%0d remote threads did not get exactly %0d answers", missing, 2 * PAIRS));
    progress($sformatf("%0d remote lock ops answered once each after the credits returned", 2 * PAIRS * REMOTE_THREADS));
  endtask

  // ---------------------------------------------------------------------------
  // Remote accesses

  task automatic test_remote();
    request_t     req;
    request_t     load;
    instruction_t ins;
    int           node;
    int           t;
    int           k;
    longint       remote_byte;
    longint       lock_l;
    longint       key;
    longint       retries_before;
    longint       held_since;

    configure(3, 3, 30);
    assign_remote_nodes();
    wait_lock_clear();

    // Stores of every size at every offset, each read back whole and at its own size
    progress("remote stores of every size at every offset");
    node = stim.other_node();
    k = 0;
    for (int size = 0; size < 4; size++) begin
      for (int offset = 0; offset < 8; offset += (1 << size)) begin
        remote_byte = stim.private_byte(0, 0, 8 * size + offset / (1 << size)) + offset;
        t = (size * 8 + offset / (1 << size)) % THREADS;
        k = (size * 8 + offset / (1 << size)) / THREADS;
        req = stim.make_request(OP_STORE, t, size, stim.address_at(node, remote_byte), stim.random64());
        push(k, t, stim.run(req, ST_OK, ST_DEFERRED));
        push(k, t, stim.run(stim.make_request(OP_LOAD, t, 3, stim.address_at(node, remote_byte & ~longint'(7)), 0), ST_OK));
        push(k, t, stim.run(stim.make_request(OP_LOAD, t, size, stim.address_at(node, remote_byte), 0), ST_OK));
      end
    end
    wait_until_idle("remote stores", 1500);

    // Stores from remote threads of every size at every offset in this tile's memory
    progress("stores from remote threads of every size at every offset");
    for (int size = 0; size < 4; size++) begin
      for (int offset = 0; offset < 8; offset += (1 << size)) begin
        remote_byte = INBOUND_BASE + longint'(64 * size + 8 * offset);
        remote_program[size * 8 + offset / (1 << size)].push_back(
            stim.remote_op(FOP_STORE, 32'(remote_byte >> 3), size, offset, stim.random64()));
        remote_program[size * 8 + offset / (1 << size)].push_back(
            stim.remote_op(FOP_LOAD, 32'(remote_byte >> 3), size, offset, 0));
        remote_program[size * 8 + offset / (1 << size)].push_back(
            stim.remote_op(FOP_LOAD, 32'(remote_byte >> 3), 3, 0, 0));
      end
    end
    wait_until_idle("stores from remote threads", 1500);

    // An address beyond a node's 32 GiB answers ERROR at once and sends nothing
    progress("remote address beyond 32 GiB");
    push(4, 0, stim.once(stim.make_request(OP_LOAD, 0, 3, stim.address_at(node, 64'h8_0000_0000), 0), ST_ERROR));
    req = stim.make_request(OP_STORE, 0, 3, stim.address_at(node, 64'h7_ffff_fff8), 1);
    push(4, 0, stim.once(req, ST_DEFERRED));
    push(4, 1, stim.once(stim.make_request(OP_LOCK, 1, 3, stim.address_at(node, 64'h10_0000_0000), 0), ST_ERROR));
    wait_until_idle("addresses beyond 32 GiB", 500);

    // Reissue the store, whose address the router answers ERROR, so that its slot is not left READY. The picker
    // would name it ahead of core 4's later threads and hold them back for ever.
    push(4, 0, stim.wait_named());
    push(4, 0, stim.once(req, ST_ERROR));
    wait_until_idle("the store below 32 GiB", 500);

    // A remote LOCK that is denied gets one DEFERRED, then retries until it is granted
    progress("remote lock denial with hardware retry");
    lock_l = stim.lock_byte(50, 51);
    key = memory_key(7'(node), lock_l >> 3);
    ref_model.remote_lock[key] = 16'hface;
    retries_before = retry_flits;
    ins = stim.run(stim.make_request(OP_LOCK, 2, 3, stim.address_at(node, lock_l), 0), ST_GRANTED, ST_DEFERRED);
    ins.expect_count = 2;
    push(9, 2, ins);
    push(9, 2, stim.run(stim.make_request(OP_UNLOCK, 2, 3, stim.address_at(node, lock_l), 0), ST_OK, ST_DEFERRED));
    step(200);
    count("directed expectation");
    if (!waiting[9][2] || answers[9][2] != 1) fail("the denied remote LOCK did not stay waiting after one DEFERRED");
    if (retry_flits - retries_before < 2) fail($sformatf("%0d retries of a denied remote LOCK in 200 cycles",
                                                         retry_flits - retries_before));
    progress($sformatf("%0d retries while the lock was held elsewhere", retry_flits - retries_before));
    ref_model.remote_lock.delete(key);
    wait_until_idle("the remote lock", 1000);

    // A reissue while PENDING sends nothing
    progress("reissue while PENDING");
    hold_responses = 1'b1;
    load = stim.make_request(OP_LOAD, 4, 2, stim.address_at(node, stim.private_byte(12, 4, 0) + 4), 0);
    push(12, 4, stim.once(load, ST_DEFERRED));
    push(12, 4, stim.pause(5));
    push(12, 4, stim.once(load, ST_DEFERRED));
    wait_core(12);
    wait_held_responses(1);
    step(10);
    release_responses();
    push(12, 4, stim.wait_named());
    push(12, 4, stim.once(load, ST_OK));
    wait_cores();

    // A mismatched reissue answers ERROR and leaves the slot READY
    progress("mismatched reissues");
    load = stim.make_request(OP_LOAD, 6, 2, stim.address_at(node, stim.private_byte(13, 6, 0) + 4), 0);
    push(13, 6, stim.once(load, ST_DEFERRED));
    push(13, 6, stim.wait_named());
    req = load;
    req.addr = stim.address_at(node, stim.private_byte(13, 6, 1) + 4);
    push(13, 6, stim.once(req, ST_ERROR));
    req = load;
    req.addr = stim.address_at(node, stim.private_byte(13, 6, 0));
    push(13, 6, stim.once(req, ST_ERROR));
    req = load;
    req.op = OP_STORE;
    push(13, 6, stim.once(req, ST_ERROR));
    push(13, 6, stim.once(load, ST_OK));
    wait_until_idle("mismatched reissues", 1000);

    // A remote load, then a local lock that is denied, on one slot. The retry must lock the lock, not the
    // load's address.
    progress("remote load then a denied local lock on one slot");
    lock_l = stim.lock_byte(90, 91);
    push(21, 0, stim.run(stim.local_request(OP_LOCK, 0, 3, lock_l), ST_GRANTED));
    wait_cores();
    push(20, 1, stim.run(stim.make_request(OP_LOAD, 1, 3, stim.address_at(node, stim.private_byte(20, 1, 0)), 0), ST_OK, ST_DEFERRED));
    ins = stim.run(stim.local_request(OP_LOCK, 1, 3, lock_l), ST_GRANTED, ST_DEFERRED);
    ins.expect_count = 2;
    push(20, 1, ins);
    step(150);
    push(21, 0, stim.run(stim.local_request(OP_UNLOCK, 0, 3, lock_l), ST_OK));
    wait_cores();
    push(22, 3, stim.once(stim.local_request(OP_TRYLOCK, 3, 3, lock_l), ST_FAIL));
    wait_cores();
    push(20, 1, stim.run(stim.local_request(OP_UNLOCK, 1, 3, lock_l), ST_OK));
    wait_until_idle("lock after a remote load", 1000);

    // Every status through one slot of every unit, so each answer differs from the one stored before it. The
    // yields follow a FAIL and a GRANTED, so their OK must be written over the stored status.
    progress("every status through one slot of every unit");
    key = memory_key(7'(node), stim.lock_byte(54, 3) >> 3);
    ref_model.remote_lock[key] = 16'hface;
    for (int u = 0; u < UNITS; u++) begin
      k = 8 * u + 3;
      push(k + 1, 15, stim.run(stim.local_request(OP_LOCK, 15, 3, stim.lock_byte(56 + u, 7)), ST_GRANTED));
      push(k + 1, 15, stim.pause(600));
      push(k + 1, 15, stim.run(stim.local_request(OP_UNLOCK, 15, 3, stim.lock_byte(56 + u, 7)), ST_OK));
      push(k, 15, stim.run(stim.make_request(OP_LOAD, 15, 3, stim.address_at(node, longint'(REMOTE_ERROR_BIT) << 3), 0),
                           ST_ERROR));
      push(k, 15, stim.run(stim.make_request(OP_LOAD, 15, 3, stim.address_at(node, stim.private_byte(k, 15, 0)), 0),
                           ST_OK));
      push(k, 15, stim.run(stim.make_request(OP_LOCK, 15, 3, stim.address_at(node, longint'(REMOTE_FULL_BIT) << 3), 0),
                           ST_FULL));
      push(k, 15, stim.run(stim.make_request(OP_TRYLOCK, 15, 3, stim.address_at(node, stim.lock_byte(55, u)), 0),
                           ST_GRANTED));
      push(k, 15, stim.run(stim.make_request(OP_TRYLOCK, 15, 3, stim.address_at(node, stim.lock_byte(55, u)), 0),
                           ST_ERROR));
      push(k, 15, stim.run(stim.make_request(OP_UNLOCK, 15, 3, stim.address_at(node, stim.lock_byte(55, u)), 0), ST_OK));
      push(k, 15, stim.run(stim.make_request(OP_TRYLOCK, 15, 3, stim.address_at(node, stim.lock_byte(54, 3)), 0),
                           ST_FAIL));
      push(k, 15, stim.run(stim.local_request(OP_YIELD, 15, 3, stim.private_byte(k, 15, 1)), ST_OK, ST_DEFERRED));
      push(k, 15, stim.run(stim.local_request(OP_LOCK, 15, 3, stim.lock_byte(56 + u, 7)), ST_GRANTED, ST_DEFERRED));
      push(k, 15, stim.run(stim.local_request(OP_YIELD, 15, 3, stim.private_byte(k, 15, 2)), ST_OK, ST_DEFERRED));
      push(k, 15, stim.run(stim.local_request(OP_UNLOCK, 15, 3, stim.lock_byte(56 + u, 7)), ST_OK));
    end
    wait_until_idle("statuses through one slot", 1500);
    ref_model.remote_lock.delete(key);

    // Remote lock ops that are answered at once
    progress("remote TRYLOCK and UNLOCK");
    push(14, 3, stim.run(stim.make_request(OP_TRYLOCK, 3, 3, stim.address_at(node, stim.lock_byte(52, 1)), 0), ST_GRANTED));
    push(14, 3, stim.run(stim.make_request(OP_UNLOCK, 3, 3, stim.address_at(node, stim.lock_byte(52, 1)), 0), ST_OK));
    wait_until_idle("remote TRYLOCK", 1000);

    // Lock ops of one remote thread through every remote transaction entry. Held loads keep the entries below
    // busy, so each LOCK and UNLOCK pair takes the next entry, and the two answers differ.
    progress("remote lock ops through every remote transaction entry");
    latency_min = 4;
    latency_max = 4;
    mem_hold = 1'b1;
    lock_l = stim.lock_byte(95, 7);
    for (int entry = 0; entry < REMOTE_ENTRIES; entry++) begin
      expect_remote(REMOTE_THREADS - 1, FOP_LOCK, lock_l, FST_GRANTED, $sformatf("LOCK in remote entry %0d", entry));
      expect_remote(REMOTE_THREADS - 1, FOP_UNLOCK, lock_l, FST_OK, $sformatf("UNLOCK in remote entry %0d", entry));
      if (entry + 1 < REMOTE_ENTRIES) begin
        remote_program[entry].push_back(stim.remote_op(FOP_LOAD, 32'((INBOUND_BASE + entry * 4096) >> 3), 3, 0, 0));
        held_since = cycle;
        while (remote_ids_busy <= entry && failure == "") begin
          step();
          if (cycle - held_since > 200) fail($sformatf("the load for remote entry %0d did not reach memory", entry));
        end
      end
    end
    mem_hold = 1'b0;
    for (int i = 0; i < r_pending.size(); i++) r_pending[i].due = cycle + i;
    wait_until_idle("lock ops through every remote entry", 1000);

    remote_answers_under_load();
  endtask

  // Remote requesters lock, trylock and unlock three locks of one set, load, store and send bad ops, retrying a
  // denied LOCK a few cycles after its answer, while every core works the same set and locks of its own and the
  // router returns each credit after a random delay. Every request flit must leave the tile as exactly one
  // response flit, within ANSWER_BOUND cycles of its arrival.
  //
  // The router returns a credit in two cycles of five while it owes one, so the tile sends about one response
  // flit in 2.5 cycles. An answer that waits for one answer of every other remote entry and a memory completion
  // between each of them waits for 62 flits, about 155 cycles. The bound allows two and a half times that, for
  // the memory and lock service and the spread of the credit delays.
  task automatic remote_answers_under_load();
    localparam int ANSWER_BOUND = 400;
    localparam int REQUESTERS = 24;
    localparam int OPS = 80;
    int          choice;
    int          size;
    int          worst;
    int          age;
    int          missing;
    int          oldest;
    longint      set_lock [3];
    longint      lock_address;
    longint      byte_address;
    longint      taken_before;
    longint      sent_before;
    longint      start;
    longint      denials_before;
    int          issued_before [REMOTE_THREADS];
    int          answers_before [REMOTE_THREADS];
    request_t    req;
    instruction_t ins;

    router_credit_percent = 40;
    remote_retry_gap = 4;
    progress($sformatf("%0d remote requesters and every core on one lock set, credits returned in %0d%% of cycles",
                       REQUESTERS, router_credit_percent));
    register_write(REG_BACKOFF, 32'(stim.below(41)));
    remote_trylock_unlocks = 1'b1;
    latency_min = 4;
    latency_max = 20;
    cycle_limit = cycle + 40000;
    ref_model.inbound_age_limit = ANSWER_BOUND;
    for (int i = 0; i < 3; i++) set_lock[i] = stim.lock_byte(120, 7000 + BANKS_LCM * i);

    // Cores: trylocks of the set, locks of their own, loads and stores
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < 4; t++) begin
        for (int n = 0; n < 6; n++) begin
          choice = stim.below(100);
          size = stim.random_size();
          if (choice < 35) begin
            ins = stim.run(stim.local_request(OP_TRYLOCK, t, 3, set_lock[stim.below(3)]));
            ins.unlock_if_granted = 1'b1;
            push(k, t, ins);
          end else if (choice < 55) begin
            lock_address = stim.lock_byte(130 + k, 200 + t);
            push(k, t, stim.run(stim.local_request(OP_LOCK, t, 3, lock_address), ST_GRANTED));
            push(k, t, stim.run(stim.local_request(OP_UNLOCK, t, 3, lock_address), ST_OK));
          end else if (choice < 80) begin
            byte_address = stim.private_byte(k, t, stim.below(64)) + stim.aligned_offset(size);
            push(k, t, stim.run(stim.local_request(stim.chance(50) ? OP_LOAD : OP_STORE, t, size, byte_address,
                                                   stim.random64())));
          end else begin
            byte_address = stim.private_byte(k, t, stim.below(64)) + stim.aligned_offset(size);
            req = stim.make_request(stim.chance(50) ? OP_LOAD : OP_STORE, t, size,
                                    stim.address_at(stim.other_node(), byte_address), stim.random64());
            push(k, t, stim.run(req));
          end
        end
      end
    end

    // Remote requesters
    for (int i = 0; i < REQUESTERS; i++) begin
      issued_before[i] = remote_issued[i];
      answers_before[i] = remote_answers[i];
      for (int n = 0; n < OPS; n++) begin
        choice = stim.below(100);
        size = stim.random_size();
        byte_address = INBOUND_BASE + longint'(i * 4096 + stim.below(64) * 8) + stim.aligned_offset(size);
        if (choice < 40) begin
          lock_address = set_lock[stim.below(3)];
          remote_program[i].push_back(stim.remote_op(FOP_LOCK, 32'(lock_address >> 3), 3, 0, 0, stim.below(4)));
          remote_program[i].push_back(stim.remote_op(FOP_UNLOCK, 32'(lock_address >> 3), 3, 0, 0, stim.below(4)));
        end else if (choice < 55) begin
          lock_address = set_lock[stim.below(3)];
          remote_program[i].push_back(stim.remote_op(FOP_TRYLOCK, 32'(lock_address >> 3), 3, 0, 0, stim.below(4)));
        end else if (choice < 65) begin
          lock_address = stim.pool_lock(stim.below(8));
          remote_program[i].push_back(stim.remote_op(FOP_LOCK, 32'(lock_address >> 3), 3, 0, 0, stim.below(4)));
          remote_program[i].push_back(stim.remote_op(FOP_UNLOCK, 32'(lock_address >> 3), 3, 0, 0, stim.below(4)));
        end else if (choice < 95) begin
          remote_program[i].push_back(stim.remote_op(stim.chance(50) ? FOP_LOAD : FOP_STORE, 32'(byte_address >> 3),
                                                     size, int'(byte_address & 7), stim.random64(), stim.below(4)));
        end else begin
          remote_program[i].push_back(stim.remote_op(3'(5 + stim.below(3)), 32'(byte_address >> 3), 3, 0, 0,
                                                     stim.below(4)));
        end
      end
    end

    // Watch the age of every request flit in the tile until all are answered
    taken_before = rx_sent[VC_REQ];
    sent_before = tx_seen[VC_RSP];
    denials_before = remote_denials;
    worst = 0;
    start = cycle;
    do begin
      step();
      oldest = -1;
      foreach (ref_model.inbound[i]) begin
        age = int'(cycle - ref_model.inbound[i].rx_at);
        if (age > worst) worst = age;
        if (age > ANSWER_BOUND && oldest < 0) oldest = i;
      end
      if (oldest >= 0) begin
        report_outstanding();
        fail($sformatf("request flit %s taken in cycle %0d has no response flit after %0d cycles, more than %0d",
                       flit_text(ref_model.inbound[oldest].req), ref_model.inbound[oldest].rx_at,
                       cycle - ref_model.inbound[oldest].rx_at, ANSWER_BOUND));
      end
      if (cycle - start > 30000) fail("remote answers under load did not finish within 30000 cycles");
    end while (!idle_everything && failure == "");
    count("remote answers under load");
    $display("FIGURE remote_answer_worst %0d", worst);
    progress($sformatf("%0d request flits, %0d response flits, %0d remote LOCKs denied, longest wait %0d cycles",
                       rx_sent[VC_REQ] - taken_before, tx_seen[VC_RSP] - sent_before, remote_denials - denials_before,
                       worst));
    if (remote_denials == denials_before) fail("no remote LOCK was denied under load");

    // Exactly one response flit for every request flit
    if (rx_sent[VC_REQ] - taken_before != tx_seen[VC_RSP] - sent_before) begin
      fail($sformatf("%0d request flits taken and %0d response flits sent", rx_sent[VC_REQ] - taken_before,
                     tx_seen[VC_RSP] - sent_before));
    end
    missing = 0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (remote_issued[i] - issued_before[i] != remote_answers[i] - answers_before[i]) missing++;
    end
    if (missing != 0) fail($sformatf("%0d remote requesters did not get one answer for each request flit", missing));

    ref_model.inbound_age_limit = 0;
    remote_trylock_unlocks = 1'b0;
    remote_retry_gap = 24;
    router_credit_percent = 100;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration copies

  localparam int CHECK_CORE = CORES_PER_UNIT - 1;
  localparam int CHECK_THREAD = THREADS - 1;

  function automatic bit same_place(logic [47:0] addr, config_t first, config_t second);
    place_t a;
    place_t b;
    a = place(addr, first);
    b = place(addr, second);
    return a.home == b.home && a.dw == b.dw;
  endfunction

  // A global address whose home is node home under the configuration want and another node under each of
  // others. The local byte address is drawn from the whole 32 GiB, so that the upper key mask bits count too.
  function automatic logic [47:0] address_apart(int home, config_t want, config_t others [$], string what);
    logic [47:0] addr;
    longint      local_byte;
    bit          apart;
    for (int n = 0; n < 4096; n++) begin
      local_byte = longint'(stim.random64()) & 64'h7_ffff_ffc0;
      addr = global_address(7'(home), 48'(local_byte), want);
      apart = 1'b1;
      foreach (others[i]) begin
        if (place(addr, others[i]).home == 7'(home)) apart = 1'b0;
      end
      if (apart) return addr;
    end
    fail($sformatf("%s: no address found whose home tells the configurations apart", what));
    return '0;
  endfunction

  // Traffic on threads 0 to 3 of every core but the check core, placed alike under the model's configuration and
  // under after, so that it may run through a register write
  function automatic void push_steady(config_t after);
    request_t req;
    int       k;
    int       size;
    int       choice;
    longint   local_byte;
    for (int u = 0; u < UNITS; u++) begin
      for (int c = 0; c < CHECK_CORE; c++) begin
        k = u * CORES_PER_UNIT + c;
        for (int t = 0; t < 4; t++) begin
          for (int n = 0; n < 4; n++) begin
            choice = stim.below(100);
            size = stim.random_size();
            for (int attempt = 0; attempt < 64; attempt++) begin
              local_byte = stim.private_byte(k, t, (8 * (4 * attempt + n)) % 512) + stim.aligned_offset(size);
              if (choice < 35) begin
                req = stim.local_request(stim.chance(50) ? OP_LOAD : OP_STORE, t, size, local_byte, stim.random64());
              end else if (choice < 70) begin
                req = stim.make_request(stim.chance(50) ? OP_LOAD : OP_STORE, t, size,
                                        stim.address_at(stim.other_node(), local_byte), stim.random64());
              end else if (choice < 85) begin
                req = stim.local_request(OP_YIELD, t, 3, local_byte);
              end else begin
                req = stim.local_request(OP_LOCK, t, 3, stim.lock_byte(4 * k + t, stim.below(1 << 17)));
              end
              if (same_place(req.addr, ref_model.cfg, after)) break;
            end
            if (!same_place(req.addr, ref_model.cfg, after)) begin
              fail("no request found that a configuration write leaves in place");
            end
            if (req.op == OP_LOCK) begin
              push(k, t, stim.run(req, ST_GRANTED));
              req.op = OP_UNLOCK;
              push(k, t, stim.run(req, ST_OK));
            end else begin
              push(k, t, stim.run(req));
            end
          end
        end
      end
    end
  endfunction

  // Write a register, then load addr from the check core of every unit in the first cycle from which the
  // specification has every unit place it with the new value. The model judges the home each unit picks.
  task automatic write_and_check(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, logic [47:0] check_addr,
                                 string what);
    int k;
    flags[11] = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      k = u * CORES_PER_UNIT + CHECK_CORE;
      first_accepted_at[k] = 0;
      push(k, CHECK_THREAD, stim.wait_flag(11));
      push(k, CHECK_THREAD, stim.run(stim.make_request(OP_LOAD, CHECK_THREAD, 3, check_addr, 0)));
    end
    register_write(addr, data, strb);
    while (cycle < write_response_at + CONFIG_SETTLE_CYCLES - 2) step();
    flags[11] = 1'b1;
    for (int u = 0; u < UNITS; u++) wait_core(u * CORES_PER_UNIT + CHECK_CORE, 1000);
    flags[11] = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      k = u * CORES_PER_UNIT + CHECK_CORE;
      count("home checked after a write");
      if (first_accepted_at[k] != write_response_at + CONFIG_SETTLE_CYCLES) begin
        fail($sformatf("%s: core %0d's check load was accepted %0d cycles after the write's response, the run needs %0d",
                       what, k, first_accepted_at[k] - write_response_at, CONFIG_SETTLE_CYCLES));
      end
    end
    progress($sformatf("%s: every unit placed %h at node %0d", what, check_addr, place(check_addr, ref_model.cfg).home));
  endtask

  // A key mask write in mid-traffic. The traffic keeps its placement across the write, and the check address is
  // placed elsewhere under each of the other configurations.
  task automatic mask_write_in_traffic(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, config_t others [$],
                                       string what);
    config_t     after;
    logic [47:0] check_addr;
    after = ref_model.config_after(addr, data, strb);
    check_addr = address_apart(stim.other_node(), after, others, what);
    push_steady(after);
    for (int i = 0; i < 8; i++) push_random_remote(i, 2);
    step(60);
    progress($sformatf("%s with %0d core requests in flight", what, count_in_flight()));
    write_and_check(addr, data, strb, check_addr, what);
    wait_until_idle(what, 3000);
  endtask

  function automatic logic [7:0] mask_register(int i, bit high);
    return 8'(REG_KEY_MASK + 8 * i + (high ? 4 : 0));
  endfunction

  task automatic test_config();
    config_t     wrong [$];
    config_t     after;
    logic [31:0] value;
    logic [47:0] check_addr;
    longint      key;
    int          node;
    int          k;

    configure(5, 4, 20);
    assign_remote_nodes();
    stim.pick_lock_pool();
    wait_lock_clear();

    // A key mask write in mid-traffic, after which the check address has moved at every unit
    progress("key mask writes in mid-traffic");
    for (int i = 0; i < 4; i++) begin
      wrong.delete();
      wrong.push_back(ref_model.cfg);
      mask_write_in_traffic(mask_register(i, 1'b0), stim.random32(), 4'hf, wrong, $sformatf("KEY_MASK%0d_LO", i));
    end

    // Partial writes of KEY_MASK3 in mid-traffic. Besides the old value, a copy that took only the bytes that the
    // strobes select, with zeros elsewhere, must place the check address elsewhere. Only mask bit 32 of the upper
    // half can meet a local address below 32 GiB with four scrambled bits.
    progress("partial key mask writes in mid-traffic");
    wrong.delete();
    wrong.push_back(ref_model.cfg);
    mask_write_in_traffic(mask_register(3, 1'b0), 32'h1234_5678, 4'hf, wrong, "KEY_MASK3_LO = 12345678");
    wrong.push_back(ref_model.config_after(mask_register(3, 1'b0), 32'h0000_beef, 4'hf));
    wrong[0] = ref_model.cfg;
    mask_write_in_traffic(mask_register(3, 1'b0), 32'h0000_beef, 4'b0011, wrong, "KEY_MASK3_LO bytes 1:0 = BEEF");
    count("directed expectation");
    if (ref_model.cfg.key_mask[3][31:0] != 32'h1234_beef) fail("the model did not merge the partial write");
    wrong.delete();
    if (ref_model.cfg.key_mask[3][32] != 1'b1) wrong.push_back(ref_model.cfg);
    mask_write_in_traffic(mask_register(3, 1'b1), 32'h0000_0001, 4'hf, wrong, "KEY_MASK3_HI = 001");
    wrong.delete();
    wrong.push_back(ref_model.config_after(mask_register(3, 1'b1), 32'h0000_0200, 4'hf));
    mask_write_in_traffic(mask_register(3, 1'b1), 32'h0000_0200, 4'b0010, wrong, "KEY_MASK3_HI byte 1 = 02");
    count("directed expectation");
    if (ref_model.cfg.key_mask[3][41:32] != 10'h201) fail("the model did not merge the partial write");
    check_registers();

    // Every key mask register, with all seven granule bits scrambled
    progress("every key mask register");
    configure(9, 7, 20);
    assign_remote_nodes();
    for (int i = 0; i < KEY_MASKS; i++) begin
      for (int high = 0; high < 2; high++) begin
        value = stim.random32();
        if (high == 1) value[3:0] = ref_model.cfg.key_mask[i][35:32] ^ 4'(1 + stim.below(15));
        after = ref_model.config_after(mask_register(i, high == 1), value, 4'hf);
        wrong.delete();
        wrong.push_back(ref_model.cfg);
        check_addr = address_apart(stim.other_node(), after, wrong, "key mask");
        write_and_check(mask_register(i, high == 1), value, 4'hf, check_addr,
                        $sformatf("KEY_MASK%0d_%s", i, (high == 1) ? "HI" : "LO"));
      end
    end
    wait_until_idle("every key mask register", 2000);

    // NODE_ID and NODE_BITS reach every unit too. The check address for NODE_ID is at the new node, so it turns
    // local.
    progress("NODE_ID and NODE_BITS");
    node = stim.other_node();
    check_addr = stim.address_at(node, longint'(stim.random64()) & 64'h7_ffff_fff8);
    write_and_check(REG_NODE_ID, 32'(node), 4'hf, check_addr, "NODE_ID");
    after = ref_model.config_after(REG_NODE_BITS, 32'd5, 4'hf);
    wrong.delete();
    wrong.push_back(ref_model.cfg);
    check_addr = address_apart((node + 1) % 32, after, wrong, "NODE_BITS");
    write_and_check(REG_NODE_BITS, 32'd5, 4'hf, check_addr, "NODE_BITS");
    wait_until_idle("NODE_ID and NODE_BITS", 2000);

    // BACKOFF reaches every unit: a denied remote LOCK on each unit retries no earlier than the new value
    progress("BACKOFF");
    assign_remote_nodes();
    register_write(REG_BACKOFF, 32'd150);
    node = stim.other_node();
    for (int u = 0; u < UNITS; u++) begin
      k = u * CORES_PER_UNIT + CHECK_CORE;
      key = memory_key(7'(node), stim.lock_byte(210, u) >> 3);
      ref_model.remote_lock[key] = 16'hbeef;
      push(k, CHECK_THREAD, stim.run(stim.make_request(OP_LOCK, CHECK_THREAD, 3, stim.address_at(node, stim.lock_byte(210, u)),
                                                       0), ST_GRANTED));
      push(k, CHECK_THREAD, stim.run(stim.make_request(OP_UNLOCK, CHECK_THREAD, 3,
                                                       stim.address_at(node, stim.lock_byte(210, u)), 0), ST_OK));
    end
    retry_flits = 0;
    step(500);
    progress($sformatf("%0d retries in 500 cycles with BACKOFF 150", retry_flits));
    count("directed expectation");
    if (retry_flits < 2 * UNITS) fail($sformatf("%0d retries of four denied LOCKs in 500 cycles", retry_flits));
    for (int u = 0; u < UNITS; u++) ref_model.remote_lock.delete(memory_key(7'(node), stim.lock_byte(210, u) >> 3));
    wait_until_idle("BACKOFF", 2000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Placement across a configuration write

  // Every core offers a LOAD of granule 2 + 8k in one cycle, and the register port is offered a write of 2 to
  // KEY_MASK0_LO in the same cycle. With NODE_BITS 1 and every key mask 0 these granules are at node 0, and the
  // write moves them to node 1. Every LOAD is accepted before the write's AW and W are taken, so the model expects
  // it at memory, however long it waits for its unit's request path. Memory is held off for a while when asked, so
  // that the requests back up into the units.
  task automatic placement_burst(int t, bit stall_memory, string what);
    int target;
    flags[10] = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      first_accepted_at[k] = 0;
      push(k, t, stim.wait_flag(10));
      push(k, t, stim.run(stim.make_request(OP_LOAD, t, 3, 48'h80 + 48'h200 * k, 0), ST_OK, ST_OK));
    end
    // Offer every LOAD and the write in the same cycle
    step(2);
    write_taken_at = 0;
    target = writes_done + 1;
    mem_stall = stall_memory;
    flags[10] = 1'b1;
    write_queue.push_back('{write: 1'b1, addr: mask_register(0, 1'b0), data: 32'd2, strb: 4'hf, aw_early: 1'b0,
                            check: 1'b1});
    if (stall_memory) begin
      step(40);
      mem_stall = 1'b0;
    end
    wait_cores(1000);
    flags[10] = 1'b0;
    while (writes_done < target && failure == "") step();

    // Check the order at the ports. The register edge may read the cycle count before the clk edge advances it,
    // which only makes this check stricter.
    for (int k = 0; k < CORES; k++) begin
      count("placed before a write");
      if (first_accepted_at[k] == 0 || first_accepted_at[k] >= write_taken_at) begin
        fail($sformatf("%s: core %0d's LOAD was accepted in cycle %0d, and AW and W were taken in cycle %0d", what, k,
                       first_accepted_at[k], write_taken_at));
      end
    end
    progress($sformatf("%s: 32 LOADs accepted before AW and W were taken in cycle %0d were placed at node 0", what,
                       write_taken_at));

    // The same addresses from other threads, now at node 1
    for (int k = 0; k < CORES; k++) begin
      first_accepted_at[k] = 0;
      push(k, t + 1, stim.run(stim.make_request(OP_LOAD, t + 1, 3, 48'h80 + 48'h200 * k, 0), ST_OK, ST_DEFERRED));
    end
    wait_cores(2000);
    for (int k = 0; k < CORES; k++) begin
      count("placed after a write");
      if (first_accepted_at[k] < write_response_at + CONFIG_SETTLE_CYCLES) begin
        fail($sformatf("%s: core %0d's later LOAD was accepted %0d cycles after the write's response, the run needs %0d",
                       what, k, first_accepted_at[k] - write_response_at, CONFIG_SETTLE_CYCLES));
      end
    end
    progress($sformatf("%s: the same addresses from other threads were placed at node 1", what));
  endtask

  task automatic test_config_place();
    config_t     after;
    config_t     old_values [$];
    logic [47:0] check_addr;

    configure(0, 1, 16, 1'b0);
    assign_remote_nodes();
    wait_lock_clear();
    for (int round = 0; round < 2; round++) begin
      placement_burst(4 * round, round == 1, (round == 1) ? "KEY_MASK0_LO = 2 with memory held off" :
                                                            "KEY_MASK0_LO = 2");

      // Return KEY_MASK0 to 0, with a check LOAD placed at node 1 exactly 8 cycles after the response
      after = ref_model.config_after(mask_register(0, 1'b0), 32'd0, 4'hf);
      old_values.delete();
      old_values.push_back(ref_model.cfg);
      check_addr = address_apart(1, after, old_values, "KEY_MASK0_LO = 0");
      write_and_check(mask_register(0, 1'b0), 32'd0, 4'hf, check_addr, "KEY_MASK0_LO = 0");
      wait_until_idle("placement across a write", 2000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slots across a configuration write

  task automatic wait_slot(int k, int t, slot_state_e state, string what);
    longint start;
    start = cycle;
    while (ref_model.slot[k * THREADS + t].state != state && failure == "") begin
      step();
      if (cycle - start > 500) fail($sformatf("%s: core %0d thread %0d did not reach %s", what, k, t, state.name()));
    end
  endtask

  // Granules 3 and 11 are at node 1 with NODE_BITS 1 and every key mask 0, and at node 0 once KEY_MASK0 is 2.
  // Granule 2 then takes the node and local address that granule 3 had before. Every reissue comes more than
  // 8 cycles after the write's response, and the model expects the stored answer for the same global address.
  task automatic test_config_slot();
    configure(0, 1, 16, 1'b0);
    assign_remote_nodes();
    wait_lock_clear();

    // Fill two slots before the write, and leave a third PENDING with its response held
    progress("READY slots and a PENDING slot across a write of KEY_MASK0_LO");
    push(2, 3, stim.once(stim.make_request(OP_LOAD, 3, 3, 48'hC0, 0), ST_DEFERRED));
    push(4, 1, stim.once(stim.make_request(OP_LOAD, 1, 3, 48'hC0, 0), ST_DEFERRED));
    wait_slot(2, 3, SLOT_READY, "LOAD of granule 3");
    wait_slot(4, 1, SLOT_READY, "LOAD of granule 3");
    hold_responses = 1'b1;
    push(13, 9, stim.once(stim.make_request(OP_LOAD, 9, 3, 48'h2C0, 0), ST_DEFERRED));
    wait_held_responses(1);
    register_write(mask_register(0, 1'b0), 32'd2);
    step(CONFIG_SETTLE_CYCLES);
    release_responses();
    wait_slot(13, 9, SLOT_READY, "LOAD of granule 11");
    step(10);

    // Reissue, then check that each slot is IDLE
    push(2, 3, stim.once(stim.make_request(OP_LOAD, 3, 3, 48'hC0, 0), ST_OK));
    push(2, 3, stim.once(stim.make_request(OP_YIELD, 3, 0, 0, 0), ST_DEFERRED));
    push(2, 3, stim.once(stim.make_request(OP_YIELD, 3, 0, 0, 0), ST_OK));
    push(13, 9, stim.once(stim.make_request(OP_LOAD, 9, 3, 48'h2C0, 0), ST_OK));
    push(13, 9, stim.once(stim.make_request(OP_YIELD, 9, 0, 0, 0), ST_DEFERRED));
    push(13, 9, stim.once(stim.make_request(OP_YIELD, 9, 0, 0, 0), ST_OK));
    push(4, 1, stim.once(stim.make_request(OP_LOAD, 1, 3, 48'h80, 0), ST_ERROR));
    push(4, 1, stim.once(stim.make_request(OP_LOAD, 1, 3, 48'hC0, 0), ST_OK));
    wait_cores(1000);
    progress("every reissue after the write took its slot's answer");
  endtask

  // ---------------------------------------------------------------------------
  // Mixed random traffic

  task automatic test_random();
    configure(stim.below(4), 2 + (seed % 2), 8 + stim.below(32));
    assign_remote_nodes();
    stim.pick_lock_pool();
    offer_gap_percent = 20;
    rsp_ready_percent = 85;
    mem_ready_percent = 70;
    mem_error_percent = 3;
    router_credit_percent = 80;
    latency_min = 4;
    latency_max = 40;
    progress("random traffic on every core and from 16 remote threads");
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < THREADS; t += 2) push_random(k, (t + k) % THREADS, 3);
    end
    for (int i = 0; i < 16; i++) push_random_remote(i, 4);
    wait_until_idle("random traffic", 5000);
    progress($sformatf("%0d core responses, %0d memory accesses, %0d flits each way, %0d grants, %0d denials",
                       response_count, mem_accesses, tx_seen[0] + tx_seen[1], ref_model.grants, ref_model.denials));
  endtask

  // ---------------------------------------------------------------------------
  // The protocol models' counterexamples, from the Punakha-GMU protocol models, Directed cases

  task automatic wait_remote(int i, int limit = 1000);
    longint start;
    start = cycle;
    do begin
      step();
      if (cycle - start > limit) fail($sformatf("remote thread %0d got no answer within %0d cycles", i, limit));
    end while ((remote_busy[i] || remote_program[i].size() != 0) && failure == "");
  endtask

  // One request of remote thread i, and the status of its answer
  task automatic remote_request(int i, logic [2:0] op, longint lock_address, output logic [2:0] status);
    remote_program[i].push_back(stim.remote_op(op, 32'(lock_address >> 3), 3, 0, 0));
    wait_remote(i);
    status = remote_last_status[i];
  endtask

  task automatic expect_remote(int i, logic [2:0] op, longint lock_address, logic [2:0] wanted, string what);
    logic [2:0] status;
    remote_request(i, op, lock_address, status);
    count("directed expectation");
    if (status != wanted) fail($sformatf("%s: remote thread answered %0d, expected %0d", what, status, wanted));
  endtask

  task automatic expect_no_drops(string what);
    logic [31:0] value;
    wait_until_idle(what, 2000);
    count("directed expectation");
    if (ref_model.drop_count != 0) fail($sformatf("%s: %0d responses dropped", what, ref_model.drop_count));
    register_read(REG_DROP_COUNT, value);
  endtask

  task automatic test_model_cases();
    localparam int R = 0;
    request_t     lock_x;
    request_t     load_x;
    request_t     req;
    longint       lock_a;
    longint       lock_b;
    longint       lock_c;
    longint       key;
    int           first;
    int           second;
    int           answers_before;

    // Case 4, credits before the peer is up, with the router's end held in reset 50 cycles longer than the tile
    progress("case 4: credits before the peer is up");
    rst_n = 1'b0;
    router_reset = 1'b1;
    mem_reset = 1'b1;
    step(10);
    rst_n = 1'b1;
    mem_reset = 1'b0;
    step(50);
    count("directed expectation");
    if (rx_returned[0] + rx_returned[1] != 0) fail("noc_rx_credit returned while noc_peer_up was low");
    router_reset = 1'b0;
    step(20);
    for (int v = 0; v < 2; v++) begin
      count("directed expectation");
      if (rx_returned[v] != RX_SLOTS) fail($sformatf("%0d credits on VC %0d after noc_peer_up rose, expected %0d",
                                                     rx_returned[v], v, RX_SLOTS));
    end

    // The tile is node 0 with NODE_BITS 1 and zero key masks, so address bit 6 names the home node. A, B and C
    // are at node 0 in row 0 with quotients 0, 168 and 336, so they share a set for 6, 7 or 8 banks.
    configure(0, 1, 40, 1'b0);
    remote_node[R] = 7'd1;
    lock_a = stim.lock_byte(0, 0);
    lock_b = stim.lock_byte(0, BANKS_LCM);
    lock_c = stim.lock_byte(0, 2 * BANKS_LCM);
    wait_lock_clear();

    // Case 1, remote denial, with one DEFERRED, no answer on the denial, a reissue that sends nothing and a retry
    progress("case 1: remote denial");
    lock_x = stim.make_request(OP_LOCK, 0, 3, stim.address_at(1, stim.lock_byte(5, 5)), 0);
    key = memory_key(7'd1, stim.lock_byte(5, 5) >> 3);
    ref_model.remote_lock[key] = 16'h0101;
    hold_responses = 1'b1;
    push(0, 0, stim.once(lock_x, ST_DEFERRED));
    wait_core(0);
    wait_held_responses(1);
    release_responses();
    step(12);
    count("directed expectation");
    if (ref_model.slot[0].state != SLOT_LOCK_WAIT) fail("the denied remote LOCK did not leave its slot in LOCK_WAIT");
    push(0, 0, stim.once(lock_x, ST_DEFERRED));
    wait_core(0);
    ref_model.remote_lock.delete(key);
    ready_probe_core = 0;
    ready_probe_thread = 0;
    ready_probe_start = 0;
    push(0, 0, stim.wait_named());
    push(0, 0, stim.once(lock_x, ST_GRANTED));
    wait_core(0, 400);
    progress($sformatf("retry granted, thread named %0d cycles after the answer", ready_latency_worst));
    lock_x.op = OP_UNLOCK;
    push(0, 0, stim.run(lock_x, ST_OK));
    expect_no_drops("case 1");

    // Case 2, full set for one owner
    progress("case 2: full set for one owner");
    push(0, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, lock_a), ST_GRANTED));
    push(0, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, lock_b), ST_GRANTED));
    push(0, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, lock_c), ST_FULL));
    push(0, 0, stim.once(stim.local_request(OP_TRYLOCK, 0, 3, lock_c), ST_FULL));
    push(0, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_a), ST_OK));
    push(0, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, lock_c), ST_GRANTED));
    push(0, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_b), ST_OK));
    push(0, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_c), ST_OK));
    wait_core(0);
    expect_remote(R, FOP_LOCK, lock_a, FST_GRANTED, "case 2, remote LOCK A");
    expect_remote(R, FOP_LOCK, lock_b, FST_GRANTED, "case 2, remote LOCK B");
    expect_remote(R, FOP_LOCK, lock_c, FST_FULL, "case 2, remote LOCK C");
    expect_remote(R, FOP_UNLOCK, lock_a, FST_OK, "case 2, remote UNLOCK A");
    expect_remote(R, FOP_UNLOCK, lock_b, FST_OK, "case 2, remote UNLOCK B");
    expect_no_drops("case 2");

    // Case 3, reissue while PENDING
    progress("case 3: reissue while PENDING");
    load_x = stim.make_request(OP_LOAD, 2, 3, stim.address_at(1, stim.private_byte(1, 2, 0)), 0);
    hold_responses = 1'b1;
    push(1, 2, stim.once(load_x, ST_DEFERRED));
    push(1, 2, stim.once(load_x, ST_DEFERRED));
    wait_core(1);
    step(20);
    count("directed expectation");
    if (held_responses() != 1) fail($sformatf("%0d request flits for one LOAD and its reissue", held_responses()));
    release_responses();
    push(1, 2, stim.wait_named());
    req = load_x;
    req.addr = stim.address_at(1, stim.private_byte(1, 2, 1));
    push(1, 2, stim.once(req, ST_ERROR));
    push(1, 2, stim.once(load_x, ST_OK));
    expect_no_drops("case 3");

    // Case 5, back-to-back writes on one set from cores 0, 1 and 2 of unit 0 in one cycle
    progress("case 5: back-to-back writes on one set");
    flags[6] = 1'b0;
    for (int k = 0; k < 3; k++) push(k, 3, stim.wait_flag(6));
    push(0, 3, stim.once(stim.local_request(OP_LOCK, 3, 3, lock_a), ST_GRANTED));
    push(1, 3, stim.run(stim.local_request(OP_LOCK, 3, 3, lock_b), ST_GRANTED));
    push(2, 3, stim.run(stim.local_request(OP_LOCK, 3, 3, lock_b), ST_GRANTED));
    for (int k = 0; k < 3; k++) first_accepted_at[k] = 0;
    step(2);
    flags[6] = 1'b1;
    step(60);
    flags[6] = 1'b0;
    first = (first_accepted_at[1] < first_accepted_at[2]) ? 1 : 2;
    second = 3 - first;
    count("directed expectation");
    if (!idle_core[first] || last_status[first][3] != ST_GRANTED || !waiting[second][3]) begin
      fail($sformatf("case 5: the first LOCK B accepted (core %0d) must be GRANTED and the other wait", first));
    end
    push(first, 3, stim.once(stim.local_request(OP_UNLOCK, 3, 3, lock_b), ST_OK));
    wait_cores();
    count("directed expectation");
    if (last_first_status[second][3] != ST_DEFERRED) fail("case 5: the second LOCK B was not DEFERRED first");
    push(0, 3, stim.once(stim.local_request(OP_UNLOCK, 3, 3, lock_a), ST_OK));
    push(second, 3, stim.once(stim.local_request(OP_UNLOCK, 3, 3, lock_b), ST_OK));
    expect_no_drops("case 5");

    // Case 6, compare against the write buffer, with cores 0 and 1 of unit 0 locking A in one cycle
    progress("case 6: two LOCKs of one lock in one cycle");
    flags[7] = 1'b0;
    for (int k = 0; k < 2; k++) begin
      push(k, 4, stim.wait_flag(7));
      push(k, 4, stim.run(stim.local_request(OP_LOCK, 4, 3, lock_a), ST_GRANTED));
    end
    step(2);
    flags[7] = 1'b1;
    step(60);
    flags[7] = 1'b0;
    count("directed expectation");
    if (idle_core[0] == idle_core[1] || (idle_core[0] ? !waiting[1][4] : !waiting[0][4])) begin
      fail("case 6: exactly one LOCK A must be GRANTED and the other wait");
    end
    first = idle_core[0] ? 0 : 1;
    push(first, 4, stim.once(stim.local_request(OP_UNLOCK, 4, 3, lock_a), ST_OK));
    wait_cores();
    push(1 - first, 4, stim.once(stim.local_request(OP_UNLOCK, 4, 3, lock_a), ST_OK));
    expect_no_drops("case 6");

    // Case 7, bypass only past an empty queue, with units 2 and 0 each locking A and then B a cycle later
    progress("case 7: LOCK B behind LOCK A on both lanes");
    flags[8] = 1'b0;
    for (int u = 0; u < 2; u++) begin
      push(16 * (1 - u) + 1, 5, stim.wait_flag(8));
      push(16 * (1 - u) + 1, 5, stim.run(stim.local_request(OP_LOCK, 5, 3, lock_a), ST_GRANTED));
      push(16 * (1 - u), 5, stim.wait_flag(8));
      push(16 * (1 - u), 5, stim.pause(1));
      push(16 * (1 - u), 5, stim.run(stim.local_request(OP_LOCK, 5, 3, lock_b), ST_GRANTED));
    end
    step(2);
    flags[8] = 1'b1;
    step(60);
    flags[8] = 1'b0;
    count("directed expectation");
    if (idle_core[0] == idle_core[16] || idle_core[1] == idle_core[17]) begin
      fail("case 7: exactly one LOCK A and one LOCK B must be GRANTED");
    end
    for (int i = 0; i < 4; i++) begin
      int k;
      k = (i < 2) ? 16 * i : 16 * (i - 2) + 1;
      if (idle_core[k]) push(k, 5, stim.once(stim.local_request(OP_UNLOCK, 5, 3, (i < 2) ? lock_b : lock_a), ST_OK));
    end
    wait_cores();
    for (int i = 0; i < 4; i++) begin
      int k;
      k = (i < 2) ? 16 * i : 16 * (i - 2) + 1;
      if (last_answers[k][5] == 2) push(k, 5, stim.once(stim.local_request(OP_UNLOCK, 5, 3, (i < 2) ? lock_b : lock_a),
                                                        ST_OK));
    end
    expect_no_drops("case 7");

    // Case 8, grant before the unlocker's OK. R unlocks B, and core 0 locks B in the next cycle.
    progress("case 8: a grant before the unlocker's OK");
    expect_remote(R, FOP_LOCK, lock_b, FST_GRANTED, "case 8, remote LOCK B");
    flags[9] = 1'b0;
    push(0, 0, stim.wait_flag(9));
    push(0, 0, stim.run(stim.local_request(OP_LOCK, 0, 3, lock_b), ST_GRANTED));
    answers_before = remote_answers[R];
    remote_flag_on_delivery[R] = 9;
    expect_remote(R, FOP_UNLOCK, lock_b, FST_OK, "case 8, remote UNLOCK B");
    wait_cores();
    flags[9] = 1'b0;
    count("directed expectation");
    if (remote_answers[R] != answers_before + 1) fail("case 8: the remote UNLOCK got more than one answer");
    push(0, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_b), ST_OK));
    expect_no_drops("case 8");

    // Case 9, late denial. Core 0 holds B, R locks B, and core 0 unlocks B in the next cycle.
    progress("case 9: a late denial");
    push(0, 0, stim.once(stim.local_request(OP_LOCK, 0, 3, lock_b), ST_GRANTED));
    wait_core(0);
    flags[10] = 1'b0;
    push(0, 0, stim.wait_flag(10));
    push(0, 0, stim.once(stim.local_request(OP_UNLOCK, 0, 3, lock_b), ST_OK));
    remote_flag_on_delivery[R] = 10;
    expect_remote(R, FOP_LOCK, lock_b, FST_GRANTED, "case 9, remote LOCK B");
    wait_cores();
    flags[10] = 1'b0;
    push(2, 0, stim.once(stim.local_request(OP_TRYLOCK, 0, 3, lock_b), ST_FAIL));
    wait_cores();
    expect_remote(R, FOP_UNLOCK, lock_b, FST_OK, "case 9, remote UNLOCK B");
    expect_no_drops("case 9");
  endtask

  // ---------------------------------------------------------------------------
  // Lock retries on a loaded request path

  // Thread 15 of core 0 of every unit locks a lock that another owner holds at node 1. Node 1 denies the request
  // flit and each retry 2 cycles after it leaves, RETRY_DENIALS times, and then grants. Meanwhile threads 0 to 14
  // of every core lock and unlock locks of their own at this node, in the banks of their unit's op lane, and every
  // core offers its next request in the cycle after each response. The lock partition then answers about two ops
  // per cycle, one per lane, so the request path of each unit has space about every other cycle.
  //
  // A retry is timed from its denial at noc_rx to its flit at noc_tx. With idle links that is BACKOFF plus a fixed
  // part, the denial's way into the slot and the retry's way out, which the idle phase measures. Under load the
  // retry may lose seven cycles to the links, then finds space at most two cycles later and goes before any other
  // request, and meets at most the other three units' flits at the network port, 12 cycles in all. The margin of
  // 40 cycles over BACKOFF covers the fixed part, those 12 cycles and as much again.
  //
  // A lock op of threads 0 to 14 waits at the request path for the seven other links and one retry at one grant in
  // two cycles (18), and in its bank for the other 15 ops of its lane, each of which writes, at two cycles per op
  // (30). Its answer may queue behind those of the other seven links of its unit (7). With the uncontended 11
  // cycles that makes LOCK_OP_BOUND.
  localparam int RETRY_DENIALS = 20;
  localparam int RETRY_WAIT_MARGIN = 40;
  localparam int RETRY_LOST_CYCLES = 2000;
  localparam int LOCK_OP_BOUND = GRANT_LATENCY_LIMIT + 18 + 30 + 7;

  // Lock and unlock a lock of thread t of core k. Each thread has a row that at most one other thread shares, so no
  // set ever holds more than two of these locks.
  function automatic void push_lane_lock(int k, int t, int n);
    int           index;
    int           first_bank;
    int           lane_banks;
    int           quotient;
    request_t     req;
    instruction_t ins;
    index = k * 15 + t;
    first_bank = (k / CORES_PER_UNIT < 2) ? 0 : gmu_pkg::LOCK_BANKS / 2;
    lane_banks = (k / CORES_PER_UNIT < 2) ? gmu_pkg::LOCK_BANKS / 2 : gmu_pkg::LOCK_BANKS - gmu_pkg::LOCK_BANKS / 2;
    quotient = gmu_pkg::LOCK_BANKS * (4 * index + n % 4) + first_bank + (index + n) % lane_banks;
    req = stim.local_request(OP_LOCK, t, 3, stim.lock_byte(index % 256, quotient));
    ins = stim.run(req, ST_GRANTED, ST_GRANTED);
    ins.measure = 1'b1;
    push(k, t, ins);
    req.op = OP_UNLOCK;
    ins = stim.run(req, ST_OK, ST_OK);
    ins.measure = 1'b1;
    push(k, t, ins);
  endfunction

  // One lock of thread 15 of core 0 of every unit through a number of denials, with or without the lane load
  task automatic retry_phase(bit loaded, int denials, string what, output int worst);
    longint   key [UNITS];
    int       slot [UNITS];
    int       retries_before [UNITS];
    bit       freed [UNITS];
    int       pairs [CORES][THREADS];
    int       open_wait;
    int       retries;
    bit       done;
    string    lost_text;
    longint   start;
    longint   answers_before;
    real      rate;
    request_t req;

    progress($sformatf("%s: a remote LOCK on every unit denied %0d times", what, denials));
    for (int u = 0; u < UNITS; u++) begin
      slot[u] = slot_index(u, 0, 15);
      key[u] = memory_key(7'd1, stim.lock_byte(66, u) >> 3);
      ref_model.remote_lock[key[u]] = 16'hcafe;
      freed[u] = 1'b0;
      request_flits_of[slot[u]] = 0;
      unit_retry_wait_worst[u] = 0;
      unit_retries_late[u] = 0;
      retries_before[u] = unit_retries[u];
      req = stim.make_request(OP_LOCK, 15, 3, stim.address_at(1, stim.lock_byte(66, u)), 0);
      push(u * CORES_PER_UNIT, 15, stim.run(req, ST_GRANTED, ST_DEFERRED));
      req.op = OP_UNLOCK;
      push(u * CORES_PER_UNIT, 15, stim.run(req, ST_OK, ST_DEFERRED));
    end
    for (int k = 0; k < CORES; k++) begin
      for (int t = 0; t < 15; t++) begin
        pairs[k][t] = 0;
        if (loaded) begin
          push_lane_lock(k, t, 0);
          pairs[k][t] = 1;
        end
      end
    end
    grant_latency_worst = 0;
    grant_latency_samples = 0;
    answers_before = lock_answer_count;
    start = cycle;

    // Grant once each lock has been denied often enough, and keep the lanes loaded until every unit is granted
    lost_text = "";
    do begin
      step();
      done = 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        if (request_flits_of[slot[u]] >= denials && !freed[u]) begin
          ref_model.remote_lock.delete(key[u]);
          freed[u] = 1'b1;
        end
        if (ref_model.slot[slot[u]].state == SLOT_LOCK_WAIT) begin
          open_wait = int'(cycle - ref_model.slot[slot[u]].denied_at);
          if (open_wait > RETRY_LOST_CYCLES && lost_text == "") begin
            lost_text = $sformatf("%s: the retry of unit %0d slot %0d had not left %0d cycles after its denial", what,
                                  u, slot[u], open_wait);
            if (open_wait > unit_retry_wait_worst[u]) unit_retry_wait_worst[u] = open_wait;
            unit_retries_late[u]++;
          end
        end
        if (thread_program[u * CORES_PER_UNIT][15].size() != 0) done = 1'b0;
      end
      if (loaded && !done) begin
        for (int k = 0; k < CORES; k++) begin
          for (int t = 0; t < 15; t++) begin
            if (thread_program[k][t].size() < 2) begin
              push_lane_lock(k, t, pairs[k][t]);
              pairs[k][t]++;
            end
          end
        end
      end
    end while (!done && lost_text == "" && failure == "");
    rate = real'(lock_answer_count - answers_before) / real'(cycle - start);
    progress($sformatf("%s: %0d cycles, %0.3f lock answers per cycle", what, cycle - start, rate));
    if (lost_text == "") wait_until_idle(what, 3000);

    worst = 0;
    retries = 0;
    for (int u = 0; u < UNITS; u++) begin
      progress($sformatf("%s: unit %0d sent %0d retries, the worst %0d cycles after its denial", what, u,
                         unit_retries[u] - retries_before[u], unit_retry_wait_worst[u]));
      if (unit_retry_wait_worst[u] > worst) worst = unit_retry_wait_worst[u];
      retries += unit_retries[u] - retries_before[u];
    end
    if (loaded) begin
      for (int u = 0; u < UNITS; u++) begin
        $display("FIGURE retry_wait_unit%0d %0d", u, unit_retry_wait_worst[u]);
      end
      $display("FIGURE retries %0d", retries);
      $display("FIGURE retry_load_lock_rate %0.3f", rate);
      $display("FIGURE retry_load_lock_op_worst %0d", grant_latency_worst);
      count("lock op latency under retries");
      if (grant_latency_worst > LOCK_OP_BOUND) begin
        fail($sformatf("%s: a lock op of threads 0 to 14 was answered %0d cycles after its acceptance, the bound is %0d",
                       what, grant_latency_worst, LOCK_OP_BOUND));
      end
    end

    // Check that every denial was retried, and in time under load
    if (lost_text != "") fail(lost_text);
    for (int u = 0; u < UNITS; u++) begin
      count("retries per unit");
      if (unit_retries[u] - retries_before[u] != denials) begin
        fail($sformatf("%s: unit %0d sent %0d retries for %0d denials", what, u, unit_retries[u] - retries_before[u],
                       denials));
      end
      count("retry wait");
      if (unit_retries_late[u] != 0) begin
        fail($sformatf("%s: unit %0d sent %0d retries more than BACKOFF + %0d = %0d cycles after their denials, the worst after %0d",
                       what, u, unit_retries_late[u], RETRY_WAIT_MARGIN, retry_wait_limit, unit_retry_wait_worst[u]));
      end
    end
  endtask

  task automatic test_retry_wait();
    int idle_worst;
    int worst;

    configure(0, 1, 16, 1'b0);
    wait_lock_clear();
    latency_min = 2;
    latency_max = 2;
    offer_gap_percent = 0;
    rsp_ready_percent = 100;
    wait_timeout = RETRY_DENIALS * RETRY_LOST_CYCLES;
    cycle_limit = cycle + 4 * RETRY_DENIALS * RETRY_LOST_CYCLES;

    // Idle links, for the fixed part of the wait
    retry_phase(1'b0, 2, "idle links", idle_worst);
    $display("FIGURE retry_wait_idle %0d", idle_worst);

    // Every lane loaded
    retry_wait_limit = int'(ref_model.cfg.backoff) + RETRY_WAIT_MARGIN;
    retry_phase(1'b1, RETRY_DENIALS, "loaded lanes", worst);
    retry_wait_limit = 0;
    wait_timeout = 3000;
  endtask
