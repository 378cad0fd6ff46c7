--- a/model/agu_model.py
+++ b/model/agu_model.py
@@ -202,6 +202,8 @@
         self.bubble_in_b = False
         self.bubble_in_a = False
         self.head_in_flight = False
+        self.loss_count = 0
+        self.starve_mask = False
         self.counters = [0] * 8
         self.last_hash_select = self.hash_select
 
@@ -211,6 +213,8 @@
         self.probes = 0
         self.copies = 0
         self.cancelled_copies = 0
+        self.mask_cycles = 0
+        self.masked_loads = 0
         self.suppressed_lookups = 0
         self.learning_writes = 0
         self.learning_dropped = 0
@@ -269,7 +273,7 @@
                   + sign_extend32(op.disp)) & MASK64
             op.va = va
             op.fault = address_checks(va, op.size)
-            op.read_set = (((op.base >> 6) + (op.disp >> 6)) & 0x3F)
+            op.read_set = (((op.base & 0xFFF) + (op.disp & 0xFFF)) >> 6) & 0x3F
 
         # macro write of this cycle, at the coming edge
         write = self.write_op
@@ -303,12 +307,20 @@
         dequeue = False
         head = self.queue[0] if self.queue else None
         head_learned = False
+        head_asks = False
+        head_left = False
         offer_copy = (head is not None and not head.way_known
                       and not self.head_in_flight)
         if not frozen:
             order = [(self.rotate + i) & 3 for i in range(LOAD_PORTS)]
             taken = set()
             entering = [None] * LOAD_PORTS
+            # after eight losses in a row, first passes on the head's bank
+            # are held for the cycle and enter the queue as bank losers
+            masked_way = head.way if (self.starve_mask and head is not None
+                                      and head.way_known) else None
+            if self.starve_mask:
+                self.mask_cycles += 1
             for lane in order:
                 op = self.stage_r[lane]
                 if op is None:
@@ -322,6 +334,11 @@
                 elif not op.hit:
                     departures[lane] = Departure(op.va, op.size, op.tag, 0,
                                                  False, 0, op.suppressed)
+                elif op.way == masked_way and not op.replay:
+                    entering[lane] = Entry(op.va, op.size, op.tag, op.way,
+                                           True)
+                    self.count(COUNT_BANK_REPLAYS)
+                    self.masked_loads += 1
                 elif op.way in taken:
                     if op.replay:
                         head.way = op.way
@@ -345,6 +362,7 @@
             # head asks last, on a lane that no stage-R load uses
             if (head is not None and head.way_known and not head_learned
                     and not self.head_in_flight and not dequeue):
+                head_asks = True
                 free = [lane for lane in range(LOAD_PORTS)
                         if departures[lane] is None]
                 if free and head.way not in taken:
@@ -352,6 +370,7 @@
                     departures[lane] = Departure(head.va, head.size, head.tag,
                                                  head.way, True, 0, False)
                     dequeue = True
+                    head_left = True
         elif head is not None and verify_held <= VB_DEPTH - 1:
             # head leaves on lane 0 during a freeze
             if head.way_known:
@@ -365,6 +384,15 @@
             if self.head_in_flight:
                 self.cancel_copy()
 
+        # Consecutive losses of a way-known head. The count stays at 7 after
+        # the eighth, so a loss in a mask cycle masks the next cycle too.
+        if head_asks and not head_left:
+            self.starve_mask = self.loss_count == 7
+            self.loss_count = min(self.loss_count + 1, 7)
+        else:
+            self.starve_mask = False
+            self.loss_count = 0
+
         # bubble while the queue holds entries that no pending bubble serves
         new_bubble = None
         pending = ((self.bubble_port is not None) + self.bubble_in_b
--- a/model/agu_workload.py
+++ b/model/agu_workload.py
@@ -19,6 +19,11 @@
 CARRY_PAIRS = [(8 * o, 8 * j) for o in range(8) for j in range(8) if o < j]
 PLAIN_PAIRS = [(8 * o, 8 * j) for o in range(8) for j in range(8) if o >= j]
 
+# A carry mispredict of the revised set comes from the index. Such a load
+# takes index 8 at scale 3, so base + disp lies in the line below.
+CARRY_INDEX = 8
+CARRY_SCALE = 3
+
 
 def line_vtag(set_index, way):
     """VA[47:12] of the resident line in (set, way); hash 0 is distinct per set."""
@@ -33,10 +38,11 @@
 
     def __init__(self, rq_depth=32, carry_rate=0.05, seed=1,
                  single_set=None, suppress_learning=True, flush_at=None,
-                 refill_period=None):
+                 refill_period=None, displacement_carries=False):
         self.model = AguModel(rq_depth, suppress_learning)
         self.random = random.Random(seed)
         self.carry_rate = carry_rate
+        self.displacement_carries = displacement_carries
         self.single_set = single_set
         self.flush_at = flush_at
         self.refill_period = refill_period
@@ -67,21 +73,25 @@
         set_index = self.single_set if self.single_set is not None \
             else rng.randrange(SETS)
         way = rng.randrange(WAYS)
-        if rng.random() < self.carry_rate:
+        carry = rng.random() < self.carry_rate
+        if carry and self.displacement_carries:
             offset, low_disp = rng.choice(CARRY_PAIRS)
         else:
             offset, low_disp = rng.choice(PLAIN_PAIRS)
         va = (line_vtag(set_index, way) << 12) | (set_index << 6) | offset
         disp = (rng.randrange(64) << 6) | low_disp
-        base = (va - disp) & MASK64
+        index = 0
+        if carry and not self.displacement_carries:
+            index = CARRY_INDEX
+        base = (va - (index << CARRY_SCALE) - disp) & MASK64
         base_src = 0
         register_base = base
         if rng.random() < BUS_FRACTION:
             base_src = port + 1
             register_base = rng.getrandbits(64)
             bus_out[port] = base
-        issue = Issue(register_base, 0, disp, rng.randrange(4), base_src, 0,
-                      3, tag)
+        scale = CARRY_SCALE if index else rng.randrange(4)
+        issue = Issue(register_base, index, disp, scale, base_src, 0, 3, tag)
         pending = Pending()
         pending.issue = issue
         pending.va = va
@@ -265,7 +275,8 @@
     stats_before = (workload.model.bubbles_used, workload.model.probes,
                     workload.model.learning_writes,
                     workload.model.suppressed_lookups,
-                    workload.model.copies)
+                    workload.model.copies, workload.model.mask_cycles,
+                    workload.model.masked_loads)
     workload.run(window)
     after = workload.model.counters
     result = summary(workload, start, start + window)
@@ -284,6 +295,8 @@
     result["suppressed"] = (model.suppressed_lookups
                             - stats_before[3]) / window
     result["copies"] = (model.copies - stats_before[4]) / window
+    result["mask_cycles"] = (model.mask_cycles - stats_before[5]) / window
+    result["masked_loads"] = (model.masked_loads - stats_before[6]) / window
     result["tag_starved"] = workload.tag_starved
     result["max_outstanding"] = workload.max_outstanding
     result["drained"] = workload.drain()
--- a/model/load_rate.py
+++ b/model/load_rate.py
@@ -26,10 +26,10 @@
 
 def flush_job(job):
     # Steady for 5,000 cycles, flush, then 10,000 cycles to recover.
-    depth, carry_rate = job
+    depth, carry_rate, options = job
     start = PRELOAD_CYCLES + WARMUP
     flush_at = start + 5000
-    workload = Workload(depth, carry_rate, SEED, flush_at=flush_at)
+    workload = Workload(depth, carry_rate, SEED, flush_at=flush_at, **options)
     workload.run(flush_at + 10000)
     verified = workload.verified
     steady = sum(verified[start:flush_at]) / 5000
@@ -56,30 +56,37 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--carry", type=float, default=CARRY_RATE,
                         help="carry-mispredict fraction of the workload")
-    carry_rate = parser.parse_args().carry
-
-    loop = {"single_set": LOOP_SET, "refill_period": REFILL_PERIOD}
-    jobs = [(depth, carry_rate, {}) for depth in DEPTHS]
-    jobs += [(depth, carry, {}) for depth in DEPTHS for carry in SWEEP]
+    parser.add_argument("--displacement-carries", action="store_true",
+                        help="carries from disp[5:0], which the set now "
+                        "predicts, instead of from the index")
+    arguments = parser.parse_args()
+    carry_rate = arguments.carry
+    source = {"displacement_carries": arguments.displacement_carries}
+
+    loop = dict(source, single_set=LOOP_SET, refill_period=REFILL_PERIOD)
+    jobs = [(depth, carry_rate, source) for depth in DEPTHS]
+    jobs += [(depth, carry, source) for depth in DEPTHS for carry in SWEEP]
     jobs += [(32, carry_rate, loop),
              (32, carry_rate, dict(loop, suppress_learning=False))]
     with Pool(4) as pool:
-        flush = pool.apply_async(flush_job, ((32, carry_rate),))
+        flush = pool.apply_async(flush_job, ((32, carry_rate, source),))
         results = pool.map(window_job, jobs)
         flush_result = flush.get()
 
     passed = True
-    print(f"workload: carry-mispredict fraction {carry_rate:.2f}, "
+    kind = "disp[5:0]" if arguments.displacement_carries else "the index"
+    print(f"workload: carry-mispredict fraction {carry_rate:.2f} from {kind}, "
           f"window {WINDOW} cycles after {WARMUP} warm-up, seed {SEED}")
     print("depth  load/cycle  frozen  queue mean  max  bank/c  carry/c  "
-          "way-miss/c  copy/c  probe/c  bubble/c")
+          "way-miss/c  copy/c  probe/c  bubble/c  mask/c  held/c")
     for depth, result in zip(DEPTHS, results):
         print(f"{depth:5d}  {result['load_rate']:10.3f}  "
               f"{result['frozen']:6.3f}  {result['queue_mean']:10.1f}  "
               f"{result['queue_max']:3d}  {result['bank_replays']:6.3f}  "
               f"{result['carry_replays']:7.3f}  {result['way_misses']:10.3f}  "
               f"{result['copies']:6.3f}  {result['probes']:7.3f}  "
-              f"{result['bubbles']:8.3f}")
+              f"{result['bubbles']:8.3f}  {result['mask_cycles']:6.4f}  "
+              f"{result['masked_loads']:6.4f}")
         passed &= check(f"rq{depth} load rate {result['load_rate']:.3f}",
                         result["load_rate"] >= TARGET)
         passed &= check(f"rq{depth} drained", result["drained"])
@@ -99,7 +106,8 @@
         print(f"  rq{depth}: " + " ".join(f"{rate:.2f}" for rate in rates))
         even[depth] = break_even(list(zip(SWEEP, rates)))
         passed &= check(f"rq{depth} break-even found",
-                        even[depth] is not None)
+                        even[depth] is not None
+                        or arguments.displacement_carries)
 
     single, unsuppressed = results[-2:]
     print(f"set {LOOP_SET} loop at rq32, refill every {REFILL_PERIOD} cycles:")
