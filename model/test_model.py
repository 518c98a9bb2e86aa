import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sps_model as sps
from sps_model import SpsModel, Cluster, header_data, beat_data, unpack_record


def flat_row(level=1000):
    return [level] * 2112


def send_row(model, beam, dm, samples, block=0):
    model.apply(("HEADER", header_data(beam, dm, block)))
    for j in range(264):
        model.apply(("BEAT", beat_data(samples[8 * j:8 * j + 8])))


def quiet_model(init_d=2, width_count=4):
    model = SpsModel(width_count)
    model.apply(("WRITE", sps.INIT_M, 1000 * 512))
    model.apply(("WRITE", sps.INIT_D, init_d * 512))
    model.apply(("WRITE", sps.STEPS, 0x000))
    return model


def feed(model, hits):
    for time, width in hits:
        model.take_hit(time, width, 256)


def find(model, hits):
    for time, width in hits:
        model.find_hit(time, width, 256)


class Normalizer(unittest.TestCase):
    def test_widths(self):
        for count, widths in sps.WIDTH_TABLE.items():
            self.assertEqual(widths, tuple(round(64 ** (k / (count - 1))) for k in range(count)))

    def test_flat_row_moves_only_the_mad(self):
        # Step 0 moves d down by 8 per beat, 2048 over a row
        expected = {4: {0: (512000, 512), 2: (16000 * 512, 16384 - 2048), 3: (64000 * 512, 65536 - 2048)},
                    8: {0: (512000, 512), 2: (1536000, 1024), 7: (64000 * 512, 65536 - 2048)}}
        for count, widths in expected.items():
            model = quiet_model(width_count=count)
            send_row(model, 0, 0, flat_row())
            for width, (m, d) in widths.items():
                self.assertEqual(model.apply(("STATS", width)), width << 96 | m << 32 | d)
            self.assertEqual(model.count[sps.HITS], 0)

    def test_single_spike(self):
        # K = 6.0 and d = 1024 give T = 6144; a 20-count spike is 10240 over m
        model = quiet_model()
        samples = flat_row()
        samples[64 + 20] += 20
        send_row(model, 3, 7, samples)
        model.apply(("FLUSH",))
        self.assertEqual(model.apply(("WAIT_IDLE",)), 1)
        record = unpack_record(model.records[0])
        expected = dict(beam=3, block=0, cause=3, dm_first=7, dm_last=7, time_first=20, time_last=20,
                        width_min=0, width_max=0, peak_snr=2560, peak_dm=7, peak_time=20, peak_width=0, hits=1)
        self.assertEqual(record, expected)

    def test_beam_restore_and_reset(self):
        model = quiet_model()
        send_row(model, 0, 0, flat_row())
        send_row(model, 1, 0, flat_row())
        model.apply(("WRITE", sps.INIT_D, 9 * 512))
        send_row(model, 0, 1, flat_row())
        self.assertEqual(model.apply(("STATS", 1)) & 0xFFFFFFFF, 512)
        self.assertEqual(model.apply(("STATS", 2)) & 0xFFFFFFFF, 16 * 1024 - 2 * 2048)
        model.apply(("CORE_RESET",))
        self.assertEqual(model.apply(("READ", sps.STAT_M)) & 0xFFFFFFFF, 0)
        self.assertEqual(model.apply(("READ", sps.THRESH)) & 0xFFFFFFFF, 0x30)
        for address, value in ((sps.INIT_M, 1000 * 512), (sps.INIT_D, 9 * 512), (sps.STEPS, 0)):
            model.apply(("WRITE", address, value))
        send_row(model, 0, 2, flat_row())
        self.assertEqual(model.apply(("STATS", 2)) & 0xFFFFFFFF, 9 * 16 * 512 - 2048)


class Clusterer(unittest.TestCase):
    def setUp(self):
        self.model = SpsModel()

    def header(self, dm, beam=0, block=0):
        self.model.header(header_data(beam, dm, block))
        self.model.row_open = False

    def labels(self):
        self.model.apply(("WAIT_IDLE",))
        return self.model.read(sps.LABELS)

    def fields(self, index):
        return unpack_record(self.model.records[index])

    def test_merge_into_lowest_root(self):
        self.header(5)
        feed(self.model, [(10, 0), (18, 0), (40, 0)])
        self.header(6)
        feed(self.model, [(14, 0), (44, 0)])
        self.assertEqual(self.model.root_of[:4], [0, 0, 2, None])
        self.assertEqual(self.labels(), 3)
        self.model.apply(("FLUSH",))
        self.assertEqual([self.fields(i)["hits"] for i in range(2)], [3, 2])
        self.assertEqual(self.fields(0)["time_last"], 18)

    def test_age_closure_and_causes(self):
        self.header(5)
        feed(self.model, [(10, 0)])
        self.header(6)
        self.header(7)
        self.assertEqual(self.model.records, [])
        feed(self.model, [(100, 0)])
        self.header(8)
        self.assertEqual(self.fields(0)["cause"], 0)
        self.header(9, block=1)
        self.header(0, beam=1, block=2)
        feed(self.model, [(1, 0)])
        self.header(1, beam=2, block=3)
        self.assertEqual([self.fields(i)["cause"] for i in range(len(self.model.records))], [0, 2, 1])

    def test_friends_in_stored_rows_only(self):
        self.header(5)
        feed(self.model, [(10, 0)])
        self.model.apply(("FLUSH",))
        self.model.apply(("WAIT_IDLE",))
        self.header(6)
        feed(self.model, [(10, 0)])
        self.header(7)
        self.header(9)
        feed(self.model, [(10, 0)])
        self.assertEqual(self.model.root_of[:3], [0, 1, None])

    def test_labels_run_out(self):
        self.model.write(sps.LINK, 0x10000)
        self.header(0)
        feed(self.model, [(time, 0) for time in range(257)])
        self.assertEqual(self.model.count[sps.DROPPED], 1)
        self.assertEqual(self.labels(), 256)

    def test_merged_labels_free_by_age(self):
        # A burst drifting 3 samples per trial takes a new label in every trial and merges
        # it, so 300 trials would hold every label if merged labels stayed to the end.
        self.model.write(sps.LINK, 0x10002)
        for dm in range(300):
            self.header(dm)
            feed(self.model, [(1000 - 3 * dm, 0), (1002 - 3 * dm, 0)])
        self.assertEqual(self.labels(), 3)
        feed(self.model, [(1900, 0)])
        self.assertEqual(self.model.count[sps.DROPPED], 0)
        self.model.apply(("FLUSH",))
        self.assertEqual([self.fields(i)["hits"] for i in range(2)], [600, 1])

    def test_merged_label_read_until_freed(self):
        # Label 1 is stored at 97 in the row of its merge, read again LINK_DM rows
        # later and freed at the header after that.
        self.model.write(sps.LINK, 0x20002)
        self.header(10)
        feed(self.model, [(100, 0)])
        self.header(11)
        feed(self.model, [(97, 0), (99, 0)])
        self.header(12)
        self.header(13)
        self.assertEqual(self.labels(), 2)
        feed(self.model, [(95, 0)])
        self.assertEqual(self.model.root_of[:2], [0, 0])
        self.header(14)
        self.assertEqual(self.labels(), 1)
        self.assertEqual(self.model.records, [])

    def test_repointed_labels_keep_their_ages(self):
        # Label 2 merges into 1 in row 21, and 1 into 0 in row 22. Label 2 then keeps
        # its age from row 21, while label 1 starts again in row 22.
        self.model.write(sps.LINK, 0x20003)
        self.header(20)
        feed(self.model, [(100, 0), (110, 0)])
        self.header(21)
        feed(self.model, [(106, 0), (109, 0)])
        self.header(22)
        feed(self.model, [(103, 0)])
        self.assertEqual(self.model.root_of[:4], [0, 0, 0, None])
        self.header(23)
        self.assertEqual(self.labels(), 3)
        self.header(24)
        self.assertEqual(self.labels(), 2)
        self.header(25)
        self.assertEqual(self.labels(), 0)
        self.assertEqual(self.fields(0)["hits"], 5)

    def test_peak_ties_and_saturation(self):
        cluster = Cluster(0, 0, 9, 50, 3, 700)
        cluster.add(9, 40, 5, 700)
        cluster.add(8, 60, 1, 600)
        self.assertEqual(cluster.peak, (700, 9, 40, 5))
        cluster.hits = 0xFFFE
        cluster.add(8, 61, 1, 600)
        cluster.add(8, 62, 1, 600)
        self.assertEqual(cluster.hits, 0xFFFF)


class HitLimit(unittest.TestCase):
    def setUp(self):
        self.model = SpsModel()

    def header(self, dm):
        self.model.header(header_data(0, dm, 0))
        self.model.row_open = False

    def test_hits_past_512_are_discarded(self):
        self.header(0)
        find(self.model, [(time // 4, time % 4) for time in range(600)])
        self.assertEqual(self.model.count[sps.HITS], 600)
        self.assertEqual(self.model.count[sps.UNSTORED], 88)
        self.header(1)
        find(self.model, [(126, 0), (132, 0)])
        self.model.apply(("FLUSH",))
        self.assertEqual([unpack_record(value)["hits"] for value in self.model.records], [513, 1])

    def test_dropped_hits_count_toward_512(self):
        self.model.write(sps.LINK, 0x10000)
        self.header(0)
        find(self.model, [(time, 0) for time in range(600)])
        self.assertEqual(self.model.count[sps.DROPPED], 256)
        self.assertEqual(self.model.count[sps.UNSTORED], 88)

    def test_flooded_row(self):
        # Every width flags from sample 400 on, far past the 512th hit of the row
        model = quiet_model()
        samples = flat_row()
        for time in range(400, 2048):
            samples[64 + time] += 100
        send_row(model, 0, 0, samples)
        model.apply(("FLUSH",))
        model.apply(("WAIT_IDLE",))
        hits = model.read(sps.HITS)
        self.assertGreater(hits, 4000)
        self.assertEqual(model.read(sps.UNSTORED), hits - 512)
        self.assertEqual(sum(unpack_record(value)["hits"] for value in model.records), 512)


class Cycles(unittest.TestCase):
    # Rows sent back to back after the settings, so every row but the first has a prediction.
    def run_rows(self, rows, beams=None):
        model = quiet_model()
        for number, samples in enumerate(rows):
            beam = beams[number] if beams else 0
            send_row(model, beam, number, samples)
        model.apply(("FLUSH",))
        return model, sps.predict_cycles(model.costs)

    def test_quiet_rows_and_beam_changes(self):
        model, cycles = self.run_rows([flat_row()] * 5, beams=[0, 0, 1, 0, 0])
        self.assertEqual([held for held, _ in cycles], [None, 4, 4, 4, 4, None])
        # Beam 1 is new and beam 0 comes back seen: WIDTH_COUNT + 3 and 3 x WIDTH_COUNT + 5
        self.assertEqual([rows for _, rows in cycles], [None, 265, 265 + 7, 265 + 17, None, None])

    def test_extractor_takes_two_flags_per_cycle(self):
        samples = flat_row()
        samples[64 + 1000] += 20
        model, cycles = self.run_rows([flat_row(), samples, flat_row()])
        flags = max(count for count, _ in model.costs[1].beats)
        self.assertGreater(flags, 2)
        self.assertEqual(cycles[1][1], 265 + (flags + 1) // 2 - 1)
        self.assertEqual(cycles[1][0], 4 + len(model.costs[1].hits))

    def test_skip_over_a_flooded_stored_row(self):
        # 512 stored hits between 400 and about 530, then one spike soon after them
        flooded = flat_row()
        for time in range(400, 650):
            flooded[64 + time] += 100
        late = flat_row()
        late[64 + 600] += 20
        model, cycles = self.run_rows([flat_row(), flooded, late, flat_row()])
        stored = model.costs[2].stored
        self.assertEqual(max(map(len, stored)), 512)
        own = 4 + model.costs[2].closures + len(model.costs[2].hits) + model.costs[2].merges()
        waits = cycles[2][0] - own
        # 2 to jump, 3 to read, 32 pairs from hit 448 on and the hit after them
        self.assertLessEqual(waits, 40)
        saved = sps.INDEX_ENTRIES
        sps.INDEX_ENTRIES = 0
        try:
            unindexed = sps.predict_cycles(model.costs)
        finally:
            sps.INDEX_ENTRIES = saved
        self.assertGreater(unindexed[2][0] - own, 150)


class Registers(unittest.TestCase):
    def test_reset_values_and_masks(self):
        model = SpsModel()
        expected = {sps.ID: 0x53505331, sps.THRESH: 0x30, sps.STEPS: 0x809, sps.INIT_D: 0x200,
                    sps.LINK: 0x20104, sps.STATUS: 0, 0x12: 0, 0x3F: 0}
        for address, value in expected.items():
            self.assertEqual(model.read(address), value)
        model.write(sps.LINK, 0xFFFFFFFF)
        model.write(sps.ID, 0)
        self.assertEqual(model.read(sps.LINK), 0x7070F)
        self.assertEqual(model.read(sps.ID), 0x53505331)
        model.header(header_data(0, 0, 0))
        self.assertEqual(model.link, (15, 7, 4))

    def test_flush_waits_for_row_end(self):
        model = SpsModel()
        model.header(header_data(0, 0, 0))
        model.apply(("FLUSH",))
        self.assertEqual(model.read(sps.CMD), 1)
        for _ in range(264):
            model.beat(0)
        self.assertFalse(model.flush_pending)
        model.apply(("WAIT_IDLE",))
        self.assertEqual(model.read(sps.CMD), 0)

    def test_ambiguous_stimulus_is_refused(self):
        model = SpsModel()
        model.header(header_data(0, 0, 0))
        with self.assertRaises(sps.StimulusError):
            model.read(sps.HITS)
        for _ in range(250):
            model.beat(0)
        model.apply(("FLUSH",))
        with self.assertRaises(sps.StimulusError):
            for _ in range(14):
                model.beat(0)

    def test_errors_counter(self):
        model = SpsModel()
        model.beat(0)
        model.header(header_data(0, 0, 0))
        model.header(header_data(0, 1, 0))
        for _ in range(266):
            model.beat(0)
        model.apply(("WAIT_IDLE",))
        self.assertEqual(model.read(sps.ERRORS), 3 << 16 | 1)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=0).result
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    sys.exit(1 if failed else 0)
