--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
    "+test=envelope_switch",
    "+test=errors",
    "+test=registers",
-   "+test=first_slice"
+   "+test=first_slice",
+   "+test=null_fractions"
   ]
  },
  "spec": "doc/interface.rst",
