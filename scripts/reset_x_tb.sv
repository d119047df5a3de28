// Four-state reset testbench of the tile netlist
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic regs_rst_n = 1'b0;

  logic [31:0] core_req_valid = '0;
  logic [31:0] core_req_ready;
  logic [4095:0] core_req_data = '0;
  logic [31:0] core_rsp_valid;
  logic [31:0] core_rsp_ready = '1;
  logic [2303:0] core_rsp_data;
  logic [31:0] core_irq;
  logic [31:0] core_next_valid;
  logic [127:0] core_next_tid;

  logic noc_up;
  logic noc_peer_up = 1'b0;
  logic noc_tx_valid;
  logic noc_tx_vc;
  logic [127:0] noc_tx_flit;
  logic [1:0] noc_tx_credit = '0;
  logic noc_rx_valid = 1'b0;
  logic noc_rx_vc = 1'b0;
  logic [127:0] noc_rx_flit = '0;
  logic [1:0] noc_rx_credit;

  logic mem_awvalid;
  logic mem_awready = 1'b1;
  logic [5:0] mem_awid;
  logic [34:0] mem_awaddr;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;
  logic mem_wvalid;
  logic mem_wready = 1'b1;
  logic [63:0] mem_wdata;
  logic [7:0] mem_wstrb;
  logic mem_wlast;
  logic mem_bvalid = 1'b0;
  logic mem_bready;
  logic [5:0] mem_bid = '0;
  logic [1:0] mem_bresp = '0;
  logic mem_arvalid;
  logic mem_arready = 1'b1;
  logic [5:0] mem_arid;
  logic [34:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_rvalid = 1'b0;
  logic mem_rready;
  logic [5:0] mem_rid = '0;
  logic [63:0] mem_rdata = '0;
  logic [1:0] mem_rresp = '0;
  logic mem_rlast = 1'b0;

  logic regs_awvalid = 1'b0;
  logic regs_awready;
  logic [7:0] regs_awaddr = '0;
  logic regs_wvalid = 1'b0;
  logic regs_wready;
  logic [31:0] regs_wdata = '0;
  logic [3:0] regs_wstrb = '0;
  logic regs_bvalid;
  logic regs_bready = 1'b1;
  logic [1:0] regs_bresp;
  logic regs_arvalid = 1'b0;
  logic regs_arready;
  logic [7:0] regs_araddr = '0;
  logic regs_rvalid;
  logic regs_rready = 1'b1;
  logic [31:0] regs_rdata;
  logic [1:0] regs_rresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [48:0] scan_in = '0;
  logic [48:0] scan_out;

  gmu_tile dut (.*);

  // Clocks, rising edges aligned
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CLK_PERIOD) clk_reg = ~clk_reg;

  // Control outputs, in the order that they are reported
  localparam int SIGNALS = 17;
  string names [SIGNALS] = '{"core_req_ready", "core_rsp_valid", "core_irq", "core_next_valid",
    "noc_up", "noc_tx_valid", "noc_rx_credit",
    "mem_awvalid", "mem_wvalid", "mem_bready", "mem_arvalid", "mem_rready",
    "regs_awready", "regs_wready", "regs_bvalid", "regs_arready", "regs_rvalid"};

  function automatic logic [31:0] sample(int index);
    case (index)
      0: return core_req_ready;
      1: return core_rsp_valid;
      2: return core_irq;
      3: return core_next_valid;
      4: return {31'b0, noc_up};
      5: return {31'b0, noc_tx_valid};
      6: return {30'b0, noc_rx_credit};
      7: return {31'b0, mem_awvalid};
      8: return {31'b0, mem_wvalid};
      9: return {31'b0, mem_bready};
      10: return {31'b0, mem_arvalid};
      11: return {31'b0, mem_rready};
      12: return {31'b0, regs_awready};
      13: return {31'b0, regs_wready};
      14: return {31'b0, regs_bvalid};
      15: return {31'b0, regs_arready};
      16: return {31'b0, regs_rvalid};
      default: return 'x;
    endcase
  endfunction

  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  logic [31:0] first_value [SIGNALS];
  int cycle = 0;
  bit checking = 1'b0;

  // Sample every control output at the falling edge once both resets are released
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(sample(index))) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            first_value[index] = sample(index);
          end
          unknown_cycles[index]++;
        end
      end
      cycle++;
    end
  end

  initial begin
    int failed;
    for (int index = 0; index < SIGNALS; index++) unknown_cycles[index] = 0;

    // Hold both resets, then release them on a clk_reg edge
    $display("reset_x: both resets asserted for %0d clk_reg cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    regs_rst_n = 1'b1;
    noc_peer_up = 1'b1;
    $display("reset_x: resets released at %0t ps, inputs idle", $time);

    // Watch the idle tile
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("reset_x: %s unknown in %0d of %0d cycles, first at cycle %0d as %b", names[index],
          unknown_cycles[index], cycle, first_unknown[index], first_value[index]);
        failed++;
      end else begin
        $display("reset_x: %s known in all %0d cycles, now %b", names[index], cycle, sample(index));
      end
    end
    if (failed != 0) $display("FAIL reset_x: %0d of %0d control outputs unknown after reset", failed, SIGNALS);
    else $display("PASS reset_x: %0d control outputs known in %0d idle cycles after reset", SIGNALS, cycle);
    $finish;
  end

endmodule
