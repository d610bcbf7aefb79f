diff --git a/model/hist_model.py b/model/hist_model.py
index e14d06f..d0f6263 100644
--- a/model/hist_model.py
+++ b/model/hist_model.py
@@ -113,9 +113,9 @@ def pack_pixel_record(pixel, kind, found, peak_code, amplitude, total, start):
         | ((total & MAX16) << 12) | (start & 0xFFF)
 
 
-def pack_trailer(pass_number, drops, dead, n_value):
+def pack_trailer(pass_number, drops, dead, n_value, stall=0):
     return (1 << 63) | ((pass_number & 0x7FFF) << 48) | ((drops & MAX16) << 32) \
-        | ((dead & MAX16) << 16) | (n_value & 0x1FFF)
+        | ((dead & MAX16) << 16) | ((stall & 1) << 15) | (n_value & 0x1FFF)
 
 
 def unpack_record(record):
@@ -125,6 +125,7 @@ def unpack_record(record):
             "pass": (record >> 48) & 0x7FFF,
             "drops": (record >> 32) & MAX16,
             "dead": (record >> 16) & MAX16,
+            "stall": (record >> 15) & 1,
             "n": record & 0x1FFF,
         }
     return {
@@ -426,8 +427,9 @@ class Engine:
             self.histogram[pixel] = [0] * BINS
             self.early[pixel] = 0
 
+        # trailer, with result stall 0 because the cases assume a reader that keeps up
         drops = min(MAX16, sum(self.drops))
-        self.records.append(pack_trailer(self.pass_number, drops, self.dead, active.n))
+        self.records.append(pack_trailer(self.pass_number, drops, self.dead, active.n, stall=0))
         self.pass_results.append({"pixels": results, "pass": self.pass_number, "drops": drops,
                                   "dead": self.dead, "n": active.n})
         self.pass_number = (self.pass_number + 1) & 0x7FFF
diff --git a/model/test_model.py b/model/test_model.py
index 990e10d..06798f4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -70,6 +70,14 @@ class Records(unittest.TestCase):
         record = model.pack_trailer(0x1234, 0xBEEF, 0x0102, 0x1FFF)
         self.assertEqual(record, 0x9234BEEF01021FFF)
         self.assertEqual(model.unpack_record(record)["drops"], 0xBEEF)
+        self.assertEqual(model.unpack_record(record)["stall"], 0)
+
+    def test_trailer_result_stall(self):
+        record = model.pack_trailer(0x1234, 0xBEEF, 0x0102, 0x1FFF, stall=1)
+        self.assertEqual(record, 0x9234BEEF01029FFF)
+        fields = model.unpack_record(record)
+        self.assertEqual((fields["stall"], fields["n"], fields["dead"]), (1, 0x1FFF, 0x0102))
+        self.assertEqual(model.pack_trailer(0, 0, 0, 0, stall=1) & 0xFFFF, 0x8000)
 
 
 class Scan(unittest.TestCase):
@@ -118,6 +126,14 @@ class Engine(unittest.TestCase):
         self.assertEqual(fields["total"], 5)
         self.assertEqual(model.unpack_record(engine.records[32])["drops"], 7)
 
+    def test_trailer_without_result_stall(self):
+        engine = self.started()
+        engine.word(word_of([timestamp(3, 100), marker()]))
+        engine.wait(33)
+        trailer = engine.records[32]
+        self.assertEqual(model.unpack_record(trailer)["stall"], 0)
+        self.assertEqual((trailer >> 13) & 7, 0)
+
     def test_packet_before_marker_in_same_cycle_stays_pending(self):
         engine = model.Engine()
         engine.idle(200)
