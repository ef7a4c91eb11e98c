// Member resolver

module mlag_member_resolver (
  input  logic [47:0] members,
  input  logic [7:0]  up,
  input  logic        peer_live,
  input  logic        dual_homed,
  input  logic [31:0] hash_a,
  input  logic [2:0]  start_select,
  input  logic        flood,
  input  logic        peer,
  input  logic [5:0]  peer_port,
  output logic [1:0]  kind,
  output logic [5:0]  port,
  output logic        to_peer,
  output logic [2:0]  member
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_UNICAST = 2'd1;
  localparam logic [1:0] KIND_FLOOD = 2'd2;

  // Positions searched before position i when the search starts at p
  function automatic logic [7:0] passed_over(input int p, input int i);
    logic [7:0] positions;
    positions = '0;
    for (int step = 0; step < (i - p + 8) % 8; step++) begin
      positions[(p + step) % 8] = 1'b1;
    end
    return positions;
  endfunction

  logic [2:0]      start;
  logic [63:0]     first_live;
  logic [7:0]      grant;
  logic [2:0]      local_member;
  logic [5:0]      local_port;

  // Take the start position from the hash bits that the seed selects
  assign start = hash_a[4 * start_select +: 3];

  // Find the first live member from each of the eight start positions, so
  // the start position only selects a result and stays off the search path
  for (genvar p = 0; p < 8; p++) begin : g_start
    for (genvar i = 0; i < 8; i++) begin : g_position
      assign first_live[8 * p + i] = up[i] & ~|(up & passed_over(p, i));
    end
  end

  assign grant = first_live[8 * start +: 8];

  // Encode the granted member and look up its port
  always_comb begin
    local_member = '0;
    local_port = '0;
    for (int i = 0; i < 8; i++) begin
      local_member = local_member | ({3{grant[i]}} & 3'(i));
      local_port = local_port | ({6{grant[i]}} & members[6 * i +: 6]);
    end
  end

  // Choose flood, local member, peer link or drop
  always_comb begin
    kind = KIND_DROP;
    port = '0;
    to_peer = 1'b0;
    member = '0;
    if (flood) begin
      kind = KIND_FLOOD;
    end else if (|up) begin
      kind = KIND_UNICAST;
      port = local_port;
      member = local_member;
    end else if (dual_homed & peer_live & ~peer) begin
      kind = KIND_UNICAST;
      port = peer_port;
      to_peer = 1'b1;
    end
  end

endmodule
