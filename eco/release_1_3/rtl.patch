--- a/rtl/rxbf_frame.sv
+++ b/rtl/rxbf_frame.sv
@@ -62,6 +62,7 @@
   logic        enabled_port;
   logic [4:0]  cycle;
   logic        accept;
+  logic [223:0] zone_copy;
   logic [15:0] zone_reached;
   logic [15:0] zone_chosen;
   logic [3:0]  zone_index;
@@ -99,10 +100,20 @@
   assign start_dropped = start_port && !accept;
   assign frame_accept = accept;
 
+  // Copy the zone starts into the core domain at every core_clk edge. A frame looks its zone up in the
+  // cycle of its accept, frame cycle 1, in the copy taken at the edge that ends frame cycle 0. A zone start
+  // write accepted on the bus at an edge up to the one that ends frame cycle minus 1 therefore applies to the
+  // frame, and one accepted at the edge that ends frame cycle 0 or later does not; the interface asks this
+  // of writes before frame cycle 0 minus 8 and after frame cycle 0. The copy is a core_clk register, so the
+  // lookup is a path within core_clk, and a write changes the whole copy of its zone start at one edge.
+  always_ff @(posedge clk) begin
+    zone_copy <= zone_start;
+  end
+
   // Find the highest zone at or below the depth
   always_comb begin
     for (int z = 0; z < 16; z++) begin
-      zone_reached[z] = zone_start[14*z +: 14] <= depth_port;
+      zone_reached[z] = zone_copy[14*z +: 14] <= depth_port;
     end
   end
 
@@ -117,7 +128,7 @@
     zone_first = '0;
     for (int z = 0; z < 16; z++) begin
       zone_index = zone_index | ({4{zone_chosen[z]}} & 4'(z));
-      zone_first = zone_first | ({14{zone_chosen[z]}} & zone_start[14*z +: 14]);
+      zone_first = zone_first | ({14{zone_chosen[z]}} & zone_copy[14*z +: 14]);
     end
   end
 
