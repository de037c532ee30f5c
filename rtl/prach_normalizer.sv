// Normalizer: divides the power of one delay sum by the squared energy and forms the 16-bit metric.
module prach_normalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reset_window,   // reset asserted or released less than eight cycles ago
  input  logic               transform_busy, // feed and drain of the root, until its last metric is stored
  input  logic               root_start,
  input  logic [44:0]        energy,         // steady from root_start to the end of the root
  input  logic               sum_valid,
  input  logic signed [39:0] sum_re,
  input  logic signed [39:0] sum_im,
  output logic               metric_valid,
  output logic [15:0]        metric
);

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_ENERGY_LENGTH,
    STEP_ENERGY_SCALE,
    STEP_ENERGY_SQUARE,
    STEP_DIVISOR,
    STEP_DIVISOR_LENGTH,
    STEP_DIVISOR_ALIGN,
    STEP_MAGNITUDE,
    STEP_LENGTH,
    STEP_SCALE,
    STEP_SQUARE_RE,
    STEP_SQUARE_IM,
    STEP_POWER,
    STEP_POWER_LENGTH,
    STEP_POWER_ALIGN,
    STEP_DIVIDE,
    STEP_COMPOSE
  } step_t;

  step_t              step;
  logic [3:0]         divide_count;

  logic signed [45:0] operand_re;
  logic signed [39:0] operand_im;
  logic [44:0]        work;
  logic [5:0]         work_length;
  logic [5:0]         length;
  logic [4:0]         shift;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;

  logic [39:0]        magnitude_re;
  logic [39:0]        magnitude_im;

  logic signed [16:0] square_input;
  logic signed [7:0]  square_high;
  logic signed [9:0]  square_low;
  logic signed [15:0] high_high;
  logic signed [17:0] high_low;
  logic signed [19:0] low_low;
  logic [33:0]        square;
  logic [33:0]        aligned;

  logic [4:0]         energy_shift;
  logic               energy_zero;
  logic [33:0]        divisor;
  logic [5:0]         divisor_length;
  logic [4:0]         power_shift;
  logic [5:0]         power_length;

  logic [35:0]        difference;
  logic               quotient_bit;
  logic [34:0]        remainder;
  logic [12:0]        quotient;
  logic               k;
  logic [10:0]        mantissa;
  logic signed [8:0]  exponent;

  logic               datapath_enable;
  logic               datapath_clock;

  // LEADING ONE
  always_comb begin
    work_length = '0;
    for (int i = 0; i < 45; i++) begin
      if (work[i]) begin
        work_length = 6'(i + 1);
      end
    end
  end

  assign shift = (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;
  assign scaled_re = 17'(operand_re >>> shift);
  assign scaled_im = 17'(operand_im >>> shift);
  assign aligned = 34'(work[33:0] << (6'd34 - length));

  // MAGNITUDE
  assign magnitude_re = operand_re[39] ? 40'(-operand_re[39:0]) : operand_re[39:0];
  assign magnitude_im = operand_im[39] ? 40'(-operand_im) : operand_im;

  // SQUARER
  // s = h*2^9 + l with h signed and l unsigned, so s^2 = h^2*2^18 + h*l*2^10 + l^2 over two cycles
  assign square_input = (step == STEP_SQUARE_IM) ? operand_im[16:0] : operand_re[16:0];
  assign square_high = square_input[16:9];
  assign square_low = {1'b0, square_input[8:0]};

  always_ff @(posedge datapath_clock) begin
    high_high <= square_high * square_high;
    high_low <= square_high * square_low;
    low_low <= square_low * square_low;
  end

  assign square = 34'((36'(high_high) <<< 18) + (36'(high_low) <<< 10) + 36'(low_low));

  // DIVISION
  assign remainder = work[34:0];
  assign difference = {1'b0, remainder} - {2'b0, divisor};
  assign quotient_bit = ~difference[35];

  // COMPOSITION
  assign k = ~quotient[12];
  assign mantissa = quotient[12] ? quotient[11:1] : quotient[10:0];
  assign exponent = 9'(power_length) - 9'(divisor_length) + 9'({power_shift, 1'b0})
                    - 9'({energy_shift, 1'b0}) - 9'(k) + 9'sd40;

  // STEPS
  // A metric takes 23 cycles from its sum, one quotient bit a cycle, so the lane's next sum, 24 cycles
  // later, always finds the normalizer idle. The energy steps run once, before a root's first sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      metric_valid <= 1'b0;
      metric <= '0;
    end else begin
      metric_valid <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (root_start) begin
            step <= STEP_ENERGY_LENGTH;
          end else if (sum_valid) begin
            step <= STEP_MAGNITUDE;
          end
        end
        STEP_ENERGY_LENGTH: step <= STEP_ENERGY_SCALE;
        STEP_ENERGY_SCALE: step <= STEP_ENERGY_SQUARE;
        STEP_ENERGY_SQUARE: step <= STEP_DIVISOR;
        STEP_DIVISOR: step <= STEP_DIVISOR_LENGTH;
        STEP_DIVISOR_LENGTH: step <= STEP_DIVISOR_ALIGN;
        STEP_DIVISOR_ALIGN: step <= STEP_IDLE;
        STEP_MAGNITUDE: step <= STEP_LENGTH;
        STEP_LENGTH: step <= STEP_SCALE;
        STEP_SCALE: step <= STEP_SQUARE_RE;
        STEP_SQUARE_RE: step <= STEP_SQUARE_IM;
        STEP_SQUARE_IM: step <= STEP_POWER;
        STEP_POWER: step <= STEP_POWER_LENGTH;
        STEP_POWER_LENGTH: step <= STEP_POWER_ALIGN;
        STEP_POWER_ALIGN: step <= STEP_DIVIDE;
        STEP_DIVIDE: begin
          if (divide_count == 4'd12) begin
            step <= STEP_COMPOSE;
          end
        end
        default: begin
          step <= STEP_IDLE;
          metric_valid <= 1'b1;
          if (energy_zero || power_length == 6'd0 || exponent < 9'sd1) begin
            metric <= 16'h0000;
          end else if (exponent > 9'sd31) begin
            metric <= 16'hFFFF;
          end else begin
            metric <= {exponent[4:0], mantissa};
          end
        end
      endcase
    end
  end

  // DATAPATH GATE
  // While idle the operands follow the lane's sum, which moves only while the root is fed and drained.
  // The last metric leaves two cycles before its root is written, and the operands and squarer settle
  // in those two cycles.
  assign datapath_enable = transform_busy | reset_window;

  prach_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clock)
  );

  // DIVIDE COUNT
  always_ff @(posedge clk) begin
    case (step)
      STEP_POWER_ALIGN: divide_count <= '0;
      STEP_DIVIDE: divide_count <= divide_count + 4'd1;
      default: begin
      end
    endcase
  end

  // DATAPATH
  always_ff @(posedge datapath_clock) begin
    case (step)
      STEP_IDLE: begin
        if (root_start) begin
          operand_re <= {1'b0, energy};
          work <= energy;
        end else begin
          operand_re <= 46'(sum_re);
          operand_im <= sum_im;
        end
      end
      STEP_ENERGY_LENGTH, STEP_LENGTH, STEP_DIVISOR_LENGTH, STEP_POWER_LENGTH: begin
        length <= work_length;
      end
      STEP_ENERGY_SCALE: begin
        operand_re <= 46'(scaled_re);
        energy_shift <= shift;
        energy_zero <= (length == 6'd0);
      end
      STEP_DIVISOR: begin
        work <= 45'(square);
      end
      STEP_DIVISOR_ALIGN: begin
        divisor <= aligned;
        divisor_length <= length;
      end
      STEP_MAGNITUDE: begin
        work <= 45'(magnitude_re | magnitude_im);
      end
      STEP_SCALE: begin
        operand_re <= 46'(scaled_re);
        operand_im <= 40'(scaled_im);
        power_shift <= shift;
      end
      STEP_SQUARE_IM: begin
        work <= 45'(square);
      end
      STEP_POWER: begin
        work <= work + 45'(square);
      end
      STEP_POWER_ALIGN: begin
        work <= 45'(aligned);
        power_length <= length;
      end
      STEP_DIVIDE: begin
        work <= 45'({(quotient_bit ? difference[34:0] : remainder), 1'b0});
        quotient <= {quotient[11:0], quotient_bit};
      end
      default: begin
      end
    endcase
  end

endmodule
