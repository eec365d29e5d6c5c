diff --git a/model/gen_cases.py b/model/gen_cases.py
index f552c51..fea7cb5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,11 @@ CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
 CLUSTER_SCALE = 1.0 / CLUSTER_ANTENNAS
 
 
+def all_active():
+    return [[[[1, 1] for user in range(model.USERS)] for cluster in range(model.CLUSTERS)]
+            for group in range(model.GROUPS)]
+
+
 @dataclass
 class Slot:
     orders: list
@@ -34,6 +39,8 @@ class Slot:
     ys: list = field(default_factory=list)
     bits: list = field(default_factory=list)
     references: list = field(default_factory=list)
+    # layer-active bit of each Gram word, [group][cluster][user][half]
+    active: list = field(default_factory=all_active)
 
 
 # constellation
@@ -78,7 +85,7 @@ def quantized_rows(matrix, scale):
             for user in range(model.USERS)]
 
 
-def channel_slot(rng, orders, re_count, snr_db):
+def channel_slot(rng, orders, re_count, snr_db, boost=1.0):
     noise_power = 10.0 ** (-snr_db / 10.0)
     channels = [random_channel(rng) for group in range(model.GROUPS)]
     partial_grams = []
@@ -93,7 +100,7 @@ def channel_slot(rng, orders, re_count, snr_db):
         group = number * model.GROUPS // re_count
         channel = channels[group]
         bits = [list(rng.integers(0, 2, 2 * (order + 1))) for order in orders]
-        symbols = np.array([map_symbol(user_bits, order) for user_bits, order in zip(bits, orders)])
+        symbols = boost * np.array([map_symbol(user_bits, order) for user_bits, order in zip(bits, orders)])
         noise = rng.standard_normal(ANTENNAS) + 1j * rng.standard_normal(ANTENNAS)
         received = channel @ symbols + np.sqrt(noise_power / 2.0) * noise
         ys = []
@@ -167,7 +174,12 @@ def link_beats(slots, cluster, rng):
         order = list(range(model.GRAM_WORDS))
         if slot_number > 0:
             order = [0] + list(rng.permutation(np.arange(1, model.GRAM_WORDS)))
-        return [model.gram_beat(slot_number % 2, int(address), words[int(address)]) for address in order]
+        beats = []
+        for address in order:
+            group, user, half = int(address) // 16, int(address) % 16 // 2, int(address) % 2
+            active = slot.active[group][cluster][user][half]
+            beats.append(model.gram_beat(slot_number % 2, int(address), words[int(address)], active))
+        return beats
 
     beats = gram_beats(0)
     for slot_number, slot in enumerate(slots):
@@ -262,12 +274,97 @@ def case_lostslot(rng):
     return slots, links, {(1, number) for number in range(RE_PER_SLOT)}
 
 
+def clip_coverage(slots, result):
+    """(order, sweep, side) of every estimate that the box clipped, over the
+    REs that the model detected."""
+    detected = {model.unpack_llr_beat(beat)["tag"] for beat in result.beats
+                if not model.unpack_llr_beat(beat)["erasure"]}
+    seen = set()
+    for slot_number, slot in enumerate(slots):
+        for number, (group, ys) in enumerate(zip(slot.groups, slot.ys)):
+            if model.re_tag(slot_number % 2, number) not in detected:
+                continue
+            grams = slot.grams[group]
+            reciprocals, _ = model.slot_tables(grams)
+            estimates = [(0, 0)] * model.USERS
+            for sweep in range(2):
+                for user in range(model.USERS):
+                    order = slot.orders[user]
+                    partials = [model.local_partial(ys[cluster][user], grams[cluster][user], estimates, user)
+                                for cluster in range(model.CLUSTERS)]
+                    ring = model.ring_sum(partials)
+                    for part in ring:
+                        value = model.saturate((part * reciprocals[user] + (1 << 24)) >> 25, model.ENTRY_BITS)
+                        if abs(value) > model.BOX[order]:
+                            seen.add((order, sweep, value > 0))
+                    estimates[user] = model.finalize(ring, reciprocals[user], order)
+    return seen
+
+
+def case_clip(rng):
+    # points sent 1.5 times further out, and every user changes order at the
+    # slot change, so that estimates leave the box of each order in both sweeps
+    first = mixed_orders(rng)
+    second = [(order + 1) % 4 for order in first]
+    slots = [channel_slot(rng, first, RE_PER_SLOT, SNR_DB, boost=1.5),
+             channel_slot(rng, second, RE_PER_SLOT, SNR_DB, boost=1.5)]
+    return slots, [link_beats(slots, cluster, rng) for cluster in range(model.CLUSTERS)], set()
+
+
+def set_layer(slot, group, user, value, clusters=range(model.CLUSTERS), halves=(0, 1)):
+    for cluster in clusters:
+        for half in halves:
+            slot.active[group][cluster][user][half] = value
+
+
+def case_layers(rng):
+    slots = [channel_slot(rng, mixed_orders(rng), RE_PER_SLOT, SNR_DB) for slot_number in range(3)]
+
+    # slot 0, one pattern a group
+    first = slots[0]
+    set_layer(first, 1, 3, 0)
+    for user in range(model.USERS):
+        set_layer(first, 2, user, 0)
+    for user in (2, 6):
+        set_layer(first, 3, user, 0)
+    for user in (1, 3, 5, 7):
+        set_layer(first, 4, user, 0)
+    for user in (0, 2, 4, 6):
+        set_layer(first, 5, user, 0)
+    set_layer(first, 6, 4, 0, halves=(0,))
+    set_layer(first, 6, 5, 0, halves=(1,))
+    set_layer(first, 7, 1, 0, clusters=(2,))
+    set_layer(first, 7, 6, 0, clusters=(1, 2, 3))
+    set_layer(first, 8, 5, 0)
+    set_layer(first, 9, 0, 0)
+    for user in range(model.USERS):
+        if rng.integers(0, 2):
+            set_layer(first, 10, user, 0)
+
+    # slot 1, layer 3 active where slot 0 had it inactive and layer 7 inactive throughout
+    second = slots[1]
+    for group in range(model.GROUPS):
+        set_layer(second, group, 7, 0)
+    set_layer(second, 2, 0, 0)
+    set_layer(second, 5, 3, 0, clusters=(0,))
+    set_layer(second, 9, 2, 0, halves=(1,))
+
+    # slot 2, every layer inactive in the first half of the groups
+    for group in range(6):
+        for user in range(model.USERS):
+            set_layer(slots[2], group, user, 0)
+
+    return slots, [link_beats(slots, cluster, rng) for cluster in range(model.CLUSTERS)], set()
+
+
 CASES = {
-    "basic": case_basic,
-    "diag": case_diag,
-    "faults": case_faults,
-    "modchange": case_modchange,
-    "lostslot": case_lostslot,
+    "eco_basic": case_basic,
+    "eco_diag": case_diag,
+    "eco_faults": case_faults,
+    "eco_modchange": case_modchange,
+    "eco_lostslot": case_lostslot,
+    "eco_clip": case_clip,
+    "eco_layers": case_layers,
 }
 
 
@@ -278,6 +375,11 @@ def build_case(name):
     result = model.run_block(links, writes)
     if result.pending or set(result.erased) != erased:
         raise RuntimeError(f"{name}: the model erases {sorted(result.erased)}, the case expects {sorted(erased)}")
+    if name == "eco_clip":
+        missing = {(order, sweep, side) for order in range(4) for sweep in range(2) for side in (False, True)}
+        missing -= clip_coverage(slots, result)
+        if missing:
+            raise RuntimeError(f"{name}: no estimate is clipped at (order, sweep, positive) {sorted(missing)}")
     return slots, links, writes, result
 
 
@@ -294,12 +396,15 @@ def write_case(folder, slots, links, writes, result):
 
 # detection check
 
-def float_gauss_seidel(gram, y):
+def float_gauss_seidel(gram, y, boxes=None):
     estimate = np.zeros(model.USERS, dtype=complex)
     for sweep in range(2):
         for user in range(model.USERS):
             interference = gram[user] @ estimate - gram[user, user] * estimate[user]
             estimate[user] = (y[user] - interference) / gram[user, user].real
+            if boxes is not None:
+                box = boxes[user]
+                estimate[user] = complex(np.clip(estimate[user].real, -box, box), np.clip(estimate[user].imag, -box, box))
     return estimate
 
 
@@ -352,7 +457,7 @@ def main():
             print(f"{name}: {min(len(beats) for beats in links)} to {max(len(beats) for beats in links)} beats a link, "
                   f"{len(writes)} register writes, {result.res} REs, {len(result.beats)} LLR beats, "
                   f"LOST_RE {result.lost_re}, LOST_SLOT {result.lost_slot}")
-            if name == "basic":
+            if name == "eco_basic":
                 print(bit_errors(slots, result))
 
         if not arguments.check:
diff --git a/model/mud_model.py b/model/mud_model.py
index 99cde46..2a69aa5 100644
--- a/model/mud_model.py
+++ b/model/mud_model.py
@@ -17,6 +17,10 @@ RECIPROCAL_MAX = 65535
 WEIGHT_MAX = 65535
 LLR_LIMIT = 127
 HALF_SPACING = (362, 162, 79, 39)
+# constellation box of each order, the outermost amplitude (2^(m+1) - 1) A
+BOX = tuple(((2 << order) - 1) * spacing for order, spacing in enumerate(HALF_SPACING))
+# Gram word bit of the row user's layer-active flag, read from half 0 only
+LAYER_ACTIVE_BIT = 96
 COUNTER_MAX = 0xFFFF
 
 KIND_CORRUPT = 0
@@ -78,7 +82,10 @@ def quantize_entry(value, scale):
 
 # arithmetic
 
-def local_partial(y, row, estimates, user):
+def local_partial(y, row, estimates, user, active=True):
+    # an inactive layer's Gram entries and matched-filter entry are zero
+    if not active:
+        return 0, 0
     real = y[0] << Y_SHIFT
     imag = y[1] << Y_SHIFT
     for column in range(USERS):
@@ -114,9 +121,13 @@ def sinr_term(diagonal):
     return max(diagonal, 0)
 
 
-def finalize(ring, recip):
+def clip(value, order):
+    return max(-BOX[order], min(BOX[order], value))
+
+
+def finalize(ring, recip, order):
     half = 1 << (RECIPROCAL_SHIFT - 1)
-    return tuple(saturate((part * recip + half) >> RECIPROCAL_SHIFT, ENTRY_BITS)
+    return tuple(clip(saturate((part * recip + half) >> RECIPROCAL_SHIFT, ENTRY_BITS), order)
                  for part in ring)
 
 
@@ -126,18 +137,23 @@ def slot_tables(grams):
     return [reciprocal(value) for value in diagonals], [sinr_term(value) for value in diagonals]
 
 
-def gauss_seidel(grams, ys):
+def gauss_seidel(grams, ys, orders, active=None):
     """Runs the 16 steps of one RE. grams[c][u][j] and ys[c][u] are (I, Q)
-    entries of cluster c. Returns the estimate of every step in step order,
-    so the last eight are the final estimates of users 0 to 7."""
+    entries of cluster c, orders[u] the modulation order of user u and
+    active[c][u] the layer-active flag of user u in cluster c (all active
+    when None). Returns the estimate of every step in step order, so the last
+    eight are the final estimates of users 0 to 7."""
+    if active is None:
+        active = [[True] * USERS for cluster in range(CLUSTERS)]
     reciprocals, _ = slot_tables(grams)
     estimates = [(0, 0)] * USERS
     steps = []
     for sweep in range(2):
         for user in range(USERS):
-            partials = [local_partial(ys[cluster][user], grams[cluster][user], estimates, user)
+            partials = [local_partial(ys[cluster][user], grams[cluster][user], estimates, user,
+                                      active[cluster][user])
                         for cluster in range(CLUSTERS)]
-            estimates[user] = finalize(ring_sum(partials), reciprocals[user])
+            estimates[user] = finalize(ring_sum(partials), reciprocals[user], orders[user])
             steps.append(estimates[user])
     return steps
 
@@ -227,6 +243,10 @@ def beat_fields(beat):
     return (beat >> 126) & 0x3, (beat >> 112) & 0x3FFF, (beat >> 96) & 0xFFFF, beat & ((1 << 96) - 1)
 
 
+def layer_active(words, group):
+    return [bool((words[gram_address(group, user, 0)] >> LAYER_ACTIVE_BIT) & 1) for user in range(USERS)]
+
+
 def rows_from_words(words, group):
     rows = []
     for user in range(USERS):
@@ -330,11 +350,11 @@ class LinkReceiver:
         if kind == KIND_CORRUPT:
             self.corrupt += 1
         elif kind == KIND_GRAM:
-            self.gram_word(index, payload)
+            self.gram_word(index, reserved, payload)
         else:
             self.matched_filter(kind, index, reserved, payload)
 
-    def gram_word(self, index, payload):
+    def gram_word(self, index, reserved, payload):
         slot_bit = index >> 13
         address = index & 0xFF
         if address >= GRAM_WORDS or (index >> 8) & 0x1F:
@@ -347,7 +367,7 @@ class LinkReceiver:
         if len(self.collecting[slot_bit]) == GRAM_WORDS:
             raise ContractError(f"link {self.link}: Gram beat for bank {slot_bit} is held "
                                 "behind a slot that this link has not yet sent words of")
-        self.collecting[slot_bit][address] = payload
+        self.collecting[slot_bit][address] = (reserved << 96) | payload
 
     def start_segment(self, slot_bit):
         segment = self.current()
@@ -467,10 +487,11 @@ def run_block(links, writes):
                 continue
             if group not in tables:
                 grams = [rows_from_words(segment.gram, group) for segment in segments]
-                tables[group] = (grams, slot_tables(grams)[1])
-            grams, sinrs = tables[group]
+                active = [layer_active(segment.gram, group) for segment in segments]
+                tables[group] = (grams, active, slot_tables(grams)[1])
+            grams, active, sinrs = tables[group]
             ys = [segment.words[number][1] for segment in segments]
-            finals = gauss_seidel(grams, ys)[USERS:]
+            finals = gauss_seidel(grams, ys, config.orders, active)[USERS:]
             for user in range(USERS):
                 values = llrs(finals[user], config.orders[user], sinrs[user], config.scales[user])
                 result.beats.append(pack_llr_beat(tag, user, values))
diff --git a/model/test_model.py b/model/test_model.py
index 92b53eb..27c0039 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,11 +13,12 @@ import mud_model as model
 ESTIMATE_TOLERANCE = 1.5
 
 
-def float_estimates(grams, ys):
+def float_estimates(grams, ys, orders):
     gram = sum(np.array([[complex(*entry) for entry in row] for row in grams[cluster]])
                for cluster in range(model.CLUSTERS))
     y = sum(np.array([complex(*entry) for entry in ys[cluster]]) for cluster in range(model.CLUSTERS))
-    return gen_cases.float_gauss_seidel(gram, y * (1 << model.Y_SHIFT))
+    boxes = [model.BOX[order] for order in orders]
+    return gen_cases.float_gauss_seidel(gram, y * (1 << model.Y_SHIFT), boxes)
 
 
 def small_stream(slot_count=1, re_count=20, seed=1):
@@ -51,10 +52,55 @@ def test_reciprocal_and_sinr():
 
 
 def test_finalize_rounding_and_saturation():
-    assert model.finalize((1 << 24, -(1 << 24)), 1) == (1, 0)
-    assert model.finalize((3 << 23, -(3 << 23)), 2) == (2, -1)
-    assert model.finalize((1 << 28, -(1 << 28)), 65535) == (2047, -2048)
-    assert model.finalize((4096 * 300, -4096 * 300), 8192) == (300, -300)
+    assert model.finalize((1 << 24, -(1 << 24)), 1, 3) == (1, 0)
+    assert model.finalize((3 << 23, -(3 << 23)), 2, 3) == (2, -1)
+    assert model.finalize((1 << 28, -(1 << 28)), 65535, 3) == (585, -585)
+    assert model.finalize((4096 * 300, -4096 * 300), 8192, 0) == (300, -300)
+
+
+def test_clip_to_the_box_of_each_order():
+    assert model.BOX == (362, 486, 553, 585)
+    for order, box in enumerate(model.BOX):
+        assert model.finalize((4096 * box, -4096 * box), 8192, order) == (box, -box)
+        assert model.finalize((4096 * (box + 1), -4096 * (box + 1)), 8192, order) == (box, -box)
+        assert model.finalize((1 << 28, -(1 << 28)), 65535, order) == (box, -box)
+
+
+def test_inactive_layers():
+    rng = np.random.default_rng(5)
+    slot = gen_cases.channel_slot(rng, gen_cases.mixed_orders(rng), 4, 10.0)
+    grams = slot.grams[slot.groups[0]]
+    ys = slot.ys[0]
+    everyone = [[True] * model.USERS for cluster in range(model.CLUSTERS)]
+    without_three = [[user != 3 for user in range(model.USERS)] for cluster in range(model.CLUSTERS)]
+    nobody = [[False] * model.USERS for cluster in range(model.CLUSTERS)]
+    assert model.gauss_seidel(grams, ys, slot.orders, everyone) == model.gauss_seidel(grams, ys, slot.orders)
+    steps = model.gauss_seidel(grams, ys, slot.orders, without_three)
+    assert steps[3] == steps[11] == (0, 0)
+    assert steps[model.USERS:] != model.gauss_seidel(grams, ys, slot.orders)[model.USERS:]
+    assert model.gauss_seidel(grams, ys, slot.orders, nobody) == [(0, 0)] * (2 * model.USERS)
+
+    # one cluster's bit alone drops that cluster's partial sum
+    one_cluster = [[not (cluster == 2 and user == 5) for user in range(model.USERS)]
+                   for cluster in range(model.CLUSTERS)]
+    reciprocals, _ = model.slot_tables(grams)
+    partials = [model.local_partial(ys[cluster][0], grams[cluster][0], [(0, 0)] * model.USERS, 0)
+                for cluster in range(model.CLUSTERS)]
+    assert model.gauss_seidel(grams, ys, slot.orders, one_cluster)[0] == \
+        model.finalize(model.ring_sum(partials), reciprocals[0], slot.orders[0])
+    five = model.gauss_seidel(grams, ys, slot.orders, one_cluster)[5]
+    assert five != model.gauss_seidel(grams, ys, slot.orders)[5]
+
+
+def test_layer_bit_of_half_zero_decides():
+    rows = [[(16 * user + column, -column) for column in range(model.USERS)] for user in range(model.USERS)]
+    words = model.gram_words(rows, 2)
+    marked = dict(words)
+    for user in range(model.USERS):
+        marked[model.gram_address(2, user, 0)] |= (user % 2) << model.LAYER_ACTIVE_BIT
+        marked[model.gram_address(2, user, 1)] |= (1 - user % 2) << model.LAYER_ACTIVE_BIT
+    assert model.layer_active(marked, 2) == [bool(user % 2) for user in range(model.USERS)]
+    assert model.rows_from_words(marked, 2) == rows
 
 
 def test_llr_examples():
@@ -112,8 +158,8 @@ def test_fixed_point_against_float():
         slot = gen_cases.channel_slot(rng, gen_cases.mixed_orders(rng), 40, 10.0)
         for group, ys in zip(slot.groups, slot.ys):
             grams = slot.grams[group]
-            fixed = model.gauss_seidel(grams, ys)[model.USERS:]
-            reference = float_estimates(grams, ys)
+            fixed = model.gauss_seidel(grams, ys, slot.orders)[model.USERS:]
+            reference = float_estimates(grams, ys, slot.orders)
             for user in range(model.USERS):
                 worst = max(worst, abs(fixed[user][0] - reference[user].real),
                             abs(fixed[user][1] - reference[user].imag))
