diff --git a/model/channel.py b/model/channel.py
index f507e4a..442396a 100644
--- a/model/channel.py
+++ b/model/channel.py
@@ -328,7 +328,9 @@ class Datapath:
         if out_valid and erased_line is not None:
             raise RuntimeError("a detected symbol and an erasure in one cycle")
         if out_valid:
-            next_soft = ((1 - out_bit) << 5 | out_rel, 1, out_line, False)
+            # release 2.1: a detected output of reliability 0 leaves with reliability 1, since 000000 is the
+            # erasure's code alone
+            next_soft = ((1 - out_bit) << 5 | max(out_rel, 1), 1, out_line, False)
         elif erased_line is not None:
             next_soft = (0, 1, erased_line, True)
         else:
