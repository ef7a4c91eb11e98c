// Mirror-pending bits

module mlag_mirror_pending (
  input  logic       clk,
  input  logic       reset,
  input  logic       row_valid,
  input  logic       row_set,
  input  logic [7:0] row,
  input  logic       set_all,
  input  logic       pick,
  output logic       candidate_valid,
  output logic [7:0] candidate_row
);

  logic [255:0] pending;
  logic [255:0] pending_next;
  logic         every_row;
  logic [15:0]  group_update;
  logic [15:0]  member_update;
  logic         update_value;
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
  logic [3:0]   next_group;
  logic         row_wraps;
  logic         next_wraps;
  logic         row_first;
  logic         next_valid;
  logic [7:0]   next_row;

  // Find the lowest set bit of 4 bits, given the lower 3 (3 when none of them is set)
  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    return {~bits[0] & ~bits[1], ~bits[0] & (bits[1] | ~bits[2])};
  endfunction

  // Find the lowest set bit of 16 bits, with a flag for any
  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] nibble_first [4];
    logic [1:0] nibble;
    for (int k = 0; k < 4; k++) begin
      nibble_any[k] = |bits[4 * k +: 4];
      nibble_first[k] = first_of_four(bits[4 * k +: 3]);
    end
    nibble = first_of_four(nibble_any[2:0]);
    return {|nibble_any, nibble, nibble_first[nibble]};
  endfunction

  // Decode the rows to update in two halves
  // A slot either writes a row or reads it for mirroring, never both, so one decoder serves. A
  // reset clears every row and set_all sets every row, and set_all wins over a clear.
  assign every_row = reset | set_all;
  assign group_update = ((16'd1 << row[7:4]) & {16{row_valid}}) | {16{every_row}};
  assign member_update = (16'd1 << row[3:0]) | {16{every_row}};
  assign update_value = ~reset & (set_all | row_set);

  for (genvar i = 0; i < 256; i++) begin : g_row
    assign pending_next[i] = (group_update[i / 16] & member_update[i % 16]) ? update_value : pending[i];
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // Search every group of 16 rows
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [4:0] found;

    assign found = first_set(pending[16 * g +: 16]);
    assign group_any[g] = found[4];
    assign group_first[g] = found[3:0];
  end

  // Search the rest of the last pick's group
  assign start_group = last_pick[7:4];
  assign start_bits = pending[16 * start_group +: 16];

  assign start_above = start_bits & (16'hfffe << last_pick[3:0]);
  assign groups_above = group_any & (16'hfffe << start_group);

  assign {start_any, start_first} = first_set(start_above);
  assign {above_any, above_group} = first_set(groups_above);
  assign {wrap_any, wrap_group} = first_set(group_any);

  // Take the first set row after the last pick, wrapping around
  assign next_group = above_any ? above_group : wrap_group;
  assign next_valid = wrap_any;
  assign next_row = start_any ? {start_group, start_first} : {next_group, group_first[next_group]};

  // Register the candidate for the next cycle
  // The search runs on the registered bits, so the candidate lags them by one cycle. A row set in
  // this cycle is put in ahead of the search result when it comes first after the last pick, and
  // set_all makes the answer the row after the last pick. A clear or a pick is not corrected: the
  // read that clears a row ends two cycles later and only then allows the next pick, and a pick
  // makes the read outstanding, so the candidate is exact in every cycle in which a pick can happen.
  assign row_wraps = (row <= last_pick);
  assign next_wraps = ~start_any & ~above_any;
  assign row_first = row_valid & row_set & (~next_valid | ({row_wraps, row} < {next_wraps, next_row}));

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= set_all | next_valid | (row_valid & row_set);
    end
    if (set_all) begin
      candidate_row <= last_pick + 8'd1;
    end else if (row_first) begin
      candidate_row <= row;
    end else begin
      candidate_row <= next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pick <= 8'hff;
    end else if (pick) begin
      last_pick <= candidate_row;
    end
  end

endmodule
