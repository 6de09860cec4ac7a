`timescale 1ns / 1ps

module ufd_syndrome_source (
  input  logic         clk,
  output logic         syn_valid,
  input  logic         syn_ready,
  output logic [127:0] syn_data
);

  // segment in progress
  bit running = 0;
  int count = 0;
  int sent = 0;
  int interval = 0;
  int gap_percent = 0;
  longint cycle = 0;
  longint start_cycle = 0;
  longint accept_cycle [0:ufd_case_pkg::MAX_BEATS-1];

  initial begin
    syn_valid = 1'b0;
    syn_data = '0;
  end

  // Offers beats 0..beats-1 of the loaded segment. With interval > 0, beat i
  // is not offered before interval*i cycles after the start; gap_percent
  // leaves random idle cycles between beats.
  task automatic start(input int beats, input int cycles_between, input int gaps);
    count = beats;
    sent = 0;
    interval = cycles_between;
    gap_percent = gaps;
    start_cycle = cycle;
    running = 1;
  endtask

  // drops the offer at once, as a source does when its segment is abandoned
  task automatic abort();
    running = 0;
    syn_valid <= 1'b0;
  endtask

  function automatic bit done();
    return sent >= count;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      if (syn_valid && syn_ready) begin
        accept_cycle[sent] = cycle;
        sent++;
      end
      if (syn_valid && !syn_ready) begin
        syn_valid <= 1'b1;
      end else if (sent < count && (interval == 0 || cycle >= start_cycle + longint'(interval) * sent)
                   && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        syn_valid <= 1'b1;
        syn_data <= ufd_case_pkg::syndrome[sent];
      end else begin
        syn_valid <= 1'b0;
      end
      if (sent >= count)
        running = 0;
    end
  end

endmodule
