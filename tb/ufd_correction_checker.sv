`timescale 1ns / 1ps

module ufd_correction_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cor_valid,
  output logic         cor_ready,
  input  logic [127:0] cor_data,
  input  logic         cor_last
);

  localparam int WINDOW = ufd_pkg::WINDOW;
  localparam int QUIET_CYCLES = 4;
  localparam int DETAIL_LIMIT = 12;

  int errors = 0;

  // sink behaviour: 0 always ready, 1 ready at random, 2 held low
  int ready_mode = 0;
  int ready_percent = 100;

  // 0 LATE must be clear, 1 LATE must be set, 2 either: a round that waits
  // behind others in the queue may run late by design; 3 takes the rule of
  // each record from late_rule
  int late_mode = 2;
  int late_rule [0:ufd_case_pkg::MAX_RECORDS-1];

  // segment expectations
  bit active = 0;
  bit discard = 0;
  int expected = 0;
  int received = 0;
  int distance = 15;
  int flush_from = 0;
  int base_stamp = 0;
  logic [127:0] carry_in;
  longint done_cycle [0:ufd_case_pkg::MAX_RECORDS-1];
  longint cycle = 0;

  // totals since the last core reset
  int records_since_reset = 0;
  int late_since_reset = 0;
  int overflow_since_reset = 0;

  // totals of the run
  int records_total = 0;
  int cancel_checked = 0;
  int cancel_skipped = 0;
  int max_iterations = 0;

  // record being assembled
  logic [127:0] beat [0:3];
  int beat_index = 0;

  // handshake history
  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic held_last;
  int reset_cycles = 0;
  int quiet = 0;

  initial cor_ready = 1'b1;

  function automatic void report(string text);
    if (errors < DETAIL_LIMIT)
      $display("%t ERROR corrections: %s", $realtime, text);
    errors++;
  endfunction

  // records of the loaded segment, stamps counted on from the given one
  task automatic start_segment(input int first_stamp, input int record_count, input int segment_distance,
                               input int segment_beats, input bit segment_flush);
    active = 1;
    discard = 0;
    expected = record_count;
    received = 0;
    distance = segment_distance;
    base_stamp = first_stamp;
    flush_from = segment_flush ? segment_beats - (WINDOW - 1) : record_count;
    if (flush_from < 0)
      flush_from = 0;
    carry_in = '0;
    beat_index = 0;
  endtask

  // a core reset abandons the segment and any record in flight
  task automatic abort();
    active = 0;
    discard = 1;
    beat_index = 0;
    records_since_reset = 0;
    late_since_reset = 0;
    overflow_since_reset = 0;
  endtask

  function automatic bit complete();
    return active && received >= expected;
  endfunction

  function automatic void check_record();
    logic [127:0] header;
    logic [127:0] model_header;
    logic [127:0] events;
    logic [127:0] previous;
    logic [127:0] mask;
    logic [7:0] stamp;
    int index;
    int failures;
    int late_expected;
    string first;

    if (discard)
      return;
    index = received;
    header = beat[0];
    records_total++;
    records_since_reset++;
    if (header[9])
      late_since_reset++;
    if (header[8])
      overflow_since_reset++;
    if (int'(header[27:20]) > max_iterations)
      max_iterations = int'(header[27:20]);

    if (!active || index >= expected) begin
      report($sformatf("unexpected record, stamp %0d, header 0x%032h", header[7:0], header));
      return;
    end

    // own stamp count
    stamp = 8'(base_stamp + index);
    if (header[7:0] !== stamp)
      report($sformatf("record %0d has stamp %0d, expected %0d", index, header[7:0], stamp));

    // model, with LATE masked and the stamp taken relative to the segment; the model counts
    // grow steps, and the controller issues at least one ITER
    model_header = ufd_case_pkg::model_beats[4*index];
    if (model_header[27:20] == 8'd0)
      model_header[27:20] = 8'd1;
    header[9] = 1'b0;
    header[7:0] = 8'(header[7:0] - base_stamp);
    if (header !== model_header) begin
      report($sformatf("%s record %0d header 0x%07h, model 0x%07h", ufd_case_pkg::folder, index,
                       header[27:0], model_header[27:0]));
    end
    for (int i = 1; i < 4; i++) begin
      if (beat[i] !== ufd_case_pkg::model_beats[4*index + i]) begin
        report($sformatf("%s record %0d beat %0d differs from the model in bits 0x%032h", ufd_case_pkg::folder,
                         index, i, beat[i] ^ ufd_case_pkg::model_beats[4*index + i]));
        end
    end

    // late flag
    late_expected = late_mode == 3 ? late_rule[index] : late_mode;
    if (late_expected == 0 && beat[0][9])
      report($sformatf("record %0d (stamp %0d) is flagged LATE", index, beat[0][7:0]));
    if (late_expected == 1 && !beat[0][9])
      report($sformatf("record %0d (stamp %0d) is not flagged LATE", index, beat[0][7:0]));

    // flush flag from the segment's own shape
    if (beat[0][11] !== (index >= flush_from))
      report($sformatf("record %0d FLUSH flag is %0d", index, beat[0][11]));

    // corrections against the events that the bench sent
    failures = ufd_case_pkg::outside_check(distance, beat[0], beat[1], beat[2], beat[3], first);
    if (failures > 0)
      report($sformatf("record %0d: %s", index, first));
    mask = ufd_case_pkg::active_mask(distance);
    previous = index == 0 ? '0 : ufd_case_pkg::syndrome[index - 1];
    events = (ufd_case_pkg::syndrome[index] ^ previous) & mask;
    if (beat[0][8] || beat[0][10]) begin
      cancel_skipped++;
    end else begin
      failures = ufd_case_pkg::cancel_check(distance, events, carry_in, beat[0], beat[1], beat[2], beat[3], first);
      cancel_checked++;
      if (failures > 0)
        report($sformatf("record %0d (stamp %0d) leaves %0d vertices uncancelled, first %s", index,
                         beat[0][7:0], failures, first));
    end
    carry_in = '0;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 16; c++)
        carry_in[r*16 + c] = ufd_case_pkg::carry_bit(beat[3], r, c);

    done_cycle[index] = cycle;
    received++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_cycles++;
      quiet = QUIET_CYCLES;
    end else begin
      reset_cycles = 0;
      if (quiet > 0)
        quiet--;
    end

    // nothing leaves the egress while the core is held in reset
    if (reset_cycles > QUIET_CYCLES && cor_valid)
      report("cor_valid is high while rst_n is held low");

    // an offered beat stays until it is taken
    if (quiet == 0 && held_valid && (!cor_valid || cor_data !== held_data || cor_last !== held_last))
      report("cor_valid, cor_data or cor_last changed before the beat was accepted");
    held_valid = cor_valid && !cor_ready;
    held_data = cor_data;
    held_last = cor_last;

    // nothing is taken while rst_n is low, and a record in flight is cut
    if (!rst_n)
      beat_index = 0;
    else if (cor_valid && cor_ready) begin
      if (cor_last !== (beat_index == 3))
        report($sformatf("cor_last is %0d on beat %0d of a record", cor_last, beat_index));
      beat[beat_index] = cor_data;
      if (beat_index == 3 || cor_last) begin
        if (beat_index == 3)
          check_record();
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    case (ready_mode)
      0: cor_ready <= 1'b1;
      1: cor_ready <= $urandom_range(99) < ready_percent;
      default: cor_ready <= 1'b0;
    endcase
  end

endmodule
