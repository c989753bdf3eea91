--- a/model/bif_model.py
+++ b/model/bif_model.py
@@ -40,11 +40,14 @@
 START_IGNORED   = 0x020
 UNDERRUN        = 0x024
 SWEEP_COUNT     = 0x028
+FULL_SCALE_LOW  = 0x02C
+FULL_SCALE_HIGH = 0x030
 FACET_GAIN      = 0x100
 PARTITION       = 0x400
 PARTITION_SIZE  = 0x100
 
 COUNTERS = (START_IGNORED, UNDERRUN, SWEEP_COUNT)
+FLAG_REGISTERS = {FULL_SCALE_LOW: 0, FULL_SCALE_HIGH: 16}
 
 
 def facet_gain_address(facet):
@@ -122,6 +125,10 @@
     return value - 0x10000 if value & 0x8000 else value
 
 
+def full_scale_beams(codes):
+    return sum(1 << beam for beam, value in enumerate(codes) if value == CODE_MAX)
+
+
 # ============================================================================
 # Sweep settings
 # ============================================================================
@@ -262,6 +269,7 @@
         self.previous_read = 0
         self.facet = 0
         self.counters = {address: 0 for address in COUNTERS}
+        self.full_scale = 0
         self.facet_gains = [UNITY_GAIN] * FACETS
         self.partitions = [Partition(self.seam_lanes) for _ in range(GROUPS)]
         self.buffered = []
@@ -290,6 +298,8 @@
             self.staged = self.staged.with_mode_word(value)
         elif address in self.counters:
             self.counters[address] = 0
+        elif address in FLAG_REGISTERS:
+            self.full_scale &= ~((value & 0xFFFF) << FLAG_REGISTERS[address])
         elif FACET_GAIN <= address < FACET_GAIN + 4 * FACETS:
             self.facet_gains[(address - FACET_GAIN) // 4] = value & 0xFFF
         elif PARTITION <= address < PARTITION + GROUPS * PARTITION_SIZE:
@@ -317,6 +327,8 @@
             return self.facet
         if address in self.counters:
             return self.counters[address]
+        if address in FLAG_REGISTERS:
+            return (self.full_scale >> FLAG_REGISTERS[address]) & 0xFFFF
         if FACET_GAIN <= address < FACET_GAIN + 4 * FACETS:
             return self.facet_gains[(address - FACET_GAIN) // 4]
         if PARTITION <= address < PARTITION + GROUPS * PARTITION_SIZE:
@@ -334,6 +346,16 @@
     def count_underruns(self, count=1):
         self.counters[UNDERRUN] = saturate(self.counters[UNDERRUN] + count)
 
+    def strobe(self, codes, same_cycle_writes=()):
+        """Take one strobe's 32 codes as the flags see them.
+
+        same_cycle_writes take effect at the edge that ends the strobe cycle,
+        so a flag that they clear and the codes set stays set.
+        """
+        for address, value in same_cycle_writes:
+            self.write(address, value)
+        self.full_scale |= full_scale_beams(codes)
+
     # ------------------------------------------------------------------------
     # Start request
     # ------------------------------------------------------------------------
@@ -344,6 +366,7 @@
         Returns the codes of every beat of the sweep as a list of 32-tuples,
         or None when the request is ignored. same_cycle_writes are register
         writes that complete in the cycle in which the request is decided.
+        The full-scale flags take every strobe of the sweep before it returns.
         """
         if not 0 <= facet < FACETS:
             raise ValueError(f"facet {facet} out of range")
@@ -369,7 +392,10 @@
         self.active_length = settings.length_word()
         self.active_mode = settings.mode_word()
         self.facet = facet
-        return self.sweep(settings, partitions, facet_gain, pixels)
+        beats = self.sweep(settings, partitions, facet_gain, pixels)
+        for codes in beats:
+            self.strobe(codes)
+        return beats
 
     # ------------------------------------------------------------------------
     # Sweep
--- a/model/test_bif_model.py
+++ b/model/test_bif_model.py
@@ -433,7 +433,7 @@
     expected = {
         0x000: 0, 0x004: 0, 0x008: 2016 << 16 | 2048, 0x00C: 128,
         0x010: 0, 0x014: 0, 0x018: 0, 0x01C: 0,
-        0x020: 0, 0x024: 0, 0x028: 0,
+        0x020: 0, 0x024: 0, 0x028: 0, 0x02C: 0, 0x030: 0,
         0x11C: 2048, 0x708: 2048, 0x728: 0, 0x740: 0, 0x744: 0, 0x748: 0,
     }
     for address, value in expected.items():
@@ -450,7 +450,7 @@
 def test_register_map():
     model = BifModel()
 
-    for address in (0x02C, 0x0FC, 0x180, 0x3FC, 0x800, 0xFFC):
+    for address in (0x034, 0x0FC, 0x180, 0x3FC, 0x800, 0xFFC):
         model.write(address, 0xFFFFFFFF)
         assert model.read(address) == 0
 
@@ -496,6 +496,120 @@
 
 
 # ============================================================================
+# Full-scale flags
+# ============================================================================
+
+def full_scale_sweep(model, gains, direction=0, pixel=255):
+    """One FIRST sweep of constant pixels at FRACTION 256, so that the beams
+    of the fresh groups take the pixel and the others zero."""
+    for beam, gain in gains.items():
+        partition_write(model, beam // 8, beam % 8, gain)
+    configure(model, columns=2, tail=16, fraction=256, direction=direction,
+              first=1)
+    return model.start(0, uniform(2, pixel))
+
+
+def test_full_scale_below_the_top():
+    model = BifModel()
+
+    # Unit gains give 4 * 255 = 1020, and 2053 gives (523515 + 256) >> 9
+    beats = full_scale_sweep(model, {16: 2053})
+    assert max(beam_codes(beats, 16)) == 1022
+    assert max(beam_codes(beats, 17)) == 1020
+    assert model.read(0x02C) == 0
+    assert model.read(0x030) == 0
+
+
+def test_full_scale_exact_and_clamped():
+    model = BifModel()
+
+    # 2054 gives (523770 + 256) >> 9 = 1023 without the clamp, 4095 gives
+    # 2040 clamped to 1023
+    beats = full_scale_sweep(model, {16: 2054, 23: 4095})
+    assert max(beam_codes(beats, 16)) == 1023
+    assert max(beam_codes(beats, 23)) == 1023
+    assert model.read(0x030) == 0x0081
+    assert model.read(0x02C) == 0
+
+
+def test_full_scale_beams_15_16_31():
+    model = BifModel()
+
+    full_scale_sweep(model, {15: 4095, 16: 4095, 31: 4095})
+    assert model.read(0x02C) == 0
+    assert model.read(0x030) == 0x8001
+
+    # DIRECTION 1 routes the fresh shares to beams 0 to 15
+    full_scale_sweep(model, {}, direction=1)
+    assert model.read(0x02C) == 0x8000
+    assert model.read(0x030) == 0x8001
+
+
+def test_full_scale_clear_in_part():
+    model = BifModel()
+    full_scale_sweep(model, {0: 4095, 7: 4095, 15: 4095}, direction=1)
+    full_scale_sweep(model, {16: 4095, 23: 4095, 31: 4095})
+    assert model.read(0x02C) == 0x8081
+    assert model.read(0x030) == 0x8081
+
+    model.write(0x02C, 0x0081)
+    assert model.read(0x02C) == 0x8000
+    assert model.read(0x030) == 0x8081
+
+    # Bits 31..16 of the write are not flags
+    model.write(0x030, 0xFFFF0000)
+    assert model.read(0x030) == 0x8081
+    model.write(0x030, 0x12381)
+    assert model.read(0x030) == 0x8000
+    model.write(0x02C, 0)
+    assert model.read(0x02C) == 0x8000
+
+    model.write(0x02C, 0xFFFFFFFF)
+    model.write(0x030, 0xFFFF)
+    assert model.read(0x02C) == 0
+    assert model.read(0x030) == 0
+
+
+def test_full_scale_stays_until_cleared():
+    model = BifModel()
+    full_scale_sweep(model, {31: 4095})
+    full_scale_sweep(model, {31: 2048})
+    assert model.read(0x030) == 0x8000
+
+
+def test_full_scale_set_wins():
+    model = BifModel()
+    top = (0,) * 3 + (1023,) + (0,) * 12 + (1023,) + (0,) * 15
+    below = (1022,) * 32
+
+    model.strobe(top)
+    assert model.read(0x02C) == 0x0008
+    assert model.read(0x030) == 0x0001
+
+    # Set and clear at one edge leave the flag set
+    model.strobe(top, same_cycle_writes=[(0x02C, 0xFFFF), (0x030, 0x0001)])
+    assert model.read(0x02C) == 0x0008
+    assert model.read(0x030) == 0x0001
+
+    # A clear meeting a strobe below full scale wins
+    model.strobe(below, same_cycle_writes=[(0x02C, 0x0008)])
+    assert model.read(0x02C) == 0
+    assert model.read(0x030) == 0x0001
+
+
+def test_full_scale_core_reset():
+    model = BifModel()
+    full_scale_sweep(model, {15: 4095, 31: 4095}, direction=1)
+    full_scale_sweep(model, {})
+    assert model.read(0x02C) == 0x8000
+    assert model.read(0x030) == 0x8000
+
+    model.reset()
+    assert model.read(0x02C) == 0
+    assert model.read(0x030) == 0
+
+
+# ============================================================================
 # Command line
 # ============================================================================
 
