diff -ruN a/model/region.py b/model/region.py
--- a/model/region.py
+++ b/model/region.py
@@ -0,0 +1,537 @@
+# ------------------------------------------------------------------------------
+# region.py
+# Error-free coefficient region of the precoder
+# ------------------------------------------------------------------------------
+
+import functools
+import sys
+import time
+from multiprocessing import Pool
+
+import numpy as np
+
+import figures
+import thp_model as model
+
+THREADS      = 4
+SEEDS        = (7, 8, 9)
+BLOCKS       = 1024
+MEASURE_FROM = model.FILL_BLOCKS
+SYMBOLS_RUN  = (BLOCKS - MEASURE_FROM) * model.LANES
+DECISION_LSB = 32
+
+C_LIMIT     = 255
+COARSE_STEP = 8
+S_STEP      = 4
+S_LIMIT     = 64
+COST_LIMIT  = 4
+
+C2_TABLE = range(-64, 65, 8)
+S_TABLE  = (0, 8, 12, 16, 20, 24, 28, 32, 40, 48)
+S_START  = 64
+
+BOUNDARY_STEP  = 8
+CORNER_REACH   = 4
+INTERIOR_STEP  = 16
+
+REFL_MIN = -(1 << (model.REFL_BITS - 1))
+REFL_MAX = (1 << (model.REFL_BITS - 1)) - 1
+
+PATTERN_DELAYS = {1: (448,), 2: (449, 1000), 4: (479, 1000, 1500, 1984)}
+PATTERN_SIGNS  = {1: ("+", "-"),
+                  2: ("+-", "-+", "++", "--"),
+                  4: ("+-+-", "-+-+", "++++", "----")}
+
+NONE = ()
+
+
+# ------------------------------------------------------------------------------
+# Reflection patterns
+# ------------------------------------------------------------------------------
+
+# The sum is split as evenly as the taps allow, and the larger parts go to
+# negative taps first because R_t reaches -16 but only +15.
+def pattern(total, signs, delays):
+    count = len(signs)
+    parts = sorted((total // count + (1 if i < total % count else 0)
+                    for i in range(count)), reverse=True)
+    order = sorted(range(count), key=lambda t: signs[t] != "-")
+    values = [0] * count
+    for t, part in zip(order, parts):
+        values[t] = part if signs[t] == "+" else -part
+    if not all(REFL_MIN <= v <= REFL_MAX for v in values):
+        return None
+    return tuple(zip(values, delays))
+
+
+@functools.lru_cache(maxsize=None)
+def patterns(total):
+    if total == 0:
+        return (NONE,)
+    found = []
+    for count, delays in PATTERN_DELAYS.items():
+        for signs in PATTERN_SIGNS[count]:
+            taps = pattern(total, signs, delays)
+            if taps is not None:
+                found.append(taps)
+    return tuple(found)
+
+
+def with_none(total):
+    return patterns(total) if total == 0 else (NONE,) + patterns(total)
+
+
+# ------------------------------------------------------------------------------
+# One run
+# ------------------------------------------------------------------------------
+
+@functools.lru_cache(maxsize=None)
+def stimulus(seed):
+    rng = np.random.default_rng(seed)
+    codes = rng.integers(0, 4, size=(BLOCKS, model.LANES)).tolist()
+    symbols = np.array([2 * code - 3 for block in codes for code in block], dtype=float)
+    return codes, symbols
+
+
+def run(task):
+    c1, c2, reflections, seed = task
+    codes, symbols = stimulus(seed)
+    start = MEASURE_FROM * model.LANES
+    samples = figures.run_function(codes, c1, c2, reflections)
+    received = figures.receive(samples, c1, c2, reflections)
+    residual = figures.wrap(received - symbols)[start:]
+    errors = np.count_nonzero(figures.decide(received)[start:] != symbols[start:])
+    return float(np.max(np.abs(residual)) / figures.LSB), int(errors), int(residual.size)
+
+
+# ------------------------------------------------------------------------------
+# Runs, cached by task
+# ------------------------------------------------------------------------------
+
+class Runner:
+
+    def __init__(self, pool):
+        self.pool = pool
+        self.results = {}
+
+    def measure(self, probes):
+        tasks = {}
+        for c1, c2, sets, seeds in probes:
+            for reflections in sets:
+                for seed in seeds:
+                    task = (c1, c2, reflections, seed)
+                    if task not in self.results:
+                        tasks[task] = None
+        tasks = list(tasks)
+        for task, result in zip(tasks, self.pool.map(run, tasks, chunksize=1)):
+            self.results[task] = result
+        return [self.summary(probe) for probe in probes]
+
+    def summary(self, probe):
+        c1, c2, sets, seeds = probe
+        rows = [self.results[(c1, c2, reflections, seed)]
+                for reflections in sets for seed in seeds]
+        return {"c1": c1, "c2": c2,
+                "residual": max(row[0] for row in rows),
+                "errors": sum(row[1] for row in rows),
+                "symbols": sum(row[2] for row in rows),
+                "runs": len(rows)}
+
+    def symbols(self):
+        return sum(row[2] for row in self.results.values())
+
+
+def clean(result):
+    return result["errors"] == 0
+
+
+def ser(result):
+    return result["errors"] / result["symbols"]
+
+
+# Every search is a generator that yields its probes and is sent their
+# results, so that the probes of all searches share one batch of runs.
+def drive(runner, searches):
+    outcomes = {}
+    waiting = {}
+    for key, search in searches.items():
+        waiting[key] = (search, next(search))
+    while waiting:
+        probes = [probe for _, batch in waiting.values() for probe in batch]
+        results = iter(runner.measure(probes))
+        advanced = {}
+        for key, (search, batch) in waiting.items():
+            try:
+                advanced[key] = (search, search.send([next(results) for _ in batch]))
+            except StopIteration as stop:
+                outcomes[key] = stop.value
+        waiting = advanced
+    return outcomes
+
+
+# ------------------------------------------------------------------------------
+# Edge search along a line
+# ------------------------------------------------------------------------------
+
+# line(m) gives (C1, C2, reflection sets) at distance m. The edge is the
+# largest m before the first failure outward from start. The coarse scan
+# uses one seed, and the edge is then bisected to one step with every seed.
+def edge_search(line, start, step=COARSE_STEP, limit=C_LIMIT):
+    def probe(m, seeds):
+        c1, c2, sets = line(m)
+        return (c1, c2, sets, seeds)
+
+    # coarse scan
+    low = high = None
+    failure = None
+    m = start
+    while True:
+        [result] = yield [probe(m, SEEDS[:1])]
+        if clean(result):
+            low = m
+            if high is not None or m == limit:
+                break
+            m = min(m + step, limit)
+        else:
+            high, failure = m, result
+            if low is not None or m == 0:
+                break
+            m = max(m - step, 0)
+
+    # confirm the last clean point with every seed
+    edge_result = None
+    while low is not None:
+        [result] = yield [probe(low, SEEDS)]
+        if clean(result):
+            edge_result = result
+            break
+        high, failure = low, result
+        low = None if low == 0 else max(low - step, 0)
+
+    # bisection
+    while low is not None and high is not None and high - low > 1:
+        middle = (low + high) // 2
+        [result] = yield [probe(middle, SEEDS)]
+        if clean(result):
+            low, edge_result = middle, result
+        else:
+            high, failure = middle, result
+
+    if high is not None:
+        [failure] = yield [probe(high, SEEDS)]
+    return {"edge": -1 if low is None else low, "result": edge_result,
+            "fail": high, "failure": failure}
+
+
+def c1_line(c2, sign, total, m):
+    return sign * m, c2, with_none(total)
+
+
+def c2_line(c1, sign, total, m):
+    return c1, sign * m, with_none(total)
+
+
+def s_line(c1, c2, m):
+    return c1, c2, with_none(m)
+
+
+# ------------------------------------------------------------------------------
+# Region forms
+# ------------------------------------------------------------------------------
+
+class Diamond:
+
+    def __init__(self, bound):
+        self.bound = bound
+
+    def inside(self, c1, c2):
+        return abs(c1) + 2 * abs(c2) <= self.bound
+
+    def vertices(self):
+        half = self.bound // 2
+        return [(self.bound, 0), (-self.bound, 0), (0, half), (0, -half)]
+
+    def extent(self):
+        return self.bound, self.bound // 2
+
+    def shrink(self, failures):
+        return Diamond(min(abs(f["c1"]) + 2 * abs(f["c2"]) for f in failures) - 1)
+
+    def outside(self):
+        half = self.bound // 2
+        return [(self.bound + 1, 0), (-self.bound - 1, 0), (0, half + 1), (0, -half - 1)]
+
+    def label(self):
+        return f"diamond B = {self.bound}"
+
+
+class Box:
+
+    def __init__(self, bound1, bound2):
+        self.bound1 = bound1
+        self.bound2 = bound2
+
+    def inside(self, c1, c2):
+        return abs(c1) <= self.bound1 and abs(c2) <= self.bound2
+
+    def vertices(self):
+        return [(s1 * self.bound1, s2 * self.bound2) for s1 in (1, -1) for s2 in (1, -1)]
+
+    def extent(self):
+        return self.bound1, self.bound2
+
+    # A failure in a corner moves the side that loses fewer points.
+    def shrink(self, failures):
+        bound1, bound2 = self.bound1, self.bound2
+        for f in failures:
+            c1, c2 = abs(f["c1"]), abs(f["c2"])
+            if c1 > bound1 or c2 > bound2:
+                continue
+            loss1 = (bound1 - c1 + 1) * (2 * bound2 + 1)
+            loss2 = (bound2 - c2 + 1) * (2 * bound1 + 1)
+            if loss1 <= loss2:
+                bound1 = c1 - 1
+            else:
+                bound2 = c2 - 1
+        return Box(bound1, bound2)
+
+    def outside(self):
+        return [(self.bound1 + 1, 0), (-self.bound1 - 1, 0),
+                (self.bound1, self.bound2 + 1), (self.bound1, -self.bound2 - 1),
+                (-self.bound1, self.bound2 + 1), (-self.bound1, -self.bound2 - 1)]
+
+    def label(self):
+        return f"box B1 = {self.bound1}, B2 = {self.bound2}"
+
+
+def points_inside(region):
+    reach1, reach2 = region.extent()
+    return [(c1, c2) for c1 in range(-reach1, reach1 + 1)
+            for c2 in range(-reach2, reach2 + 1) if region.inside(c1, c2)]
+
+
+def boundary(region):
+    points = []
+    for c1, c2 in points_inside(region):
+        if all(region.inside(c1 + d1, c2 + d2)
+               for d1, d2 in ((1, 0), (-1, 0), (0, 1), (0, -1))):
+            continue
+        near = any(max(abs(c1 - v1), abs(c2 - v2)) <= CORNER_REACH
+                   for v1, v2 in region.vertices())
+        if near or c1 % BOUNDARY_STEP == 0 or c2 % BOUNDARY_STEP == 0:
+            points.append((c1, c2))
+    return points
+
+
+def interior(region):
+    edge = set(boundary(region))
+    return [(c1, c2) for c1, c2 in points_inside(region)
+            if c1 % INTERIOR_STEP == 0 and c2 % INTERIOR_STEP == 0 and (c1, c2) not in edge]
+
+
+# The boundary is run with every seed and the interior grid with one. A
+# region that fails is shrunk past its failures and tested again.
+def verify(runner, region, total):
+    while True:
+        sets = with_none(total)
+        edge_points = boundary(region)
+        grid_points = interior(region)
+        probes = ([(c1, c2, sets, SEEDS) for c1, c2 in edge_points] +
+                  [(c1, c2, sets, SEEDS[:1]) for c1, c2 in grid_points])
+        results = runner.measure(probes)
+        failures = [r for r in results if not clean(r)]
+        if not failures:
+            return region, results[:len(edge_points)], results[len(edge_points):]
+        region = region.shrink(failures)
+
+
+# ------------------------------------------------------------------------------
+# Report
+# ------------------------------------------------------------------------------
+
+figure = figures.figure
+
+
+def rate(result):
+    return "0" if result is None or result["errors"] == 0 else f"{ser(result):.2e}"
+
+
+def failing(outcome):
+    if outcome["fail"] is None:
+        return "none in range"
+    return f"{outcome['fail']:>4d} at {ser(outcome['failure']):.2e}"
+
+
+def residual(outcome):
+    return "n/a" if outcome["result"] is None else f"{outcome['result']['residual']:.2f}"
+
+
+def summed(results):
+    return {"residual": max(r["residual"] for r in results),
+            "errors": sum(r["errors"] for r in results),
+            "symbols": sum(r["symbols"] for r in results),
+            "runs": sum(r["runs"] for r in results)}
+
+
+def c1_edge(outcomes, key):
+    return min(outcomes[key + (sign,)]["edge"] for sign in (-1, 1))
+
+
+def main():
+    began = time.time()
+    print(f"seeds {list(SEEDS)}, {BLOCKS} blocks a run, measured from block {MEASURE_FROM}, "
+          f"{SYMBOLS_RUN} symbols a run")
+    print(f"an edge is the last error-free point outward from the start, "
+          f"coarse step {COARSE_STEP} on seed {SEEDS[0]}, then bisected on every seed")
+    for total in S_TABLE[1:]:
+        print(f"S = {total:>2d}: {len(patterns(total))} reflection patterns")
+    print()
+
+    with Pool(THREADS) as pool:
+        runner = Runner(pool)
+
+        # edges against C2 and against S
+        searches = {}
+        for c2 in C2_TABLE:
+            for sign in (-1, 1):
+                searches[("c2", c2, sign)] = edge_search(
+                    functools.partial(c1_line, c2, sign, 0), 0)
+        for sign in (-1, 1):
+            searches[("c1", 0, sign)] = edge_search(functools.partial(c2_line, 0, sign, 0), 0)
+        # The S lines start at abs(C1) = 64 to save runs. The interior grid
+        # of the chosen region covers the points below.
+        for total in S_TABLE[1:]:
+            for sign in (-1, 1):
+                searches[("s", total, sign)] = edge_search(
+                    functools.partial(c1_line, 0, sign, total), S_START)
+        outcomes = drive(runner, searches)
+        for sign in (-1, 1):
+            outcomes[("s", 0, sign)] = outcomes[("c2", 0, sign)]
+
+        print("Edge of abs(C1) against C2, no reflections")
+        print(f"{'C2':>5s}{'c2':>9s}{'C1 < 0':>8s}{'C1 > 0':>8s}{'resid':>8s}"
+              f"{'first fail, SER (C1 < 0)':>28s}{'first fail, SER (C1 > 0)':>28s}")
+        for c2 in C2_TABLE:
+            low, high = outcomes[("c2", c2, -1)], outcomes[("c2", c2, 1)]
+            worst = max(r["result"]["residual"] for r in (low, high) if r["result"])
+            print(f"{c2:>5d}{c2 / 256:>9.4f}{low['edge']:>8d}{high['edge']:>8d}{worst:>8.2f}"
+                  f"{failing(low):>28s}{failing(high):>28s}")
+        vertical = min(outcomes[("c1", 0, sign)]["edge"] for sign in (-1, 1))
+        for sign in (-1, 1):
+            outcome = outcomes[("c1", 0, sign)]
+            print(f"C1 = 0, C2 {'<' if sign < 0 else '>'} 0: edge abs(C2) = {outcome['edge']}, "
+                  f"first fail {failing(outcome)}")
+        print()
+
+        print("Edge of abs(C1) against S, C2 = 0")
+        print(f"{'S':>4s}{'s':>9s}{'sets':>6s}{'C1 < 0':>8s}{'C1 > 0':>8s}{'cost':>6s}"
+              f"{'resid':>8s}{'first fail, SER (C1 < 0)':>28s}{'first fail, SER (C1 > 0)':>28s}")
+        base = c1_edge(outcomes, ("s", 0))
+        chosen = 0
+        affordable = True
+        for total in S_TABLE:
+            low, high = outcomes[("s", total, -1)], outcomes[("s", total, 1)]
+            edge = min(low["edge"], high["edge"])
+            found = [r["result"]["residual"] for r in (low, high) if r["result"]]
+            worst = f"{max(found):.2f}" if found else "n/a"
+            affordable = affordable and base - edge <= COST_LIMIT
+            if affordable:
+                chosen = total
+            print(f"{total:>4d}{total / 64:>9.4f}{len(patterns(total)):>6d}{low['edge']:>8d}"
+                  f"{high['edge']:>8d}{base - edge:>6d}{worst:>8s}{failing(low):>28s}{failing(high):>28s}")
+        print()
+
+        # candidate forms
+        diamond_bound = min([c1_edge(outcomes, ("s", total)) for total in S_TABLE if total <= chosen] +
+                            [outcomes[("c2", c2, sign)]["edge"] + 2 * abs(c2)
+                             for c2 in C2_TABLE for sign in (-1, 1)] +
+                            [2 * vertical + 1])
+        boxes = []
+        for bound2 in C2_TABLE:
+            if bound2 <= 0 or bound2 > vertical:
+                continue
+            bound1 = min(outcomes[("c2", c2, sign)]["edge"]
+                         for c2 in C2_TABLE if abs(c2) <= bound2 for sign in (-1, 1))
+            boxes.append(((2 * bound1 + 1) * (2 * bound2 + 1), bound1, bound2))
+        _, box_bound1, _ = max(boxes)
+
+        # refine B2 along C2 at C1 = +-B1
+        searches = {(s1, s2): edge_search(functools.partial(c2_line, s1 * box_bound1, s2, 0), 0)
+                    for s1 in (-1, 1) for s2 in (-1, 1)}
+        columns = drive(runner, searches)
+        box_bound2 = min([columns[key]["edge"] for key in columns] + [vertical])
+
+        # both forms without reflections, the larger one with them
+        dense = {}
+        for region in (Diamond(diamond_bound), Box(box_bound1, box_bound2)):
+            final, edge_results, grid_results = verify(runner, region, 0)
+            dense[type(region).__name__] = (region, final, edge_results, grid_results)
+        form = max(dense, key=lambda name: len(points_inside(dense[name][1])))
+        region, edge_results, grid_results = verify(runner, dense[form][1], chosen)
+
+        # S edge at the vertices and points just outside
+        searches = {vertex: edge_search(functools.partial(s_line, *vertex), chosen,
+                                        step=S_STEP, limit=S_LIMIT)
+                    for vertex in region.vertices()}
+        s_edges = drive(runner, searches)
+        outside = runner.measure([(c1, c2, with_none(chosen), SEEDS) for c1, c2 in region.outside()])
+
+        # full range of R_t
+        full = [tuple((REFL_MIN, d) for d in PATTERN_DELAYS[4]),
+                tuple((REFL_MAX, d) for d in PATTERN_DELAYS[4])]
+        corners = runner.measure([(0, 0, (taps,), SEEDS) for taps in full] +
+                                 [(c1, c2, (taps,), SEEDS) for taps in full
+                                  for c1, c2 in region.vertices()[:2]])
+
+    print("Forms without reflections")
+    print(f"{'form':<28s}{'tested as':<28s}{'points':>8s}{'boundary':>10s}{'grid':>6s}{'resid':>8s}")
+    for start, final, dense_edge, dense_grid in dense.values():
+        print(f"{start.label():<28s}{final.label():<28s}{len(points_inside(final)):>8d}"
+              f"{len(dense_edge):>10d}{len(dense_grid):>6d}"
+              f"{max(r['residual'] for r in dense_edge):>8.2f}")
+    print()
+
+    boundary_sum = summed(edge_results)
+    grid_sum = summed(grid_results)
+    vertex_sum = summed([r for r in edge_results if (r["c1"], r["c2"]) in region.vertices()])
+    print(f"Chosen region: {region.label()}, S = {chosen}")
+    print(f"{'test':<12s}{'points':>8s}{'runs':>8s}{'symbols':>14s}{'resid':>8s}{'errors':>8s}")
+    for name, rows, total in (("boundary", edge_results, boundary_sum),
+                              ("grid", grid_results, grid_sum)):
+        print(f"{name:<12s}{len(rows):>8d}{total['runs']:>8d}{total['symbols']:>14d}"
+              f"{total['residual']:>8.2f}{total['errors']:>8d}")
+    print()
+
+    print("Just outside the chosen region")
+    print(f"{'C1':>6s}{'C2':>6s}{'S':>4s}{'resid':>8s}{'SER':>10s}")
+    for result in outside:
+        print(f"{result['c1']:>6d}{result['c2']:>6d}{chosen:>4d}{result['residual']:>8.2f}{rate(result):>10s}")
+    for vertex, outcome in s_edges.items():
+        print(f"{vertex[0]:>6d}{vertex[1]:>6d}  S edge {outcome['edge']}, first fail {failing(outcome)}")
+    print()
+
+    print("Full range of R_t on four taps")
+    for result, taps in zip(corners, full + [taps for taps in full for _ in range(2)]):
+        print(f"C1 = {result['c1']:>4d}, C2 = {result['c2']:>3d}, R_t = {taps[0][0]:>3d} on every tap: "
+              f"resid {result['residual']:.2f}, SER {rate(result)}")
+    print()
+
+    figure("region_form", form.lower())
+    for name, value in zip(("region_b1", "region_b2") if form == "Box" else ("region_b",),
+                           region.extent() if form == "Box" else (region.bound,)):
+        figure(name, f"{value} ({value / 256:.4f})")
+    figure("region_s", f"{chosen} ({chosen / 64:.4f})")
+    figure("region_resid_max_lsb", f"{boundary_sum['residual']:.2f}")
+    figure("region_margin_lsb", f"{DECISION_LSB - boundary_sum['residual']:.2f}")
+    figure("region_vertex_resid_lsb", f"{vertex_sum['residual']:.2f}")
+    figure("region_symbols_checked", boundary_sum["symbols"] + grid_sum["symbols"])
+    figure("full_range_ser", rate(summed(corners[:1])))
+    figure("runs", len(runner.results))
+    figure("symbols", runner.symbols())
+
+    print(f"\n{len(runner.results)} runs in {time.time() - began:.1f} s on {THREADS} threads")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/region_figure.py b/model/region_figure.py
--- a/model/region_figure.py
+++ b/model/region_figure.py
@@ -0,0 +1,155 @@
+# ------------------------------------------------------------------------------
+# region_figure.py
+# Writes the generated figure doc/figures/region_clamp.png
+# ------------------------------------------------------------------------------
+
+import sys
+import time
+from multiprocessing import Pool
+from pathlib import Path
+
+import matplotlib
+matplotlib.use("Agg")
+import matplotlib.pyplot as plt
+import numpy as np
+
+import figures
+import thp_model as model
+
+THREADS  = 4
+SEED     = 7
+BLOCKS   = 4000
+STEP_LAG = 48
+START_C1 = 100
+SETTLED  = 2500
+WINDOW   = 64
+OUTPUT   = Path("doc/figures/region_clamp.png")
+
+# Channel C1, 1/256
+BEYOND = 128
+INSIDE = 115
+
+
+# ------------------------------------------------------------------------------
+# Monitor receiver
+# ------------------------------------------------------------------------------
+
+# Noiseless receiver through 1 + c1 z^-1. Bit i is set where the reduced
+# value of lane i lies below its decided level.
+def error_word(samples, block, c1):
+    start = block * model.LANES
+    previous = samples[start - 1] if start else 0
+    lanes = np.array(samples[start:start + model.LANES], dtype=float)
+    delayed = np.concatenate(([previous], lanes[:-1]))
+    reduced = figures.wrap((lanes + c1 / 256 * delayed) * figures.LSB)
+    level = np.clip(2 * np.floor(reduced / 2) + 1, -3, 3)
+    return sum(1 << i for i in np.flatnonzero(reduced < level))
+
+
+# ------------------------------------------------------------------------------
+# One adaptation run
+# ------------------------------------------------------------------------------
+
+def run(task):
+    channel, hold = task
+    rng = np.random.default_rng(SEED)
+    codes = rng.integers(0, 4, size=(BLOCKS, model.LANES)).tolist()
+
+    tributary = model.Tributary(step_lag=STEP_LAG, hold=hold)
+    tributary.control = model.ENABLE_DENSE
+    tributary.commit(c1=START_C1)
+    trace = []
+    for b, block in enumerate(codes):
+        tributary.block(block)
+        tributary.error(b, error_word(tributary.samples, b, channel))
+        trace.append(tributary.c1)
+
+    # symbol errors by block
+    symbols = np.array([2 * code - 3 for block in codes for code in block], dtype=float)
+    samples = np.array(tributary.samples, dtype=float) * figures.LSB
+    received = figures.receive(samples, channel, 0, [])
+    wrong = figures.decide(received) != symbols
+    return {"channel": channel, "hold": hold, "c1": trace,
+            "errors": wrong.reshape(BLOCKS, model.LANES).sum(axis=1)}
+
+
+def per_thousand(errors):
+    windows = errors[:len(errors) // WINDOW * WINDOW].reshape(-1, WINDOW).sum(axis=1)
+    return windows * 1000 / (WINDOW * model.LANES)
+
+
+def settled_ser(result):
+    return result["errors"][SETTLED:].sum() / ((BLOCKS - SETTLED) * model.LANES)
+
+
+# ------------------------------------------------------------------------------
+# Figure
+# ------------------------------------------------------------------------------
+
+def draw(results, output):
+    rules = {False: ("release 1.0.1, no hold", "tab:red"),
+             True:  ("release 1.1, held", "tab:blue")}
+    blocks = np.arange(BLOCKS)
+    window_blocks = np.arange(BLOCKS // WINDOW) * WINDOW + WINDOW / 2
+
+    fig, (upper, lower) = plt.subplots(2, 1, figsize=(8, 5), dpi=100, sharex=True)
+    for hold, (label, colour) in rules.items():
+        beyond = results[(BEYOND, hold)]
+        upper.plot(blocks, beyond["c1"], color=colour, lw=1.2,
+                   label=f"{label}, channel C1 = {BEYOND}")
+        lower.plot(window_blocks, per_thousand(beyond["errors"]), color=colour, lw=1.2,
+                   drawstyle="steps-mid",
+                   label=f"{label}, {1000 * settled_ser(beyond):.2f} from block {SETTLED}")
+    inside = results[(INSIDE, True)]
+    upper.plot(blocks, inside["c1"], color="tab:green", lw=1.0,
+               label=f"both rules, channel C1 = {INSIDE}, {inside['errors'].sum()} errors")
+    upper.axhline(model.REGION_DENSE, color="black", lw=0.8, ls="--")
+    upper.text(40, model.REGION_DENSE + 0.8, f"edge C1 = {model.REGION_DENSE}", fontsize=8)
+
+    upper.set_ylabel("C1 in use (1/256)")
+    upper.set_ylim(START_C1 - 2, BEYOND + 6)
+    upper.legend(loc="lower right", fontsize=8)
+    upper.grid(alpha=0.3)
+    lower.set_ylabel("errors per 1,000 symbols")
+    lower.set_xlabel(f"block (errors counted over {WINDOW} blocks)")
+    lower.legend(loc="upper left", fontsize=8)
+    lower.grid(alpha=0.3)
+    fig.suptitle(f"Adaptation of C1 from {START_C1} toward a channel beyond the edge "
+                 f"(c1 = {BEYOND / 256})", fontsize=10)
+    fig.tight_layout()
+    output.parent.mkdir(parents=True, exist_ok=True)
+    fig.savefig(output)
+
+
+# ------------------------------------------------------------------------------
+# Report
+# ------------------------------------------------------------------------------
+
+def main():
+    began = time.time()
+    output = Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
+    tasks = [(channel, hold) for channel in (BEYOND, INSIDE) for hold in (False, True)]
+    print(f"seed {SEED}, {BLOCKS} blocks a run from C1 = {START_C1}, step lag {STEP_LAG}, "
+          f"error rate from block {SETTLED}")
+
+    with Pool(THREADS) as pool:
+        results = {(r["channel"], r["hold"]): r for r in pool.map(run, tasks)}
+
+    for channel, hold in tasks:
+        result = results[(channel, hold)]
+        name = f"c{channel}_{'hold' if hold else 'free'}"
+        figures.figure(f"{name}_final_c1", result["c1"][-1])
+        figures.figure(f"{name}_c1_range", f"{min(result['c1'][SETTLED:])} to {max(result['c1'][SETTLED:])}")
+        figures.figure(f"{name}_ser", f"{settled_ser(result):.3e}")
+    same = (results[(INSIDE, True)]["c1"] == results[(INSIDE, False)]["c1"] and
+            np.array_equal(results[(INSIDE, True)]["errors"], results[(INSIDE, False)]["errors"]))
+    figures.figure(f"c{INSIDE}_hold_changes_nothing", "yes" if same else "no")
+
+    draw(results, output)
+    print(f"wrote {output}")
+    figures.figure("run_time_s", f"{time.time() - began:.1f}")
+    return 0 if same else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -124,8 +124,8 @@
 # step_lag blocks, makes a coefficient swing by about step_lag / 64 LSB
 # around the channel's value. The lag here is the block's own (latency, error
 # delay and the step's landing), rounded up.
-def adapt(blocks, control, channel_c1, reflections, start):
-    tributary = model.Tributary(step_lag=48)
+def adapt(blocks, control, channel_c1, reflections, start, hold=True):
+    tributary = model.Tributary(step_lag=48, hold=hold)
     tributary.control = control
     tributary.commit(**start)
     trace = []
@@ -156,9 +156,16 @@
 
 
 # Decisions are wrong too often for a cold start on this channel, so the
-# run starts from C1 = -122 and checks that C1 holds the channel's value.
+# run starts from C1 = -122. The channel lies beyond the supported region,
+# so C1 is now held at the edge of -125. The adaptation of release 1.0.1
+# still reaches the channel's value.
 def test_dense_tracks_half_pole():
-    tributary, trace = adapt(random_blocks(1500, seed=7), 1, -128, [], {"c1": -122})
+    blocks = random_blocks(1500, seed=7)
+    tributary, trace = adapt(blocks, 1, -128, [], {"c1": -122})
+    assert min(c1 for c1, _, _ in trace) == -model.REGION_DENSE
+    assert settled([c1 for c1, _, _ in trace[800:]], -model.REGION_DENSE, 2)
+
+    tributary, trace = adapt(blocks, 1, -128, [], {"c1": -122}, hold=False)
     assert settled([c1 for c1, _, _ in trace[800:]], -128, 2)
 
 
@@ -370,3 +377,191 @@
     run_gaps(tributary, 4)
     assert tributary.acc_c1 == 5 << model.FRACTION_BITS
     assert tributary.acc_c2 == 4
+
+
+# ------------------------------------------------------------------------------
+# Supported region
+# ------------------------------------------------------------------------------
+
+ENABLE_REFL = [1 << (model.ENABLE_REFL_LSB + t) for t in range(model.TAPS)]
+UNIT        = 1 << model.FRACTION_BITS
+NO_TAPS     = [None] * model.TAPS
+
+
+def started(control, hold=True, **values):
+    tributary = model.Tributary(hold=hold)
+    tributary.commit(**values)
+    tributary.block(random_blocks(1, seed=17)[0])
+    tributary.control = control
+    return tributary
+
+
+# One error word's steps, added at the next block
+def step(tributary, g1=0, g2=0, gr=NO_TAPS, blocks=1):
+    for _ in range(blocks):
+        tributary.steps.setdefault(tributary.block_count, []).append((g1, g2, list(gr)))
+        tributary.block(None)
+
+
+def edge_bit(tributary):
+    return tributary.read(model.ADDR_STATUS) & model.STATUS_EDGE
+
+
+def test_id_of_release_1_1():
+    assert model.Tributary().read(model.ADDR_ID) == 0x5448_0101
+
+
+def test_c1_held_at_edge_and_released():
+    tributary = started(model.ENABLE_DENSE, c1=120)
+    step(tributary, g1=4, blocks=1000)
+    assert tributary.acc_c1 == model.REGION_DENSE * UNIT + UNIT - 4
+    assert tributary.acc_c2 == 0
+
+    step(tributary, g1=-4, blocks=100)
+    assert tributary.acc_c1 == model.REGION_DENSE * UNIT + UNIT - 4 - 400
+
+    # release 1.0.1 walks on through the edge
+    free = started(model.ENABLE_DENSE, hold=False, c1=120)
+    step(free, g1=4, blocks=1000)
+    assert free.acc_c1 == 120 * UNIT + 4000
+
+
+def test_c2_held_at_edge_and_released():
+    tributary = started(model.ENABLE_DENSE, c2=-60)
+    step(tributary, g2=-4, blocks=1000)
+    assert tributary.acc_c2 == -62 * UNIT
+    assert tributary.acc_c1 == 0
+
+    step(tributary, g2=4, blocks=100)
+    assert tributary.acc_c2 == -62 * UNIT + 400
+
+    free = started(model.ENABLE_DENSE, hold=False, c2=-60)
+    step(free, g2=-4, blocks=1000)
+    assert free.acc_c2 == -60 * UNIT - 4000
+
+
+# C1 steps outward on the edge in every case, and C2's step decides.
+@pytest.mark.parametrize("c2_acc, g2, c1_applied, c2_applied", [
+    (2 * UNIT, -4, True, True),               # C2 falls to 1 and makes room
+    (2 * UNIT + UNIT - 4, 4, False, False),   # both outward, sum 128
+    (2 * UNIT + 128, -4, False, True),        # C2 stays at 2, sum 126
+    (2 * UNIT, 0, False, True),               # C2 keeps its value in the sum
+])
+def test_dense_steps_judged_together(c2_acc, g2, c1_applied, c2_applied):
+    tributary = started(model.ENABLE_DENSE)
+    c1_acc = 121 * UNIT + UNIT - 4
+    tributary.acc_c1, tributary.acc_c2 = c1_acc, c2_acc
+    step(tributary, g1=4, g2=g2)
+    assert tributary.acc_c1 == (c1_acc + 4 if c1_applied else c1_acc)
+    assert tributary.acc_c2 == (c2_acc + g2 if c2_applied else c2_acc)
+
+
+# From C1 = -1 a positive step that carries C1 to 0 moves toward zero and is
+# applied, although the pair stays beyond the edge (1 + 126, then 0 + 126).
+def test_step_from_minus_one_to_zero_is_applied():
+    tributary = started(model.ENABLE_DENSE)
+    tributary.acc_c1, tributary.acc_c2 = -2, 63 * UNIT
+    assert edge_bit(tributary)
+    step(tributary, g1=4)
+    assert tributary.acc_c1 == 2
+    assert tributary.acc_c2 == 63 * UNIT
+    step(tributary, g1=-4)
+    assert tributary.acc_c1 == 2
+
+
+# Tap 3 is masked in the word and tap 5 is not enabled. Both keep their
+# values in the sum, which is 16 before the steps.
+def test_reflection_steps_judged_together():
+    control = ENABLE_REFL[0] | ENABLE_REFL[1] | ENABLE_REFL[2] | ENABLE_REFL[3]
+    tributary = started(control, refl={0: 5, 1: -4, 2: 4, 3: 2, 5: -1})
+    tributary.acc_refl[0] += UNIT - 2
+    accumulators = list(tributary.acc_refl)
+    assert edge_bit(tributary)
+
+    # three taps outward, sum 18
+    step(tributary, gr=[2, -2, 2, None, 0, 2, 0, 0])
+    assert tributary.acc_refl == accumulators
+
+    # one tap outward and two inward, sum 16
+    step(tributary, gr=[2, 2, -2, None, 0, 2, 0, 0])
+    assert tributary.acc_refl[:3] == [6 * UNIT, -4 * UNIT + 2, 4 * UNIT - 2]
+    assert tributary.acc_refl[3:] == accumulators[3:]
+    assert tributary.refl[:6] == [6, -4, 3, 2, 0, -1]
+
+
+# R_0 = 15 would saturate at 15 + 255/256, so its step counts as 16 in the
+# sum and is held.
+def test_reflection_judged_before_saturation():
+    tributary = started(ENABLE_REFL[0], refl={0: 15, 1: 1})
+    tributary.acc_refl[0] += UNIT - 2
+    step(tributary, gr=[2] + [None] * 7)
+    assert tributary.acc_refl[0] == 16 * UNIT - 2
+
+    tributary = started(ENABLE_REFL[0], refl={0: 15})
+    tributary.acc_refl[0] += UNIT - 2
+    step(tributary, gr=[2] + [None] * 7)
+    assert tributary.acc_refl[0] == 16 * UNIT - 1
+
+
+def commit_registers(tributary, values):
+    for address, value in values.items():
+        tributary.write(address, value)
+    tributary.write(model.ADDR_COMMIT, tributary.block_count)
+    tributary.block(None)
+    assert tributary.applied[-1] == tributary.block_count - 1
+
+
+def test_value_outside_region_used_as_written():
+    tributary = started(0)
+    tributary.write(model.ADDR_CONTROL, model.ENABLE_DENSE | ENABLE_REFL[0] | ENABLE_REFL[1])
+    commit_registers(tributary, {model.ADDR_C1: 140, model.ADDR_REFL: -16, model.ADDR_REFL + 1: -16})
+    assert tributary.read(model.ADDR_C1) == 140
+    assert tributary.read(model.ADDR_REFL) == (-16) & 0xFFFF_FFFF
+    assert edge_bit(tributary)
+    assert model.weights(tributary.c1, tributary.c2)[1] == -280
+
+    # outward steps held, C2 included, because it sits at zero
+    for g2 in (4, -4):
+        step(tributary, g1=4, g2=g2, gr=[-2, -2] + [None] * 6, blocks=300)
+    assert (tributary.acc_c1, tributary.acc_c2) == (140 * UNIT, 0)
+    assert tributary.acc_refl[:2] == [-16 * UNIT, -16 * UNIT]
+
+    # inward steps applied
+    step(tributary, g1=-4, gr=[2, None] + [None] * 6, blocks=300)
+    assert tributary.acc_c1 == 140 * UNIT - 1200
+    assert tributary.acc_refl[:2] == [-16 * UNIT + 600, -16 * UNIT]
+    assert tributary.read(model.ADDR_C1) == 135
+
+
+# The commit's C1 is left out of the judgement of C2's step at its edge.
+@pytest.mark.parametrize("c1_acc, c2_acc, committed, c2_applied", [
+    (125 * UNIT + UNIT - 4, UNIT - 4, 0, False),      # without the commit, sum 128
+    (100 * UNIT, 10 * UNIT + UNIT - 4, 127, True),    # without the commit, sum 122
+])
+def test_commit_and_step_at_one_edge(c1_acc, c2_acc, committed, c2_applied):
+    tributary = started(model.ENABLE_DENSE)
+    tributary.acc_c1, tributary.acc_c2 = c1_acc, c2_acc
+    tributary.write(model.ADDR_C1, committed)
+    tributary.write(model.ADDR_COMMIT, tributary.block_count)
+    step(tributary, g1=4, g2=4)
+    assert tributary.applied == [tributary.block_count - 1]
+    assert tributary.acc_c1 == committed * UNIT
+    assert tributary.acc_c2 == (c2_acc + 4 if c2_applied else c2_acc)
+
+
+@pytest.mark.parametrize("c1, c2, refl, edge", [
+    (124, 0, {}, False),
+    (125, 0, {}, True),
+    (-125, 0, {}, True),
+    (0, -62, {}, False),
+    (-1, -62, {}, True),
+    (3, 61, {}, True),
+    (-200, 40, {}, True),
+    (124, 0, {0: 8, 1: -7}, False),
+    (0, 0, {0: 8, 1: -8}, True),
+    (0, 0, {0: -16}, True),
+    (0, 0, {t: 2 for t in range(8)}, True),
+])
+def test_edge_status(c1, c2, refl, edge):
+    tributary = started(0, c1=c1, c2=c2, refl=refl)
+    assert edge_bit(tributary) == (model.STATUS_EDGE if edge else 0)
diff -ruN a/model/thp_model.py b/model/thp_model.py
--- a/model/thp_model.py
+++ b/model/thp_model.py
@@ -22,8 +22,13 @@
 COUNT_MODULO   = 1 << 16
 COMMIT_HORIZON = 1 << 15
 
+# Supported region: abs(C1) + 2 abs(C2) and the sum of abs(R_t)
+REGION_DENSE  = 125
+REGION_REFL   = 16
+DENSE_WEIGHTS = (1, 2)
+
 # Register map
-ID_VALUE         = 0x5448_0001
+ID_VALUE         = 0x5448_0101
 ADDR_ID          = 0x0000
 ADDR_CONTROL     = 0x0001
 ADDR_ERR_DELAY   = 0x0002
@@ -39,6 +44,7 @@
 STATUS_ARMED   = 1 << 1
 STATUS_FILLED  = 1 << 2
 STATUS_REFUSED = 1 << 3
+STATUS_EDGE    = 1 << 4
 
 
 # ------------------------------------------------------------------------------
@@ -84,6 +90,27 @@
     return max(DELAY_MIN, min(DELAY_MAX, delay))
 
 
+# A positive step moves away from zero from a value of zero or more, a
+# negative one when the value after it is negative, so -1 to 0 moves in.
+def outward(step, before, after):
+    return (step > 0 and before >= 0) or (step < 0 and after < 0)
+
+
+# Steps of one error word judged together against one bound. The values
+# after the steps are taken without the accumulators' saturation.
+def held_steps(accumulators, steps, weights, bound):
+    before = [acc >> FRACTION_BITS for acc in accumulators]
+    after = [(acc + step) >> FRACTION_BITS for acc, step in zip(accumulators, steps)]
+    beyond = sum(weight * abs(value) for weight, value in zip(weights, after)) > bound
+    return [beyond and outward(step, old, new)
+            for step, old, new in zip(steps, before, after)]
+
+
+def on_edge(c1, c2, refl):
+    return (abs(c1) + 2 * abs(c2) >= REGION_DENSE or
+            sum(abs(value) for value in refl) >= REGION_REFL)
+
+
 # ------------------------------------------------------------------------------
 # Tributary
 # ------------------------------------------------------------------------------
@@ -94,13 +121,15 @@
 # adds its step for block b + step_lag, where step_lag = LATENCY + E + 2.
 # A register write through write() is taken as made between the last block
 # run and the next. Values set through commit() are in use from the next
-# block that is run, outside the register commit.
+# block that is run, outside the register commit. hold=False gives the
+# adaptation of release 1.0.1, which never holds a step.
 
 class Tributary:
 
-    def __init__(self, taps=TAPS, step_lag=None):
+    def __init__(self, taps=TAPS, step_lag=None, hold=True):
         self.taps = taps
         self.step_lag = step_lag
+        self.hold = hold
         self.reset()
 
     def reset(self):
@@ -237,7 +266,8 @@
         if address == ADDR_STATUS:
             return ((STATUS_LATE if self.late else 0) | (STATUS_ARMED if self.armed else 0) |
                     (STATUS_FILLED if self.block_count >= FILL_BLOCKS else 0) |
-                    (STATUS_REFUSED if self.refused else 0))
+                    (STATUS_REFUSED if self.refused else 0) |
+                    (STATUS_EDGE if on_edge(self.c1, self.c2, self.refl) else 0))
         if address == ADDR_BLOCK_COUNT:
             return self.count
         if address == ADDR_COMMIT:
@@ -291,15 +321,29 @@
 
         self.steps.setdefault(block + self.step_lag, []).append((g1, g2, gr))
 
+    # block() runs this ahead of the commits of the same edge, so the
+    # judgement sees the accumulators before any commit.
     def _adapt(self, block):
         for g1, g2, gr in self.steps.pop(block, []):
-            if self.control & ENABLE_DENSE:
-                self.acc_c1 = sat(self.acc_c1 + g1, COEF_BITS + FRACTION_BITS)
-                self.acc_c2 = sat(self.acc_c2 + g2, COEF_BITS + FRACTION_BITS)
-            for t, step in enumerate(gr):
-                if step is not None and self.control >> (ENABLE_REFL_LSB + t) & 1:
-                    self.acc_refl[t] = sat(self.acc_refl[t] + step,
-                                           REFL_BITS + FRACTION_BITS)
+            dense = (g1, g2) if self.control & ENABLE_DENSE else (0, 0)
+            refl = [step if step is not None and self.control >> (ENABLE_REFL_LSB + t) & 1 else 0
+                    for t, step in enumerate(gr)]
+
+            # held steps
+            accumulators = (self.acc_c1, self.acc_c2)
+            if self.hold:
+                dense_held = held_steps(accumulators, dense, DENSE_WEIGHTS, REGION_DENSE)
+                refl_held = held_steps(self.acc_refl, refl, [1] * self.taps, REGION_REFL)
+            else:
+                dense_held = (False, False)
+                refl_held = [False] * self.taps
+
+            self.acc_c1, self.acc_c2 = (
+                acc if held else sat(acc + step, COEF_BITS + FRACTION_BITS)
+                for acc, step, held in zip(accumulators, dense, dense_held))
+            self.acc_refl = [
+                acc if held else sat(acc + step, REFL_BITS + FRACTION_BITS)
+                for acc, step, held in zip(self.acc_refl, refl, refl_held)]
 
     # --------------------------------------------------------------------------
     # One block
