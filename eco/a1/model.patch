--- a/model/core.py
+++ b/model/core.py
@@ -151,6 +151,7 @@
     def __init__(self):
         self.flush()
         self.error = False
+        self.truncated = False
 
     def flush(self):
         self.bits = bytearray()
@@ -178,6 +179,7 @@
         self.position += count
         if self.end is not None and self.position > self.end:
             self.error = True
+            self.truncated = True
         return value
 
     def leading_zeros(self, limit):
@@ -283,15 +285,18 @@
 
     def status_reply(self):
         value = (self.window.error << 31 | self.illegal << 30 | self.length_error << 29
-                 | self.halted << 28 | self.in_sync << 27 | min(self.discarded, 0xFFFF))
+                 | self.halted << 28 | self.in_sync << 27 | self.window.truncated << 26
+                 | min(self.discarded, 0xFFFF))
         self.result.hdr.append((1, value))
         self.window.error = False
+        self.window.truncated = False
         self.illegal = False
         self.length_error = False
         self.discarded = 0
 
     def force_end(self):
         self.window.error = True
+        self.window.truncated = True
         if self.discarding:
             self.discarding = False
             self.state = IDLE
--- a/model/test_core.py
+++ b/model/test_core.py
@@ -20,6 +20,7 @@
 IN_SYNC = 1 << 27
 ILLEGAL = 1 << 30
 BITSTREAM = 1 << 31
+TRUNCATED = 1 << 26
 LENGTH = 1 << 29
 MASK = 0xFFFFFFFF
 
@@ -225,7 +226,12 @@
     data, count = bits(text)
     result, _ = run("bits_error", packets.bits_packets(data, count))
     expect("bits: long codes and bits past the end", result,
-           [MASK, 0x12345678, 32, 0], HALTED | BITSTREAM)
+           [MASK, 0x12345678, 32, 0], HALTED | BITSTREAM | TRUNCATED)
+
+    data, count = bits(text + "10101010")
+    result, _ = run("bits_error", packets.bits_packets(data, count))
+    expect("bits: long codes inside the slice are not a truncation", result,
+           [MASK, 0x12345678, 32, 0xAA], HALTED | BITSTREAM)
 
 
 def trailing_ones(coefficients):
@@ -303,7 +309,14 @@
     traffic = unfinished + packets.task_packet(tasks) + second
     result, _ = run("sync", traffic)
     expect("configuration before the end mark ends the slice with an error", result,
-           [0x11, 0x99], HALTED | BITSTREAM)
+           [0x11, 0x99], HALTED | BITSTREAM | TRUNCATED)
+
+    traffic = unfinished + packets.status_packet() + packets.task_packet(tasks) + second
+    traffic += packets.status_packet()
+    result, _ = run("sync", traffic)
+    report("truncation: a reply before the cut shows none, the next one reports it, the last is clear",
+           replies(result) == [0, HALTED | BITSTREAM | TRUNCATED, HALTED],
+           f"{[hex(value) for value in replies(result)]}")
 
     traffic = first + packets.status_packet() + packets.start_packet(labels["other"])
     result, _ = run("sync", traffic, status=False)
