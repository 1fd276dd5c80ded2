// ============================================================
// tfoe_sequencer.sv : occasion, pass and set control
// ============================================================

module tfoe_sequencer
  import tfoe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  // Ingest
  input  logic                                   occasion_done,
  input  logic [1:0]                             done_occasion,
  input  logic [1:0]                             set_pairs,
  input  logic [1:0]                             set_carrier,
  input  logic [2:0]                             set_time_shift,
  input  logic [2:0]                             set_freq_shift,
  input  logic [MAX_POINTS*EXPONENT_W-1:0]       exponents,
  output logic                                   store_released,
  output logic                                   record_pending,

  // Snapshot read
  output logic                                   rd_en,
  output logic [1:0]                             rd_pair,
  output logic [8:0]                             rd_beat,

  // Stream to the conjugate product
  output logic                                   stream_valid,
  output logic                                   stream_first,
  output logic                                   stream_last,
  output logic                                   stream_final,
  output logic                                   stream_half,
  output logic [1:0]                             stream_pair,
  output logic [1:0]                             stream_occasion,
  output logic [6:0]                             stream_pass_delay,

  // Correlator array
  input  logic                                   occasion_written,

  // Occasion combiner
  output logic                                   comb_start,
  output logic [1:0]                             comb_pairs,
  output logic [1:0]                             comb_carrier,
  output logic [2:0]                             comb_time_shift,
  output logic [2:0]                             comb_freq_shift,
  output logic [MAX_PAIRS*OCCASIONS*SCALE_W-1:0] comb_scales,
  input  logic                                   comb_busy
);

  // ------------------------------------------------------------
  // Correlation start
  // ------------------------------------------------------------

  // Occasion 0 of a set overwrites correlation banks that the combiner may still be reading for
  // the set before, so it waits until the combiner has taken and released the store.
  logic       waiting;
  logic       streaming;
  logic       combine_ready;
  logic [1:0] occasion;
  logic [1:0] pairs;
  logic       start;

  assign start = waiting
               & ((occasion != 2'd0) | (~comb_busy & ~combine_ready & ~comb_start));

  // ------------------------------------------------------------
  // Stream counters
  // ------------------------------------------------------------

  logic [9:0] subcarrier;
  logic [1:0] pair;
  logic [6:0] pass_delay;
  logic       stream_end;
  logic       last_pair;
  logic       last_pass;
  logic       pass_end;
  logic       correlation_end;

  assign stream_end      = subcarrier == 10'(SUBCARRIERS - 1);
  assign last_pair       = pair == pairs;
  assign last_pass       = pass_delay == 7'((PASSES - 1) * LANES);
  assign pass_end        = stream_end & last_pair;
  assign correlation_end = pass_end & last_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting        <= 1'b0;
      streaming      <= 1'b0;
      occasion       <= '0;
      pairs          <= '0;
      subcarrier     <= '0;
      pair           <= '0;
      pass_delay     <= '0;
      store_released <= 1'b0;
    end else begin
      store_released <= streaming & correlation_end;

      if (occasion_done) begin
        waiting  <= 1'b1;
        occasion <= done_occasion;
        pairs    <= set_pairs;
      end

      if (start) begin
        waiting    <= 1'b0;
        streaming  <= 1'b1;
        subcarrier <= '0;
        pair       <= 2'd1;
        pass_delay <= '0;
      end else if (streaming) begin
        subcarrier <= stream_end ? '0 : subcarrier + 10'd1;
        if (stream_end) begin
          pair <= last_pair ? 2'd1 : pair + 2'd1;
        end
        if (pass_end) begin
          pass_delay <= pass_delay + 7'(LANES);
        end
        if (correlation_end) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Read and stream outputs
  // ------------------------------------------------------------

  // One snapshot word holds two subcarriers, so the banks are read on even subcarriers only.
  assign rd_en             = streaming & ~subcarrier[0];
  assign rd_pair           = pair;
  assign rd_beat           = subcarrier[9:1];
  assign stream_valid      = streaming;
  assign stream_first      = streaming & (subcarrier == '0);
  assign stream_last       = streaming & stream_end;
  assign stream_final      = last_pass & last_pair;
  assign stream_half       = subcarrier[0];
  assign stream_pair       = pair;
  assign stream_occasion   = occasion;
  assign stream_pass_delay = pass_delay;

  // ------------------------------------------------------------
  // Scales
  // ------------------------------------------------------------

  logic [MAX_PAIRS-1:0][SCALE_W-1:0]           occasion_scales;
  logic [MAX_PAIRS*OCCASIONS-1:0][SCALE_W-1:0] scales;

  for (genvar q = 1; q <= MAX_PAIRS; q++) begin : g_scale
    assign occasion_scales[q-1] = SCALE_W'(exponents[EXPONENT_W*q +: EXPONENT_W])
                                + SCALE_W'(exponents[EXPONENT_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scales <= '0;
    end else if (occasion_done) begin
      for (int q = 1; q <= MAX_PAIRS; q++) begin
        scales[OCCASIONS*(q-1) + int'(done_occasion)] <= occasion_scales[q-1];
      end
    end
  end

  assign comb_scales = scales;

  // ------------------------------------------------------------
  // Set record and combiner start
  // ------------------------------------------------------------

  // The record is held from the set's last occasion until the combiner takes it. Ingest does not
  // accept the next set's first beat while it is pending.
  logic start_combiner;

  assign start_combiner = combine_ready & ~comb_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending  <= 1'b0;
      combine_ready   <= 1'b0;
      comb_start      <= 1'b0;
      comb_pairs      <= '0;
      comb_carrier    <= '0;
      comb_time_shift <= '0;
      comb_freq_shift <= '0;
    end else begin
      comb_start <= start_combiner;

      if (occasion_done & (done_occasion == 2'(OCCASIONS - 1))) begin
        record_pending  <= 1'b1;
        comb_pairs      <= set_pairs;
        comb_carrier    <= set_carrier;
        comb_time_shift <= set_time_shift;
        comb_freq_shift <= set_freq_shift;
      end else if (start_combiner) begin
        record_pending <= 1'b0;
      end

      if (occasion_written & (occasion == 2'(OCCASIONS - 1))) begin
        combine_ready <= 1'b1;
      end else if (start_combiner) begin
        combine_ready <= 1'b0;
      end
    end
  end

endmodule
