--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
    "+test=errors",
    "+test=registers",
    "+test=first_slice",
-   "+test=null_fractions"
+   "+test=null_fractions",
+   "+test=clip_status"
   ]
  },
  "spec": "doc/interface.rst",
