// Corrected fakeram_256x128 model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Fill the array and the output with noise, so that unwritten words are never trusted
  initial begin
    for (int word = 0; word < 256; word++)
      mem[word] = noise();
    rd_out = noise();
  end

  function automatic logic [127:0] noise();
    logic [127:0] value;
    for (int chunk = 0; chunk < 128; chunk += 32)
      value[chunk +: 32] = $urandom();
    return value;
  endfunction

  // Write the data in place and return the old word; without an enable the output is noise
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise();
    end
  end

endmodule
