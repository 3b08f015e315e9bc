diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -50,9 +50,31 @@
            by 7 dB with very large steps, so that its sums wrap and its
            saturations act
 lone       channel 5 only (64-QAM, 147 symbols), the others disabled
+freeze     all eight, 247 symbols each, with up to four ranges of frozen
+           symbols on channels 1 to 7 (release 1.3); channel 1 is frozen
+           from its enable, channel 3 to its end, and channel 6 is frozen
+           through a noise burst, so its MSE restart waits for the clear
 =========  ===============================================================
 
 A channel that decides no symbol never writes its coefficients, so its lines
 in ``coef.hex`` are zero and must not be compared. Its line in ``final.hex``
 is its reset mse, zero. After a symbol that triggers an MSE restart, the
 coefficients are those written by that symbol's pass and the mse is zero.
+
+The model takes a channel's frozen symbols as ranges of symbol numbers
+counted from the enable start. A frozen symbol updates with a zero error and
+takes no MSE restart. The testbench holds a channel in front of each end of a
+range by withholding samples, so the ``freeze`` case has four more files:
+
+==============  ==================================================================
+file            contents
+==============  ==================================================================
+``freeze.hex``  line ``8c + 2r``: first frozen symbol of range r of channel c,
+                line ``8c + 2r + 1``: the first symbol after it; 0xFFFF for an
+                unused range, and as the end of a range that lasts to the end
+``frozen.hex``  line ``(4c + r) * 48 + t``: coefficient held through range r, in
+                the order of ``coef.hex``
+``need.hex``    line ``c * ND + n``: the number of samples that symbol n needs
+``state.hex``   line ``c * ND + n``: after symbol n, bit 17 the MSE restart, and
+                otherwise lock in bit 16 and mse in bits 15:0
+==============  ==================================================================
diff -ru a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -182,12 +182,33 @@
                 if any(symbols[n].restart and symbols[n].lock for n in range(len(symbols))))
             check(locked_then_restarted >= 1, "restart: no channel restarts from lock")
 
+        if case.name == "freeze":
+            check_freeze(case)
+
         if case.name == "lone":
             check(len(active) == 1, "lone: %d channels enabled" % len(active))
             check(all(len(symbols) == 0 for plan, symbols in zip(case.plans, case.symbols) if plan is None),
                   "lone: a disabled channel decides")
 
 
+def check_freeze(case):
+    for channel, (plan, symbols) in enumerate(zip(case.plans, case.symbols)):
+        if not plan.frozen:
+            continue
+        free, _ = run_channel(plan.config, plan.samples())
+        check(any(a.perr != b.perr or a.code_i != b.code_i or a.code_q != b.code_q for a, b in zip(free, symbols)),
+              "freeze channel %d: its outputs do not depend on the freeze" % channel)
+        for first, end in plan.symbol_ranges():
+            inside = symbols[first:end]
+            check(not any(symbol.restart for symbol in inside), "freeze channel %d restarts in %d to %d" % (channel, first, end))
+            if end < len(symbols) and plan.config.settle > 1:
+                held = symbols[end - 1].mse > plan.config.restart_thr
+                check(symbols[end].restart == held, "freeze channel %d: the clear at %d takes no held restart" % (channel, end))
+    burst = case.symbols[6]
+    check(any(symbol.mse > case.plans[6].config.restart_thr for symbol in burst[130:185]) and burst[185].restart,
+          "freeze channel 6: no restart held off by the freeze")
+
+
 def check_window_rule():
     # A channel decides exactly the symbols whose two windows its samples fill
     link = gen_vectors.qam64(60, 401, 0.3, 0, []).link
diff -ru a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -13,6 +13,8 @@
 import sys
 import time
 
+import numpy as np
+
 from channel_sim import Link
 from orsay_model import (Config, MODE_256QAM, MODE_64QAM, coefficient_words,
                          expect_word, run_channel)
@@ -26,12 +28,40 @@
 RESTART_THR_64 = 4800
 
 
+# Adaptation freeze: ranges per channel in freeze.hex, and the value of an unused field
+FREEZE_RANGES = 4
+NO_SYMBOL = 0xFFFF
+
+
 class Plan:
-    """One enabled channel of a case: its link and its register settings."""
+    """One enabled channel of a case: its link, its register settings and its frozen symbols."""
 
-    def __init__(self, link, config):
+    def __init__(self, link, config, frozen=(), burst=None):
         self.link = link
         self.config = config
+        self.frozen = list(frozen)
+        self.burst = burst
+
+    def samples(self):
+        samples = self.link.run()
+        if self.burst is not None:
+            samples = noise_burst(samples, *self.burst)
+        return samples
+
+    def symbol_ranges(self):
+        return [(first, NO_SYMBOL if end is None else end) for first, end in self.frozen]
+
+
+def noise_burst(samples, first, end, sigma, seed):
+    """Gaussian noise of sigma (input LSBs) added to samples first to end - 1."""
+    generator = np.random.RandomState(seed)
+    noisy = list(samples)
+    for k in range(first, end):
+        sample_i, sample_q = noisy[k]
+        sample_i += sigma * generator.standard_normal()
+        sample_q += sigma * generator.standard_normal()
+        noisy[k] = (int(np.clip(np.floor(sample_i + 0.5), -512, 511)), int(np.clip(np.floor(sample_q + 0.5), -512, 511)))
+    return noisy
 
 
 def step_register(rate):
@@ -39,20 +69,21 @@
 
 
 def qam256(symbols, seed, phase, offset_ppm, echoes, rate=2.4, rolloff=0.12, snr_db=36.0, gain_db=0.0,
-           **registers):
+           frozen=(), burst=None, **registers):
     link = Link(mode=MODE_256QAM, symbols=symbols, samples_per_symbol=rate, offset_ppm=offset_ppm,
                 phase=phase, echoes=echoes, rolloff=rolloff, snr_db=snr_db, carrier_deg=1.5,
                 gain_db=gain_db, seed=seed)
-    return Plan(link, Config(mode=MODE_256QAM, step=step_register(rate), **registers))
+    return Plan(link, Config(mode=MODE_256QAM, step=step_register(rate), **registers), frozen, burst)
 
 
-def qam64(symbols, seed, phase, offset_ppm, echoes, rate=2.4, rolloff=0.18, snr_db=32.0, **registers):
+def qam64(symbols, seed, phase, offset_ppm, echoes, rate=2.4, rolloff=0.18, snr_db=32.0, frozen=(), burst=None,
+          **registers):
     registers.setdefault("lock_thr", LOCK_THR_64)
     registers.setdefault("restart_thr", RESTART_THR_64)
     registers.setdefault("settle", 100)
     link = Link(mode=MODE_64QAM, symbols=symbols, samples_per_symbol=rate, offset_ppm=offset_ppm,
                 phase=phase, echoes=echoes, rolloff=rolloff, snr_db=snr_db, carrier_deg=-2.0, seed=seed)
-    return Plan(link, Config(mode=MODE_64QAM, step=step_register(rate), **registers))
+    return Plan(link, Config(mode=MODE_64QAM, step=step_register(rate), **registers), frozen, burst)
 
 
 def mixed():
@@ -88,13 +119,47 @@
     return plans
 
 
+# Channel 6 is locked when a noise burst (samples 330 to 429) drives its mse
+# over RESTART_THR while it is frozen, so its restart waits for symbol 185.
+# Channel 7 would restart on every symbol and never locks.
+def freeze():
+    return [
+        qam256(250, 601, 0.25, 150, [(1.3, 0.05j), (4.2, -0.03)]),
+        qam64(250, 602, 0.30, -200, [(0.8, 0.10), (2.9, -0.05j)], frozen=[(0, 60), (150, 190)]),
+        qam256(250, 603, 0.20, 300, [(2.1, 0.04 + 0.03j)], mu_ff=9, mu_fb=10, ki=9, frozen=[(100, 160), (200, 230)]),
+        qam64(250, 604, 0.35, -50, [(1.6, -0.08j), (5.4, 0.04)], rate=2.3, rolloff=0.15,
+              frozen=[(40, 80), (120, 130), (180, None)]),
+        qam256(250, 605, 0.28, 250, [(3.3, 0.04j)], rate=2.5, rolloff=0.15, frozen=[(90, 140)]),
+        qam64(250, 606, 0.22, 100, [(0.6, 0.12), (3.7, 0.03j)], mu_ff=9, mu_fb=10,
+              frozen=[(70, 71), (72, 73), (150, 152)]),
+        qam64(250, 607, 0.30, -150, [(0.9, 0.09)], restart_thr=1500, frozen=[(130, 185)],
+              burst=(330, 430, 60.0, 7)),
+        qam256(250, 608, 0.27, -90, [(3.1, 0.03)], settle=1, lock_thr=0, restart_thr=0,
+               frozen=[(40, 70), (100, 101)]),
+    ]
+
+
 CASES = {
     "mixed": mixed,
     "restart": restart,
     "lone": lone,
+    "freeze": freeze,
 }
 
 
+def check_range(name, symbols, first, end):
+    """A frozen range must hold its coefficients, and the bench must be able to stop the
+    channel in front of each of its ends by holding back samples."""
+    last = min(end, len(symbols))
+    if not 0 <= first < last:
+        raise ValueError("case %s: frozen range %d to %d outside the %d symbols" % (name, first, end, len(symbols)))
+    if any(symbols[n].coef != symbols[first].coef for n in range(first, last)):
+        raise ValueError("case %s: coefficients move in the frozen range %d to %d" % (name, first, end))
+    for boundary in (first, end):
+        if 0 < boundary < len(symbols) and symbols[boundary].need <= symbols[boundary - 1].need:
+            raise ValueError("case %s: symbol %d needs no sample more than the one before" % (name, boundary))
+
+
 def hex_file(words, digits):
     lines = [HEADER] + ["%0*x" % (digits, word) for word in words]
     return "\n".join(lines) + "\n"
@@ -110,13 +175,15 @@
         self.symbols = []
         self.channels = []
         for plan in self.plans:
+            frozen = []
             if plan is None:
                 config = Config(enable=0)
                 samples = []
             else:
                 config = plan.config
-                samples = plan.link.run()
-            symbols, channel = run_channel(config, samples)
+                samples = plan.samples()
+                frozen = plan.symbol_ranges()
+            symbols, channel = run_channel(config, samples, frozen)
             self.samples.append(samples)
             self.symbols.append(symbols)
             self.channels.append(channel)
@@ -155,7 +222,7 @@
                 coef_words += [0] * 48
                 final_words.append(0)
 
-        return {
+        files = {
             "sizes.hex": hex_file(sizes, 8),
             "config.hex": hex_file(config, 8),
             "samples.hex": hex_file(samples_words, 5),
@@ -163,6 +230,36 @@
             "coef.hex": hex_file(coef_words, 8),
             "final.hex": hex_file(final_words, 4),
         }
+        if any(plan is not None and plan.frozen for plan in self.plans):
+            files.update(self.render_freeze(decision_slot))
+        return files
+
+    def render_freeze(self, decision_slot):
+        ranges = []
+        held = []
+        need = []
+        state = []
+        for plan, symbols in zip(self.plans, self.symbols):
+            symbol_ranges = [] if plan is None else plan.symbol_ranges()
+            if len(symbol_ranges) > FREEZE_RANGES:
+                raise ValueError("case %s: more than %d frozen ranges on one channel" % (self.name, FREEZE_RANGES))
+            for first, end in symbol_ranges:
+                check_range(self.name, symbols, first, end)
+                ranges += [first, end]
+                held += coefficient_words(symbols[first])
+            for _ in range(FREEZE_RANGES - len(symbol_ranges)):
+                ranges += [NO_SYMBOL, NO_SYMBOL]
+                held += [0] * 48
+            words = [symbol.need for symbol in symbols]
+            need += words + [0] * (decision_slot - len(words))
+            words = [1 << 17 if symbol.restart else symbol.locked << 16 | symbol.mse for symbol in symbols]
+            state += words + [0] * (decision_slot - len(words))
+        return {
+            "freeze.hex": hex_file(ranges, 4),
+            "frozen.hex": hex_file(held, 8),
+            "need.hex": hex_file(need, 4),
+            "state.hex": hex_file(state, 5),
+        }
 
     def write(self, root):
         directory = os.path.join(root, CASE_DIRECTORY, self.name)
diff -ru a/model/orsay_model.py b/model/orsay_model.py
--- a/model/orsay_model.py
+++ b/model/orsay_model.py
@@ -122,7 +122,7 @@
 
 class Symbol:
     __slots__ = ("perr", "lock", "code_i", "code_q", "y", "dv", "tau", "start",
-                 "mse", "restart", "integ", "te")
+                 "mse", "restart", "integ", "te", "need", "frozen", "locked", "coef")
 
 
 class Channel:
@@ -134,6 +134,7 @@
         self.tau = 0
         self.window = 0
         self.coef = initial_coefficients()
+        self.frozen = False
         self.start()
 
     def start(self):
@@ -185,8 +186,9 @@
         y_i = sat(rnd(wrap(acc_i, 24), 8), 12)
         y_q = sat(rnd(wrap(acc_q, 24), 8), 12)
 
+        # A frozen symbol issues with a zero error, so every coefficient is written back unchanged
         if self.pass_index > 0:
-            e_i, e_q = self.stored_error
+            e_i, e_q = (0, 0) if self.frozen else self.stored_error
             old_operands = old_x + old_d
             updated = []
             for tap, ((c_i, c_q), (o_i, o_q)) in enumerate(zip(self.coef, old_operands)):
@@ -219,6 +221,8 @@
         symbol.dv = (dv_i, dv_q)
         symbol.tau = self.tau
         symbol.start = self.window
+        symbol.need = self.window + offset_b + 8
+        symbol.frozen = self.frozen
 
         # Timing loop
         old_y_i, old_y_q = self.previous_y
@@ -237,11 +241,13 @@
         power = e8_i * e8_i + e8_q * e8_q
         self.mse = self.mse + ((power - self.mse) >> 5)
         self.count = min(self.count + 1, 255)
-        restart = self.count >= config.settle and self.mse > config.restart_thr
+        restart = self.count >= config.settle and self.mse > config.restart_thr and not self.frozen
         if not restart and self.count >= config.settle and self.mse < config.lock_thr:
             self.lock = 1
         symbol.mse = self.mse
         symbol.restart = restart
+        symbol.locked = self.lock
+        symbol.coef = self.coef
 
         # State kept for the next symbol
         self.stored_error = stored
@@ -255,13 +261,19 @@
         return symbol
 
 
-def run_channel(config, samples):
-    """Decide every symbol that the samples fill; return the symbols and the channel."""
+def run_channel(config, samples, frozen=()):
+    """Decide every symbol that the samples fill; return the symbols and the channel.
+
+    frozen lists (first, end) pairs of symbol numbers, counted from the enable
+    start: symbols first to end - 1 issue with the channel's adaptation frozen.
+    """
     channel = Channel(config, samples)
     symbols = []
     if not config.enable:
         return symbols, channel
     while channel.ready():
+        number = len(symbols)
+        channel.frozen = any(first <= number < end for first, end in frozen)
         symbols.append(channel.step())
     return symbols, channel
 
