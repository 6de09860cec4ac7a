module ufd_link_fifo #(
  parameter int WIDTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  output logic                ready,
  input  logic                pop,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data
);

  logic                       second_valid;
  logic [WIDTH-1:0]           second_data;

  // two entries with a registered ready, so a beat can pass every cycle
  // while the sender never sees a ready that depends on the receiver
  assign ready = !second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= push || second_valid || (head_valid && !pop);
      second_valid <= !pop && (second_valid || (head_valid && push));
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_data <= second_valid ? second_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      second_data <= push_data;
    end
  end

endmodule
