--- a/model/cases.py
+++ b/model/cases.py
@@ -6,16 +6,24 @@
 import sys
 import time
 from dataclasses import dataclass
+from functools import lru_cache
 from pathlib import Path
 
+import numpy as np
+
 from .decoder import (EMPTY, FAILED, PASSED, STATISTICS, Statistics,
-                      checkpoint, decoded_words)
+                      checkpoint, decision_array, decoded_words)
 from .encoder import turbo_encode
 from .ratematch import Sizes, pack_beats, repetition_bits
 from .standard import attach_crc
 
 OUTCOME_NAMES = {EMPTY: "empty", FAILED: "failed", PASSED: "passed"}
 
+# flags in bits that are 0 in every file of release 1.1: ACCEPT_ZERO where
+# CHECKPOINT holds it, STATUS.zero where STATUS holds it
+ACCEPT_ZERO_BIT = 24
+ZERO_BIT = 12
+
 
 @dataclass
 class Case:
@@ -30,6 +38,13 @@
     seed: int
     limit: int = 8
     spare: bool = False
+    accept: tuple = ()
+    zero_block: bool = False
+    erased: int = 0
+    after: str = ""
+
+    def accepts(self):
+        return list(self.accept) or [0] * len(self.checkpoints)
 
 
 class Channel:
@@ -55,39 +70,76 @@
     """Beats and checkpoint results of one case."""
     sizes = Sizes.of(case.K)
     channel = Channel(case.seed)
-    block = attach_crc([channel.bit() for _ in range(case.K - 24)])
+    block = attach_crc([0 if case.zero_block else channel.bit() for _ in range(case.K - 24)])
     code_bits = repetition_bits(turbo_encode(block, sizes.f1, sizes.f2), sizes, case.length)
     values = []
     while len(values) < 4 * case.beats:
         values += [channel.soft(bit, case.amplitude, case.noise) for bit in code_bits]
     values = values[:4 * case.beats]
+
+    # erased beats carry only their first value
+    for index in range(1, 4 * case.erased):
+        values[index] = 0
+
     spare = [channel.bit() | (channel.bit() << 1) for _ in values] if case.spare else None
     beats = pack_beats(values, spare)
-    results = [checkpoint(values, count, sizes, case.length, case.limit, statistics)
-               for count in case.checkpoints]
+    array = earlier_array(case.after) if case.after else decision_array()
+    results = [checkpoint(values, count, sizes, case.length, case.limit, statistics, flag, array)
+               for count, flag in zip(case.checkpoints, case.accepts())]
     return sizes, block, beats, results
 
 
+@lru_cache
+def left_decisions(name):
+    """Hard-decision array as the passing decode of case `name` leaves it."""
+    case = next(case for case in CASES if case.name == name)
+    sizes, _, _, results = build(case, Statistics())
+    if results[-1].outcome != PASSED:
+        raise AssertionError(f"{name} does not pass, so it leaves no block")
+    array = decision_array()
+    array[:, :sizes.B] = np.array(results[-1].decisions).reshape(-1, sizes.B)
+    return array
+
+
+def earlier_array(name):
+    return left_decisions(name).copy()
+
+
 def check(case, block, results):
     """Raise AssertionError unless the results are those the case is for."""
-    for number, (result, (outcome, low, high)) in enumerate(zip(results, case.expected), 1):
+    flags = case.accepts()
+    for number, (result, expectation) in enumerate(zip(results, case.expected), 1):
+        outcome, low, high, *zero = expectation
+        zero = bool(zero and zero[0])
         if result.outcome != outcome or not low <= result.iterations <= high:
             raise AssertionError(
                 f"{case.name} checkpoint {number}: {OUTCOME_NAMES[result.outcome]} "
                 f"after {result.iterations}, expected {OUTCOME_NAMES[outcome]} "
                 f"after {low} to {high}")
+        if result.zero != zero:
+            raise AssertionError(f"{case.name} checkpoint {number}: zero pass {result.zero}, "
+                                 f"expected {zero}")
         if result.outcome == PASSED:
+            zero_accepted = flags[number - 1] and not any(result.decisions)
             if number != len(results):
                 raise AssertionError(f"{case.name} passes before its last checkpoint")
-            if result.decisions != block:
+            if result.decisions != block and not zero_accepted:
                 raise AssertionError(f"{case.name} passes with a wrong block")
 
+    # the earlier block must leave ones beyond K in the chunks that the CRC walks
+    if case.after:
+        sizes = Sizes.of(case.K)
+        reach = 32 * -(-sizes.B // 32)
+        if not left_decisions(case.after)[:, sizes.B:reach].any():
+            raise AssertionError(f"{case.after} leaves no bit at 1 beyond K = {case.K}")
+
 
 def write(case, sizes, beats, results, folder):
     words = [sizes.K, sizes.f1, sizes.f2, case.length, case.limit, len(beats),
              len(case.checkpoints)]
-    for count, result in zip(case.checkpoints, results):
-        words += [count, result.outcome, result.iterations, result.remainder]
+    for count, flag, result in zip(case.checkpoints, case.accepts(), results):
+        words += [count | flag << ACCEPT_ZERO_BIT, result.outcome | result.zero << ZERO_BIT,
+                  result.iterations, result.remainder]
     words.append(-(-(sizes.K - 24) // 32))
     output = []
     for result in results:
@@ -99,10 +151,11 @@
 
 
 def report(case, results, statistics):
-    for count, result in zip(case.checkpoints, results):
+    for count, flag, result in zip(case.checkpoints, case.accepts(), results):
         print(f"{case.name:16} {count:6d}  {OUTCOME_NAMES[result.outcome]:7}"
               f" {result.iterations:10d}  {result.remainder:06x}"
-              f" {statistics.spread:12d} {statistics.comparison:10d}")
+              f" {statistics.spread:12d} {statistics.comparison:10d}"
+              f"{'  accept' if flag else ''}{'  zero' if result.zero else ''}")
     STATISTICS.note(statistics.spread, statistics.comparison)
 
 
@@ -111,6 +164,7 @@
 K40 = dict(K=40, length=160, limit=1, expected=[(FAILED, 1, 1)] * 8,
            amplitude=2, noise=14, spare=True)
 K1056 = dict(K=1056, amplitude=6)
+ZERO_K40 = dict(K=40, length=160)
 
 CASES = [
     Case("workload0", **WORKLOAD, seed=100),
@@ -135,6 +189,25 @@
          expected=[(EMPTY, 0, 0)] * 2, amplitude=0, noise=0, seed=0, spare=True),
     Case("copy_rate", K=2560, length=3040, beats=15200, checkpoints=[760, 15200],
          expected=[(FAILED, 8, 8), (PASSED, 1, 8)], amplitude=6, noise=5.2, seed=2561),
+
+    # release 1.2, zero-word guard
+    Case("zero_single", **ZERO_K40, beats=120, checkpoints=[10, 40, 120], erased=10,
+         expected=[(FAILED, 8, 8, True), (FAILED, 8, 8), (PASSED, 1, 8)], amplitude=2, noise=6,
+         seed=16),
+    Case("zero_beat1", **ZERO_K40, beats=80, checkpoints=[1, 80],
+         expected=[(FAILED, 8, 8, True), (PASSED, 1, 8)], amplitude=3, noise=5, seed=32),
+    Case("zero_block", **ZERO_K40, beats=80, checkpoints=[10, 40, 80], accept=(0, 0, 1),
+         zero_block=True, expected=[(FAILED, 8, 8, True), (FAILED, 8, 8, True), (PASSED, 1, 1, True)],
+         amplitude=8, noise=3, seed=4000),
+    Case("zero_after_long", **ZERO_K40, beats=80, checkpoints=[1, 80], accept=(0, 1),
+         after="k1056", expected=[(FAILED, 8, 8, True), (PASSED, 1, 8)], amplitude=3, noise=5,
+         seed=33),
+    Case("zero_accept", **ZERO_K40, beats=40, checkpoints=[1], accept=(1,),
+         expected=[(PASSED, 1, 1, True)], amplitude=3, noise=5, seed=40),
+    Case("zero_sweep", **ZERO_K40, beats=2, checkpoints=[1, 2], limit=1,
+         expected=[(FAILED, 1, 1, True), (FAILED, 1, 1)], amplitude=3, noise=5, seed=33),
+    Case("zero_sweep_pass", **ZERO_K40, beats=2, checkpoints=[1], limit=1, accept=(1,),
+         expected=[(PASSED, 1, 1, True)], amplitude=3, noise=5, seed=33),
 ]
 
 
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -14,6 +14,7 @@
 METRIC_BITS = 12
 METRIC_LIMIT = (1 << (METRIC_BITS - 1)) - 1
 KNOWN_STATE_PENALTY = -512
+SEGMENT_BITS = 320
 
 EMPTY, FAILED, PASSED = 0, 1, 2
 
@@ -52,6 +53,7 @@
     remainder: int = 0
     decisions: list = field(default_factory=list)
     extrinsic: list = field(default_factory=list)
+    zero: bool = False
 
 
 def load_banks(buffer, sizes):
@@ -190,10 +192,30 @@
     return np.clip((3 * values) // 4, -SATURATION, SATURATION)
 
 
-def decode(banks, sizes, limit, statistics=STATISTICS):
-    """Decode one copy until CRC-24A passes or `limit` iterations are spent."""
+def decision_array():
+    """The hard-decision array, one segment of 320 bits for each bank.  No
+    START or copy clears it, so bits beyond K keep the decisions of an
+    earlier, longer block."""
+    return np.zeros((BANK_COUNT, SEGMENT_BITS), dtype=np.int64)
+
+
+def crc_bits(array, sizes, reach=None):
+    """c(0) .. c(K-1) as the CRC reads them: the first B bits of every
+    segment.  A larger reach also takes bits beyond B in each segment."""
+    return array[:, :reach or sizes.B].reshape(-1)
+
+
+def decode(banks, sizes, limit, statistics=STATISTICS, accept_zero=False, array=None,
+           reach=None):
+    """Decode one copy until CRC-24A passes or `limit` iterations are spent.
+    A pass with every bit 0 (a zero pass) counts as a failure unless
+    accept_zero is set; Result.zero tells whether any CRC of the decode was
+    a zero pass (STATUS.zero).  The zero record reads the bits that the CRC
+    reads from the hard-decision array."""
     if banks.empty:
         return Result(EMPTY)
+    if array is None:
+        array = decision_array()
     systematic = banks.field(0)
     parity1 = banks.field(1)
     parity2 = banks.field(2)
@@ -212,6 +234,7 @@
 
     decisions = np.zeros(sizes.K, dtype=np.int64)
     remainder = 0
+    zero = False
     for iteration in range(1, limit + 1):
         for code, (addresses, parity) in enumerate(((natural, parity1), (interleaver, parity2))):
             a_values = systematic[addresses] + extrinsic[addresses]
@@ -220,10 +243,13 @@
             extrinsic[addresses] = scale_extrinsic(unscaled)
             if code == 1:
                 decisions[addresses] = (a_values + unscaled < 0).astype(np.int64)
-        remainder = crc_remainder(decisions)
-        if remainder == 0:
-            return Result(PASSED, iteration, 0, decisions.tolist(), extrinsic.tolist())
-    return Result(FAILED, limit, remainder, decisions.tolist(), extrinsic.tolist())
+        array[:, :sizes.B] = decisions.reshape(BANK_COUNT, sizes.B)
+        remainder = crc_remainder(crc_bits(array, sizes))
+        zero_pass = remainder == 0 and not crc_bits(array, sizes, reach).any()
+        zero = zero or zero_pass
+        if remainder == 0 and (accept_zero or not zero_pass):
+            return Result(PASSED, iteration, 0, decisions.tolist(), extrinsic.tolist(), zero)
+    return Result(FAILED, limit, remainder, decisions.tolist(), extrinsic.tolist(), zero)
 
 
 def decoded_words(decisions, size):
@@ -232,7 +258,8 @@
     return [sum(bits[32 * n + b] << b for b in range(32)) for n in range(len(bits) // 32)]
 
 
-def checkpoint(values, beats, sizes, length, limit, statistics=STATISTICS):
+def checkpoint(values, beats, sizes, length, limit, statistics=STATISTICS, accept_zero=False,
+               array=None):
     """Result of a checkpoint taken after `beats` beats of the soft stream."""
     buffer = combine(values[:4 * beats], sizes, length)
-    return decode(load_banks(buffer, sizes), sizes, limit, statistics)
+    return decode(load_banks(buffer, sizes), sizes, limit, statistics, accept_zero, array)
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -11,9 +11,10 @@
 
 import numpy as np
 
-from .cases import CASES, build, check as check_case
-from .decoder import (EMPTY, FAILED, PASSED, Result, Statistics, checkpoint,
-                      decode, decoded_words, forward, load_banks)
+from .cases import (ACCEPT_ZERO_BIT, CASES, ZERO_BIT, build, check as check_case,
+                    earlier_array)
+from .decoder import (EMPTY, FAILED, PASSED, SEGMENT_BITS, Result, Statistics, checkpoint,
+                      decision_array, decode, decoded_words, forward, load_banks)
 from .encoder import STATE_COUNT, transition, turbo_encode
 from .ratematch import (SATURATION, Sizes, buffer_map, check_buffer_map,
                         combine, pack_beats, repetition_bits, unpack_beats)
@@ -299,9 +300,39 @@
     require(result.outcome == EMPTY, f"outcome {result.outcome}")
 
 
-def case_outcomes(corrupt=False):
-    case = next(case for case in CASES if case.name == "k40_wrap")
-    if corrupt:
+def single_value_banks(value):
+    sizes = Sizes.of(40)
+    buffer = np.zeros(sizes.N_CB, dtype=np.int64)
+    buffer[sizes.k0 + 1] = value
+    return sizes, load_banks(buffer, sizes)
+
+
+def zero_pass_rule(value=20):
+    sizes, banks = single_value_banks(value)
+    result = decode(banks, sizes, 8, STATISTICS)
+    require(result.outcome == FAILED and result.iterations == 8 and result.remainder == 0,
+            f"ACCEPT_ZERO 0: outcome {result.outcome} after {result.iterations}")
+    require(result.zero, "ACCEPT_ZERO 0: no zero pass recorded")
+    result = decode(banks, sizes, 8, STATISTICS, accept_zero=True)
+    require(result.outcome == PASSED and result.iterations == 1 and result.zero,
+            f"ACCEPT_ZERO 1: outcome {result.outcome} after {result.iterations}")
+    require(not any(result.decisions), "ACCEPT_ZERO 1: decisions not all 0")
+
+
+def zero_record_reach(reach=None):
+    sizes, banks = single_value_banks(20)
+    array = np.ones((8, SEGMENT_BITS), dtype=np.int64)
+    result = decode(banks, sizes, 8, STATISTICS, array=array, reach=reach)
+    require(result.outcome == FAILED and result.zero,
+            f"ones beyond K: outcome {result.outcome}, zero pass {result.zero}")
+    require(array[:, sizes.B:].all(), "decisions written beyond K")
+
+
+def case_outcomes(corrupt=False, name="k40_wrap"):
+    case = next(case for case in CASES if case.name == name)
+    if corrupt and case.accept:
+        case = dataclasses.replace(case, accept=())
+    elif corrupt:
         case = dataclasses.replace(case, expected=[(PASSED, 1, 1)] + case.expected[1:])
     _, block, _, results = build(case)
     check_case(case, block, results)
@@ -323,16 +354,19 @@
         sizes = Sizes(size, f1, f2)
         require(count == len(beats) and checkpoints == len(case.checkpoints), case.name)
         values = unpack_beats(beats)
+        array = earlier_array(case.after) if case.after else decision_array()
         expected = []
         for number in range(checkpoints):
-            beat_count = config[7 + 4 * number]
-            result = checkpoint(values, beat_count, sizes, length, limit, STATISTICS)
-            expected += [beat_count, result.outcome, result.iterations, result.remainder]
+            beat_count = config[7 + 4 * number] & 0xFFFFFF
+            flag = config[7 + 4 * number] >> ACCEPT_ZERO_BIT & 1
+            result = checkpoint(values, beat_count, sizes, length, limit, STATISTICS, flag, array)
+            expected += [beat_count | flag << ACCEPT_ZERO_BIT, result.outcome | result.zero << ZERO_BIT,
+                         result.iterations, result.remainder]
             if result.outcome == PASSED:
                 require(output == decoded_words(result.decisions, size), f"{case.name} output")
         expected.append(-(-(size - 24) // 32))
         require(config[7:] == expected, f"{case.name} configuration")
-        if not any(config[8 + 4 * n] == PASSED for n in range(checkpoints)):
+        if not any(config[8 + 4 * n] & 3 == PASSED for n in range(checkpoints)):
             require(output == [], f"{case.name} output")
 
 
@@ -359,6 +393,12 @@
     ("empty copy, one value set", lambda: empty_copy(1), True),
     ("case outcomes", case_outcomes, False),
     ("case outcomes, expectation changed", lambda: case_outcomes(True), True),
+    ("zero pass against ACCEPT_ZERO", zero_pass_rule, False),
+    ("zero pass, the value favouring bit 1", lambda: zero_pass_rule(-20), True),
+    ("zero record with ones beyond K", zero_record_reach, False),
+    ("zero record reading whole chunks", lambda: zero_record_reach(32), True),
+    ("zero-block case outcomes", lambda: case_outcomes(name="zero_block"), False),
+    ("zero-block case, ACCEPT_ZERO left 0", lambda: case_outcomes(True, "zero_block"), True),
     ("case files against the model", case_files, False),
     ("case files, first beat changed", lambda: case_files(True), True),
 ]
