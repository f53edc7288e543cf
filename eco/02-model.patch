--- a/model/adapt_lane.py
+++ b/model/adapt_lane.py
@@ -184,7 +184,13 @@
                     continue
                 error = 64 * symbol.soft - self.levels[symbol.d_cur]
                 negative = error < 0
-                (down if negative else up)[symbol.d_cur] += 1
+                # Release 1.3: an exact zero counts in neither p_k nor n_k,
+                # so it moves no level; its sign for the taps and the
+                # statistics stays non-negative.
+                if error < 0:
+                    down[symbol.d_cur] += 1
+                elif error > 0:
+                    up[symbol.d_cur] += 1
                 stage1[s] = (symbol, captured_settings, negative, symbol.context)
             step = level_step(captured_settings.level_shift)
             for k in range(4):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -116,6 +116,7 @@
         self.stats = {}
         self.final = {}
         self.level_limits = {}
+        self.final_levels = {}
         for lane in self.lanes():
             model = Lane(self.num_banks)
             for (load_lane, group, context), taps in self.loads.items():
@@ -143,6 +144,7 @@
             assert not pending
             self.stats[lane] = counts
             self.level_limits[lane] = model.level_limits
+            self.final_levels[lane] = tuple(model.levels)
             for (load_lane, group, context) in self.loads:
                 if load_lane == lane:
                     self.final[(lane, group, context)] = model.peek(group, context)
@@ -548,8 +550,169 @@
     return case
 
 
+# Release 1.3: exact zero errors, which move no level
+# The rule is restated here from the specification, apart from the lane model,
+# so that the case checks the model instead of copying it: e = 64 * y -
+# level[d_cur] and neg = e < 0; at the end of a cycle level k moves by
+# (p_k - n_k) * step_level, saturated to 16 bits, where n_k counts e < 0 and
+# p_k counts e > 0 (release 1.3) or e >= 0 (release 1.2, zero_moves=True).
+SPEC_LEVEL_RESET = (-18432, -6144, 6144, 18432)
+
+
+def spec_levels(rows, level_shift, zero_moves=False):
+    """Levels, error signs and exact zeros by the specification's rule, for
+    rows of (d_cur, y) pairs, one row a cycle, every symbol accepted."""
+    levels = list(SPEC_LEVEL_RESET)
+    step = 64 >> level_shift if level_shift <= 6 else 0
+    signs = [[0, 0] for _ in range(4)]
+    zeros = [0] * 4
+    mixed = 0
+    zeros_saturated = 0
+    saturated_high = 0
+    for row in rows:
+        moves = [0] * 4
+        errors = [[] for _ in range(4)]
+        for d, y in row:
+            e = 64 * y - levels[d]
+            errors[d].append(e)
+            signs[d][int(e < 0)] += 1
+            zeros[d] += e == 0
+            zeros_saturated += e == 0 and levels[d] == -32768
+            saturated_high += levels[d] == 32767
+            if e > 0 or (e == 0 and zero_moves):
+                moves[d] += 1
+            elif e < 0:
+                moves[d] -= 1
+        mixed += any(len(e) == 4 and 0 in e and any(e) for e in errors)
+        levels = [max(-32768, min(32767, level + move * step)) for level, move in zip(levels, moves)]
+    return {"levels": tuple(levels), "signs": signs, "zeros": zeros, "mixed": mixed,
+            "zeros_saturated": zeros_saturated, "saturated_high": saturated_high}
+
+
+def zero_error_case():
+    rng = random.Random(13)
+    case = Case("zero_error", Settings())
+    case.shared_lanes = tuple(range(LANES))
+    case.lane_signature = True
+
+    # Lanes 0 and 1 take full level steps (S_level 0), the others 32, 8, 2, 1
+    # and none (S_level 7 and 15), each lane in its own gear.
+    level_shifts = (0, 0, 1, 3, 5, 6, 7, 15)
+    for lane in range(LANES):
+        case.lane_setting(lane, *lane_settings(lane % 4, lane % 4, (5 * lane + 2) % 16, lane % 5,
+                                               3 + lane % 6, level_shifts[lane]))
+
+    # Two contexts on each level
+    contexts = []
+    for level in range(4):
+        pair = rng.sample([16 * p + n for p in range(4) for n in range(4)], 2)
+        contexts.append([c + 4 * level for c in pair])
+    for lane in range(LANES):
+        for level in range(4):
+            for context in contexts[level]:
+                for group in range(GROUPS):
+                    case.load(lane, group, context, [rng.randint(-3000, 3000) for _ in range(4)])
+
+    def near(target):
+        """Soft outputs with the target as their median: mostly the target
+        itself, which is an exact zero once a full-step level has settled."""
+        pick = rng.random()
+        if pick < 0.5:
+            y = target
+        elif pick < 0.8:
+            y = target + rng.choice((-1, 1))
+        elif pick < 0.95:
+            y = target + rng.choice((-1, 1)) * rng.randint(2, 8)
+        else:
+            y = rng.randint(-512, 511)
+        return max(-512, min(511, y))
+
+    rows = []
+
+    def send(cycle, slots):
+        row = []
+        for slot, (level, soft) in enumerate(slots):
+            if level is None:
+                continue
+            context = rng.choice(contexts[level])
+            case.symbol_all(cycle, slot, make_symbol(context, soft, random_window(rng)))
+            row.append((level, soft))
+        rows.append(row)
+
+    # Epochs of targets around each level: the reset values first (an exact
+    # zero on every level from the first symbol), then others nearby. A
+    # quarter of the cycles put all four symbols on one level.
+    cycle = 4
+    for length, targets in ((40, (-288, -96, 96, 288)), (50, (-292, -93, 99, 284))):
+        for _ in range(length):
+            count = rng.choice((1, 2, 3, 4, 4, 4))
+            one = rng.randrange(4) if rng.random() < 0.25 else None
+            slots = []
+            for slot in range(SYMBOLS):
+                if slot >= count and one is None:
+                    slots.append((None, None))
+                    continue
+                level = one if one is not None else rng.randrange(4)
+                slots.append((level, near(targets[level])))
+            send(cycle, slots)
+            cycle += 1
+
+    # Level 0 down into -32768 and level 3 up into +32767, two symbols each a
+    # cycle, then soft outputs at and next to the ends. At -32768 the soft
+    # output -512 is an exact zero; +32767 is no multiple of 64, so there the
+    # nearest soft output, 511, is an error of -63.
+    for step in range(150):
+        send(cycle, [(0, -512), (3, 511), (0, -512), (3, 511)])
+        cycle += 1
+    for step in range(30):
+        send(cycle, [(0, rng.choice((-512, -512, -512, -511, -510))), (3, rng.choice((511, 511, 510))),
+                     (None, None) if step % 2 else (0, -512), (3, 511)])
+        cycle += 1
+
+    # Back towards the middle, with all four on one level now and then
+    for _ in range(60):
+        one = rng.randrange(4) if rng.random() < 0.3 else None
+        targets = (-300, -100, 92, 300)
+        slots = []
+        for slot in range(SYMBOLS):
+            level = one if one is not None else rng.randrange(4)
+            slots.append((level, near(targets[level])))
+        send(cycle, slots)
+        cycle += 1
+
+    # What the specification's rule gives on this stream, lane by lane: exact
+    # zeros on every level where the level moves by a full step, mixed cycles,
+    # exact zeros at -32768, and other levels and signs than release 1.2's
+    # rule wherever a level can move at all.
+    case.spec = {}
+    for lane in range(LANES):
+        shift = level_shifts[lane]
+        now = spec_levels(rows, shift)
+        then = spec_levels(rows, shift, zero_moves=True)
+        case.spec[lane] = now
+        if shift == 0:
+            assert min(now["zeros"]) >= 10, (lane, now["zeros"])
+            assert now["mixed"] >= 5, (lane, now["mixed"])
+            assert now["zeros_saturated"] >= 20, (lane, now["zeros_saturated"])
+            assert now["saturated_high"] >= 10, (lane, now["saturated_high"])
+        if shift <= 6:
+            assert sum(now["zeros"]) >= 5, (lane, now["zeros"])
+            assert now["signs"] != then["signs"], f"lane {lane}: the release 1.2 rule gives the same signs"
+        else:
+            assert now == then, lane
+    return case
+
+
+def check_zero_error_case(case):
+    """The model must give the levels and signs of the specification's rule."""
+    for lane, spec in case.spec.items():
+        assert case.final_levels[lane] == spec["levels"], (lane, case.final_levels[lane], spec["levels"])
+        assert case.stats[lane] == spec["signs"], (lane, case.stats[lane], spec["signs"])
+
+
 def all_cases():
-    return [forwarding_case(), forwarding4_case(), random_case(1), random_case(2), spans_case(), virus_case()]
+    return [forwarding_case(), forwarding4_case(), random_case(1), random_case(2), spans_case(), virus_case(),
+            zero_error_case()]
 
 
 def show(name, cycle):
@@ -580,6 +743,8 @@
     out.mkdir(parents=True, exist_ok=True)
     for case in all_cases():
         case.run()
+        if case.name == "zero_error":
+            check_zero_error_case(case)
         if case.name == "random_seed2":
             for limits in case.level_limits.values():
                 assert limits[0] and limits[1] and limits[3], "the bursts must saturate levels 0, 1 and 3 on every lane"
