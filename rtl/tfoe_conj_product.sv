// ============================================================
// tfoe_conj_product.sv : aligned point times conjugate reference
// ============================================================

module tfoe_conj_product
  import tfoe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Stream from the sequencer
  input  logic                       stream_valid,
  input  logic                       stream_first,
  input  logic                       stream_last,
  input  logic                       stream_final,
  input  logic                       stream_half,
  input  logic [1:0]                 stream_pair,
  input  logic [1:0]                 stream_occasion,
  input  logic [6:0]                 stream_pass_delay,

  // Snapshot read data and block exponents
  input  logic [63:0]                rd_compared,
  input  logic [63:0]                rd_reference,
  input  logic [15:0]                exponents,

  // Ramp control
  output logic                       ramp_valid,
  output logic                       ramp_first,
  output logic                       ramp_last,
  output logic                       ramp_final,
  output logic [1:0]                 ramp_pair,
  output logic [1:0]                 ramp_occasion,
  output logic [6:0]                 ramp_pass_delay,

  // Product broadcast root
  output logic signed [SAMPLE_W-1:0] product_real,
  output logic signed [SAMPLE_W-1:0] product_imag
);

  // ------------------------------------------------------------
  // Request
  // ------------------------------------------------------------

  logic       request_valid;
  logic       request_first;
  logic       request_last;
  logic       request_final;
  logic       request_half;
  logic [1:0] request_pair;
  logic [1:0] request_occasion;
  logic [6:0] request_pass_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid      <= 1'b0;
      request_first      <= 1'b0;
      request_last       <= 1'b0;
      request_final      <= 1'b0;
      request_half       <= 1'b0;
      request_pair       <= '0;
      request_occasion   <= '0;
      request_pass_delay <= '0;
    end else begin
      request_valid      <= stream_valid;
      request_first      <= stream_first;
      request_last       <= stream_last;
      request_final      <= stream_final;
      request_half       <= stream_half;
      request_pair       <= stream_pair;
      request_occasion   <= stream_occasion;
      request_pass_delay <= stream_pass_delay;
    end
  end

  // ------------------------------------------------------------
  // Estimate select
  // ------------------------------------------------------------

  // The snapshot banks hold their read data until the next access, so the odd subcarrier is
  // taken from the same read a cycle later.
  logic                       select_valid;
  logic                       select_first;
  logic                       select_last;
  logic                       select_final;
  logic [1:0]                 select_pair;
  logic [1:0]                 select_occasion;
  logic [6:0]                 select_pass_delay;
  logic [31:0]                compared_word;
  logic [31:0]                reference_word;
  logic signed [SAMPLE_W-1:0] compared_raw_real;
  logic signed [SAMPLE_W-1:0] compared_raw_imag;
  logic signed [SAMPLE_W-1:0] reference_raw_real;
  logic signed [SAMPLE_W-1:0] reference_raw_imag;
  logic [EXPONENT_W-1:0]      compared_exponent;
  logic [EXPONENT_W-1:0]      reference_exponent;

  assign compared_word  = request_half ? rd_compared[63:32] : rd_compared[31:0];
  assign reference_word = request_half ? rd_reference[63:32] : rd_reference[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid       <= 1'b0;
      select_first       <= 1'b0;
      select_last        <= 1'b0;
      select_final       <= 1'b0;
      select_pair        <= '0;
      select_occasion    <= '0;
      select_pass_delay  <= '0;
      compared_raw_real  <= '0;
      compared_raw_imag  <= '0;
      reference_raw_real <= '0;
      reference_raw_imag <= '0;
      compared_exponent  <= '0;
      reference_exponent <= '0;
    end else begin
      select_valid       <= request_valid;
      select_first       <= request_first;
      select_last        <= request_last;
      select_final       <= request_final;
      select_pair        <= request_pair;
      select_occasion    <= request_occasion;
      select_pass_delay  <= request_pass_delay;
      compared_raw_real  <= compared_word[15:0];
      compared_raw_imag  <= compared_word[31:16];
      reference_raw_real <= reference_word[15:0];
      reference_raw_imag <= reference_word[31:16];
      compared_exponent  <= exponents[EXPONENT_W*request_pair +: EXPONENT_W];
      reference_exponent <= exponents[EXPONENT_W-1:0];
    end
  end

  // ------------------------------------------------------------
  // Exponent alignment
  // ------------------------------------------------------------

  logic                       align_valid;
  logic                       align_first;
  logic                       align_last;
  logic                       align_final;
  logic [1:0]                 align_pair;
  logic [1:0]                 align_occasion;
  logic [6:0]                 align_pass_delay;
  logic signed [SAMPLE_W-1:0] compared_real;
  logic signed [SAMPLE_W-1:0] compared_imag;
  logic signed [SAMPLE_W-1:0] reference_real;
  logic signed [SAMPLE_W-1:0] reference_imag;

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid      <= 1'b0;
      align_first      <= 1'b0;
      align_last       <= 1'b0;
      align_final      <= 1'b0;
      align_pair       <= '0;
      align_occasion   <= '0;
      align_pass_delay <= '0;
      compared_real    <= '0;
      compared_imag    <= '0;
      reference_real   <= '0;
      reference_imag   <= '0;
    end else begin
      align_valid      <= select_valid;
      align_first      <= select_first;
      align_last       <= select_last;
      align_final      <= select_final;
      align_pair       <= select_pair;
      align_occasion   <= select_occasion;
      align_pass_delay <= select_pass_delay;
      compared_real    <= compared_raw_real <<< compared_exponent;
      compared_imag    <= compared_raw_imag <<< compared_exponent;
      reference_real   <= reference_raw_real <<< reference_exponent;
      reference_imag   <= reference_raw_imag <<< reference_exponent;
    end
  end

  // ------------------------------------------------------------
  // Multiply operands and ramp control
  // ------------------------------------------------------------

  // Three multiplies replace the usual four, exactly in integers:
  //   k1 = br*(ar + ai),  k2 = ar*(br + bi),  k3 = ai*(br - bi)
  //   Pr = k1 - k3,       Pi = k1 - k2
  // The ramp control leaves from this stage, three cycles ahead of its product, which is the
  // depth of the sine pipeline in the lanes.
  logic [3*DIGITS-1:0]      reference_real_digits;
  logic [3*DIGITS-1:0]      compared_real_digits;
  logic [3*DIGITS-1:0]      compared_imag_digits;
  logic signed [SAMPLE_W:0] compared_sum;
  logic signed [SAMPLE_W:0] reference_sum;
  logic signed [SAMPLE_W:0] reference_difference;

  always_ff @(posedge clk) begin
    if (reset) begin
      ramp_valid            <= 1'b0;
      ramp_first            <= 1'b0;
      ramp_last             <= 1'b0;
      ramp_final            <= 1'b0;
      ramp_pair             <= '0;
      ramp_occasion         <= '0;
      ramp_pass_delay       <= '0;
      reference_real_digits <= '0;
      compared_real_digits  <= '0;
      compared_imag_digits  <= '0;
      compared_sum          <= '0;
      reference_sum         <= '0;
      reference_difference  <= '0;
    end else begin
      ramp_valid            <= align_valid;
      ramp_first            <= align_first;
      ramp_last             <= align_last;
      ramp_final            <= align_final;
      ramp_pair             <= align_pair;
      ramp_occasion         <= align_occasion;
      ramp_pass_delay       <= align_pass_delay;
      reference_real_digits <= booth_digits(reference_real);
      compared_real_digits  <= booth_digits(compared_real);
      compared_imag_digits  <= booth_digits(compared_imag);
      compared_sum          <= (SAMPLE_W + 1)'(compared_real) + (SAMPLE_W + 1)'(compared_imag);
      reference_sum         <= (SAMPLE_W + 1)'(reference_real) + (SAMPLE_W + 1)'(reference_imag);
      reference_difference  <= (SAMPLE_W + 1)'(reference_real) - (SAMPLE_W + 1)'(reference_imag);
    end
  end

  // ------------------------------------------------------------
  // Carry-save products
  // ------------------------------------------------------------

  logic [2*ROW_W-1:0] k1;
  logic [2*ROW_W-1:0] k2;
  logic [2*ROW_W-1:0] k3;

  always_ff @(posedge clk) begin
    if (reset) begin
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
    end else begin
      k1 <= carry_save_product(OPERAND_W'(compared_sum), reference_real_digits);
      k2 <= carry_save_product(OPERAND_W'(reference_sum), compared_real_digits);
      k3 <= carry_save_product(OPERAND_W'(reference_difference), compared_imag_digits);
    end
  end

  // ------------------------------------------------------------
  // Product sum and rounding
  // ------------------------------------------------------------

  localparam logic [ROW_W-1:0] PRODUCT_ROUND = ROW_W'(1) << (SAMPLE_W - 1);

  logic [ROW_W-1:0]         sum_real;
  logic [ROW_W-1:0]         sum_imag;
  logic signed [SAMPLE_W:0] rounded_real;
  logic signed [SAMPLE_W:0] rounded_imag;

  assign sum_real = product_sum(k1, k3, 1'b1, PRODUCT_ROUND);
  assign sum_imag = product_sum(k1, k2, 1'b1, PRODUCT_ROUND);

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_real <= '0;
      rounded_imag <= '0;
    end else begin
      rounded_real <= (SAMPLE_W + 1)'(sum_real >> SAMPLE_W);
      rounded_imag <= (SAMPLE_W + 1)'(sum_imag >> SAMPLE_W);
    end
  end

  // ------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------

  function automatic logic signed [SAMPLE_W-1:0] saturate(input logic signed [SAMPLE_W:0] value);
    if (value[SAMPLE_W] != value[SAMPLE_W-1]) begin
      saturate = value[SAMPLE_W] ? {1'b1, {(SAMPLE_W - 1){1'b0}}} : {1'b0, {(SAMPLE_W - 1){1'b1}}};
    end else begin
      saturate = value[SAMPLE_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      product_real <= '0;
      product_imag <= '0;
    end else begin
      product_real <= saturate(rounded_real);
      product_imag <= saturate(rounded_imag);
    end
  end

endmodule
