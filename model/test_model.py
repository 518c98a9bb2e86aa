import collections
import os
import random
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
    # Hits in hit order, passed to the extractor beat by beat
    beats = collections.defaultdict(list)
    for time, width in hits:
        beats[time // 8].append((time, width, 256))
    for beat in sorted(beats):
        model.extract(beats[beat])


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


class Pairs(unittest.TestCase):
    def setUp(self):
        self.model = SpsModel()
        self.model.trace = []

    def header(self, dm, beam=0):
        self.model.header(header_data(beam, dm, 0))
        self.model.row_open = False

    def beat(self, hits, snr=256):
        self.model.extract([(time, width, snr) for time, width in hits])

    def labels(self):
        self.model.apply(("WAIT_IDLE",))
        return self.model.read(sps.LABELS)

    def group_sizes(self):
        return [(size, len(units)) for size, units in self.model.costs[-1].groups]

    def test_two_flags_of_one_cycle(self):
        # Lane 0 flags widths 1 to 3 and lane 1 widths 0 and 1. The extractor's groups are
        # (8, 1) and (8, 2), then (8, 3) and (9, 0), then (9, 1) alone.
        self.header(0)
        self.beat([(8, 1), (8, 2), (8, 3), (9, 0), (9, 1)])
        self.assertEqual(self.group_sizes(), [(2, 1), (2, 2), (1, 1)])
        self.assertEqual([entry[5] for entry in self.model.trace], ["new", "pair", "join", "join", "join"])
        self.assertEqual(self.labels(), 1)

    def test_widths_beyond_link_width(self):
        self.model.write(sps.LINK, 0x20204)
        self.header(0)
        self.beat([(8, 0), (8, 3)])
        self.beat([(16, 0), (16, 2)])
        self.assertEqual(self.group_sizes(), [(2, 2), (2, 1)])
        self.assertEqual(self.labels(), 3)

    def test_link_width_zero_pairs_nothing(self):
        self.model.write(sps.LINK, 0x20004)
        self.header(0)
        self.beat([(8, 0), (8, 1), (8, 2), (8, 3)])
        self.assertEqual(self.group_sizes(), [(2, 2), (2, 2)])
        self.assertEqual(self.labels(), 4)

    def test_pair_rule_follows_the_link_copy(self):
        # A LINK write between rows of one beam changes neither the friend test nor the pairs
        self.header(0)
        self.model.write(sps.LINK, 0x20004)
        self.header(1)
        self.beat([(8, 0), (8, 1)])
        self.assertEqual(self.group_sizes(), [(2, 1)])
        self.model.apply(("FLUSH",))
        self.model.apply(("WAIT_IDLE",))
        self.header(2)
        self.beat([(8, 0), (8, 1)])
        self.assertEqual(self.group_sizes(), [(2, 2)])

    def test_pair_joins_through_its_second_width(self):
        # Width 0 alone has no friend in the stored row, width 1 has. One hit at a time, the
        # first would take label 2 and then merge, so the pair keeps a label free.
        self.model.write(sps.LINK, 0x10100)
        self.header(5)
        self.beat([(100, 2)])
        self.beat([(200, 0)])
        self.header(6)
        self.beat([(100, 0), (100, 1)])
        self.assertEqual(self.model.root_of[:3], [0, 1, None])
        self.assertEqual(self.labels(), 2)
        self.model.apply(("FLUSH",))
        self.assertEqual([unpack_record(value)["hits"] for value in self.model.records], [3, 1])

    def test_pair_merges_roots_of_both_widths(self):
        # Widths 0 and 3 of one time are two clusters. The pair of widths 1 and 2 in the
        # next row reaches each through one of its hits and merges them in one unit.
        self.model.write(sps.LINK, 0x10100)
        self.header(5)
        self.beat([(100, 0), (100, 3)])
        self.assertEqual(self.group_sizes(), [(2, 2)])
        self.header(6)
        self.beat([(100, 1), (100, 2)])
        self.assertEqual([entry[5] for entry in self.model.trace[2:]], ["merge", "pair"])
        self.assertEqual(self.model.costs[-1].merges(), 1)
        self.assertEqual(self.model.root_of[:2], [0, 0])
        self.model.apply(("FLUSH",))
        self.assertEqual(unpack_record(self.model.records[0])["hits"], 4)

    def test_pair_without_a_label_is_dropped_whole(self):
        # 256 lone hits of width 0 use every label. A pair next to the last joins it, a pair
        # with no friend drops both hits, and a lone hit drops one.
        self.model.write(sps.LINK, 0x10100)
        self.header(0)
        for start in range(0, 248, 8):
            self.beat([(time, 0) for time in range(start, start + 8)])
        self.beat([(248 + step, 0) for step in range(8)] + [(255, 1), (255, 2)])
        self.assertEqual(self.group_sizes()[-1], (2, 1))
        self.assertEqual(self.model.count[sps.DROPPED], 0)
        self.beat([(300, 0), (300, 1)])
        self.beat([(400, 0)])
        self.assertEqual(self.model.count[sps.DROPPED], 3)
        self.assertEqual(self.labels(), 256)
        self.assertEqual(self.model.count[sps.HITS], 261)

    def test_limit_on_the_first_hit_of_a_pair(self):
        # 480 hits before beat 15, 31 in it, so the 512th hit opens beat 16 and goes alone
        self.header(0)
        hits = [(time, width) for time in range(120) for width in range(4)]
        hits += [(120, width) for width in range(3)] + [(time, width) for time in range(121, 128) for width in range(4)]
        find(self.model, hits + [(128, 0), (128, 1)])
        self.assertEqual(self.group_sizes()[-1], (1, 1))
        actions = {(entry[2], entry[3]): entry[5] for entry in self.model.trace}
        self.assertEqual((actions[(128, 0)], actions[(128, 1)]), ("join", "unstored"))
        self.assertEqual((self.model.count[sps.HITS], self.model.count[sps.UNSTORED]), (513, 1))

    def test_limit_on_the_second_hit_of_a_pair(self):
        self.header(0)
        find(self.model, [(time, width) for time in range(130) for width in range(4)])
        self.assertEqual(self.model.costs[-1].groups[255][0], 2)
        self.assertEqual(len(self.model.costs[-1].groups), 256)
        self.assertEqual(self.model.count[sps.UNSTORED], 8)

    def test_pair_updates_the_cluster_table(self):
        # Count +2 with saturation, and the peak by S/N, then the lower width
        self.header(0)
        self.model.extract([(50, 1, 700), (50, 2, 700)])
        self.model.extract([(51, 0, 600), (51, 1, 800)])
        cluster = self.model.clusters[0]
        self.assertEqual(cluster.peak, (800, 0, 51, 1))
        self.assertEqual((cluster.width_min, cluster.width_max, cluster.hits), (0, 2, 4))
        self.model.extract([(52, 0, 900), (52, 1, 900)])
        self.assertEqual(cluster.peak, (900, 0, 52, 0))
        cluster.hits = 0xFFFE
        self.model.extract([(53, 0, 100), (53, 1, 100)])
        self.assertEqual(cluster.hits, 0xFFFF)


def stored_clusters(model, rows):
    # The hit sets of the closed clusters, and friends-of-friends worked out again from every
    # stored hit by brute force. rows gives the beam and close-all span of each row number.
    link_time, link_width, link_dm = model.link
    stored = collections.defaultdict(list)
    for row, dm, time, width, _, action, _, _ in model.trace:
        if action in ("new", "join", "merge", "pair"):
            beam, span = rows[row]
            stored[span].append((row, beam, dm, time, width))

    found = []
    for hits in stored.values():
        parent = list(range(len(hits)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        by_time = collections.defaultdict(list)
        for index, (row, _, dm, time, width) in enumerate(hits):
            for other_time in range(time - link_time, time + link_time + 1):
                for other in by_time[other_time]:
                    other_row, _, other_dm, _, other_width = hits[other]
                    reach = other_row == row or 1 <= (dm - other_dm) % sps.DM_MODULUS <= link_dm
                    if reach and abs(width - other_width) <= link_width:
                        parent[root(other)] = root(index)
            by_time[time].append(index)
        groups = collections.defaultdict(set)
        for index, (_, beam, dm, time, width) in enumerate(hits):
            groups[root(index)].add((beam, dm, time, width))
        found += [frozenset(group) for group in groups.values()]

    closed = [frozenset((beam, dm, time, width) for dm, time, width in members)
              for beam, _, members in model.membership]
    return closed, found


def random_hits(rng):
    hits = set()
    for _ in range(rng.randrange(12)):
        start = rng.randrange(2040)
        low = rng.randrange(4)
        high = rng.randrange(low, 4)
        for time in range(start, min(start + rng.randrange(1, 12), 2048)):
            hits.update((time, width) for width in range(low, high + 1) if rng.random() < 0.7)
    hits.update((rng.randrange(2048), rng.randrange(4)) for _ in range(rng.randrange(60)))
    if rng.random() < 0.08:
        start = rng.randrange(1800)
        hits.update((time, width) for time in range(start, start + 180) for width in range(4))
    if rng.random() < 0.08:
        hits.update((time, 0) for time in range(rng.randrange(2), 2048, 7))
    return sorted(hits)


def run_random_rows(model, seed, count=30):
    rng = random.Random(seed)
    model.trace = []
    model.membership = []
    model.write(sps.LINK, rng.randrange(5) | rng.randrange(4) << 8 | rng.randrange(1, 5) << 16)
    rows = {}
    beam = 0
    dm = 0
    span = 0
    for _ in range(count):
        event = rng.random()
        if event < 0.08:
            model.apply(("FLUSH",))
            model.apply(("WAIT_IDLE",))
            span += 1
        elif event < 0.12:
            beam += 1
            span += 1
        dm += rng.choice((1, 1, 2))
        model.header(header_data(beam, dm, 0))
        model.row_open = False
        rows[model.count[sps.ROWS]] = (beam, span)
        find(model, random_hits(rng))
    model.apply(("FLUSH",))
    model.apply(("WAIT_IDLE",))
    return rows


class AnyWidthPairs(SpsModel):
    # Broken on purpose: two hits of one time pair whatever their widths
    def take_group(self, group):
        if len(group) == 2 and group[0][0] == group[1][0]:
            self.costs[-1].groups.append((2, [self.take_unit(group)]))
        else:
            SpsModel.take_group(self, group)


class FirstWidthOnly(SpsModel):
    # Broken on purpose: a pair is tested with its first hit's width only
    def unit_roots(self, time, hits):
        return SpsModel.unit_roots(self, time, hits[:1])


class FriendsOfFriends(unittest.TestCase):
    SEEDS = range(12)

    def mismatches(self, model_class):
        counts = []
        for seed in self.SEEDS:
            model = model_class()
            rows = run_random_rows(model, seed)
            closed, found = stored_clusters(model, rows)
            counts.append(len(set(closed) ^ set(found)) + len(closed) - len(set(closed)))
        return counts

    def test_clusters_equal_brute_force(self):
        self.assertEqual(self.mismatches(SpsModel), [0] * len(self.SEEDS))

    def test_random_rows_cover_pairs_drops_and_the_limit(self):
        actions = collections.Counter()
        for seed in self.SEEDS:
            model = SpsModel()
            run_random_rows(model, seed)
            actions.update(entry[5] for entry in model.trace)
        self.assertGreater(actions["pair"], 1000)
        self.assertGreater(actions["merge"], 100)
        self.assertGreater(actions["drop"], 0)
        self.assertGreater(actions["unstored"], 0)

    def test_check_fails_on_broken_pair_rules(self):
        for broken in (AnyWidthPairs, FirstWidthOnly):
            self.assertGreater(sum(self.mismatches(broken)), 0, broken.__name__)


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
        flags = max(count for count, _, _ in model.costs[1].beats)
        self.assertGreater(flags, 2)
        self.assertEqual(cycles[1][1], 265 + (flags + 1) // 2 - 1)
        self.assertEqual(cycles[1][0], 4 + len(model.costs[1].units()))

    def test_pairs_keep_pace_with_the_extractor(self):
        # Every sample flags at every width. With LINK_WIDTH 1 each lane gives two pairs, so
        # the clusterer takes a group per cycle and the row costs only the extractor's 16
        # cycles for each of the 16 beats up to the 512th hit, and a cycle for every other beat.
        model, cycles = self.run_rows([flat_row(), flat_row(1100), flat_row()])
        self.assertEqual(len(model.costs[1].units()), 256)
        self.assertEqual(cycles[1], (4 + 256, 265 + 16 * 15))

    def test_odd_width_counts_leave_lane_boundaries_unpaired(self):
        # A flooded row at five and seven widths. Flags 2i and 2i + 1 of a beat pair unless
        # they lie in two lanes, which an odd width count gives at every second lane boundary.
        for count, expected in ((5, 307), (7, 293)):
            model = quiet_model(width_count=count)
            for number, samples in enumerate([flat_row(), flat_row(1100), flat_row()]):
                send_row(model, 0, number, samples)
            model.apply(("FLUSH",))
            units = 0
            left = sps.ROW_HIT_LIMIT
            while left > 0:
                flags = min(left, 8 * count)
                for first in range(0, flags, 2):
                    paired = first + 1 < flags and first // count == (first + 1) // count
                    units += 1 if paired or first + 1 == flags else 2
                left -= flags
            self.assertEqual(units, expected)
            self.assertEqual(len(model.costs[1].units()), units)
            cycles = sps.predict_cycles(model.costs, count)
            self.assertGreater(cycles[1][1], 265 + 16 * 15)

    def test_unpaired_groups_take_two_cycles(self):
        model = quiet_model()
        model.apply(("WRITE", sps.LINK, 0x20004))
        for number, samples in enumerate([flat_row(), flat_row(1100), flat_row()]):
            send_row(model, 0, number, samples)
        model.apply(("FLUSH",))
        cycles = sps.predict_cycles(model.costs)
        self.assertEqual(len(model.costs[1].units()), 512)
        self.assertEqual(cycles[1][0], 4 + 512)
        # 256 more clusterer cycles than with pairs, less what the queue, the divider and
        # the clusterer's input hold
        self.assertGreater(cycles[1][1], 265 + 16 * 15 + 200)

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
        own = 4 + model.costs[2].closures + len(model.costs[2].units()) + model.costs[2].merges()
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
