`timescale 1ns / 1ps

module ufd_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void report(string text);
    $display("%t ERROR tap: %s", $realtime, text);
    errors++;
  endfunction

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // tdo is 0 outside the shift states
  task automatic idle(input int count);
    logic out;
    repeat (count) begin
      step(1'b0, 1'b0, out);
      if (out !== 1'b0)
        report($sformatf("tdo reads %b in Run-Test/Idle", out));
    end
  endtask

  // five cycles with tms high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      step(i == length - 1, data[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic expect_ir_capture(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured !== 4'b0101)
      report($sformatf("instruction register captured %b, expected 0101", captured));
  endtask

endmodule
