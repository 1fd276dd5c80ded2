// ============================================================
// four_state_tb.sv : unknown levels on control outputs after reset
// ============================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ==========================================================
  // Constants
  // ==========================================================

  localparam real CORE_HALF_NS  = 0.4521;
  localparam real REG_HIGH_NS   = 2.0345;
  localparam real REG_LOW_NS    = 2.0345;
  localparam real REG_PHASE_NS  = 1.313;

  localparam int BOTH_RESET_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES     = 300;
  localparam int IDLE_CYCLES       = 200;
  localparam int TAIL_CYCLES       = 150;
  localparam int HANDSHAKE_LIMIT   = 64;
  localparam int BEAT_LIMIT        = 64;
  localparam int GOOD_BEATS        = 5;
  localparam int FAILURE_LIMIT     = 20;

  localparam logic [7:0]  ADDR_ID   = 8'h00;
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

  int failures;

  initial failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("FOUR STATE FAIL %s (at %0.3f ns)", message, $realtime);
  endtask

  // ==========================================================
  // Output monitors
  // ==========================================================

  // A reduction XOR is x for any unknown or floating bit. Icarus can
  // report $isunknown of a fully known concatenation as 1, so the
  // reduction is used instead.
  bit core_checking;
  bit reg_checking;
  int core_samples;
  int reg_samples;
  int valid_samples;
  int ack_samples;
  bit irq_seen_high;

  initial begin
    core_checking = 1'b0;
    reg_checking  = 1'b0;
    core_samples  = 0;
    reg_samples   = 0;
    valid_samples = 0;
    ack_samples   = 0;
    irq_seen_high = 1'b0;
  end

  always @(posedge core_clk) begin : core_monitor
    if (core_checking) begin
      core_samples++;
      if ((^{est_ready, rpt_valid}) === 1'bx)
        fail($sformatf("est_ready=%b rpt_valid=%b", est_ready, rpt_valid));
      if (rpt_valid === 1'b1) begin
        valid_samples++;
        if ((^rpt_data) === 1'bx)
          fail($sformatf("rpt_data=%h while rpt_valid", rpt_data));
      end
    end
  end

  always @(posedge reg_clk) begin : reg_monitor
    if (reg_checking) begin
      reg_samples++;
      if ((^{reg_ack, reg_irq}) === 1'bx)
        fail($sformatf("reg_ack=%b reg_irq=%b", reg_ack, reg_irq));
      if (reg_ack === 1'b1) begin
        ack_samples++;
        if ((^reg_rdata) === 1'bx)
          fail($sformatf("reg_rdata=%h while reg_ack", reg_rdata));
      end
      if (reg_irq === 1'b1)
        irq_seen_high = 1'b1;
    end
  end

  // ==========================================================
  // Register host
  // ==========================================================

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int waited;

    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    reg_req   = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of the read of 0x%02h", address));
    data    = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the read of 0x%02h", address));
  endtask

  // ==========================================================
  // Estimate source
  // ==========================================================

  int beats_taken;

  initial beats_taken = 0;

  task automatic send_beat(input logic [1:0] point, input logic [63:0] data);
    int waited;

    @(negedge core_clk);
    est_side  = {3'b000, 1'b0, 2'd0, point};
    est_data  = data;
    est_valid = 1'b1;

    waited = 0;
    @(posedge core_clk);
    while (est_ready !== 1'b1 && waited < BEAT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (est_ready === 1'b1)
      beats_taken++;
    else
      fail($sformatf("beat of point %0d not accepted", point));

    @(negedge core_clk);
    est_valid = 1'b0;
  endtask

  // ==========================================================
  // Sequence
  // ==========================================================

  logic [31:0] id_value;

  initial begin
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

    // Both resets
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n    = 1'b1;
    reg_checking = 1'b1;
    repeat (BOTH_RESET_CYCLES) @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // One read
    register_read(ADDR_ID, id_value);
    if (id_value[31:8] !== ID_PREFIX)
      fail($sformatf("ID read as %h", id_value));

    // Point 1 ahead of a complete point 0 is a framing error, which
    // raises reg_irq through the reset value of IRQ_ENABLE.
    for (int beat = 0; beat < GOOD_BEATS; beat++)
      send_beat(2'd0, {16'(beat), 16'h0123, 16'(-beat), 16'h7ff0});
    send_beat(2'd1, 64'h0040_ffc0_0040_ffc0);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    if (!irq_seen_high)
      fail("reg_irq did not rise after the framing error");

    // Core reset alone
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // Register-port reset alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // Verdict
    $display("four-state run: %0d core_clk and %0d reg_clk samples, %0d beats taken, ID %h",
             core_samples, reg_samples, beats_taken, id_value);
    $display("four-state run: %0d samples with rpt_valid, %0d with reg_ack", valid_samples, ack_samples);
    if (beats_taken != GOOD_BEATS + 1)
      fail($sformatf("%0d of %0d beats taken", beats_taken, GOOD_BEATS + 1));
    if (failures > 0)
      $display("FOUR STATE FAIL %0d failures", failures);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
