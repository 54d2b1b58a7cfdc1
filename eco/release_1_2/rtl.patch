diff --git a/rtl/rxbf.sv b/rtl/rxbf.sv
index 0e6d4b9..b82b815 100644
--- a/rtl/rxbf.sv
+++ b/rtl/rxbf.sv
@@ -75,13 +75,15 @@ module rxbf #(
   logic [767:0]          tbl_stage;
   logic                  tbl_ack;
   logic [31:0]           tbl_rdata;
-  logic [2:0]            status;
+  logic [4:0]            status;
   logic [15:0]           drops;
-  logic [2:0]            status_clear;
+  logic [4:0]            status_clear;
   logic                  drops_clear;
   logic                  window_error;
   logic                  cascade_error;
   logic                  spacing_error;
+  logic                  clip_low;
+  logic                  clip_high;
   logic                  start_dropped;
   logic                  spaced;
   logic                  seen_first;
@@ -210,6 +212,8 @@ module rxbf #(
     .window_error  (window_error),
     .cascade_error (cascade_error),
     .spacing_error (spacing_error),
+    .clip_low      (clip_low),
+    .clip_high     (clip_high),
     .start_dropped (start_dropped),
     .status_clear  (status_clear),
     .drops_clear   (drops_clear),
@@ -574,7 +578,9 @@ module rxbf #(
     .word_hilbert  (word_hilbert),
     .env_valid     (env_valid),
     .env_line      (env_line),
-    .env_data      (env_data)
+    .env_data      (env_data),
+    .clip_low      (clip_low),
+    .clip_high     (clip_high)
   );
 
   // Scan chains are stitched in the layout
diff --git a/rtl/rxbf_envelope.sv b/rtl/rxbf_envelope.sv
index 2e91109..15f17a2 100644
--- a/rtl/rxbf_envelope.sv
+++ b/rtl/rxbf_envelope.sv
@@ -17,7 +17,9 @@ module rxbf_envelope #(
   input  logic [31:0] word_hilbert,
   output logic        env_valid,
   output logic [2:0]  env_line,
-  output logic [15:0] env_data
+  output logic [15:0] env_data,
+  output logic        clip_low,
+  output logic        clip_high
 );
 
   localparam int SUMS = 3;
@@ -277,6 +279,14 @@ module rxbf_envelope #(
     end
   end
 
+  // Register the clip conditions beside the subtract
+  // They run on the free clock, like the valid bits, so that each is 1 only in the cycle in which env_valid
+  // presents its result and a clip never stays set while the gate is closed.
+  always_ff @(posedge core_clk) begin
+    clip_low <= null_scale_valid && envelope_full[34];
+    clip_high <= null_scale_valid && !envelope_full[34] && |envelope_full[33:24];
+  end
+
   always_ff @(posedge gated_clk) begin
     if (core_rst) begin
       env_line <= '0;
diff --git a/rtl/rxbf_regs.sv b/rtl/rxbf_regs.sv
index 70b3b72..d52b64a 100644
--- a/rtl/rxbf_regs.sv
+++ b/rtl/rxbf_regs.sv
@@ -40,9 +40,9 @@ module rxbf_regs (
   input  logic         tbl_ack,
   input  logic [31:0]  tbl_rdata,
 
-  input  logic [2:0]   status,
+  input  logic [4:0]   status,
   input  logic [15:0]  drops,
-  output logic [2:0]   status_clear,
+  output logic [4:0]   status_clear,
   output logic         drops_clear
 );
 
@@ -223,7 +223,7 @@ module rxbf_regs (
     case (read_word)
       WORD_ID: register_value = ID_VALUE;
       WORD_CTRL: register_value = {29'd0, envelope_enable, first_slice, imaging_enable};
-      WORD_STATUS: register_value = {29'd0, status};
+      WORD_STATUS: register_value = {27'd0, status};
       WORD_DROPS: register_value = {16'd0, drops};
       WORD_ENV_SHIFT: register_value = {28'd0, env_shift};
       WORD_ENV_FRACTION: register_value = {15'd0, env_fraction};
@@ -275,7 +275,7 @@ module rxbf_regs (
           end
           WORD_STATUS: begin
             if (axi_wstrb[0]) begin
-              status_clear <= axi_wdata[2:0];
+              status_clear <= axi_wdata[4:0];
             end
           end
           WORD_DROPS: begin
diff --git a/rtl/rxbf_status.sv b/rtl/rxbf_status.sv
index 11cfb16..feaf5e0 100644
--- a/rtl/rxbf_status.sv
+++ b/rtl/rxbf_status.sv
@@ -6,18 +6,20 @@ module rxbf_status (
   input  logic        window_error,
   input  logic        cascade_error,
   input  logic        spacing_error,
+  input  logic        clip_low,
+  input  logic        clip_high,
   input  logic        start_dropped,
-  input  logic [2:0]  status_clear,
+  input  logic [4:0]  status_clear,
   input  logic        drops_clear,
-  output logic [2:0]  status,
+  output logic [4:0]  status,
   output logic [15:0] drops
 );
 
-  logic [2:0] status_clear_seen;
+  logic [4:0] status_clear_seen;
   logic       drops_clear_seen;
-  logic [2:0] status_clear_now;
+  logic [4:0] status_clear_now;
   logic       drops_clear_now;
-  logic [2:0] events;
+  logic [4:0] events;
 
   // Act on the first core cycle of each clear
   // A clear from the register side lasts two core cycles. Taking it once keeps an event that arrives in the
@@ -25,7 +27,7 @@ module rxbf_status (
   assign status_clear_now = status_clear & ~status_clear_seen;
   assign drops_clear_now = drops_clear && !drops_clear_seen;
 
-  assign events = {spacing_error, cascade_error, window_error};
+  assign events = {clip_high, clip_low, spacing_error, cascade_error, window_error};
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
