# Release 3.1: the reference model gives the compare in beat 1, bit 34.
# Applied by eco/make_tree.py to a copy.

diff -ru a/model/ibiza_model.py b/model/ibiza_model.py
--- a/model/ibiza_model.py	2026-12-26 00:16:40.030318166 +0000
+++ b/model/ibiza_model.py	2026-12-26 00:16:40.161293223 +0000
@@ -178,6 +178,8 @@
         self.config_error = config_error
         self.score0 = score0
         self.score1 = score1
+        # The classifier's compare, before the trigger table forces the trigger
+        self.compare = trigger
         # An overflow event is seen only in part, so it triggers unless unconfigured
         self.trigger = trigger | sampled | (overflow & (1 - unconfigured))
         self.sampled = sampled
@@ -190,7 +192,7 @@
 
     def beat1(self):
         return ((self.score0 & 0xFFFF) | (self.score1 & 0xFFFF) << 16 | self.trigger << 32
-                | self.sampled << 33)
+                | self.sampled << 33 | self.compare << 34)
 
     def __repr__(self):
         return "%016x %016x" % (self.beat0(), self.beat1())
