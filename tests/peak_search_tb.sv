// ============================================================
// peak_search_tb.sv : peak search module bench
// ============================================================

module peak_search_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================
  // Constants
  // ==========================================================

  localparam int HYPOTHESES      = 128;
  localparam int FREQUENCIES     = 16;
  localparam int ENTRIES         = HYPOTHESES * FREQUENCIES;
  localparam int MAX_PAIRS       = 160;
  localparam int ITEM_STAGES     = 7;
  localparam int RESET_CYCLES    = 4;
  localparam int PEAK_WAIT       = 16;
  localparam int DRAIN_CYCLES    = 600;
  localparam int PAIR_CYCLES     = 2000;
  localparam int FAILURE_LIMIT   = 6;

  localparam logic [6:0] LAST_DELAY = 7'(HYPOTHESES - 1);

  localparam logic [2:0] KIND_CENTER      = 3'd0;
  localparam logic [2:0] KIND_FREQ_MINUS  = 3'd1;
  localparam logic [2:0] KIND_FREQ_PLUS   = 3'd2;
  localparam logic [2:0] KIND_DELAY_MINUS = 3'd3;
  localparam logic [2:0] KIND_DELAY_PLUS  = 3'd4;

  localparam int ISSUE_GAP    = 0;
  localparam int ISSUE_SCAN   = 1;
  localparam int ISSUE_PEAK   = 2;
  localparam int ISSUE_REFINE = 3;
  localparam int ISSUE_DONE   = 4;

  // ==========================================================
  // Vector formats
  // ==========================================================

  // One line of the pair file, written by tests/test_peak_search.py
  typedef struct packed {
    logic [11:0] gap;
    logic [7:0]  reset_offset;
    logic [3:0]  reset_cycles;
    logic        reported;
    logic [1:0]  pair_id;
    logic        pair_last;
    logic [1:0]  carrier;
    logic [2:0]  time_shift;
    logic [2:0]  freq_shift;
    logic [6:0]  peak_delay;
    logic [3:0]  peak_frequency;
    logic        flat;
    logic [9:0]  time_field;
    logic [9:0]  freq_field;
    logic [7:0]  quality;
  } pair_t;

  // One hypothesis of a pair: M, |Sr| and |Si|
  typedef struct packed {
    logic [18:0] magnitude;
    logic [18:0] real_part;
    logic [18:0] imag_part;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       refine;
    logic [2:0] kind;
    logic       first;
    logic       last;
    logic [6:0] delay;
    logic [1:0] group;
    logic [7:0] pair;
  } item_t;

  // ==========================================================
  // Device under test
  // ==========================================================

  logic             clk;
  logic             reset;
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
  logic [1:0]       pair_id;
  logic             pair_last;
  logic [1:0]       pair_carrier;
  logic [2:0]       pair_time_shift;
  logic [2:0]       pair_freq_shift;
  logic             peak_found;
  logic [6:0]       peak_delay;
  logic [1:0]       peak_group;
  logic             meas_valid;
  logic             meas_flat;
  logic [9:0]       meas_time;
  logic [9:0]       meas_freq;
  logic [7:0]       meas_quality;
  logic [1:0]       meas_pair;
  logic             meas_last;
  logic [1:0]       meas_carrier;
  logic [2:0]       meas_time_shift;
  logic [2:0]       meas_freq_shift;

  tfoe_peak_search dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .mag_valid       (mag_valid),
    .mag_refine      (mag_refine),
    .mag_kind        (mag_kind),
    .mag_first       (mag_first),
    .mag_last        (mag_last),
    .mag_delay       (mag_delay),
    .mag_group       (mag_group),
    .mag_values      (mag_values),
    .fit_real        (fit_real),
    .fit_imag        (fit_imag),
    .pair_id         (pair_id),
    .pair_last       (pair_last),
    .pair_carrier    (pair_carrier),
    .pair_time_shift (pair_time_shift),
    .pair_freq_shift (pair_freq_shift),
    .peak_found      (peak_found),
    .peak_delay      (peak_delay),
    .peak_group      (peak_group),
    .meas_valid      (meas_valid),
    .meas_flat       (meas_flat),
    .meas_time       (meas_time),
    .meas_freq       (meas_freq),
    .meas_quality    (meas_quality),
    .meas_pair       (meas_pair),
    .meas_last       (meas_last),
    .meas_carrier    (meas_carrier),
    .meas_time_shift (meas_time_shift),
    .meas_freq_shift (meas_freq_shift)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // ==========================================================
  // Vectors
  // ==========================================================

  logic [$bits(pair_t)-1:0]  pair_words  [MAX_PAIRS];
  logic [$bits(entry_t)-1:0] entry_words [MAX_PAIRS * ENTRIES];
  int                        pair_count;

  function automatic pair_t pair_of(input int pair);
    pair_of = pair_t'(pair_words[pair]);
  endfunction

  // ==========================================================
  // Failure reporting
  // ==========================================================

  int failures;
  int cycle;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "peak search bench failed");
    end
  endtask

  // ==========================================================
  // Combiner items
  // ==========================================================

  // Items follow the occasion combiner's issue order and reach the
  // magnitude outputs eight cycles after issue. The refinement reads take
  // the peak from the device, as the combiner does.
  function automatic item_t scan_item(input int pair, input logic [6:0] delay, input logic [1:0] group);
    scan_item       = '0;
    scan_item.valid = 1'b1;
    scan_item.first = delay == 7'd0 && group == 2'd0;
    scan_item.last  = delay == LAST_DELAY && group == 2'd3;
    scan_item.delay = delay;
    scan_item.group = group;
    scan_item.pair  = 8'(pair);
  endfunction

  function automatic item_t refine_item(input int         pair,
                                        input logic [2:0] kind,
                                        input logic [6:0] delay,
                                        input logic [1:0] group);
    logic at_edge;

    at_edge = delay == 7'd0 || delay == LAST_DELAY;

    refine_item        = '0;
    refine_item.valid  = 1'b1;
    refine_item.refine = 1'b1;
    refine_item.kind   = kind;
    refine_item.delay  = delay;
    refine_item.group  = group;
    refine_item.pair   = 8'(pair);

    case (kind)
      KIND_FREQ_MINUS: refine_item.group = group - 2'd1;
      KIND_FREQ_PLUS: begin
        refine_item.group = group + 2'd1;
        refine_item.last  = at_edge;
      end
      KIND_DELAY_MINUS: refine_item.delay = delay - 7'd1;
      KIND_DELAY_PLUS: begin
        refine_item.delay = delay + 7'd1;
        refine_item.last  = 1'b1;
      end
      default: ;
    endcase
  endfunction

  int          seed;
  logic [63:0] noise;
  int          issue_state;
  int          issue_pair;
  int          gap_left;
  int          peak_wait;
  item_t       issue;
  item_t       stages [ITEM_STAGES];
  logic [2:0]  refine_kind;
  int          mag_pair;

  // Record of the pair being issued, which changes with the issue pointer
  task automatic load_record(input int pair);
    pair_t record;

    record = pair < pair_count ? pair_of(pair) : pair_t'('0);
    pair_id         <= record.pair_id;
    pair_last       <= record.pair_last;
    pair_carrier    <= record.carrier;
    pair_time_shift <= record.time_shift;
    pair_freq_shift <= record.freq_shift;
  endtask

  // ==========================================================
  // Scoreboard
  // ==========================================================

  int    sequence_pair;
  pair_t sequence_record;
  logic  measured;
  int    latency;
  int    latency_low;
  int    latency_high;
  int    measurements;
  int    resets;
  int    reset_countdown;
  int    reset_left;
  int    resume_pair;
  logic  first_reset_done;

  function automatic logic awaiting_measurement();
    awaiting_measurement = sequence_pair >= 0 && !measured && sequence_record.reported;
  endfunction

  function automatic int gap_of(input int pair);
    pair_t record;

    record = pair < pair_count ? pair_of(pair) : pair_t'('0);
    gap_of = int'(record.gap);
  endfunction

  task automatic check_field(input string where, input string name, input logic [9:0] seen,
                             input logic [9:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s %s is %0d, expected %0d", where, name, seen, wanted));
    end
  endtask

  task automatic check_measurement(input int pair);
    pair_t expected;
    string where;

    expected = pair_of(pair);
    where    = $sformatf("pair %0d (d* %0d, f* %0d)", pair, expected.peak_delay, expected.peak_frequency);
    check_field(where, "flat", 10'(meas_flat), 10'(expected.flat));
    check_field(where, "time", meas_time, expected.time_field);
    check_field(where, "freq", meas_freq, expected.freq_field);
    check_field(where, "quality", 10'(meas_quality), 10'(expected.quality));
    check_field(where, "pair id", 10'(meas_pair), 10'(expected.pair_id));
    check_field(where, "last", 10'(meas_last), 10'(expected.pair_last));
    check_field(where, "carrier", 10'(meas_carrier), 10'(expected.carrier));
    check_field(where, "time shift", 10'(meas_time_shift), 10'(expected.time_shift));
    check_field(where, "freq shift", 10'(meas_freq_shift), 10'(expected.freq_shift));
  endtask

  always @(posedge clk) begin
    pair_t record;

    cycle <= cycle + 1;

    // Outputs after reset
    if (first_reset_done && (peak_found === 1'bx || meas_valid === 1'bx)) begin
      fail($sformatf("peak_found %b, meas_valid %b", peak_found, meas_valid));
    end

    // Last fit item taken, so the amplitude sequence starts
    if (!reset && mag_valid && mag_refine && mag_last) begin
      if (awaiting_measurement()) begin
        fail($sformatf("pair %0d gave no measurement before the next sequence", sequence_pair));
      end
      sequence_pair   = mag_pair;
      sequence_record = pair_of(sequence_pair);
      measured        = 1'b0;
      latency         = 0;
      if (sequence_record.reset_offset != 0) begin
        reset_countdown = sequence_record.reset_offset;
        resume_pair     = sequence_pair + 2;
      end
    end else begin
      latency++;
    end

    // Measurement
    if (first_reset_done && meas_valid) begin
      if (sequence_pair < 0) begin
        fail("measurement with no pair in the sequence");
      end else if (measured) begin
        fail($sformatf("second measurement for pair %0d", sequence_pair));
      end else if (!sequence_record.reported) begin
        fail($sformatf("pair %0d gave a measurement after the reset %0d cycles into its sequence",
                       sequence_pair, sequence_record.reset_offset));
      end else begin
        check_measurement(sequence_pair);
        measurements++;
        if (latency < latency_low) begin
          latency_low = latency;
        end
        if (latency > latency_high) begin
          latency_high = latency;
        end
      end
      measured = 1'b1;
    end

    // Reset inside the sequence
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        reset      <= 1'b1;
        reset_left  = sequence_record.reset_cycles;
        resets++;
      end
    end
    if (reset) begin
      reset_left--;
      if (reset_left == 0) begin
        reset            <= 1'b0;
        first_reset_done <= 1'b1;
      end
    end

    // Peak against the model
    if (first_reset_done && peak_found && !reset) begin
      record = pair_of(issue_pair);
      if (issue_state != ISSUE_PEAK) begin
        fail($sformatf("peak_found with no scan waiting for it, pair %0d", issue_pair));
      end else if (peak_delay !== record.peak_delay || peak_group !== record.peak_frequency[1:0]) begin
        fail($sformatf("pair %0d peak at delay %0d group %0d, expected delay %0d group %0d",
                       issue_pair, peak_delay, peak_group, record.peak_delay, record.peak_frequency[1:0]));
      end
      if (awaiting_measurement()) begin
        fail($sformatf("sequence of pair %0d still running at the next peak", sequence_pair));
      end
    end
  end

  // ==========================================================
  // Combiner model
  // ==========================================================

  always @(posedge clk) begin
    item_t            item;
    int               base;
    entry_t [3:0]     quad;
    logic [3:0][18:0] values;
    logic [3:0][18:0] reals;
    logic [3:0][18:0] imags;

    // Combiner issue sequence
    if (reset) begin
      issue_state <= ISSUE_GAP;
      issue_pair  <= resume_pair;
      gap_left    <= gap_of(resume_pair);
      load_record(resume_pair);
      issue       <= '0;
      refine_kind <= KIND_CENTER;
    end else begin
      case (issue_state)
        ISSUE_GAP: begin
          if (issue_pair >= pair_count) begin
            issue_state <= ISSUE_DONE;
          end else if (gap_left == 0) begin
            issue       <= scan_item(issue_pair, 7'd0, 2'd0);
            issue_state <= ISSUE_SCAN;
          end else begin
            gap_left <= gap_left - 1;
          end
        end

        ISSUE_SCAN: begin
          if (issue.last) begin
            issue       <= '0;
            peak_wait   <= 0;
            issue_state <= ISSUE_PEAK;
          end else begin
            {issue.delay, issue.group} <= {issue.delay, issue.group} + 9'd1;
            issue.first                <= 1'b0;
            issue.last                 <= {issue.delay, issue.group} == {LAST_DELAY, 2'd2};
          end
        end

        ISSUE_PEAK: begin
          peak_wait <= peak_wait + 1;
          if (peak_found) begin
            issue       <= refine_item(issue_pair, KIND_CENTER, peak_delay, peak_group);
            refine_kind <= KIND_FREQ_MINUS;
            issue_state <= ISSUE_REFINE;
          end else if (peak_wait > PEAK_WAIT) begin
            fail($sformatf("no peak_found for pair %0d", issue_pair));
            $fatal(1, "peak search bench stalled");
          end
        end

        ISSUE_REFINE: begin
          if (issue.last) begin
            issue       <= '0;
            issue_pair  <= issue_pair + 1;
            gap_left    <= gap_of(issue_pair + 1);
            load_record(issue_pair + 1);
            issue_state <= ISSUE_GAP;
          end else begin
            issue       <= refine_item(issue_pair, refine_kind, peak_delay, peak_group);
            refine_kind <= refine_kind + 3'd1;
          end
        end

        default: ;
      endcase
    end

    // Items along the combiner pipeline
    if (reset) begin
      for (int s = 0; s < ITEM_STAGES; s++) begin
        stages[s] <= '0;
      end
    end else begin
      stages[0] <= issue;
      for (int s = 1; s < ITEM_STAGES; s++) begin
        stages[s] <= stages[s-1];
      end
    end

    // Magnitude outputs
    // Fit components and idle magnitudes carry noise wherever the combiner
    // does not define them, so that only refinement items can be read. The
    // noise is a xorshift in the bench, since $random costs a VPI call.
    item = reset ? item_t'('0) : stages[ITEM_STAGES-1];
    mag_valid  <= item.valid;
    mag_refine <= item.refine;
    mag_kind   <= item.kind;
    mag_first  <= item.first;
    mag_last   <= item.last;
    mag_delay  <= item.delay;
    mag_group  <= item.group;
    mag_pair   <= int'(item.pair);
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    if (item.valid) begin
      base   = int'(item.pair) * ENTRIES + int'(item.delay) * FREQUENCIES + int'(item.group);
      quad   = {entry_words[base + 12], entry_words[base + 8], entry_words[base + 4], entry_words[base]};
      values = {quad[3].magnitude, quad[2].magnitude, quad[1].magnitude, quad[0].magnitude};
      reals  = {quad[3].real_part, quad[2].real_part, quad[1].real_part, quad[0].real_part};
      imags  = {quad[3].imag_part, quad[2].imag_part, quad[1].imag_part, quad[0].imag_part};
    end else begin
      values = {noise[18:0], noise[37:19], noise[56:38], noise[63:45]};
    end
    if (!item.refine) begin
      reals = {noise[63:45], noise[18:0], noise[37:19], noise[56:38]};
      imags = {noise[56:38], noise[63:45], noise[18:0], noise[37:19]};
    end
    mag_values <= values;
    fit_real   <= reals;
    fit_imag   <= imags;
  end

  // ==========================================================
  // Run
  // ==========================================================

  string pair_file;
  string entry_file;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    noise = {32'h9e3779b9, 32'(seed)};
    if (!$value$plusargs("pairs=%s", pair_file) || !$value$plusargs("entries=%s", entry_file)
        || !$value$plusargs("count=%d", pair_count)) begin
      $display("BENCH FAIL +pairs, +entries and +count are required");
      $fatal(1, "peak search bench has no vectors");
    end
    if (pair_count < 1 || pair_count > MAX_PAIRS) begin
      $display("BENCH FAIL %0d pairs, at most %0d", pair_count, MAX_PAIRS);
      $fatal(1, "peak search bench has no vectors");
    end
    $readmemh(pair_file, pair_words, 0, pair_count - 1);
    $readmemh(entry_file, entry_words, 0, pair_count * ENTRIES - 1);

    failures         = 0;
    cycle            = 0;
    measurements     = 0;
    resets           = 0;
    sequence_pair    = -1;
    measured         = 1'b0;
    latency          = 0;
    latency_low      = PAIR_CYCLES;
    latency_high     = 0;
    reset_countdown  = 0;
    resume_pair      = 0;
    first_reset_done = 1'b0;
    issue_state      = ISSUE_GAP;
    issue_pair       = 0;
    gap_left         = 0;
    load_record(0);

    // Reset
    reset      = 1'b1;
    reset_left = RESET_CYCLES;
    mag_valid  = 1'b0;
    mag_refine = 1'b0;
    mag_last   = 1'b0;

    while (issue_state != ISSUE_DONE) begin
      @(negedge clk);
      if (cycle > PAIR_CYCLES * pair_count) begin
        $display("BENCH FAIL stalled at pair %0d", issue_pair);
        $fatal(1, "peak search bench stalled");
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (awaiting_measurement()) begin
      fail($sformatf("pair %0d gave no measurement", sequence_pair));
    end

    $display("BENCH pairs %0d, measurements %0d, resets %0d, latency %0d to %0d cycles",
             pair_count, measurements, resets, latency_low, latency_high);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL %0d checks failed", failures);
    $fatal(1, "peak search bench failed");
  end

endmodule
