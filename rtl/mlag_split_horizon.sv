// Split-horizon filter

module mlag_split_horizon (
  input  logic [63:0] candidates,
  input  logic [63:0] orphan,
  input  logic [63:0] failover,
  input  logic        peer,
  output logic [63:0] mask
);

  // Let a peer-link frame reach only orphan and failover ports
  assign mask = peer ? candidates & (orphan | failover) : candidates;

endmodule
