--- a/rtl/hbe_halo_detector.sv
+++ b/rtl/hbe_halo_detector.sv
@@ -339,6 +339,7 @@
 
   hbe_sram_256x32 u_flags (
     .clk        (clk),
+    .rst_n      (rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (sram_enable),
--- a/rtl/hbe_iteration.sv
+++ b/rtl/hbe_iteration.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         sram_rst_n,   // the reset port, not retimed
   input  logic         scan_en,
   input  logic         test_mode,
   // active width and coefficients
@@ -442,6 +443,7 @@
 
   hbe_sram_256x256 u_forward (
     .clk        (clk),
+    .rst_n      (sram_rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (forward_enable),
@@ -528,6 +530,7 @@
 
   hbe_sram_256x256 u_vertical (
     .clk        (clk),
+    .rst_n      (sram_rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (vertical_enable),
--- a/rtl/hbe_row_store.sv
+++ b/rtl/hbe_row_store.sv
@@ -210,6 +210,7 @@
 
   hbe_sram_256x256 u_row_a (
     .clk        (clk),
+    .rst_n      (rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (sram_enable[0]),
@@ -221,6 +222,7 @@
 
   hbe_sram_256x256 u_row_b (
     .clk        (clk),
+    .rst_n      (rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (sram_enable[1]),
--- a/rtl/hbe_smoother.sv
+++ b/rtl/hbe_smoother.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         sram_rst_n,   // the reset port, not retimed
   input  logic         scan_en,
   input  logic         test_mode,
   input  logic         step,
@@ -127,6 +128,7 @@
 
   hbe_sram_256x256 u_row_codes (
     .clk        (clk),
+    .rst_n      (sram_rst_n),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .enable     (code_enable),
@@ -167,6 +169,7 @@
     ) u_iteration (
       .clk                  (clk),
       .rst_n                (rst_n),
+      .sram_rst_n           (sram_rst_n),
       .scan_en              (scan_en),
       .test_mode            (test_mode),
       .last_column          (last_column),
--- a/rtl/hbe_sram_256x256.sv
+++ b/rtl/hbe_sram_256x256.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 256 SRAM with its read word registered beside the macro.
 module hbe_sram_256x256 (
   input  logic         clk,
+  input  logic         rst_n,       // the reset port, not retimed
   input  logic         test_mode,
   input  logic         scan_en,
   input  logic         enable,
@@ -17,8 +18,9 @@
   logic         read_clock;
 
   // MACRO
-  // Shift mode scrambles every client register, so test_mode holds the chip enable low.
-  assign macro_enable = enable & ~test_mode;
+  // Shift mode scrambles every client register, so test_mode holds the chip enable low. So does
+  // rst_n from the first cycle of a reset, before the arbiter's retimed reset clears enable.
+  assign macro_enable = enable & ~test_mode & rst_n;
 
   hbe_sram_clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/hbe_sram_256x32.sv
+++ b/rtl/hbe_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 32 SRAM with its read word registered beside the macro.
 module hbe_sram_256x32 (
   input  logic         clk,
+  input  logic         rst_n,       // the reset port, not retimed
   input  logic         test_mode,
   input  logic         scan_en,
   input  logic         enable,
@@ -17,8 +18,9 @@
   logic         read_clock;
 
   // MACRO
-  // Shift mode scrambles every client register, so test_mode holds the chip enable low.
-  assign macro_enable = enable & ~test_mode;
+  // Shift mode scrambles every client register, so test_mode holds the chip enable low. So does
+  // rst_n from the first cycle of a reset, before the arbiter's retimed reset clears enable.
+  assign macro_enable = enable & ~test_mode & rst_n;
 
   hbe_sram_clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/kingsnake_hbe.sv
+++ b/rtl/kingsnake_hbe.sv
@@ -308,6 +308,7 @@
   ) u_smoother (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .sram_rst_n           (rst_n),
     .scan_en              (scan_en),
     .test_mode            (test_mode),
     .step                 (step),
