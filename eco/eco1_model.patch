--- a/model/ersu/format_ctrl.py
+++ b/model/ersu/format_ctrl.py
@@ -2,9 +2,11 @@
 # format_ctrl.py
 # QBPSK test, HE-SIG-A check and packet status
 # ============================================================================
+import sys
 
 SIGA_BITS = 46
 CRC_BITS = 42
+COUNT_FULL = 0xFFFF
 
 OK = "ok"
 NOT_ERSU = "not_ersu"
@@ -67,6 +69,11 @@
     return OK, fmt
 
 
+# Packet counters stop at 0xFFFF until the core reset clears them
+def count_up(count):
+    return min(count + 1, COUNT_FULL)
+
+
 class PacketStatus:
     def __init__(self):
         self.pkt_ok = 0
@@ -79,14 +86,14 @@
 
     def dropped(self, outcome):
         if outcome == NOT_ERSU:
-            self.pkt_not_ersu = (self.pkt_not_ersu + 1) & 0xFFFF
+            self.pkt_not_ersu = count_up(self.pkt_not_ersu)
         elif outcome == CRC_FAIL:
-            self.pkt_crc_fail = (self.pkt_crc_fail + 1) & 0xFFFF
+            self.pkt_crc_fail = count_up(self.pkt_crc_fail)
         elif outcome == UNSUPPORTED:
-            self.pkt_unsupported = (self.pkt_unsupported + 1) & 0xFFFF
+            self.pkt_unsupported = count_up(self.pkt_unsupported)
 
     def decoded(self, bits, data_symbols):
-        self.pkt_ok = (self.pkt_ok + 1) & 0xFFFF
+        self.pkt_ok = count_up(self.pkt_ok)
         self.siga1, self.siga2 = siga_words(bits)
         self.data_symbols = data_symbols & 0xFF
 
@@ -94,3 +101,33 @@
         # Registers 0x10..0x18
         return [self.pkt_ok, self.pkt_not_ersu, self.pkt_crc_fail, self.pkt_unsupported,
                 self.siga1 & 0xFFFF, self.siga1 >> 16, self.siga2 & 0xFFFF, self.siga2 >> 16, self.data_symbols]
+
+
+def check_saturation():
+    status = PacketStatus()
+    names = ("pkt_ok", "pkt_not_ersu", "pkt_crc_fail", "pkt_unsupported")
+    events = (lambda: status.decoded([0] * SIGA_BITS, 1), lambda: status.dropped(NOT_ERSU),
+              lambda: status.dropped(CRC_FAIL), lambda: status.dropped(UNSUPPORTED))
+    failed = False
+    print("%-16s %s" % ("Counter", "Values from 0xFFFD"))
+    for name, event in zip(names, events):
+        for other in names:
+            setattr(status, other, 0)
+        setattr(status, name, COUNT_FULL - 2)
+        values = []
+        for _ in range(4):
+            event()
+            values.append(getattr(status, name))
+        moved = [other for other in names if other != name and getattr(status, other) != 0]
+        wrong = values != [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF] or moved
+        print("%-16s %s  %s" % (name, " ".join("%04X" % value for value in values), "FAIL" if wrong else "pass"))
+        failed |= bool(wrong)
+    print("SATURATION FAIL" if failed else "SATURATION PASS")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    if sys.argv[1:] == ["--check-saturation"]:
+        sys.exit(check_saturation())
+    print("usage: python3 -m ersu.format_ctrl --check-saturation")
+    sys.exit(2)
--- a/model/check.sh
+++ b/model/check.sh
@@ -12,6 +12,9 @@
 python3 -m ersu.deinterleaver --check-banks
 python3 -m ersu.viterbi --check-banks
 
+# Packet counters held at 0xFFFF
+python3 -m ersu.format_ctrl --check-saturation
+
 # Regenerated cases against the committed ones
 mkdir -p "$root/build"
 scratch=$(mktemp -d "$root/build/model_cases.XXXXXX")
