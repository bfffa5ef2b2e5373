--- a/tb/hbe_macro_clock_check.sv
+++ b/tb/hbe_macro_clock_check.sv
@@ -8,20 +8,24 @@
 
 // MACRO CLOCK
 // Each macro takes a rising clock edge in exactly the cycles whose chip enable is high at that
-// edge, and none in shift mode. The cycle is judged from one sample point to the next, an eighth
-// of a period before each free rising edge, where the bench's inputs and every register have
-// settled; sampling at the edge itself would race the gate-level registers. The check starts at
-// the first sample point with the bench's reset released, because the arbiter clears the chip
-// enables only during reset and the gate output can be unknown until then. An unknown macro
-// clock or chip enable after that fails. In shift mode the chip enable must be low and the clock
-// must take no edge.
+// edge, none in shift mode and none while rst_n is low. The cycle is judged from one sample
+// point to the next, an eighth of a period before each free rising edge, where the bench's
+// inputs and every register have settled; sampling at the edge itself would race the gate-level
+// registers. In shift mode, and in a cycle in which rst_n is low, the chip enable must be 0 and
+// the clock must take no edge (ECO1: rst_n holds every chip enable low from the first cycle of
+// a reset, after shift mode and at power-up included).
 //
-// Shift mode overwrites the enable registers with scan content, and the interface asks for a
-// reset after it, as after power-up. So the one cycle that follows the last shift cycle, when
-// reset is low at its start, is not judged: its chip enable is the scan content, which is
-// unknown in a four-state netlist run, and its edge is the first edge of the reset, which clears
-// the enable. The cycle after it is judged again, so an enable that the reset does not clear
-// still fails. The count of such cycles is reported.
+// A cycle in which rst_n is low: a cycle ends at a rising clk edge and owns the macro edge at
+// that edge, because the gate latches its enable while clk is low before it, so the cycle is
+// sampled an eighth of a period before its closing edge and is in reset when rst_n is not 1
+// there, which is the rst_n that the closing edge samples.
+//
+// Every cycle is judged from the moment the bench drives rst_n; only before that may the clock
+// and chip enable be unknown. An unknown macro clock or chip enable after that fails. The first
+// sample point needs two free rising edges to measure the period, so until it the check judges
+// each cycle at its closing free edge instead: rst_n must be low there (a bench starts in
+// reset), the chip enable must be 0, and the macro clock must neither rise nor be unknown while
+// rst_n is low.
 module hbe_macro_clock_check (
   input logic clk,
   input logic ce_in
@@ -29,10 +33,14 @@
 
   wire free_clock = `HBE_BENCH_TOP.clk;
   wire test_mode  = `HBE_BENCH_TOP.test_mode;
+  wire reset_n    = `HBE_BENCH_TOP.rst_n;
 
-  bit      armed;
+  bit      armed;          // the bench has driven rst_n
+  bit      sampling;       // past the first sample point
+  bit      window_open;    // the current window started with the check armed
   logic    expected;
   logic    expected_shift;
+  bit      expected_reset;
   int      window_edges;
   int      rises;
   realtime last_rise;
@@ -40,59 +48,79 @@
   int      cycles_checked;
   int      edges_checked;
   int      shift_cycles;
-  bit      after_shift;
-  int      after_shift_cycles;
+  int      reset_cycles;
 
   initial begin
     armed = 0;
+    sampling = 0;
+    window_open = 0;
     window_edges = 0;
     rises = 0;
     cycles_checked = 0;
     edges_checked = 0;
     shift_cycles = 0;
-    after_shift = 0;
-    after_shift_cycles = 0;
+    reset_cycles = 0;
+    #0 if (!$isunknown(reset_n)) armed = 1;
   end
 
-  always @(posedge clk) window_edges++;
+  always @(reset_n) if (!$isunknown(reset_n)) armed = 1;
+
+  always @(posedge clk) begin
+    window_edges++;
+    if (armed && !sampling && reset_n !== 1'b1 && clk === 1'b1)
+      $error("macro clock took an edge in a cycle with rst_n %b, before the first sample point", reset_n);
+  end
 
   always @(clk)
-    if (armed && !after_shift && $isunknown(clk)) $error("macro clock %b after reset", clk);
+    if (armed && $isunknown(clk)) $error("macro clock %b after the bench drove rst_n", clk);
 
   always @(posedge free_clock) begin
     if (rises > 0) period = $realtime - last_rise;
     last_rise = $realtime;
     rises++;
+    if (!$isunknown(reset_n)) armed = 1;
+    if (armed && rises <= 3) begin
+      if (reset_n !== 1'b0)
+        $error("rst_n %b at free rising edge %0d, before the first sample point: the bench must start in reset",
+               reset_n, rises);
+      else if (ce_in !== 1'b0)
+        $error("macro chip enable %b in a cycle with rst_n low, before the first sample point", ce_in);
+      cycles_checked++;
+      reset_cycles++;
+    end
     if (rises > 2) begin
       #(period * 7.0 / 8.0);
-      if (armed && after_shift) begin
-        after_shift_cycles <= after_shift_cycles + 1;
-      end else if (armed) begin
-        if ($isunknown(clk)) $error("macro clock %b after reset", clk);
+      if (window_open) begin
+        if ($isunknown(clk)) $error("macro clock %b after the bench drove rst_n", clk);
         if (expected_shift === 1'b1 && (expected !== 1'b0 || window_edges != 0))
           $error("macro clock took %0d edges with chip enable %b in a cycle in shift mode",
                  window_edges, expected);
+        else if (expected_reset && (expected !== 1'b0 || window_edges != 0))
+          $error("macro clock took %0d edges with chip enable %b in a cycle with rst_n low",
+                 window_edges, expected);
         else if (expected === 1'b1 && window_edges != 1)
           $error("macro clock took %0d edges in a cycle with chip enable high", window_edges);
         else if (expected === 1'b0 && window_edges != 0)
           $error("macro clock took %0d edges in a cycle with chip enable low", window_edges);
         else if ($isunknown(expected))
-          $error("macro chip enable %b after reset", expected);
+          $error("macro chip enable %b after the bench drove rst_n", expected);
         cycles_checked <= cycles_checked + 1;
         edges_checked <= edges_checked + window_edges;
         if (expected_shift === 1'b1) shift_cycles <= shift_cycles + 1;
+        if (expected_reset) reset_cycles <= reset_cycles + 1;
       end
-      if (`HBE_BENCH_TOP.rst_n === 1'b1) armed = 1;
-      after_shift = expected_shift === 1'b1 && test_mode === 1'b0 && `HBE_BENCH_TOP.rst_n === 1'b0;
+      sampling = 1;
+      window_open = armed;
       expected = ce_in;
       expected_shift = test_mode;
+      expected_reset = reset_n !== 1'b1;
       window_edges = 0;
     end
   end
 
   // A run with the check passes only where every macro reports cycles and edges.
-  final $display("MACRO CHECK clock %m: %0d cycles checked, %0d edges, %0d cycles after shift mode not judged, %0d cycles in shift mode",
-                 cycles_checked, edges_checked, after_shift_cycles, shift_cycles);
+  final $display("MACRO CHECK clock %m: %0d cycles checked, %0d edges, %0d cycles with rst_n low, %0d cycles in shift mode",
+                 cycles_checked, edges_checked, reset_cycles, shift_cycles);
 
 endmodule
 
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -6,6 +6,11 @@
   localparam int WIDTH = 16;
   localparam int HEIGHT = 8;
   localparam int FRAMES = 2;
+`ifdef HBE_ITERATIONS
+  localparam int MACROS = 3 + 1 + 2 * `HBE_ITERATIONS;   // rows, row codes, flags, two per iteration
+`else
+  localparam int MACROS = 3 + 1 + 2 * 2;
+`endif
 
   // DESIGN
   logic clk = 1'b0;
@@ -51,6 +56,7 @@
   int cycle = 0;
   int results = 0;
   int faults = 0;
+  int macros_reset_checked = 0;   // SRAM macros whose power-up reset hbe_four_state_macro_check judged
 
   always @(negedge clk) begin
     cycle++;
@@ -111,9 +117,66 @@
       faults++;
       $error("%0d results, expected %0d", results, FRAMES * WIDTH * HEIGHT);
     end
+    if (macros_reset_checked != MACROS) begin
+      faults++;
+      $error("%0d SRAM macros judged in the power-up reset, expected %0d", macros_reset_checked, MACROS);
+    end
     if (faults == 0) $display("FOUR-STATE PASS after %0d cycles", cycle);
     else $display("FOUR-STATE FAIL: %0d unknown or missing outputs", faults);
     $finish;
   end
 
 endmodule
+
+// SRAM MACROS IN THE POWER-UP RESET (ECO1)
+// No SRAM macro may take a clock edge, show an unknown clock or have a chip enable other than 0
+// from the first cycle in which rst_n is low until rst_n rises, whatever the unknown or random
+// start left in the enable registers. A cycle ends at a rising clk edge and owns the macro edge
+// at it, since the gate latches its enable while clk is low; the bench drives rst_n low from
+// time 0 and changes it only at a falling edge, so rst_n at a rising edge is its cycle's. The
+// clock and the chip enable are judged at every change while rst_n is low, and the chip enable
+// again at each closing edge. Each macro then counts itself in the bench, which wants every
+// macro there.
+module hbe_four_state_macro_check (
+  input logic clk,
+  input logic ce_in
+);
+
+  wire free_clock = kingsnake_hbe_four_state_tb.clk;
+  wire reset_n    = kingsnake_hbe_four_state_tb.rst_n;
+
+  bit done;
+  int reset_cycles;
+
+  initial begin
+    done = 0;
+    reset_cycles = 0;
+  end
+
+  task automatic fault(string what);
+    kingsnake_hbe_four_state_tb.faults++;
+    $error("%s in the power-up reset, cycle %0d", what, reset_cycles);
+  endtask
+
+  // Changes at time 0 are the start settling and are judged at the first closing edge.
+  always @(clk)
+    if ($realtime > 0 && !done && reset_n === 1'b0 && clk !== 1'b0) fault($sformatf("SRAM macro clock %b", clk));
+
+  always @(ce_in)
+    if ($realtime > 0 && !done && reset_n === 1'b0 && ce_in !== 1'b0) fault($sformatf("SRAM chip enable %b", ce_in));
+
+  always @(posedge free_clock)
+    if (!done && reset_n === 1'b0) begin
+      reset_cycles++;
+      if (ce_in !== 1'b0) fault($sformatf("SRAM chip enable %b", ce_in));
+      if (clk !== 1'b0 && clk !== 1'b1) fault($sformatf("SRAM macro clock %b", clk));
+    end else if (!done && reset_cycles > 0) begin
+      done = 1;
+      kingsnake_hbe_four_state_tb.macros_reset_checked++;
+      $display("FOUR-STATE macro %m: %0d cycles of the power-up reset judged", reset_cycles);
+    end
+
+endmodule
+
+bind fakeram7_256x256 hbe_four_state_macro_check u_four_state_check (.clk, .ce_in);
+bind fakeram7_256x32 hbe_four_state_macro_check u_four_state_check (.clk, .ce_in);
