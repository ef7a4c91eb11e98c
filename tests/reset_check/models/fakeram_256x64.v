// Four-state 256 x 64 SRAM model

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Leave every word unknown until it is written
  reg [63:0]  mem [0:255];
  integer word;

  initial begin
    rd_out = {64{1'bx}};
    for (word = 0; word < 256; word = word + 1)
      mem[word] = {64{1'bx}};
  end

  // Read before write, and return X after a cycle without ce_in
  // An unknown enable, write or address may have written any word, so it clears the array to X.
  always @(posedge clk) begin
    rd_out <= {64{1'bx}};
    if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
  end

endmodule
