// Buffer-manager pass-through

module mlag_pass_through (
  input  logic         clk,
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  logic [575:0] north_stage;
  logic [575:0] south_stage;

  // Register at the north edge, then at the south edge
  always_ff @(posedge clk) begin
    north_stage <= pass_in;
    south_stage <= north_stage;
  end

  assign pass_out = south_stage;

endmodule
