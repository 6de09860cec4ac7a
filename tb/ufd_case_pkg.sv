package ufd_case_pkg;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_RECORDS = 1024;

  // segment configuration as the model wrote it
  int distance;
  int beats;
  int flush;
  int row_active;
  int records;
  string folder;

  // folder of the cases
  string root = "tests/cases";

  logic [31:0] config_words [0:4];
  logic [127:0] syndrome [0:MAX_BEATS-1];
  logic [127:0] model_beats [0:4*MAX_RECORDS-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit segment_exists(string name, int segment);
    return file_exists($sformatf("%s/%s/seg%0d/config.hex", root, name, segment));
  endfunction

  // returns 0 when the segment is missing or inconsistent with itself
  function automatic bit load(string name, int segment);
    folder = $sformatf("%s/%s/seg%0d", root, name, segment);
    if (!file_exists({folder, "/config.hex"}))
      return 0;
    foreach (config_words[i])
      config_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words);
    distance = int'(config_words[0]);
    beats = int'(config_words[1]);
    flush = int'(config_words[2]);
    row_active = int'(config_words[3]);
    records = int'(config_words[4]);
    if ($isunknown(config_words[4]))
      return 0;
    if (beats > MAX_BEATS || records > MAX_RECORDS)
      return 0;

    foreach (syndrome[i])
      syndrome[i] = 'x;
    foreach (model_beats[i])
      model_beats[i] = 'x;
    if (beats > 0)
      $readmemh({folder, "/syn.hex"}, syndrome);
    if (records > 0)
      $readmemh({folder, "/cor.hex"}, model_beats);
    if (beats > 0 && $isunknown(syndrome[beats-1]))
      return 0;
    if (records > 0 && $isunknown(model_beats[4*records-1]))
      return 0;
    return 1;
  endfunction

  // active R x C patch, bit r*16 + c
  function automatic logic [127:0] active_mask(int d);
    logic [127:0] mask;
    mask = '0;
    for (int r = 0; r < (d + 1) / 2; r++)
      for (int c = 0; c < d - 1; c++)
        mask[r*16 + c] = 1'b1;
    return mask;
  endfunction

  // record bit positions of the slice-0 vertex (r, c)
  function automatic int tile_of(int r, int c);
    return 2 * (c / 4) + r / 4;
  endfunction

  function automatic int local_of(int r, int c);
    return (r % 4) * 4 + c % 4;
  endfunction

  function automatic logic west_bit(logic [127:0] low, logic [127:0] high, int r, int c);
    int k;
    k = tile_of(r, c);
    if (k < 4)
      return low[32*k + local_of(r, c)];
    return high[32*(k-4) + local_of(r, c)];
  endfunction

  function automatic logic north_bit(logic [127:0] low, logic [127:0] high, int r, int c);
    int k;
    k = tile_of(r, c);
    if (k < 4)
      return low[32*k + 16 + local_of(r, c)];
    return high[32*(k-4) + 16 + local_of(r, c)];
  endfunction

  function automatic logic carry_bit(logic [127:0] carries, int r, int c);
    return carries[16*tile_of(r, c) + local_of(r, c)];
  endfunction

  // Checks on the record alone that its corrections cancel every event of the
  // committed round: events xor carry-in must equal the parity of the corrected
  // edges at each vertex. Returns the number of vertices that fail and names the first.
  function automatic int cancel_check(int d, logic [127:0] events, logic [127:0] carry_in,
                                      logic [127:0] header, logic [127:0] low, logic [127:0] high,
                                      logic [127:0] carries, output string first);
    int rows;
    int cols;
    int failures;
    logic parity;
    rows = (d + 1) / 2;
    cols = d - 1;
    failures = 0;
    first = "";
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < cols; c++) begin
        parity = west_bit(low, high, r, c);
        if (r > 0)
          parity ^= north_bit(low, high, r, c);
        if (c + 1 < cols)
          parity ^= west_bit(low, high, r, c + 1);
        if (r + 1 < rows)
          parity ^= north_bit(low, high, r + 1, c);
        if (c == cols - 1)
          parity ^= header[12 + r];
        parity ^= carry_bit(carries, r, c);
        if (parity != (events[r*16 + c] ^ carry_in[r*16 + c])) begin
          if (failures == 0)
            first = $sformatf("vertex (%0d,%0d) event %0d carry-in %0d edge parity %0d",
                              r, c, events[r*16 + c], carry_in[r*16 + c], parity);
          failures++;
        end
      end
    end
    return failures;
  endfunction

  // Every correction bit outside the active edges must be zero: west and north
  // bits of inactive vertices, north bits of row 0, carries of inactive
  // vertices and east-boundary bits of inactive rows.
  function automatic int outside_check(int d, logic [127:0] header, logic [127:0] low,
                                       logic [127:0] high, logic [127:0] carries, output string first);
    int rows;
    int cols;
    int failures;
    bit active;
    rows = (d + 1) / 2;
    cols = d - 1;
    failures = 0;
    first = "";
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 16; c++) begin
        active = r < rows && c < cols;
        if (!active && (west_bit(low, high, r, c) || north_bit(low, high, r, c) || carry_bit(carries, r, c))) begin
          if (failures == 0)
            first = $sformatf("inactive vertex (%0d,%0d) has a correction", r, c);
          failures++;
        end
        if (r == 0 && north_bit(low, high, r, c)) begin
          if (failures == 0)
            first = $sformatf("north bit of row 0 column %0d is set", c);
          failures++;
        end
      end
      if (r >= rows && header[12 + r]) begin
        if (failures == 0)
          first = $sformatf("east-boundary bit of inactive row %0d is set", r);
        failures++;
      end
    end
    if (header[127:28] != '0) begin
      if (failures == 0)
        first = "header bits 127:28 are not zero";
      failures++;
    end
    return failures;
  endfunction

endpackage
