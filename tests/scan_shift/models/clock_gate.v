// ASAP7 clock gate model

module asap7_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && (ENA | SE) !== enable_latched)
      enable_latched = 1'bx;
  end

  assign GCLK = CLK & enable_latched;

endmodule
