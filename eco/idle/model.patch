--- a/model/rdoq_model.py
+++ b/model/rdoq_model.py
@@ -15,6 +15,16 @@
 CONTEXTS_PER_FRAME = 528
 PROB_WORDS = 3 * CONTEXTS_PER_FRAME
 
+# APB registers, revision 2
+IDENTIFIER = 0x5244_0002
+STATUS_IDLE = 1 << 3
+
+
+def status_word(window, pending, complete, idle, busy):
+    # busy holds one bit a lane
+    return window | pending << 1 | complete << 2 | idle << 3 | busy << 4
+
+
 # branch costs in 1/16 bit
 LOG = [
     128, 128, 112, 103, 96, 91, 87, 83, 80, 77, 75, 73, 71, 69, 67, 65,
@@ -666,6 +676,11 @@
     test.expect("prob words", (len(words), words[0], words[1], words[2], words[3]),
                 (1584, 0x03020100, 0x07060504, 0x000A0908, 0x0E0D0C0B))
 
+    # register values of revision 2
+    test.expect("identifier", IDENTIFIER, 0x52440002)
+    test.expect("status word", status_word(1, 0, 1, 1, 0b10), 0x2D)
+    test.expect("idle bit", status_word(0, 0, 0, 1, 0) == STATUS_IDLE, True)
+
     # descriptor fields and unused codes
     descriptor = Descriptor(3, 1, 0, 1, 1, 3, 0xBEEF, 0, 1828, 5)
     value = descriptor.encode()
