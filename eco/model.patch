diff -ru a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py	2026-12-24 17:24:51.455840551 +0000
+++ b/model/chest_model.py	2026-12-24 17:25:04.535052168 +0000
@@ -116,8 +116,8 @@
     return state
 
 
-def pilot_c_init(n_slot, symbol, n_id):
-    return ((1 << 17) * (SYMBOLS * n_slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)
+def pilot_c_init(n_slot, symbol, n_id, n_scid):
+    return ((1 << 17) * (SYMBOLS * n_slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)
 
 
 class GoldSequence:
@@ -136,8 +136,8 @@
         return bit
 
 
-def pilot_signs(n_slot, symbol, n_id, rb_start, rb_count):
-    sequence = GoldSequence(pilot_c_init(n_slot, symbol, n_id))
+def pilot_signs(n_slot, symbol, n_id, n_scid, rb_start, rb_count):
+    sequence = GoldSequence(pilot_c_init(n_slot, symbol, n_id, n_scid))
     sequence.jump(GOLD_OFFSET + 2 * ELEMENTS_PER_RB * rb_start)
     signs = []
     for _ in range(ELEMENTS_PER_RB * rb_count):
@@ -158,6 +158,7 @@
     dmrs_pos: tuple
     n_slot: int
     n_id: int
+    n_scid: int = 0
     reserved: int = 0
 
     FIELDS = (
@@ -171,7 +172,8 @@
         ("l3", 34, 4),
         ("n_slot", 38, 5),
         ("n_id", 43, 16),
-        ("reserved", 59, 5),
+        ("n_scid", 59, 1),
+        ("reserved", 60, 4),
     )
 
     def field_values(self):
@@ -187,6 +189,7 @@
             "l3": positions[3],
             "n_slot": self.n_slot,
             "n_id": self.n_id,
+            "n_scid": self.n_scid,
             "reserved": self.reserved,
         }
 
@@ -211,6 +214,7 @@
             dmrs_pos=(values["l0"], values["l1"], values["l2"], values["l3"]),
             n_slot=values["n_slot"],
             n_id=values["n_id"],
+            n_scid=values["n_scid"],
             reserved=values["reserved"],
         )
 
@@ -309,7 +313,9 @@
     estimates = []
     noise = [[0] * PORTS for _ in range(rb_count)]
     for j, symbol in enumerate(descriptor.positions):
-        signs = pilot_signs(descriptor.n_slot, symbol, descriptor.n_id, descriptor.rb_start, rb_count)
+        signs = pilot_signs(
+            descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start, rb_count
+        )
         symbol_estimates = []
         for rb in range(rb_count):
             base = (j * rb_count + rb) * ELEMENTS_PER_RB
@@ -508,10 +514,12 @@
 SLOT_ERROR_DESC = 1
 SLOT_ERROR_LAST = 2
 
-# release: ID[15:8] and the SLOT_ERROR bits it implements
+# release: ID[15:8], the SLOT_ERROR bits it implements, and whether descriptor bit 59 is n_scid
 RELEASES = {
-    "1.0": (0x00, SLOT_ERROR_DESC),
-    "1.1": (0x01, SLOT_ERROR_DESC | SLOT_ERROR_LAST),
+    "1.0": (0x00, SLOT_ERROR_DESC, False),
+    "1.1": (0x01, SLOT_ERROR_DESC | SLOT_ERROR_LAST, False),
+    "2.1": (0x01, SLOT_ERROR_DESC | SLOT_ERROR_LAST, False),
+    "2.2": (0x02, SLOT_ERROR_DESC | SLOT_ERROR_LAST, True),
 }
 
 # address: (mask, reset value)
@@ -566,7 +574,7 @@
             raise ValueError(f"unknown release {release}")
         self.lanes = lanes
         self.release = release
-        self.release_code, self.slot_error_mask = RELEASES[release]
+        self.release_code, self.slot_error_mask, self.takes_scid = RELEASES[release]
         self.basis = [[0] * TERMS for _ in range(BASIS_ENTRIES)]
         self.classes = ClassRegisters()
         self.reset_register_domain()
@@ -631,7 +639,7 @@
 
     def run_slot(self, word, elements):
         descriptor = Descriptor.decode(word)
-        if not descriptor.legal():
+        if not descriptor.legal() or (descriptor.n_scid and not self.takes_scid):
             self.slot_error |= SLOT_ERROR_DESC
             return SlotResult(descriptor, accepted=False)
 
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 17:24:51.455913348 +0000
+++ b/model/gen_cases.py	2026-12-24 17:26:25.357629203 +0000
@@ -139,7 +139,8 @@
         elements = []
         for symbol in descriptor.positions:
             signs = model.pilot_signs(
-                descriptor.n_slot, symbol, descriptor.n_id, descriptor.rb_start, descriptor.rb_count
+                descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start,
+                descriptor.rb_count
             )
             for rb in range(descriptor.rb_count):
                 for element in range(model.ELEMENTS_PER_RB):
@@ -171,7 +172,8 @@
         elements = []
         for j, symbol in enumerate(descriptor.positions):
             signs = model.pilot_signs(
-                descriptor.n_slot, symbol, descriptor.n_id, descriptor.rb_start, descriptor.rb_count
+                descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start,
+                descriptor.rb_count
             )
             for rb in range(descriptor.rb_count):
                 for element in range(model.ELEMENTS_PER_RB):
@@ -209,10 +211,10 @@
     slots: list
 
 
-def descriptor(rb_start, rb_count, ports, positions, n_slot, n_id, reserved=0, unused=None):
+def descriptor(rb_start, rb_count, ports, positions, n_slot, n_id, reserved=0, unused=None, n_scid=0):
     port_mask = sum(1 << port for port in ports)
     padded = tuple(positions) + tuple(unused or (0,) * (4 - len(positions)))
-    return Descriptor(rb_start, rb_count, port_mask, len(positions), padded[:4], n_slot, n_id, reserved)
+    return Descriptor(rb_start, rb_count, port_mask, len(positions), padded[:4], n_slot, n_id, n_scid, reserved)
 
 
 def settings_writes(**values):
@@ -276,6 +278,12 @@
              back_to_back=True),
         Slot(descriptor(100, 24, (0, 1), (1, 4, 7, 10), 2, 0x1F3), doppler=0.005, noise=0.03,
              back_to_back=True),
+        Slot(descriptor(150, 12, (0, 1), (0, 4, 9, 13), 3, 0x1F3, n_scid=1), doppler=0.050, noise=0.03,
+             back_to_back=True),
+        Slot(descriptor(150, 12, (0, 1), (0, 4, 9, 13), 3, 0x1F3), doppler=0.050, noise=0.03,
+             back_to_back=True),
+        Slot(descriptor(6, 12, (0,), (0, 13), 19, 0x1F3, n_scid=1), doppler=0.020, noise=0.03,
+             back_to_back=True),
     ]
     setup = model.basis_load_writes(basis) + settings_writes(noise_scale=WORKLOAD_NOISE_SCALE)
     return Case("overlap", 303, setup, slots)
@@ -297,10 +305,31 @@
         "positions repeated": descriptor(10, 4, (0, 1), (2, 7, 7), 3, 0x0400),
         "slot number 20": descriptor(10, 4, (0, 1), positions, 20, 0x0400),
         "lowest reserved bit": descriptor(10, 4, (0, 1), positions, 3, 0x0400, reserved=0x01),
-        "highest reserved bit": descriptor(10, 4, (0, 1), positions, 3, 0x0400, reserved=0x10),
+        "highest reserved bit": descriptor(10, 4, (0, 1), positions, 3, 0x0400, reserved=0x08),
     }
 
 
+def reserved_slot(bit, n_scid):
+    return Slot(descriptor(10, 4, (0, 1), (2, 5, 8, 11), 3, 0x0400, reserved=1 << (bit - 60), n_scid=n_scid))
+
+
+def scrambling_slots():
+    """n_scid = 1 at the first and last DMRS positions and at the ends of n_slot and n_id, then n_scid = 0
+    again, between descriptors with bits 61 and 62 alone and with each reserved bit beside n_scid = 1."""
+    return [
+        Slot(descriptor(120, 3, (1,), (0, 6, 13), 19, 0x0400, n_scid=1), doppler=0.030, noise=0.02),
+        reserved_slot(61, 0),
+        Slot(descriptor(268, 5, (0, 1), (0, 13), 0, 0x0400, n_scid=1), doppler=0.030, noise=0.02),
+        reserved_slot(62, 0),
+        Slot(descriptor(0, 2, (0, 1), (13,), 7, 0xFFFF, n_scid=1), doppler=0.030, noise=0.02),
+        reserved_slot(60, 1),
+        reserved_slot(61, 1),
+        Slot(descriptor(268, 5, (0, 1), (0, 13), 0, 0x0400), doppler=0.030, noise=0.02),
+        reserved_slot(62, 1),
+        reserved_slot(63, 1),
+    ]
+
+
 def small_case(basis):
     illegal = [Slot(word) for word in illegal_descriptors().values()]
     slots = [
@@ -321,6 +350,7 @@
         *illegal[12:],
         Slot(descriptor(180, 6, (0, 1), (1, 6, 12), 8, 0x0400), doppler=0.040, noise=0.05, power=0.8),
         Slot(descriptor(60, 2, (0, 1), (2, 6, 9), 9, 0x0400), extreme=True),
+        *scrambling_slots(),
     ]
     setup = model.basis_load_writes(basis)
     return Case("small", 404, setup, slots)
@@ -420,7 +450,7 @@
 
 def run_case(case):
     rng = random.Random(case.seed)
-    chest = model.Chest()
+    chest = model.Chest(release="2.2")
     front_end = FrontEnd()
     for address, data in case.setup:
         chest.csr_write(address, data)
@@ -513,7 +543,7 @@
         loadings = sorted(result.loading.values())
         lines.append(
             f"  slot {index}: rb {desc.rb_start}+{desc.rb_count} ports {desc.ports} d {desc.dmrs_count}"
-            f" bound {result.bound} measured {measured}"
+            f" n_scid {desc.n_scid} bound {result.bound} measured {measured}"
             f" loading {loadings[0]}..{loadings[len(loadings) // 2]}..{loadings[-1]}"
             + (f" error {estimate_error(result, output.channels[index]):.1f} dB" if output.channels[index] else "")
         )
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 17:24:51.455982367 +0000
+++ b/model/test_model.py	2026-12-24 17:26:04.370531385 +0000
@@ -145,13 +145,37 @@
             self.assertEqual(jumped_gold(c_init, 300), naive_gold(c_init, 300))
 
     def test_c_init_formula(self):
-        self.assertEqual(model.pilot_c_init(0, 0, 0), 1 << 17)
-        self.assertEqual(model.pilot_c_init(1, 2, 3), ((1 << 17) * 17 * 7 + 6) % (1 << 31))
-        self.assertEqual(model.pilot_c_init(19, 13, 65535), ((1 << 17) * 280 * 131071 + 131070) % (1 << 31))
+        self.assertEqual(model.pilot_c_init(0, 0, 0, 0), 1 << 17)
+        self.assertEqual(model.pilot_c_init(1, 2, 3, 0), ((1 << 17) * 17 * 7 + 6) % (1 << 31))
+        self.assertEqual(model.pilot_c_init(19, 13, 65535, 0), ((1 << 17) * 280 * 131071 + 131070) % (1 << 31))
+        self.assertEqual(model.pilot_c_init(0, 0, 0, 1), (1 << 17) + 1)
+        self.assertEqual(model.pilot_c_init(1, 2, 3, 1), ((1 << 17) * 17 * 7 + 7) % (1 << 31))
+        self.assertEqual(model.pilot_c_init(19, 13, 65535, 1), ((1 << 17) * 280 * 131071 + 131071) % (1 << 31))
+
+    def test_c_init_bit_zero_is_n_scid(self):
+        for n_slot, symbol, n_id in scrambling_inputs():
+            for n_scid in (0, 1):
+                c_init = model.pilot_c_init(n_slot, symbol, n_id, n_scid)
+                self.assertEqual(c_init & 1, n_scid)
+                self.assertEqual(c_init >> 1, model.pilot_c_init(n_slot, symbol, n_id, 1 - n_scid) >> 1)
+
+    def test_n_scid_zero_is_release_21(self):
+        for n_slot, symbol, n_id in scrambling_inputs():
+            release_21 = ((1 << 17) * (14 * n_slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)
+            self.assertEqual(model.pilot_c_init(n_slot, symbol, n_id, 0), release_21)
+
+    def test_n_scid_changes_the_pilot(self):
+        for symbol in (0, 13):
+            first = model.pilot_signs(19, symbol, 0xFFFF, 0, 268, 5)
+            second = model.pilot_signs(19, symbol, 0xFFFF, 1, 268, 5)
+            self.assertEqual(len(first), len(second))
+            self.assertGreater(sum(a != b for a, b in zip(first, second)), len(first) // 4)
+            bits = naive_gold(model.pilot_c_init(19, symbol, 0xFFFF, 1), 12 * 273)
+            self.assertEqual(second[0], (1 - 2 * bits[12 * 268], 1 - 2 * bits[12 * 268 + 1]))
 
     def test_jump_from_rb_start_equals_stepping(self):
         for rb_start in (0, 1, 67, 205, 272):
-            c_init = model.pilot_c_init(7, 5, 0x3A1)
+            c_init = model.pilot_c_init(7, 5, 0x3A1, 1)
             jumped = model.GoldSequence(c_init)
             jumped.jump(model.GOLD_OFFSET + 12 * rb_start)
             stepped = model.GoldSequence(c_init)
@@ -160,11 +184,11 @@
             self.assertEqual((jumped.x1, jumped.x2), (stepped.x1, stepped.x2))
 
     def test_pilot_signs_follow_carrier_rb(self):
-        whole = model.pilot_signs(3, 8, 0x155, 0, 273)
+        whole = model.pilot_signs(3, 8, 0x155, 0, 0, 273)
         for rb_start, rb_count in ((0, 273), (1, 5), (100, 67), (272, 1)):
-            part = model.pilot_signs(3, 8, 0x155, rb_start, rb_count)
+            part = model.pilot_signs(3, 8, 0x155, 0, rb_start, rb_count)
             self.assertEqual(part, whole[6 * rb_start: 6 * (rb_start + rb_count)])
-        bits = naive_gold(model.pilot_c_init(3, 8, 0x155), 12 * 273)
+        bits = naive_gold(model.pilot_c_init(3, 8, 0x155, 0), 12 * 273)
         self.assertEqual(whole[10], (1 - 2 * bits[20], 1 - 2 * bits[21]))
 
 
@@ -187,6 +211,24 @@
         self.assertEqual(word >> 59, 0)
         self.assertEqual(Descriptor.decode(word), self.legal())
 
+    def test_n_scid_and_reserved_bits(self):
+        word = self.legal(n_scid=1).encode()
+        self.assertEqual(word >> 59, 1)
+        self.assertEqual(word ^ self.legal().encode(), 1 << 59)
+        self.assertEqual(Descriptor.decode(word), self.legal(n_scid=1))
+        self.assertEqual(Descriptor.decode(1 << 59).n_scid, 1)
+        self.assertEqual(Descriptor.decode(1 << 59).reserved, 0)
+        for bit in range(60, 64):
+            with self.subTest(bit=bit):
+                decoded = Descriptor.decode(self.legal().encode() | 1 << bit)
+                self.assertEqual(decoded.reserved, 1 << (bit - 60))
+                self.assertEqual(decoded.n_scid, 0)
+                self.assertEqual(self.legal(reserved=1 << (bit - 60)).encode() >> 59, 1 << (bit - 59))
+        with self.assertRaises(ValueError):
+            self.legal(n_scid=2).encode()
+        with self.assertRaises(ValueError):
+            self.legal(reserved=16).encode()
+
     def test_legality(self):
         self.assertTrue(self.legal().legal())
         self.assertTrue(self.legal(rb_start=272, rb_count=1).legal())
@@ -194,6 +236,7 @@
         self.assertTrue(self.legal(dmrs_count=1, dmrs_pos=(13, 0, 0, 0)).legal())
         self.assertTrue(self.legal(dmrs_count=2, dmrs_pos=(3, 4, 1, 15)).legal())
         self.assertTrue(self.legal(n_slot=19, n_id=0xFFFF).legal())
+        self.assertTrue(self.legal(n_scid=1).legal())
         self.assertFalse(self.legal(rb_start=273, rb_count=1).legal())
         self.assertFalse(self.legal(rb_start=1, rb_count=273).legal())
         self.assertFalse(self.legal(rb_count=0).legal())
@@ -203,6 +246,15 @@
         self.assertFalse(self.legal(dmrs_count=1, dmrs_pos=(14, 0, 0, 0)).legal())
         self.assertFalse(self.legal(n_slot=20).legal())
         self.assertFalse(self.legal(reserved=1).legal())
+        for reserved in (1, 2, 4, 8):
+            self.assertFalse(self.legal(reserved=reserved, n_scid=1).legal())
+
+
+def scrambling_inputs():
+    for n_slot in range(20):
+        for symbol in range(14):
+            for n_id in (0, 1, 0x0400, 0x7FFF, 0xFFFF):
+                yield n_slot, symbol, n_id
 
 
 class IngestTest(unittest.TestCase):
@@ -432,7 +484,7 @@
 def transmit(descriptor, channel):
     elements = []
     for symbol in descriptor.positions:
-        signs = model.pilot_signs(descriptor.n_slot, symbol, descriptor.n_id,
+        signs = model.pilot_signs(descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid,
                                   descriptor.rb_start, descriptor.rb_count)
         for rb in range(descriptor.rb_count):
             for element in range(6):
@@ -611,5 +663,90 @@
         self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 0)
 
 
+class ScramblingIdentityTest(unittest.TestCase):
+    def setUp(self):
+        generator = random.Random(6)
+        self.channel = [
+            [complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3)) for _ in range(4)]
+            for _ in range(2)
+        ]
+
+    def chest(self, release):
+        chest = model.Chest(release=release)
+        for address, data in model.basis_load_writes(polynomial_basis()):
+            chest.csr_write(address, data)
+        chest.csr_write(model.ADDR_NOISE_SCALE, 0)
+        chest.csr_write(model.ADDR_NOISE_FLOOR, 1)
+        return chest
+
+    def descriptor(self, n_scid, positions=(0, 4, 9, 13), port_mask=3, reserved=0):
+        padded = tuple(positions) + (0,) * (4 - len(positions))
+        return Descriptor(268, 2, port_mask, len(positions), padded, 19, 0xFFFF, n_scid, reserved)
+
+    def worst_error(self, descriptor, result):
+        worst = 0.0
+        for index, (word, _) in enumerate(result.beats):
+            port = descriptor.ports[index % len(descriptor.ports)]
+            for antenna, value in enumerate(model.unpack_antennas(word)):
+                expected = self.channel[port][antenna] * 32768
+                worst = max(worst, abs(complex(*value) - expected) / gain_tolerance(expected))
+        return worst
+
+    def test_id_gives_release_22(self):
+        self.assertEqual(model.Chest(lanes=6, release="2.1").csr_read(model.ADDR_ID), 0x43480106)
+        self.assertEqual(model.Chest(lanes=6, release="2.2").csr_read(model.ADDR_ID), 0x43480206)
+
+    def test_n_scid_one_is_reproduced(self):
+        for positions in ((0, 4, 9, 13), (0,), (13,), (0, 13)):
+            for port_mask in (1, 2, 3):
+                with self.subTest(positions=positions, port_mask=port_mask):
+                    descriptor = self.descriptor(1, positions, port_mask)
+                    result = self.chest("2.2").run_slot(descriptor.encode(), transmit(descriptor, self.channel))
+                    self.assertTrue(result.accepted)
+                    self.assertEqual(len(result.beats), 14 * 2 * len(descriptor.ports))
+                    self.assertLess(self.worst_error(descriptor, result), 1.0)
+
+    def test_wrong_n_scid_is_not_reproduced(self):
+        for n_scid in (0, 1):
+            sent = self.descriptor(n_scid)
+            taken = self.descriptor(1 - n_scid)
+            result = self.chest("2.2").run_slot(taken.encode(), transmit(sent, self.channel))
+            self.assertTrue(result.accepted)
+            self.assertGreater(self.worst_error(taken, result), 4.0)
+
+    def test_n_scid_zero_gives_release_21_estimates(self):
+        for positions in ((0, 4, 9, 13), (13,)):
+            descriptor = self.descriptor(0, positions)
+            elements = model.mark_symbol_ends(descriptor, transmit(descriptor, self.channel))
+            release_21 = self.chest("2.1").run_slot(descriptor.encode(), elements)
+            release_22 = self.chest("2.2").run_slot(descriptor.encode(), elements)
+            self.assertTrue(release_21.accepted)
+            self.assertEqual(release_22.beats, release_21.beats)
+            self.assertEqual(release_22.estimates, release_21.estimates)
+            self.assertEqual(release_22.coefficients, release_21.coefficients)
+
+    def test_bit_59_is_reserved_before_release_22(self):
+        descriptor = self.descriptor(1)
+        elements = model.mark_symbol_ends(descriptor, transmit(descriptor, self.channel))
+        for release in ("1.0", "1.1", "2.1"):
+            chest = self.chest(release)
+            result = chest.run_slot(descriptor.encode(), elements)
+            self.assertFalse(result.accepted)
+            self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)
+        chest = self.chest("2.2")
+        self.assertTrue(chest.run_slot(descriptor.encode(), elements).accepted)
+        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 0)
+
+    def test_reserved_bits_drop_the_slot(self):
+        for reserved in (1, 2, 4, 8):
+            for n_scid in (0, 1):
+                with self.subTest(reserved=reserved, n_scid=n_scid):
+                    chest = self.chest("2.2")
+                    result = chest.run_slot(self.descriptor(n_scid, reserved=reserved).encode(), [])
+                    self.assertFalse(result.accepted)
+                    self.assertEqual(result.beats, [])
+                    self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)
+
+
 if __name__ == "__main__":
     unittest.main()
