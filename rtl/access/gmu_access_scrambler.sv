// Access unit address scrambler
module gmu_access_scrambler
  import gmu_pkg::*;
(
  input  logic [3:0]                        op,
  input  logic [1:0]                        size,
  // Address bits 5:3 go to the table with the rest of the global address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                       address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                        node_bits,
  input  logic [KEY_MASKS*GRANULE_BITS-1:0] key_mask,

  output logic [6:0]                        home,
  output logic [3:0]                        size_offset,
  output logic                              error
);

  logic [GRANULE_BITS-1:0] granule;
  logic [GRANULE_BITS-1:0] upper;
  logic [6:0]              low_bits;
  logic [2:0]              offset;
  logic                    known_op;
  logic                    memory_op;
  logic                    misaligned;
  logic                    beyond;

  assign granule = address[47:6];
  assign offset = address[2:0];

  // Mark the low node_bits bits of the granule
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      low_bits[i] = i < node_bits;
    end
  end

  assign upper = granule & ~{{(GRANULE_BITS-7){1'b0}}, low_bits};

  // Hash the home node
  always_comb begin
    for (int i = 0; i < KEY_MASKS; i++) begin
      home[i] = low_bits[i] & (granule[i] ^ (^(upper & key_mask[i*GRANULE_BITS +: GRANULE_BITS])));
    end
  end

  // Flag a local doubleword address beyond 32 bits
  always_comb begin
    beyond = 1'b0;
    for (int i = 29; i < GRANULE_BITS; i++) begin
      beyond |= granule[i] & (i >= 29 + int'(node_bits));
    end
  end

  // Encode size and offset as in the flit
  assign size_offset = (size == 2'd0) ? {1'b1, offset}
                     : (size == 2'd1) ? {2'b01, offset[2:1]}
                     : (size == 2'd2) ? {3'b001, offset[2]}
                     : 4'd1;

  // Check the request on its own
  assign known_op = op >= OP_LOAD && op <= OP_YIELD;
  assign memory_op = op == OP_LOAD || op == OP_STORE;

  assign misaligned = (size == 2'd1 && offset[0])
                      || (size == 2'd2 && offset[1:0] != 2'd0)
                      || (size == 2'd3 && offset != 3'd0);

  assign error = ~known_op | (memory_op & misaligned) | beyond;

endmodule
