diff -ru -x __pycache__ a/model/fpi_regs.py b/model/fpi_regs.py
--- a/model/fpi_regs.py
+++ b/model/fpi_regs.py
@@ -30,8 +30,10 @@
     "DROPPED_WORDS": 0x013,
     "UNDERRUNS": 0x014,
     "FRAMES": 0x015,
+    "SKEW_LOAD": 0x016,
 }
 NAME = {address: name for name, address in ADDRESS.items()}
+WRITE_ONLY = ("SKEW_LOAD",)
 COEF_FIRST = 0x100
 COEF_LAST = 0x1FF
 
@@ -113,6 +115,9 @@
         elif name == "SKEW_CTRL":
             self.skew.enable = bool(data & 1)
             self.skew.gain = (data >> 8) & 0xFF
+        elif name == "SKEW_LOAD":
+            # Land the load on the half edge between two steps
+            self.skew.load(data)
         elif name is not None and name.startswith("TRIM_A"):
             self.trim_a[address - ADDRESS["TRIM_A0"]] = to_signed(data, COEF_BITS)
 
@@ -130,7 +135,7 @@
     def read(self, address):
         address &= 0xFFF
         name = NAME.get(address)
-        if name is None:
+        if name is None or name in WRITE_ONLY:
             return 0
         if name == "ID":
             return ID_VALUE
@@ -160,5 +165,7 @@
         return [list(self.trim_a) if lane % 2 == 0 else odd for lane in range(LANES)]
 
     def snapshot(self):
-        return {address: self.read(address) for address in sorted(NAME)}
+        # Leave write-only registers out, since they hold nothing that a read returns
+        readable = [address for address in sorted(NAME) if NAME[address] not in WRITE_ONLY]
+        return {address: self.read(address) for address in readable}
 
diff -ru -x __pycache__ a/model/fpi_signal.py b/model/fpi_signal.py
--- a/model/fpi_signal.py
+++ b/model/fpi_signal.py
@@ -13,6 +13,7 @@
 TRIM_SHIFT = 13
 
 ACC_BITS = 20
+LOAD_BITS = 16
 GAIN_SHIFT = 8
 DELAY_SHIFT = 8
 UNIT_TAP = 4096
@@ -190,6 +191,11 @@
     return min(max(acc + skew_step(error, gain), low), high)
 
 
+def preset(word):
+    """Integrator value for a SKEW_LOAD write: {wdata[15:0], 4'b0000}, signed, no clamp."""
+    return to_signed(word << (ACC_BITS - LOAD_BITS), ACC_BITS)
+
+
 def fractional_delay(acc):
     return acc >> DELAY_SHIFT
 
@@ -224,6 +230,17 @@
             self.acc = integrate(self.acc, self.error, self.gain)
         return self.acc
 
+    def load(self, word, step_error=None):
+        """Load the integrator from SKEW_LOAD on one half edge, whatever enable is.
+
+        Give step_error when that edge is also a step. The word is then captured but not added,
+        because the load wins.
+        """
+        if step_error is not None:
+            self.error = to_signed(step_error, 16)
+        self.acc = preset(word)
+        return self.acc
+
     @property
     def delay(self):
         return fractional_delay(self.acc)
diff -ru -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -468,7 +468,7 @@
 
     # Writes to read-only and unlisted addresses change nothing
     registers = RegisterBlock(TAPS)
-    for address in (0x000, 0x004, 0x006, 0x00C, 0x010, 0x015, 0x016, 0x0FF, 0x200, 0xFFF):
+    for address in (0x000, 0x004, 0x006, 0x00C, 0x010, 0x015, 0x0FF, 0x200, 0xFFF):
         registers.write(address, 0xFFFFFFFF)
     check_reset_reads(registers)
 
@@ -554,6 +554,235 @@
     assert registers.read(ADDRESS["TRIM_B0"]) == d0 & 0xFFFFFFFF
 
 
+# Integrator preset
+
+ACC_HIGH = (1 << 19) - 1
+ACC_LOW = -(1 << 19)
+
+
+def signed_word(word):
+    return word - (1 << 32) if word >> 31 else word
+
+
+def specified_taps(acc_word):
+    """Odd-lane taps from a SKEW_ACC read, by the integer formulas of the interface specification."""
+    m = ((acc_word >> 8) & 0xFFF) - (0x1000 if acc_word & 0x80000 else 0)
+    q = (m * (m - 4096)) >> 12
+    a = q - 8192
+    d1 = (a * (m - 4096)) >> 13
+    d2 = -((a * m) >> 13)
+    d0 = -((((q * (m - 8192)) >> 13) * 1365) >> 12)
+    d3 = (((q * (m + 4096)) >> 13) * 1365) >> 12
+    return [d0, d1, d2, d3]
+
+
+def trim_b_reads(registers):
+    return [signed_word(registers.read(ADDRESS[f"TRIM_B{i}"])) for i in range(4)]
+
+
+def run_loop(registers, gain, errors):
+    registers.write(ADDRESS["SKEW_CTRL"], 1 | gain << 8)
+    for error in errors:
+        registers.skew.quarter(error)
+    registers.write(ADDRESS["SKEW_CTRL"], gain << 8)
+
+
+ROUND_TRIPS = [("positive m", 128, [1000] * 10 + [37]),
+               ("negative m", 200, [-3001] * 7),
+               ("large positive m", 255, [32767] * 15 + [1234]),
+               ("large negative m", 255, [-32768] * 16 + [77]),
+               ("high limit", 255, [32767] * 17),
+               ("low limit", 255, [-32768] * 17),
+               ("m = 8", 128, [2048] * 2)]
+
+
+def check_round_trip(gain, errors, restore_word):
+    registers = RegisterBlock(TAPS)
+    run_loop(registers, gain, errors)
+    saved = registers.read(ADDRESS["SKEW_ACC"])
+    taps = trim_b_reads(registers)
+
+    # Restore after a core reset, with the loop disabled
+    registers.reset_core()
+    assert registers.read(ADDRESS["SKEW_ACC"]) == 0
+    assert trim_b_reads(registers) == [0, 4096, 0, 0]
+    registers.write(ADDRESS["SKEW_LOAD"], restore_word(saved))
+    restored = registers.read(ADDRESS["SKEW_ACC"])
+    assert restored == saved & ~0xF, (hex(saved), hex(restored))
+    assert (restored >> 8) & 0xFFF == (saved >> 8) & 0xFFF
+    assert trim_b_reads(registers) == taps
+
+    # Save the restored value again and read it back bit for bit
+    registers.write(ADDRESS["SKEW_LOAD"], 0)
+    registers.write(ADDRESS["SKEW_LOAD"], restore_word(restored))
+    assert registers.read(ADDRESS["SKEW_ACC"]) == restored
+
+    # Add a later word once, from the loaded value and away from the limits
+    acc = signed_word(restored)
+    error = 300 if acc < 0 else -300
+    registers.write(ADDRESS["SKEW_CTRL"], 1 | 64 << 8)
+    registers.skew.quarter(error)
+    assert registers.read(ADDRESS["SKEW_ACC"]) == (acc + skew_step(error, 64)) & 0xFFFFFFFF
+    return saved, restored
+
+
+def test_skew_load_round_trip():
+    for label, gain, errors in ROUND_TRIPS:
+        saved, restored = check_round_trip(gain, errors, lambda word: word >> 4)
+        m = signed_word(restored) >> 8
+        print(f"  {label}: SKEW_ACC 0x{saved:08X}, restored 0x{restored:08X}, m = {m}")
+
+    # Writing back the whole SKEW_ACC word must not restore m
+    fails(check_round_trip, 128, [2048] * 2, lambda word: word)
+    fails(check_round_trip, 255, [32767] * 15 + [1234], lambda word: word >> 8)
+
+
+# Integrator start, gain, error words, load word, step error on the load's edge, acc after it
+LIMIT_LOADS = [("high", 255, [32767] * 17, 0x0000, 502, 0),
+               ("high", 255, [32767] * 17, 0x8000, 502, ACC_LOW),
+               ("high", 255, [32767] * 17, 0xFF00, 502, -4096),
+               ("low", 255, [-32768] * 17, 0x7FFF, -502, 524272),
+               ("low", 255, [-32768] * 17, 0x0000, -502, 0),
+               ("low", 255, [-32768] * 17, 0x0100, -32768, 4096)]
+
+
+def check_limit_loads(load):
+    for limit, gain, errors, word, step_error, expected in LIMIT_LOADS:
+        loop = SkewLoop()
+        loop.enable = True
+        loop.gain = gain
+        for error in errors:
+            loop.quarter(error)
+        assert loop.acc == (ACC_HIGH if limit == "high" else ACC_LOW)
+
+        # Load on a step edge, then step once more
+        load(loop, word, step_error)
+        assert loop.acc == expected, (limit, hex(word), loop.acc)
+        assert loop.error == step_error
+        loop.quarter(1000)
+        after = min(max(expected + skew_step(1000, gain), ACC_LOW), ACC_HIGH)
+        assert loop.acc == after, (limit, hex(word))
+
+
+def load_after_step(loop, word, step_error):
+    loop.load(word)
+    loop.acc = integrate(loop.acc, step_error, loop.gain)
+
+
+def clamp_unsigned_load(loop, word, step_error):
+    loop.error = step_error
+    loop.acc = min(max((word & 0xFFFF) << 4, ACC_LOW), ACC_HIGH)
+
+
+def test_skew_load_at_limits():
+    check_limit_loads(lambda loop, word, step_error: loop.load(word, step_error=step_error))
+    print(f"  {len(LIMIT_LOADS)} loads at the limits with a step on the load's edge")
+    fails(check_limit_loads, lambda loop, word, step_error: loop.quarter(step_error))
+    fails(check_limit_loads, load_after_step)
+    fails(check_limit_loads, clamp_unsigned_load)
+
+
+def check_enabled_loads(load):
+    errors = [700, -1200, 900, 400]
+    start = SkewLoop()
+    start.enable = True
+    start.gain = 96
+    start.quarter(2500)
+    results = {}
+    for edge in ("before", "on", "after"):
+        loop = SkewLoop()
+        loop.enable, loop.gain, loop.acc = True, 96, start.acc
+        loop.quarter(errors[0])
+        if edge == "before":
+            loop.load(0x1234)
+            loop.quarter(errors[1])
+        elif edge == "on":
+            load(loop, 0x1234, errors[1])
+        else:
+            loop.quarter(errors[1])
+            loop.load(0x1234)
+        for error in errors[2:]:
+            loop.quarter(error)
+        results[edge] = loop.acc
+
+    # Only a load on the step edge drops that edge's word
+    later = sum(skew_step(e, 96) for e in errors[2:])
+    assert results["before"] == 0x12340 + skew_step(errors[1], 96) + later
+    assert results["on"] == 0x12340 + later
+    assert results["after"] == 0x12340 + later
+    return results
+
+
+def test_skew_load_between_steps():
+    # Load with the loop enabled on each half edge of one quarter period
+    results = check_enabled_loads(lambda loop, word, step_error: loop.load(word, step_error=step_error))
+    for edge, acc in results.items():
+        print(f"  loaded with the loop enabled, {edge} the step edge: acc = {acc}")
+    fails(check_enabled_loads, load_after_step)
+
+    # Load whatever enable is
+    loop = SkewLoop()
+    loop.load(0x0ABC)
+    assert loop.acc == 0xABC0 and not loop.enable
+
+
+# SKEW_LOAD write data, SKEW_ACC read after it, fractional delay m
+LOAD_WORDS = [(0x0000_8000, 0xFFF8_0000, -2048), (0xFFFF_8000, 0xFFF8_0000, -2048),
+              (0x0000_7FFF, 0x0007_FFF0, 2047), (0x7FFF_7FFF, 0x0007_FFF0, 2047),
+              (0x0000_FF00, 0xFFFF_F000, -16), (0x0000_FFFF, 0xFFFF_FFF0, -1),
+              (0x0000_0800, 0x0000_8000, 128), (0x0000_0001, 0x0000_0010, 0),
+              (0x0001_0000, 0x0000_0000, 0)]
+
+
+def write_load(registers, word):
+    registers.write(ADDRESS["SKEW_LOAD"], word)
+
+
+def check_load_words(load):
+    registers = RegisterBlock(TAPS)
+    for enable in (0, 1):
+        registers.write(ADDRESS["SKEW_CTRL"], enable | 255 << 8)
+        for word, acc_read, m in LOAD_WORDS:
+            load(registers, word)
+            assert registers.read(ADDRESS["SKEW_ACC"]) == acc_read, hex(word)
+            assert registers.skew.delay == m, hex(word)
+            assert registers.read(ADDRESS["SKEW_LOAD"]) == 0
+
+    # Clear the integrator on a core reset
+    registers.reset_core()
+    assert registers.read(ADDRESS["SKEW_ACC"]) == 0
+    assert registers.trims() == [list(RESET_TRIM)] * 8
+
+
+def test_skew_load_extremes():
+    check_load_words(write_load)
+    print(f"  {len(LOAD_WORDS)} SKEW_LOAD words, loop disabled and enabled")
+    fails(check_load_words, lambda registers, word: setattr(registers.skew, "acc", (word & 0xFFFF) << 4))
+    fails(check_load_words, lambda registers, word: setattr(registers.skew, "acc",
+                                                            min((word & 0xFFFF) << 4, ACC_HIGH)))
+
+
+def check_load_taps(load, words):
+    registers = RegisterBlock(TAPS)
+    for word in words:
+        load(registers, word)
+        expected_acc = (word & 0xFFFF) << 4
+        expected_acc -= (1 << 20) if expected_acc >> 19 else 0
+        acc_word = registers.read(ADDRESS["SKEW_ACC"])
+        assert acc_word == expected_acc & 0xFFFFFFFF, hex(word)
+        taps = specified_taps(acc_word)
+        assert trim_b_reads(registers) == taps, hex(word)
+        assert registers.trims() == [[0, 4096, 0, 0], taps] * 4, hex(word)
+
+
+def test_skew_load_taps():
+    rng = random.Random(8)
+    words = [w for w, _, _ in LOAD_WORDS] + [rng.getrandbits(32) for _ in range(500)]
+    check_load_taps(write_load, words)
+    print(f"  odd-lane taps after {len(words)} loads match the specified formulas")
+    fails(check_load_taps, lambda registers, word: write_load(registers, word << 4), words)
+
+
 # TAPS from the RTL package
 
 def check_taps_text(text, expected):
