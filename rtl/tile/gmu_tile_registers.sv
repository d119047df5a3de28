// Register block
module gmu_tile_registers
  import gmu_pkg::*;
(
  input  logic                                clk_reg,
  input  logic                                config_rst_n,
  input  logic                                port_rst_n,

  // AXI4-Lite slave
  input  logic                                regs_awvalid,
  output logic                                regs_awready,
  input  logic [7:0]                          regs_awaddr,
  input  logic                                regs_wvalid,
  output logic                                regs_wready,
  input  logic [31:0]                         regs_wdata,
  input  logic [3:0]                          regs_wstrb,
  output logic                                regs_bvalid,
  input  logic                                regs_bready,
  output logic [1:0]                          regs_bresp,
  input  logic                                regs_arvalid,
  output logic                                regs_arready,
  input  logic [7:0]                          regs_araddr,
  output logic                                regs_rvalid,
  input  logic                                regs_rready,
  output logic [31:0]                         regs_rdata,
  output logic [1:0]                          regs_rresp,

  // Dropped responses, counted on clk
  input  logic [15:0]                         drop_count,

  // Write bus to the east configuration copy
  output logic                                write_strobe,
  output logic [5:0]                          write_offset,
  output logic [31:0]                         write_value,

  // Configuration values of the west copy
  output logic [6:0]                          node_id,
  output logic [2:0]                          node_bits,
  output logic [9:0]                          backoff,
  output logic [KEY_MASKS*GRANULE_BITS-1:0]   key_mask
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word index of each register, byte offset divided by four
  localparam logic [5:0] INDEX_NODE_ID = 6'h00;
  localparam logic [5:0] INDEX_NODE_BITS = 6'h01;
  localparam logic [5:0] INDEX_BACKOFF = 6'h02;
  localparam logic [5:0] INDEX_DROP_COUNT = 6'h03;
  localparam logic [5:0] INDEX_KEY_MASK = 6'h04;
  localparam logic [5:0] INDEX_LAST = INDEX_KEY_MASK + 6'(2 * KEY_MASKS) - 6'd1;

  logic [31:0] config_word [64];
  logic        write_ready;
  logic        write_handshake;
  logic        read_ready;
  logic        read_handshake;
  logic [5:0]  write_index;
  logic        write_error;
  logic        write_enable;
  logic [31:0] write_merged;
  logic [5:0]  west_offset;
  logic [31:0] west_value;
  logic [5:0]  read_index;
  logic        read_error;
  logic [31:0] read_value;

  // Take a write when AW and W are both valid. Ready rises for one cycle
  // after both are seen. A master in reset can drop its valids in that
  // cycle, so nothing is committed or answered without the handshake, and
  // the ready falls again either way.
  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      write_ready <= 1'b0;
      regs_bvalid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & regs_awvalid & regs_wvalid & ~regs_bvalid;
      if (write_handshake) begin
        regs_bvalid <= 1'b1;
      end else if (regs_bready) begin
        regs_bvalid <= 1'b0;
      end
    end
  end

  assign regs_awready = write_ready;
  assign regs_wready = write_ready;
  assign write_handshake = write_ready & regs_awvalid & regs_wvalid;

  // Decode the write address
  assign write_index = regs_awaddr[7:2];
  assign write_error = (regs_awaddr[1:0] != 2'b00) | (write_index > INDEX_LAST);
  assign write_enable = write_handshake & ~write_error;

  always_ff @(posedge clk_reg) begin
    if (write_handshake) begin
      regs_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Present value of each configuration register, as read
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      config_word[index] = '0;
    end
    config_word[INDEX_NODE_ID][6:0] = node_id;
    config_word[INDEX_NODE_BITS][2:0] = node_bits;
    config_word[INDEX_BACKOFF][9:0] = backoff;
    for (int mask = 0; mask < KEY_MASKS; mask++) begin
      config_word[INDEX_KEY_MASK + 6'(2 * mask)] = key_mask[GRANULE_BITS*mask +: 32];
      config_word[INDEX_KEY_MASK + 6'(2 * mask + 1)][9:0] = key_mask[GRANULE_BITS*mask + 32 +: 10];
    end
  end

  // Merge the strobed bytes into the register's present value
  always_comb begin
    write_merged = config_word[write_index];
    for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
      if (regs_wstrb[byte_lane]) begin
        write_merged[8*byte_lane +: 8] = regs_wdata[8*byte_lane +: 8];
      end
    end
  end

  // Register the write bus. Both copies commit one edge after the handshake,
  // from these flops alone. The strobe is cleared by rst_n only, so a write
  // whose handshake meets the assertion of regs_rst_n is still taken.
  always_ff @(posedge clk_reg) begin
    if (!config_rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= write_enable;
    end
  end

  // Register the offset and value once for each copy, from the same inputs.
  // Flattened synthesis would otherwise share part of every bit's input
  // logic between the two copies, and about 300 nets would cross the band
  // again. The strobe stays a single flop.
  (* keep *)
  always_ff @(posedge clk_reg) begin
    if (write_enable) begin
      west_offset <= write_index;
      west_value <= write_merged;
      write_offset <= write_index;
      write_value <= write_merged;
    end
  end

  // Keep the west copy, reset by rst_n only
  gmu_tile_config u_config (
    .clk_reg      (clk_reg),
    .rst_n        (config_rst_n),
    .write_strobe (write_strobe),
    .write_offset (west_offset),
    .write_value  (west_value),
    .node_id      (node_id),
    .node_bits    (node_bits),
    .backoff      (backoff),
    .key_mask     (key_mask)
  );

  // Take a read on its handshake, with the ready one cycle after the address
  // is seen
  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      read_ready <= 1'b0;
      regs_rvalid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & regs_arvalid & ~regs_rvalid;
      if (read_handshake) begin
        regs_rvalid <= 1'b1;
      end else if (regs_rready) begin
        regs_rvalid <= 1'b0;
      end
    end
  end

  assign regs_arready = read_ready;
  assign read_handshake = read_ready & regs_arvalid;

  // Decode the read address. DROP_COUNT is launched on clk and the path is
  // timed, because clk_reg is clk divided by two with aligned edges.
  assign read_index = regs_araddr[7:2];
  assign read_error = (regs_araddr[1:0] != 2'b00) | (read_index > INDEX_LAST);

  always_comb begin
    read_value = config_word[read_index];
    if (read_index == INDEX_DROP_COUNT) begin
      read_value = {16'd0, drop_count};
    end
    if (read_error) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_handshake) begin
      regs_rdata <= read_value;
      regs_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
