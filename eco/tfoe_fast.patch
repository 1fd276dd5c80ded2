# ==============================================================
# tfoe_fast.patch : report port output stage of the 1228.8 MHz grade
# ==============================================================

# Report port output stage.
#
# Called for by the worst setup path of release 1.1 on the tapeout level,
# from rpt_ready through the report FIFO's pop into its slot load enables,
# +19.9 ps at SS in the routed sign-off (runs/release-1.1.rst, section 4),
# about 410 ps inside the block with the clock tree, the port's hold
# buffers and the routed wires, where the grade leaves 336.8 ps. The
# trial at 813.8 ps (runs/fast-trial.rst) meets the path only with ideal
# clocks and placement estimates:
#   rpt_ready -> u_report_quantizer/reserved[0]$_SDFF_PP0_/D   +48.8 ps
#   rpt_ready in, 288.0 ps inside the block with the setup time
#
# rpt_ready reaches only the output register and
# the read side of a two-entry buffer, 36 flops in all, and the report FIFO
# pops whenever the buffer has a free entry, so the FIFO's slot enables no
# longer depend on the port. STATUS.REPORTING also counts the words held in
# the stage. A pair's credit is still returned when its word leaves the
# FIFO, because the buffer takes a word only into a free entry. Added are
# 101 flops (two buffer entries of 32 data bits and a valid bit, two
# pointers, 32 output data bits and the output valid), about 56 um2 with
# their scan flops and enable muxes. A word reaches the port two cycles
# later than before. Report latency in the sustained run goes from 45,422
# to 45,424 cycles, and the occasion stays at 45,359 cycles.
diff -ruN a/rtl/tfoe_report_quantizer.sv b/rtl/tfoe_report_quantizer.sv
--- a/rtl/tfoe_report_quantizer.sv
+++ b/rtl/tfoe_report_quantizer.sv
@@ -62,9 +62,10 @@
   logic        write_slot [DEPTH];
   logic        push;
   logic        pop;
+  logic        buffer_room;
 
   assign push = track_valid;
-  assign pop  = slot_valid[0] && rpt_ready;
+  assign pop  = slot_valid[0] && buffer_room;
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_slot
     logic        next_valid;
@@ -109,10 +110,6 @@
     end
   end
 
-  assign rpt_valid_q = slot_valid[0];
-  assign rpt_data    = slot_data[0];
-  assign reporting   = slot_valid[0];
-
   always_ff @(posedge clk) begin
     if (reset) begin
       set_done <= 1'b0;
@@ -122,12 +119,98 @@
   end
 
   // ============================================================
+  // Output stage
+  // ============================================================
+
+  // rpt_ready has 450 ps of the period outside the block, so it loads
+  // only the output register and the buffer's read side. The FIFO pops
+  // whenever the buffer has a free entry, whatever the sink does, and a
+  // word reaches the port two cycles after it reaches the FIFO head.
+  logic [31:0] buffer_data  [2];
+  logic        buffer_valid [2];
+  logic        write_pointer;
+  logic        read_pointer;
+  logic        head_valid;
+  logic        output_valid;
+  logic [31:0] output_data;
+  logic        take;
+  logic        output_free;
+  logic        output_load;
+
+  assign buffer_room = !(buffer_valid[0] && buffer_valid[1]);
+  assign head_valid  = buffer_valid[read_pointer];
+
+  assign take        = output_valid && rpt_ready;
+  assign output_free = take || !output_valid;
+  assign output_load = head_valid && output_free;
+
+  // Buffer entries
+  for (genvar i = 0; i < 2; i++) begin : g_entry
+    logic write_entry;
+    logic read_entry;
+
+    assign write_entry = pop && write_pointer == 1'(i);
+    assign read_entry  = output_load && read_pointer == 1'(i);
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        buffer_valid[i] <= 1'b0;
+      end else if (write_entry) begin
+        buffer_valid[i] <= 1'b1;
+      end else if (read_entry) begin
+        buffer_valid[i] <= 1'b0;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (write_entry) begin
+        buffer_data[i] <= slot_data[0];
+      end
+    end
+  end
+
+  // Buffer pointers
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      write_pointer <= 1'b0;
+      read_pointer  <= 1'b0;
+    end else begin
+      if (pop) begin
+        write_pointer <= !write_pointer;
+      end
+      if (output_load) begin
+        read_pointer <= !read_pointer;
+      end
+    end
+  end
+
+  // Output register
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      output_valid <= 1'b0;
+    end else if (output_free) begin
+      output_valid <= head_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (output_load) begin
+      output_data <= buffer_data[read_pointer];
+    end
+  end
+
+  assign rpt_valid_q = output_valid;
+  assign rpt_data    = output_data;
+  assign reporting   = slot_valid[0] || buffer_valid[0] || buffer_valid[1] || output_valid;
+
+  // ============================================================
   // Credits
   // ============================================================
 
   // A pair takes its credit when its scan starts and returns it when its word
-  // leaves, so the FIFO never overflows and nothing downstream of the
-  // combiner has to stall.
+  // leaves the FIFO, so the FIFO never overflows and nothing downstream of
+  // the combiner has to stall. The word then waits in the output stage,
+  // which takes one only into a free buffer entry and cannot overflow.
   logic [COUNT_W-1:0] reserved;
   logic [COUNT_W-1:0] next_reserved;
 
