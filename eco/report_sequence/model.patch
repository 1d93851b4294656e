diff --git a/model/catboat_pmi_model.py b/model/catboat_pmi_model.py
index 0723217..fff6ddd 100755
--- a/model/catboat_pmi_model.py
+++ b/model/catboat_pmi_model.py
@@ -29,6 +29,7 @@ ENERGY_MAX  = (1 << 32) - 1
 RHO_MIN     = -(1 << 19)
 RHO_MAX     = (1 << 19) - 1
 ERROR_MAX   = 255
+SEQUENCE_MODULO = 16
 ROTATION_SUBBANDS = (0, 8)
 
 PHASES = (
@@ -660,12 +661,24 @@ def collect_reports(beats):
     return reports
 
 
-def run_stream(beats):
+# A stream starts after a block reset and holds no other reset, so report n
+# carries sequence n modulo 16. The case files keep the field at 0, because
+# the testbench numbers the reports itself around the resets it applies.
+def number_report(beats, sequence):
+    first, last, word = beats[0]
+    word = (word & ~(0xF << 44)) | (sequence % SEQUENCE_MODULO) << 44
+    return [(first, last, word)] + beats[1:]
+
+
+def run_stream(beats, numbered=False):
     results = []
-    for collection in collect_reports(beats):
+    for sequence, collection in enumerate(collect_reports(beats)):
         report_beats, trace = compute_report(collection.config, collection.h)
+        if numbered:
+            report_beats = number_report(report_beats, sequence)
         results.append({"config index": collection.index, "config": collection.config,
-                        "h": collection.h, "beats": report_beats, "trace": trace})
+                        "h": collection.h, "beats": report_beats, "trace": trace,
+                        "sequence": sequence % SEQUENCE_MODULO})
     return results
 
 
