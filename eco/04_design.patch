Release 1.2's change to the design file against release 1.1: the freeze run
joins the bench's runs. make eco applies it to a copy with patch -p1, and
then points the copy's source paths at the copy.

diff --git a/design.json b/design.json
index 45ae46a..d5b5224 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,8 @@
       "+test=timers",
       "+test=bist",
       "+test=bist_fault +sram_fault_256x128",
-      "+test=bist_fault +sram_fault_256x256"
+      "+test=bist_fault +sram_fault_256x256",
+      "+test=freeze"
     ]
   },
   "spec": "doc/specification.rst",
