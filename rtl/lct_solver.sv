module lct_solver (
  input  logic         div2_clk,
  input  logic         rst_div2_n,
  input  logic         scan_en,
  input  logic         solve_req,
  input  logic         solve_from_record,
  input  logic [4:0]   solve_slot,
  input  logic [15:0]  solve_lambda,
  input  logic [159:0] record_taps,
  input  logic [2:0]   record_atten,
  input  logic [32:0]  record_energy,
  input  logic [15:0]  record_iteration,
  input  logic [31:0]  mask_threshold,
  input  logic [8:0]   dither,
  input  logic [71:0]  result_data,
  input  logic [191:0] history_rdata,
  input  logic         history_ack,
  output logic [5:0]   result_select,
  output logic         solve_ack,
  output logic [175:0] solve_step,
  output logic         solve_pivot_fail,
  output logic [7:0]   solve_masked,
  output logic         history_req,
  output logic         history_write,
  output logic [8:0]   history_addr,
  output logic [191:0] history_wdata
);

  typedef enum logic [4:0] {
    IDLE,
    START,
    LOAD_SELECT,
    LOAD_WAIT,
    LOAD_TAKE,
    LOAD_SCALE,
    LOAD_STORE,
    ROW_BUILD,
    HISTORY_REQUEST,
    HISTORY_RELEASE,
    ROW_UNPACK,
    ELEMENT_BEGIN,
    ELEMENT_INIT,
    ELEMENT_ISSUE,
    ELEMENT_DRAIN,
    ELEMENT_ROUND,
    ROOT_START,
    ROOT_WAIT,
    SCALE_FIRST,
    SCALE_SECOND,
    SCALE_DRAIN,
    ELEMENT_WRITE,
    PIVOT_FAIL,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    PIVOT,
    LOWER,
    FORWARD,
    BACK,
    STEP
  } kind_t;

  localparam logic signed [23:0] ONE = 24'sd262144;

  state_t      state;
  kind_t       kind;
  logic        from_record;
  logic [4:0]  slot;
  logic [15:0] lambda;
  logic [5:0]  load_index;
  logic [3:0]  record_row;
  logic [2:0]  element_row;
  logic [2:0]  element_col;
  logic [2:0]  term_k;
  logic [1:0]  term_phase;
  logic        work_enable;
  logic        work_clk;

  // working storage
  logic signed [23:0] diag [8];
  logic signed [4:0]  root_shift [8];
  logic signed [23:0] low_re [28];
  logic signed [23:0] low_im [28];
  logic signed [23:0] vec_re [8];
  logic signed [23:0] vec_im [8];
  logic signed [4:0]  scale [8];
  logic signed [5:0]  exponent;
  logic [7:0]         masked;
  logic signed [7:0]  largest;
  logic [71:0]        raw;
  logic [5:0]         entry_amount;
  logic [191:0]       row_buffer;
  logic               saturated;
  logic               pivot_fail;

  // multiplier pipeline
  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic [3:0]         tag0;
  logic signed [36:0] partial_low;
  logic signed [35:0] partial_high;
  logic [3:0]         tag1;
  logic signed [47:0] product;
  logic [3:0]         tag2;
  logic signed [55:0] acc_re;
  logic signed [55:0] acc_im;
  logic signed [23:0] t_re;
  logic signed [23:0] t_im;
  logic signed [23:0] final_re;
  logic signed [23:0] final_im;

  assign work_enable = (state != IDLE);

  lct_clock_gate u_work_gate (
    .clk         (div2_clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  assign history_addr = {slot, record_row};
  assign history_wdata = row_buffer;
  assign solve_masked = masked;
  assign solve_pivot_fail = pivot_fail;

  // tables
  function automatic logic [5:0] load_code(input logic [5:0] index);
    case (index)
      6'd0: load_code = 6'd0;
      6'd1: load_code = 6'd8;
      6'd2: load_code = 6'd15;
      6'd3: load_code = 6'd21;
      6'd4: load_code = 6'd26;
      6'd5: load_code = 6'd30;
      6'd6: load_code = 6'd33;
      6'd7: load_code = 6'd35;
      6'd8: load_code = 6'd1;
      6'd9: load_code = 6'd2;
      6'd10: load_code = 6'd3;
      6'd11: load_code = 6'd4;
      6'd12: load_code = 6'd5;
      6'd13: load_code = 6'd6;
      6'd14: load_code = 6'd7;
      6'd15: load_code = 6'd9;
      6'd16: load_code = 6'd10;
      6'd17: load_code = 6'd11;
      6'd18: load_code = 6'd12;
      6'd19: load_code = 6'd13;
      6'd20: load_code = 6'd14;
      6'd21: load_code = 6'd16;
      6'd22: load_code = 6'd17;
      6'd23: load_code = 6'd18;
      6'd24: load_code = 6'd19;
      6'd25: load_code = 6'd20;
      6'd26: load_code = 6'd22;
      6'd27: load_code = 6'd23;
      6'd28: load_code = 6'd24;
      6'd29: load_code = 6'd25;
      6'd30: load_code = 6'd27;
      6'd31: load_code = 6'd28;
      6'd32: load_code = 6'd29;
      6'd33: load_code = 6'd31;
      6'd34: load_code = 6'd32;
      6'd35: load_code = 6'd34;
      6'd36: load_code = 6'd36;
      6'd37: load_code = 6'd37;
      6'd38: load_code = 6'd38;
      6'd39: load_code = 6'd39;
      6'd40: load_code = 6'd40;
      6'd41: load_code = 6'd41;
      6'd42: load_code = 6'd42;
      6'd43: load_code = 6'd43;
      6'd44: load_code = 6'd36;
      6'd45: load_code = 6'd37;
      6'd46: load_code = 6'd38;
      6'd47: load_code = 6'd39;
      6'd48: load_code = 6'd40;
      6'd49: load_code = 6'd41;
      6'd50: load_code = 6'd42;
      6'd51: load_code = 6'd43;
      default: load_code = 6'd0;
    endcase
  endfunction

  function automatic logic [4:0] pair_index(input logic [2:0] first, input logic [2:0] second);
    case ({first, second})
      {3'd0, 3'd1}: pair_index = 5'd0;
      {3'd0, 3'd2}: pair_index = 5'd1;
      {3'd0, 3'd3}: pair_index = 5'd2;
      {3'd0, 3'd4}: pair_index = 5'd3;
      {3'd0, 3'd5}: pair_index = 5'd4;
      {3'd0, 3'd6}: pair_index = 5'd5;
      {3'd0, 3'd7}: pair_index = 5'd6;
      {3'd1, 3'd2}: pair_index = 5'd7;
      {3'd1, 3'd3}: pair_index = 5'd8;
      {3'd1, 3'd4}: pair_index = 5'd9;
      {3'd1, 3'd5}: pair_index = 5'd10;
      {3'd1, 3'd6}: pair_index = 5'd11;
      {3'd1, 3'd7}: pair_index = 5'd12;
      {3'd2, 3'd3}: pair_index = 5'd13;
      {3'd2, 3'd4}: pair_index = 5'd14;
      {3'd2, 3'd5}: pair_index = 5'd15;
      {3'd2, 3'd6}: pair_index = 5'd16;
      {3'd2, 3'd7}: pair_index = 5'd17;
      {3'd3, 3'd4}: pair_index = 5'd18;
      {3'd3, 3'd5}: pair_index = 5'd19;
      {3'd3, 3'd6}: pair_index = 5'd20;
      {3'd3, 3'd7}: pair_index = 5'd21;
      {3'd4, 3'd5}: pair_index = 5'd22;
      {3'd4, 3'd6}: pair_index = 5'd23;
      {3'd4, 3'd7}: pair_index = 5'd24;
      {3'd5, 3'd6}: pair_index = 5'd25;
      {3'd5, 3'd7}: pair_index = 5'd26;
      {3'd6, 3'd7}: pair_index = 5'd27;
      default: pair_index = 5'd0;
    endcase
  endfunction

  function automatic logic [2:0] pair_first(input logic [4:0] index);
    case (index)
      5'd0: pair_first = 3'd0;
      5'd1: pair_first = 3'd0;
      5'd2: pair_first = 3'd0;
      5'd3: pair_first = 3'd0;
      5'd4: pair_first = 3'd0;
      5'd5: pair_first = 3'd0;
      5'd6: pair_first = 3'd0;
      5'd7: pair_first = 3'd1;
      5'd8: pair_first = 3'd1;
      5'd9: pair_first = 3'd1;
      5'd10: pair_first = 3'd1;
      5'd11: pair_first = 3'd1;
      5'd12: pair_first = 3'd1;
      5'd13: pair_first = 3'd2;
      5'd14: pair_first = 3'd2;
      5'd15: pair_first = 3'd2;
      5'd16: pair_first = 3'd2;
      5'd17: pair_first = 3'd2;
      5'd18: pair_first = 3'd3;
      5'd19: pair_first = 3'd3;
      5'd20: pair_first = 3'd3;
      5'd21: pair_first = 3'd3;
      5'd22: pair_first = 3'd4;
      5'd23: pair_first = 3'd4;
      5'd24: pair_first = 3'd4;
      5'd25: pair_first = 3'd5;
      5'd26: pair_first = 3'd5;
      5'd27: pair_first = 3'd6;
      default: pair_first = 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] pair_second(input logic [4:0] index);
    case (index)
      5'd0: pair_second = 3'd1;
      5'd1: pair_second = 3'd2;
      5'd2: pair_second = 3'd3;
      5'd3: pair_second = 3'd4;
      5'd4: pair_second = 3'd5;
      5'd5: pair_second = 3'd6;
      5'd6: pair_second = 3'd7;
      5'd7: pair_second = 3'd2;
      5'd8: pair_second = 3'd3;
      5'd9: pair_second = 3'd4;
      5'd10: pair_second = 3'd5;
      5'd11: pair_second = 3'd6;
      5'd12: pair_second = 3'd7;
      5'd13: pair_second = 3'd3;
      5'd14: pair_second = 3'd4;
      5'd15: pair_second = 3'd5;
      5'd16: pair_second = 3'd6;
      5'd17: pair_second = 3'd7;
      5'd18: pair_second = 3'd4;
      5'd19: pair_second = 3'd5;
      5'd20: pair_second = 3'd6;
      5'd21: pair_second = 3'd7;
      5'd22: pair_second = 3'd5;
      5'd23: pair_second = 3'd6;
      5'd24: pair_second = 3'd7;
      5'd25: pair_second = 3'd6;
      5'd26: pair_second = 3'd7;
      5'd27: pair_second = 3'd7;
      default: pair_second = 3'd0;
    endcase
  endfunction

  // arithmetic helpers
  function automatic logic [5:0] magnitude_bits(input logic signed [35:0] value);
    logic [35:0] magnitude;
    magnitude = value[35] ? ~value : value;
    magnitude_bits = 6'd0;
    for (int position = 0; position < 36; position++) begin
      if (magnitude[position]) begin
        magnitude_bits = 6'(position + 1);
      end
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [60:0] value);
    if (value > 61'sd8388607) begin
      saturate24 = 24'sd8388607;
    end else if (value < -61'sd8388608) begin
      saturate24 = -24'sd8388608;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  // Shifts outside [-24, 37] are clamped. A left shift of 24 already saturates
  // any nonzero entry, and a right shift of 37 rounds every 36-bit entry to 0.
  function automatic logic [5:0] shift_amount(input logic signed [6:0] shift);
    if (shift < -7'sd24) begin
      shift_amount = 6'd0;
    end else if (shift > 7'sd37) begin
      shift_amount = 6'd61;
    end else begin
      shift_amount = 6'(shift + 7'sd24);
    end
  endfunction

  function automatic logic signed [23:0] shift_entry(input logic signed [35:0] value,
                                                     input logic [5:0] amount);
    logic signed [60:0] wide;
    logic signed [60:0] partial;
    logic signed [60:0] rounded;
    wide = {value[35], value, 24'd0};
    if (amount == 6'd0) begin
      rounded = wide;
    end else begin
      partial = wide >>> (amount - 6'd1);
      rounded = (partial + 61'sd1) >>> 1;
    end
    shift_entry = saturate24(rounded);
  endfunction

  // load scaling
  logic [2:0]         load_tap;
  logic signed [35:0] raw_re;
  logic signed [35:0] raw_im;
  logic [5:0]         diag_bits;
  logic signed [6:0]  diag_scale_wide;
  logic signed [4:0]  diag_scale;
  logic               diag_masked;
  logic [5:0]         rhs_bits;
  logic signed [7:0]  rhs_order;
  logic signed [7:0]  exponent_wide;
  logic signed [5:0]  exponent_now;
  logic signed [23:0] shifted_re;
  logic signed [23:0] shifted_im;
  logic [2:0]         off_first;
  logic [2:0]         off_second;
  logic               off_masked;

  assign load_tap = (load_index >= 6'd44) ? 3'(load_index - 6'd44)
                  : (load_index >= 6'd36) ? 3'(load_index - 6'd36) : load_index[2:0];
  assign raw_re = raw[35:0];
  assign raw_im = raw[71:36];
  assign diag_bits = magnitude_bits(raw_re);
  assign diag_scale_wide = (7'sd0 + $signed({1'b0, diag_bits}) - 7'sd17) >>> 1;
  assign diag_masked = $signed({raw_re[35], raw_re}) < $signed({5'd0, mask_threshold});
  assign diag_scale = diag_masked ? 5'sd0 : (diag_scale_wide < -7'sd8) ? -5'sd8 : diag_scale_wide[4:0];
  assign rhs_bits = (magnitude_bits(raw_re) > magnitude_bits(raw_im)) ? magnitude_bits(raw_re) : magnitude_bits(raw_im);
  assign rhs_order = $signed({2'b00, rhs_bits}) - 8'(scale[load_tap]);
  assign exponent_wide = largest - 8'sd14;
  assign exponent_now = (exponent_wide < -8'sd32) ? -6'sd32 : (exponent_wide > 8'sd31) ? 6'sd31 : exponent_wide[5:0];
  assign shifted_re = shift_entry(raw_re, entry_amount);
  assign shifted_im = shift_entry(raw_im, entry_amount);
  assign off_first = pair_first(5'(load_index - 6'd8));
  assign off_second = pair_second(5'(load_index - 6'd8));
  assign off_masked = masked[off_first] | masked[off_second];

  logic row_complete;

  assign row_complete = (load_index == 6'd7)
                      || (load_index >= 6'd8 && load_index < 6'd36 && load_index[1:0] == 2'd3)
                      || (load_index >= 6'd44 && load_index[1:0] == 2'd3);

  // operand selection
  logic [4:0]         index_a;
  logic [4:0]         index_b;
  logic               im_a;
  logic               im_b;
  logic [2:0]         vector_index;
  logic               vector_im;
  logic               target_im;
  logic               subtract;
  logic               last_phase;
  logic               init_last;
  logic [2:0]         term_last;
  logic [2:0]         root_index;
  logic signed [23:0] low_a;
  logic signed [23:0] low_b;
  logic signed [23:0] vector_value;
  logic signed [23:0] issue_a;
  logic signed [23:0] issue_b;
  logic [3:0]         issue_tag;
  logic               has_terms;

  always_comb begin
    index_a = pair_index(term_k, element_row);
    index_b = pair_index(term_k, element_col);
    if (kind == BACK) begin
      index_a = pair_index(element_row, term_k);
    end
    if (kind == PIVOT) begin
      index_a = index_b;
    end
    im_a = 1'b0;
    im_b = 1'b0;
    target_im = 1'b0;
    subtract = 1'b1;
    case (term_phase)
      2'd0: begin
        im_a = 1'b0;
        im_b = 1'b0;
      end
      2'd1: begin
        im_a = 1'b1;
        im_b = 1'b1;
        subtract = (kind != FORWARD);
      end
      2'd2: begin
        im_a = (kind == LOWER);
        im_b = (kind != LOWER);
        target_im = 1'b1;
      end
      default: begin
        im_a = (kind != LOWER);
        im_b = (kind == LOWER);
        target_im = 1'b1;
        subtract = (kind == FORWARD);
      end
    endcase
    vector_index = term_k;
    vector_im = im_b;
    if (state == ELEMENT_INIT) begin
      index_a = pair_index(element_col, element_row);
      im_a = term_phase[0];
      vector_index = element_row;
      vector_im = term_phase[0];
      target_im = term_phase[0] && (kind != PIVOT);
      subtract = 1'b0;
    end
    if (kind == STEP) begin
      vector_index = element_row;
      vector_im = (state == SCALE_SECOND);
    end
  end

  assign low_a = (index_a > 5'd27) ? '0 : im_a ? low_im[index_a] : low_re[index_a];
  assign low_b = (index_b > 5'd27) ? '0 : im_b ? low_im[index_b] : low_re[index_b];
  assign vector_value = vector_im ? vec_im[vector_index] : vec_re[vector_index];
  assign root_index = (kind == LOWER || kind == PIVOT) ? element_col : element_row;

  // The matrix or vector entry that starts each sum enters through the
  // multiplier as entry * 2^18, which saves a third read port on the storage.
  always_comb begin
    issue_a = low_a;
    issue_b = low_b;
    issue_tag = {1'b1, 1'b0, target_im, subtract};
    case (state)
      ELEMENT_INIT: begin
        issue_a = (kind == LOWER) ? low_a : ONE;
        issue_b = (kind == LOWER) ? ONE : vector_value;
        if (kind == PIVOT) begin
          issue_b = term_phase[0] ? $signed({2'b00, lambda, 6'd0}) : diag[root_index];
        end
      end
      ELEMENT_ISSUE: begin
        if (kind == FORWARD || kind == BACK) begin
          issue_b = vector_value;
        end
      end
      SCALE_FIRST, SCALE_SECOND: begin
        issue_a = (kind == STEP) ? vector_value : (state == SCALE_SECOND) ? t_im : t_re;
        issue_b = (kind == STEP) ? -$signed({15'd0, dither}) : diag[root_index];
        issue_tag = {1'b1, 1'b1, state == SCALE_SECOND, 1'b0};
      end
      default: begin
        issue_tag = '0;
      end
    endcase
  end

  assign last_phase = (kind == PIVOT) ? (term_phase == 2'd1) : (term_phase == 2'd3);
  assign init_last = (term_phase == 2'd1);
  assign term_last = (kind == PIVOT || kind == LOWER) ? element_col - 3'd1
                   : (kind == FORWARD) ? element_row - 3'd1 : 3'd7;
  assign has_terms = (kind == PIVOT || kind == LOWER) ? (element_col != 3'd0)
                   : (kind == FORWARD) ? (element_row != 3'd0) : (element_row != 3'd7);

  // rounding of the accumulators and the products
  logic signed [55:0] acc_re_scaled;
  logic signed [55:0] acc_im_scaled;
  logic signed [23:0] round_re;
  logic signed [23:0] round_im;
  logic               round_re_saturated;
  logic               round_im_saturated;

  assign acc_re_scaled = (acc_re + 56'sd131072) >>> 18;
  assign acc_im_scaled = (acc_im + 56'sd131072) >>> 18;
  assign round_re = saturate24(61'(acc_re_scaled));
  assign round_im = saturate24(61'(acc_im_scaled));
  assign round_re_saturated = (acc_re_scaled != 56'(t_re));
  assign round_im_saturated = (acc_im_scaled != 56'(t_im));

  logic signed [7:0]  step_amount_wide;
  logic signed [6:0]  post_amount;
  logic [5:0]         post_shift_next;
  logic [5:0]         post_shift;
  logic signed [58:0] post_wide;
  logic signed [58:0] post_partial;
  logic signed [58:0] post_rounded;
  logic signed [23:0] post_value;
  logic               post_saturated;

  // A step shift below -10 saturates every nonzero product and one above 34
  // rounds every product to 0, so clamping the amount keeps the result exact.
  assign step_amount_wide = 8'sd18 + 8'(scale[element_row]) - 8'(exponent);
  always_comb begin
    post_partial = '0;
    post_value = '0;
    post_saturated = 1'b0;
    if (kind == STEP) begin
      if (step_amount_wide < -8'sd10) begin
        post_amount = -7'sd10;
      end else if (step_amount_wide > 8'sd34) begin
        post_amount = 7'sd34;
      end else begin
        post_amount = step_amount_wide[6:0];
      end
    end else begin
      post_amount = 7'sd21 - 7'(root_shift[root_index]);
    end
    post_shift_next = 6'(post_amount + 7'sd10);
    post_wide = {product[47], product, 10'd0};
    if (post_shift == 6'd0) begin
      post_rounded = post_wide;
    end else begin
      post_partial = post_wide >>> (post_shift - 6'd1);
      post_rounded = (post_partial + 59'sd1) >>> 1;
    end
    if (kind == STEP) begin
      if (post_rounded > 59'sd1023) begin
        post_value = 24'sd1023;
      end else if (post_rounded < -59'sd1023) begin
        post_value = -24'sd1023;
      end else begin
        post_value = post_rounded[23:0];
      end
      post_saturated = 1'b0;
    end else begin
      post_value = saturate24(61'(post_rounded));
      post_saturated = (61'(post_rounded) != 61'(post_value));
    end
  end

  // reciprocal square root
  logic               root_start;
  logic               root_done;
  logic [23:0]        root_mantissa;
  logic [4:0]         root_exponent;

  assign root_start = (state == ROOT_START) && (t_re > 24'sd0);

  lct_rsqrt u_rsqrt (
    .clk      (work_clk),
    .rst_n    (rst_div2_n),
    .start    (root_start),
    .radicand (t_re),
    .done     (root_done),
    .mantissa (root_mantissa),
    .shift    (root_exponent)
  );

  logic pipeline_empty;

  assign pipeline_empty = !tag0[3] && !tag1[3] && !tag2[3];

  // request, taken at the start of a solve
  // the gate opens during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave the request unset
  logic request_load;
  logic request_clk;

  assign request_load = state == IDLE && solve_req && !solve_ack;

  lct_clock_gate u_request_gate (
    .clk         (div2_clk),
    .enable      (request_load || !rst_div2_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      slot <= '0;
      lambda <= '0;
    end else begin
      slot <= solve_slot;
      lambda <= solve_lambda;
    end
  end

  // control
  always_ff @(posedge div2_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      state <= IDLE;
      kind <= PIVOT;
      from_record <= 1'b0;
      load_index <= '0;
      record_row <= '0;
      element_row <= '0;
      element_col <= '0;
      term_k <= '0;
      term_phase <= '0;
      result_select <= '0;
      solve_ack <= 1'b0;
      history_req <= 1'b0;
      history_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (solve_req && !solve_ack) begin
            from_record <= solve_from_record;
            state <= START;
          end
        end

        START: begin
          load_index <= '0;
          record_row <= '0;
          history_write <= !from_record;
          state <= from_record ? HISTORY_REQUEST : LOAD_SELECT;
        end

        LOAD_SELECT: begin
          result_select <= load_code(load_index);
          state <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          state <= LOAD_TAKE;
        end

        LOAD_TAKE: begin
          state <= LOAD_SCALE;
        end

        LOAD_SCALE: begin
          state <= LOAD_STORE;
        end

        LOAD_STORE: begin
          if (row_complete) begin
            record_row <= (load_index < 6'd8) ? 4'd0
                        : (load_index < 6'd36) ? 4'(((load_index - 6'd8) >> 2) + 6'd1)
                        : 4'(((load_index - 6'd44) >> 2) + 6'd8);
            history_write <= 1'b1;
            state <= HISTORY_REQUEST;
          end else begin
            load_index <= load_index + 6'd1;
            state <= LOAD_SELECT;
          end
        end

        ROW_BUILD: begin
          history_write <= 1'b1;
          state <= HISTORY_REQUEST;
        end

        HISTORY_REQUEST: begin
          history_req <= 1'b1;
          if (history_req && history_ack) begin
            history_req <= 1'b0;
            state <= HISTORY_RELEASE;
          end
        end

        HISTORY_RELEASE: begin
          if (!history_ack) begin
            if (record_row <= 4'd10) begin
              state <= ROW_UNPACK;
            end else if (!from_record && record_row != 4'd15) begin
              record_row <= record_row + 4'd1;
              state <= ROW_BUILD;
            end else begin
              state <= FINISH;
            end
          end
        end

        ROW_UNPACK: begin
          if (record_row == 4'd10) begin
            kind <= PIVOT;
            element_row <= '0;
            element_col <= '0;
            state <= ELEMENT_BEGIN;
          end else if (from_record) begin
            record_row <= record_row + 4'd1;
            state <= HISTORY_REQUEST;
          end else if (record_row == 4'd9) begin
            record_row <= 4'd10;
            state <= ROW_BUILD;
          end else begin
            load_index <= load_index + 6'd1;
            state <= LOAD_SELECT;
          end
        end

        ELEMENT_BEGIN: begin
          term_k <= (kind == BACK) ? element_row + 3'd1 : 3'd0;
          term_phase <= '0;
          state <= (kind == STEP) ? SCALE_FIRST : ELEMENT_INIT;
        end

        ELEMENT_INIT: begin
          term_phase <= term_phase + 2'd1;
          if (init_last) begin
            term_phase <= '0;
            state <= has_terms ? ELEMENT_ISSUE : ELEMENT_DRAIN;
          end
        end

        ELEMENT_ISSUE: begin
          term_phase <= term_phase + 2'd1;
          if (last_phase) begin
            term_phase <= '0;
            term_k <= term_k + 3'd1;
            if (term_k == term_last) begin
              state <= ELEMENT_DRAIN;
            end
          end
        end

        ELEMENT_DRAIN: begin
          if (pipeline_empty) begin
            state <= ELEMENT_ROUND;
          end
        end

        ELEMENT_ROUND: begin
          state <= (kind == PIVOT) ? ROOT_START : SCALE_FIRST;
        end

        ROOT_START: begin
          state <= (t_re > 24'sd0) ? ROOT_WAIT : PIVOT_FAIL;
        end

        ROOT_WAIT: begin
          if (root_done) begin
            if (element_col == 3'd7) begin
              kind <= FORWARD;
              element_row <= '0;
            end else begin
              kind <= LOWER;
              element_row <= element_col + 3'd1;
            end
            state <= ELEMENT_BEGIN;
          end
        end

        SCALE_FIRST: begin
          state <= SCALE_SECOND;
        end

        SCALE_SECOND: begin
          state <= SCALE_DRAIN;
        end

        SCALE_DRAIN: begin
          if (pipeline_empty) begin
            state <= ELEMENT_WRITE;
          end
        end

        ELEMENT_WRITE: begin
          state <= ELEMENT_BEGIN;
          case (kind)
            LOWER: begin
              if (element_row == 3'd7) begin
                kind <= PIVOT;
                element_col <= element_col + 3'd1;
              end else begin
                element_row <= element_row + 3'd1;
              end
            end
            FORWARD: begin
              if (element_row == 3'd7) begin
                kind <= BACK;
              end else begin
                element_row <= element_row + 3'd1;
              end
            end
            BACK: begin
              if (element_row == 3'd0) begin
                kind <= STEP;
              end else begin
                element_row <= element_row - 3'd1;
              end
            end
            default: begin
              if (element_row == 3'd7) begin
                record_row <= 4'd11;
                state <= ROW_BUILD;
              end else begin
                element_row <= element_row + 3'd1;
              end
            end
          endcase
        end

        PIVOT_FAIL: begin
          record_row <= 4'd11;
          state <= ROW_BUILD;
        end

        FINISH: begin
          solve_ack <= 1'b1;
          if (solve_ack && !solve_req) begin
            solve_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // load, unpack and record rows
  always_ff @(posedge work_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      masked <= '0;
      exponent <= '0;
      largest <= '0;
      raw <= '0;
      entry_amount <= '0;
      row_buffer <= '0;
      for (int k = 0; k < 8; k++) begin
        scale[k] <= '0;
      end
    end else begin
      case (state)
        START: begin
          largest <= -8'sd64;
        end

        LOAD_TAKE: begin
          raw <= result_data;
        end

        LOAD_SCALE: begin
          if (load_index < 6'd8) begin
            scale[load_tap] <= diag_scale;
            masked[load_tap] <= diag_masked;
            entry_amount <= shift_amount(7'(diag_scale) <<< 1);
          end else if (load_index < 6'd36) begin
            entry_amount <= shift_amount(7'(scale[off_first]) + 7'(scale[off_second]));
          end else if (load_index < 6'd44) begin
            if (!masked[load_tap] && rhs_order > largest) begin
              largest <= rhs_order;
            end
          end else begin
            exponent <= exponent_now;
            entry_amount <= shift_amount(7'(scale[load_tap]) + 7'(exponent_now));
          end
        end

        LOAD_STORE: begin
          if (load_index < 6'd8) begin
            row_buffer <= {masked[load_tap] ? ONE : shifted_re, row_buffer[191:24]};
          end else if (load_index < 6'd36) begin
            if (off_masked) begin
              row_buffer <= {48'd0, row_buffer[191:48]};
            end else begin
              row_buffer <= {shifted_im, shifted_re, row_buffer[191:48]};
            end
          end else if (load_index >= 6'd44) begin
            if (masked[load_tap]) begin
              row_buffer <= {48'd0, row_buffer[191:48]};
            end else begin
              row_buffer <= {shifted_im, shifted_re, row_buffer[191:48]};
            end
          end
        end

        HISTORY_REQUEST: begin
          if (history_req && history_ack && !history_write) begin
            row_buffer <= history_rdata;
          end
        end

        ROW_BUILD: begin
          case (record_row)
            4'd10: begin
              row_buffer <= '0;
              for (int k = 0; k < 8; k++) begin
                row_buffer[5 * k +: 5] <= scale[k];
              end
              row_buffer[45:40] <= exponent;
              row_buffer[53:46] <= masked;
              row_buffer[56:54] <= record_atten;
              row_buffer[89:57] <= record_energy;
              row_buffer[105:90] <= record_iteration;
            end
            4'd11: begin
              row_buffer <= {lambda, solve_step};
            end
            4'd12: begin
              row_buffer <= {30'd0, saturated, pivot_fail, record_taps};
            end
            default: begin
              row_buffer <= '0;
            end
          endcase
        end

        ROW_UNPACK: begin
          if (record_row == 4'd10) begin
            for (int k = 0; k < 8; k++) begin
              scale[k] <= row_buffer[5 * k +: 5];
            end
            exponent <= row_buffer[45:40];
            masked <= row_buffer[53:46];
          end
        end

        default: begin
        end
      endcase
    end
  end

  // matrix and vector
  always_ff @(posedge work_clk) begin
    if (state == ROW_UNPACK) begin
      if (record_row == 4'd0) begin
        for (int k = 0; k < 8; k++) begin
          diag[k] <= row_buffer[24 * k +: 24];
        end
      end
      for (int u = 0; u < 28; u++) begin
        if (record_row == 4'(u / 4 + 1)) begin
          low_re[u] <= row_buffer[48 * (u % 4) +: 24];
          low_im[u] <= -$signed(row_buffer[48 * (u % 4) + 24 +: 24]);
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (record_row == 4'(k / 4 + 8)) begin
          vec_re[k] <= row_buffer[48 * (k % 4) +: 24];
          vec_im[k] <= row_buffer[48 * (k % 4) + 24 +: 24];
        end
      end
    end

    if (state == ROOT_WAIT && root_done) begin
      diag[element_col] <= root_mantissa;
      root_shift[element_col] <= root_exponent;
    end

    if (state == ELEMENT_WRITE && kind == LOWER) begin
      low_re[pair_index(element_col, element_row)] <= final_re;
      low_im[pair_index(element_col, element_row)] <= final_im;
    end

    if (state == ELEMENT_WRITE && (kind == FORWARD || kind == BACK)) begin
      vec_re[element_row] <= final_re;
      vec_im[element_row] <= final_im;
    end
  end

  // multiply and accumulate
  always_ff @(posedge work_clk or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      mul_a <= '0;
      mul_b <= '0;
      tag0 <= '0;
      partial_low <= '0;
      partial_high <= '0;
      tag1 <= '0;
      product <= '0;
      tag2 <= '0;
      acc_re <= '0;
      acc_im <= '0;
      t_re <= '0;
      t_im <= '0;
      final_re <= '0;
      final_im <= '0;
      post_shift <= '0;
      saturated <= 1'b0;
      pivot_fail <= 1'b0;
      solve_step <= '0;
    end else begin
      tag0 <= issue_tag;
      post_shift <= post_shift_next;
      if (issue_tag[3]) begin
        mul_a <= issue_a;
        mul_b <= issue_b;
      end

      partial_low <= mul_a * $signed({1'b0, mul_b[11:0]});
      partial_high <= mul_a * $signed(mul_b[23:12]);
      tag1 <= tag0;

      product <= (48'(partial_high) <<< 12) + 48'(partial_low);
      tag2 <= tag1;

      if (state == START) begin
        saturated <= 1'b0;
        pivot_fail <= 1'b0;
      end

      if (state == ELEMENT_BEGIN) begin
        acc_re <= '0;
        acc_im <= '0;
      end

      if (tag2[3] && !tag2[2]) begin
        if (!tag2[1]) begin
          acc_re <= tag2[0] ? acc_re - 56'(product) : acc_re + 56'(product);
        end else begin
          acc_im <= tag2[0] ? acc_im - 56'(product) : acc_im + 56'(product);
        end
      end

      if (tag2[3] && tag2[2]) begin
        if (!tag2[1]) begin
          final_re <= post_value;
        end else begin
          final_im <= post_value;
        end
        if (post_saturated && (kind == FORWARD || kind == BACK)) begin
          saturated <= 1'b1;
        end
      end

      if (state == ELEMENT_ROUND) begin
        t_re <= round_re;
        t_im <= round_im;
      end

      if (state == SCALE_FIRST && (round_re_saturated || round_im_saturated) && (kind == FORWARD || kind == BACK)) begin
        saturated <= 1'b1;
      end

      if (state == PIVOT_FAIL) begin
        pivot_fail <= 1'b1;
        solve_step <= '0;
      end

      // Each row is written under a constant select. Yosys writes a variable part-select
      // as a partly out-of-range select, which Verilator reads as all unknown.
      if (state == ELEMENT_WRITE && kind == STEP) begin
        for (int row = 0; row < 8; row++) begin
          if (element_row == 3'(row)) begin
            solve_step[22 * row +: 22] <= masked[row] ? 22'd0 : {final_im[10:0], final_re[10:0]};
          end
        end
      end
    end
  end

  // handshakes
  assert property (@(posedge div2_clk) disable iff (!rst_div2_n) $rose(history_ack) |-> history_req);
  assert property (@(posedge div2_clk) disable iff (!rst_div2_n) solve_ack && solve_req |=> solve_ack);

endmodule
