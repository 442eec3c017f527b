--- a/model/tfa_model.py
+++ b/model/tfa_model.py
@@ -23,6 +23,8 @@
 STATUS_SLOT_ERROR = 16
 STATUS_TIMEOUT = 32
 
+CAUSE_VALID = 1 << 31
+
 REG_ID = 0x00
 REG_CONTROL = 0x01
 REG_STATUS = 0x02
@@ -46,6 +48,8 @@
 REG_TABLE_ADDR = 0x14
 REG_TABLE_DATA_HI = 0x15
 REG_TABLE_DATA = 0x16
+REG_ABORT_CAUSE = 0x17
+REG_ABORT_LEVEL = 0x18
 REG_LIMIT0 = 0x20
 
 # plain settings: address, width, reset value
@@ -250,6 +254,8 @@
 
         self.running = False
         self.aborted = False
+        self.cause = 0
+        self.cause_level = 0
         self.sticky = 0
         self.overrun_count = 0
         self.point_index = 0
@@ -286,6 +292,8 @@
             self.comp_en = (data >> 4) & 1
             if data & CONTROL_ABORT_CLEAR:
                 self.aborted = False
+                self.cause = 0
+                self.cause_level = 0
             if data & CONTROL_STOP:
                 if self.running or self.pending:
                     self.pending = ("stop",)
@@ -328,6 +336,10 @@
             return self.channels
         if address == REG_GAIN:
             return self.gain
+        if address == REG_ABORT_CAUSE:
+            return self.cause
+        if address == REG_ABORT_LEVEL:
+            return self.cause_level
         if address == REG_TABLE_ADDR:
             return (self.table_select << 8) | self.table_index
         if address == REG_TABLE_DATA:
@@ -359,9 +371,9 @@
         self.cycle += 1
         self.stream_cycle += 1
         samples = [signed(data >> (24 * lane), 24) for lane in range(4)]
-        for lane, value in enumerate(samples):
-            if abs(value) > self.registers[REG_LIMIT0 + 4 * slot + lane] and not self.aborted:
-                self.abort()
+        over = [lane for lane, value in enumerate(samples) if abs(value) > self.registers[REG_LIMIT0 + 4 * slot + lane]]
+        if over and not self.aborted:
+            self.abort(sum(1 << (4 * slot + lane) for lane in over), max(abs(samples[lane]) for lane in over))
         if slot != self.expected_slot:
             self.sticky |= STATUS_SLOT_ERROR
             self.frame.kept = False
@@ -372,8 +384,10 @@
         if slot == 3:
             self.arrive()
 
-    def abort(self):
+    def abort(self, channels, level):
         self.aborted = True
+        self.cause = CAUSE_VALID | channels
+        self.cause_level = level
         self.running = False
         self.gain = 0
         self.pending = None
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -142,6 +142,39 @@
                                                                                  1 << 17))
 
 
+def test_abort_cause():
+    def beat(samples):
+        return sum((value & 0xFFFFFF) << (24 * lane) for lane, value in enumerate(samples))
+
+    model = tm.TfaModel()
+    assert model.read(tm.REG_ABORT_CAUSE) == 0 and model.read(tm.REG_ABORT_LEVEL) == 0
+    for channel, limit in ((4, 0x100000), (6, 0x7FFFFF), (7, 0x200000), (9, 0x010000)):
+        model.write(tm.REG_LIMIT0 + channel, limit)
+
+    # beats within their limits, then channels 4 and 7 over in one beat; channel 5 is larger but within its limit
+    model.beat(0, beat([0x7FFFFF, -0x7FFFFF, 0, 0]))
+    model.beat(1, beat([-0x100000, 0x400000, -0x7FFFFF, 0]))
+    assert model.read(tm.REG_ABORT_CAUSE) == 0 and not model.aborted
+    model.beat(1, beat([0x100001, 0x7FFFFE, 0, -0x300000]))
+    assert model.read(tm.REG_ABORT_CAUSE) == tm.CAUSE_VALID | 0x0090
+    assert model.read(tm.REG_ABORT_LEVEL) == 0x300000
+
+    # later over-limit beats and writes to either register change nothing
+    model.beat(2, beat([0, -0x020000, 0, 0]))
+    model.write(tm.REG_ABORT_CAUSE, 0xFFFFFFFF)
+    model.write(tm.REG_ABORT_LEVEL, 0)
+    assert model.read(tm.REG_ABORT_CAUSE) == tm.CAUSE_VALID | 0x0090
+    assert model.read(tm.REG_ABORT_LEVEL) == 0x300000
+
+    # ABORT_CLEAR clears both, and the next abort loads them again: -2^23 trips a limit of 0x7FFFFF
+    model.write(tm.REG_CONTROL, tm.CONTROL_ABORT_CLEAR)
+    assert model.read(tm.REG_ABORT_CAUSE) == 0 and model.read(tm.REG_ABORT_LEVEL) == 0
+    model.beat(1, beat([0, 0, -0x800000, 0]))
+    assert model.read(tm.REG_ABORT_CAUSE) == tm.CAUSE_VALID | 0x0040
+    assert model.read(tm.REG_ABORT_LEVEL) == 0x800000
+    assert model.status() & tm.STATUS_ABORTED
+
+
 def test_cases_match_model():
     for name in CASE_NAMES:
         faults = tm.compare_case(os.path.join(CASE_DIR, name))
