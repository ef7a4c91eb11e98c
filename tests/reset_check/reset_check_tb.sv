// Four-state reset check

`timescale 1ns / 1ps

module reset_check_tb;

  localparam int ResetCycles = 4;
  localparam int IdleCycles = 20;

  // A reset presented from cycle 0 reaches every register at edge 2
  localparam int FirstChecked = 2;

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
  logic         scan_en = 1'b0;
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

  int           failures = 0;
  string        unknown;
  string        note;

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

  // Run the clock, edge 0 first
  always #0.4715 clk = ~clk;

  // Sample the outputs and drive rst_n at each falling edge
  // Cycle c runs from edge c to edge c+1, so an input set here is sampled at edge c+1.
  initial begin
    $display("reset check: rst_n low in cycles 0 to %0d, idle to cycle %0d, checked from cycle %0d",
             ResetCycles - 1, ResetCycles + IdleCycles - 1, FirstChecked);
    for (int cycle = 0; cycle < ResetCycles + IdleCycles; cycle++) begin
      @(negedge clk);
      rst_n = (cycle >= ResetCycles);

      unknown = "";
      if ($isunknown(dec0_valid))
        unknown = {unknown, " dec0_valid"};
      if ($isunknown(dec1_valid))
        unknown = {unknown, " dec1_valid"};
      if ($isunknown(desc_slot_req))
        unknown = {unknown, " desc_slot_req"};
      if ($isunknown(learn_ready))
        unknown = {unknown, " learn_ready"};
      if ($isunknown(link_ready))
        unknown = {unknown, " link_ready"};
      if ($isunknown(rx_ready))
        unknown = {unknown, " rx_ready"};
      if ($isunknown(tx_valid))
        unknown = {unknown, " tx_valid"};

      note = (cycle < FirstChecked) ? "  (not checked)" : "";
      $display("cycle %2d  dec0_valid %b  dec1_valid %b  desc_slot_req %b  learn_ready %b  link_ready %b  rx_ready %b  tx_valid %b%s",
               cycle, dec0_valid, dec1_valid, desc_slot_req, learn_ready, link_ready, rx_ready, tx_valid, note);
      if (cycle >= FirstChecked && unknown != "") begin
        $display("ERROR: cycle %0d: unknown control output:%s", cycle, unknown);
        failures++;
      end
    end

    if (failures == 0)
      $display("RESET CHECK PASS: no control output was X or Z in cycles %0d to %0d",
               FirstChecked, ResetCycles + IdleCycles - 1);
    else
      $display("RESET CHECK FAIL: a control output was X or Z in %0d of cycles %0d to %0d",
               failures, FirstChecked, ResetCycles + IdleCycles - 1);
    $finish;
  end

endmodule
