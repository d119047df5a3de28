// Register block testbench
module registers_tb;

  import gmu_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        regs_rst_n = 1'b0;
  logic        clk_reset_sync_n;
  logic        clk_reset_n;
  logic        config_reset_n;
  logic        regs_reset_n;
  logic        regs_awvalid = 1'b0;
  logic        regs_awready;
  logic [7:0]  regs_awaddr = '0;
  logic        regs_wvalid = 1'b0;
  logic        regs_wready;
  logic [31:0] regs_wdata = '0;
  logic [3:0]  regs_wstrb = '0;
  logic        regs_bvalid;
  logic        regs_bready = 1'b0;
  logic [1:0]  regs_bresp;
  logic        regs_arvalid = 1'b0;
  logic        regs_arready;
  logic [7:0]  regs_araddr = '0;
  logic        regs_rvalid;
  logic        regs_rready = 1'b0;
  logic [31:0] regs_rdata;
  logic [1:0]  regs_rresp;
  logic [15:0] drop_count;
  logic [4:0]  dropped = '0;
  logic [6:0]  node_id;
  logic [2:0]  node_bits;
  logic [9:0]  backoff;
  logic [KEY_MASKS*GRANULE_BITS-1:0] key_mask;
  logic        write_strobe;
  logic [5:0]  write_offset;
  logic [31:0] write_value;
  logic [6:0]  east_node_id;
  logic [2:0]  east_node_bits;
  logic [9:0]  east_backoff;
  logic [KEY_MASKS*GRANULE_BITS-1:0] east_key_mask;

  int passed = 0;
  int failed = 0;
  int copy_cycles = 0;
  int copy_mismatches = 0;
  bit config_reset_seen = 1'b0;
  int write_handshakes = 0;
  int read_handshakes = 0;
  bit watch_responses = 1'b0;
  int write_handshakes_base = 0;
  int read_handshakes_base = 0;
  int stray_write_responses = 0;
  int stray_read_responses = 0;

  localparam int LAST_INDEX = 4 + 2 * KEY_MASKS - 1;

  // Resets as the tile synchronizes them
  gmu_sync2 u_clk_reset_sync (.clk(clk), .d(rst_n), .q(clk_reset_sync_n));

  always_ff @(posedge clk) begin
    clk_reset_n <= clk_reset_sync_n;
  end

  gmu_sync2 u_config_reset_sync (.clk(clk_reg), .d(rst_n), .q(config_reset_n));
  gmu_sync2 u_regs_reset_sync (.clk(clk_reg), .d(regs_rst_n), .q(regs_reset_n));

  gmu_tile_registers dut (
    .clk_reg      (clk_reg),
    .config_rst_n (config_reset_n),
    .port_rst_n   (config_reset_n & regs_reset_n),
    .regs_awvalid (regs_awvalid),
    .regs_awready (regs_awready),
    .regs_awaddr  (regs_awaddr),
    .regs_wvalid  (regs_wvalid),
    .regs_wready  (regs_wready),
    .regs_wdata   (regs_wdata),
    .regs_wstrb   (regs_wstrb),
    .regs_bvalid  (regs_bvalid),
    .regs_bready  (regs_bready),
    .regs_bresp   (regs_bresp),
    .regs_arvalid (regs_arvalid),
    .regs_arready (regs_arready),
    .regs_araddr  (regs_araddr),
    .regs_rvalid  (regs_rvalid),
    .regs_rready  (regs_rready),
    .regs_rdata   (regs_rdata),
    .regs_rresp   (regs_rresp),
    .drop_count   (drop_count),
    .write_strobe (write_strobe),
    .write_offset (write_offset),
    .write_value  (write_value),
    .node_id      (node_id),
    .node_bits    (node_bits),
    .backoff      (backoff),
    .key_mask     (key_mask)
  );

  // East copy, wired as in the tile
  gmu_tile_config u_config_east (
    .clk_reg      (clk_reg),
    .rst_n        (config_reset_n),
    .write_strobe (write_strobe),
    .write_offset (write_offset),
    .write_value  (write_value),
    .node_id      (east_node_id),
    .node_bits    (east_node_bits),
    .backoff      (east_backoff),
    .key_mask     (east_key_mask)
  );

  gmu_tile_drop_counter u_drop_counter (
    .clk     (clk),
    .rst_n   (clk_reset_n),
    .dropped (dropped),
    .count   (drop_count)
  );

  // Register clock is the main clock divided by two, edges aligned
  always #5 clk = ~clk;

  always @(posedge clk) begin
    clk_reg <= ~clk_reg;
  end

  // Compare the two copies between every pair of clk_reg edges, from the
  // first configuration reset on
  always @(negedge clk_reg) begin
    if (!config_reset_n) begin
      config_reset_seen <= 1'b1;
    end
    if (config_reset_seen) begin
      copy_cycles++;
      if ({east_node_id, east_node_bits, east_backoff, east_key_mask} !== {node_id, node_bits, backoff, key_mask}) begin
        copy_mismatches++;
        if (copy_mismatches <= 5) begin
          $display("FAIL copies differ at %0t: west %h %h %h, east %h %h %h", $time,
                   node_id, node_bits, backoff, east_node_id, east_node_bits, east_backoff);
        end
      end
    end
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic register_cycles(input int count);
    repeat (count) @(posedge clk_reg);
    #1;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp);
    int timeout = 0;
    regs_awvalid = 1'b1;
    regs_awaddr = addr;
    regs_wvalid = 1'b1;
    regs_wdata = data;
    regs_wstrb = strobe;
    @(posedge clk_reg);
    while (!(regs_awready && regs_wready) && timeout < 20) begin
      @(posedge clk_reg);
      timeout++;
    end
    #1;
    regs_awvalid = 1'b0;
    regs_wvalid = 1'b0;
    regs_bready = 1'b1;
    timeout = 0;
    while (!regs_bvalid && timeout < 20) begin
      register_cycles(1);
      timeout++;
    end
    check(regs_bvalid == 1'b1, "write answered");
    resp = regs_bresp;
    register_cycles(1);
    regs_bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int timeout = 0;
    regs_arvalid = 1'b1;
    regs_araddr = addr;
    @(posedge clk_reg);
    while (!regs_arready && timeout < 20) begin
      @(posedge clk_reg);
      timeout++;
    end
    #1;
    regs_arvalid = 1'b0;
    regs_rready = 1'b1;
    timeout = 0;
    while (!regs_rvalid && timeout < 20) begin
      register_cycles(1);
      timeout++;
    end
    check(regs_rvalid == 1'b1, "read answered");
    data = regs_rdata;
    resp = regs_rresp;
    register_cycles(1);
    regs_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    read(addr, data, resp);
    check(resp == OKAY && data == expected, name);
    if (data != expected) begin
      $display("  read 0x%02h gave 0x%08h, expected 0x%08h", addr, data, expected);
    end
  endtask

  // Word of one register as a copy holds it
  function automatic logic [31:0] copy_word(input logic [6:0] id, input logic [2:0] bits, input logic [9:0] retry,
                                            input logic [KEY_MASKS*GRANULE_BITS-1:0] masks, input int index);
    copy_word = '0;
    case (index)
      0: copy_word[6:0] = id;
      1: copy_word[2:0] = bits;
      2: copy_word[9:0] = retry;
      3: copy_word = '0;
      default: begin
        if (index % 2 == 0) begin
          copy_word = masks[GRANULE_BITS*((index - 4) / 2) +: 32];
        end else begin
          copy_word[9:0] = masks[GRANULE_BITS*((index - 4) / 2) + 32 +: 10];
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] west_word(input int index);
    return copy_word(node_id, node_bits, backoff, key_mask, index);
  endfunction

  function automatic logic [31:0] east_word(input int index);
    return copy_word(east_node_id, east_node_bits, east_backoff, east_key_mask, index);
  endfunction

  function automatic logic [31:0] used_bits(input int index);
    case (index)
      0: return 32'h0000_007f;
      1: return 32'h0000_0007;
      2: return 32'h0000_03ff;
      3: return 32'h0000_0000;
      default: return index % 2 == 0 ? 32'hffff_ffff : 32'h0000_03ff;
    endcase
  endfunction

  // Count handshakes as the master sees them, and responses to none
  always @(posedge clk_reg) begin
    if (watch_responses && regs_bvalid && write_handshakes == write_handshakes_base) begin
      stray_write_responses++;
    end
    if (watch_responses && regs_rvalid && read_handshakes == read_handshakes_base) begin
      stray_read_responses++;
    end
    if (regs_awvalid && regs_awready && regs_wvalid && regs_wready) begin
      write_handshakes++;
    end
    if (regs_arvalid && regs_arready) begin
      read_handshakes++;
    end
  end

  // Offer a write of KEY_MASK0_LO and assert one reset pin on each of the
  // clk_reg cycles around it. After the release, both copies must hold the
  // new value exactly when the master saw the handshake (regs_rst_n), or
  // their reset value (rst_n).
  task automatic sweep_reset_against_write(input bit main_reset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    int          handshakes_before;
    bit          taken;
    bit          answered;
    int          dropped_writes = 0;
    int          unanswered_writes = 0;
    logic [1:0]  resp;

    for (int lead = -3; lead <= 2; lead++) begin
      old_value = 32'h0f0f_0000 | 32'(lead + 3);
      new_value = 32'hf0f0_0000 | 32'(lead + 3);
      write(8'h10, old_value, 4'hf, resp);
      check(west_word(4) == old_value && east_word(4) == old_value, "value before the reset in both copies");
      regs_bready = 1'b0;
      handshakes_before = write_handshakes;
      answered = 1'b0;
      for (int step = 0; step < 10; step++) begin
        @(negedge clk_reg);
        if (step == 3 + lead) begin
          if (main_reset) rst_n = 1'b0;
          else regs_rst_n = 1'b0;
        end
        if (step == 3) begin
          regs_awvalid = 1'b1;
          regs_wvalid = 1'b1;
          regs_awaddr = 8'h10;
          regs_wdata = new_value;
          regs_wstrb = 4'hf;
        end
        if (write_handshakes != handshakes_before) begin
          regs_awvalid = 1'b0;
          regs_wvalid = 1'b0;
        end
        if (regs_bvalid) answered = 1'b1;
      end
      regs_awvalid = 1'b0;
      regs_wvalid = 1'b0;
      taken = write_handshakes != handshakes_before;
      check(regs_bvalid == 1'b0 && regs_awready == 1'b0, "port quiet in reset");
      @(negedge clk_reg);
      rst_n = 1'b1;
      regs_rst_n = 1'b1;
      register_cycles(4);
      if (main_reset) expected = '0;
      else expected = taken ? new_value : old_value;
      check(west_word(4) == expected && east_word(4) == expected, "write meeting a reset, both copies");
      expect_read(8'h10, expected, "write meeting a reset, read back");
      $display("  reset %0d cycles from the write: handshake %0d, response %0d, KEY_MASK0_LO 0x%08h in both copies",
               lead, taken, answered, west_word(4));
      if (!taken) dropped_writes++;
      if (taken && !answered) unanswered_writes++;
    end
    check(dropped_writes > 0 && (main_reset || unanswered_writes > 0),
          "the sweep met the write before and at its handshake");
  endtask

  function automatic logic [31:0] reset_word(input int index);
    return index == 2 ? 32'd16 : 32'd0;
  endfunction

  // Another mapped offset, for the bus while a valid is low
  function automatic logic [7:0] other_offset(input logic [7:0] addr);
    logic [7:0] offset;
    do begin
      offset = 8'(4 * $urandom_range(LAST_INDEX));
    end while (offset == addr);
    return offset;
  endfunction

  function automatic logic [3:0] other_strobe(input logic [3:0] strobe);
    logic [3:0] other;
    do begin
      other = 4'($urandom_range(15, 1));
    end while (other == strobe);
    return other;
  endfunction

  task automatic fill_registers();
    logic [1:0] resp;
    for (int index = 0; index <= LAST_INDEX; index++) begin
      if (index != 3) write(8'(4 * index), $urandom, 4'hf, resp);
    end
  endtask

  // Offer a write, a read or both, and assert a reset pin a few cycles later. The master is held in reset
  // with it, so from that cycle it drives its valids low and another address, data and strobes, while the
  // slave's ready may still be high. No transfer takes place without a handshake.
  task automatic sweep_offers_dropped_by_reset(input int trials);
    localparam int SHOWN = 6;
    logic [31:0] earlier [LAST_INDEX + 1];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [7:0]  addr;
    logic [7:0]  read_addr;
    logic [3:0]  strobe;
    int          target;
    int          kind;
    int          lead;
    int          hold;
    bit          main_reset;
    bit          offer_write;
    bit          offer_read;
    bit          in_reset;
    bit          write_taken;
    bit          read_taken;
    bit          bad;
    int          shown = 0;
    int          changed_trials = 0;
    int          stray_trials = 0;
    int          met = 0;
    int          taken_count = 0;
    int          kept_count = 0;
    int          dropped_while_ready = 0;
    logic [1:0]  resp;
    string       text;
    string       pin;

    fill_registers();
    for (int trial = 0; trial < trials; trial++) begin
      // Pick the offers, the reset pin and its timing
      kind = $urandom_range(2);
      offer_write = kind != 1;
      offer_read = kind != 0;
      main_reset = $urandom_range(7) == 0;
      pin = main_reset ? "rst_n" : "regs_rst_n";
      lead = $urandom_range(3, 0);
      hold = $urandom_range(6, 3);
      target = $urandom_range(LAST_INDEX);
      addr = 8'(4 * target);
      if ($urandom_range(9) == 0) begin
        addr = $urandom_range(1) ? addr | 8'($urandom_range(3, 1)) : 8'(8'h48 + 4 * $urandom_range(13));
      end
      data = $urandom;
      strobe = 4'($urandom_range(15, 1));
      read_addr = 8'(4 * $urandom_range(LAST_INDEX));
      for (int index = 0; index <= LAST_INDEX; index++) earlier[index] = west_word(index);
      old_value = earlier[target];
      new_value = old_value;
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (strobe[byte_lane]) new_value[8*byte_lane +: 8] = data[8*byte_lane +: 8];
      end
      new_value &= used_bits(target);
      if (addr != 8'(4 * target)) new_value = old_value;

      // Offer, then reset the port with the master
      write_handshakes_base = write_handshakes;
      read_handshakes_base = read_handshakes;
      stray_write_responses = 0;
      stray_read_responses = 0;
      watch_responses = 1'b1;
      regs_bready = 1'b1;
      regs_rready = 1'b1;
      in_reset = 1'b0;
      for (int step = 0; step <= lead + hold + 6; step++) begin
        @(negedge clk_reg);
        if (step == 0) begin
          regs_awvalid = offer_write;
          regs_wvalid = offer_write;
          regs_awaddr = addr;
          regs_wdata = data;
          regs_wstrb = strobe;
          regs_arvalid = offer_read;
          regs_araddr = read_addr;
        end
        if (step == lead + 1) begin
          if (main_reset) rst_n = 1'b0;
          else regs_rst_n = 1'b0;
          in_reset = 1'b1;
          if (regs_awvalid && regs_awready) dropped_while_ready++;
        end
        if (step == lead + 1 + hold) begin
          rst_n = 1'b1;
          regs_rst_n = 1'b1;
          in_reset = 1'b0;
        end
        if (in_reset || write_handshakes != write_handshakes_base) begin
          regs_awvalid = 1'b0;
          regs_wvalid = 1'b0;
        end
        if (in_reset || read_handshakes != read_handshakes_base) regs_arvalid = 1'b0;
        if (!regs_awvalid) begin
          regs_awaddr = other_offset(addr);
          regs_wdata = $urandom;
          if (regs_wdata == data) regs_wdata = ~data;
          regs_wstrb = other_strobe(strobe);
        end
        if (!regs_arvalid) regs_araddr = other_offset(read_addr);
      end
      write_taken = write_handshakes != write_handshakes_base;
      read_taken = read_handshakes != read_handshakes_base;
      watch_responses = 1'b0;
      regs_bready = 1'b0;
      regs_rready = 1'b0;
      register_cycles(2);

      // Every register but the addressed one is unchanged, and the addressed one is old or new
      bad = 1'b0;
      text = "";
      for (int index = 0; index <= LAST_INDEX; index++) begin
        if (main_reset) begin
          expected = reset_word(index);
        end else begin
          expected = earlier[index];
          if (offer_write && index == target && write_taken) expected = new_value;
        end
        if (!main_reset && offer_write && index == target && !write_taken &&
            (west_word(index) == old_value || west_word(index) == new_value)) begin
          continue;
        end
        if (west_word(index) != expected || east_word(index) != expected) begin
          bad = 1'b1;
          text = {text, $sformatf(" word 0x%02h was 0x%08h, now 0x%08h west and 0x%08h east;", 4 * index,
                                  earlier[index], west_word(index), east_word(index))};
        end
      end
      if (!main_reset && offer_write && !write_taken && addr == 8'(4 * target) && new_value != old_value) begin
        met++;
        if (west_word(target) == new_value) taken_count++;
        else kept_count++;
      end
      if (bad) changed_trials++;
      if (stray_write_responses != 0 || stray_read_responses != 0) stray_trials++;
      if ((bad || stray_write_responses != 0 || stray_read_responses != 0) && shown < SHOWN) begin
        shown++;
        $display("FAIL trial %0d: %s%s, %s %0d cycles after the offer: handshakes write %0d read %0d, %0d B and %0d R%s;%s",
                 trial, offer_write ? $sformatf("write of 0x%08h strobe %b to 0x%02h", data, strobe, addr) : "no write",
                 offer_read ? $sformatf(", read of 0x%02h", read_addr) : "", pin, lead + 1, write_taken, read_taken,
                 stray_write_responses, stray_read_responses, " without one", text);
      end

      // The port answers again, and the bus reads what the copies hold
      if (offer_write && addr == 8'(4 * target) && target != 3) begin
        expect_read(addr, west_word(target), "addressed register read back after the reset");
      end
      if (main_reset) fill_registers();
    end
    $display("  %0d trials: %0d changed a register they did not address, %0d answered a transfer never made",
             trials, changed_trials, stray_trials);
    $display("  %0d write offers dropped while the slave was ready", dropped_while_ready);
    $display("  %0d dropped writes that would change their register: %0d taken, %0d not", met, taken_count, kept_count);
    check(changed_trials == 0, "offers dropped by a reset change no other register");
    check(stray_trials == 0, "offers dropped by a reset get no response");
    check(met > 0, "the sweep dropped writes before their handshake");
  endtask

  // Count edges of clk_reg from a reset pin change to a change of an output
  task automatic edges_until(ref logic signal, input logic level, output int edges);
    edges = 0;
    while (signal !== level && edges < 10) begin
      @(posedge clk_reg);
      edges++;
      #1;
    end
  endtask

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    int          edges;
    logic [31:0] model [LAST_INDEX + 1];

    $display("registers_tb: reset values");
    register_cycles(4);
    check(regs_awready == 1'b0 && regs_arready == 1'b0 && regs_bvalid == 1'b0 && regs_rvalid == 1'b0,
          "port quiet in reset");
    @(negedge clk_reg);
    rst_n = 1'b1;
    regs_rst_n = 1'b1;
    register_cycles(3);
    expect_read(8'h00, 32'd0, "NODE_ID resets to 0");
    expect_read(8'h04, 32'd0, "NODE_BITS resets to 0");
    expect_read(8'h08, 32'd16, "BACKOFF resets to 16");
    expect_read(8'h0c, 32'd0, "DROP_COUNT resets to 0");
    for (int mask = 0; mask < KEY_MASKS; mask++) begin
      expect_read(8'(8'h10 + 8 * mask), 32'd0, "KEY_MASK low resets to 0");
      expect_read(8'(8'h14 + 8 * mask), 32'd0, "KEY_MASK high resets to 0");
    end

    $display("registers_tb: writes, unused bits and byte strobes");
    write(8'h00, 32'hffff_ffab, 4'hf, resp);
    check(resp == OKAY && node_id == 7'h2b, "NODE_ID written");
    expect_read(8'h00, 32'h0000_002b, "NODE_ID unused bits read zero");
    write(8'h04, 32'hffff_ffff, 4'hf, resp);
    expect_read(8'h04, 32'h0000_0007, "NODE_BITS keeps bits 2:0");
    write(8'h08, 32'h0000_03ff, 4'h1, resp);
    expect_read(8'h08, 32'h0000_00ff, "BACKOFF low byte only");
    write(8'h08, 32'h0000_0200, 4'h2, resp);
    expect_read(8'h08, 32'h0000_02ff, "BACKOFF high byte only");
    check(backoff == 10'h2ff && east_backoff == 10'h2ff, "BACKOFF value to the units");
    for (int mask = 0; mask < KEY_MASKS; mask++) begin
      write(8'(8'h10 + 8 * mask), 32'h1357_9bdf ^ (32'h1111_1111 * mask), 4'hf, resp);
      write(8'(8'h14 + 8 * mask), 32'hffff_fc00 | 32'(mask * 37), 4'h3, resp);
    end
    for (int mask = 0; mask < KEY_MASKS; mask++) begin
      expect_read(8'(8'h10 + 8 * mask), 32'h1357_9bdf ^ (32'h1111_1111 * mask), "KEY_MASK low read back");
      expect_read(8'(8'h14 + 8 * mask), 32'(mask * 37), "KEY_MASK high keeps bits 9:0");
      check(key_mask[GRANULE_BITS*mask +: GRANULE_BITS] == {10'(mask * 37), 32'h1357_9bdf ^ (32'h1111_1111 * mask)},
            "key mask packed for the units");
      check(east_key_mask[GRANULE_BITS*mask +: GRANULE_BITS] == key_mask[GRANULE_BITS*mask +: GRANULE_BITS],
            "key mask in the east copy");
    end
    write(8'h10, 32'haa00_0000, 4'h8, resp);
    expect_read(8'h10, 32'haa57_9bdf, "KEY_MASK0 top byte only");

    $display("registers_tb: SLVERR changes nothing");
    write(8'h01, 32'h11, 4'hf, resp);
    check(resp == SLVERR && node_id == 7'h2b, "misaligned write");
    write(8'h48, 32'h11, 4'hf, resp);
    check(resp == SLVERR, "write past the map");
    write(8'hfc, 32'h11, 4'hf, resp);
    check(resp == SLVERR, "write to the last word");
    read(8'h4c, data, resp);
    check(resp == SLVERR && data == '0, "read past the map");
    read(8'h06, data, resp);
    check(resp == SLVERR, "misaligned read");
    write(8'h0c, 32'hffff, 4'hf, resp);
    expect_read(8'h0c, 32'd0, "DROP_COUNT is read only");

    $display("registers_tb: DROP_COUNT counts every source and saturates");
    @(negedge clk);
    dropped = 5'b10110;
    @(negedge clk);
    dropped = 5'b00001;
    @(negedge clk);
    dropped = 5'b00000;
    register_cycles(2);
    expect_read(8'h0c, 32'd4, "four drops counted");
    dropped = 5'b11111;
    repeat (13200) @(negedge clk);
    dropped = 5'b00000;
    register_cycles(2);
    expect_read(8'h0c, 32'h0000_ffff, "DROP_COUNT saturates");

    $display("registers_tb: regs_rst_n alone keeps the configuration");
    regs_arvalid = 1'b1;
    regs_araddr = 8'h00;
    while (!regs_rvalid) register_cycles(1);
    regs_arvalid = 1'b0;
    check(regs_rvalid == 1'b1, "read response held");
    @(negedge clk);
    regs_rst_n = 1'b0;
    edges_until(regs_rvalid, 1'b0, edges);
    check(edges == 3, "RVALID low from edge 3 of regs_rst_n");
    register_cycles(3);
    @(negedge clk_reg);
    regs_rst_n = 1'b1;
    check(node_id == 7'h2b && backoff == 10'h2ff && drop_count == 16'hffff, "configuration and count kept");
    check(east_node_id == 7'h2b && east_backoff == 10'h2ff, "east copy kept");
    regs_arvalid = 1'b1;
    regs_araddr = 8'h08;
    edges_until(regs_arready, 1'b1, edges);
    check(edges == 3, "ARREADY may rise from edge 3 after release");
    register_cycles(1);
    regs_arvalid = 1'b0;
    check(regs_rvalid && regs_rdata == 32'h2ff, "first read after regs_rst_n");
    regs_rready = 1'b1;
    register_cycles(1);
    regs_rready = 1'b0;

    $display("registers_tb: rst_n resets configuration and count");
    regs_awvalid = 1'b1;
    regs_wvalid = 1'b1;
    regs_awaddr = 8'h00;
    regs_wdata = 32'h55;
    regs_wstrb = 4'hf;
    edges_until(regs_awready, 1'b1, edges);
    register_cycles(1);
    regs_awvalid = 1'b0;
    regs_wvalid = 1'b0;
    check(regs_bvalid == 1'b1, "write response held");
    @(negedge clk_reg);
    rst_n = 1'b0;
    edges_until(regs_bvalid, 1'b0, edges);
    check(edges == 3, "BVALID low from edge 3 of rst_n");
    register_cycles(4);
    check(node_id == 7'd0 && node_bits == 3'd0 && backoff == 10'd16 && key_mask == '0 && drop_count == 16'd0,
          "rst_n restores reset values");
    check(east_node_id == 7'd0 && east_node_bits == 3'd0 && east_backoff == 10'd16 && east_key_mask == '0,
          "rst_n restores the east copy");
    @(negedge clk_reg);
    rst_n = 1'b1;
    regs_awvalid = 1'b1;
    regs_wvalid = 1'b1;
    regs_awaddr = 8'h04;
    regs_wdata = 32'h5;
    edges_until(regs_awready, 1'b1, edges);
    check(edges == 3, "AWREADY may rise from edge 3 after rst_n");
    register_cycles(1);
    regs_awvalid = 1'b0;
    regs_wvalid = 1'b0;
    check(regs_bvalid && regs_bresp == OKAY && node_bits == 3'd0 && east_node_bits == 3'd0,
          "first write after rst_n answered, copies not yet written");
    regs_bready = 1'b1;
    register_cycles(1);
    regs_bready = 1'b0;
    check(node_bits == 3'd5 && east_node_bits == 3'd5, "first write after rst_n in both copies one edge later");

    $display("registers_tb: partial writes reach both copies alike");
    write(8'h28, 32'h1234_5678, 4'hf, resp);
    write(8'h28, 32'h0000_beef, 4'h3, resp);
    check(key_mask[GRANULE_BITS*3 +: 32] == 32'h1234_beef && east_key_mask[GRANULE_BITS*3 +: 32] == 32'h1234_beef,
          "KEY_MASK3_LO low half written in both copies");
    expect_read(8'h28, 32'h1234_beef, "KEY_MASK3_LO read after a low half write");
    for (int index = 0; index <= LAST_INDEX; index++) begin
      read(8'(4 * index), data, resp);
      model[index] = data;
    end
    for (int index = 0; index <= LAST_INDEX; index++) begin
      if (index == 3) continue;
      for (int strobe = 0; strobe < 16; strobe++) begin
        data = $urandom;
        write(8'(4 * index), data, 4'(strobe), resp);
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
          if (strobe[byte_lane]) begin
            model[index][8*byte_lane +: 8] = data[8*byte_lane +: 8];
          end
        end
        model[index] &= used_bits(index);
        check(resp == OKAY && west_word(index) == model[index] && east_word(index) == model[index],
              "strobed write in both copies");
        if (west_word(index) != model[index] || east_word(index) != model[index]) begin
          $display("  word %0d strobe %b: west 0x%08h, east 0x%08h, expected 0x%08h", index, 4'(strobe),
                   west_word(index), east_word(index), model[index]);
        end
      end
    end
    for (int index = 0; index <= LAST_INDEX; index++) begin
      if (index != 3) begin
        expect_read(8'(4 * index), model[index], "strobed write read back");
      end
    end

    $display("registers_tb: writes meeting regs_rst_n, taken by both copies or by neither");
    sweep_reset_against_write(1'b0);

    $display("registers_tb: writes meeting rst_n");
    sweep_reset_against_write(1'b1);

    $display("registers_tb: offers dropped by the master's reset, another payload on the bus");
    sweep_offers_dropped_by_reset(400);

    check(copy_cycles > 1000 && copy_mismatches == 0, "copies equal between every pair of clk_reg edges");
    $display("registers_tb: copies compared over %0d clk_reg cycles, %0d differed", copy_cycles, copy_mismatches);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
