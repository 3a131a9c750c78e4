diff -ru a/model/mts_model.py b/model/mts_model.py
--- a/model/mts_model.py
+++ b/model/mts_model.py
@@ -5,6 +5,7 @@
   config EN BIT INDEX     CONFIG value for the chunks that start after it (decimal)
   record ADDR TS VALUE K  one record, hex fields, K is R or W
   illegal TKEEP LAST      one illegal beat (TKEEP hex, LAST 0 or 1)
+  null                    a null closing beat (tkeep zero, tlast high)
   end                     tlast on the beat that holds the last record before it
 Records pair into beats in order. A beat with one record carries tkeep 0000FFFF.
 """
@@ -18,6 +19,7 @@
 
 TKEEP_FULL = 0xFFFFFFFF
 TKEEP_HALF = 0x0000FFFF
+TKEEP_NONE = 0x00000000
 
 ERR_TS = 1
 ERR_ADDR = 2
@@ -68,7 +70,14 @@
                 flush(True)
             elif kind == "illegal":
                 flush(False)
-                items.append(("beat", int(words[1], 16) & MASK32, words[2] == "1", []))
+                tkeep = int(words[1], 16) & MASK32
+                last = words[2] == "1"
+                if tkeep == TKEEP_NONE and last:
+                    raise CaseError("tkeep zero with tlast is a null closing beat, not an illegal one")
+                items.append(("beat", tkeep, last, []))
+            elif kind == "null":
+                flush(False)
+                items.append(("beat", TKEEP_NONE, True, []))
             elif kind == "config":
                 flush(False)
                 items.append(("config", int(words[1]) & 1, int(words[2]) & 31, int(words[3]) & 2047))
@@ -154,9 +163,10 @@
             chunk_open = True
             chunk_config = config
         legal = tkeep == TKEEP_FULL or (tkeep == TKEEP_HALF and last)
+        null_closing = tkeep == TKEEP_NONE and last
         if legal:
             records.extend(beat_records)
-        else:
+        elif not null_closing:
             errors |= ERR_TKEEP
         if last:
             close()
