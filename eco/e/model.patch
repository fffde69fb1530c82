--- a/model/core.py
+++ b/model/core.py
@@ -8,7 +8,8 @@
 
 MASK = 0xFFFFFFFF
 RF_DEPTH = 26
-PROGRAM_DEPTH = 1024
+PROGRAM_DEPTH = packets.PROGRAM_DEPTH
+ADDRESS_MASK = packets.ADDRESS_MASK
 LOOP_LEVELS = 4
 BANK_BLOCKS = 32
 # a redirect in E addresses the program memory in the same cycle, so of the three
@@ -409,8 +410,7 @@
                 level = first + index // 2
                 if level >= LOOP_LEVELS:
                     break
-                entry = [payload[index] & 0x3FF, (payload[index] >> 10) & 0x3FF,
-                         payload[index + 1] & 0xFFFF]
+                entry = [*packets.loop_bounds(payload[index]), payload[index + 1] & 0xFFFF]
                 while len(self.loops) <= level:
                     self.loops.append([0, 0, 0])
                 self.loops[level] = entry
@@ -418,11 +418,11 @@
         elif kind == packets.TASK:
             for index, word in enumerate(payload):
                 if (argument & 0x1F) + index < 32:
-                    self.tasks[(argument & 0x1F) + index] = word & 0x3FF
+                    self.tasks[(argument & 0x1F) + index] = word & ADDRESS_MASK
         elif kind == packets.START:
             if payload:
                 self.length_error = True
-            self.pc = argument & 0x3FF
+            self.pc = argument & ADDRESS_MASK
             self.halted = False
             self.in_sync = False
             self.last_values = set()
@@ -781,19 +781,19 @@
                 a, b = signed(values["rd"]), signed(values["ra"])
                 taken = {0x28: a == b, 0x29: a != b, 0x2A: a < b, 0x2B: a >= b}[op]
                 if taken:
-                    redirect = imm & 0x3FF
+                    redirect = imm & ADDRESS_MASK
             elif op == 0x2C:
-                redirect = imm & 0x3FF
+                redirect = imm & ADDRESS_MASK
             elif op == 0x2D:
                 writes.append((rd, (pc + 1) % PROGRAM_DEPTH, False))
-                redirect = imm & 0x3FF
+                redirect = imm & ADDRESS_MASK
             elif op == 0x2E:
-                redirect = values["rd"] & 0x3FF
+                redirect = values["rd"] & ADDRESS_MASK
             elif op == 0x2F:
                 redirect = ("task", self.tasks[values["rd"] & 0x1F])
             elif op == 0x30:
                 count = min(values["rd"] & MASK, 0xFFFF)
-                redirect = ("loop", count, imm & 0x3FF)
+                redirect = ("loop", count, imm & ADDRESS_MASK)
             elif op == 0x31:
                 redirect = ("sync",)
             elif op == 0x32:
--- a/model/packets.py
+++ b/model/packets.py
@@ -19,6 +19,9 @@
 
 END_MARK = 1 << 11
 
+PROGRAM_DEPTH = 2048
+ADDRESS_MASK = PROGRAM_DEPTH - 1
+
 
 def header(kind, argument, length):
     if not 0 <= length <= MAX_PAYLOAD:
@@ -91,8 +94,8 @@
     for offset in range(0, len(bundles), per_packet):
         chunk = bundles[offset:offset + per_packet]
         address = first + offset
-        if address + len(chunk) > 1024:
-            raise ValueError("program exceeds 1,024 bundles")
+        if address + len(chunk) > PROGRAM_DEPTH:
+            raise ValueError(f"program exceeds {PROGRAM_DEPTH:,} bundles")
         out.append(header(PROG, address, 2 * len(chunk)))
         for bundle in chunk:
             out.append((bundle >> 32) & 0xFFFFFFFF)
@@ -105,21 +108,32 @@
         raise ValueError("loop table has four entries")
     out = [header(LOOP, first, 2 * len(entries))]
     for start, end, count in entries:
-        out.append(((end & 0x3FF) << 10) | (start & 0x3FF))
+        out.append(loop_word(start, end))
         out.append(count & 0xFFFF)
     return out
 
 
+# bit 10 of start and end stands in bits 20 and 21, beside revision A's fields
+def loop_word(start, end):
+    return ((end >> 10 & 1) << 21 | (start >> 10 & 1) << 20
+            | (end & 0x3FF) << 10 | (start & 0x3FF))
+
+
+def loop_bounds(word):
+    return (word & 0x3FF | (word >> 20 & 1) << 10,
+            (word >> 10) & 0x3FF | (word >> 21 & 1) << 10)
+
+
 def task_packet(addresses, first=0):
     if first + len(addresses) > 32:
         raise ValueError("task table has 32 entries")
     out = [header(TASK, first, len(addresses))]
-    out.extend(address & 0x3FF for address in addresses)
+    out.extend(address & ADDRESS_MASK for address in addresses)
     return out
 
 
 def start_packet(address):
-    return [header(START, address & 0x3FF, 0)]
+    return [header(START, address & ADDRESS_MASK, 0)]
 
 
 def status_packet():
@@ -224,8 +238,8 @@
 
 def loop_entries(packet):
     payload = packet.payload[:len(packet.payload) & ~1]
-    return [(payload[i] & 0x3FF, (payload[i] >> 10) & 0x3FF,
-             payload[i + 1] & 0xFFFF) for i in range(0, len(payload), 2)]
+    return [loop_bounds(payload[i]) + (payload[i + 1] & 0xFFFF,)
+            for i in range(0, len(payload), 2)]
 
 
 # vector files
@@ -280,8 +294,8 @@
     bundles = read_hex(paths["decode.hex"], 16)
     tasks = read_hex(paths["tasks.hex"])
     entry = read_hex(paths["entry.hex"])
-    if not bundles or len(bundles) > 1024:
-        raise ValueError(f"{paths['decode.hex']}: {len(bundles)} bundles, expected 1 to 1,024")
+    if not bundles or len(bundles) > PROGRAM_DEPTH:
+        raise ValueError(f"{paths['decode.hex']}: {len(bundles)} bundles, expected 1 to {PROGRAM_DEPTH:,}")
     if len(tasks) != 32:
         raise ValueError(f"{paths['tasks.hex']}: {len(tasks)} entries, expected 32")
     if len(entry) != 1:
--- a/model/test_core.py
+++ b/model/test_core.py
@@ -345,6 +345,83 @@
     report("parser: odd PROG wrote its first bundle", result.stop == "halted", result.stop)
 
 
+# 11-bit bundle addresses
+
+def placed(bundles_at):
+    """Assembles bundles by address over the whole program memory, nops elsewhere."""
+    lines = [bundles_at.get(address, "nop") for address in range(core.PROGRAM_DEPTH)]
+    saved = asm.PROGRAM_DEPTH
+    asm.PROGRAM_DEPTH = core.PROGRAM_DEPTH
+    try:
+        return asm.Assembler().assemble("\n".join(lines) + "\n")
+    finally:
+        asm.PROGRAM_DEPTH = saved
+
+
+def run_placed(name, words, want):
+    words = packets.idle() + words + packets.bits_packets(b"", 0) + packets.status_packet()
+    machine = core.Core()
+    result = machine.run(words, limit=20_000)
+    got = headers(result)
+    report(name, got == want and replies(result) == [HALTED],
+           f"stop {result.stop}, header words {[hex(value) for value in got[:8]]}, "
+           f"status {[hex(value) for value in replies(result)[:2]]}")
+    return machine
+
+
+def test_addresses():
+    bundles = placed({
+        0: "hdr r1",
+        1: "addi r1, r1, 1",
+        2: "beq r6, r0, 2047           ;; addi r6, r0, 1",
+        3: "hdr r1",
+        4: "halt",
+        1021: "addi r2, r0, 0x21         ;; addi r6, r0, 0",
+        1023: "addi r2, r2, 0x100",
+        1024: "hdr r2",
+        1025: "jal r3, 1500",
+        1026: "hdr r3",
+        1027: "addi r4, r0, 0x800 + 1600",
+        1028: "jr r4",
+        1500: "jr r3",
+        1600: "addi r5, r0, 2",
+        1601: "beq r0, r0, 2040",
+        2040: "addi r1, r0, 0x50",
+        2041: "loop r0, 2047",
+        2047: "loop r5, 2",
+    })
+    run_placed("addresses: 1,024 follows 1,023, jal links 11 bits, jr takes ra[10:0], a branch reaches 2,040, "
+               "a zero-count loop ending at 2,047 goes on at 0, a loop at 2,047 starts its body at 0",
+               packets.prog_packets(bundles) + packets.start_packet(1021), [0x121, 1026, 0x50, 0x51, 0x52, 0x53])
+
+    bundles = placed({
+        1100: "addi r1, r0, 7",
+        1101: "addi r1, r1, 1",
+        1102: "hdr r1",
+        1103: "addi r9, r0, 3",
+        1104: "task r9",
+        1900: "jmp 2046",
+        2046: "addi r7, r0, 5",
+        2047: "jal r8, 1950",
+        1950: "hdr r8",
+        1951: "halt",
+    })
+    words = packets.prog_packets(bundles) + [packets.header(packets.TASK, 3, 1), 0x800 | 1900]
+    words += packets.loop_packet([(1101, 1101, 3)]) + packets.start_packet(1100)
+    machine = run_placed("addresses: a LOOP entry and a START in bank 1, a task entry of 11 bits, jal at 2,047 links 0",
+                         words, [10, 0])
+    fields = (packets.start_packet(1100)[0] >> 18 & 1, packets.loop_packet([(1101, 1101, 3)])[1] >> 20,
+              machine.tasks[3])
+    report("addresses: bit 10 in header bit 18 and LOOP bits 20 and 21, task bits 10:0", fields == (1, 3, 1900),
+           f"{fields}")
+
+    bundles = placed({0: "hdr r1", 1: "halt", 2047: "addi r1, r0, 0x120"})
+    words = [packets.header(packets.PROG, 2047, 6)]
+    for address in (2047, 0, 1):
+        words += [bundles[address] >> 32, bundles[address] & MASK]
+    run_placed("addresses: a PROG packet runs on from 2,047 to 0", words + packets.start_packet(2047), [0x120])
+
+
 # decode program
 
 def test_decode(fw, corrupt=False):
@@ -397,7 +474,7 @@
     arguments = parser.parse_args()
 
     for test in (test_assembler, test_alu, test_bundle, test_registers, test_memory, test_branch, test_loops,
-                 test_holds, test_timing, test_bits, test_blocks, test_sync):
+                 test_holds, test_timing, test_bits, test_blocks, test_sync, test_addresses):
         try:
             test()
         except Exception as error:
