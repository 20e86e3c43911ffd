module lct_corr_lane
  import lct_corr_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [5:0]   task_base,
  input  logic [467:0] window,
  output logic [26:0]  product_re,
  output logic [26:0]  product_im
);

  localparam int GROUP = group_size(LANES);
  localparam int SOURCES = 18;

  // Bit b is set when issue base b gives this lane the source as its first
  // (conjugated) or second operand. Sources are slot * 9 + column, column 8 being r.
  function automatic logic [63:0] source_mask(int source, bit first);
    logic [63:0] mask;
    int sum;
    int slot;
    int entry;
    int column;
    mask = '0;
    for (int base = 0; base < ENTRIES; base += GROUP) begin
      sum = base + LANE;
      slot = sum >= ENTRIES ? 1 : 0;
      entry = sum - ENTRIES * slot;
      column = first ? entry_row(entry) : entry_column(entry);
      if (slot * 9 + column == source) begin
        mask[base] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic lane_clk;

  lct_clock_gate u_gate (
    .clk(core_clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // operand select
  logic [SOURCES-1:0] select_first;
  logic [SOURCES-1:0] select_second;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    localparam logic [63:0] FIRST_MASK = source_mask(s, 1'b1);
    localparam logic [63:0] SECOND_MASK = source_mask(s, 1'b0);

    if (FIRST_MASK != 64'd0) begin : g_first
      logic select;

      always_ff @(posedge lane_clk) begin
        select <= FIRST_MASK[task_base];
      end

      assign select_first[s] = select;
    end else begin : g_first_unused
      assign select_first[s] = 1'b0;
    end

    if (SECOND_MASK != 64'd0) begin : g_second
      logic select;

      always_ff @(posedge lane_clk) begin
        select <= SECOND_MASK[task_base];
      end

      assign select_second[s] = select;
    end else begin : g_second_unused
      assign select_second[s] = 1'b0;
    end
  end

  logic [25:0] first_next;
  logic [25:0] second_next;
  logic [25:0] first_operand;
  logic [25:0] second_operand;

  always_comb begin
    first_next = '0;
    second_next = '0;
    for (int s = 0; s < SOURCES; s++) begin
      first_next = first_next | ({26{select_first[s]}} & window[26 * s +: 26]);
      second_next = second_next | ({26{select_second[s]}} & window[26 * s +: 26]);
    end
  end

  always_ff @(posedge lane_clk) begin
    first_operand <= first_next;
    second_operand <= second_next;
  end

  // first multiply stage, second operand split at bit 7
  logic signed [12:0] first_re;
  logic signed [12:0] first_im;
  logic signed [12:0] second_re;
  logic signed [12:0] second_im;
  logic signed [19:0] low_rr;
  logic signed [19:0] low_ii;
  logic signed [19:0] low_ri;
  logic signed [19:0] low_ir;
  logic signed [18:0] high_rr;
  logic signed [18:0] high_ii;
  logic signed [18:0] high_ri;
  logic signed [18:0] high_ir;

  assign first_re = first_operand[25:13];
  assign first_im = first_operand[12:0];
  assign second_re = second_operand[25:13];
  assign second_im = second_operand[12:0];

  always_ff @(posedge lane_clk) begin
    low_rr <= 20'(first_re) * 20'($signed({1'b0, second_re[6:0]}));
    low_ii <= 20'(first_im) * 20'($signed({1'b0, second_im[6:0]}));
    low_ri <= 20'(first_re) * 20'($signed({1'b0, second_im[6:0]}));
    low_ir <= 20'(first_im) * 20'($signed({1'b0, second_re[6:0]}));
    high_rr <= 19'(first_re) * 19'($signed(second_re[12:7]));
    high_ii <= 19'(first_im) * 19'($signed(second_im[12:7]));
    high_ri <= 19'(first_re) * 19'($signed(second_im[12:7]));
    high_ir <= 19'(first_im) * 19'($signed(second_re[12:7]));
  end

  // second multiply stage
  logic signed [25:0] full_rr;
  logic signed [25:0] full_ii;
  logic signed [25:0] full_ri;
  logic signed [25:0] full_ir;

  always_ff @(posedge lane_clk) begin
    full_rr <= (26'(high_rr) <<< 7) + 26'(low_rr);
    full_ii <= (26'(high_ii) <<< 7) + 26'(low_ii);
    full_ri <= (26'(high_ri) <<< 7) + 26'(low_ri);
    full_ir <= (26'(high_ir) <<< 7) + 26'(low_ir);
  end

  // product sum, first operand conjugated
  always_ff @(posedge lane_clk) begin
    product_re <= 27'(full_rr) + 27'(full_ii);
    product_im <= 27'(full_ri) - 27'(full_ir);
  end

endmodule
