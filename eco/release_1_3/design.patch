--- a/design.json
+++ b/design.json
@@ -24,13 +24,13 @@
  "clocks": [
   {
    "port": "core_clk",
-   "period_ns": 0.943,
-   "target_ns": 0.943
+   "period_ns": 0.892,
+   "target_ns": 0.892
   },
   {
    "port": "cfg_clk",
-   "period_ns": 1.886,
-   "target_ns": 1.886
+   "period_ns": 1.784,
+   "target_ns": 1.784
   }
  ],
  "reset": {
