diff -ruN a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py	2026-12-20 09:01:46.925243023 +0000
+++ b/model/cfr_model.py	2026-12-20 09:02:02.662875615 +0000
@@ -24,6 +24,7 @@
 ADDR_SYMBOL_CYCLES = 0x02C
 ADDR_STALL_CYCLES = 0x030
 ADDR_SYMBOL_PEAKS = 0x034
+ADDR_LAST_SYMBOL = 0x038
 ADDR_TABLE_CENTER = 0x040
 ADDR_SCHEDULE = 0x400
 ADDR_TABLE = 0x8000
@@ -46,6 +47,11 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def last_symbol_value(sym_num, table):
+    """LAST_SYMBOL of a processed symbol: VALID, its table and its number."""
+    return 0x10000 | (table << 8) | sym_num
+
+
 def table_address(table, coefficient):
     return ADDR_TABLE + 0x1000 * table + 4 * coefficient
 
@@ -215,6 +221,7 @@
         self.framing_errors = 0
         self.dropped_peaks = 0
         self.symbol_peaks = 0
+        self.last_symbol = 0
         self.schedule = [0] * FRAME_SYMBOLS
 
     @property
@@ -257,7 +264,7 @@
         if addr == ADDR_DROPPED_PEAKS:
             self.dropped_peaks = 0
             return True
-        if addr in (ADDR_ID, ADDR_LANES, ADDR_SYMBOL_CYCLES, ADDR_STALL_CYCLES, ADDR_SYMBOL_PEAKS):
+        if addr in (ADDR_ID, ADDR_LANES, ADDR_SYMBOL_CYCLES, ADDR_STALL_CYCLES, ADDR_SYMBOL_PEAKS, ADDR_LAST_SYMBOL):
             return True
         if ADDR_TABLE_CENTER <= addr <= ADDR_TABLE_CENTER + 12:
             self.table_center[(addr - ADDR_TABLE_CENTER) >> 2] = data & 0xFFF
@@ -297,6 +304,8 @@
             return None, True
         if addr == ADDR_SYMBOL_PEAKS:
             return self.symbol_peaks, True
+        if addr == ADDR_LAST_SYMBOL:
+            return self.last_symbol, True
         if ADDR_TABLE_CENTER <= addr <= ADDR_TABLE_CENTER + 12:
             return self.table_center[(addr - ADDR_TABLE_CENTER) >> 2], True
         if ADDR_SCHEDULE <= addr < ADDR_SCHEDULE + 4 * FRAME_SYMBOLS:
@@ -439,6 +448,7 @@
         for iteration, count in enumerate(symbol.peak_counts()):
             peaks |= count << (8 * iteration)
         registers.symbol_peaks = peaks
+        registers.last_symbol = last_symbol_value(symbol.sym_num, symbol.table)
 
     def run(self, beats, operations=()):
         pending = sorted(operations, key=lambda operation: operation[0])
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-20 09:01:46.925630930 +0000
+++ b/model/make_cases.py	2026-12-20 09:02:29.225501130 +0000
@@ -8,9 +8,9 @@
 
 import pulse_tables
 from cfr_model import (ADDR_DROPPED_PEAKS, ADDR_FRAMING_ERRORS, ADDR_ID, ADDR_ITERATIONS, ADDR_LANES,
-                       ADDR_SCHEDULE, ADDR_STALL_CYCLES, ADDR_STATUS, ADDR_SYMBOL_CYCLES, ADDR_SYMBOL_PEAKS,
-                       ADDR_TABLE_CENTER, ADDR_THRESHOLD, ADDR_WINDOW, D, FRAME_SYMBOLS, SAMPLES, GannetModel,
-                       cyclic_prefix, pack_coefficient, symbol_length, table_address)
+                       ADDR_LAST_SYMBOL, ADDR_SCHEDULE, ADDR_STALL_CYCLES, ADDR_STATUS, ADDR_SYMBOL_CYCLES,
+                       ADDR_SYMBOL_PEAKS, ADDR_TABLE_CENTER, ADDR_THRESHOLD, ADDR_WINDOW, D, FRAME_SYMBOLS, SAMPLES,
+                       GannetModel, cyclic_prefix, pack_coefficient, symbol_length, table_address)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_DIR = os.path.join(ROOT, "tests", "cases")
@@ -529,9 +529,10 @@
     Refused writes (pslverr, value kept): ITERATIONS 5 to 8 and 0xFFFFFFFF;
     WINDOW 0 to 3, 65, 127, 128 and 0x80000010; THRESHOLDn 0x10000 and
     0xFFFFFFFF. Unmapped addresses answer pslverr on write and read (read data
-    0). Writes to read-only registers are ignored and answered OKAY. Bits outside
-    a field are ignored on write and read as 0. Every SCHEDULE entry is read at
-    its reset value first. Four-lane build, any rate.
+    0). Writes to read-only registers are ignored and answered OKAY, and
+    LAST_SYMBOL reads 0 before any symbol. Bits outside a field are ignored on
+    write and read as 0. Every SCHEDULE entry is read at its reset value first.
+    Four-lane build, any rate.
     """
     case = Case("range", seed=9)
     setup = case.setup
@@ -557,10 +558,10 @@
         for value in (0x10000, 0xFFFFFFFF):
             setup.write(ADDR_THRESHOLD + 4 * index, value)
             setup.read(ADDR_THRESHOLD + 4 * index)
-    for addr in (0x038, 0x03C, 0x050, 0x3FC, 0x400 + 4 * FRAME_SYMBOLS, 0x7FFC, 0xC000, 0xFFFC):
+    for addr in (0x03C, 0x050, 0x3FC, 0x400 + 4 * FRAME_SYMBOLS, 0x7FFC, 0xC000, 0xFFFC):
         setup.write(addr, 0x12345678)
         setup.read(addr)
-    for addr in (ADDR_ID, ADDR_LANES):
+    for addr in (ADDR_ID, ADDR_LANES, ADDR_LAST_SYMBOL):
         setup.write(addr, 0)
         setup.read(addr)
     setup.write(ADDR_SCHEDULE + 4 * (FRAME_SYMBOLS - 1), 0xFFFFFFFF)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 09:01:46.926178437 +0000
+++ b/model/test_model.py	2026-12-20 09:02:10.919039043 +0000
@@ -3,7 +3,8 @@
 import numpy as np
 
 import pulse_tables
-from cfr_model import (ADDR_FRAMING_ERRORS, ADDR_STATUS, D, SAMPLES, GannetModel, apply_peak, cordic_vector,
+from cfr_model import (ADDR_FRAMING_ERRORS, ADDR_ITERATIONS, ADDR_LAST_SYMBOL, ADDR_SCHEDULE, ADDR_STATUS,
+                       ADDR_SYMBOL_PEAKS, ADDR_THRESHOLD, D, SAMPLES, GannetModel, apply_peak, cordic_vector,
                        excess_scale, expand_pulse, scan, symbol_length)
 
 
@@ -93,6 +94,38 @@
     assert (words[gap + 50:] == (1 << 16) | 1).all()
 
 
+def symbol_beats(sym_num, peak_at=None):
+    beats = [(1 if k == 0 else 0, sym_num, 100, -100) for k in range(symbol_length(sym_num))]
+    if peak_at is not None:
+        beats[-SAMPLES + peak_at] = (0, sym_num, 20000, 0)
+    return beats
+
+
+def test_last_symbol():
+    model = GannetModel()
+    model.write(ADDR_THRESHOLD, 10000)
+    model.write(ADDR_ITERATIONS, 1)
+    model.write(ADDR_SCHEDULE + 4 * 3, 2)
+    model.write(ADDR_SCHEDULE + 4 * 4, 0x101)
+    assert model.read(ADDR_LAST_SYMBOL) == (0, True)
+
+    # only processed symbols move it, together with the figures
+    steps = [(3, 0x10203, 1), (4, 0x10203, 1), (200, 0x10203, 1), (5, 0x10005, 0)]
+    for sym_num, value, peaks in steps:
+        model.run(symbol_beats(sym_num, 700 if sym_num == 3 else None))
+        assert model.read(ADDR_LAST_SYMBOL) == (value, True), sym_num
+        assert model.read(ADDR_SYMBOL_PEAKS) == (peaks, True), sym_num
+
+    # writes are ignored, ITERATIONS of 0 leaves it, rst_n clears it
+    assert model.write(ADDR_LAST_SYMBOL, 0xFFFFFFFF)
+    assert model.read(ADDR_LAST_SYMBOL) == (0x10005, True)
+    model.write(ADDR_ITERATIONS, 0)
+    model.run(symbol_beats(6))
+    assert model.read(ADDR_LAST_SYMBOL) == (0x10005, True)
+    model.reset_core()
+    assert model.read(ADDR_LAST_SYMBOL) == (0, True)
+
+
 if __name__ == "__main__":
     for name, function in sorted(globals().items()):
         if name.startswith("test_"):
diff -ruN a/tests/cases/range/setup.hex b/tests/cases/range/setup.hex
--- a/tests/cases/range/setup.hex	2026-12-20 09:01:46.934175322 +0000
+++ b/tests/cases/range/setup.hex	2026-12-20 09:02:30.624199144 +0000
@@ -1225,8 +1225,6 @@
 3 001c 00002710
 2 001c ffffffff
 3 001c 00002710
-2 0038 12345678
-4 0038 00000000
 2 003c 12345678
 4 003c 00000000
 2 0050 12345678
@@ -1245,6 +1243,8 @@
 3 0000 47434652
 1 000c 00000000
 3 000c 00000004
+1 0038 00000000
+3 0038 00000000
 1 062c ffffffff
 3 062c 00000103
 1 062c 00000000
