package lct_corr_pkg;

  localparam int ENTRIES = 44;
  localparam int SAMPLES = 512;

  // entries 0..35 are the upper triangle of the Gram matrix in row order, 36..43 pair tap k with the baseline
  function automatic int entry_row(int entry);
    int first;
    first = 0;
    if (entry >= 36) begin
      return entry - 36;
    end
    for (int row = 0; row < 8; row++) begin
      if (entry < first + 8 - row) begin
        return row;
      end
      first += 8 - row;
    end
    return 0;
  endfunction

  function automatic int entry_column(int entry);
    int first;
    first = 0;
    if (entry >= 36) begin
      return 8;
    end
    for (int row = 0; row < 8; row++) begin
      if (entry < first + 8 - row) begin
        return row + entry - first;
      end
      first += 8 - row;
    end
    return 0;
  endfunction

  function automatic int group_size(int lanes);
    int a;
    int b;
    int rest;
    a = ENTRIES;
    b = lanes;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

endpackage
