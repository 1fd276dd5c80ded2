// ============================================================
// reg_reset_tb.sv : register-port reset at the ports
// ============================================================

module reg_reset_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ==========================================================
  // Constants
  // ==========================================================

  localparam real CORE_HALF_NS  = 0.4521;
  localparam real REG_HIGH_NS   = 2.0345;
  localparam real REG_LOW_NS    = 2.0345;
  localparam real REG_PERIOD_NS = REG_HIGH_NS + REG_LOW_NS;
  localparam real REG_PHASE_NS  = 1.313;
  localparam real SETTLE_NS     = 0.001;
  localparam real RUN_LIMIT_NS  = 400000.0;

  localparam int BOTH_RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES     = 300;
  localparam int LEAD_CYCLES       = 2;
  localparam int RESET_CYCLES      = 10;
  localparam int HOLD_CYCLES       = 3;
  localparam int RESTART_EDGES     = 2;
  localparam int QUIET_CYCLES      = 8;
  localparam int REPLAY_CYCLES     = 100;
  localparam int HANDSHAKE_LIMIT   = 64;
  localparam int FAILURE_LIMIT     = 40;

  localparam logic [7:0]  ADDR_ID   = 8'h00;
  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [23:0] ID_PREFIX = 24'h54_4601;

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
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_data  (est_data),
    .est_side  (est_side),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq)
  );

  // ==========================================================
  // Clocks
  // ==========================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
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

  int    failures;
  int    case_count;
  int    case_failures;
  string case_name;

  initial begin
    failures      = 0;
    case_count    = 0;
    case_failures = 0;
    case_name     = "a0";
  end

  task automatic fail(input string check, input string message);
    failures++;
    case_failures++;
    if (failures <= FAILURE_LIMIT)
      $display("REG RESET FAIL %s %s: %s (at %0.3f ns)", case_name, check, message, $realtime);
  endtask

  // ==========================================================
  // Acknowledge monitor
  // ==========================================================

  // reg_ack must be low from the time step in which reg_rst_n falls
  // until the sequence ends the quiet window. The level is read one
  // picosecond after the fall, so that the gate has settled in zero
  // delay, and every later change is checked as it happens.
  bit quiet;

  initial quiet = 1'b0;

  always @(negedge reg_rst_n) begin
    quiet = 1'b1;
    #(SETTLE_NS);
    if (reg_ack !== 1'b0)
      fail("a", $sformatf("reg_ack=%b 1 ps after reg_rst_n fell", reg_ack));
  end

  always @(reg_ack) begin
    if (quiet && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("a", $sformatf("reg_ack=%b while reg_rst_n is low", reg_ack));
    else if (quiet && reg_ack !== 1'b0)
      fail("a", $sformatf("reg_ack=%b before the register-port reset ended", reg_ack));
  end

  always @(negedge reg_clk) begin
    if (quiet && reg_ack !== 1'b0)
      fail("a", $sformatf("reg_ack=%b at a reg_clk falling edge in the quiet window", reg_ack));
  end

  // ==========================================================
  // Register host
  // ==========================================================

  task automatic wait_ack(input logic level, input string what);
    int waited;

    waited = 0;
    while (reg_ack !== level && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== level)
      fail("handshake", $sformatf("reg_ack not %b after %0d cycles of %s", level, HANDSHAKE_LIMIT, what));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    wait_ack(1'b1, $sformatf("the write of %h to 0x%02h", data, address));
    reg_req = 1'b0;
    wait_ack(1'b0, $sformatf("the end of the write to 0x%02h", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    reg_req   = 1'b1;
    wait_ack(1'b1, $sformatf("the read of 0x%02h", address));
    data    = reg_rdata;
    reg_req = 1'b0;
    wait_ack(1'b0, $sformatf("the end of the read of 0x%02h", address));
  endtask

  // ==========================================================
  // CTRL values
  // ==========================================================

  // POINTS stays in 2 to 4 so that every field of a write is kept,
  // and consecutive values differ in every field.
  int value_count;

  initial value_count = 0;

  function automatic logic [31:0] next_ctrl();
    logic [31:0] value;

    value        = '0;
    value[10:8]  = 3'(2 + value_count % 3);
    value[6:4]   = 3'(value_count % 8);
    value[2:0]   = 3'(7 - value_count % 7);
    value_count++;
    return value;
  endfunction

  // ==========================================================
  // Case frame
  // ==========================================================

  logic [31:0] prior_value;
  logic [31:0] window_value;

  task automatic begin_case(input string name);
    logic [31:0] data;

    case_name     = name;
    case_failures = 0;
    case_count++;
    prior_value  = next_ctrl();
    window_value = next_ctrl();
    register_write(ADDR_CTRL, prior_value);
    register_read(ADDR_CTRL, data);
    if (data !== prior_value)
      fail("setup", $sformatf("CTRL read %h after writing %h", data, prior_value));
  endtask

  // A stale request executed after the reset would overwrite the
  // write made here, so the value is read again much later.
  task automatic check_replay();
    logic [31:0] fresh_value;
    logic [31:0] data;

    fresh_value = next_ctrl();
    register_write(ADDR_CTRL, fresh_value);
    register_read(ADDR_CTRL, data);
    if (data !== fresh_value)
      fail("c", $sformatf("CTRL read %h right after writing %h", data, fresh_value));
    repeat (REPLAY_CYCLES) @(negedge reg_clk);
    register_read(ADDR_CTRL, data);
    if (data !== fresh_value)
      fail("c", $sformatf("CTRL read %h %0d cycles after writing %h", data, REPLAY_CYCLES, fresh_value));
  endtask

  task automatic end_case(input string detail);
    $display("case %-4s %-66s %s", case_name, detail, case_failures == 0 ? "PASS" : "FAIL");
  endtask

  // ==========================================================
  // Reset pulse
  // ==========================================================

  // The pin falls fall_phase after the edge that is LEAD_CYCLES after
  // the reference edge, and rises at the same phase RESET_CYCLES later.
  function automatic real fall_time(input real reference, input real fall_phase);
    return reference + LEAD_CYCLES * REG_PERIOD_NS + fall_phase;
  endfunction

  task automatic reset_pulse(input real reference, input real fall_phase);
    #(fall_time(reference, fall_phase) - $realtime);
    reg_rst_n = 1'b0;
    #(RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================
  // Case a: reset while reg_ack is high
  // ==========================================================

  // The write is acknowledged before the pin falls, so it must be read
  // back after the reset. With request_low the host has already lowered
  // reg_req and reg_ack has not yet followed.
  task automatic case_acknowledged(input string name, input real fall_phase, input bit request_low);
    logic [31:0] data;
    real         reference;

    begin_case(name);

    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr  = ADDR_CTRL;
    reg_wdata = window_value;
    reg_req   = 1'b1;
    wait_ack(1'b1, "the write before the reset");
    if (request_low)
      reg_req = 1'b0;

    @(posedge reg_clk);
    reference = $realtime - LEAD_CYCLES * REG_PERIOD_NS;
    fork
      reset_pulse(reference, fall_phase);
      begin
        #(fall_time(reference, fall_phase) - SETTLE_NS - $realtime);
        if (reg_ack !== 1'b1)
          fail("setup", "reg_ack fell before the reset pin");
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join

    repeat (QUIET_CYCLES) @(negedge reg_clk);
    quiet = 1'b0;
    register_read(ADDR_CTRL, data);
    if (data !== window_value)
      fail("b", $sformatf("CTRL read %h, the acknowledged write was %h", data, window_value));
    check_replay();

    end_case($sformatf("reg_ack high, req %s, fall %0.2f ns after an edge", request_low ? "low " : "high",
                       fall_phase));
  endtask

  // ==========================================================
  // Case b: write request near the reset
  // ==========================================================

  // reg_req rises request_phase after the edge ahead of its first
  // sampling edge, which is counted from the fall of the pin (0 is the
  // last edge before it). It is held HOLD_CYCLES and lowered well before
  // the pin rises.
  task automatic case_window(input string name, input real fall_phase, input int first_edge,
                             input real request_phase);
    logic [31:0] data;
    real         reference;
    string       outcome;

    begin_case(name);

    @(posedge reg_clk);
    reference = $realtime;
    fork
      reset_pulse(reference, fall_phase);
      begin
        #(reference + (LEAD_CYCLES + first_edge - 1) * REG_PERIOD_NS + request_phase - $realtime);
        reg_write = 1'b1;
        reg_addr  = ADDR_CTRL;
        reg_wdata = window_value;
        reg_req   = 1'b1;
        #(HOLD_CYCLES * REG_PERIOD_NS);
        reg_req = 1'b0;
      end
    join

    repeat (QUIET_CYCLES) @(negedge reg_clk);
    quiet = 1'b0;
    register_read(ADDR_CTRL, data);
    if (data === window_value)
      outcome = "executed";
    else if (data === prior_value)
      outcome = "ignored";
    else
      outcome = $sformatf("CTRL=%h", data);

    if (first_edge <= 2 && data !== window_value && data !== prior_value)
      fail("b", $sformatf("CTRL read %h, neither %h before nor %h written", data, prior_value, window_value));
    if (first_edge > 2 && data !== prior_value)
      fail("b", $sformatf("CTRL read %h, the ignored write was %h and CTRL was %h", data, window_value,
                          prior_value));
    check_replay();

    end_case($sformatf("edge %0d, fall %0.2f ns, req %0.2f ns after an edge, %s", first_edge, fall_phase,
                       request_phase, outcome));
  endtask

  // ==========================================================
  // Case d: request held over the end of the reset
  // ==========================================================

  // The request is first sampled at the fourth edge after the fall, so
  // it is ignored during the reset and taken as a new request after it.
  task automatic case_held(input string name, input real fall_phase, input bit write);
    logic [31:0] data;
    logic [31:0] expected;
    real         reference;

    begin_case(name);

    @(posedge reg_clk);
    reference = $realtime;
    fork
      reset_pulse(reference, fall_phase);
      begin
        #(reference + (LEAD_CYCLES + 3) * REG_PERIOD_NS + REG_HIGH_NS - $realtime);
        reg_write = write;
        reg_addr  = ADDR_CTRL;
        reg_wdata = write ? window_value : '0;
        reg_req   = 1'b1;
      end
    join

    // The port leaves reset no earlier than the second edge after the pin rises
    repeat (RESTART_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
    quiet = 1'b0;
    wait_ack(1'b1, "the request held over the reset");
    data    = reg_rdata;
    reg_req = 1'b0;
    wait_ack(1'b0, "the end of the request held over the reset");
    if (!write && data !== prior_value)
      fail("b", $sformatf("read held over the reset returned %h, CTRL is %h", data, prior_value));

    expected = write ? window_value : prior_value;
    register_read(ADDR_CTRL, data);
    if (data !== expected)
      fail("b", $sformatf("CTRL read %h after the held %s, expected %h", data, write ? "write" : "read",
                          expected));
    check_replay();

    end_case($sformatf("%s held over the end of the reset, fall %0.2f ns after an edge",
                       write ? "write" : "read ", fall_phase));
  endtask

  // ==========================================================
  // Watchdog
  // ==========================================================

  initial begin
    #(RUN_LIMIT_NS);
    $display("REG RESET FAIL watchdog: no end after %0.0f ns", RUN_LIMIT_NS);
    $display("REG RESET FAIL %0d failures", failures + 1);
    $finish;
  end

  // ==========================================================
  // Sequence
  // ==========================================================

  logic [31:0] id_value;
  real         phases [5];

  initial begin
    phases = '{0.25, 1.10, 2.0345, 2.90, 3.80};

    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    est_valid  = 1'b0;
    est_data   = '0;
    est_side   = '0;
    rpt_ready  = 1'b1;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    // Both resets from power-on
    case_count = 1;
    quiet      = 1'b1;
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (BOTH_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    quiet = 1'b0;

    register_read(ADDR_ID, id_value);
    if (id_value[31:8] !== ID_PREFIX)
      fail("setup", $sformatf("ID read as %h", id_value));
    end_case("reg_ack during the power-on reset, ID read after it");

    // Reset while reg_ack is high
    foreach (phases[i])
      case_acknowledged($sformatf("a%0d", i + 1), phases[i], 1'b0);
    case_acknowledged("a6", phases[1], 1'b1);
    case_acknowledged("a7", phases[3], 1'b1);

    // Write first sampled before, at and after the first two edges
    foreach (phases[i])
      for (int edge_index = 1; edge_index <= 4; edge_index++)
        case_window($sformatf("b%0d", 4 * i + edge_index), phases[i], edge_index, 1.60);
    case_window("b21", phases[4], 1, 3.30);
    case_window("b22", phases[2], 1, 0.90);
    case_window("b23", phases[0], 0, 3.30);
    case_window("b24", phases[3], 0, 2.00);
    case_window("b25", phases[1], 7, 1.60);

    // Request held over the end of the reset
    case_held("d1", phases[0], 1'b1);
    case_held("d2", phases[3], 1'b1);
    case_held("d3", phases[1], 1'b0);

    // Verdict
    $display("reg-reset run: %0d cases, %0d CTRL values, ID %h", case_count, value_count, id_value);
    if (failures > 0)
      $display("REG RESET FAIL %0d failures", failures);
    else
      $display("REG RESET PASS");
    $finish;
  end

endmodule
