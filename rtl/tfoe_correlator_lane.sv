// ============================================================
// tfoe_correlator_lane.sv : phase ramp and accumulators of one hypothesis
// ============================================================

module tfoe_correlator_lane
  import tfoe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Ramp control
  input  logic                       ramp_valid,
  input  logic                       ramp_first,
  input  logic                       ramp_last,
  input  logic [6:0]                 ramp_pass_delay,

  // Product broadcast
  input  logic signed [SAMPLE_W-1:0] product_real,
  input  logic signed [SAMPLE_W-1:0] product_imag,

  // Result
  output logic                       result_valid,
  output logic [2*ENTRY_W-1:0]       result_entry
);

  // ------------------------------------------------------------
  // Lane clock
  // ------------------------------------------------------------

  logic lane_clk;
  logic lane_enable;
  logic active;
  logic phase_valid;
  logic table_valid;
  logic trig_valid;
  logic coefficient_valid;
  logic partial_valid;
  logic term_valid;
  logic sum_valid;

  // A lane whose hypothesis is 128 or more stays stopped for the whole pass. The first ramp beat
  // of every stream opens the gate so that the lane can take its activity for that pass.
  assign lane_enable = reset
                     | ramp_first
                     | (ramp_valid & active)
                     | phase_valid
                     | table_valid
                     | trig_valid
                     | coefficient_valid
                     | partial_valid
                     | term_valid
                     | sum_valid
                     | result_valid;

  tfoe_clock_gate u_gate (
    .clk      (clk),
    .enable   (lane_enable),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // ------------------------------------------------------------
  // Phase ramp
  // ------------------------------------------------------------

  logic [7:0]         lane_delay;
  logic               active_next;
  logic [PHASE_W-1:0] step_next;
  logic [PHASE_W-1:0] step;
  logic [PHASE_W-1:0] phase;
  logic               phase_first;
  logic               phase_last;

  assign lane_delay  = 8'(ramp_pass_delay) + 8'(LANE);
  assign active_next = ramp_first ? ~lane_delay[7] : active;
  assign step_next   = PHASE_W'(lane_delay) - PHASE_W'(HYPOTHESES / 2);

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      active      <= 1'b0;
      step        <= '0;
      phase       <= '0;
      phase_valid <= 1'b0;
      phase_first <= 1'b0;
      phase_last  <= 1'b0;
    end else begin
      active      <= active_next;
      phase_valid <= ramp_valid & active_next;
      phase_first <= ramp_first;
      phase_last  <= ramp_last;
      if (ramp_first) begin
        step  <= step_next;
        phase <= '0;
      end else begin
        phase <= phase + step;
      end
    end
  end

  // ------------------------------------------------------------
  // Table lookup
  // ------------------------------------------------------------

  logic                   table_first;
  logic                   table_last;
  logic [1:0]             quadrant;
  logic [MAGNITUDE_W-1:0] sine_magnitude;
  logic [MAGNITUDE_W-1:0] cosine_magnitude;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      table_valid      <= 1'b0;
      table_first      <= 1'b0;
      table_last       <= 1'b0;
      quadrant         <= '0;
      sine_magnitude   <= '0;
      cosine_magnitude <= '0;
    end else begin
      table_valid                        <= phase_valid;
      table_first                        <= phase_first;
      table_last                         <= phase_last;
      quadrant                           <= phase[9:8];
      {cosine_magnitude, sine_magnitude} <= quarter_wave(phase[7:0]);
    end
  end

  // ------------------------------------------------------------
  // Quadrant
  // ------------------------------------------------------------

  logic                     trig_first;
  logic                     trig_last;
  logic [MAGNITUDE_W-1:0]   sine_selected;
  logic [MAGNITUDE_W-1:0]   cosine_selected;
  logic signed [TRIG_W-1:0] sine_value;
  logic signed [TRIG_W-1:0] cosine_value;
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine;

  assign sine_selected   = quadrant[0] ? cosine_magnitude : sine_magnitude;
  assign cosine_selected = quadrant[0] ? sine_magnitude : cosine_magnitude;
  assign sine_value      = signed'({1'b0, sine_selected});
  assign cosine_value    = signed'({1'b0, cosine_selected});

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      trig_valid <= 1'b0;
      trig_first <= 1'b0;
      trig_last  <= 1'b0;
      sine       <= '0;
      cosine     <= '0;
    end else begin
      trig_valid <= table_valid;
      trig_first <= table_first;
      trig_last  <= table_last;
      sine       <= quadrant[1] ? -sine_value : sine_value;
      cosine     <= (quadrant[1] ^ quadrant[0]) ? -cosine_value : cosine_value;
    end
  end

  // ------------------------------------------------------------
  // Rotation coefficients and product input
  // ------------------------------------------------------------

  // Three multiplies replace the usual four, exactly in integers:
  //   k1 = C*(Pr + Pi),  k2 = (S - C)*Pr,  k3 = (S + C)*Pi
  //   tr = k1 - k3,      ti = k1 + k2
  // The coefficients are Booth-coded here, off the product path.
  logic                       coefficient_first;
  logic                       coefficient_last;
  logic signed [TRIG_W:0]     sine_minus_cosine;
  logic signed [TRIG_W:0]     sine_plus_cosine;
  logic [3*DIGITS-1:0]        cosine_digits;
  logic [3*DIGITS-1:0]        minus_digits;
  logic [3*DIGITS-1:0]        plus_digits;
  logic signed [SAMPLE_W-1:0] lane_product_real;
  logic signed [SAMPLE_W-1:0] lane_product_imag;
  logic signed [SAMPLE_W:0]   lane_product_sum;

  assign sine_minus_cosine = (TRIG_W + 1)'(sine) - (TRIG_W + 1)'(cosine);
  assign sine_plus_cosine  = (TRIG_W + 1)'(sine) + (TRIG_W + 1)'(cosine);

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      coefficient_valid <= 1'b0;
      coefficient_first <= 1'b0;
      coefficient_last  <= 1'b0;
      cosine_digits     <= '0;
      minus_digits      <= '0;
      plus_digits       <= '0;
      lane_product_real <= '0;
      lane_product_imag <= '0;
      lane_product_sum  <= '0;
    end else begin
      coefficient_valid <= trig_valid;
      coefficient_first <= trig_first;
      coefficient_last  <= trig_last;
      cosine_digits     <= booth_digits((2 * DIGITS)'(cosine));
      minus_digits      <= booth_digits((2 * DIGITS)'(sine_minus_cosine));
      plus_digits       <= booth_digits((2 * DIGITS)'(sine_plus_cosine));
      lane_product_real <= product_real;
      lane_product_imag <= product_imag;
      lane_product_sum  <= (SAMPLE_W + 1)'(product_real) + (SAMPLE_W + 1)'(product_imag);
    end
  end

  // ------------------------------------------------------------
  // Carry-save products
  // ------------------------------------------------------------

  logic               partial_first;
  logic               partial_last;
  logic [2*ROW_W-1:0] k1;
  logic [2*ROW_W-1:0] k2;
  logic [2*ROW_W-1:0] k3;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      k1            <= '0;
      k2            <= '0;
      k3            <= '0;
    end else begin
      partial_valid <= coefficient_valid;
      partial_first <= coefficient_first;
      partial_last  <= coefficient_last;
      k1            <= carry_save_product(OPERAND_W'(lane_product_sum), cosine_digits);
      k2            <= carry_save_product(OPERAND_W'(lane_product_real), minus_digits);
      k3            <= carry_save_product(OPERAND_W'(lane_product_imag), plus_digits);
    end
  end

  // ------------------------------------------------------------
  // Rotation sum and rounding
  // ------------------------------------------------------------

  // The sums are exact in their low 28 bits, and T is bits 27 to 14 of tr + 2^13.
  localparam logic [ROW_W-1:0] TERM_ROUND = ROW_W'(1) << (TERM_W - 1);

  logic [ROW_W-1:0]         rotated_real;
  logic [ROW_W-1:0]         rotated_imag;
  logic                     term_first;
  logic                     term_last;
  logic signed [TERM_W-1:0] term_real;
  logic signed [TERM_W-1:0] term_imag;

  assign rotated_real = product_sum(k1, k3, 1'b1, TERM_ROUND);
  assign rotated_imag = product_sum(k1, k2, 1'b0, TERM_ROUND);

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
      term_real  <= '0;
      term_imag  <= '0;
    end else begin
      term_valid <= partial_valid;
      term_first <= partial_first;
      term_last  <= partial_last;
      term_real  <= TERM_W'(rotated_real >> TERM_W);
      term_imag  <= TERM_W'(rotated_imag >> TERM_W);
    end
  end

  // ------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------

  logic                    sum_last;
  logic signed [ACC_W-1:0] sum_real;
  logic signed [ACC_W-1:0] sum_imag;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
      sum_real  <= '0;
      sum_imag  <= '0;
    end else begin
      sum_valid <= term_valid;
      sum_last  <= term_last;
      if (term_valid) begin
        sum_real <= (term_first ? '0 : sum_real) + ACC_W'(term_real);
        sum_imag <= (term_first ? '0 : sum_imag) + ACC_W'(term_imag);
      end
    end
  end

  // ------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_entry <= '0;
    end else begin
      result_valid <= sum_valid & sum_last;
      if (sum_valid & sum_last) begin
        result_entry <= {sum_imag[ACC_W-1:ACC_W-ENTRY_W], sum_real[ACC_W-1:ACC_W-ENTRY_W]};
      end
    end
  end

endmodule
