module lct_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] radicand,
  output logic        done,
  output logic [23:0] mantissa,
  output logic [4:0]  shift
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    SEED,
    MULTIPLY,
    FINISH
  } state_t;

  state_t      state;
  logic [23:0] value;
  logic [22:0] normal;
  logic [23:0] root;
  logic [2:0]  operation;
  logic [3:0]  digit;
  logic [27:0] digit_held;
  logic [23:0] factor;
  logic [23:0] multiplier;
  logic [47:21] partial;
  logic [25:0] held;

  function automatic logic [8:0] seed(input logic [5:0] index);
    case (index)
      6'd16: seed = 9'd504;
      6'd17: seed = 9'd490;
      6'd18: seed = 9'd476;
      6'd19: seed = 9'd464;
      6'd20: seed = 9'd452;
      6'd21: seed = 9'd442;
      6'd22: seed = 9'd432;
      6'd23: seed = 9'd422;
      6'd24: seed = 9'd414;
      6'd25: seed = 9'd406;
      6'd26: seed = 9'd398;
      6'd27: seed = 9'd391;
      6'd28: seed = 9'd384;
      6'd29: seed = 9'd377;
      6'd30: seed = 9'd371;
      6'd31: seed = 9'd365;
      6'd32: seed = 9'd359;
      6'd33: seed = 9'd354;
      6'd34: seed = 9'd349;
      6'd35: seed = 9'd344;
      6'd36: seed = 9'd339;
      6'd37: seed = 9'd334;
      6'd38: seed = 9'd330;
      6'd39: seed = 9'd326;
      6'd40: seed = 9'd322;
      6'd41: seed = 9'd318;
      6'd42: seed = 9'd314;
      6'd43: seed = 9'd311;
      6'd44: seed = 9'd307;
      6'd45: seed = 9'd304;
      6'd46: seed = 9'd300;
      6'd47: seed = 9'd297;
      6'd48: seed = 9'd294;
      6'd49: seed = 9'd291;
      6'd50: seed = 9'd288;
      6'd51: seed = 9'd285;
      6'd52: seed = 9'd283;
      6'd53: seed = 9'd280;
      6'd54: seed = 9'd277;
      6'd55: seed = 9'd275;
      6'd56: seed = 9'd272;
      6'd57: seed = 9'd270;
      6'd58: seed = 9'd268;
      6'd59: seed = 9'd266;
      6'd60: seed = 9'd263;
      6'd61: seed = 9'd261;
      6'd62: seed = 9'd259;
      6'd63: seed = 9'd257;
      default: seed = 9'd256;
    endcase
  endfunction

  function automatic logic [4:0] bit_length(input logic [23:0] word);
    bit_length = 5'd0;
    for (int position = 0; position < 24; position++) begin
      if (word[position]) begin
        bit_length = 5'(position + 1);
      end
    end
  endfunction

  // normalization
  logic [4:0]        radicand_bits;
  logic signed [5:0] exponent;
  logic signed [5:0] align;
  logic [22:0]       aligned;

  assign radicand_bits = bit_length(value);
  assign exponent = (6'sd18 - $signed({1'b0, radicand_bits})) >>> 1;
  assign align = 6'sd5 + (exponent <<< 1);
  assign aligned = (align < 0) ? value[23:1] : 23'(value << align);

  // digit-serial multiply, four bits a cycle from the bottom
  // Each digit product is registered before it is added, to keep the
  // multiply and the add out of one cycle. The sum keeps only bits 47 to 21,
  // because the rounded result needs nothing below bit 21.
  logic [27:0] digit_product;
  logic [27:0] digit_sum;
  logic [25:0] result;

  assign digit_product = factor * multiplier[3:0];
  assign digit_sum = {4'd0, partial[47:24]} + digit_held;
  assign result = 26'((partial + 27'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      value <= '0;
      normal <= '0;
      root <= '0;
      operation <= '0;
      digit <= '0;
      digit_held <= '0;
      factor <= '0;
      multiplier <= '0;
      partial <= '0;
      held <= '0;
      mantissa <= '0;
      shift <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            value <= radicand;
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          normal <= aligned;
          shift <= exponent[4:0];
          state <= SEED;
        end

        SEED: begin
          root <= {2'b00, seed(normal[22:17]), 13'd0};
          operation <= 3'd0;
          state <= MULTIPLY;
          factor <= {2'b00, seed(normal[22:17]), 13'd0};
          multiplier <= {2'b00, seed(normal[22:17]), 13'd0};
          partial <= '0;
          digit <= 4'd0;
        end

        MULTIPLY: begin
          if (digit < 4'd7) begin
            digit_held <= digit_product;
            multiplier <= multiplier >> 4;
            if (digit != 4'd0) begin
              partial <= {digit_sum[27:4], digit_sum[3:1]};
            end
            digit <= digit + 4'd1;
          end else if (digit == 4'd7) begin
            held <= result;
            digit <= 4'd8;
          end else begin
            partial <= '0;
            digit <= 4'd0;
            operation <= operation + 3'd1;
            case (operation)
              3'd0, 3'd3: begin
                factor <= {1'b0, normal};
                multiplier <= held[23:0];
              end
              3'd1, 3'd4: begin
                factor <= root;
                multiplier <= (held > 26'd6291456) ? 24'd0 : 24'd6291456 - held[23:0];
              end
              default: begin
                root <= (held > 26'd8388607) ? 24'd8388607 : held[23:0];
                factor <= (held > 26'd8388607) ? 24'd8388607 : held[23:0];
                multiplier <= (held > 26'd8388607) ? 24'd8388607 : held[23:0];
              end
            endcase
            if (operation == 3'd5) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          mantissa <= root;
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
