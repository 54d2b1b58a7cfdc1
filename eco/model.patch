--- a/model/rxbf_model.py
+++ b/model/rxbf_model.py
@@ -30,6 +30,8 @@
 
 ID_VALUE = 0x52584246
 ENV_FRACTION_RESET = 0x80
+ENV_FRACTION_BITS = 17
+ENV_SEPARATE = 1 << 16
 HILBERT_RESET = 0x0C101B51
 
 CTRL_IMAGING_ENABLE = 1 << 0
@@ -136,8 +138,15 @@
     return large + ((3 * small) >> 3)
 
 
-def null_subtract(m_ref, m_a, m_b, fraction):
-    e = m_ref - ((fraction * (m_a + m_b)) >> 8)
+def null_fractions(register):
+    fraction_a = register & 0xFF
+    fraction_b = (register >> 8) & 0xFF if register & ENV_SEPARATE else fraction_a
+    return fraction_a, fraction_b
+
+
+def null_subtract(m_ref, m_a, m_b, register):
+    fraction_a, fraction_b = null_fractions(register)
+    e = m_ref - ((fraction_a * m_a + fraction_b * m_b) >> 8)
     return min(max(e, 0), ENVELOPE_MAX)
 
 
@@ -258,7 +267,7 @@
         elif address == REG_ENV_SHIFT:
             self.env_shift = merged(self.env_shift, 4)
         elif address == REG_ENV_FRACTION:
-            self.env_fraction = merged(self.env_fraction, 8)
+            self.env_fraction = merged(self.env_fraction, ENV_FRACTION_BITS)
         elif address == REG_HILBERT:
             self.hilbert = merged(self.hilbert, 32)
         elif address == REG_TABLE_ADDR:
