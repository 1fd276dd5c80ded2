# ==============================================================
# tfoe_eco1.patch : ECO 1, held request cleared with the reset pin
# ==============================================================

diff -ruN a/rtl/tfoe.sv b/rtl/tfoe.sv
--- a/rtl/tfoe.sv
+++ b/rtl/tfoe.sv
@@ -136,6 +136,7 @@
 
   tfoe_reg_port u_reg_port (
     .reg_clk   (reg_clk),
+    .reg_clear_n(reg_rst_sync_n),
     .reg_reset (reg_reset),
     .reg_req   (reg_req),
     .reg_write (reg_write),
diff -ruN a/rtl/tfoe_reg_port.sv b/rtl/tfoe_reg_port.sv
--- a/rtl/tfoe_reg_port.sv
+++ b/rtl/tfoe_reg_port.sv
@@ -5,6 +5,7 @@
 module tfoe_reg_port (
   // Register port, reg_clk
   input  logic        reg_clk,
+  input  logic        reg_clear_n,
   input  logic        reg_reset,
   input  logic        reg_req,
   input  logic        reg_write,
@@ -44,8 +45,13 @@
 
   assign request_new = reg_req && !held_request && !reg_reset;
 
-  always_ff @(posedge reg_clk) begin
-    if (reg_reset) begin
+  // The held request is cleared as soon as the pin falls, so no request
+  // sampled after the fall reaches the core. The synchronous reset keeps
+  // it clear for two more edges after the release, as before.
+  always_ff @(posedge reg_clk or negedge reg_clear_n) begin
+    if (!reg_clear_n) begin
+      held_request <= 1'b0;
+    end else if (reg_reset) begin
       held_request <= 1'b0;
     end else if (held_request) begin
       held_request <= reg_req;
diff -ruN a/tb/models/ICGx5_ASAP7_75t_L.sv b/tb/models/ICGx5_ASAP7_75t_L.sv
--- a/tb/models/ICGx5_ASAP7_75t_L.sv
+++ b/tb/models/ICGx5_ASAP7_75t_L.sv
@@ -0,0 +1,23 @@
+// ============================================================
+// ICGx5_ASAP7_75t_L.sv : simulation model of the clock-gate cell
+// ============================================================
+
+module ICGx5_ASAP7_75t_L (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  // Transparent while CLK is low
+  always_latch begin
+    if (!CLK) begin
+      enable_latched = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN a/tb/reg_reset_tb.sv b/tb/reg_reset_tb.sv
--- a/tb/reg_reset_tb.sv
+++ b/tb/reg_reset_tb.sv
@@ -16,23 +16,43 @@
   localparam real REG_LOW_NS    = 2.0345;
   localparam real REG_PERIOD_NS = REG_HIGH_NS + REG_LOW_NS;
   localparam real REG_PHASE_NS  = 1.313;
+  localparam real WINDOW_NS     = 0.9042;
+  localparam real SLIP_STEP_NS  = 0.3301;
   localparam real SETTLE_NS     = 0.001;
-  localparam real RUN_LIMIT_NS  = 400000.0;
+  localparam real MARGIN_NS     = 1.0;
+  localparam real RUN_LIMIT_NS  = 600000.0;
 
-  localparam int BOTH_RESET_CYCLES = 32;
-  localparam int SETTLE_CYCLES     = 300;
-  localparam int LEAD_CYCLES       = 2;
-  localparam int RESET_CYCLES      = 10;
-  localparam int HOLD_CYCLES       = 3;
-  localparam int RESTART_EDGES     = 2;
-  localparam int QUIET_CYCLES      = 8;
-  localparam int REPLAY_CYCLES     = 100;
-  localparam int HANDSHAKE_LIMIT   = 64;
-  localparam int FAILURE_LIMIT     = 40;
-
-  localparam logic [7:0]  ADDR_ID   = 8'h00;
-  localparam logic [7:0]  ADDR_CTRL = 8'h01;
-  localparam logic [23:0] ID_PREFIX = 24'h54_4601;
+  localparam int BOTH_RESET_CYCLES  = 32;
+  localparam int SETTLE_CYCLES      = 300;
+  localparam int LEAD_CYCLES        = 2;
+  localparam int RESET_CYCLES       = 10;
+  localparam int SHORT_RESET_CYCLES = 3;
+  localparam int HOLD_CYCLES        = 3;
+  localparam int RESTART_EDGES      = 2;
+  localparam int QUIET_CYCLES       = 8;
+  localparam int REPLAY_CYCLES      = 100;
+  localparam int HANDSHAKE_LIMIT    = 64;
+  localparam int BEAT_LIMIT         = 16;
+  localparam int FAILURE_LIMIT      = 60;
+
+  localparam logic [7:0]  ADDR_ID         = 8'h00;
+  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
+  localparam logic [7:0]  ADDR_IRQ_STATUS = 8'h04;
+  localparam logic [7:0]  ADDR_IRQ_ENABLE = 8'h05;
+  localparam logic [23:0] ID_PREFIX       = 24'h54_4601;
+  localparam logic [31:0] CTRL_RESET      = 32'h0000_0422;
+
+  // IRQ_ENABLE moves from FRAME_ERROR alone to SET_DONE alone, so that
+  // reg_irq shows the write while FRAME_ERROR is set.
+  localparam logic [31:0] ENABLE_PRIOR  = 32'h1;
+  localparam logic [31:0] ENABLE_WINDOW = 32'h2;
+  localparam logic [31:0] FRAME_ERROR   = 32'h1;
+
+  // Sideband: point 0 opens a set, point 1 with last breaks it
+  localparam logic [7:0] SIDE_SET_START = 8'h00;
+  localparam logic [7:0] SIDE_BAD_POINT = 8'h11;
+
+  typedef enum {CTRL_WRITE, ENABLE_WRITE, STATUS_CLEAR, CTRL_READ} request_kind_t;
 
   // ==========================================================
   // Device under test
@@ -98,13 +118,22 @@
     forever #(CORE_HALF_NS) core_clk = ~core_clk;
   end
 
+  // reg_clk is exactly 4.5 core periods, so the two clocks would keep
+  // two relative phases for the whole run. Each case stretches one low
+  // phase by slip_ns to move reg_clk against core_clk.
+  real slip_ns;
+  real stretch_ns;
+
   initial begin
+    slip_ns = 0.0;
     reg_clk = 1'b0;
     #(REG_PHASE_NS);
     forever begin
       reg_clk = 1'b1;
       #(REG_HIGH_NS) reg_clk = 1'b0;
-      #(REG_LOW_NS);
+      stretch_ns = slip_ns;
+      slip_ns    = 0.0;
+      #(REG_LOW_NS + stretch_ns);
     end
   end
 
@@ -139,12 +168,17 @@
   // until the sequence ends the quiet window. The level is read one
   // picosecond after the fall, so that the gate has settled in zero
   // delay, and every later change is checked as it happens.
-  bit quiet;
+  bit  quiet;
+  real fall_at;
 
-  initial quiet = 1'b0;
+  initial begin
+    quiet   = 1'b0;
+    fall_at = 0.0;
+  end
 
   always @(negedge reg_rst_n) begin
-    quiet = 1'b1;
+    quiet   = 1'b1;
+    fall_at = $realtime;
     #(SETTLE_NS);
     if (reg_ack !== 1'b0)
       fail("a", $sformatf("reg_ack=%b 1 ps after reg_rst_n fell", reg_ack));
@@ -163,6 +197,24 @@
   end
 
   // ==========================================================
+  // Request sampling monitor
+  // ==========================================================
+
+  // Time of the first reg_clk edge that saw the latest rise of reg_req,
+  // or 0 until there is one. Requests never rise on a reg_clk edge.
+  real sampled_at;
+
+  initial sampled_at = 0.0;
+
+  always @(posedge reg_req)
+    sampled_at = 0.0;
+
+  always @(posedge reg_clk) begin
+    if (reg_req === 1'b1 && sampled_at == 0.0)
+      sampled_at = $realtime;
+  end
+
+  // ==========================================================
   // Register host
   // ==========================================================
 
@@ -223,28 +275,165 @@
   endfunction
 
   // ==========================================================
-  // Case frame
+  // Register state
+  // ==========================================================
+
+  logic [31:0] ctrl_value;
+  logic [31:0] enable_value;
+  logic [31:0] status_value;
+
+  task automatic read_registers(output logic [31:0] ctrl, output logic [31:0] enable,
+                                output logic [31:0] status);
+    register_read(ADDR_CTRL, ctrl);
+    register_read(ADDR_IRQ_ENABLE, enable);
+    register_read(ADDR_IRQ_STATUS, status);
+  endtask
+
+  // reg_irq follows the registers within four reg_clk cycles, and the
+  // reads above take longer than that.
+  task automatic check_irq(input string check);
+    logic expected;
+
+    expected = |(enable_value[1:0] & status_value[1:0]);
+    if (reg_irq !== expected)
+      fail(check, $sformatf("reg_irq=%b with IRQ_ENABLE %h and IRQ_STATUS %h", reg_irq, enable_value,
+                            status_value));
+  endtask
+
+  task automatic check_registers(input string check, input string when);
+    logic [31:0] ctrl;
+    logic [31:0] enable;
+    logic [31:0] status;
+
+    read_registers(ctrl, enable, status);
+    if (ctrl !== ctrl_value)
+      fail(check, $sformatf("CTRL read %h %s, expected %h", ctrl, when, ctrl_value));
+    if (enable !== enable_value)
+      fail(check, $sformatf("IRQ_ENABLE read %h %s, expected %h", enable, when, enable_value));
+    if (status !== status_value)
+      fail(check, $sformatf("IRQ_STATUS read %h %s, expected %h", status, when, status_value));
+    check_irq(check);
+  endtask
+
+  // ==========================================================
+  // Interrupt setup
+  // ==========================================================
+
+  task automatic send_beat(input logic [7:0] side);
+    int waited;
+
+    @(negedge core_clk);
+    est_valid = 1'b1;
+    est_side  = side;
+    est_data  = '0;
+    waited    = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+    end while (est_ready !== 1'b1 && waited < BEAT_LIMIT);
+    if (est_ready !== 1'b1)
+      fail("setup", $sformatf("est_ready low for %0d cycles", BEAT_LIMIT));
+    @(negedge core_clk);
+    est_valid = 1'b0;
+  endtask
+
+  // A point-1 beat inside an open set is a framing error whether or not
+  // ingest was discarding, because the point-0 beat ahead of it ends
+  // the discarding.
+  task automatic raise_frame_error();
+    logic [31:0] status;
+
+    send_beat(SIDE_SET_START);
+    send_beat(SIDE_BAD_POINT);
+    register_read(ADDR_IRQ_STATUS, status);
+    if (status[0] !== 1'b1)
+      fail("setup", $sformatf("IRQ_STATUS read %h after a framing error", status));
+    status_value = status;
+  endtask
+
+  task automatic arm_interrupt();
+    if (enable_value !== ENABLE_PRIOR) begin
+      register_write(ADDR_IRQ_ENABLE, ENABLE_PRIOR);
+      enable_value = ENABLE_PRIOR;
+    end
+    if (status_value[0] !== 1'b1)
+      raise_frame_error();
+  endtask
+
+  // ==========================================================
+  // Requests
   // ==========================================================
 
   logic [31:0] prior_value;
   logic [31:0] window_value;
 
-  task automatic begin_case(input string name);
+  task automatic drive_request(input request_kind_t kind);
+    reg_write = kind != CTRL_READ;
+    case (kind)
+      CTRL_WRITE: begin
+        reg_addr  = ADDR_CTRL;
+        reg_wdata = window_value;
+      end
+      ENABLE_WRITE: begin
+        reg_addr  = ADDR_IRQ_ENABLE;
+        reg_wdata = ENABLE_WINDOW;
+      end
+      STATUS_CLEAR: begin
+        reg_addr  = ADDR_IRQ_STATUS;
+        reg_wdata = FRAME_ERROR;
+      end
+      default: begin
+        reg_addr  = ADDR_CTRL;
+        reg_wdata = '0;
+      end
+    endcase
+    reg_req = 1'b1;
+  endtask
+
+  function automatic string kind_text(input request_kind_t kind);
+    case (kind)
+      CTRL_WRITE:   return "CTRL write";
+      ENABLE_WRITE: return "IRQ_ENABLE write";
+      STATUS_CLEAR: return "IRQ_STATUS clear";
+      default:      return "CTRL read";
+    endcase
+  endfunction
+
+  // Expected state after the request
+  task automatic execute_expected(input request_kind_t kind);
+    case (kind)
+      CTRL_WRITE:   ctrl_value = window_value;
+      ENABLE_WRITE: enable_value = ENABLE_WINDOW;
+      STATUS_CLEAR: status_value = status_value & ~FRAME_ERROR;
+      default:      ;
+    endcase
+  endtask
+
+  // ==========================================================
+  // Case frame
+  // ==========================================================
+
+  task automatic begin_case(input string name, input request_kind_t kind);
     logic [31:0] data;
 
     case_name     = name;
     case_failures = 0;
     case_count++;
+    slip_ns = SLIP_STEP_NS * case_count - WINDOW_NS * $floor(SLIP_STEP_NS * case_count / WINDOW_NS);
+
     prior_value  = next_ctrl();
     window_value = next_ctrl();
     register_write(ADDR_CTRL, prior_value);
     register_read(ADDR_CTRL, data);
     if (data !== prior_value)
       fail("setup", $sformatf("CTRL read %h after writing %h", data, prior_value));
+    ctrl_value = prior_value;
+    if (kind == ENABLE_WRITE || kind == STATUS_CLEAR)
+      arm_interrupt();
   endtask
 
   // A stale request executed after the reset would overwrite the
-  // write made here, so the value is read again much later.
+  // write made here, so every register is read again much later.
   task automatic check_replay();
     logic [31:0] fresh_value;
     logic [31:0] data;
@@ -254,14 +443,13 @@
     register_read(ADDR_CTRL, data);
     if (data !== fresh_value)
       fail("c", $sformatf("CTRL read %h right after writing %h", data, fresh_value));
+    ctrl_value = fresh_value;
     repeat (REPLAY_CYCLES) @(negedge reg_clk);
-    register_read(ADDR_CTRL, data);
-    if (data !== fresh_value)
-      fail("c", $sformatf("CTRL read %h %0d cycles after writing %h", data, REPLAY_CYCLES, fresh_value));
+    check_registers("c", $sformatf("%0d cycles after the reset", REPLAY_CYCLES));
   endtask
 
   task automatic end_case(input string detail);
-    $display("case %-4s %-66s %s", case_name, detail, case_failures == 0 ? "PASS" : "FAIL");
+    $display("case %-4s %-72s %s", case_name, detail, case_failures == 0 ? "PASS" : "FAIL");
   endtask
 
   // ==========================================================
@@ -269,18 +457,22 @@
   // ==========================================================
 
   // The pin falls fall_phase after the edge that is LEAD_CYCLES after
-  // the reference edge, and rises at the same phase RESET_CYCLES later.
+  // the reference edge, and rises at the same phase reset_cycles later.
   function automatic real fall_time(input real reference, input real fall_phase);
     return reference + LEAD_CYCLES * REG_PERIOD_NS + fall_phase;
   endfunction
 
-  task automatic reset_pulse(input real reference, input real fall_phase);
+  task automatic reset_pulse(input real reference, input real fall_phase, input int reset_cycles);
     #(fall_time(reference, fall_phase) - $realtime);
     reg_rst_n = 1'b0;
-    #(RESET_CYCLES * REG_PERIOD_NS);
+    #(reset_cycles * REG_PERIOD_NS);
     reg_rst_n = 1'b1;
   endtask
 
+  function automatic string reset_text(input int reset_cycles);
+    return reset_cycles == SHORT_RESET_CYCLES ? ", 3-cycle reset" : "";
+  endfunction
+
   // ==========================================================
   // Case a: reset while reg_ack is high
   // ==========================================================
@@ -289,16 +481,12 @@
   // back after the reset. With request_low the host has already lowered
   // reg_req and reg_ack has not yet followed.
   task automatic case_acknowledged(input string name, input real fall_phase, input bit request_low);
-    logic [31:0] data;
-    real         reference;
+    real reference;
 
-    begin_case(name);
+    begin_case(name, CTRL_WRITE);
 
     @(negedge reg_clk);
-    reg_write = 1'b1;
-    reg_addr  = ADDR_CTRL;
-    reg_wdata = window_value;
-    reg_req   = 1'b1;
+    drive_request(CTRL_WRITE);
     wait_ack(1'b1, "the write before the reset");
     if (request_low)
       reg_req = 1'b0;
@@ -306,7 +494,7 @@
     @(posedge reg_clk);
     reference = $realtime - LEAD_CYCLES * REG_PERIOD_NS;
     fork
-      reset_pulse(reference, fall_phase);
+      reset_pulse(reference, fall_phase, RESET_CYCLES);
       begin
         #(fall_time(reference, fall_phase) - SETTLE_NS - $realtime);
         if (reg_ack !== 1'b1)
@@ -318,9 +506,8 @@
 
     repeat (QUIET_CYCLES) @(negedge reg_clk);
     quiet = 1'b0;
-    register_read(ADDR_CTRL, data);
-    if (data !== window_value)
-      fail("b", $sformatf("CTRL read %h, the acknowledged write was %h", data, window_value));
+    execute_expected(CTRL_WRITE);
+    check_registers("b", "after the reset, the acknowledged write was CTRL");
     check_replay();
 
     end_case($sformatf("reg_ack high, req %s, fall %0.2f ns after an edge", request_low ? "low " : "high",
@@ -328,80 +515,123 @@
   endtask
 
   // ==========================================================
-  // Case b: write request near the reset
+  // Cases b and l: request first sampled near the fall
   // ==========================================================
 
   // reg_req rises request_phase after the edge ahead of its first
   // sampling edge, which is counted from the fall of the pin (0 is the
-  // last edge before it). It is held HOLD_CYCLES and lowered well before
-  // the pin rises.
+  // last edge before it). It is held HOLD_CYCLES, or less in a short
+  // reset, and lowered at least MARGIN_NS before the pin rises. A
+  // request first sampled before the fall, or at an edge within
+  // WINDOW_NS after it, may be executed once or not at all. Any later
+  // one must leave every register as it was.
   task automatic case_window(input string name, input real fall_phase, input int first_edge,
-                             input real request_phase);
-    logic [31:0] data;
+                             input real request_phase, input request_kind_t kind, input int reset_cycles);
+    logic [31:0] ctrl;
+    logic [31:0] enable;
+    logic [31:0] status;
+    logic [31:0] prior_enable;
+    logic [31:0] prior_status;
     real         reference;
+    real         raised_at;
+    real         lowered_at;
+    real         latest;
+    real         delay;
+    bit          free;
+    bit          executed;
+    bit          ignored;
     string       outcome;
 
-    begin_case(name);
+    begin_case(name, kind);
+    prior_enable = enable_value;
+    prior_status = status_value;
 
     @(posedge reg_clk);
-    reference = $realtime;
+    reference  = $realtime;
+    raised_at  = reference + (LEAD_CYCLES + first_edge - 1) * REG_PERIOD_NS + request_phase;
+    lowered_at = raised_at + HOLD_CYCLES * REG_PERIOD_NS;
+    latest     = fall_time(reference, fall_phase) + reset_cycles * REG_PERIOD_NS - MARGIN_NS;
+    if (lowered_at > latest)
+      lowered_at = latest;
     fork
-      reset_pulse(reference, fall_phase);
+      reset_pulse(reference, fall_phase, reset_cycles);
       begin
-        #(reference + (LEAD_CYCLES + first_edge - 1) * REG_PERIOD_NS + request_phase - $realtime);
-        reg_write = 1'b1;
-        reg_addr  = ADDR_CTRL;
-        reg_wdata = window_value;
-        reg_req   = 1'b1;
-        #(HOLD_CYCLES * REG_PERIOD_NS);
+        #(raised_at - $realtime);
+        drive_request(kind);
+        #(lowered_at - $realtime);
         reg_req = 1'b0;
       end
     join
+    if (sampled_at == 0.0)
+      fail("setup", "the request was lowered before a reg_clk edge sampled it");
+    delay = sampled_at - fall_at;
+    free  = delay <= WINDOW_NS;
 
     repeat (QUIET_CYCLES) @(negedge reg_clk);
     quiet = 1'b0;
-    register_read(ADDR_CTRL, data);
-    if (data === window_value)
+    read_registers(ctrl, enable, status);
+
+    case (kind)
+      CTRL_WRITE: begin
+        executed = ctrl === window_value && enable === prior_enable && status === prior_status;
+        ignored  = ctrl === prior_value && enable === prior_enable && status === prior_status;
+      end
+      ENABLE_WRITE: begin
+        executed = ctrl === prior_value && enable === ENABLE_WINDOW && status === prior_status;
+        ignored  = ctrl === prior_value && enable === prior_enable && status === prior_status;
+      end
+      STATUS_CLEAR: begin
+        executed = ctrl === prior_value && enable === prior_enable && status === (prior_status & ~FRAME_ERROR);
+        ignored  = ctrl === prior_value && enable === prior_enable && status === prior_status;
+      end
+      default: begin
+        executed = 1'b0;
+        ignored  = ctrl === prior_value && enable === prior_enable && status === prior_status;
+      end
+    endcase
+
+    if (executed)
       outcome = "executed";
-    else if (data === prior_value)
-      outcome = "ignored";
+    else if (ignored)
+      outcome = kind == CTRL_READ ? "no effect" : "ignored";
     else
-      outcome = $sformatf("CTRL=%h", data);
+      outcome = $sformatf("CTRL %h IRQ_ENABLE %h IRQ_STATUS %h", ctrl, enable, status);
 
-    if (first_edge <= 2 && data !== window_value && data !== prior_value)
-      fail("b", $sformatf("CTRL read %h, neither %h before nor %h written", data, prior_value, window_value));
-    if (first_edge > 2 && data !== prior_value)
-      fail("b", $sformatf("CTRL read %h, the ignored write was %h and CTRL was %h", data, window_value,
-                          prior_value));
+    if (!executed && !ignored)
+      fail("b", $sformatf("%s left CTRL %h IRQ_ENABLE %h IRQ_STATUS %h, neither before (%h %h %h) nor after it",
+                          kind_text(kind), ctrl, enable, status, prior_value, prior_enable, prior_status));
+    else if (executed && !free)
+      fail("b", $sformatf("%s first sampled %0.3f ns after the fall was executed", kind_text(kind), delay));
+    if (executed)
+      execute_expected(kind);
+    check_irq("b");
     check_replay();
 
-    end_case($sformatf("edge %0d, fall %0.2f ns, req %0.2f ns after an edge, %s", first_edge, fall_phase,
-                       request_phase, outcome));
+    end_case($sformatf("%s, edge %0d, fall %0.2f ns, req %0.2f ns%s, %s", kind_text(kind), first_edge,
+                       fall_phase, request_phase, reset_text(reset_cycles), outcome));
   endtask
 
   // ==========================================================
   // Case d: request held over the end of the reset
   // ==========================================================
 
-  // The request is first sampled at the fourth edge after the fall, so
-  // it is ignored during the reset and taken as a new request after it.
-  task automatic case_held(input string name, input real fall_phase, input bit write);
+  // The request is first sampled at first_edge after the fall and held.
+  // Whatever happened to it during the reset, it is taken as a new
+  // request once the reset ends.
+  task automatic case_held(input string name, input real fall_phase, input int first_edge,
+                           input request_kind_t kind, input int reset_cycles);
     logic [31:0] data;
-    logic [31:0] expected;
     real         reference;
 
-    begin_case(name);
+    begin_case(name, kind);
 
     @(posedge reg_clk);
     reference = $realtime;
     fork
-      reset_pulse(reference, fall_phase);
+      reset_pulse(reference, fall_phase, reset_cycles);
       begin
-        #(reference + (LEAD_CYCLES + 3) * REG_PERIOD_NS + REG_HIGH_NS - $realtime);
-        reg_write = write;
-        reg_addr  = ADDR_CTRL;
-        reg_wdata = write ? window_value : '0;
-        reg_req   = 1'b1;
+        #(reference + (LEAD_CYCLES + first_edge - 1) * REG_PERIOD_NS + REG_HIGH_NS - $realtime);
+        drive_request(kind);
       end
     join
 
@@ -413,18 +643,75 @@
     data    = reg_rdata;
     reg_req = 1'b0;
     wait_ack(1'b0, "the end of the request held over the reset");
-    if (!write && data !== prior_value)
+    if (kind == CTRL_READ && data !== prior_value)
       fail("b", $sformatf("read held over the reset returned %h, CTRL is %h", data, prior_value));
 
-    expected = write ? window_value : prior_value;
-    register_read(ADDR_CTRL, data);
-    if (data !== expected)
-      fail("b", $sformatf("CTRL read %h after the held %s, expected %h", data, write ? "write" : "read",
-                          expected));
+    execute_expected(kind);
+    check_registers("b", $sformatf("after the held %s", kind_text(kind)));
     check_replay();
 
-    end_case($sformatf("%s held over the end of the reset, fall %0.2f ns after an edge",
-                       write ? "write" : "read ", fall_phase));
+    end_case($sformatf("%s held over the release, edge %0d, fall %0.2f ns%s", kind_text(kind),
+                       first_edge, fall_phase, reset_text(reset_cycles)));
+  endtask
+
+  // ==========================================================
+  // Case f: access in the first cycle after the reset
+  // ==========================================================
+
+  // reg_req rises delay_ns after the pin, before the first reg_clk edge
+  // that follows it. With stale_edge above 0 a CTRL write of another
+  // value is first sampled at that edge of the reset and withdrawn
+  // before the pin rises, and it must not land after the new access.
+  task automatic case_first(input string name, input real fall_phase, input real delay_ns,
+                            input request_kind_t kind, input int reset_cycles, input int stale_edge);
+    logic [31:0] data;
+    logic [31:0] stale_value;
+    real         reference;
+    real         rise_at;
+    string       stale_text;
+
+    begin_case(name, kind);
+    stale_value = next_ctrl();
+    stale_text  = "";
+    if (stale_edge > 0)
+      stale_text = $sformatf(", stale write at edge %0d", stale_edge);
+
+    @(posedge reg_clk);
+    reference = $realtime;
+    fork
+      reset_pulse(reference, fall_phase, reset_cycles);
+      if (stale_edge > 0) begin
+        #(reference + (LEAD_CYCLES + stale_edge - 1) * REG_PERIOD_NS + REG_HIGH_NS - $realtime);
+        reg_write = 1'b1;
+        reg_addr  = ADDR_CTRL;
+        reg_wdata = stale_value;
+        reg_req   = 1'b1;
+        #(REG_PERIOD_NS);
+        reg_req = 1'b0;
+      end
+    join
+    rise_at = $realtime;
+
+    #(delay_ns);
+    quiet = 1'b0;
+    drive_request(kind);
+    @(posedge reg_clk);
+    if ($realtime - rise_at > REG_PERIOD_NS)
+      fail("setup", "the request rose later than the first cycle after the reset");
+    wait_ack(1'b1, "the access in the first cycle after the reset");
+    data    = reg_rdata;
+    reg_req = 1'b0;
+    wait_ack(1'b0, "the end of the access in the first cycle after the reset");
+    if (kind == CTRL_READ && data !== prior_value)
+      fail("b", $sformatf("read in the first cycle after the reset returned %h, CTRL is %h", data,
+                          prior_value));
+
+    execute_expected(kind);
+    check_registers("b", $sformatf("after the %s in the first cycle", kind_text(kind)));
+    check_replay();
+
+    end_case($sformatf("%s %0.2f ns after the rise, fall %0.2f ns%s%s", kind_text(kind), delay_ns, fall_phase,
+                       reset_text(reset_cycles), stale_text));
   endtask
 
   // ==========================================================
@@ -443,7 +730,9 @@
   // ==========================================================
 
   logic [31:0] id_value;
+  logic [31:0] ctrl_reset;
   real         phases [5];
+  real         late;
 
   initial begin
     phases = '{0.25, 1.10, 2.0345, 2.90, 3.80};
@@ -475,6 +764,10 @@
     register_read(ADDR_ID, id_value);
     if (id_value[31:8] !== ID_PREFIX)
       fail("setup", $sformatf("ID read as %h", id_value));
+    read_registers(ctrl_reset, enable_value, status_value);
+    if (ctrl_reset !== CTRL_RESET || enable_value !== ENABLE_PRIOR || status_value !== '0)
+      fail("setup", $sformatf("CTRL %h, IRQ_ENABLE %h and IRQ_STATUS %h after reset", ctrl_reset, enable_value,
+                              status_value));
     end_case("reg_ack during the power-on reset, ID read after it");
 
     // Reset while reg_ack is high
@@ -483,20 +776,57 @@
     case_acknowledged("a6", phases[1], 1'b1);
     case_acknowledged("a7", phases[3], 1'b1);
 
-    // Write first sampled before, at and after the first two edges
+    // First sampled at the first or second edge after the fall
     foreach (phases[i])
-      for (int edge_index = 1; edge_index <= 4; edge_index++)
-        case_window($sformatf("b%0d", 4 * i + edge_index), phases[i], edge_index, 1.60);
-    case_window("b21", phases[4], 1, 3.30);
-    case_window("b22", phases[2], 1, 0.90);
-    case_window("b23", phases[0], 0, 3.30);
-    case_window("b24", phases[3], 0, 2.00);
-    case_window("b25", phases[1], 7, 1.60);
+      for (int edge_index = 1; edge_index <= 2; edge_index++)
+        case_window($sformatf("l%0d", 2 * i + edge_index), phases[i], edge_index, 1.60, CTRL_WRITE,
+                    RESET_CYCLES);
+    case_window("l11", phases[4], 1, 3.30, CTRL_WRITE, RESET_CYCLES);
+    case_window("l12", phases[2], 1, 0.90, CTRL_WRITE, RESET_CYCLES);
+    case_window("l13", 3.10, 1, 1.60, CTRL_WRITE, RESET_CYCLES);
+    case_window("l14", 3.30, 1, 1.60, CTRL_WRITE, RESET_CYCLES);
+    case_window("l15", phases[0], 1, 1.60, ENABLE_WRITE, RESET_CYCLES);
+    case_window("l16", phases[3], 2, 1.60, ENABLE_WRITE, RESET_CYCLES);
+    case_window("l17", phases[1], 1, 1.60, STATUS_CLEAR, RESET_CYCLES);
+    case_window("l18", phases[4], 2, 1.60, STATUS_CLEAR, RESET_CYCLES);
+    case_window("l19", phases[3], 1, 1.60, CTRL_READ, RESET_CYCLES);
+    case_window("l20", phases[0], 2, 1.60, CTRL_READ, RESET_CYCLES);
+    case_window("l21", phases[1], 2, 1.60, CTRL_WRITE, SHORT_RESET_CYCLES);
+    case_window("l22", phases[4], 1, 1.60, ENABLE_WRITE, SHORT_RESET_CYCLES);
+
+    // First sampled before the fall, or from the third edge on
+    foreach (phases[i])
+      for (int edge_index = 3; edge_index <= 4; edge_index++)
+        case_window($sformatf("b%0d", 2 * i + edge_index - 2), phases[i], edge_index, 1.60, CTRL_WRITE,
+                    RESET_CYCLES);
+    foreach (phases[i])
+      case_window($sformatf("b%0d", 11 + i), phases[i], 0, 1.60, CTRL_WRITE, RESET_CYCLES);
+    case_window("b16", phases[0], 0, 3.30, CTRL_WRITE, RESET_CYCLES);
+    case_window("b17", phases[3], 0, 2.00, CTRL_WRITE, RESET_CYCLES);
+    case_window("b18", phases[1], 7, 1.60, CTRL_WRITE, RESET_CYCLES);
+    case_window("b19", phases[2], 3, 1.60, STATUS_CLEAR, RESET_CYCLES);
+    case_window("b20", phases[4], 3, 1.60, ENABLE_WRITE, RESET_CYCLES);
+    case_window("b21", phases[3], 3, 1.60, CTRL_WRITE, SHORT_RESET_CYCLES);
 
     // Request held over the end of the reset
-    case_held("d1", phases[0], 1'b1);
-    case_held("d2", phases[3], 1'b1);
-    case_held("d3", phases[1], 1'b0);
+    foreach (phases[i])
+      case_held($sformatf("d%0d", i + 1), phases[i], 4, CTRL_WRITE, RESET_CYCLES);
+    case_held("d6", phases[1], 4, CTRL_READ, RESET_CYCLES);
+    case_held("d7", phases[3], 3, CTRL_WRITE, SHORT_RESET_CYCLES);
+    case_held("d8", phases[0], 0, CTRL_WRITE, RESET_CYCLES);
+    case_held("d9", phases[4], 3, STATUS_CLEAR, RESET_CYCLES);
+
+    // Access in the first cycle after the reset
+    foreach (phases[i])
+      case_first($sformatf("f%0d", i + 1), phases[i], SETTLE_NS, CTRL_WRITE, RESET_CYCLES, 0);
+    late = REG_PERIOD_NS - phases[1] - 0.20;
+    case_first("f6", phases[1], late, CTRL_READ, RESET_CYCLES, 0);
+    late = REG_PERIOD_NS - phases[2] - 0.20;
+    case_first("f7", phases[2], late, CTRL_WRITE, SHORT_RESET_CYCLES, 0);
+
+    // Access in the first cycle after a reset that met a request
+    case_first("l23", phases[3], SETTLE_NS, CTRL_WRITE, SHORT_RESET_CYCLES, 2);
+    case_first("l24", phases[0], SETTLE_NS, ENABLE_WRITE, RESET_CYCLES, 1);
 
     // Verdict
     $display("reg-reset run: %0d cases, %0d CTRL values, ID %h", case_count, value_count, id_value);
