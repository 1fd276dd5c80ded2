// ============================================================
// tfoe_occasion_combiner.sv : occasion alignment, slow-time DFT, magnitudes
// ============================================================

module tfoe_occasion_combiner
  import tfoe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // Set record
  input  logic                                   comb_start,
  input  logic [1:0]                             comb_pairs,
  input  logic [1:0]                             comb_carrier,
  input  logic [2:0]                             comb_time_shift,
  input  logic [2:0]                             comb_freq_shift,
  input  logic [MAX_PAIRS*OCCASIONS*SCALE_W-1:0] comb_scales,
  output logic                                   comb_busy,

  // Correlation store read port
  output logic                                   rd_en,
  output logic [1:0]                             rd_pair,
  output logic [6:0]                             rd_delay,
  input  logic [OCCASIONS*2*ENTRY_W-1:0]         rd_entry,

  // Report FIFO credit
  input  logic                                   pair_credit,
  output logic                                   pair_reserve,

  // Peak of the scanned pair
  input  logic                                   peak_found,
  input  logic [6:0]                             peak_delay,
  input  logic [1:0]                             peak_group,

  // Record of the pair in progress
  output logic [1:0]                             pair_id,
  output logic                                   pair_last,
  output logic [1:0]                             pair_carrier,
  output logic [2:0]                             pair_time_shift,
  output logic [2:0]                             pair_freq_shift,

  // Magnitudes, four hypotheses a cycle
  output logic                                   mag_valid,
  output logic                                   mag_refine,
  output logic [2:0]                             mag_kind,
  output logic                                   mag_first,
  output logic                                   mag_last,
  output logic [6:0]                             mag_delay,
  output logic [1:0]                             mag_group,
  output logic [3:0][18:0]                       mag_values,

  // Components of the refinement reads
  output logic [3:0][18:0]                       fit_real,
  output logic [3:0][18:0]                       fit_imag
);

  // ============================================================
  // Widths and constants
  // ============================================================

  // |S| stays below 343,556 for any 17-bit entries, so M fits in 19 bits.
  localparam int MAG_W          = 19;
  localparam int BY_49_W        = 23;
  localparam int BY_181_W       = 25;
  localparam int BY_473_W       = 26;
  localparam int ROTATION_SUM_W = 29;
  localparam int ROTATED_W      = 18;
  localparam int HALF_W         = 19;
  localparam int SPECTRUM_W     = 20;
  localparam int CANDIDATE_W    = 22;

  localparam logic [6:0] LAST_DELAY = 7'(HYPOTHESES - 1);

  localparam logic [2:0] KIND_CENTER      = 3'd0;
  localparam logic [2:0] KIND_FREQ_MINUS  = 3'd1;
  localparam logic [2:0] KIND_FREQ_PLUS   = 3'd2;
  localparam logic [2:0] KIND_DELAY_MINUS = 3'd3;
  localparam logic [2:0] KIND_DELAY_PLUS  = 3'd4;

  localparam logic signed [ROTATION_SUM_W-1:0] ROUND = ROTATION_SUM_W'(1024);

  typedef enum logic [2:0] {
    IDLE,
    CREDIT,
    SCAN,
    PEAK,
    REFINE
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       refine;
    logic [2:0] kind;
    logic       first;
    logic       last;
    logic [6:0] delay;
    logic [1:0] group;
  } item_t;

  // One-hot twiddle magnitude and its sign
  typedef struct packed {
    logic negative;
    logic by_784;
    logic by_1448;
    logic by_1892;
    logic by_2048;
  } twiddle_code_t;

  typedef logic signed [ENTRY_W-1:0]        entry_t;
  typedef logic signed [ROTATION_SUM_W-1:0] term_t;

  // ============================================================
  // Item builders and twiddle terms
  // ============================================================

  function automatic item_t scan_item(input logic [6:0] delay, input logic [1:0] group);
    item_t item;
    item        = '0;
    item.valid  = 1'b1;
    item.first  = delay == 7'd0 && group == 2'd0;
    item.last   = delay == LAST_DELAY && group == 2'd3;
    item.delay  = delay;
    item.group  = group;
    return item;
  endfunction

  function automatic item_t refine_item(input logic [2:0] kind,
                                        input logic [6:0] delay,
                                        input logic [1:0] center_group);
    item_t item;
    logic  at_edge;

    at_edge = delay == 7'd0 || delay == LAST_DELAY;

    item        = '0;
    item.valid  = 1'b1;
    item.refine = 1'b1;
    item.kind   = kind;

    unique case (kind)
      KIND_FREQ_MINUS: begin
        item.delay = delay;
        item.group = center_group - 2'd1;
      end
      KIND_FREQ_PLUS: begin
        item.delay = delay;
        item.group = center_group + 2'd1;
        item.last  = at_edge;
      end
      KIND_DELAY_MINUS: begin
        item.delay = delay - 7'd1;
        item.group = center_group;
      end
      KIND_DELAY_PLUS: begin
        item.delay = delay + 7'd1;
        item.group = center_group;
        item.last  = 1'b1;
      end
      // KIND_CENTER
      default: begin
        item.delay = delay;
        item.group = center_group;
      end
    endcase
    return item;
  endfunction

  // A scan reads once per delay and keeps the entry for four groups
  function automatic logic reads_store(input logic valid, input logic refine, input logic [1:0] group);
    return valid && (refine || group == 2'd0);
  endfunction

  // Twiddle round(2048 * cos(2*pi*m/16)); the sine is the cosine of m - 4
  function automatic logic signed [12:0] twiddle_cos(input logic [3:0] m);
    unique case (m)
      4'd0:    return 13'sd2048;
      4'd1:    return 13'sd1892;
      4'd2:    return 13'sd1448;
      4'd3:    return 13'sd784;
      4'd4:    return 13'sd0;
      4'd5:    return -13'sd784;
      4'd6:    return -13'sd1448;
      4'd7:    return -13'sd1892;
      4'd8:    return -13'sd2048;
      4'd9:    return -13'sd1892;
      4'd10:   return -13'sd1448;
      4'd11:   return -13'sd784;
      4'd12:   return 13'sd0;
      4'd13:   return 13'sd784;
      4'd14:   return 13'sd1448;
      default: return 13'sd1892;
    endcase
  endfunction

  function automatic twiddle_code_t code_of(input logic signed [12:0] twiddle, input logic flip);
    twiddle_code_t code;
    logic [12:0]   magnitude;

    magnitude     = twiddle < 0 ? 13'(-twiddle) : 13'(twiddle);
    code.by_784   = magnitude == 13'd784;
    code.by_1448  = magnitude == 13'd1448;
    code.by_1892  = magnitude == 13'd1892;
    code.by_2048  = magnitude == 13'd2048;
    code.negative = magnitude != 13'd0 && ((twiddle < 0) != flip);
    return code;
  endfunction

  // Every twiddle magnitude is 0, 784 = 16*49, 1448 = 8*181, 1892 = 4*473 or
  // 2048, so the products by 49, 181 and 473 are formed once per entry and
  // only selected here. A negative term is the ones' complement plus one,
  // which synthesis folds into the sum.
  function automatic term_t twiddle_term(input entry_t                       value,
                                         input logic signed [BY_49_W-1:0]  by_49,
                                         input logic signed [BY_181_W-1:0] by_181,
                                         input logic signed [BY_473_W-1:0] by_473,
                                         input twiddle_code_t              code);
    term_t selected;
    selected = ({ROTATION_SUM_W{code.by_784}}  & (term_t'(by_49) <<< 4))
             | ({ROTATION_SUM_W{code.by_1448}} & (term_t'(by_181) <<< 3))
             | ({ROTATION_SUM_W{code.by_1892}} & (term_t'(by_473) <<< 2))
             | ({ROTATION_SUM_W{code.by_2048}} & (term_t'(value) <<< 11));
    return (selected ^ {ROTATION_SUM_W{code.negative}}) + term_t'(code.negative);
  endfunction

  // ============================================================
  // Clock gate
  // ============================================================

  logic gated_clk;
  logic gate_enable;

  state_t state;
  item_t  issue;
  item_t  fetch_item;
  item_t  align_item;
  item_t  scale_item;
  item_t  rotate_item;
  item_t  half_item;
  item_t  spectrum_item;
  item_t  absolute_item;

  assign gate_enable = reset
                     | comb_start
                     | (state != IDLE)
                     | fetch_item.valid
                     | align_item.valid
                     | scale_item.valid
                     | rotate_item.valid
                     | half_item.valid
                     | spectrum_item.valid
                     | absolute_item.valid
                     | mag_valid;

  tfoe_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // ============================================================
  // Set record
  // ============================================================

  logic [1:0] pairs;
  logic [1:0] pair;
  logic [1:0] carrier;
  logic [2:0] time_shift;
  logic [2:0] freq_shift;
  logic [SCALE_W-1:0] scales [MAX_PAIRS][OCCASIONS];

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && comb_start) begin
      pairs      <= comb_pairs;
      carrier    <= comb_carrier;
      time_shift <= comb_time_shift;
      freq_shift <= comb_freq_shift;
      for (int q = 0; q < MAX_PAIRS; q++) begin
        for (int o = 0; o < OCCASIONS; o++) begin
          scales[q][o] <= comb_scales[SCALE_W*(OCCASIONS*q + o) +: SCALE_W];
        end
      end
    end
  end

  assign pair_id         = pair;
  assign pair_last       = pair == pairs;
  assign pair_carrier    = carrier;
  assign pair_time_shift = time_shift;
  assign pair_freq_shift = freq_shift;

  // ============================================================
  // Issue sequence
  // ============================================================

  logic [2:0] refine_kind;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state       <= IDLE;
      issue       <= '0;
      pair        <= '0;
      refine_kind <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (comb_start) begin
            assert (comb_pairs != 2'd0);
            pair  <= 2'd1;
            state <= CREDIT;
          end
        end

        CREDIT: begin
          if (pair_credit) begin
            issue <= scan_item(7'd0, 2'd0);
            state <= SCAN;
          end
        end

        SCAN: begin
          if (issue.last) begin
            issue <= '0;
            state <= PEAK;
          end else if (issue.group == 2'd3) begin
            issue <= scan_item(issue.delay + 7'd1, 2'd0);
          end else begin
            issue <= scan_item(issue.delay, issue.group + 2'd1);
          end
        end

        PEAK: begin
          if (peak_found) begin
            issue       <= refine_item(KIND_CENTER, peak_delay, peak_group);
            refine_kind <= KIND_FREQ_MINUS;
            state       <= REFINE;
          end
        end

        REFINE: begin
          if (issue.last) begin
            issue <= '0;
            if (pair == pairs) begin
              state <= IDLE;
            end else begin
              pair  <= pair + 2'd1;
              state <= CREDIT;
            end
          end else begin
            issue       <= refine_item(refine_kind, peak_delay, peak_group);
            refine_kind <= refine_kind + 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign comb_busy    = state != IDLE;
  assign pair_reserve = state == CREDIT && pair_credit;

  assign rd_en    = reads_store(issue.valid, issue.refine, issue.group);
  assign rd_pair  = pair;
  assign rd_delay = issue.delay;

  // ============================================================
  // Item tags along the pipeline
  // ============================================================

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_item    <= '0;
      align_item    <= '0;
      scale_item    <= '0;
      rotate_item   <= '0;
      half_item     <= '0;
      spectrum_item <= '0;
      absolute_item <= '0;
    end else begin
      fetch_item    <= issue;
      align_item    <= fetch_item;
      scale_item    <= align_item;
      rotate_item   <= scale_item;
      half_item     <= rotate_item;
      spectrum_item <= half_item;
      absolute_item <= spectrum_item;
    end
  end

  // ============================================================
  // Scale alignment
  // ============================================================

  logic [SCALE_W-1:0] pair_scale [OCCASIONS];
  logic [SCALE_W-1:0] lower_scale_01;
  logic [SCALE_W-1:0] lower_scale_23;
  logic [SCALE_W-1:0] smallest_scale;
  logic [SCALE_W-1:0] align_shift [OCCASIONS];

  always_comb begin
    for (int o = 0; o < OCCASIONS; o++) begin
      unique case (pair)
        2'd2:    pair_scale[o] = scales[1][o];
        2'd3:    pair_scale[o] = scales[2][o];
        default: pair_scale[o] = scales[0][o];
      endcase
    end

    lower_scale_01 = pair_scale[1] < pair_scale[0] ? pair_scale[1] : pair_scale[0];
    lower_scale_23 = pair_scale[3] < pair_scale[2] ? pair_scale[3] : pair_scale[2];
  end

  // The shifts take two cycles after a change of pair, which the CREDIT
  // cycle before every scan covers. They are ready when the entries arrive.
  always_ff @(posedge gated_clk) begin
    smallest_scale <= lower_scale_23 < lower_scale_01 ? lower_scale_23 : lower_scale_01;

    for (int o = 0; o < OCCASIONS; o++) begin
      align_shift[o] <= pair_scale[o] - smallest_scale;
    end
  end

  entry_t aligned_real [OCCASIONS];
  entry_t aligned_imag [OCCASIONS];

  always_ff @(posedge gated_clk) begin
    if (reads_store(fetch_item.valid, fetch_item.refine, fetch_item.group)) begin
      for (int o = 0; o < OCCASIONS; o++) begin
        aligned_real[o] <= entry_t'(rd_entry[2*ENTRY_W*o +: ENTRY_W]) >>> align_shift[o];
        aligned_imag[o] <= entry_t'(rd_entry[2*ENTRY_W*o + ENTRY_W +: ENTRY_W]) >>> align_shift[o];
      end
    end
  end

  // ============================================================
  // Twiddle magnitude products
  // ============================================================

  // One entry serves four twiddle groups, so these registers hold for four
  // cycles in the scan. Occasion 2 only needs 181, and synthesis drops the
  // other two products of that occasion.
  entry_t                      held_real [OCCASIONS];
  entry_t                      held_imag [OCCASIONS];
  logic signed [BY_49_W-1:0]   real_by_49  [OCCASIONS];
  logic signed [BY_181_W-1:0]  real_by_181 [OCCASIONS];
  logic signed [BY_473_W-1:0]  real_by_473 [OCCASIONS];
  logic signed [BY_49_W-1:0]   imag_by_49  [OCCASIONS];
  logic signed [BY_181_W-1:0]  imag_by_181 [OCCASIONS];
  logic signed [BY_473_W-1:0]  imag_by_473 [OCCASIONS];

  // Signed-digit forms: 49 = 64 - 16 + 1, 181 = 256 - 64 - 16 + 4 + 1,
  // 473 = 512 - 32 - 8 + 1
  always_ff @(posedge gated_clk) begin
    if (reads_store(align_item.valid, align_item.refine, align_item.group)) begin
      for (int o = 0; o < OCCASIONS; o++) begin
        held_real[o] <= aligned_real[o];
        held_imag[o] <= aligned_imag[o];
      end

      for (int o = 1; o < OCCASIONS; o++) begin
        real_by_49[o]  <= (BY_49_W'(aligned_real[o]) <<< 6) - (BY_49_W'(aligned_real[o]) <<< 4)
                        + BY_49_W'(aligned_real[o]);
        real_by_181[o] <= (BY_181_W'(aligned_real[o]) <<< 8) - (BY_181_W'(aligned_real[o]) <<< 6)
                        - (BY_181_W'(aligned_real[o]) <<< 4) + (BY_181_W'(aligned_real[o]) <<< 2)
                        + BY_181_W'(aligned_real[o]);
        real_by_473[o] <= (BY_473_W'(aligned_real[o]) <<< 9) - (BY_473_W'(aligned_real[o]) <<< 5)
                        - (BY_473_W'(aligned_real[o]) <<< 3) + BY_473_W'(aligned_real[o]);
        imag_by_49[o]  <= (BY_49_W'(aligned_imag[o]) <<< 6) - (BY_49_W'(aligned_imag[o]) <<< 4)
                        + BY_49_W'(aligned_imag[o]);
        imag_by_181[o] <= (BY_181_W'(aligned_imag[o]) <<< 8) - (BY_181_W'(aligned_imag[o]) <<< 6)
                        - (BY_181_W'(aligned_imag[o]) <<< 4) + (BY_181_W'(aligned_imag[o]) <<< 2)
                        + BY_181_W'(aligned_imag[o]);
        imag_by_473[o] <= (BY_473_W'(aligned_imag[o]) <<< 9) - (BY_473_W'(aligned_imag[o]) <<< 5)
                        - (BY_473_W'(aligned_imag[o]) <<< 3) + BY_473_W'(aligned_imag[o]);
      end
    end
  end

  // Codes follow the group that enters the rotation next
  twiddle_code_t cos_code       [OCCASIONS];
  twiddle_code_t sin_code       [OCCASIONS];
  twiddle_code_t minus_sin_code [OCCASIONS];
  logic [3:0]    twiddle_index  [OCCASIONS];

  always_comb begin
    for (int o = 0; o < OCCASIONS; o++) begin
      twiddle_index[o] = 4'(({2'b00, align_item.group} + 4'd8) * 4'(o));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int o = 0; o < OCCASIONS; o++) begin
      cos_code[o]       <= code_of(twiddle_cos(twiddle_index[o]), 1'b0);
      sin_code[o]       <= code_of(twiddle_cos(twiddle_index[o] - 4'd4), 1'b0);
      minus_sin_code[o] <= code_of(twiddle_cos(twiddle_index[o] - 4'd4), 1'b1);
    end
  end

  // ============================================================
  // Rotation by the twiddle of the group
  // ============================================================

  logic signed [ROTATED_W-1:0] rotated_real [OCCASIONS];
  logic signed [ROTATED_W-1:0] rotated_imag [OCCASIONS];
  term_t                       real_sum [OCCASIONS];
  term_t                       imag_sum [OCCASIONS];

  always_comb begin
    real_sum[0] = '0;
    imag_sum[0] = '0;

    for (int o = 1; o < OCCASIONS; o++) begin
      real_sum[o] = twiddle_term(held_real[o], real_by_49[o], real_by_181[o], real_by_473[o], cos_code[o])
                  + twiddle_term(held_imag[o], imag_by_49[o], imag_by_181[o], imag_by_473[o], sin_code[o])
                  + ROUND;

      imag_sum[o] = twiddle_term(held_imag[o], imag_by_49[o], imag_by_181[o], imag_by_473[o], cos_code[o])
                  + twiddle_term(held_real[o], real_by_49[o], real_by_181[o], real_by_473[o], minus_sin_code[o])
                  + ROUND;
    end
  end

  always_ff @(posedge gated_clk) begin
    rotated_real[0] <= ROTATED_W'(held_real[0]);
    rotated_imag[0] <= ROTATED_W'(held_imag[0]);

    for (int o = 1; o < OCCASIONS; o++) begin
      rotated_real[o] <= ROTATED_W'(real_sum[o] >>> 11);
      rotated_imag[o] <= ROTATED_W'(imag_sum[o] >>> 11);
    end
  end

  // ============================================================
  // Four-point DFT across occasions
  // ============================================================

  // Radix-2 halves: the even occasions 0 and 2, the odd occasions 1 and 3
  logic signed [HALF_W-1:0] even_sum_real;
  logic signed [HALF_W-1:0] even_sum_imag;
  logic signed [HALF_W-1:0] even_diff_real;
  logic signed [HALF_W-1:0] even_diff_imag;
  logic signed [HALF_W-1:0] odd_sum_real;
  logic signed [HALF_W-1:0] odd_sum_imag;
  logic signed [HALF_W-1:0] odd_diff_real;
  logic signed [HALF_W-1:0] odd_diff_imag;

  always_ff @(posedge gated_clk) begin
    even_sum_real  <= HALF_W'(rotated_real[0]) + HALF_W'(rotated_real[2]);
    even_sum_imag  <= HALF_W'(rotated_imag[0]) + HALF_W'(rotated_imag[2]);
    even_diff_real <= HALF_W'(rotated_real[0]) - HALF_W'(rotated_real[2]);
    even_diff_imag <= HALF_W'(rotated_imag[0]) - HALF_W'(rotated_imag[2]);
    odd_sum_real   <= HALF_W'(rotated_real[1]) + HALF_W'(rotated_real[3]);
    odd_sum_imag   <= HALF_W'(rotated_imag[1]) + HALF_W'(rotated_imag[3]);
    odd_diff_real  <= HALF_W'(rotated_real[1]) - HALF_W'(rotated_real[3]);
    odd_diff_imag  <= HALF_W'(rotated_imag[1]) - HALF_W'(rotated_imag[3]);
  end

  // Output a gives f = 4a + group; the odd difference turns by -j for a = 1
  logic signed [SPECTRUM_W-1:0] spectrum_real [4];
  logic signed [SPECTRUM_W-1:0] spectrum_imag [4];

  always_ff @(posedge gated_clk) begin
    spectrum_real[0] <= SPECTRUM_W'(even_sum_real) + SPECTRUM_W'(odd_sum_real);
    spectrum_imag[0] <= SPECTRUM_W'(even_sum_imag) + SPECTRUM_W'(odd_sum_imag);
    spectrum_real[1] <= SPECTRUM_W'(even_diff_real) + SPECTRUM_W'(odd_diff_imag);
    spectrum_imag[1] <= SPECTRUM_W'(even_diff_imag) - SPECTRUM_W'(odd_diff_real);
    spectrum_real[2] <= SPECTRUM_W'(even_sum_real) - SPECTRUM_W'(odd_sum_real);
    spectrum_imag[2] <= SPECTRUM_W'(even_sum_imag) - SPECTRUM_W'(odd_sum_imag);
    spectrum_real[3] <= SPECTRUM_W'(even_diff_real) - SPECTRUM_W'(odd_diff_imag);
    spectrum_imag[3] <= SPECTRUM_W'(even_diff_imag) + SPECTRUM_W'(odd_diff_real);
  end

  // ============================================================
  // Magnitude approximation
  // ============================================================

  logic [MAG_W-1:0] absolute_real [4];
  logic [MAG_W-1:0] absolute_imag [4];

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      absolute_real[a] <= MAG_W'(spectrum_real[a][SPECTRUM_W-1] ? -spectrum_real[a] : spectrum_real[a]);
      absolute_imag[a] <= MAG_W'(spectrum_imag[a][SPECTRUM_W-1] ? -spectrum_imag[a] : spectrum_imag[a]);
    end
  end

  // max + floor(3 min / 8) is floor((8 max + 3 min) / 8), so both orders are
  // summed in parallel with the compare and one is kept.
  logic [CANDIDATE_W-1:0] real_larger_sum [4];
  logic [CANDIDATE_W-1:0] imag_larger_sum [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      real_larger_sum[a] = (CANDIDATE_W'(absolute_real[a]) << 3) + (CANDIDATE_W'(absolute_imag[a]) << 1)
                         + CANDIDATE_W'(absolute_imag[a]);
      imag_larger_sum[a] = (CANDIDATE_W'(absolute_imag[a]) << 3) + (CANDIDATE_W'(absolute_real[a]) << 1)
                         + CANDIDATE_W'(absolute_real[a]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (absolute_real[a] >= absolute_imag[a]) begin
        mag_values[a] <= real_larger_sum[a][CANDIDATE_W-1:3];
      end else begin
        mag_values[a] <= imag_larger_sum[a][CANDIDATE_W-1:3];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mag_valid  <= 1'b0;
      mag_refine <= 1'b0;
      mag_kind   <= '0;
      mag_first  <= 1'b0;
      mag_last   <= 1'b0;
      mag_delay  <= '0;
      mag_group  <= '0;
    end else begin
      mag_valid  <= absolute_item.valid;
      mag_refine <= absolute_item.refine;
      mag_kind   <= absolute_item.kind;
      mag_first  <= absolute_item.first;
      mag_last   <= absolute_item.last;
      mag_delay  <= absolute_item.delay;
      mag_group  <= absolute_item.group;
    end
  end

  // Components for the fit amplitude, refinement items only
  always_ff @(posedge gated_clk) begin
    if (absolute_item.valid && absolute_item.refine) begin
      for (int a = 0; a < 4; a++) begin
        fit_real[a] <= absolute_real[a];
        fit_imag[a] <= absolute_imag[a];
      end
    end
  end

endmodule
