// Input skid buffer

module mlag_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             ready_q;
  logic             ready_seen;
  logic             arrival;

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             head;
  logic             tail;
  logic             empty;
  logic             push;
  logic             pop;

  // Port registers
  // The valid flop takes the pin directly, and a transfer is qualified one cycle later by the
  // delayed copy of ready, so no gate sits between the pins and the port registers.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  // Track the ready the sender saw
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_q;
    end
  end

  assign arrival = port_valid & ready_seen;

  // Present the oldest beat
  assign empty = (count == 2'd0);
  assign out_valid = arrival | ~empty;
  assign out_data = empty ? port_data : entry_data[head];

  // Keep what the consumer does not take
  assign pop = ~empty & out_ready;
  assign push = arrival & ~(empty & out_ready);

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        head <= ~head;
      end
      if (push) begin
        tail <= ~tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= port_data;
    end
  end

  // Register ready from the next buffer state
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0);
    end
  end

  assign in_ready = ready_q;

endmodule
