--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,11 +5,14 @@ Each case folder holds these files, one value a line in hex:
 
     counts.hex  trees, frames, ray instances, leaf visits
     nodes.hex   1,024 nodes for each tree
-    frames.hex  tree, root, first ray instance and ray count of each frame
+    frames.hex  step limit, tree, root, first ray instance and ray count of each frame
     rays.hex    16-bit header and 256-bit data of each ray instance
     leaves.hex  128-bit expected leaf word and 48-bit hit word of each leaf visit
     index.hex   first leaf visit, leaf count, step count and result word of each ray instance
 
+A frame at the reset limit of 4,096 leaves out the limit field, which then reads as 0, so its line is the
+same as before the limit became configurable.
+
 It rewrites every case it generates, leaves other folders alone, and can be run from any folder.
 """
 
@@ -65,9 +68,9 @@ class Case:
         self.trees.append(list(nodes))
         return len(self.trees) - 1
 
-    def add_frame(self, tree, root, rays, tester=None):
+    def add_frame(self, tree, root, rays, tester=None, step_limit=rtu.STEP_LIMIT):
         """Rays use their own tester where they have one, else the frame's."""
-        model_tree = rtu.Tree(self.trees[tree], root)
+        model_tree = rtu.Tree(self.trees[tree], root, step_limit)
         first = len(self.rays)
         for ray in rays:
             run = rtu.trace(model_tree, ray.ray_id, ray.fields, ray.tester or tester)
@@ -77,7 +80,7 @@ class Case:
             self.rays.append((header | ray.header_bits, data))
             self.index.append((len(self.leaves), len(run.leaves), run.steps, run.result))
             self.leaves.extend(run.leaves)
-        self.frames.append((tree, root, first, len(rays)))
+        self.frames.append((step_limit, tree, root, first, len(rays)))
 
     def write(self):
         if len(self.trees) > MAX_TREES or len(self.frames) > MAX_FRAMES:
@@ -89,8 +92,7 @@ class Case:
         counts = [len(self.trees), len(self.frames), len(self.rays), len(self.leaves)]
         write_hex(folder / "counts.hex", (f"{value:08x}" for value in counts))
         write_hex(folder / "nodes.hex", (f"{node:016x}" for tree in self.trees for node in tree))
-        write_hex(folder / "frames.hex",
-                  (f"{tree:04x}{root:04x}{first:08x}{count:08x}" for tree, root, first, count in self.frames))
+        write_hex(folder / "frames.hex", (frame_line(*frame) for frame in self.frames))
         write_hex(folder / "rays.hex", (f"{header:04x}{data:064x}" for header, data in self.rays))
         write_hex(folder / "leaves.hex", (f"{leaf:032x}{hit:012x}" for leaf, hit in self.leaves))
         write_hex(folder / "index.hex",
@@ -98,8 +100,15 @@ class Case:
         steps = sum(entry[2] for entry in self.index)
         errors = sum(rtu.decode_result_word(entry[3])[4] for entry in self.index)
         hits = sum(rtu.decode_result_word(entry[3])[3] for entry in self.index)
+        lowered = sum(frame[0] != rtu.STEP_LIMIT for frame in self.frames)
         print(f"{self.name:13s} trees {len(self.trees)}  frames {len(self.frames):2d}  rays {len(self.rays):5d}"
-              f"  leaves {len(self.leaves):5d}  steps {steps:6d}  hit rays {hits:4d}  step-limit rays {errors}")
+              f"  leaves {len(self.leaves):5d}  steps {steps:6d}  hit rays {hits:4d}  step-limit rays {errors:3d}"
+              f"  lowered-limit frames {lowered}")
+
+
+def frame_line(step_limit, tree, root, first, count):
+    limit_field = "" if step_limit == rtu.STEP_LIMIT else f"{step_limit:04x}"
+    return f"{limit_field}{tree:04x}{root:04x}{first:08x}{count:08x}"
 
 
 def write_hex(path, lines):
@@ -265,6 +274,16 @@ def workload():
     tree = case.add_tree(balanced_tree(rng))
     rays = [Ray(number % rtu.RAY_SLOTS, diagonal_ray(rng)) for number in range(1400)]
     case.add_frame(tree, 0, rays, random_tester(rng, 0.12))
+
+    # After the measured frame, the limit goes down to 12 between frames and back up to 4,096. These frames
+    # draw from a stream of their own, so the measured frame stays as it was.
+    later = random.Random(111)
+    for step_limit in (12, rtu.STEP_LIMIT):
+        rays = [Ray(number % rtu.RAY_SLOTS, diagonal_ray(later)) for number in range(200)]
+        case.add_frame(tree, 0, rays, random_tester(later, 0.12), step_limit)
+    lowered = case.index[1400:1600]
+    if sum(rtu.decode_result_word(entry[3])[4] for entry in lowered) < 40:
+        raise ValueError("workload: too few rays reach the lowered limit")
     return case
 
 
@@ -296,7 +315,7 @@ def zero_latency():
     return case
 
 
-def reset_case(name, seed, frames, rays_per_frame):
+def reset_case(name, seed, frames, rays_per_frame, limited_frames=()):
     rng = random.Random(seed)
     case = Case(name)
     nodes = random_tree(rng)
@@ -308,6 +327,12 @@ def reset_case(name, seed, frames, rays_per_frame):
         root = second_root if number % 2 else 0
         rays = [Ray(ray % rtu.RAY_SLOTS, random_ray(rng)) for ray in range(rays_per_frame)]
         case.add_frame(tree, root, rays, random_tester(rng, 0.3))
+
+    # (root, step limit) of frames after those, from a stream of their own. A root of None is the second root.
+    later = random.Random(seed + 1)
+    for root, step_limit in limited_frames:
+        rays = [Ray(ray % rtu.RAY_SLOTS, random_ray(later)) for ray in range(rays_per_frame)]
+        case.add_frame(tree, second_root if root is None else root, rays, random_tester(later, 0.3), step_limit)
     return case
 
 
@@ -598,6 +623,66 @@ def directed():
         Ray(63, fields_of((0, 0, 0), (1, 0, 0), 0.0, 5.0), scripted_tester([at(0.5)])),
         Ray(62, fields_of((0, 0, 0), (1, 0, 0), 5.0, 1.0), scripted_tester([at(0.5)])),
     ])
+
+    # Step limits. The lone leaf stays the root at a limit of one, so that packet changes the limit alone
+    # and its first ray is the first to run under it.
+    def limited(steps, leaves):
+        return lambda run: run.error and run.steps == steps and len(run.leaves) == leaves
+
+    case.add_frame(tree, lone_leaf, [
+        Ray(61, fields_of((0, 0, 0), (1, 0, 0), 0.0, 5.0), scripted_tester([at(0.5)]), check=limited(1, 1)),
+        Ray(60, fields_of((0, 0, 0), (1, 0, 0), 5.0, 1.0), check=limited(1, 1)),
+        Ray(59, fields_of((0, 0, 0), (1, 0, 0), 0.0, 5.0), check=limited(1, 1)),
+    ], miss, step_limit=1)
+
+    # a limit of one at a split root, where the first step would push, where both intervals are empty and
+    # with a NaN origin; then a limit of two, which ends on the near leaf
+    case.add_frame(tree, pair_root, [
+        Ray(1, fields_of((-1, 0, 0), (1, 0, 0), 0.0, 10.0), check=limited(1, 0)),
+        Ray(2, fields_of((-1, 0, 0), (1, 0, 0), 5.0, 5.0), check=limited(1, 0)),
+        Ray(3, raw(CANONICAL_NAN, 0, 0, 1.0, 0, 0, 0.0, 10.0), check=limited(1, 0)),
+    ], miss, step_limit=1)
+    case.add_frame(tree, pair_root, [
+        Ray(4, fields_of((-1, 0, 0), (1, 0, 0), 0.0, 10.0), scripted_tester([at(0.5)]), check=limited(2, 1)),
+        Ray(5, fields_of((1, 0, 0), (-1, 0, 0), 0.0, 10.0), check=limited(2, 1)),
+        Ray(6, fields_of((-1, 0, 0), (1, 0, 0), 5.0, 5.0), check=lambda run: run.steps == 1 and not run.error),
+    ], miss, step_limit=2)
+
+    # On the spine the first stack overflow ray restarts at the root after its leaf at [8, 9]. At a limit of
+    # that leaf's step the pop is not made; one step more and the restart's first step is the last.
+    overflow_ray = fields_of((0, 0, 0), (1, 0, 0), 0.0, 100.0)
+
+    def spine_run(step_limit, tester=miss):
+        return rtu.trace(rtu.Tree(nodes, spine_root, step_limit), 0, overflow_ray, tester)
+
+    free = spine_run(rtu.STEP_LIMIT)
+    restart_step = next(limit for limit in range(1, free.steps) if spine_run(limit + 1).restarts)
+    last_leaf = spine_run(restart_step)
+    if not (len(last_leaf.leaves) == len(spine_run(restart_step - 1).leaves) + 1 and not last_leaf.restarts):
+        raise ValueError("the spine's restart does not follow a leaf step")
+    leaves_before = len(last_leaf.leaves)
+
+    def limited_before_restart(run):
+        return run.error and run.steps == restart_step and not run.restarts
+
+    case.add_frame(tree, spine_root, [
+        Ray(7, overflow_ray, check=limited_before_restart),
+        Ray(8, overflow_ray, scripted_tester([None] * (leaves_before - 1) + [at(0.5)]),
+            check=lambda run: limited_before_restart(run) and run.hit),
+        Ray(9, fields_of((0, 0, 0), (1, 0.5, 0.25), 0.0, 100.0)),
+    ], miss, step_limit=restart_step)
+    case.add_frame(tree, spine_root, [
+        Ray(10, overflow_ray, check=lambda run: run.error and run.restarts == 1 and run.steps == restart_step + 1),
+    ], miss, step_limit=restart_step + 1)
+
+    # a lower limit at the same root between frames, then 4,096 again, each first taken by the overflow ray
+    case.add_frame(tree, spine_root, [
+        Ray(11, overflow_ray, check=limited(3, 0)),
+        Ray(12, fields_of((13, 0, 0), (-1, 0, 0), 0.0, 0.5), check=lambda run: run.steps == 2 and not run.error),
+    ], miss, step_limit=3)
+    case.add_frame(tree, spine_root, [
+        Ray(13, overflow_ray, check=lambda run: run.restarts == 1 and not run.error),
+    ], miss)
     return case
 
 
@@ -749,9 +834,9 @@ class StepLog(list):
         return super().__getitem__(index)
 
 
-def limit_run(nodes, ray_id, fields, tester):
+def limit_run(nodes, ray_id, fields, tester, step_limit=rtu.STEP_LIMIT):
     """The trace of a ray and whether its last step was on a leaf."""
-    model_tree = rtu.Tree(nodes, 0)
+    model_tree = rtu.Tree(nodes, 0, step_limit)
     model_tree.nodes = StepLog(model_tree.nodes)
     run = rtu.trace(model_tree, ray_id, fields, tester)
     return run, rtu.node_kind(nodes[model_tree.nodes.last]) == rtu.KIND_LEAF
@@ -848,6 +933,66 @@ def step_limit():
             raise ValueError(f"the ray in slot {slot} ends on the wrong kind of step")
         rays.append(Ray(slot, fields, tester))
     case.add_frame(tree, 0, rays)
+
+    # The limit goes down to 300 at the same root, so that packet changes the limit alone, and then back up
+    # to 4,096. The first ray after each packet is the split loop in slot 0.
+    lowered = 300
+    lowered_on_leaf = []
+    lowered_on_split = []
+    for start in range(0, 512, 7):
+        run, on_leaf = limit_run(nodes, 1, row_ray(start), rtu.miss_tester, lowered)
+        if run.error and run.steps == lowered:
+            (lowered_on_leaf if on_leaf else lowered_on_split).append(start)
+    if len(lowered_on_leaf) < 4 or len(lowered_on_split) < 12:
+        raise ValueError("too few starts reach the lowered limit")
+    starts = lowered_on_leaf[:4] + lowered_on_split[:12]
+    rays = [Ray(0, split_ray, rtu.miss_tester)]
+    for number, start in enumerate(starts):
+        slot = 2 + 3 * number
+        rays.append(Ray(slot, row_ray(start), far_hit_tester(slot, 0.05)))
+    case.add_frame(tree, 0, rays, step_limit=lowered)
+    if not all(rtu.decode_result_word(entry[3])[4] for entry in case.index[-len(rays):]):
+        raise ValueError("a ray of the lowered frame misses the limit")
+    case.add_frame(tree, 0, [Ray(0, split_ray, rtu.miss_tester), Ray(1, leaf_ray, rtu.miss_tester)])
+    return case
+
+
+def nan_fields():
+    """NaN tmin and tmax in several encodings, which setup must replace by the canonical NaN."""
+    case = Case("nan_fields")
+    patterns = (0xFFC00000, 0x7F800001, 0x7FFFFFFF, 0xFFFFFFFF, 0x7FA00000)
+    start = [F(value) for value in (0.0, 0.0, 0.0, 1.0, 1.0, 1.0)]
+    nan_rays = [start + [F(0.0), nan] for nan in patterns] + [start + [nan, F(1.0)] for nan in patterns]
+
+    # root 0 a leaf, as after reset with no configuration packet
+    nodes = [filler_leaf()] * rtu.NODE_COUNT
+    nodes[0] = rtu.encode_leaf(1, 1)
+    leaf_tree = case.add_tree(nodes)
+
+    def canonical_leaf(run):
+        t_near, t_far = rtu.decode_leaf_word(run.leaves[0][0])[:2]
+        return len(run.leaves) == 1 and CANONICAL_NAN in (t_near, t_far)
+
+    case.add_frame(leaf_tree, 0, [Ray(number, fields, check=canonical_leaf)
+                                  for number, fields in enumerate(nan_rays)], rtu.miss_tester)
+
+    # A split at x = 0.5 with two leaves, which the same ray with [0, 1] crosses at t = 0.5. A NaN bound
+    # closes both intervals at the split, so these rays end at the root, and those with a NaN tmax show it
+    # in the result word.
+    nodes = [filler_leaf()] * rtu.NODE_COUNT
+    nodes[0] = rtu.encode_split(rtu.AXIS_X, F(0.5), 1)
+    nodes[1] = rtu.encode_leaf(2, 1)
+    nodes[2] = rtu.encode_leaf(3, 1)
+    split_tree = case.add_tree(nodes)
+    crossing = rtu.trace(rtu.Tree(nodes, 0), 0, start + [F(0.0), F(1.0)], rtu.miss_tester)
+    if len(crossing.leaves) != 2:
+        raise ValueError("nan_fields: the ray does not cross both leaves of the split root")
+
+    def canonical_result(run):
+        return run.steps == 1 and not run.leaves
+
+    case.add_frame(split_tree, 0, [Ray(number, fields, check=canonical_result)
+                                   for number, fields in enumerate(nan_rays)], rtu.miss_tester)
     return case
 
 
@@ -869,7 +1014,10 @@ def main():
         workload(),
         backpressure(),
         zero_latency(),
-        reset_case("reset_mid", 404, frames=8, rays_per_frame=150),
+        # A reset cuts each frame at a lowered limit, and the frame after it, at root 0 and 4,096, takes its
+        # first ray in the first cycle after that reset, with no configuration packet before it.
+        reset_case("reset_mid", 404, frames=8, rays_per_frame=150,
+                   limited_frames=((None, 8), (0, rtu.STEP_LIMIT), (0, 5), (0, rtu.STEP_LIMIT))),
         reset_case("reset_many", 505, frames=40, rays_per_frame=40),
         reset_pulse(),
         frame(),
@@ -878,6 +1026,7 @@ def main():
         even_rays(),
         push_burst(),
         one_bank(),
+        nan_fields(),
     ]
     for case in cases:
         case.write()
