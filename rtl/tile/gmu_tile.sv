// Punakha-GMU tile
module gmu_tile
  import gmu_pkg::*;
  import gmu_tile_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_reg,
  input  logic                              rst_n,
  input  logic                              regs_rst_n,

  // Core links
  input  logic [UNITS*CORES-1:0]            core_req_valid,
  output logic [UNITS*CORES-1:0]            core_req_ready,
  input  logic [UNITS*CORES*REQ_BITS-1:0]   core_req_data,
  output logic [UNITS*CORES-1:0]            core_rsp_valid,
  input  logic [UNITS*CORES-1:0]            core_rsp_ready,
  output logic [UNITS*CORES*RSP_BITS-1:0]   core_rsp_data,
  output logic [UNITS*CORES-1:0]            core_irq,
  output logic [UNITS*CORES-1:0]            core_next_valid,
  output logic [UNITS*CORES*4-1:0]          core_next_tid,

  // Network port
  output logic                              noc_up,
  input  logic                              noc_peer_up,
  output logic                              noc_tx_valid,
  output logic                              noc_tx_vc,
  output logic [FLIT_BITS-1:0]              noc_tx_flit,
  input  logic [1:0]                        noc_tx_credit,
  input  logic                              noc_rx_valid,
  input  logic                              noc_rx_vc,
  input  logic [FLIT_BITS-1:0]              noc_rx_flit,
  output logic [1:0]                        noc_rx_credit,

  // Memory port
  output logic                              mem_awvalid,
  input  logic                              mem_awready,
  output logic [5:0]                        mem_awid,
  output logic [34:0]                       mem_awaddr,
  output logic [7:0]                        mem_awlen,
  output logic [2:0]                        mem_awsize,
  output logic [1:0]                        mem_awburst,
  output logic                              mem_wvalid,
  input  logic                              mem_wready,
  output logic [63:0]                       mem_wdata,
  output logic [7:0]                        mem_wstrb,
  output logic                              mem_wlast,
  input  logic                              mem_bvalid,
  output logic                              mem_bready,
  input  logic [5:0]                        mem_bid,
  input  logic [1:0]                        mem_bresp,
  output logic                              mem_arvalid,
  input  logic                              mem_arready,
  output logic [5:0]                        mem_arid,
  output logic [34:0]                       mem_araddr,
  output logic [7:0]                        mem_arlen,
  output logic [2:0]                        mem_arsize,
  output logic [1:0]                        mem_arburst,
  input  logic                              mem_rvalid,
  output logic                              mem_rready,
  input  logic [5:0]                        mem_rid,
  input  logic [63:0]                       mem_rdata,
  input  logic [1:0]                        mem_rresp,
  input  logic                              mem_rlast,

  // Register port
  input  logic                              regs_awvalid,
  output logic                              regs_awready,
  input  logic [7:0]                        regs_awaddr,
  input  logic                              regs_wvalid,
  output logic                              regs_wready,
  input  logic [31:0]                       regs_wdata,
  input  logic [3:0]                        regs_wstrb,
  output logic                              regs_bvalid,
  input  logic                              regs_bready,
  output logic [1:0]                        regs_bresp,
  input  logic                              regs_arvalid,
  output logic                              regs_arready,
  input  logic [7:0]                        regs_araddr,
  output logic                              regs_rvalid,
  input  logic                              regs_rready,
  output logic [31:0]                       regs_rdata,
  output logic [1:0]                        regs_rresp,

  // Test ports
  input  logic                              scan_en,
  input  logic                              scan_mode,
  // The tile's own chains are stitched after synthesis. The top has one
  // chain more than a partition, so that its flops of the two clocks fill
  // chains of their own within 700 flops each.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(UNITS+2)*SCAN_CHAINS:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [(UNITS+2)*SCAN_CHAINS:0]    scan_out
);

  localparam int LINKS = CORES;
  localparam int UNIT_REQUEST_BITS = LINKS * REQ_BITS;
  localparam int UNIT_RESPONSE_BITS = LINKS * RSP_BITS;
  localparam int UNIT_TID_BITS = LINKS * 4;
  localparam int LOCK_CHAINS = UNITS * SCAN_CHAINS;
  localparam int TILE_CHAINS = (UNITS + 1) * SCAN_CHAINS;
  localparam int MEMORY_SLOTS = 4;

  logic                                reset_sync_n;
  logic                                reset_n;
  logic                                config_reset_n;
  logic                                regs_reset_n;
  logic [6:0]                          node_id;
  logic [2:0]                          node_bits;
  logic [9:0]                          backoff;
  logic [KEY_MASKS*GRANULE_BITS-1:0]   key_mask;
  logic                                config_write_strobe;
  logic [5:0]                          config_write_offset;
  logic [31:0]                         config_write_value;
  logic [6:0]                          east_node_id;
  logic [2:0]                          east_node_bits;
  logic [9:0]                          east_backoff;
  logic [KEY_MASKS*GRANULE_BITS-1:0]   east_key_mask;
  logic [15:0]                         drop_count;
  logic [UNITS-1:0]                    unit_dropped;
  logic                                network_dropped;

  logic [UNITS-1:0]                    unit_request_valid;
  logic [UNITS-1:0]                    unit_request_ready;
  unit_request_t [UNITS-1:0]           unit_request;
  logic [UNITS-1:0]                    unit_response_valid;
  unit_response_t [UNITS-1:0]          unit_response;

  logic [1:0]                          op_valid;
  logic [1:0]                          op_ready;
  lock_op_t [1:0]                      op;
  logic [RESULT_LANES-1:0]             result_valid;
  logic [RESULT_LANES-1:0][2:0]        result_status;
  logic [RESULT_LANES-1:0][15:0]       result_owner;
  lock_tag_t [RESULT_LANES-1:0]        result_tag;
  logic [UNITS-1:0]                    lock_freed;

  logic                                remote_lock_valid;
  lock_op_t                            remote_lock;
  logic                                remote_lock_taken;
  logic                                local_push;
  local_request_t                      local_request;
  logic                                local_taken;
  logic                                remote_push;
  remote_request_t                     remote_request;
  logic                                remote_full;
  logic                                network_request_valid;
  network_request_t                    network_request;
  logic                                network_request_taken;
  logic                                network_response_valid;
  flit_t                               network_response;
  logic                                network_response_taken;
  logic                                incoming_request_valid;
  flit_body_t                          incoming_request;
  logic                                incoming_request_taken;
  logic                                incoming_response_valid;
  response_flit_t                      incoming_response;
  logic                                incoming_response_taken;
  logic                                local_response_valid;
  local_response_t                     local_response;
  logic                                local_response_taken;
  logic                                completion_valid;
  completion_t                         completion;
  logic                                completion_taken;

  // Synchronize the resets. Partitions and tile logic share one registered
  // copy of the clk reset, and each partition registers it once more.
  gmu_sync2 u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_sync_n;
  end

  gmu_sync2 u_config_reset_sync (
    .clk (clk_reg),
    .d   (rst_n),
    .q   (config_reset_n)
  );

  gmu_sync2 u_regs_reset_sync (
    .clk (clk_reg),
    .d   (regs_rst_n),
    .q   (regs_reset_n)
  );

  // Access units
  gmu_access u_access0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .core_req_valid  (core_req_valid[0*LINKS +: LINKS]),
    .core_req_ready  (core_req_ready[0*LINKS +: LINKS]),
    .core_req_data   (core_req_data[0*UNIT_REQUEST_BITS +: UNIT_REQUEST_BITS]),
    .core_rsp_valid  (core_rsp_valid[0*LINKS +: LINKS]),
    .core_rsp_ready  (core_rsp_ready[0*LINKS +: LINKS]),
    .core_rsp_data   (core_rsp_data[0*UNIT_RESPONSE_BITS +: UNIT_RESPONSE_BITS]),
    .core_irq        (core_irq[0*LINKS +: LINKS]),
    .core_next_valid (core_next_valid[0*LINKS +: LINKS]),
    .core_next_tid   (core_next_tid[0*UNIT_TID_BITS +: UNIT_TID_BITS]),
    .req_valid       (unit_request_valid[0]),
    .req_ready       (unit_request_ready[0]),
    .req_dest        (unit_request[0].dest),
    .req_op          (unit_request[0].op),
    .req_node        (unit_request[0].node),
    .req_core        (unit_request[0].core),
    .req_thread      (unit_request[0].thread),
    .req_seq         (unit_request[0].seq),
    .req_retry       (unit_request[0].retry),
    .req_size_offset (unit_request[0].size_offset),
    .req_addr        (unit_request[0].addr),
    .req_data        (unit_request[0].data),
    .rsp_valid       (unit_response_valid[0]),
    .rsp_slot        (unit_response[0].slot),
    .rsp_core        (unit_response[0].core),
    .rsp_thread      (unit_response[0].thread),
    .rsp_seq         (unit_response[0].seq),
    .rsp_status      (unit_response[0].status),
    .rsp_data        (unit_response[0].data),
    .rsp_dropped     (unit_dropped[0]),
    .cfg_node_id     (node_id),
    .cfg_node_bits   (node_bits),
    .cfg_key_mask    (key_mask),
    .cfg_backoff     (backoff),
    .cfg_unit_id     (2'd0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (scan_out[0*SCAN_CHAINS +: SCAN_CHAINS])
  );

  gmu_access u_access1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .core_req_valid  (core_req_valid[1*LINKS +: LINKS]),
    .core_req_ready  (core_req_ready[1*LINKS +: LINKS]),
    .core_req_data   (core_req_data[1*UNIT_REQUEST_BITS +: UNIT_REQUEST_BITS]),
    .core_rsp_valid  (core_rsp_valid[1*LINKS +: LINKS]),
    .core_rsp_ready  (core_rsp_ready[1*LINKS +: LINKS]),
    .core_rsp_data   (core_rsp_data[1*UNIT_RESPONSE_BITS +: UNIT_RESPONSE_BITS]),
    .core_irq        (core_irq[1*LINKS +: LINKS]),
    .core_next_valid (core_next_valid[1*LINKS +: LINKS]),
    .core_next_tid   (core_next_tid[1*UNIT_TID_BITS +: UNIT_TID_BITS]),
    .req_valid       (unit_request_valid[1]),
    .req_ready       (unit_request_ready[1]),
    .req_dest        (unit_request[1].dest),
    .req_op          (unit_request[1].op),
    .req_node        (unit_request[1].node),
    .req_core        (unit_request[1].core),
    .req_thread      (unit_request[1].thread),
    .req_seq         (unit_request[1].seq),
    .req_retry       (unit_request[1].retry),
    .req_size_offset (unit_request[1].size_offset),
    .req_addr        (unit_request[1].addr),
    .req_data        (unit_request[1].data),
    .rsp_valid       (unit_response_valid[1]),
    .rsp_slot        (unit_response[1].slot),
    .rsp_core        (unit_response[1].core),
    .rsp_thread      (unit_response[1].thread),
    .rsp_seq         (unit_response[1].seq),
    .rsp_status      (unit_response[1].status),
    .rsp_data        (unit_response[1].data),
    .rsp_dropped     (unit_dropped[1]),
    .cfg_node_id     (east_node_id),
    .cfg_node_bits   (east_node_bits),
    .cfg_key_mask    (east_key_mask),
    .cfg_backoff     (east_backoff),
    .cfg_unit_id     (2'd1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (scan_out[1*SCAN_CHAINS +: SCAN_CHAINS])
  );

  gmu_access u_access2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .core_req_valid  (core_req_valid[2*LINKS +: LINKS]),
    .core_req_ready  (core_req_ready[2*LINKS +: LINKS]),
    .core_req_data   (core_req_data[2*UNIT_REQUEST_BITS +: UNIT_REQUEST_BITS]),
    .core_rsp_valid  (core_rsp_valid[2*LINKS +: LINKS]),
    .core_rsp_ready  (core_rsp_ready[2*LINKS +: LINKS]),
    .core_rsp_data   (core_rsp_data[2*UNIT_RESPONSE_BITS +: UNIT_RESPONSE_BITS]),
    .core_irq        (core_irq[2*LINKS +: LINKS]),
    .core_next_valid (core_next_valid[2*LINKS +: LINKS]),
    .core_next_tid   (core_next_tid[2*UNIT_TID_BITS +: UNIT_TID_BITS]),
    .req_valid       (unit_request_valid[2]),
    .req_ready       (unit_request_ready[2]),
    .req_dest        (unit_request[2].dest),
    .req_op          (unit_request[2].op),
    .req_node        (unit_request[2].node),
    .req_core        (unit_request[2].core),
    .req_thread      (unit_request[2].thread),
    .req_seq         (unit_request[2].seq),
    .req_retry       (unit_request[2].retry),
    .req_size_offset (unit_request[2].size_offset),
    .req_addr        (unit_request[2].addr),
    .req_data        (unit_request[2].data),
    .rsp_valid       (unit_response_valid[2]),
    .rsp_slot        (unit_response[2].slot),
    .rsp_core        (unit_response[2].core),
    .rsp_thread      (unit_response[2].thread),
    .rsp_seq         (unit_response[2].seq),
    .rsp_status      (unit_response[2].status),
    .rsp_data        (unit_response[2].data),
    .rsp_dropped     (unit_dropped[2]),
    .cfg_node_id     (node_id),
    .cfg_node_bits   (node_bits),
    .cfg_key_mask    (key_mask),
    .cfg_backoff     (backoff),
    .cfg_unit_id     (2'd2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  gmu_access u_access3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .core_req_valid  (core_req_valid[3*LINKS +: LINKS]),
    .core_req_ready  (core_req_ready[3*LINKS +: LINKS]),
    .core_req_data   (core_req_data[3*UNIT_REQUEST_BITS +: UNIT_REQUEST_BITS]),
    .core_rsp_valid  (core_rsp_valid[3*LINKS +: LINKS]),
    .core_rsp_ready  (core_rsp_ready[3*LINKS +: LINKS]),
    .core_rsp_data   (core_rsp_data[3*UNIT_RESPONSE_BITS +: UNIT_RESPONSE_BITS]),
    .core_irq        (core_irq[3*LINKS +: LINKS]),
    .core_next_valid (core_next_valid[3*LINKS +: LINKS]),
    .core_next_tid   (core_next_tid[3*UNIT_TID_BITS +: UNIT_TID_BITS]),
    .req_valid       (unit_request_valid[3]),
    .req_ready       (unit_request_ready[3]),
    .req_dest        (unit_request[3].dest),
    .req_op          (unit_request[3].op),
    .req_node        (unit_request[3].node),
    .req_core        (unit_request[3].core),
    .req_thread      (unit_request[3].thread),
    .req_seq         (unit_request[3].seq),
    .req_retry       (unit_request[3].retry),
    .req_size_offset (unit_request[3].size_offset),
    .req_addr        (unit_request[3].addr),
    .req_data        (unit_request[3].data),
    .rsp_valid       (unit_response_valid[3]),
    .rsp_slot        (unit_response[3].slot),
    .rsp_core        (unit_response[3].core),
    .rsp_thread      (unit_response[3].thread),
    .rsp_seq         (unit_response[3].seq),
    .rsp_status      (unit_response[3].status),
    .rsp_data        (unit_response[3].data),
    .rsp_dropped     (unit_dropped[3]),
    .cfg_node_id     (east_node_id),
    .cfg_node_bits   (east_node_bits),
    .cfg_key_mask    (east_key_mask),
    .cfg_backoff     (east_backoff),
    .cfg_unit_id     (2'd3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // Lock partition
  gmu_lock u_lock (
    .clk        (clk),
    .rst_n      (reset_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    ({op[1].code, op[0].code}),
    .op_addr    ({op[1].addr, op[0].addr}),
    .op_owner   ({op[1].owner, op[0].owner}),
    .op_tag     ({op[1].tag, op[0].tag}),
    .res_valid  (result_valid),
    .res_status (result_status),
    .res_owner  (result_owner),
    .res_tag    (result_tag),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[LOCK_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[LOCK_CHAINS +: SCAN_CHAINS])
  );

  // Tie off the tile's own chains
  assign scan_out[TILE_CHAINS +: SCAN_CHAINS + 1] = '0;

  // Request switch
  gmu_tile_request_switch #(.MEMORY_SLOTS(MEMORY_SLOTS)) u_request_switch (
    .clk                (clk),
    .rst_n              (reset_n),
    .node_id            (node_id),
    .request_valid      (unit_request_valid),
    .request_ready      (unit_request_ready),
    .request            (unit_request),
    .remote_lock_valid  (remote_lock_valid),
    .remote_lock        (remote_lock),
    .remote_lock_taken  (remote_lock_taken),
    .lock_freed         (lock_freed),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op                 (op),
    .memory_push        (local_push),
    .memory_request     (local_request),
    .memory_taken       (local_taken),
    .network_valid      (network_request_valid),
    .network_request    (network_request),
    .network_taken      (network_request_taken)
  );

  // Response switch
  gmu_tile_response_switch u_response_switch (
    .clk              (clk),
    .rst_n            (reset_n),
    .result_valid     (result_valid),
    .result_status    (result_status),
    .result_owner     (result_owner),
    .result_tag       (result_tag),
    .lock_freed       (lock_freed),
    .memory_valid     (local_response_valid),
    .memory_response  (local_response),
    .memory_taken     (local_response_taken),
    .network_valid    (incoming_response_valid),
    .network_response (incoming_response),
    .network_taken    (incoming_response_taken),
    .response_valid   (unit_response_valid),
    .response         (unit_response)
  );

  // Network port
  gmu_tile_network u_network (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .node_id                 (node_id),
    .noc_up                  (noc_up),
    .noc_peer_up             (noc_peer_up),
    .noc_tx_valid            (noc_tx_valid),
    .noc_tx_vc               (noc_tx_vc),
    .noc_tx_flit             (noc_tx_flit),
    .noc_tx_credit           (noc_tx_credit),
    .noc_rx_valid            (noc_rx_valid),
    .noc_rx_vc               (noc_rx_vc),
    .noc_rx_flit             (noc_rx_flit),
    .noc_rx_credit           (noc_rx_credit),
    .request_valid           (network_request_valid),
    .request                 (network_request),
    .request_taken           (network_request_taken),
    .response_valid          (network_response_valid),
    .response                (network_response),
    .response_taken          (network_response_taken),
    .incoming_request_valid  (incoming_request_valid),
    .incoming_request        (incoming_request),
    .incoming_request_taken  (incoming_request_taken),
    .incoming_response_valid (incoming_response_valid),
    .incoming_response       (incoming_response),
    .incoming_response_taken (incoming_response_taken),
    .response_dropped        (network_dropped)
  );

  // Remote transaction entries
  gmu_tile_remote u_remote (
    .clk              (clk),
    .rst_n            (reset_n),
    .node_id          (node_id),
    .request_valid    (incoming_request_valid),
    .request          (incoming_request),
    .request_taken    (incoming_request_taken),
    .lock_valid       (remote_lock_valid),
    .lock_op          (remote_lock),
    .lock_taken       (remote_lock_taken),
    .result_valid     (result_valid),
    .result_status    (result_status),
    .result_tag       (result_tag),
    .memory_push      (remote_push),
    .memory_request   (remote_request),
    .memory_full      (remote_full),
    .completion_valid (completion_valid),
    .completion       (completion),
    .completion_taken (completion_taken),
    .response_valid   (network_response_valid),
    .response         (network_response),
    .response_taken   (network_response_taken)
  );

  // AXI4 master
  gmu_tile_memory #(.LOCAL_SLOTS(MEMORY_SLOTS)) u_memory (
    .clk                  (clk),
    .rst_n                (reset_n),
    .local_push           (local_push),
    .local_request        (local_request),
    .local_taken          (local_taken),
    .remote_push          (remote_push),
    .remote_request       (remote_request),
    .remote_full          (remote_full),
    .mem_awvalid          (mem_awvalid),
    .mem_awready          (mem_awready),
    .mem_awid             (mem_awid),
    .mem_awaddr           (mem_awaddr),
    .mem_awlen            (mem_awlen),
    .mem_awsize           (mem_awsize),
    .mem_awburst          (mem_awburst),
    .mem_wvalid           (mem_wvalid),
    .mem_wready           (mem_wready),
    .mem_wdata            (mem_wdata),
    .mem_wstrb            (mem_wstrb),
    .mem_wlast            (mem_wlast),
    .mem_bvalid           (mem_bvalid),
    .mem_bready           (mem_bready),
    .mem_bid              (mem_bid),
    .mem_bresp            (mem_bresp),
    .mem_arvalid          (mem_arvalid),
    .mem_arready          (mem_arready),
    .mem_arid             (mem_arid),
    .mem_araddr           (mem_araddr),
    .mem_arlen            (mem_arlen),
    .mem_arsize           (mem_arsize),
    .mem_arburst          (mem_arburst),
    .mem_rvalid           (mem_rvalid),
    .mem_rready           (mem_rready),
    .mem_rid              (mem_rid),
    .mem_rdata            (mem_rdata),
    .mem_rresp            (mem_rresp),
    .mem_rlast            (mem_rlast),
    .local_response_valid (local_response_valid),
    .local_response       (local_response),
    .local_response_taken (local_response_taken),
    .completion_valid     (completion_valid),
    .completion           (completion),
    .completion_taken     (completion_taken)
  );

  // Register block and dropped response count
  gmu_tile_registers u_registers (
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
    .write_strobe (config_write_strobe),
    .write_offset (config_write_offset),
    .write_value  (config_write_value),
    .node_id      (node_id),
    .node_bits    (node_bits),
    .backoff      (backoff),
    .key_mask     (key_mask)
  );

  gmu_tile_drop_counter u_drop_counter (
    .clk     (clk),
    .rst_n   (reset_n),
    .dropped ({network_dropped, unit_dropped}),
    .count   (drop_count)
  );

  // Copy the configuration east of the crossing for u_access1 and u_access3,
  // so that only the write bus crosses it. The copy takes the register
  // block's bus and clk_reg reset unchanged, which keeps it equal to the
  // west copy at every edge.
  gmu_tile_config u_config_east (
    .clk_reg      (clk_reg),
    .rst_n        (config_reset_n),
    .write_strobe (config_write_strobe),
    .write_offset (config_write_offset),
    .write_value  (config_write_value),
    .node_id      (east_node_id),
    .node_bits    (east_node_bits),
    .backoff      (east_backoff),
    .key_mask     (east_key_mask)
  );

endmodule
