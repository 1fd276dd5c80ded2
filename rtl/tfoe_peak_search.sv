// ============================================================
// tfoe_peak_search.sv : running maximum, fit amplitudes, interpolation, quality
// ============================================================

module tfoe_peak_search
  import tfoe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Magnitudes from the combiner
  input  logic             mag_valid,
  input  logic             mag_refine,
  input  logic [2:0]       mag_kind,
  input  logic             mag_first,
  input  logic             mag_last,
  input  logic [6:0]       mag_delay,
  input  logic [1:0]       mag_group,
  input  logic [3:0][18:0] mag_values,
  input  logic [3:0][18:0] fit_real,
  input  logic [3:0][18:0] fit_imag,

  // Record of the pair in progress
  input  logic [1:0]       pair_id,
  input  logic             pair_last,
  input  logic [1:0]       pair_carrier,
  input  logic [2:0]       pair_time_shift,
  input  logic [2:0]       pair_freq_shift,

  // Peak to the combiner
  output logic             peak_found,
  output logic [6:0]       peak_delay,
  output logic [1:0]       peak_group,

  // Measurement
  output logic             meas_valid,
  output logic             meas_flat,
  output logic [9:0]       meas_time,
  output logic [9:0]       meas_freq,
  output logic [7:0]       meas_quality,
  output logic [1:0]       meas_pair,
  output logic             meas_last,
  output logic [1:0]       meas_carrier,
  output logic [2:0]       meas_time_shift,
  output logic [2:0]       meas_freq_shift
);

  // ============================================================
  // Widths and constants
  // ============================================================

  localparam int MAG_W       = 19;
  localparam int PAIR_SUM_W  = 20;
  localparam int CYCLE_SUM_W = 21;
  localparam int SUM_W       = 30;
  localparam int HALF_DEN_W  = 21;
  localparam int REMAINDER_W = 31;
  localparam int SQUARE_W    = 38;
  localparam int ROOT_REM_W  = 20;
  localparam int FIT_SLOTS   = 5;

  localparam logic [6:0] LAST_DELAY = 7'(HYPOTHESES - 1);

  localparam logic [2:0] KIND_CENTER      = 3'd0;
  localparam logic [2:0] KIND_FREQ_MINUS  = 3'd1;
  localparam logic [2:0] KIND_FREQ_PLUS   = 3'd2;
  localparam logic [2:0] KIND_DELAY_MINUS = 3'd3;
  localparam logic [2:0] KIND_DELAY_PLUS  = 3'd4;

  localparam logic [4:0] TOP_BIT = 5'(MAG_W - 1);

  // Fraction divisions run 16 |num| / den and 128 |num| / den bit by bit
  localparam logic [2:0] TIME_STEPS    = 3'd3;
  localparam logic [2:0] FREQ_STEPS    = 3'd6;
  localparam logic [2:0] QUALITY_STEPS = 3'd7;

  typedef logic [MAG_W-1:0] magnitude_t;

  typedef enum logic [3:0] {
    IDLE,
    SQUARE,
    ROOT,
    TERMS_BELOW,
    TERMS_ABOVE,
    LOAD_TIME,
    DIVIDE_TIME,
    LOAD_FREQ,
    DIVIDE_FREQ,
    LOAD_QUALITY,
    DIVIDE_QUALITY,
    REPORT
  } state_t;

  // ============================================================
  // Clock gate
  // ============================================================

  logic   gated_clk;
  logic   gate_enable;
  logic   candidate_valid;
  logic   sum_valid;
  state_t state;

  assign gate_enable = reset
                     | mag_valid
                     | candidate_valid
                     | sum_valid
                     | peak_found
                     | (state != IDLE)
                     | meas_valid;

  tfoe_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // ============================================================
  // Best of the four hypotheses of a cycle
  // ============================================================

  // All six comparisons run at once. On equal magnitudes the lower output,
  // which is the smaller frequency, wins.
  logic [3:0] beats_all;
  logic [1:0] winner;
  magnitude_t winner_value;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      beats_all[a] = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (c < a) begin
          beats_all[a] = beats_all[a] & (mag_values[a] > mag_values[c]);
        end else if (c > a) begin
          beats_all[a] = beats_all[a] & (mag_values[a] >= mag_values[c]);
        end
      end
    end

    unique case (1'b1)
      beats_all[0]: winner = 2'd0;
      beats_all[1]: winner = 2'd1;
      beats_all[2]: winner = 2'd2;
      default:      winner = 2'd3;
    endcase

    winner_value = mag_values[winner];
  end

  logic                  candidate_first;
  logic                  candidate_last;
  magnitude_t            candidate_value;
  logic [6:0]            candidate_delay;
  logic [3:0]            candidate_frequency;
  logic [PAIR_SUM_W-1:0] low_pair_sum;
  logic [PAIR_SUM_W-1:0] high_pair_sum;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      candidate_valid <= mag_valid && !mag_refine;
      candidate_first <= mag_first;
      candidate_last  <= mag_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    candidate_value     <= winner_value;
    candidate_delay     <= mag_delay;
    candidate_frequency <= {winner, mag_group};
    low_pair_sum        <= PAIR_SUM_W'(mag_values[0]) + PAIR_SUM_W'(mag_values[1]);
    high_pair_sum       <= PAIR_SUM_W'(mag_values[2]) + PAIR_SUM_W'(mag_values[3]);
  end

  // ============================================================
  // Running maximum of the pair
  // ============================================================

  magnitude_t running_value;
  logic [6:0] running_delay;
  logic [3:0] running_frequency;

  logic       take_candidate;
  magnitude_t next_value;
  logic [6:0] next_delay;
  logic [3:0] next_frequency;

  // Keys compare as {M, inverted d, inverted f}, so ties go to the smaller
  // delay and then to the smaller frequency.
  always_comb begin
    take_candidate = candidate_first
                   || {candidate_value, ~candidate_delay, ~candidate_frequency}
                    > {running_value, ~running_delay, ~running_frequency};

    next_value     = take_candidate ? candidate_value     : running_value;
    next_delay     = take_candidate ? candidate_delay     : running_delay;
    next_frequency = take_candidate ? candidate_frequency : running_frequency;
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_valid) begin
      running_value     <= next_value;
      running_delay     <= next_delay;
      running_frequency <= next_frequency;
    end
  end

  // ============================================================
  // Sum of M over the pair
  // ============================================================

  logic                   sum_first;
  logic                   sum_last;
  logic [CYCLE_SUM_W-1:0] cycle_sum;
  logic [SUM_W-1:0]       running_sum;
  logic [SUM_W-1:0]       next_sum;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= candidate_valid;
      sum_first <= candidate_first;
      sum_last  <= candidate_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    cycle_sum <= CYCLE_SUM_W'(low_pair_sum) + CYCLE_SUM_W'(high_pair_sum);
  end

  assign next_sum = sum_first ? SUM_W'(cycle_sum) : running_sum + SUM_W'(cycle_sum);

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      running_sum <= next_sum;
    end
  end

  // ============================================================
  // Peak of the pair
  // ============================================================

  magnitude_t       peak_value;
  logic [3:0]       peak_frequency;
  logic [SUM_W-1:0] peak_sum;
  logic [1:0]       peak_pair;
  logic             peak_last;
  logic [1:0]       peak_carrier;
  logic [2:0]       peak_time_shift;
  logic [2:0]       peak_freq_shift;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      peak_found <= 1'b0;
    end else begin
      peak_found <= candidate_valid && candidate_last;
    end
  end

  assign peak_group = peak_frequency[1:0];

  always_ff @(posedge gated_clk) begin
    if (candidate_valid && candidate_last) begin
      peak_value      <= next_value;
      peak_delay      <= next_delay;
      peak_frequency  <= next_frequency;
      peak_pair       <= pair_id;
      peak_last       <= pair_last;
      peak_carrier    <= pair_carrier;
      peak_time_shift <= pair_time_shift;
      peak_freq_shift <= pair_freq_shift;
    end
  end

  // The sum settles one cycle after the peak and is first read by the divider
  always_ff @(posedge gated_clk) begin
    if (sum_valid && sum_last) begin
      peak_sum <= next_sum;
    end
  end

  // ============================================================
  // Fit slots from the refinement reads
  // ============================================================

  // Slot k holds |Sr| and |Si| of refinement kind k. The amplitude
  // sequence works on slot 0 and moves every slot down by one after each
  // amplitude, with A entering the real register of slot 4, so after five
  // amplitudes slot_real[k] holds A of kind k.
  magnitude_t slot_real [FIT_SLOTS];
  magnitude_t slot_imag [FIT_SLOTS];
  logic [1:0] wanted_output;
  logic [4:0] bit_index;
  magnitude_t amplitude;

  // Output a of the combiner holds f = 4a + group
  always_comb begin
    unique case (mag_kind)
      KIND_FREQ_MINUS: wanted_output = 2'((peak_frequency - 4'd1) >> 2);
      KIND_FREQ_PLUS:  wanted_output = 2'((peak_frequency + 4'd1) >> 2);
      default:         wanted_output = peak_frequency[3:2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (mag_valid && mag_refine) begin
      for (int k = 0; k < FIT_SLOTS; k++) begin
        if (mag_kind == 3'(k)) begin
          slot_real[k] <= fit_real[wanted_output];
          slot_imag[k] <= fit_imag[wanted_output];
        end
      end
    end else if (state == SQUARE) begin
      slot_real[0] <= {slot_real[0][MAG_W-2:0], slot_real[0][MAG_W-1]};
      slot_imag[0] <= {slot_imag[0][MAG_W-2:0], slot_imag[0][MAG_W-1]};
    end else if (state == ROOT && bit_index == '0) begin
      for (int k = 0; k < FIT_SLOTS - 1; k++) begin
        slot_real[k] <= slot_real[k+1];
        slot_imag[k] <= slot_imag[k+1];
      end
      slot_real[FIT_SLOTS-1] <= amplitude;
      slot_imag[FIT_SLOTS-1] <= slot_imag[0];
    end
  end

  magnitude_t center_amplitude;
  magnitude_t freq_minus;
  magnitude_t freq_plus;
  magnitude_t delay_minus;
  magnitude_t delay_plus;

  assign center_amplitude = slot_real[KIND_CENTER];
  assign freq_minus       = slot_real[KIND_FREQ_MINUS];
  assign freq_plus        = slot_real[KIND_FREQ_PLUS];
  assign delay_minus      = slot_real[KIND_DELAY_MINUS];
  assign delay_plus       = slot_real[KIND_DELAY_PLUS];

  // ============================================================
  // Fit amplitude datapath
  // ============================================================

  // Square sum one bit of each component a cycle from the top, using
  // (2p + b)^2 = 4p^2 + b(4p + 1) for the prefix p already taken. Slot 0
  // turns left each cycle, so its top bit is b and its low bits, under
  // taken_mask, are p. After 19 turns it holds its value again.
  logic [SQUARE_W-1:0] square_sum;
  logic [SQUARE_W-1:0] next_square_sum;
  magnitude_t          taken_mask;
  logic [MAG_W+1:0]    real_term;
  logic [MAG_W+1:0]    imag_term;

  always_comb begin
    real_term       = slot_real[0][MAG_W-1] ? {slot_real[0] & taken_mask, 2'b01} : '0;
    imag_term       = slot_imag[0][MAG_W-1] ? {slot_imag[0] & taken_mask, 2'b01} : '0;
    next_square_sum = {square_sum[SQUARE_W-3:0], 2'b00} + SQUARE_W'(real_term) + SQUARE_W'(imag_term);
  end

  // Restoring square root, two bits of the square sum per result bit
  logic [ROOT_REM_W-1:0] root_remainder;
  magnitude_t            root;
  logic [ROOT_REM_W+2:0] root_trial;
  logic                  root_bit;

  always_comb begin
    root_trial = {1'b0, root_remainder, square_sum[SQUARE_W-1 -: 2]} - {2'b00, root, 2'b01};
    root_bit   = !root_trial[ROOT_REM_W+2];
    amplitude  = {root[MAG_W-2:0], root_bit};
  end

  // ============================================================
  // Sequential divider
  // ============================================================

  logic signed [REMAINDER_W-1:0] remainder;
  logic [SUM_W-1:0]              divisor;
  logic [7:0]                    quotient;
  logic [2:0]                    steps_left;

  logic                          subtract;
  logic [REMAINDER_W:0]          step_operand;
  logic [REMAINDER_W:0]          partial;
  logic [7:0]                    next_quotient;

  // Non-restoring step: add the divisor after a negative remainder and
  // subtract it otherwise. The quotient bits equal those of a restoring divider.
  always_comb begin
    subtract      = !remainder[REMAINDER_W-1];
    step_operand  = {2'b00, divisor} ^ {(REMAINDER_W+1){subtract}};
    partial       = {remainder, 1'b0} + step_operand + (REMAINDER_W+1)'(subtract);
    next_quotient = {quotient[6:0], !partial[REMAINDER_W]};
  end

  // ============================================================
  // Interpolation sequence
  // ============================================================

  // A can rank a neighbour above the peak, so the half denominators are
  // signed. The peak registers change when the next pair's scan ends, at
  // least 512 cycles after the refinement reads, and the sequence must be
  // done by then.
  logic [2:0]                   amplitudes_left;
  logic                         edge_peak;
  logic                         flat;
  logic                         freq_negative;
  logic                         time_negative;
  logic                         saturated;
  logic signed [HALF_DEN_W-1:0] freq_half_den;
  logic signed [HALF_DEN_W-1:0] delay_half_den;
  logic [3:0]                   time_fraction;
  logic [6:0]                   freq_fraction;
  magnitude_t                   freq_num_abs;
  magnitude_t                   delay_num_abs;

  assign freq_num_abs  = freq_negative ? freq_minus - freq_plus : freq_plus - freq_minus;
  assign delay_num_abs = time_negative ? delay_minus - delay_plus : delay_plus - delay_minus;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      assert (state == IDLE || !(mag_valid && mag_refine));
      assert (state == IDLE || !(candidate_valid && candidate_last));

      unique case (state)
        IDLE: begin
          if (mag_valid && mag_refine && mag_last) begin
            amplitudes_left <= 3'(FIT_SLOTS - 1);
            bit_index       <= TOP_BIT;
            taken_mask      <= '0;
            square_sum      <= '0;
            state           <= SQUARE;
          end
        end

        SQUARE: begin
          square_sum <= next_square_sum;
          taken_mask <= {taken_mask[MAG_W-2:0], 1'b1};
          bit_index  <= bit_index - 5'd1;
          if (bit_index == '0) begin
            root_remainder <= '0;
            root           <= '0;
            bit_index      <= TOP_BIT;
            state          <= ROOT;
          end
        end

        // The delay slots are computed at d* = 0 or 127 as well, so that
        // every slot takes its place, and their amplitudes go unused.
        ROOT: begin
          square_sum <= square_sum << 2;
          root       <= amplitude;
          bit_index  <= bit_index - 5'd1;

          if (root_bit) begin
            root_remainder <= ROOT_REM_W'(root_trial);
          end else begin
            root_remainder <= ROOT_REM_W'({root_remainder, square_sum[SQUARE_W-1 -: 2]});
          end

          if (bit_index == '0) begin
            if (amplitudes_left == '0) begin
              state <= TERMS_BELOW;
            end else begin
              amplitudes_left <= amplitudes_left - 3'd1;
              bit_index       <= TOP_BIT;
              taken_mask      <= '0;
              square_sum      <= '0;
              state           <= SQUARE;
            end
          end
        end

        TERMS_BELOW: begin
          freq_half_den  <= HALF_DEN_W'({center_amplitude, 1'b0}) - HALF_DEN_W'(freq_minus);
          delay_half_den <= HALF_DEN_W'({center_amplitude, 1'b0}) - HALF_DEN_W'(delay_minus);
          freq_negative  <= freq_plus < freq_minus;
          time_negative  <= delay_plus < delay_minus;
          edge_peak      <= peak_delay == 7'd0 || peak_delay == LAST_DELAY;
          saturated      <= SUM_W'({peak_value, 4'b0000}) >= peak_sum;
          state          <= TERMS_ABOVE;
        end

        TERMS_ABOVE: begin
          freq_half_den  <= freq_half_den - HALF_DEN_W'(freq_plus);
          delay_half_den <= delay_half_den - HALF_DEN_W'(delay_plus);
          state          <= LOAD_TIME;
        end

        LOAD_TIME: begin
          flat       <= (freq_half_den <= 0) || (!edge_peak && delay_half_den <= 0);
          remainder  <= REMAINDER_W'(delay_num_abs);
          divisor    <= SUM_W'({delay_half_den, 1'b0});
          quotient   <= '0;
          steps_left <= TIME_STEPS;
          state      <= DIVIDE_TIME;
        end

        DIVIDE_TIME: begin
          remainder  <= REMAINDER_W'(partial);
          quotient   <= next_quotient;
          steps_left <= steps_left - 3'd1;
          if (steps_left == '0) begin
            time_fraction <= next_quotient[3:0];
            state         <= LOAD_FREQ;
          end
        end

        LOAD_FREQ: begin
          remainder  <= REMAINDER_W'(freq_num_abs);
          divisor    <= SUM_W'({freq_half_den, 1'b0});
          quotient   <= '0;
          steps_left <= FREQ_STEPS;
          state      <= DIVIDE_FREQ;
        end

        DIVIDE_FREQ: begin
          remainder  <= REMAINDER_W'(partial);
          quotient   <= next_quotient;
          steps_left <= steps_left - 3'd1;
          if (steps_left == '0) begin
            freq_fraction <= next_quotient[6:0];
            state         <= LOAD_QUALITY;
          end
        end

        LOAD_QUALITY: begin
          remainder  <= REMAINDER_W'({peak_value, 4'b0000});
          divisor    <= peak_sum;
          quotient   <= '0;
          steps_left <= QUALITY_STEPS;
          state      <= DIVIDE_QUALITY;
        end

        DIVIDE_QUALITY: begin
          remainder  <= REMAINDER_W'(partial);
          quotient   <= next_quotient;
          steps_left <= steps_left - 3'd1;
          if (steps_left == '0) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ============================================================
  // Measurement
  // ============================================================

  // The rounded fraction is (floor(2x|num|/den) + 1) / 2, so one more
  // quotient bit than the fraction needs is divided out above. When
  // |num| >= den every quotient bit is 1, which rounds to the full step x,
  // so the limit to one step needs no compare of its own.
  logic [3:0] time_step;
  logic [6:0] freq_step;
  logic [9:0] time_offset;
  logic [9:0] freq_offset;

  always_comb begin
    time_step = 4'((5'(time_fraction) + 5'd1) >> 1);
    freq_step = 7'((8'(freq_fraction) + 8'd1) >> 1);

    if (flat || edge_peak) begin
      time_offset = '0;
    end else if (time_negative) begin
      time_offset = -10'(time_step);
    end else begin
      time_offset = 10'(time_step);
    end

    if (flat) begin
      freq_offset = '0;
    end else if (freq_negative) begin
      freq_offset = -10'(freq_step);
    end else begin
      freq_offset = 10'(freq_step);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= state == REPORT;
    end
  end

  // 8*(d - 64) and 64*(f - 8) are taken modulo 1024, where -512 equals +512
  always_ff @(posedge gated_clk) begin
    if (state == REPORT) begin
      meas_flat       <= flat;
      meas_time       <= {peak_delay, 3'b000} + 10'd512 + time_offset;
      meas_freq       <= {peak_frequency, 6'b000000} + 10'd512 + freq_offset;
      meas_pair       <= peak_pair;
      meas_last       <= peak_last;
      meas_carrier    <= peak_carrier;
      meas_time_shift <= peak_time_shift;
      meas_freq_shift <= peak_freq_shift;

      if (flat) begin
        meas_quality <= '0;
      end else if (saturated) begin
        meas_quality <= 8'd255;
      end else begin
        meas_quality <= quotient;
      end
    end
  end

endmodule
