// Mirror-pending bits

module mlag_mirror_pending (
  input  logic       clk,
  input  logic       reset,
  input  logic       set_valid,
  input  logic [7:0] set_row,
  input  logic       clear_valid,
  input  logic [7:0] clear_row,
  input  logic       set_all,
  input  logic       pick,
  output logic       candidate_valid,
  output logic [7:0] candidate_row
);

  logic [255:0] pending;
  logic [255:0] set_mask;
  logic [255:0] clear_mask;
  logic [255:0] search_bits;
  logic [7:0]   last_pick;

  // Group search
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [3:0]   start_group;
  logic [15:0]  start_bits;
  logic [15:0]  start_above;
  logic         start_any;
  logic [3:0]   start_first;
  logic [15:0]  groups_above;
  logic         above_any;
  logic [3:0]   above_group;
  logic         wrap_any;
  logic [3:0]   wrap_group;
  logic         next_valid;
  logic [7:0]   next_row;

  // Find the lowest set bit of a 16-bit vector
  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  // Decode the row written and the row read
  assign set_mask = set_valid ? (256'd1 << set_row) : 256'd0;
  assign clear_mask = clear_valid ? (256'd1 << clear_row) : 256'd0;

  // Apply the set after the clear, so a set in the same cycle wins
  assign search_bits = (pending & ~clear_mask) | set_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (set_all) begin
      pending <= '1;
    end else begin
      pending <= search_bits;
    end
  end

  // Search every group of 16 rows
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [4:0] found;

    assign found = first_set(search_bits[16 * g +: 16]);
    assign group_any[g] = found[4];
    assign group_first[g] = found[3:0];
  end

  // Search the rest of the last pick's group
  assign start_group = last_pick[7:4];
  assign start_bits = search_bits[16 * start_group +: 16];

  assign start_above = start_bits & (16'hfffe << last_pick[3:0]);
  assign groups_above = group_any & (16'hfffe << start_group);

  assign {start_any, start_first} = first_set(start_above);
  assign {above_any, above_group} = first_set(groups_above);
  assign {wrap_any, wrap_group} = first_set(group_any);

  // Take the first set row after the last pick, wrapping around
  always_comb begin
    next_valid = wrap_any;
    if (start_any) begin
      next_row = {start_group, start_first};
    end else if (above_any) begin
      next_row = {above_group, group_first[above_group]};
    end else begin
      next_row = {wrap_group, group_first[wrap_group]};
    end
  end

  // Register the candidate for the next cycle
  // The search reads the bits as they will be after this edge, so the candidate always matches
  // the registered bits. It uses the last pick before this edge, which is safe because no pick
  // follows another within the cycle after it (the read is then outstanding). Setting every bit
  // makes the answer the row after the last pick, which keeps set_all off the search.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_row <= 8'd0;
      last_pick <= 8'hff;
    end else begin
      if (set_all) begin
        candidate_valid <= 1'b1;
        candidate_row <= last_pick + 8'd1;
      end else begin
        candidate_valid <= next_valid;
        candidate_row <= next_row;
      end
      if (pick) begin
        last_pick <= candidate_row;
      end
    end
  end

endmodule
