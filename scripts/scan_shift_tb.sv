// Scan shift testbench of one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table written for the level: CHAINS, and the lengths and inversions
  `include "scan_chains.svh"

  localparam int EXTRA = 128;
  localparam int DEPTH = 1024;
  localparam int READINGS = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Tile clock pins, each behind the shift clock by its own delay in ns
  logic clk_pin = 1'b0;
  logic clk_reg_pin = 1'b0;
  real clk_delay = 0.0;
  real clk_reg_delay = 0.0;
  real settle = 0.0;

  // Functional inputs stay open, because the scan inputs alone reach the flops in shift
`ifdef TILE
  gmu_tile dut (.clk(clk_pin), .clk_reg(clk_reg_pin), .rst_n(1'b1), .regs_rst_n(1'b1),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
  `DESIGN dut (.clk(clk_pin), .rst_n(1'b1),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Shift clock of 100 MHz, both tile clocks on it
  always #5 clk = ~clk;

  // Skew clk_reg against clk at the pins when asked, positive for clk_reg
  // late, as a tester may. A hop between the clocks then holds only
  // through its lockup latch.
  initial begin
    int skew;
    if (!$value$plusargs("clock_skew_ps=%d", skew)) skew = 0;
    if (skew > 0) clk_reg_delay = skew / 1000.0;
    else clk_delay = -skew / 1000.0;
    settle = clk_delay + clk_reg_delay;
    $display("scan_shift: clk_reg %0d ps after clk at the pins", skew);
  end
  always @(clk) clk_pin <= #(clk_delay) clk;
  always @(clk) clk_reg_pin <= #(clk_reg_delay) clk;

  // Check the test controls at every shift edge. The shift constraints
  // hold both at 1, and the func constraints drop the setup check of
  // scan_out, so the bench reads it only here.
  int control_edges = 0;
  int control_wrong = 0;

  always @(posedge clk) begin
    control_edges++;
    if (scan_en !== 1'b1 || scan_mode !== 1'b1) begin
      control_wrong++;
      if (control_wrong <= 10) $display("scan_shift: scan_en %b and scan_mode %b at shift edge %0d", scan_en, scan_mode,
        control_edges);
    end
  end

  bit pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  int longest;
  int cycles;
  int shifted;

  // Compare a flop with the bit that its place in the chain gives it. Each
  // stage inverts, so the flop at place n shows the bit driven n shifts
  // earlier, inverted n + 1 times. Every flop is read after each of the
  // last READINGS shifts, because two swapped neighbours hold the right
  // bits whenever the pattern alternates there.
  int order_checked = 0;
  int order_wrong = 0;
  int latches_checked = 0;

  task automatic order_bit(int port, int position, string name, logic value);
    logic expected;
    expected = pattern[port][shifted - 1 - position] ^ ((position + 1) % 2);
    order_checked++;
    if (value !== expected) begin
      order_wrong++;
      if (order_wrong <= 10) $display("scan_shift: %s, flop %0d of the chain at port %0d, holds %b instead of %b after shift %0d",
        name, position, port, value, expected, shifted);
    end
  endtask

  // Compare a lockup latch ahead of the flop at place n. It closed on the
  // last edge with the bit that flop took on it, not inverted.
  task automatic order_latch(int port, int position, string name, logic value);
    logic expected;
    expected = pattern[port][shifted - 1 - position] ^ (position % 2);
    latches_checked++;
    if (value !== expected) begin
      order_wrong++;
      if (order_wrong <= 10) $display("scan_shift: lockup latch %s, ahead of flop %0d of the chain at port %0d, holds %b instead of %b after shift %0d",
        name, position, port, value, expected, shifted);
    end
  endtask

  // Order of the flops, as the chain reports give it
  `include "scan_order.svh"

  function automatic string polarity(bit invert);
    if (invert) return "inverting";
    return "upright";
  endfunction

  // Name the length and polarity that the chain does shift with, if any
  task automatic report_match(int chain);
    for (int length = 1; length + EXTRA / 2 <= cycles; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit matched;
        matched = 1'b1;
        for (int index = 0; index + length - 1 < cycles; index++) begin
          if (observed[chain][index + length - 1] !== (pattern[chain][index] ^ invert[0])) matched = 1'b0;
        end
        if (matched) $display("scan_shift: chain at port %0d shifts as %0d flops, %s", chain, length,
          polarity(invert[0]));
      end
    end
  endtask

  initial begin
    int failed;
    int seed;
    int capture_at;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + EXTRA;
    if (cycles > DEPTH) begin
      $display("FAIL scan_shift: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // Draw a different random pattern for every chain
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < cycles; index++) pattern[chain][index] = $random(seed);
    end
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drop scan_en for one edge when asked, as a bad input for the control check
    if (!$value$plusargs("capture_at=%d", capture_at)) capture_at = -1;

    // Shift, driving each bit after a rising edge and reading scan_out after the next
    for (int index = 0; index < cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][index];
      scan_en = index != capture_at;
      @(posedge clk);
      #(1 + settle);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][index] = scan_out[chain];
      shifted = index + 1;
      if (shifted > cycles - READINGS) check_order;
    end
    scan_en = 1'b1;

    // A bit driven before edge k leaves the chain after edge k + length - 1
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      int compared;
      int unknown;
      errors = 0;
      unknown = 0;
      first = -1;
      compared = 0;
      for (int index = 0; index + lengths[chain] - 1 < cycles; index++) begin
        logic expected;
        logic seen;
        expected = pattern[chain][index] ^ inverts[chain];
        compared++;
        seen = observed[chain][index + lengths[chain] - 1];
        if (seen !== 1'b0 && seen !== 1'b1) unknown++;
        if (seen !== expected) begin
          if (first < 0) first = index;
          errors++;
        end
      end
      if (errors != 0) begin
        $display("scan_shift: chain at port %0d (%0d flops, %s) has %0d of %0d bits wrong, %0d unknown, first pattern bit %0d",
          chain, lengths[chain], polarity(inverts[chain]), errors, compared, unknown, first);
        report_match(chain);
        failed++;
      end else begin
        $display("scan_shift: chain at port %0d (%0d flops, %s) carried all %0d bits", chain, lengths[chain],
          polarity(inverts[chain]), compared);
      end
    end

    // Report the readings of every flop and latch where the reports place it
    if (order_wrong != 0) $display("scan_shift: %0d of %0d readings over the last %0d shifts do not hold the bit of their place in the reports",
      order_wrong, order_checked + latches_checked, READINGS);
    else $display("scan_shift: all %0d flops and %0d lockup latches hold the bit of their place in the reports after each of the last %0d shifts",
      order_checked / READINGS, latches_checked / READINGS, READINGS);

    if (control_wrong != 0) $display("scan_shift: scan_en or scan_mode off at %0d of %0d shift edges", control_wrong,
      control_edges);
    else $display("scan_shift: scan_en and scan_mode at 1 on all %0d shift edges", control_edges);

    if (failed != 0 || order_wrong != 0 || control_wrong != 0)
      $display("FAIL scan_shift: %0d of %0d chains do not shift their pattern, %0d readings out of place, %0d shift edges with a control off",
        failed, CHAINS, order_wrong, control_wrong);
    else $display("PASS scan_shift: %0d chains shift their pattern through %0d flops and %0d lockup latches in order", CHAINS,
      order_checked / READINGS, latches_checked / READINGS);
    $finish;
  end

endmodule
