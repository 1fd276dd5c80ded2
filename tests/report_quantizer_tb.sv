// ============================================================
// report_quantizer_tb.sv : report quantizer module bench
// ============================================================

module report_quantizer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================
  // Constants
  // ==========================================================

  localparam int DEPTH           = 4;
  localparam int FILL_WORDS      = 10;
  localparam int DRAIN_WORDS     = 14;
  localparam int FILL_SETTLE     = 12;
  localparam int RESET_CYCLES    = 4;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int FAILURE_LIMIT   = 20;

  localparam int READY_NEVER     = 0;
  localparam int READY_ALWAYS    = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_QUARTER   = 3;
  localparam int READY_BURST     = 4;
  localparam int READY_RANDOM    = 5;
  localparam int READY_PATTERNS  = 6;

  // ==========================================================
  // Device under test
  // ==========================================================

  logic               clk;
  logic               reset;
  logic               track_valid;
  logic               track_state_valid;
  logic signed [17:0] track_time_state;
  logic [17:0]        track_freq_state;
  logic [7:0]         track_quality;
  logic [1:0]         track_pair;
  logic               track_last;
  logic [1:0]         track_carrier;
  logic               pair_reserve;
  logic               pair_credit;
  logic               rpt_valid_q;
  logic               rpt_ready;
  logic [31:0]        rpt_data;
  logic               set_done;
  logic               reporting;

  tfoe_report_quantizer dut (
    .clk               (clk),
    .reset             (reset),
    .track_valid       (track_valid),
    .track_state_valid (track_state_valid),
    .track_time_state  (track_time_state),
    .track_freq_state  (track_freq_state),
    .track_quality     (track_quality),
    .track_pair        (track_pair),
    .track_last        (track_last),
    .track_carrier     (track_carrier),
    .pair_reserve      (pair_reserve),
    .pair_credit       (pair_credit),
    .rpt_valid_q       (rpt_valid_q),
    .rpt_ready         (rpt_ready),
    .rpt_data          (rpt_data),
    .set_done          (set_done),
    .reporting         (reporting)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // ==========================================================
  // Failure reporting
  // ==========================================================

  int seed;
  int failures;
  int cycle;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "report quantizer bench failed");
    end
  endtask

  function automatic int below(input int limit);
    below = int'($unsigned($random(seed)) % limit);
  endfunction

  // ==========================================================
  // Round settings
  // ==========================================================

  int ready_mode;
  int reserve_percent;
  int push_percent;
  int to_reserve;

  // ==========================================================
  // Combiner side
  // ==========================================================

  // The combiner raises its reserve only while the credit is high, so the
  // reserve is combinational on pair_credit as in the occasion combiner.
  logic want_reserve;
  int   outstanding;

  assign pair_reserve = want_reserve && pair_credit;

  // Next report word
  logic [31:0] word;

  task automatic next_word();
    logic       state_valid;
    logic [9:0] time_field;
    logic [9:0] freq_field;
    int         time_offset;
    int         freq_offset;
    logic [7:0] quality;
    logic [1:0] pair;
    logic [1:0] carrier;

    state_valid = below(8) != 0;
    time_field  = 10'($random(seed));
    freq_field  = 10'($random(seed));
    time_offset = below(256) - 128;
    freq_offset = below(256) - 128;
    quality     = 8'($random(seed));
    pair        = 2'($random(seed));
    carrier     = 2'($random(seed));

    // Time fields with only bit 3 low or high
    case (below(8))
      0:       time_field = 10'h3F7;
      1:       time_field = 10'h008;
      default: ;
    endcase

    // A state within half a step of a field value rounds to that value
    track_state_valid <= state_valid;
    track_time_state  <= 18'(int'(time_field) * 256 + time_offset);
    track_freq_state  <= 18'(int'(freq_field) * 256 + freq_offset);
    track_quality     <= quality;
    track_pair        <= pair;
    track_carrier     <= carrier;
    track_last        <= below(4) == 0;

    // Fields read as zero without a filter state
    if (!state_valid) begin
      time_field = '0;
      freq_field = '0;
    end
    word <= {carrier, pair, quality, freq_field, time_field};
  endtask

  // ==========================================================
  // Sink side
  // ==========================================================

  function automatic logic sink_ready(input int mode, input int count);
    case (mode)
      READY_NEVER:     sink_ready = 1'b0;
      READY_ALWAYS:    sink_ready = 1'b1;
      READY_ALTERNATE: sink_ready = count % 2 == 0;
      READY_QUARTER:   sink_ready = count % 4 == 3;
      READY_BURST:     sink_ready = count % 8 < 3;
      default:         sink_ready = below(2) == 0;
    endcase
  endfunction

  // ==========================================================
  // Scoreboard and checks
  // ==========================================================

  logic [31:0] expected [$];
  int          pushed;
  int          taken;
  int          max_held;
  logic        hold_pending;
  logic [31:0] hold_data;
  logic        done_pending;
  int          full_shift_zero;
  int          full_shift_one;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset) begin
      want_reserve <= 1'b0;
      track_valid  <= 1'b0;
      rpt_ready    <= 1'b0;
      hold_pending <= 1'b0;
      done_pending <= 1'b0;
    end else begin

      // Word held while not taken
      if (hold_pending && !rpt_valid_q) begin
        fail("rpt_valid fell before the word was taken");
      end else if (hold_pending && rpt_data !== hold_data) begin
        fail($sformatf("rpt_data changed from %08h to %08h before it was taken", hold_data, rpt_data));
      end

      // Reporting while a word is held
      if (reporting !== (expected.size() > 0)) begin
        fail($sformatf("reporting is %b with %0d words held", reporting, expected.size()));
      end

      // Set done after the last word
      if (set_done !== done_pending) begin
        fail($sformatf("set_done is %b, expected %b", set_done, done_pending));
      end

      // Coverage of full FIFO shifts
      // The FIFO's own slots are read here to show that a full FIFO shifted
      // words with bit 3 both low and high, which a stuck slot bit needs.
      if (dut.pop && dut.slot_valid[DEPTH - 1]) begin
        if (dut.slot_data[DEPTH - 1][3]) begin
          full_shift_one++;
        end else begin
          full_shift_zero++;
        end
      end

      // Word taken at the port
      if (rpt_valid_q === 1'bx) begin
        fail("rpt_valid is unknown");
      end else if (rpt_valid_q && rpt_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %08h taken while none was expected", rpt_data));
        end else begin
          if (rpt_data !== expected[0]) begin
            fail($sformatf("word %0d is %08h, expected %08h", taken, rpt_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        taken++;
      end
      hold_pending <= rpt_valid_q && !rpt_ready;
      hold_data    <= rpt_data;

      // Word pushed by the combiner
      done_pending <= track_valid && track_last;
      if (track_valid) begin
        if (outstanding == 0) begin
          fail("bench pushed a word without a credit");
        end
        expected.push_back(word);
        pushed++;
        outstanding--;
      end
      if (expected.size() > max_held) begin
        max_held = expected.size();
      end

      // Credit taken by the combiner
      if (pair_reserve) begin
        outstanding++;
        to_reserve--;
      end

      // Next cycle's requests
      want_reserve <= to_reserve > 0 && below(100) < reserve_percent;
      if (outstanding > 0 && below(100) < push_percent) begin
        track_valid <= 1'b1;
        next_word();
      end else begin
        track_valid <= 1'b0;
      end
      rpt_ready <= sink_ready(ready_mode, cycle);
    end
  end

  // ==========================================================
  // Rounds
  // ==========================================================

  task automatic wait_for_drain(input string name);
    int count;

    count = 0;
    while (to_reserve > 0 || outstanding > 0 || expected.size() > 0 || track_valid) begin
      @(negedge clk);
      count++;
      if (count > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL %s did not drain: %0d to reserve, %0d outstanding, %0d held",
                 name, to_reserve, outstanding, expected.size());
        $fatal(1, "report quantizer bench stalled");
      end
    end
  endtask

  task automatic wait_for_fill(input string name);
    int count;

    count = 0;
    while ((to_reserve > 0 && pair_credit) || outstanding > 0 || track_valid) begin
      @(negedge clk);
      count++;
      if (count > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL %s did not fill: %0d outstanding", name, outstanding);
        $fatal(1, "report quantizer bench stalled");
      end
    end
    repeat (FILL_SETTLE) @(negedge clk);
  endtask

  int fill_held;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures        = 0;
    cycle           = 0;
    pushed          = 0;
    taken           = 0;
    max_held        = 0;
    outstanding     = 0;
    to_reserve      = 0;
    full_shift_zero = 0;
    full_shift_one  = 0;
    ready_mode      = READY_NEVER;
    reserve_percent = 100;
    push_percent    = 100;

    // Reset
    reset             = 1'b1;
    want_reserve      = 1'b0;
    track_valid       = 1'b0;
    track_state_valid = 1'b0;
    track_time_state  = '0;
    track_freq_state  = '0;
    track_quality     = '0;
    track_pair        = '0;
    track_last        = 1'b0;
    track_carrier     = '0;
    rpt_ready         = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;

    // Idle port after reset
    repeat (4) @(negedge clk);
    if (rpt_valid_q !== 1'b0 || reporting !== 1'b0 || pair_credit !== 1'b1) begin
      fail($sformatf("after reset rpt_valid %b, reporting %b, pair_credit %b",
                     rpt_valid_q, reporting, pair_credit));
    end

    for (int pattern = READY_ALWAYS; pattern < READY_PATTERNS; pattern++) begin

      // Fill with the sink stalled
      ready_mode      = READY_NEVER;
      reserve_percent = 100;
      push_percent    = pattern % 2 == 0 ? 100 : 60;
      to_reserve      = FILL_WORDS;
      wait_for_fill($sformatf("fill %0d", pattern));
      if (pair_credit !== 1'b0 || expected.size() < DEPTH) begin
        fail($sformatf("fill %0d stopped at %0d words with pair_credit %b",
                       pattern, expected.size(), pair_credit));
      end
      fill_held = expected.size();

      // Drain with more words offered
      ready_mode      = pattern;
      reserve_percent = pattern % 2 == 0 ? 100 : 40;
      push_percent    = pattern % 3 == 0 ? 100 : 50;
      to_reserve      = to_reserve + DRAIN_WORDS;
      wait_for_drain($sformatf("drain %0d", pattern));
      $display("BENCH round %0d held %0d words when full", pattern, fill_held);
    end

    // Idle port at the end
    ready_mode = READY_ALWAYS;
    repeat (8) @(negedge clk);
    if (rpt_valid_q !== 1'b0 || reporting !== 1'b0) begin
      fail($sformatf("at the end rpt_valid %b, reporting %b", rpt_valid_q, reporting));
    end
    if (pushed != taken || pushed == 0) begin
      fail($sformatf("%0d words pushed, %0d taken", pushed, taken));
    end
    if (full_shift_zero == 0 || full_shift_one == 0) begin
      fail($sformatf("full FIFO shifted %0d words with bit 3 low and %0d with it high",
                     full_shift_zero, full_shift_one));
    end

    $display("BENCH words %0d, most held %0d, full FIFO shifts %0d low and %0d high in bit 3",
             taken, max_held, full_shift_zero, full_shift_one);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL %0d checks failed", failures);
    $fatal(1, "report quantizer bench failed");
  end

endmodule
