// ============================================================
// tfoe.sv : time and frequency offset estimator, top level
// ============================================================

module tfoe
  import tfoe_pkg::*;
(
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Channel estimates, west
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [7:0]  est_side,

  // Reports, north
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  // Register port, east
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq
);

  // ------------------------------------------------------------
  // Unit boundaries
  // ------------------------------------------------------------

  // Ingest side and registers
  logic est_ready_q;
  logic frame_error;
  logic discarding;
  logic set_open;

  // Correlation store
  logic                           wr_en;
  logic [1:0]                     wr_occasion;
  logic [1:0]                     wr_pair;
  logic [6:0]                     wr_delay;
  logic [2*ENTRY_W-1:0]           wr_entry;
  logic                           rd_en;
  logic [1:0]                     rd_pair;
  logic [6:0]                     rd_delay;
  logic [OCCASIONS*2*ENTRY_W-1:0] rd_entry;

  // Sequencer and combiner
  logic                                   comb_start;
  logic [1:0]                             comb_pairs;
  logic [1:0]                             comb_carrier;
  logic [2:0]                             comb_time_shift;
  logic [2:0]                             comb_freq_shift;
  logic [MAX_PAIRS*OCCASIONS*SCALE_W-1:0] comb_scales;
  logic                                   comb_busy;

  // Report side
  logic rpt_valid_q;
  logic set_done;
  logic reporting;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic reset;
  logic reg_reset;
  logic port_reset;

  tfoe_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_sync_n)
  );

  tfoe_sync_2ff u_core_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(~core_rst_sync_n),
    .sync_out(reset)
  );

  tfoe_reset_sync u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n    (reg_rst_sync_n)
  );

  tfoe_sync_2ff u_reg_reset_sync (
    .clk     (reg_clk),
    .reset   (1'b0),
    .async_in(~reg_rst_sync_n),
    .sync_out(reg_reset)
  );

  // Taken from reg_reset rather than the synchronizer output. The core half of the crossing then
  // leaves reset only after the held request has been cleared, and never executes a stale request.
  tfoe_sync_2ff u_port_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(reg_reset),
    .sync_out(port_reset)
  );

  // ------------------------------------------------------------
  // Register port and registers
  // ------------------------------------------------------------

  logic        reg_ack_q;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        irq_level;
  logic [2:0]  ctrl_points;
  logic [2:0]  ctrl_time_shift;
  logic [2:0]  ctrl_freq_shift;
  logic        filter_clear;

  tfoe_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_reset (reg_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack_q (reg_ack_q),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .core_clk  (core_clk),
    .port_reset(port_reset),
    .core_reset(reset),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata),
    .irq_level (irq_level)
  );

  tfoe_registers u_registers (
    .clk            (core_clk),
    .reset          (reset),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .irq_level      (irq_level),
    .frame_error    (frame_error),
    .discarding     (discarding),
    .set_open       (set_open),
    .ctrl_points    (ctrl_points),
    .ctrl_time_shift(ctrl_time_shift),
    .ctrl_freq_shift(ctrl_freq_shift),
    .set_done       (set_done),
    .reporting      (reporting),
    .filter_clear   (filter_clear)
  );

  // ------------------------------------------------------------
  // Port gates
  // ------------------------------------------------------------

  // These gates fall with the reset pins, ahead of the internal resets, so no transfer completes on
  // the edge where a reset is applied. Each is bounded by a set_max_delay from its reset pin, the
  // two core gates to one core_clk period and the reg_ack gate to one reg_clk period.
  assign est_ready = est_ready_q & core_rst_sync_n;
  assign rpt_valid = rpt_valid_q & core_rst_sync_n;
  assign reg_ack   = reg_ack_q & reg_rst_sync_n;

  // ------------------------------------------------------------
  // Ingest and snapshot store
  // ------------------------------------------------------------

  logic                             store_released;
  logic                             record_pending;
  logic                             occasion_done;
  logic [1:0]                       done_occasion;
  logic [1:0]                       set_pairs;
  logic [1:0]                       set_carrier;
  logic [2:0]                       set_time_shift;
  logic [2:0]                       set_freq_shift;
  logic [MAX_POINTS*EXPONENT_W-1:0] exponents;
  logic                             snapshot_wr_en;
  logic [1:0]                       snapshot_wr_point;
  logic [8:0]                       snapshot_wr_beat;
  logic [63:0]                      snapshot_wr_data;
  logic                             snapshot_rd_en;
  logic [1:0]                       snapshot_rd_pair;
  logic [8:0]                       snapshot_rd_beat;
  logic [63:0]                      snapshot_compared;
  logic [63:0]                      snapshot_reference;

  tfoe_ingest u_ingest (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .est_valid      (est_valid),
    .est_ready_q    (est_ready_q),
    .est_data       (est_data),
    .est_side       (est_side),
    .ctrl_points    (ctrl_points),
    .ctrl_time_shift(ctrl_time_shift),
    .ctrl_freq_shift(ctrl_freq_shift),
    .frame_error    (frame_error),
    .discarding     (discarding),
    .set_open       (set_open),
    .store_released (store_released),
    .record_pending (record_pending),
    .occasion_done  (occasion_done),
    .done_occasion  (done_occasion),
    .set_pairs      (set_pairs),
    .set_carrier    (set_carrier),
    .set_time_shift (set_time_shift),
    .set_freq_shift (set_freq_shift),
    .exponents      (exponents),
    .wr_en          (snapshot_wr_en),
    .wr_point       (snapshot_wr_point),
    .wr_beat        (snapshot_wr_beat),
    .wr_data        (snapshot_wr_data)
  );

  tfoe_snapshot_store u_snapshot_store (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .wr_en       (snapshot_wr_en),
    .wr_point    (snapshot_wr_point),
    .wr_beat     (snapshot_wr_beat),
    .wr_data     (snapshot_wr_data),
    .rd_en       (snapshot_rd_en),
    .rd_pair     (snapshot_rd_pair),
    .rd_beat     (snapshot_rd_beat),
    .rd_compared (snapshot_compared),
    .rd_reference(snapshot_reference)
  );

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  logic       stream_valid;
  logic       stream_first;
  logic       stream_last;
  logic       stream_final;
  logic       stream_half;
  logic [1:0] stream_pair;
  logic [1:0] stream_occasion;
  logic [6:0] stream_pass_delay;
  logic       occasion_written;

  tfoe_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (reset),
    .occasion_done    (occasion_done),
    .done_occasion    (done_occasion),
    .set_pairs        (set_pairs),
    .set_carrier      (set_carrier),
    .set_time_shift   (set_time_shift),
    .set_freq_shift   (set_freq_shift),
    .exponents        (exponents),
    .store_released   (store_released),
    .record_pending   (record_pending),
    .rd_en            (snapshot_rd_en),
    .rd_pair          (snapshot_rd_pair),
    .rd_beat          (snapshot_rd_beat),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_last      (stream_last),
    .stream_final     (stream_final),
    .stream_half      (stream_half),
    .stream_pair      (stream_pair),
    .stream_occasion  (stream_occasion),
    .stream_pass_delay(stream_pass_delay),
    .occasion_written (occasion_written),
    .comb_start       (comb_start),
    .comb_pairs       (comb_pairs),
    .comb_carrier     (comb_carrier),
    .comb_time_shift  (comb_time_shift),
    .comb_freq_shift  (comb_freq_shift),
    .comb_scales      (comb_scales),
    .comb_busy        (comb_busy)
  );

  // ------------------------------------------------------------
  // Conjugate product and correlator array
  // ------------------------------------------------------------

  logic                       ramp_valid;
  logic                       ramp_first;
  logic                       ramp_last;
  logic                       ramp_final;
  logic [1:0]                 ramp_pair;
  logic [1:0]                 ramp_occasion;
  logic [6:0]                 ramp_pass_delay;
  logic signed [SAMPLE_W-1:0] product_real;
  logic signed [SAMPLE_W-1:0] product_imag;

  tfoe_conj_product u_conj_product (
    .clk              (core_clk),
    .reset            (reset),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_last      (stream_last),
    .stream_final     (stream_final),
    .stream_half      (stream_half),
    .stream_pair      (stream_pair),
    .stream_occasion  (stream_occasion),
    .stream_pass_delay(stream_pass_delay),
    .rd_compared      (snapshot_compared),
    .rd_reference     (snapshot_reference),
    .exponents        (exponents),
    .ramp_valid       (ramp_valid),
    .ramp_first       (ramp_first),
    .ramp_last        (ramp_last),
    .ramp_final       (ramp_final),
    .ramp_pair        (ramp_pair),
    .ramp_occasion    (ramp_occasion),
    .ramp_pass_delay  (ramp_pass_delay),
    .product_real     (product_real),
    .product_imag     (product_imag)
  );

  tfoe_correlator_array u_correlator_array (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ramp_valid      (ramp_valid),
    .ramp_first      (ramp_first),
    .ramp_last       (ramp_last),
    .ramp_final      (ramp_final),
    .ramp_pair       (ramp_pair),
    .ramp_occasion   (ramp_occasion),
    .ramp_pass_delay (ramp_pass_delay),
    .product_real    (product_real),
    .product_imag    (product_imag),
    .wr_en           (wr_en),
    .wr_occasion     (wr_occasion),
    .wr_pair         (wr_pair),
    .wr_delay        (wr_delay),
    .wr_entry        (wr_entry),
    .occasion_written(occasion_written)
  );

  // ------------------------------------------------------------
  // Correlation store
  // ------------------------------------------------------------

  tfoe_correlation_store u_correlation_store (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_occasion(wr_occasion),
    .wr_pair    (wr_pair),
    .wr_delay   (wr_delay),
    .wr_entry   (wr_entry),
    .rd_en      (rd_en),
    .rd_pair    (rd_pair),
    .rd_delay   (rd_delay),
    .rd_entry   (rd_entry)
  );

  // ------------------------------------------------------------
  // Report side
  // ------------------------------------------------------------

  // Credit
  logic pair_reserve;
  logic pair_credit;

  // Peak to the combiner
  logic       peak_found;
  logic [6:0] peak_delay;
  logic [1:0] peak_group;

  // Record of the pair in progress
  logic [1:0] pair_id;
  logic       pair_last;
  logic [1:0] pair_carrier;
  logic [2:0] pair_time_shift;
  logic [2:0] pair_freq_shift;

  // Magnitudes
  logic             mag_valid;
  logic             mag_refine;
  logic [2:0]       mag_kind;
  logic             mag_first;
  logic             mag_last;
  logic [6:0]       mag_delay;
  logic [1:0]       mag_group;
  logic [3:0][18:0] mag_values;
  logic [3:0][18:0] fit_real;
  logic [3:0][18:0] fit_imag;

  // Measurement
  logic       meas_valid;
  logic       meas_flat;
  logic [9:0] meas_time;
  logic [9:0] meas_freq;
  logic [7:0] meas_quality;
  logic [1:0] meas_pair;
  logic       meas_last;
  logic [1:0] meas_carrier;
  logic [2:0] meas_time_shift;
  logic [2:0] meas_freq_shift;

  // Filtered state
  logic               track_valid;
  logic               track_state_valid;
  logic signed [17:0] track_time_state;
  logic [17:0]        track_freq_state;
  logic [7:0]         track_quality;
  logic [1:0]         track_pair;
  logic               track_last;
  logic [1:0]         track_carrier;

  tfoe_occasion_combiner u_occasion_combiner (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .comb_start     (comb_start),
    .comb_pairs     (comb_pairs),
    .comb_carrier   (comb_carrier),
    .comb_time_shift(comb_time_shift),
    .comb_freq_shift(comb_freq_shift),
    .comb_scales    (comb_scales),
    .comb_busy      (comb_busy),
    .rd_en          (rd_en),
    .rd_pair        (rd_pair),
    .rd_delay       (rd_delay),
    .rd_entry       (rd_entry),
    .pair_credit    (pair_credit),
    .pair_reserve   (pair_reserve),
    .peak_found     (peak_found),
    .peak_delay     (peak_delay),
    .peak_group     (peak_group),
    .pair_id        (pair_id),
    .pair_last      (pair_last),
    .pair_carrier   (pair_carrier),
    .pair_time_shift(pair_time_shift),
    .pair_freq_shift(pair_freq_shift),
    .mag_valid      (mag_valid),
    .mag_refine     (mag_refine),
    .mag_kind       (mag_kind),
    .mag_first      (mag_first),
    .mag_last       (mag_last),
    .mag_delay      (mag_delay),
    .mag_group      (mag_group),
    .mag_values     (mag_values),
    .fit_real       (fit_real),
    .fit_imag       (fit_imag)
  );

  tfoe_peak_search u_peak_search (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .mag_valid      (mag_valid),
    .mag_refine     (mag_refine),
    .mag_kind       (mag_kind),
    .mag_first      (mag_first),
    .mag_last       (mag_last),
    .mag_delay      (mag_delay),
    .mag_group      (mag_group),
    .mag_values     (mag_values),
    .fit_real       (fit_real),
    .fit_imag       (fit_imag),
    .pair_id        (pair_id),
    .pair_last      (pair_last),
    .pair_carrier   (pair_carrier),
    .pair_time_shift(pair_time_shift),
    .pair_freq_shift(pair_freq_shift),
    .peak_found     (peak_found),
    .peak_delay     (peak_delay),
    .peak_group     (peak_group),
    .meas_valid     (meas_valid),
    .meas_flat      (meas_flat),
    .meas_time      (meas_time),
    .meas_freq      (meas_freq),
    .meas_quality   (meas_quality),
    .meas_pair      (meas_pair),
    .meas_last      (meas_last),
    .meas_carrier   (meas_carrier),
    .meas_time_shift(meas_time_shift),
    .meas_freq_shift(meas_freq_shift)
  );

  tfoe_tracking_filter u_tracking_filter (
    .clk              (core_clk),
    .reset            (reset),
    .filter_clear     (filter_clear),
    .meas_valid       (meas_valid),
    .meas_flat        (meas_flat),
    .meas_time        (meas_time),
    .meas_freq        (meas_freq),
    .meas_quality     (meas_quality),
    .meas_pair        (meas_pair),
    .meas_last        (meas_last),
    .meas_carrier     (meas_carrier),
    .meas_time_shift  (meas_time_shift),
    .meas_freq_shift  (meas_freq_shift),
    .track_valid      (track_valid),
    .track_state_valid(track_state_valid),
    .track_time_state (track_time_state),
    .track_freq_state (track_freq_state),
    .track_quality    (track_quality),
    .track_pair       (track_pair),
    .track_last       (track_last),
    .track_carrier    (track_carrier)
  );

  tfoe_report_quantizer u_report_quantizer (
    .clk              (core_clk),
    .reset            (reset),
    .track_valid      (track_valid),
    .track_state_valid(track_state_valid),
    .track_time_state (track_time_state),
    .track_freq_state (track_freq_state),
    .track_quality    (track_quality),
    .track_pair       (track_pair),
    .track_last       (track_last),
    .track_carrier    (track_carrier),
    .pair_reserve     (pair_reserve),
    .pair_credit      (pair_credit),
    .rpt_valid_q      (rpt_valid_q),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .set_done         (set_done),
    .reporting        (reporting)
  );

  // ------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------

  // The chains are stitched after synthesis, which drives scan_out and takes scan_in.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
