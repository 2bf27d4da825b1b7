Clearable VALID of LAST_ERROR and the revision in ID (release 1.7), stacked
after eco/last_error.patch, eco/drain_priority.patch and
eco/clock_gating.patch. A write of 1 to bit 31 of LAST_ERROR, with byte lane
3 enabled, clears VALID at the next core edge unless an errored update is
counted there, and ID reads 0x47435202. The change is made in metal alone
with the spare cells of release 1.6. The plan and its derivation are in the
specification, section 18.

--- a/rtl/gcr_registers.sv
+++ b/rtl/gcr_registers.sv
@@ -49,7 +49,7 @@
   input  logic        update_parity
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4743_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h4743_5202;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -106,6 +106,19 @@
 
   logic [14:0] last_error;
   logic        last_error_valid;
+  logic        clear_request;
+  logic        clear_armed;
+  logic        error_clear;
+
+  // A clear of VALID is held in clear_request for one register cycle, which
+  // spans two core edges. clear_armed passes only the first of them, so a
+  // clear acts at exactly one core edge, and a register reset, which only
+  // lowers the request, never issues one.
+  always_ff @(posedge clk) begin
+    clear_armed <= ~clear_request;
+  end
+
+  assign error_clear = clear_request & clear_armed;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -114,6 +127,8 @@
     end else if (update_crc_error | update_length_error) begin
       last_error       <= {update_parity, update_length_error, update_crc_error, update_slot};
       last_error_valid <= 1'b1;
+    end else if (error_clear) begin
+      last_error_valid <= 1'b0;
     end
   end
 
@@ -168,6 +183,7 @@
   logic        write_unit_size;
   logic        write_page_base;
   logic        write_segment_id;
+  logic        clear_command;
 
   assign start_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[0];
   assign flush_command    = write_now & (write_address == CONTROL_WORD) & write_strobe[0] & write_data[1];
@@ -177,6 +193,7 @@
   assign write_unit_size  = write_now & (write_address == UNIT_SIZE_WORD);
   assign write_page_base  = write_now & (write_address == PAGE_BASE_WORD);
   assign write_segment_id = write_now & (write_address == SEGMENT_ID_WORD);
+  assign clear_command    = write_now & (write_address == LAST_ERROR_WORD) & write_strobe[3] & write_data[31];
 
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
@@ -246,6 +263,13 @@
     end
   end
 
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset)
+      clear_request <= 1'b0;
+    else
+      clear_request <= clear_command;
+  end
+
   // The core copies these when it sees the START toggle, so later writes to
   // the parameter registers cannot reach a segment already started.
   always_ff @(posedge reg_clk) begin
