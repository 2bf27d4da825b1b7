Clock gating of the SRAM macros and of the pending segment copy (release
1.4), stacked after eco/last_error.patch and eco/drain_priority.patch. Each
macro's clock passes a gate on its registered chip enable inside the SRAM
wrapper, and the 53 flops of the pending segment copy take theirs through a
gate on start_event. Function and interface stay release 1.2's. The plan and
its derivation are in the specification, section 15.

--- a/rtl/gcr_map_queue.sv
+++ b/rtl/gcr_map_queue.sv
@@ -203,6 +203,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_bank
     gcr_sram_128x64 u_entries (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (bank_enable[b]),
       .write_enable (bank_write[b]),
       .address      (bank_address[b]),
--- a/rtl/gcr_packer.sv
+++ b/rtl/gcr_packer.sv
@@ -175,12 +175,21 @@
       segment_pending <= 1'b0;
   end
 
-  always_ff @(posedge clk) begin
-    if (start_event) begin
-      segment_unit_size <= start_unit_size;
-      segment_page_base <= start_page_base;
-      segment_id        <= start_segment_id;
-    end
+  // The pending copy loads only on a START, about once in a segment, so its
+  // 53 flops take their clock through a gate on start_event.
+  logic segment_clk;
+
+  gcr_clock_gate u_segment_gate (
+    .clk         (clk),
+    .enable      (start_event),
+    .test_enable (scan_en),
+    .gated_clk   (segment_clk)
+  );
+
+  always_ff @(posedge segment_clk) begin
+    segment_unit_size <= start_unit_size;
+    segment_page_base <= start_page_base;
+    segment_id        <= start_segment_id;
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/gcr_page_assembler.sv
+++ b/rtl/gcr_page_assembler.sv
@@ -522,6 +522,7 @@
   for (genvar j = 0; j < 8; j++) begin : gen_lane
     gcr_sram_256x64 u_buffer_a (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (enable_a[j]),
       .write_enable (write_a[j]),
       .address      (address_a[j]),
@@ -531,6 +532,7 @@
 
     gcr_sram_256x64 u_buffer_b (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (enable_b[j]),
       .write_enable (write_b[j]),
       .address      (address_b[j]),
--- a/rtl/gcr_slot_planner.sv
+++ b/rtl/gcr_slot_planner.sv
@@ -162,6 +162,7 @@
   for (genvar m = 0; m < 4; m++) begin : g_table
     gcr_sram_256x64 u_table (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (pair_enable[m/2]),
       .write_enable (pair_write[m/2]),
       .address      (pair_address[m/2]),
--- a/rtl/gcr_sram_128x64.sv
+++ b/rtl/gcr_sram_128x64.sv
@@ -1,10 +1,12 @@
 // ============================================================================
 // gcr_sram_128x64.sv
-// Wrapper for the 128x64 single-port SRAM macro
+// Wrapper for the 128x64 single-port SRAM macro, clocked
+// through a clock gate on its chip enable
 // ============================================================================
 
 module gcr_sram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [6:0]  address,
@@ -12,8 +14,22 @@
   output logic [63:0] read_data
 );
 
+  // The macro is clocked only in the cycles whose edge it acts on: its chip
+  // enable is a register, and the gate takes it while the clock is low, so
+  // the gated edge comes exactly when chip_enable is high. On the others the
+  // macro would do nothing and its read data holds either way. In scan shift
+  // test_enable clocks it at every edge, as the ungated clock did.
+  logic macro_clk;
+
+  gcr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/gcr_sram_256x64.sv
+++ b/rtl/gcr_sram_256x64.sv
@@ -1,10 +1,12 @@
 // ============================================================================
 // gcr_sram_256x64.sv
-// Wrapper for the 256x64 single-port SRAM macro
+// Wrapper for the 256x64 single-port SRAM macro, clocked
+// through a clock gate on its chip enable
 // ============================================================================
 
 module gcr_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -12,8 +14,22 @@
   output logic [63:0] read_data
 );
 
+  // The macro is clocked only in the cycles whose edge it acts on: its chip
+  // enable is a register, and the gate takes it while the clock is low, so
+  // the gated edge comes exactly when chip_enable is high. On the others the
+  // macro would do nothing and its read data holds either way. In scan shift
+  // test_enable clocks it at every edge, as the ungated clock did.
+  logic macro_clk;
+
+  gcr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
