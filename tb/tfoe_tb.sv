// ============================================================
// tfoe_tb.sv : self-checking top-level testbench of TFOE
// ============================================================

module tfoe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================
  // Constants
  // ==========================================================

  localparam int STIM_DEPTH   = 1 << 17;
  localparam int REPORT_DEPTH = 1 << 12;
  localparam int SET_DEPTH    = 256;

  localparam logic [7:0] OP_BEAT       = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h02;
  localparam logic [7:0] OP_READ       = 8'h03;
  localparam logic [7:0] OP_WAIT       = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_REG_RESET  = 8'h06;
  localparam logic [7:0] OP_END        = 8'h07;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_COMMAND    = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h05;

  localparam logic [23:0] ID_PREFIX         = 24'h54_4601;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0422;
  localparam logic [1:0]  IRQ_ENABLE_RESET  = 2'b01;
  localparam logic [31:0] CTRL_HELD         = 32'h0000_0351;
  localparam logic [31:0] CTRL_WRITTEN      = 32'h0000_0236;

  localparam real CORE_PERIOD_DEFAULT_NS = 0.9042;
  localparam real REG_HIGH_NS            = 2.034;
  localparam real REG_LOW_NS             = 2.035;
  localparam real REG_PHASE_NS           = 1.313;
  localparam real RESET_START_NS         = 0.2;

  localparam int INITIAL_REG_RESET_CYCLES  = 8;
  localparam int INITIAL_CORE_RESET_CYCLES = 112;
  localparam int PROBE_MIN_RESET_CYCLES    = 16;
  localparam int PROBE_DELAY_CYCLES        = 4;
  localparam int IRQ_SETTLE_CYCLES         = 6;
  localparam int WAIT_TAIL_CYCLES          = 64;
  localparam int CORE_RESET_MIN_CYCLES     = 3;
  localparam int REG_RESET_MIN_CYCLES      = 3;
  localparam int SWEEP_MARGIN_CYCLES       = 2;

  localparam longint OCCASION_LIMIT     = 46000;
  localparam longint PAIR_STREAM_CYCLES = 2304;
  localparam longint LATENCY_MARGIN     = 6500;

  localparam longint FIRST_STALL_TAIL = 60000;
  localparam longint FIRST_STALL_MAX  = 400000;
  localparam int     STALL_MIN        = 20000;
  localparam int     STALL_SPAN       = 40000;

  localparam longint WATCHDOG_CYCLES  = 250000;
  localparam longint RUN_LIMIT_CYCLES = 4000000;
  localparam int     FAILURE_LIMIT    = 20;

  // ==========================================================
  // Device under test
  // ==========================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        est_valid;
  logic        est_ready;
  logic [63:0] est_data;
  logic [7:0]  est_side;

  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  tfoe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_side   (est_side),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // ==========================================================
  // Run state
  // ==========================================================

  string test_name;
  string case_name;
  bit    full_rate;
  bit    measure;
  bit    stalls;
  bit    probe_core_reset;
  bit    sweep;

  logic [79:0] stim [STIM_DEPTH];
  bit          set_final [STIM_DEPTH];
  logic [31:0] expected_words [REPORT_DEPTH + 1];
  int          expected_count;
  int          operation_count;
  longint      beat_count;

  real    core_period_ns;
  bit     armed;
  bit     core_outputs_live;
  bit     reg_outputs_live;
  int     failures;
  int     operation_index;
  logic   est_final;

  // ==========================================================
  // Clocks
  // ==========================================================

  initial begin : core_clock
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = CORE_PERIOD_DEFAULT_NS;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The 4.069 ns period is split unevenly to stay on the 1 ps grid, and the
  // odd phase keeps reg_clk edges from lining up with core_clk edges.
  initial begin : register_clock
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HIGH_NS) reg_clk = 1'b0;
      #(REG_LOW_NS);
    end
  end

  // ==========================================================
  // Failure reporting
  // ==========================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // ==========================================================
  // Monitors
  // ==========================================================

  longint cycle;
  logic   beat_taken;
  longint beats_accepted;
  int     report_count;

  initial begin
    cycle          = 0;
    beat_taken     = 1'b0;
    beats_accepted = 0;
    report_count   = 0;
  end

  // Port rules at core_clk
  always @(posedge core_clk) begin : core_port_check
    if (armed) begin
      if (!core_rst_n && (est_ready !== 1'b0 || rpt_valid !== 1'b0))
        fail($sformatf("est_ready=%b rpt_valid=%b while core_rst_n is low", est_ready, rpt_valid));
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n is low");
    end
    if (core_outputs_live) begin
      if ($isunknown({est_ready, rpt_valid}))
        fail($sformatf("unknown level on est_ready=%b or rpt_valid=%b", est_ready, rpt_valid));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail($sformatf("unknown rpt_data %h while rpt_valid", rpt_data));
    end
  end

  // Accepted beats
  logic [1:0] last_occasion;
  bit         occasion_seen;
  longint     occasion_start;
  longint     occasion_max;
  int         occasion_gaps;
  int         sets_closed;
  longint     last_final_cycle;
  longint     set_close_cycle [SET_DEPTH];
  int         set_word_target [SET_DEPTH];
  int         words_promised;

  initial begin
    occasion_seen    = 1'b0;
    occasion_max     = 0;
    occasion_gaps    = 0;
    sets_closed      = 0;
    last_final_cycle = 0;
    words_promised   = 0;
  end

  always @(posedge core_clk) begin : estimate_monitor
    cycle      <= cycle + 1;
    beat_taken <= est_valid && est_ready;

    if (est_valid && est_ready && core_rst_n) begin
      beats_accepted <= beats_accepted + 1;

      if (!occasion_seen || est_side[3:2] != last_occasion) begin
        if (occasion_seen) begin
          occasion_gaps <= occasion_gaps + 1;
          if (cycle - occasion_start > occasion_max)
            occasion_max <= cycle - occasion_start;
        end
        occasion_seen  <= 1'b1;
        occasion_start <= cycle;
      end
      last_occasion <= est_side[3:2];

      // Set close and words owed
      if (est_final) begin
        if (sets_closed < SET_DEPTH) begin
          set_close_cycle[sets_closed] <= cycle;
          set_word_target[sets_closed] <= words_promised + int'(est_side[1:0]);
        end
        words_promised   <= words_promised + int'(est_side[1:0]);
        sets_closed      <= sets_closed + 1;
        last_final_cycle <= cycle;
      end
    end
  end

  // Report words
  logic        report_held;
  logic [31:0] held_word;
  int          sets_reported;
  longint      latency_max;

  initial begin
    report_held   = 1'b0;
    held_word     = '0;
    sets_reported = 0;
    latency_max   = 0;
  end

  always @(posedge core_clk) begin : report_check
    if (rpt_valid && rpt_ready && core_rst_n) begin
      if (report_count >= expected_count)
        fail($sformatf("report word %0d received beyond the %0d expected: %08h",
                       report_count, expected_count, rpt_data));
      else if (rpt_data !== expected_words[report_count + 1])
        fail($sformatf("report word %0d: expected %08h, received %08h",
                       report_count, expected_words[report_count + 1], rpt_data));
      report_count <= report_count + 1;

      if (sets_reported < sets_closed && sets_reported < SET_DEPTH
          && report_count + 1 == set_word_target[sets_reported]) begin
        if (cycle - set_close_cycle[sets_reported] > latency_max)
          latency_max <= cycle - set_close_cycle[sets_reported];
        sets_reported <= sets_reported + 1;
      end
    end

    if (report_held && core_rst_n && (rpt_valid !== 1'b1 || rpt_data !== held_word))
      fail($sformatf("report word %0d withdrawn or changed before it was taken: %08h became %b/%08h",
                     report_count, held_word, rpt_valid, rpt_data));
    report_held <= rpt_valid && !rpt_ready && core_rst_n;
    held_word   <= rpt_data;
  end

  // Register handshake at reg_clk
  logic ack_before;
  logic req_before;
  logic reg_rst_before;

  initial begin
    ack_before     = 1'b0;
    req_before     = 1'b0;
    reg_rst_before = 1'b0;
  end

  always @(posedge reg_clk) begin : register_check
    if (reg_outputs_live) begin
      if ($isunknown({reg_ack, reg_irq}))
        fail($sformatf("unknown level on reg_ack=%b or reg_irq=%b", reg_ack, reg_irq));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("unknown reg_rdata %h while reg_ack", reg_rdata));
      if (reg_ack && !ack_before && !req_before)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && req_before && reg_rst_n && reg_rst_before)
        fail("reg_ack fell while reg_req was still high");
    end
    ack_before     <= reg_ack;
    req_before     <= reg_req;
    reg_rst_before <= reg_rst_n;
  end

  // Watchdog
  longint last_progress;
  longint progress_beats;
  int     progress_words;
  int     progress_operation;
  logic   progress_ack;

  initial begin
    last_progress      = 0;
    progress_beats     = 0;
    progress_words     = 0;
    progress_operation = -1;
    progress_ack       = 1'b0;
  end

  always @(posedge core_clk) begin : watchdog
    progress_beats     <= beats_accepted;
    progress_words     <= report_count;
    progress_operation <= operation_index;
    progress_ack       <= reg_ack;
    if (beats_accepted != progress_beats || report_count != progress_words
        || operation_index != progress_operation || reg_ack != progress_ack)
      last_progress <= cycle;
    else if (armed && cycle - last_progress > WATCHDOG_CYCLES)
      abort($sformatf("watchdog: no progress for %0d core_clk cycles at operation %0d, %0d beats and %0d of %0d report words",
                      WATCHDOG_CYCLES, operation_index, beats_accepted, report_count, expected_count));
    if (cycle > RUN_LIMIT_CYCLES)
      abort($sformatf("watchdog: run exceeded %0d core_clk cycles at operation %0d", RUN_LIMIT_CYCLES, operation_index));
  end

  // ==========================================================
  // Report sink
  // ==========================================================

  bit     first_stall_done;
  bit     first_stall_active;
  int     stall_mark;
  longint stall_start;
  int     stall_left;
  int     stall_count;
  longint stall_longest;
  logic   offered_before;

  initial begin
    rpt_ready          = 1'b0;
    first_stall_done   = 1'b0;
    first_stall_active = 1'b0;
    stall_mark         = 0;
    stall_start        = 0;
    stall_left         = 0;
    stall_count        = 0;
    stall_longest      = 0;
    offered_before     = 1'b0;
  end

  // The first stall holds the sink until two more sets have closed and their
  // words are due, so the report FIFO fills and the combiner must wait.
  always @(negedge core_clk) begin : report_sink
    int stall_length;

    if (full_rate && !stalls)
      rpt_ready <= 1'b1;
    else if (!stalls)
      rpt_ready <= $urandom_range(3) != 0;
    else if (first_stall_active) begin
      rpt_ready <= 1'b0;
      if ((sets_closed > stall_mark + 1 && cycle - last_final_cycle >= FIRST_STALL_TAIL)
          || cycle - stall_start >= FIRST_STALL_MAX) begin
        first_stall_active <= 1'b0;
        first_stall_done   <= 1'b1;
        if (cycle - stall_start > stall_longest)
          stall_longest <= cycle - stall_start;
      end
    end
    else if (stall_left > 0) begin
      rpt_ready  <= 1'b0;
      stall_left <= stall_left - 1;
    end
    else if (core_outputs_live && rpt_valid && !offered_before) begin
      rpt_ready   <= 1'b0;
      stall_count <= stall_count + 1;
      if (!first_stall_done) begin
        first_stall_active <= 1'b1;
        stall_mark         <= sets_closed;
        stall_start        <= cycle;
      end
      else begin
        stall_length = STALL_MIN + int'($urandom_range(STALL_SPAN));
        stall_left <= stall_length;
        if (longint'(stall_length) > stall_longest)
          stall_longest <= longint'(stall_length);
      end
    end
    else
      rpt_ready <= $urandom_range(1) != 0;
    offered_before <= rpt_valid;
  end

  // ==========================================================
  // Estimate source
  // ==========================================================

  // Inputs change on the falling edge of their clock, so every rising-edge
  // sample in the design and in the monitors sees settled values.
  realtime core_fall_time;
  int      offered_index;

  task automatic next_core_fall();
    @(negedge core_clk);
    core_fall_time = $realtime;
  endtask

  function automatic bit at_core_fall();
    return $realtime == core_fall_time;
  endfunction

  task automatic present_beat(input int index);
    est_side      = stim[index][71:64];
    est_data      = stim[index][63:0];
    est_final     = set_final[index];
    est_valid     = 1'b1;
    offered_index = index;
  endtask

  task automatic complete_beat();
    do next_core_fall(); while (!beat_taken);
    est_valid     = 1'b0;
    offered_index = -1;
  endtask

  task automatic run_beat(input int index);
    if (offered_index != index) begin
      if (!at_core_fall())
        next_core_fall();
      if (!full_rate && $urandom_range(7) == 0)
        repeat ($urandom_range(3, 1)) next_core_fall();
      present_beat(index);
    end
    complete_beat();
  endtask

  // ==========================================================
  // Register host
  // ==========================================================

  bit         register_busy;
  logic [1:0] irq_enable;
  bit         irq_seen_high;
  bit         irq_seen_low;
  int         register_reset_count;
  int         register_reset_cycles;

  task automatic sample_interrupt();
    if (reg_irq === 1'b1)
      irq_seen_high = 1'b1;
    if (reg_irq === 1'b0)
      irq_seen_low = 1'b1;
  endtask

  // Background register activity
  task automatic wait_register_port();
    while (register_busy)
      @(register_busy);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, input bit immediate,
                                 output logic [31:0] read_data);
    if (!immediate)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    do begin
      @(negedge reg_clk);
      sample_interrupt();
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    // Scramble the request fields once acknowledged to catch a design that
    // reads them after the handshake.
    reg_req   = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;

    do begin
      @(negedge reg_clk);
      sample_interrupt();
      if (reg_ack === 1'b1 && !write && reg_rdata !== read_data)
        fail($sformatf("reg_rdata of 0x%02h changed from %08h to %08h while reg_ack was high",
                       address, read_data, reg_rdata));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic run_register(input int index, input bit immediate);
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        irq_expected;
    bit          waited;

    write   = stim[index][79:72] == OP_WRITE;
    address = stim[index][39:32];
    data    = stim[index][31:0];

    waited = register_busy;
    wait_register_port();
    irq_seen_high = 1'b0;
    irq_seen_low  = 1'b0;
    register_access(write, address, data, immediate || waited, read_data);

    if (!write && read_data !== data)
      fail($sformatf("read of 0x%02h at operation %0d: expected %08h, received %08h",
                     address, index, data, read_data));

    if (address == ADDR_IRQ_ENABLE)
      irq_enable = data[1:0];

    // Interrupt against IRQ_STATUS
    if (!write && address == ADDR_IRQ_STATUS) begin
      repeat (IRQ_SETTLE_CYCLES) begin
        @(negedge reg_clk);
        sample_interrupt();
      end
      irq_expected = |(data[1:0] & irq_enable);
      if (irq_expected ? !irq_seen_high : !irq_seen_low)
        fail($sformatf("reg_irq never %b around the read of IRQ_STATUS=%08h with IRQ_ENABLE=%b at operation %0d",
                       irq_expected, data, irq_enable, index));
    end
  endtask

  // Read of CTRL across a core reset
  task automatic probe_core_reset_read();
    logic [31:0] read_data;
    bit          acked_in_reset;

    repeat (PROBE_DELAY_CYCLES) @(posedge core_clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = ADDR_CTRL;
    reg_wdata = $urandom;
    reg_req   = 1'b1;

    acked_in_reset = 1'b0;
    do begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && !core_rst_n)
        acked_in_reset = 1'b1;
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req   = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);

    if (acked_in_reset)
      fail("read of CTRL acknowledged while core_rst_n was low");
    if (read_data !== CTRL_RESET)
      fail($sformatf("read of CTRL raised during core reset: expected %08h, received %08h",
                     CTRL_RESET, read_data));
    register_busy = 1'b0;
  endtask

  // Register-port reset over an access of its own, at a phase that steps
  // through the handshake from one reset to the next. Every third reset
  // keeps the request high, which must then be taken as a new request.
  task automatic register_reset_sequence();
    int          lead;
    bit          hold_request;
    logic        write;
    logic [31:0] read_data;

    lead         = 1 + register_reset_count % 7;
    hold_request = register_reset_count % 3 == 1;
    write        = register_reset_count % 2 == 1;
    register_reset_count++;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = write ? ADDR_COMMAND : ADDR_ID;
    reg_wdata = '0;
    reg_req   = 1'b1;
    repeat (lead) begin
      @(negedge reg_clk);
      if (reg_req && reg_ack === 1'b1) begin
        if (!write && reg_rdata[31:8] !== ID_PREFIX)
          fail($sformatf("read of ID before a register-port reset returned %08h", reg_rdata));
        reg_req = 1'b0;
      end
    end

    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    if (!hold_request)
      reg_req = 1'b0;
    repeat (register_reset_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    if (reg_req) begin
      do @(negedge reg_clk); while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      reg_req   = 1'b0;
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
      if (!write && read_data[31:8] !== ID_PREFIX)
        fail($sformatf("read of ID held over a register-port reset returned %08h", read_data));
    end
    register_busy = 1'b0;
  endtask

  // ==========================================================
  // Reset sweep
  // ==========================================================

  realtime ack_rise_time;

  initial ack_rise_time = -1.0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  function automatic string access_name(input logic write, input bit hold);
    string name;
    if (write)
      name = "write";
    else
      name = "read";
    if (hold)
      name = {name, " held over it"};
    return name;
  endfunction

  task automatic scramble_request();
    reg_req   = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // Length of an undisturbed access to CTRL: core_clk cycles from the reg_clk
  // falling edge one cycle ahead of the request, and reg_clk cycles from the
  // request, to the end of the handshake
  task automatic access_length(input logic write, output int core_cycles, output int reg_cycles);
    longint start_cycle;

    @(negedge reg_clk);
    start_cycle = cycle;
    @(negedge reg_clk);
    reg_write  = write;
    reg_addr   = ADDR_CTRL;
    reg_wdata  = CTRL_HELD;
    reg_req    = 1'b1;
    reg_cycles = 0;
    do begin
      @(negedge reg_clk);
      reg_cycles++;
    end while (reg_ack !== 1'b1);
    scramble_request();
    do begin
      @(negedge reg_clk);
      reg_cycles++;
    end while (reg_ack !== 1'b0);
    core_cycles = int'(cycle - start_cycle);
  endtask

  // Core reset of the minimum length over an access to CTRL, its pin falling
  // at the given core_clk falling edge counted from the reg_clk falling edge
  // one cycle ahead of the request. A read returns CTRL_HELD when it ran
  // before the reset and CTRL_RESET after it. A write leaves CTRL_RESET when
  // it ran before the reset and CTRL_WRITTEN after it.
  task automatic core_sweep_step(input logic write, input int position,
                                 inout int ran_before, inout int ran_after);
    logic [31:0] read_data;
    logic [31:0] readback;
    logic [31:0] confirm;
    logic [31:0] outcome;
    logic [31:0] before_value;
    logic [31:0] after_value;
    realtime     request_time;
    realtime     ack_time;
    realtime     done_time;
    realtime     fall_time;
    realtime     release_time;
    string       label;

    label        = $sformatf("core reset at edge %0d of a %s", position, access_name(write, 1'b0));
    before_value = write ? CTRL_RESET : CTRL_HELD;
    after_value  = write ? CTRL_WRITTEN : CTRL_RESET;

    register_access(1'b1, ADDR_CTRL, CTRL_HELD, 1'b0, read_data);
    @(negedge reg_clk);

    fork
      begin
        @(negedge reg_clk);
        reg_write    = write;
        reg_addr     = ADDR_CTRL;
        reg_wdata    = CTRL_WRITTEN;
        reg_req      = 1'b1;
        request_time = $realtime;
        do @(negedge reg_clk); while (reg_ack !== 1'b1);
        ack_time  = ack_rise_time;
        read_data = reg_rdata;
        scramble_request();
        do @(negedge reg_clk); while (reg_ack !== 1'b0);
        done_time = $realtime;
      end
      begin
        repeat (position) @(negedge core_clk);
        core_rst_n = 1'b0;
        fall_time  = $realtime;
        repeat (CORE_RESET_MIN_CYCLES) @(negedge core_clk);
        core_rst_n   = 1'b1;
        release_time = $realtime;
      end
    join

    // The next access starts in the first reg_clk cycle after the release, or
    // at once when the swept handshake ends later.
    register_access(1'b0, ADDR_CTRL, '0, done_time >= release_time, readback);
    register_access(1'b0, ADDR_CTRL, '0, 1'b0, confirm);

    // Outcome of the swept access
    outcome = write ? readback : read_data;
    if (outcome !== before_value && outcome !== after_value)
      fail($sformatf("%s: CTRL gives %08h, which is neither %08h nor %08h",
                     label, outcome, before_value, after_value));
    else if (request_time >= fall_time && outcome !== after_value)
      fail($sformatf("%s: the request rose after core_rst_n fell but did not run on the reset values (CTRL %08h)",
                     label, outcome));
    else if (ack_time < fall_time && outcome !== before_value)
      fail($sformatf("%s: acknowledged before core_rst_n fell but CTRL gives %08h", label, outcome));
    else if (outcome === after_value && ack_time <= release_time)
      fail($sformatf("%s: ran on the reset values but was acknowledged at %0.3f ns, before core_rst_n rose at %0.3f ns",
                     label, ack_time, release_time));

    if (outcome === before_value)
      ran_before++;
    else if (outcome === after_value)
      ran_after++;

    // Access after the reset
    if (!write && readback !== CTRL_RESET)
      fail($sformatf("%s: read of CTRL after the reset gives %08h, expected %08h", label, readback, CTRL_RESET));
    if (confirm !== readback)
      fail($sformatf("%s: CTRL read %08h and then %08h", label, readback, confirm));
  endtask

  // Register-port reset of the minimum length over an access to CTRL, its pin
  // falling at the given reg_clk falling edge counted from the request. Unless
  // the request is held, the host withdraws it with the pin.
  task automatic register_sweep_step(input logic write, input int position, input bit hold);
    logic [31:0] read_data;
    logic [31:0] readback;
    logic [31:0] confirm;
    bit          acknowledged;
    bit          pending;
    string       label;

    label = $sformatf("register-port reset at edge %0d of a %s", position, access_name(write, hold));

    register_access(1'b1, ADDR_CTRL, CTRL_HELD, 1'b0, read_data);
    @(negedge reg_clk);
    reg_write    = write;
    reg_addr     = ADDR_CTRL;
    reg_wdata    = CTRL_WRITTEN;
    reg_req      = 1'b1;
    acknowledged = 1'b0;
    read_data    = 'x;

    repeat (position) begin
      @(negedge reg_clk);
      if (reg_req && reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data    = reg_rdata;
        scramble_request();
      end
    end

    reg_rst_n = 1'b0;
    pending   = reg_req;
    if (pending && !hold)
      scramble_request();
    repeat (REG_RESET_MIN_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // A held request is the access after the release and must run again.
    // Otherwise the next access starts with the release.
    if (pending && hold) begin
      do @(negedge reg_clk); while (reg_ack !== 1'b1);
      acknowledged = 1'b1;
      read_data    = reg_rdata;
      scramble_request();
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
    end
    register_access(1'b0, ADDR_CTRL, '0, 1'b1, readback);
    register_access(1'b0, ADDR_CTRL, '0, 1'b0, confirm);

    // A write that was acknowledged or held must have run, and any other may
    // have run or not.
    if (write) begin
      if (readback !== CTRL_HELD && readback !== CTRL_WRITTEN)
        fail($sformatf("%s: CTRL gives %08h, which is neither %08h nor %08h",
                       label, readback, CTRL_HELD, CTRL_WRITTEN));
      else if (acknowledged && readback !== CTRL_WRITTEN)
        fail($sformatf("%s: the write was acknowledged but CTRL gives %08h", label, readback));
    end
    else begin
      if (acknowledged && read_data !== CTRL_HELD)
        fail($sformatf("%s: read returned %08h, expected %08h", label, read_data, CTRL_HELD));
      if (readback !== CTRL_HELD)
        fail($sformatf("%s: read of CTRL after the reset gives %08h, expected %08h", label, readback, CTRL_HELD));
    end
    if (confirm !== readback)
      fail($sformatf("%s: CTRL read %08h and then %08h", label, readback, confirm));
  endtask

  // Each reset pin falls at every cycle of one read and one write, from ahead
  // of the request to past the end of the handshake.
  task automatic run_reset_sweep();
    int core_cycles [2];
    int reg_cycles [2];
    int ran_before;
    int ran_after;
    int steps;

    for (int write = 0; write < 2; write++)
      access_length(1'(write), core_cycles[write], reg_cycles[write]);

    for (int write = 0; write < 2; write++) begin
      ran_before = 0;
      ran_after  = 0;
      for (int position = 1; position <= core_cycles[write] + SWEEP_MARGIN_CYCLES; position++)
        core_sweep_step(1'(write), position, ran_before, ran_after);
      $display("tfoe_tb: core reset over a %0d-cycle %s at %0d edges: ran %0d times before the reset, %0d after",
               core_cycles[write], access_name(1'(write), 1'b0), core_cycles[write] + SWEEP_MARGIN_CYCLES,
               ran_before, ran_after);
      if (ran_before == 0 || ran_after == 0)
        fail($sformatf("core reset sweep of a %s did not span the access", access_name(1'(write), 1'b0)));
    end

    for (int write = 0; write < 2; write++)
      for (int hold = 0; hold < 2; hold++) begin
        steps = 0;
        for (int position = 1 - hold; position <= reg_cycles[write] + 1; position++) begin
          register_sweep_step(1'(write), position, 1'(hold));
          steps++;
        end
        $display("tfoe_tb: register-port reset over a %0d-cycle %s at %0d edges",
                 reg_cycles[write], access_name(1'(write), 1'(hold)), steps);
      end
  endtask

  // ==========================================================
  // Operations
  // ==========================================================

  function automatic logic [7:0] opcode(input int index);
    if (index < 0 || index >= operation_count)
      return 8'h00;
    return stim[index][79:72];
  endfunction

  function automatic bit is_access(input int index);
    return opcode(index) == OP_WRITE || opcode(index) == OP_READ;
  endfunction

  task automatic run_wait(input int index);
    int count;

    count = int'(stim[index][31:0]);
    if (count > expected_count) begin
      fail($sformatf("WAIT at operation %0d for %0d words, beyond the %0d expected",
                     index, count, expected_count));
      count = expected_count;
    end
    while (report_count < count)
      next_core_fall();
    repeat (WAIT_TAIL_CYCLES) next_core_fall();
  endtask

  // A beat that follows the reset is offered from the edge where the pin
  // falls, or from the release when the operation asks for an idle source,
  // and a register access that follows that beat starts beside it at the
  // release. An access placed before the beat runs alone, because its
  // result may depend on whether the beat was taken.
  task automatic run_core_reset(input int index, output int next_index);
    int cycles;
    int beat_index;
    int access_index;
    bit probe;
    bit idle;

    cycles       = int'(stim[index][15:0]);
    idle         = stim[index][16];
    beat_index   = -1;
    access_index = -1;
    if (opcode(index + 1) == OP_BEAT) begin
      beat_index = index + 1;
      if (is_access(index + 2))
        access_index = index + 2;
    end
    else if (is_access(index + 1))
      access_index = index + 1;
    next_index = index + 1 + (beat_index >= 0 ? 1 : 0) + (access_index >= 0 ? 1 : 0);
    probe      = probe_core_reset && access_index < 0 && cycles >= PROBE_MIN_RESET_CYCLES;

    wait_register_port();
    if (!at_core_fall())
      next_core_fall();

    core_rst_n = 1'b0;
    if (beat_index >= 0 && !idle)
      present_beat(beat_index);
    if (probe) begin
      register_busy = 1'b1;
      fork
        probe_core_reset_read();
      join_none
    end

    repeat (cycles) next_core_fall();
    core_rst_n = 1'b1;
    irq_enable = IRQ_ENABLE_RESET;
    if (beat_index >= 0 && idle)
      present_beat(beat_index);

    fork
      if (access_index >= 0)
        run_register(access_index, 1'b1);
      if (beat_index >= 0)
        complete_beat();
    join
  endtask

  // The register-port reset runs beside the following beats, and only the
  // next register access waits for its release.
  task automatic run_register_reset(input int index);
    wait_register_port();
    register_reset_cycles = int'(stim[index][15:0]);
    register_busy         = 1'b1;
    fork
      register_reset_sequence();
    join_none
  endtask

  task automatic report_figures();
    logic [31:0] id;
    int          lanes;
    longint      passes;
    longint      latency_limit;

    register_access(1'b0, ADDR_ID, '0, 1'b0, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== ID_PREFIX || lanes < 7 || lanes > 12) begin
      fail($sformatf("ID reads %08h, which gives no lane count", id));
      return;
    end
    passes        = (longint'(lanes) + 127) / longint'(lanes);
    latency_limit = PAIR_STREAM_CYCLES * passes + LATENCY_MARGIN;

    $display("FIGURE occasion_cycles %0d", occasion_max);
    $display("FIGURE report_latency %0d", latency_max);
    $display("FIGURE passes %0d", passes);

    if (occasion_gaps == 0)
      fail("no occasion followed another, so occasion_cycles was not measured");
    if (sets_reported == 0)
      fail("no set was reported, so report_latency was not measured");
    if (occasion_max > OCCASION_LIMIT)
      fail($sformatf("occasion_cycles %0d exceeds %0d", occasion_max, OCCASION_LIMIT));
    if (latency_max > latency_limit)
      fail($sformatf("report_latency %0d exceeds %0d at %0d passes", latency_max, latency_limit, passes));
  endtask

  task automatic run_end();
    // Drain
    wait_register_port();
    while (report_count < expected_count)
      next_core_fall();
    repeat (WAIT_TAIL_CYCLES) next_core_fall();

    // Figures and verdict
    if (measure)
      report_figures();
    if (stalls) begin
      $display("tfoe_tb: %0d sink stalls, longest %0d core_clk cycles", stall_count, stall_longest);
      if (!first_stall_done)
        fail("the sink never stalled");
    end

    if (beats_accepted != beat_count)
      fail($sformatf("%0d beats accepted for %0d in the case", beats_accepted, beat_count));
    $display("tfoe_tb: %0d operations, %0d beats, %0d report words", operation_count, beats_accepted, report_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // ==========================================================
  // Case loading
  // ==========================================================

  task automatic select_run();
    if (!$value$plusargs("test=%s", test_name))
      abort("no +test given");
    case_name        = test_name;
    full_rate        = 1'b0;
    measure          = 1'b0;
    stalls           = 1'b0;
    probe_core_reset = 1'b0;
    sweep            = 1'b0;
    case (test_name)
      "workload": begin
        full_rate = 1'b1;
        measure   = 1'b1;
      end
      "backpressure": begin
        case_name = "points";
        full_rate = 1'b1;
        stalls    = 1'b1;
      end
      "core_reset":
        probe_core_reset = 1'b1;
      "reset_sweep":
        sweep = 1'b1;
      "points", "carriers", "edges", "framing", "reg_reset", "registers", "lanes": ;
      default:
        abort($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic load_case();
    string stim_path;
    string report_path;
    int    file;
    bit    later_in_occasion3;
    logic [7:0] side;

    stim_path   = {"tests/cases/", case_name, ".stim"};
    report_path = {"tests/cases/", case_name, ".rpt"};

    // Both files present
    file = $fopen(stim_path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", stim_path));
    $fclose(file);
    file = $fopen(report_path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", report_path));
    $fclose(file);

    // Operations and expected words
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i <= REPORT_DEPTH; i++)
      expected_words[i] = '0;
    $readmemh(stim_path, stim);
    $readmemh(report_path, expected_words);

    operation_count = 0;
    beat_count      = 0;
    while (operation_count < STIM_DEPTH && stim[operation_count][79:72] != OP_END) begin
      if (stim[operation_count][79:72] == 8'h00 || stim[operation_count][79:72] > OP_END)
        abort($sformatf("%s line %0d holds unknown operation %h", stim_path, operation_count + 1,
                        stim[operation_count][79:72]));
      if (stim[operation_count][79:72] == OP_BEAT)
        beat_count++;
      operation_count++;
    end
    if (operation_count == STIM_DEPTH)
      abort($sformatf("%s has no END within %0d lines", stim_path, STIM_DEPTH));
    operation_count++;

    expected_count = int'(expected_words[0]);
    if (expected_count > REPORT_DEPTH)
      abort($sformatf("%s promises %0d words, more than %0d", report_path, expected_count, REPORT_DEPTH));

    // Final beat of each set
    later_in_occasion3 = 1'b0;
    for (int i = operation_count - 1; i >= 0; i--) begin
      set_final[i] = 1'b0;
      if (stim[i][79:72] == OP_BEAT) begin
        side = stim[i][71:64];
        set_final[i]       = side[3:2] == 2'd3 && side[4] && !later_in_occasion3;
        later_in_occasion3 = side[3:2] == 2'd3;
      end
    end

    $display("tfoe_tb: test %s, case %s, %0d operations, %0d report words expected",
             test_name, case_name, operation_count, expected_count);
  endtask

  // ==========================================================
  // Sequence
  // ==========================================================

  initial begin : sequencer
    int index;
    int next_index;

    // Quiet inputs
    core_rst_n            = 1'b1;
    reg_rst_n             = 1'b1;
    scan_en               = 1'b0;
    test_mode             = 1'b0;
    scan_in               = '0;
    est_valid             = 1'b0;
    est_data              = '0;
    est_side              = '0;
    est_final             = 1'b0;
    reg_req               = 1'b0;
    reg_write             = 1'b0;
    reg_addr              = '0;
    reg_wdata             = '0;
    armed                 = 1'b0;
    core_outputs_live     = 1'b0;
    reg_outputs_live      = 1'b0;
    failures              = 0;
    operation_index       = -1;
    core_fall_time        = -1.0;
    offered_index         = -1;
    register_busy         = 1'b0;
    irq_enable            = IRQ_ENABLE_RESET;
    register_reset_count  = 0;
    register_reset_cycles = 0;

    select_run();
    if (sweep) begin
      operation_count = 0;
      expected_count  = 0;
      beat_count      = 0;
      $display("tfoe_tb: test %s, no case", test_name);
    end
    else
      load_case();

    // Initial reset
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    armed      = 1'b1;
    next_core_fall();
    if (opcode(0) == OP_BEAT)
      present_beat(0);

    repeat (INITIAL_REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n        = 1'b1;
    reg_outputs_live = 1'b1;
    if (probe_core_reset) begin
      register_busy = 1'b1;
      fork
        probe_core_reset_read();
      join_none
    end

    repeat (INITIAL_CORE_RESET_CYCLES) next_core_fall();
    core_rst_n        = 1'b1;
    core_outputs_live = 1'b1;

    // Reset sweep, or operations in order
    if (sweep) begin
      run_reset_sweep();
      run_end();
    end
    else begin
      index = 0;
      forever begin
        operation_index = index;
        case (opcode(index))
          OP_BEAT: begin
            run_beat(index);
            index++;
          end
          OP_WRITE, OP_READ: begin
            run_register(index, 1'b0);
            index++;
          end
          OP_WAIT: begin
            run_wait(index);
            index++;
          end
          OP_CORE_RESET: begin
            run_core_reset(index, next_index);
            index = next_index;
          end
          OP_REG_RESET: begin
            run_register_reset(index);
            index++;
          end
          OP_END:
            run_end();
          default:
            abort($sformatf("operation %0d has unknown code %h", index, opcode(index)));
        endcase
      end
    end
  end

endmodule
