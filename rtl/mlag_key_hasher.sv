// Flow key hasher

module mlag_key_hasher (
  input  logic         clk,
  input  logic [319:0] key,
  input  logic [31:0]  seed_a,
  input  logic [15:0]  seed_b,
  output logic [31:0]  hash_a,
  output logic [15:0]  hash_b
);

  localparam int HALF = 160;
  localparam logic [31:0] POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B = 32'h0000_1021;

  // Advance a CRC state over one zero bit
  function automatic logic [31:0] zero_step(input logic [31:0] state, input int width, input logic [31:0] poly);
    logic [31:0] next;
    next = state << 1;
    if (width < 32) begin
      next[width] = 1'b0;
    end
    if (state[width - 1]) begin
      next = next ^ poly;
    end
    return next;
  endfunction

  // Map key bits of one half onto the CRC state, one row per state bit
  function automatic logic [32*HALF-1:0] data_rows(input int width, input logic [31:0] poly);
    logic [31:0] column;
    data_rows = '0;
    column = poly;
    for (int i = 0; i < HALF; i++) begin
      for (int j = 0; j < width; j++) begin
        data_rows[HALF * j + i] = column[j];
      end
      column = zero_step(column, width, poly);
    end
  endfunction

  // Map a CRC state onto the state after a number of zero bits
  function automatic logic [32*32-1:0] state_rows(input int width, input logic [31:0] poly, input int steps);
    logic [31:0] column;
    state_rows = '0;
    for (int m = 0; m < width; m++) begin
      column = 32'd1 << m;
      for (int s = 0; s < steps; s++) begin
        column = zero_step(column, width, poly);
      end
      for (int j = 0; j < width; j++) begin
        state_rows[32 * j + m] = column[j];
      end
    end
  endfunction

  // Build the XOR masks at elaboration
  localparam logic [32*HALF-1:0] KEY_A = data_rows(32, POLY_A);
  localparam logic [32*HALF-1:0] KEY_B = data_rows(16, POLY_B);
  localparam logic [32*32-1:0] CARRY_A = state_rows(32, POLY_A, HALF);
  localparam logic [32*32-1:0] CARRY_B = state_rows(16, POLY_B, HALF);
  localparam logic [32*32-1:0] SEED_A = state_rows(32, POLY_A, 2 * HALF);
  localparam logic [32*32-1:0] SEED_B = state_rows(16, POLY_B, 2 * HALF);

  logic [31:0]     upper_a;
  logic [15:0]     upper_b;
  logic [HALF-1:0] lower_key;
  logic [31:0]     crc_a;
  logic [15:0]     crc_b;

  // Fold the upper half of the key from a zero state
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      upper_a[j] <= ^(key[319:HALF] & KEY_A[HALF * j +: HALF]);
    end
    for (int j = 0; j < 16; j++) begin
      upper_b[j] <= ^(key[319:HALF] & KEY_B[HALF * j +: HALF]);
    end
    lower_key <= key[HALF-1:0];
  end

  // Carry that state over the lower half and fold the lower half in
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      crc_a[j] <= ^(upper_a & CARRY_A[32 * j +: 32]) ^ ^(lower_key & KEY_A[HALF * j +: HALF]);
    end
    for (int j = 0; j < 16; j++) begin
      crc_b[j] <= ^(upper_b & CARRY_B[32 * j +: 16]) ^ ^(lower_key & KEY_B[HALF * j +: HALF]);
    end
  end

  // Add the seed's share after the read edge. A CRC is linear in its
  // initial value, so the seeds sampled with the tables can be applied here
  // as the CRC of 320 zero bits from the seed.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      hash_a[j] <= crc_a[j] ^ ^(seed_a & SEED_A[32 * j +: 32]);
    end
    for (int j = 0; j < 16; j++) begin
      hash_b[j] <= crc_b[j] ^ ^(seed_b & SEED_B[32 * j +: 16]);
    end
  end

endmodule
