--- a/rtl/tld.sv
+++ b/rtl/tld.sv
@@ -146,6 +146,10 @@
   logic                        tile_done;
   logic                        tile_error;
   logic [2:0]                  indices_taken;
+  logic                        output_stall;
+
+  // a beat offered and not taken on either output link
+  assign output_stall = idx_valid & ~idx_ready | state_valid & ~state_ready;
 
   // chains are stitched after synthesis
   assign scan_out = '0;
@@ -184,6 +188,7 @@
     .tile_error,
     .indices_taken,
     .state_taken,
+    .output_stall,
     .sweep_active,
     .context_busy
   );
--- a/rtl/tld_csr.sv
+++ b/rtl/tld_csr.sv
@@ -43,6 +43,7 @@
   input  logic                tile_error,
   input  logic [2:0]          indices_taken,
   input  logic                state_taken,
+  input  logic                output_stall,
   input  logic                sweep_active,
   input  logic [CONTEXTS-1:0] context_busy
 );
@@ -58,6 +59,7 @@
   localparam logic [9:0] WORD_STATE_BEATS     = 10'h008;
   localparam logic [9:0] WORD_PARITY_ERRORS   = 10'h009;
   localparam logic [9:0] WORD_UNMATCHED_BEATS = 10'h00A;
+  localparam logic [9:0] WORD_OUTPUT_STALLS   = 10'h00B;
 
   // reset sequencing, no resets of their own
   logic rst_seen;
@@ -192,6 +194,12 @@
   logic [31:0] state_beats;
   logic [31:0] parity_count;
   logic [31:0] unmatched_beats;
+  logic [31:0] output_stalls;
+  logic [31:0] stalls_base;
+
+  // The stall comes late from the output ports, so it only selects
+  // between two counts made from registers.
+  assign stalls_base = clear_counters ? 32'd0 : output_stalls;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -201,6 +209,7 @@
       state_beats <= '0;
       parity_count <= '0;
       unmatched_beats <= '0;
+      output_stalls <= '0;
     end else begin
       tiles <= (clear_counters ? 32'd0 : tiles) + 32'(tile_done);
       error_tiles <= (clear_counters ? 32'd0 : error_tiles) + 32'(tile_error);
@@ -208,6 +217,7 @@
       state_beats <= (clear_counters ? 32'd0 : state_beats) + 32'(state_taken);
       parity_count <= (clear_counters ? 32'd0 : parity_count) + 32'(parity_errors);
       unmatched_beats <= (clear_counters ? 32'd0 : unmatched_beats) + 32'(unmatched_beat);
+      output_stalls <= output_stall ? stalls_base + 32'd1 : stalls_base;
     end
   end
 
@@ -225,7 +235,7 @@
 
   always_comb begin
     case (s_axil_araddr[11:2])
-      WORD_ID:              read_value = 32'h544C_4401;
+      WORD_ID:              read_value = 32'h544C_4402;
       WORD_STATUS:          read_value = status;
       WORD_ERROR:           read_value = {23'd0, error};
       WORD_IRQ_ENABLE:      read_value = {23'd0, irq_enable};
@@ -235,6 +245,7 @@
       WORD_STATE_BEATS:     read_value = state_beats;
       WORD_PARITY_ERRORS:   read_value = parity_count;
       WORD_UNMATCHED_BEATS: read_value = unmatched_beats;
+      WORD_OUTPUT_STALLS:   read_value = output_stalls;
       default:              read_value = '0;
     endcase
   end
