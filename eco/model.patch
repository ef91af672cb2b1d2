--- a/model/pnce_model.py
+++ b/model/pnce_model.py
@@ -495,6 +495,25 @@
             handle.write(f"{word:0{digits}x}\n")
 
 
+class CaptureStatus:
+    """STATUS.cpe_fresh and STATUS.cpe_missed, one core cycle per step."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.fresh = 0
+        self.missed = 0
+
+    def step(self, capture=False, read=False, clear_missed=False):
+        set_missed = capture and self.fresh and not read
+        self.missed = int(bool(set_missed or (self.missed and not clear_missed)))
+        self.fresh = int(bool(capture or (self.fresh and not read)))
+
+    def word(self):
+        return (self.fresh << 5) | (self.missed << 6)
+
+
 def cpe_words(j0):
     return [j0[0] & 0xFFFF, j0[1] & 0xFFFF]
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -308,5 +308,68 @@
             self.assertEqual(outputs, case["expect"], name)
 
 
+class CaptureBits(unittest.TestCase):
+    def test_capture_sets_fresh(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        self.assertEqual((status.fresh, status.missed), (1, 0))
+
+    def test_read_clears_fresh(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(read=True)
+        self.assertEqual((status.fresh, status.missed), (0, 0))
+
+    def test_capture_in_read_cycle(self):
+        for fresh in (0, 1):
+            status = model.CaptureStatus()
+            if fresh:
+                status.step(capture=True)
+            status.step(capture=True, read=True)
+            self.assertEqual((status.fresh, status.missed), (1, 0), fresh)
+
+    def test_capture_while_fresh(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(capture=True)
+        self.assertEqual((status.fresh, status.missed), (1, 1))
+
+    def test_read_with_fresh_clear(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(read=True)
+        status.step(read=True)
+        self.assertEqual((status.fresh, status.missed), (0, 0))
+
+    def test_clear_and_capture_in_one_cycle(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(capture=True)
+        status.step(capture=True, clear_missed=True)
+        self.assertEqual(status.missed, 1)
+        status.step(clear_missed=True)
+        self.assertEqual(status.missed, 0)
+        status.step(capture=True)
+        status.step(read=True, clear_missed=True)
+        self.assertEqual((status.fresh, status.missed), (0, 0))
+
+    def test_cut_read_then_second_capture(self):
+        # The core carried out the read whose data the register reset cut.
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(read=True)
+        status.step(capture=True)
+        self.assertEqual((status.fresh, status.missed), (1, 0))
+        status.step(read=True)
+        self.assertEqual((status.fresh, status.missed), (0, 0))
+
+    def test_core_reset(self):
+        status = model.CaptureStatus()
+        status.step(capture=True)
+        status.step(capture=True)
+        status.reset()
+        self.assertEqual(status.word(), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
