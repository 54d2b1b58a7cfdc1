--- a/rtl/rxbf.sv
+++ b/rtl/rxbf.sv
@@ -64,7 +64,7 @@
   logic                  first_slice;
   logic                  envelope_enable;
   logic [3:0]            env_shift;
-  logic [7:0]            env_fraction;
+  logic [16:0]           env_fraction;
   logic [31:0]           hilbert;
   logic [223:0]          zone_start;
   logic                  tbl_req;
@@ -111,7 +111,7 @@
   logic                  word_envelope;
   logic [13:0]           word_depth;
   logic [3:0]            word_shift;
-  logic [7:0]            word_fraction;
+  logic [15:0]           word_fraction;
   logic [31:0]           word_hilbert;
   logic                  word_valid;
   logic                  delay_ce;
--- a/rtl/rxbf_envelope.sv
+++ b/rtl/rxbf_envelope.sv
@@ -13,7 +13,7 @@
   input  logic [31:0] word_null_a,
   input  logic [31:0] word_null_b,
   input  logic [3:0]  word_shift,
-  input  logic [7:0]  word_fraction,
+  input  logic [15:0] word_fraction,
   input  logic [31:0] word_hilbert,
   output logic        env_valid,
   output logic [2:0]  env_line,
@@ -30,7 +30,7 @@
   logic        frame_start;
   logic [3:0]  frame_depth;
   logic [31:0] frame_hilbert;
-  logic [7:0]  frame_fraction;
+  logic [15:0] frame_fraction;
   logic [1:0]  lower_line;
 
   logic        history_write;
@@ -68,13 +68,16 @@
   logic        null_scale_valid;
 
   logic [2:0]  result_line;
-  logic [7:0]  result_fraction;
+  logic [15:0] result_fraction;
   logic [23:0] magnitude [SUMS];
   logic [23:0] reference_sum;
-  logic [24:0] null_total;
+  logic [23:0] null_a_magnitude;
+  logic [23:0] null_b_magnitude;
   logic [23:0] reference_scaled;
   logic [28:0] null_low;
   logic [28:0] null_high;
+  logic [28:0] null_b_low;
+  logic [28:0] null_b_high;
   logic [34:0] envelope_full;
   logic [15:0] envelope_clipped;
 
@@ -246,18 +249,23 @@
   end
 
   // Scale the null magnitudes
-  // The fraction is split into two nibbles so that each product fits a stage.
+  // Each fraction is split into two nibbles so that each product fits a stage. null_low and null_high hold
+  // null A's products, null_b_low and null_b_high null B's.
   always_ff @(posedge gated_clk) begin
     reference_sum <= magnitude[0];
-    null_total <= 25'(magnitude[1]) + 25'(magnitude[2]);
+    null_a_magnitude <= magnitude[1];
+    null_b_magnitude <= magnitude[2];
     reference_scaled <= reference_sum;
-    null_low <= 29'(null_total) * 29'(result_fraction[3:0]);
-    null_high <= 29'(null_total) * 29'(result_fraction[7:4]);
+    null_low <= 29'(null_a_magnitude) * 29'(result_fraction[3:0]);
+    null_high <= 29'(null_a_magnitude) * 29'(result_fraction[7:4]);
+    null_b_low <= 29'(null_b_magnitude) * 29'(result_fraction[11:8]);
+    null_b_high <= 29'(null_b_magnitude) * 29'(result_fraction[15:12]);
   end
 
   // Subtract and clip
   // Adding 255 below the reference lets one adder give the reference less the floor of the scaled nulls.
-  assign envelope_full = 35'({reference_scaled, 8'hFF}) - 35'({null_high, 4'h0}) - 35'(null_low);
+  assign envelope_full = 35'({reference_scaled, 8'hFF}) - 35'({null_high, 4'h0}) - 35'(null_low)
+                       - 35'({null_b_high, 4'h0}) - 35'(null_b_low);
 
   always_comb begin
     if (envelope_full[34]) begin
--- a/rtl/rxbf_frame.sv
+++ b/rtl/rxbf_frame.sv
@@ -12,7 +12,7 @@
   input  logic         first_slice,
   input  logic         envelope_enable,
   input  logic [3:0]   env_shift,
-  input  logic [7:0]   env_fraction,
+  input  logic [16:0]  env_fraction,
   input  logic [31:0]  hilbert,
   input  logic [223:0] zone_start,
   input  logic         first_captured,
@@ -40,7 +40,7 @@
   output logic         word_envelope,
   output logic [13:0]  word_depth,
   output logic [3:0]   word_shift,
-  output logic [7:0]   word_fraction,
+  output logic [15:0]  word_fraction,
   output logic [31:0]  word_hilbert
 );
 
@@ -73,7 +73,7 @@
   logic        settings_first_slice;
   logic        settings_envelope;
   logic [3:0]  settings_shift;
-  logic [7:0]  settings_fraction;
+  logic [15:0] settings_fraction;
   logic [31:0] settings_hilbert;
   logic [3:0]  read_step;
   logic [STAGES:1] tag_valid;
@@ -142,7 +142,7 @@
       settings_first_slice <= first_slice;
       settings_envelope <= envelope_enable;
       settings_shift <= env_shift;
-      settings_fraction <= env_fraction;
+      settings_fraction <= {env_fraction[16] ? env_fraction[15:8] : env_fraction[7:0], env_fraction[7:0]};
       settings_hilbert <= hilbert;
     end
   end
--- a/rtl/rxbf_regs.sv
+++ b/rtl/rxbf_regs.sv
@@ -27,7 +27,7 @@
   output logic         first_slice,
   output logic         envelope_enable,
   output logic [3:0]   env_shift,
-  output logic [7:0]   env_fraction,
+  output logic [16:0]  env_fraction,
   output logic [31:0]  hilbert,
   output logic [223:0] zone_start,
 
@@ -47,7 +47,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5258_4246;
-  localparam logic [7:0]  FRACTION_RESET = 8'h80;
+  localparam logic [16:0] FRACTION_RESET = 17'h00080;
   localparam logic [31:0] HILBERT_RESET = 32'h0C10_1B51;
 
   // Word addresses (byte address bits 15..2)
@@ -226,7 +226,7 @@
       WORD_STATUS: register_value = {29'd0, status};
       WORD_DROPS: register_value = {16'd0, drops};
       WORD_ENV_SHIFT: register_value = {28'd0, env_shift};
-      WORD_ENV_FRACTION: register_value = {24'd0, env_fraction};
+      WORD_ENV_FRACTION: register_value = {15'd0, env_fraction};
       WORD_HILBERT: register_value = hilbert;
       WORD_TABLE_ADDR: register_value = {24'd0, tbl_entry};
       default: begin
@@ -288,7 +288,13 @@
           end
           WORD_ENV_FRACTION: begin
             if (axi_wstrb[0]) begin
-              env_fraction <= axi_wdata[7:0];
+              env_fraction[7:0] <= axi_wdata[7:0];
+            end
+            if (axi_wstrb[1]) begin
+              env_fraction[15:8] <= axi_wdata[15:8];
+            end
+            if (axi_wstrb[2]) begin
+              env_fraction[16] <= axi_wdata[16];
             end
           end
           WORD_HILBERT: begin
