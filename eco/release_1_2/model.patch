--- a/model/rxbf_model.py
+++ b/model/rxbf_model.py
@@ -41,6 +41,9 @@
 STATUS_WINDOW = 1 << 0
 STATUS_CASCADE = 1 << 1
 STATUS_SAMPLE_SPACING = 1 << 2
+STATUS_CLIP_LOW = 1 << 3
+STATUS_CLIP_HIGH = 1 << 4
+STATUS_CLIPS = STATUS_CLIP_LOW | STATUS_CLIP_HIGH
 
 # Tables in register order
 TABLE_D0, TABLE_D1, TABLE_D2, TABLE_A, TABLE_B, TABLE_R = range(6)
@@ -51,7 +54,7 @@
 
 Sums = namedtuple("Sums", "ref null_a null_b")
 CascadeWord = namedtuple("CascadeWord", "valid line ref null_a null_b")
-EnvelopeWord = namedtuple("EnvelopeWord", "line data checked")
+EnvelopeWord = namedtuple("EnvelopeWord", "line data checked clip", defaults=(0,))
 
 IDLE_WORD = CascadeWord(0, 0, 0, 0, 0)
 
@@ -144,10 +147,21 @@
     return fraction_a, fraction_b
 
 
-def null_subtract(m_ref, m_a, m_b, register):
+def null_difference(m_ref, m_a, m_b, register):
     fraction_a, fraction_b = null_fractions(register)
-    e = m_ref - ((fraction_a * m_a + fraction_b * m_b) >> 8)
-    return min(max(e, 0), ENVELOPE_MAX)
+    return m_ref - ((fraction_a * m_a + fraction_b * m_b) >> 8)
+
+
+def null_subtract(m_ref, m_a, m_b, register):
+    return min(max(null_difference(m_ref, m_a, m_b, register), 0), ENVELOPE_MAX)
+
+
+def clip_bits(e):
+    if e < 0:
+        return STATUS_CLIP_LOW
+    if e > ENVELOPE_MAX:
+        return STATUS_CLIP_HIGH
+    return 0
 
 
 class TableImage:
@@ -238,6 +252,8 @@
 
     def core_reset(self):
         self.status = 0
+        self.clip = 0
+        self.clip_unspecified = 0
         self.drops = 0
         self.newest = None
         self.previous = None
@@ -261,7 +277,10 @@
         if address == REG_CTRL:
             self.ctrl = merged(self.ctrl, 3)
         elif address == REG_STATUS:
+            # A result of the same cycle comes after the clear, so its set wins
             self.status &= ~(data & mask)
+            self.clip &= ~(data & mask)
+            self.clip_unspecified &= ~(data & mask)
         elif address == REG_DROPS:
             self.drops = 0
         elif address == REG_ENV_SHIFT:
@@ -289,7 +308,7 @@
         if address == REG_CTRL:
             return self.ctrl
         if address == REG_STATUS:
-            return self.status
+            return self.status | self.clip
         if address == REG_DROPS:
             return self.drops
         if address == REG_ENV_SHIFT:
@@ -422,6 +441,7 @@
             taps = [entries[j % HISTORY_DEPTH] for j in range(n - 7, n + 8)]
             if any(tap is None for tap in taps):
                 frame.envelope.append(EnvelopeWord(line, 0, False))
+                self.clip_result(None)
                 continue
 
             magnitudes = []
@@ -432,7 +452,20 @@
                 q = hilbert_q(x, n, coefficients)
                 magnitudes.append(magnitude(i, q))
             m_ref, m_a, m_b = magnitudes
-            frame.envelope.append(EnvelopeWord(line, null_subtract(m_ref, m_a, m_b, fraction), True))
+            e = null_difference(m_ref, m_a, m_b, fraction)
+            frame.envelope.append(EnvelopeWord(line, min(max(e, 0), ENVELOPE_MAX), True, clip_bits(e)))
+            self.clip_result(e)
+
+    # Clip status
+
+    def clip_result(self, e):
+        # A result that reads an unwritten history entry may set either bit, until software clears it
+        if e is None:
+            self.clip_unspecified |= STATUS_CLIPS & ~self.clip
+            return
+        bits = clip_bits(e)
+        self.clip |= bits
+        self.clip_unspecified &= ~bits
 
 
 def load(slice_, writes):
