// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 8;
  localparam int MaxCycles = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc0_valid = 1'b0;
  logic [95:0]  desc0_header = '0;
  logic [319:0] desc0_key = '0;
  logic         desc1_valid = 1'b0;
  logic [95:0]  desc1_header = '0;
  logic [319:0] desc1_key = '0;
  logic         learn_valid = 1'b0;
  logic [79:0]  learn_event = '0;
  logic         link_valid = 1'b0;
  logic [19:0]  link_event = '0;
  logic [575:0] pass_in = '0;
  logic         tx_ready = 1'b0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;

  wire          desc_slot_req;
  wire          learn_ready;
  wire          link_ready;
  wire          dec0_valid;
  wire [111:0]  dec0_data;
  wire          dec1_valid;
  wire [111:0]  dec1_data;
  wire          tx_valid;
  wire [127:0]  tx_data;
  wire [575:0]  pass_out;
  wire          rx_ready;
  wire [7:0]    scan_out;

  int               expected_length [Chains];
  int               expected_parity [Chains];
  int               length_value;
  int               parity_value;
  int               longest;
  int               pattern_length;
  int               cycles;
  logic [31:0]      random_state [Chains];
  logic [Chains-1:0] sent [MaxCycles];
  logic [Chains-1:0] seen [MaxCycles];
  int               found_length;
  int               found_parity;
  int               matched;
  int               differences;
  int               first_difference;
  int               failures;

  duffel_mlag dut (
    .desc0_valid   (desc0_valid),
    .desc0_header  (desc0_header),
    .desc0_key     (desc0_key),
    .desc1_valid   (desc1_valid),
    .desc1_header  (desc1_header),
    .desc1_key     (desc1_key),
    .desc_slot_req (desc_slot_req),
    .learn_valid   (learn_valid),
    .learn_event   (learn_event),
    .learn_ready   (learn_ready),
    .link_valid    (link_valid),
    .link_event    (link_event),
    .link_ready    (link_ready),
    .dec0_valid    (dec0_valid),
    .dec0_data     (dec0_data),
    .dec1_valid    (dec1_valid),
    .dec1_data     (dec1_data),
    .pass_in       (pass_in),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready),
    .pass_out      (pass_out),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ready      (rx_ready),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run the 100 MHz shift clock, rising at 5 ns
  always #5 clk = ~clk;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string polarity(int parity);
    return parity ? "inverting" : "non-inverting";
  endfunction

  initial begin
    // Read the expected chains
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity_value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d or +parity%0d was given", chain, chain);
        $finish;
      end
      expected_length[chain] = length_value;
      expected_parity[chain] = parity_value;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    pattern_length = longest + Margin;
    cycles = pattern_length + longest + Margin;
    if (cycles > MaxCycles) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the testbench's %0d", cycles, MaxCycles);
      $finish;
    end
    $display("scan shift: %0d chains, longest %0d, pattern of %0d bits, %0d cycles of 10 ns",
             Chains, longest, pattern_length, cycles);

    // Seed one generator per chain, so that a crossed chain shows
    for (int chain = 0; chain < Chains; chain++)
      random_state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));

    // Shift, one bit per chain and cycle
    // Cycle t drives its bit 1 ns after the falling edge and samples scan_out after it, so that
    // a chain of n flops shows the bit of cycle t in cycle t + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle < pattern_length) begin
          sent[cycle][chain] = random_state[chain][0];
          random_state[chain] = next_random(random_state[chain]);
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
      scan_in = sent[cycle];
      #1;
      seen[cycle] = scan_out;
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      @(negedge clk);
    end

    // Find each chain's length and polarity
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      found_length = -1;
      for (int length = 0; length + pattern_length <= cycles && found_length < 0; length++) begin
        for (int parity = 0; parity < 2 && found_length < 0; parity++) begin
          matched = 1;
          for (int position = 0; position < pattern_length && matched; position++) begin
            if (seen[length + position][chain] !== (sent[position][chain] ^ parity[0]))
              matched = 0;
          end
          if (matched) begin
            found_length = length;
            found_parity = parity;
          end
        end
      end

      if (found_length < 0) begin
        differences = 0;
        first_difference = -1;
        for (int position = 0; position < pattern_length; position++) begin
          if (expected_length[chain] + position >= cycles ||
              seen[expected_length[chain] + position][chain] !==
              (sent[position][chain] ^ expected_parity[chain][0])) begin
            differences++;
            if (first_difference < 0)
              first_difference = position;
          end
        end
        $display("ERROR: chain %0d: scan_out[%0d] never shows the pattern; at length %0d, %0d of %0d bits differ, the first at bit %0d",
                 chain, chain, expected_length[chain], differences, pattern_length, first_difference);
        failures++;
      end else if (found_length != expected_length[chain]) begin
        $display("ERROR: chain %0d: length %0d, expected %0d", chain, found_length, expected_length[chain]);
        failures++;
      end else if (found_parity != expected_parity[chain]) begin
        $display("ERROR: chain %0d: length %0d, %s, expected %s", chain, found_length,
                 polarity(found_parity), polarity(expected_parity[chain]));
        failures++;
      end else begin
        $display("chain %0d: length %0d, %s, all %0d bits of the pattern came through",
                 chain, found_length, polarity(found_parity), pattern_length);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains shifted the pattern at their expected lengths", Chains);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, Chains);
    $finish;
  end

endmodule
