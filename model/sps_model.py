import collections

WIDTH_TABLE = {
    8: (1, 2, 3, 6, 11, 20, 35, 64),
    7: (1, 2, 4, 8, 16, 32, 64),
    6: (1, 2, 5, 12, 28, 64),
    5: (1, 3, 8, 23, 64),
    4: (1, 4, 16, 64),
}

LANES = 8
LEAD_IN_BEATS = 8
ROW_BEATS = 264
ROW_HIT_LIMIT = 512
LABEL_COUNT = 256
DM_MODULUS = 4096
SUM_MODULUS = 1 << 23
MAX_FIXED = (1 << 31) - 1
ONE = 512  # one integer LSB in the 9-fraction-bit fixed point

# A flush issued in a row must be followed by this many beats of that row, so
# that the register write has landed before the row ends.
FLUSH_MARGIN = 64

# REGISTER MAP
ID = 0x00
CMD = 0x01
STATUS = 0x02
THRESH = 0x03
STEPS = 0x04
INIT_M = 0x05
INIT_D = 0x06
LINK = 0x07
STAT_SEL = 0x08
STAT_M = 0x09
STAT_D = 0x0A
ROWS = 0x0B
HITS = 0x0C
DROPPED = 0x0D
UNSTORED = 0x0E
RECORDS = 0x0F
ERRORS = 0x10
LABELS = 0x11

ID_VALUE = 0x53505331
SETTING_RESET = {THRESH: 0x30, STEPS: 0x809, INIT_M: 0, INIT_D: 0x200, LINK: 0x20104, STAT_SEL: 0}
SETTING_MASK = {THRESH: 0xFF, STEPS: 0x0F0F, INIT_M: MAX_FIXED, INIT_D: MAX_FIXED, LINK: 0x7070F, STAT_SEL: 0x7}
COUNTERS = (ROWS, HITS, DROPPED, UNSTORED, RECORDS)
LIVE_REGISTERS = (CMD, STATUS, STAT_M, STAT_D, ERRORS, LABELS) + COUNTERS

CAUSE_AGE = 0
CAUSE_BEAM = 1
CAUSE_BLOCK = 2
CAUSE_FLUSH = 3


class StimulusError(Exception):
    pass


def sign(value):
    return (value > 0) - (value < 0)


def clamp(value, low, high):
    return max(low, min(high, value))


def header_data(beam, dm, block):
    return (beam & 0x3F) | (dm & 0xFFF) << 6 | (block & 0xFFFF) << 18


def beat_data(samples):
    data = 0
    for lane, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * lane)
    return data


class Cluster:
    def __init__(self, beam, block, dm, time, width, snr):
        self.beam = beam
        self.block = block
        self.dm_first = self.dm_last = dm
        self.time_first = self.time_last = time
        self.width_min = self.width_max = width
        self.peak = (snr, dm, time, width)
        self.hits = 1
        self.members = [(dm, time, width)]

    def better_peak(self, peak):
        # Highest S/N, then lowest (DM, time, width).
        snr, dm, time, width = peak
        return (-snr, dm, time, width) < (-self.peak[0],) + self.peak[1:]

    def add(self, dm, time, width, snr):
        self.dm_first = min(self.dm_first, dm)
        self.dm_last = max(self.dm_last, dm)
        self.time_first = min(self.time_first, time)
        self.time_last = max(self.time_last, time)
        self.width_min = min(self.width_min, width)
        self.width_max = max(self.width_max, width)
        if self.better_peak((snr, dm, time, width)):
            self.peak = (snr, dm, time, width)
        self.hits = min(self.hits + 1, 0xFFFF)
        self.members.append((dm, time, width))

    def absorb(self, other):
        self.dm_first = min(self.dm_first, other.dm_first)
        self.dm_last = max(self.dm_last, other.dm_last)
        self.time_first = min(self.time_first, other.time_first)
        self.time_last = max(self.time_last, other.time_last)
        self.width_min = min(self.width_min, other.width_min)
        self.width_max = max(self.width_max, other.width_max)
        if self.better_peak(other.peak):
            self.peak = other.peak
        self.hits = min(self.hits + other.hits, 0xFFFF)
        self.members += other.members

    def record(self, cause):
        snr, dm, time, width = self.peak
        fields = (
            (self.beam, 122), (self.block & 0xFF, 114), (cause, 112),
            (self.dm_first, 98), (self.dm_last, 86),
            (self.time_first, 75), (self.time_last, 64),
            (self.width_min, 61), (self.width_max, 58),
            (snr, 42), (dm, 30), (time, 19), (width, 16),
            (self.hits, 0),
        )
        value = 0
        for field, position in fields:
            value |= field << position
        return value


def unpack_record(value):
    layout = (
        ("beam", 122, 6), ("block", 114, 8), ("cause", 112, 2),
        ("dm_first", 98, 12), ("dm_last", 86, 12),
        ("time_first", 75, 11), ("time_last", 64, 11),
        ("width_min", 61, 3), ("width_max", 58, 3),
        ("peak_snr", 42, 16), ("peak_dm", 30, 12), ("peak_time", 19, 11), ("peak_width", 16, 3),
        ("hits", 0, 16),
    )
    return {name: (value >> position) & ((1 << size) - 1) for name, position, size in layout}


class TokenCost:
    # What a row start or flush costs in the cycle model: its closures, the flags of each beat,
    # the groups of hits that the clusterer takes with their extra roots, and the stored rows in reach.
    def __init__(self, kind, dm, closures, link_time, stored, hold, paused):
        self.kind = kind
        self.dm = dm
        self.closures = closures
        self.link_time = link_time
        self.stored = stored  # hit lists (time, width, label) of the stored rows within LINK_DM
        self.hold = hold  # beam change at this header: "first", "seen", "new" or None
        self.paused = paused  # other traffic since the last token
        self.interrupted = False  # other traffic before the next token
        self.beats = []  # (flags, hits passed to the clusterer, groups) of each beat
        self.groups = []  # (hits, [(time, extra roots) of each unit]) of each group the extractor passes

    def units(self):
        return [unit for _, units in self.groups for unit in units]

    def merges(self):
        return sum(extra for _, extra in self.units())


class SpsModel:
    def __init__(self, width_count=4):
        self.widths = WIDTH_TABLE[width_count]
        self.records = []
        self.trace = None  # set to a list to log every hit the clusterer takes
        self.membership = None  # set to a list to keep the hits of every closed cluster
        self.row_hits = []  # hits per header, for statistics
        self.costs = []  # one per row start and flush, kept through resets
        self.paused = True
        self.cand_mode = 0
        self.reset()

    # CORE RESET

    def reset(self):
        self.settings = dict(SETTING_RESET)
        self.count = dict.fromkeys(COUNTERS, 0)
        self.short_rows = 0
        self.stray_beats = 0
        self.flush_pending = False
        self.flush_beats_left = None
        self.flush_needs_wait = False
        self.settled = "drained"

        self.row_open = False
        self.beat_index = 0
        self.row_samples = []
        self.prefix = [0]
        self.beam = None
        self.block = None
        self.dm = 0

        self.saved = {}  # STATS SRAM and its valid vector
        self.median = [0] * len(self.widths)
        self.mad = [0] * len(self.widths)
        self.mad_history = []
        self.k = 0
        self.median_step = 0
        self.mad_step = 0

        self.link = (0, 0, 1)
        self.root_of = [None] * LABEL_COUNT
        self.age = [0] * LABEL_COUNT
        self.generation = [0] * LABEL_COUNT  # allocations of each label, to check stored labels
        self.clusters = {}
        self.row_passed = 0
        self.current = collections.defaultdict(list)
        self.previous = []

    # OPERATIONS

    def apply(self, op):
        name = op[0]
        if name not in ("HEADER", "BEAT"):
            self.pause()
        if name == "HEADER":
            self.header(op[1])
            return op[1]
        if name == "BEAT":
            self.beat(op[1])
            return op[1]
        if name == "WRITE":
            self.write(op[1], op[2])
            return op[1] << 32 | op[2]
        if name == "READ":
            return op[1] << 32 | self.read(op[1])
        if name == "FLUSH":
            self.request_flush()
            return 0
        if name == "IDLE":
            return op[1]
        if name == "STATS":
            m, d = self.stats(op[1])
            return op[1] << 96 | m << 32 | d
        if name == "CAND":
            self.cand_mode = op[1]
            return op[1]
        if name in ("WAIT_IDLE", "END"):
            self.wait_idle(name)
            return len(self.records)
        if name == "CORE_RESET":
            self.reset()
            return len(self.records)
        raise StimulusError("unknown operation %s" % name)

    def run(self, ops):
        return [self.apply(op) for op in ops], list(self.records)

    # REGISTER PORT

    def write(self, address, value):
        if address == CMD:
            if value & 1:
                self.request_flush()
        elif address in SETTING_MASK:
            self.settings[address] = value & SETTING_MASK[address]

    def read(self, address):
        if address in LIVE_REGISTERS and not self.settled:
            pending_in_row = address == CMD and self.flush_pending and self.row_open
            if not pending_in_row:
                raise StimulusError("read of 0x%02X while traffic is in flight" % address)
        if address == STATUS and self.settled != "drained":
            raise StimulusError("STATUS read before every record has arrived")
        if address == ID:
            return ID_VALUE
        if address == CMD:
            return int(self.flush_pending)
        if address == STATUS:
            beam_valid = self.beam is not None
            return int(self.row_open) | int(beam_valid) << 2 | (self.beam or 0) << 8
        if address in SETTING_MASK:
            return self.settings[address]
        if address in (STAT_M, STAT_D):
            width = self.settings[STAT_SEL]
            if self.beam is None or width >= len(self.widths):
                return 0
            return self.median[width] if address == STAT_M else self.mad[width]
        if address in COUNTERS:
            return self.count[address] & 0xFFFFFFFF
        if address == ERRORS:
            return (self.stray_beats & 0xFFFF) << 16 | (self.short_rows & 0xFFFF)
        if address == LABELS:
            return sum(root is not None for root in self.root_of)
        return 0

    def stats(self, width):
        if self.row_open:
            raise StimulusError("STATS while a row is open")
        self.flush_needs_wait = False
        self.settled = self.settled or "idle"
        self.settings[STAT_SEL] = width
        if self.beam is None:
            return 0, 0
        return self.median[width], self.mad[width]

    def wait_idle(self, name):
        if self.row_open:
            raise StimulusError("%s while a row is open" % name)
        if self.cand_mode == 2:
            raise StimulusError("%s with cand_ready held low" % name)
        self.flush_needs_wait = False
        self.settled = "drained"

    def request_flush(self):
        self.flush_pending = True
        self.settled = None
        if self.row_open:
            self.flush_beats_left = FLUSH_MARGIN
        else:
            self.take_flush()
            self.flush_needs_wait = True

    def take_flush(self):
        if self.flush_beats_left:
            raise StimulusError("flush issued too close to the end of its row")
        self.flush_pending = False
        self.flush_beats_left = None
        records = len(self.records)
        self.close_all(CAUSE_FLUSH)
        self.start_cost("flush", len(self.records) - records, self.dm, [], None)

    # INGRESS

    def header(self, data):
        self.check_input()
        if self.row_open:
            self.short_rows += 1
            self.end_row()
        beam = data & 0x3F
        dm = data >> 6 & 0xFFF
        block = data >> 18 & 0xFFFF
        self.count[ROWS] += 1
        self.row_hits.append(0)

        first = self.beam is None
        records = len(self.records)
        hold = None
        if first:
            hold = "first"
        elif beam != self.beam:
            hold = "seen" if beam in self.saved else "new"
        if first or beam != self.beam:
            self.close_all(CAUSE_BEAM)
            self.change_beam(beam)
        elif block != self.block:
            self.close_all(CAUSE_BLOCK)
        else:
            self.age_labels()
        self.previous.insert(0, (self.dm, self.current))
        del self.previous[4:]
        self.current = collections.defaultdict(list)
        self.row_passed = 0
        stored = [[(time, width, label) for time in sorted(hits) for width, label, _ in hits[time]]
                  for stored_dm, hits in self.previous if 1 <= (dm - stored_dm) % DM_MODULUS <= self.link[2]]
        self.start_cost("row", len(self.records) - records, dm, stored, hold)

        self.block = block
        self.dm = dm
        self.k = self.settings[THRESH]
        self.median_step = self.settings[STEPS] & 0xF
        self.mad_step = self.settings[STEPS] >> 8 & 0xF
        self.mad_history = [self.mad[:] for _ in range(3)]
        self.row_open = True
        self.beat_index = 0
        self.row_samples = []
        self.prefix = [0]

    def beat(self, data):
        self.check_input()
        if not self.row_open:
            self.stray_beats += 1
            return
        samples = [data >> (16 * lane) & 0xFFFF for lane in range(LANES)]
        for sample in samples:
            self.row_samples.append(sample)
            self.prefix.append((self.prefix[-1] + sample) % SUM_MODULUS)
        flags = 0
        passed = self.row_passed
        groups = len(self.costs[-1].groups)
        if self.beat_index >= LEAD_IN_BEATS:
            flags = self.normalize(self.beat_index - LEAD_IN_BEATS)
        self.costs[-1].beats.append((flags, self.row_passed - passed, len(self.costs[-1].groups) - groups))
        self.beat_index += 1
        if self.flush_beats_left:
            self.flush_beats_left -= 1
        if self.beat_index == ROW_BEATS:
            self.end_row()

    def end_row(self):
        self.row_open = False
        if self.flush_pending:
            self.take_flush()

    def check_input(self):
        if self.flush_needs_wait:
            raise StimulusError("input after a flush between rows needs WAIT_IDLE first")
        self.settled = None

    # NORMALIZER

    def change_beam(self, beam):
        if self.beam is not None:
            self.saved[self.beam] = (self.median[:], self.mad[:])
        if beam in self.saved:
            median, mad = self.saved[beam]
            self.median = median[:]
            self.mad = mad[:]
        else:
            self.median = [min(self.settings[INIT_M] * w, MAX_FIXED) for w in self.widths]
            self.mad = [min(max(self.settings[INIT_D] * w, ONE), MAX_FIXED) for w in self.widths]
        self.beam = beam

    def boxcar(self, time, width):
        # prefix[n] holds the sum of the row's first n samples, sample time n - 65
        end = time + 65
        value = (self.prefix[end] - self.prefix[end - width]) % SUM_MODULUS
        return value - SUM_MODULUS if value >= SUM_MODULUS // 2 else value

    def normalize(self, j):
        flags = [[] for _ in range(LANES)]
        for index, width in enumerate(self.widths):
            m = self.median[index]
            d = self.mad[index]
            d_lagged = self.mad_history[0][index]
            threshold = self.k * d_lagged >> 3
            up = 0
            wide = 0
            for lane in range(LANES):
                x = self.boxcar(8 * j + lane, width) * ONE
                up += sign(x - m)
                wide += sign(abs(x - m) - d)
                if x - m > threshold:
                    snr = min(0xFFFF, (x - m) * 256 // d_lagged)
                    flags[lane].append((index, snr))
            self.median[index] = clamp(m + up * (1 << self.median_step), 0, MAX_FIXED)
            self.mad[index] = clamp(d + wide * (1 << self.mad_step), ONE, MAX_FIXED)
        self.mad_history = self.mad_history[1:] + [self.mad[:]]

        self.extract([(8 * j + lane, index, snr) for lane in range(LANES) for index, snr in flags[lane]])
        return sum(map(len, flags))

    # HIT EXTRACTOR

    def extract(self, hits):
        # The hits of one beat in hit order. The extractor passes them two at a time, as hits 0
        # and 1 of the beat, then 2 and 3, and so on, up to the row's 512th hit.
        for start in range(0, len(hits), 2):
            group = []
            for time, width, snr in hits[start:start + 2]:
                self.count[HITS] += 1
                self.row_hits[-1] += 1
                if self.row_passed == ROW_HIT_LIMIT:
                    self.count[UNSTORED] += 1
                    self.log(time, width, snr, "unstored", None, ())
                else:
                    self.row_passed += 1
                    group.append((time, width, snr))
            if group:
                self.take_group(group)

    # CLUSTERER

    def friend_roots(self, time, width):
        link_time, link_width, link_dm = self.link
        rows = [self.current]
        for dm, hits in self.previous:
            if 1 <= (self.dm - dm) % DM_MODULUS <= link_dm:
                rows.append(hits)
        roots = set()
        for hits in rows:
            for other_time in range(time - link_time, time + link_time + 1):
                for other_width, label, generation in hits.get(other_time, ()):
                    if abs(other_width - width) <= link_width:
                        root = self.root_of[label]
                        if root is None or generation != self.generation[label]:
                            raise StimulusError("stored hit reaches a freed label")
                        roots.add(root)
        return sorted(roots)

    def take_group(self, group):
        # Two hits of one time whose widths lie within LINK_WIDTH are a pair, which the
        # clusterer takes as one unit. Otherwise it takes the hits of a group one by one.
        first, second = group[0], group[-1]
        if len(group) == 2 and first[0] == second[0] and second[1] - first[1] <= self.link[1]:
            units = [group]
        else:
            units = [[hit] for hit in group]
        taken = [self.take_unit(unit) for unit in units]
        if self.costs:
            self.costs[-1].groups.append((len(group), taken))

    def take_hit(self, time, width, snr):
        return self.take_unit([(time, width, snr)])

    def unit_roots(self, time, hits):
        # Both widths of a pair lie within LINK_WIDTH, so the union of their width tests is
        # the one interval from the lower width - LINK_WIDTH to the higher + LINK_WIDTH.
        return sorted(set(root for _, width, _ in hits for root in self.friend_roots(time, width)))

    def take_unit(self, hits):
        time = hits[0][0]
        roots = self.unit_roots(time, hits)
        if not roots:
            if None not in self.root_of:
                self.count[DROPPED] += len(hits)
                for _, width, snr in hits:
                    self.log(time, width, snr, "drop", None, roots)
                return time, 0
            root = self.root_of.index(None)
            self.root_of[root] = root
            self.generation[root] += 1
            _, width, snr = hits[0]
            self.clusters[root] = Cluster(self.beam, self.block, self.dm, time, width, snr)
            for _, width, snr in hits[1:]:
                self.clusters[root].add(self.dm, time, width, snr)
            action = "new"
        else:
            root = roots[0]
            for other in roots[1:]:
                for label in range(LABEL_COUNT):
                    if self.root_of[label] == other:
                        self.root_of[label] = root
                self.age[other] = 0
                self.clusters[root].absorb(self.clusters.pop(other))
            for _, width, snr in hits:
                self.clusters[root].add(self.dm, time, width, snr)
            action = "merge" if len(roots) > 1 else "join"
        self.age[root] = 0

        for number, (_, width, snr) in enumerate(hits):
            self.current[time].append((width, root, self.generation[root]))
            self.log(time, width, snr, "pair" if number else action, root, roots if not number else ())
        return time, max(len(roots) - 1, 0)

    def pause(self):
        # Register traffic and waits leave gaps in the input that the cycle model cannot see.
        if self.costs:
            self.costs[-1].interrupted = True
        self.paused = True

    def start_cost(self, kind, closures, dm, stored, hold):
        paused = self.paused or self.cand_mode != 0
        self.costs.append(TokenCost(kind, dm, closures, self.link[0], stored, hold, paused))
        self.paused = False

    def log(self, time, width, snr, action, root, roots):
        if self.trace is not None:
            self.trace.append((self.count[ROWS], self.dm, time, width, snr, action, root, tuple(roots)))

    def age_labels(self):
        # A label above LINK_DM was last stored more than LINK_DM rows back, where no
        # hit reads it again. A merged label is never younger than its root, so the
        # labels of every closed root go with it.
        link_dm = self.link[2]
        in_use = [label for label in range(LABEL_COUNT) if self.root_of[label] is not None]
        for label in in_use:
            self.age[label] = min(self.age[label] + 1, 7)
        for root in self.open_roots():
            if self.age[root] > link_dm:
                self.close(root, CAUSE_AGE)
        for label in in_use:
            if self.age[label] > link_dm:
                self.root_of[label] = None
        for label in in_use:
            root = self.root_of[label]
            assert root is None or self.root_of[root] == root

    def close_all(self, cause):
        for root in self.open_roots():
            self.close(root, cause)
        self.root_of = [None] * LABEL_COUNT
        self.previous = []
        self.current = collections.defaultdict(list)
        link = self.settings[LINK]
        self.link = (link & 0xF, link >> 8 & 0x7, clamp(link >> 16 & 0x7, 1, 4))

    def open_roots(self):
        return [label for label in range(LABEL_COUNT) if self.root_of[label] == label]

    def close(self, root, cause):
        cluster = self.clusters.pop(root)
        self.records.append(cluster.record(cause))
        self.count[RECORDS] += 1
        if self.membership is not None:
            self.membership.append((cluster.beam, cluster.block, sorted(cluster.members)))


# CYCLE MODEL
# Cycle by cycle from the hit extractor to the clusterer's window, with back-to-back input
# and the output always ready. It gives for each row start or flush the cycles in which the
# clusterer holds that token or one of its hits without taking it, and the cycles from the
# row's header to the next one at the input.

HIT_QUEUE = 12
DIVIDER_STAGES = 9
INDEX_STRIDE = 64  # hits of a stored row per index entry
INDEX_ENTRIES = 7
READER_CREDIT = 6  # hits queued or in flight before a reader stops reading
INPUT_CHAIN = 7  # items between the input and the hit extractor when the input is held


class RunPair:
    def __init__(self):
        self.first = [0, 0]
        self.last = [0, 0]
        self.valid = [False, False]
        self.newer = 0

    def decide(self, head, following, same_label, floor_low, floor_above, link_time):
        # Insertion rules of one width for a stored head hit and the hit after it.
        newer_last = self.last[self.newer]
        older_last = self.last[1 - self.newer]
        newer_valid = self.valid[self.newer]
        older_valid = self.valid[1 - self.newer]
        newer_gone = floor_above and newer_last < floor_low
        older_gone = floor_above and older_last < floor_low
        extend_head = newer_valid and newer_last >= max(head[0] - link_time, 0)
        head_blocked = not extend_head and older_valid and not older_gone
        if following is None:
            return extend_head, head_blocked, False, True
        same_width = head[1] == following[1]
        next_low = max(following[0] - link_time, 0)
        extend_next = head[0] >= next_low if same_width else newer_valid and newer_last >= next_low
        if same_width and not extend_head:
            occupied = newer_valid and not newer_gone
        else:
            occupied = older_valid and not older_gone
        next_blocked = not extend_next and (not same_label or occupied)
        return extend_head, head_blocked, extend_next, next_blocked

    def update(self, take_head, take_next, head_time, next_time, extend_head, extend_next):
        newer = self.newer
        older = 1 - newer
        if take_head and take_next:
            if extend_head and extend_next:
                self.last[newer] = next_time
            elif extend_head:
                self.last[newer] = head_time
                self.first[older], self.last[older], self.valid[older] = next_time, next_time, True
                self.newer = older
            elif extend_next:
                self.first[older], self.last[older], self.valid[older] = head_time, next_time, True
                self.newer = older
            else:
                self.first[older], self.last[older], self.valid[older] = head_time, head_time, True
                self.first[newer], self.last[newer], self.valid[newer] = next_time, next_time, True
        elif take_head or take_next:
            time = head_time if take_head else next_time
            if extend_head if take_head else extend_next:
                self.last[newer] = time
            else:
                self.first[older], self.last[older], self.valid[older] = time, time, True
                self.newer = older


class Reader:
    # One stored row: pair reads, a queue of hits, the index skip and the row's runs.
    def __init__(self, hits, width_count):
        self.hits = hits
        self.pairs = (len(hits) + 1) // 2
        self.index = [hits[INDEX_STRIDE * entry][0] for entry in range(1, INDEX_ENTRIES + 1)
                      if INDEX_STRIDE * entry < len(hits)]
        self.pointer = 0
        self.access = None
        self.capture = None
        self.queue = collections.deque()
        self.skip = 0
        self.runs = [RunPair() for _ in range(width_count)]

    def exhausted(self):
        return self.pointer >= self.pairs and self.access is None and self.capture is None and not self.queue

    def passed(self, reach):
        return self.exhausted() or (bool(self.queue) and self.queue[0][0] > reach)

    def cycle(self, skip_floor, floor_low, floor_above, link_time):
        jump = self.skip > self.pointer
        read = not jump and self.pointer < self.pairs and \
            len(self.queue) + 2 * (self.access is not None) + 2 * (self.capture is not None) <= READER_CREDIT

        # Window insertion of the queue head and the hit after it
        taken = 0
        if self.queue:
            head = self.queue[0]
            following = self.queue[1] if len(self.queue) > 1 else None
            head_stale = head[0] < skip_floor
            same_label = following is not None and following[2] == head[2]
            head_runs = self.runs[head[1]]
            extend_head, head_blocked, _, _ = head_runs.decide(head, following, same_label, floor_low,
                                                               floor_above, link_time)
            take_head = head_stale or not head_blocked
            take_next = False
            if take_head and following is not None:
                next_runs = self.runs[following[1]]
                _, _, extend_next, next_blocked = next_runs.decide(head, following, same_label, floor_low,
                                                                   floor_above, link_time)
                take_next = following[0] < skip_floor if head_stale else not next_blocked
            if take_head and not head_stale:
                if take_next and following[1] == head[1]:
                    head_runs.update(True, True, head[0], following[0], extend_head, extend_next)
                else:
                    head_runs.update(True, False, head[0], 0, extend_head, False)
                    if take_next:
                        next_runs.update(False, True, head[0], following[0], False, extend_next)
            taken = take_head + take_next

        # Reads, in-flight pairs and the queue
        skip = 0
        for entry, time in enumerate(self.index, 1):
            if time < skip_floor:
                skip = entry * INDEX_STRIDE // 2
        if jump:
            self.pointer = self.skip
            self.access = None
            self.capture = None
            self.queue.clear()
        else:
            for _ in range(taken):
                self.queue.popleft()
            if self.capture is not None:
                self.queue.extend(self.hits[2 * self.capture:2 * self.capture + 2])
            self.capture = self.access
            self.access = self.pointer if read else None
            self.pointer += read
        self.skip = skip


def simulate(costs, width_count=4, hit_queue=None):
    # Runs the pipeline over SpsModel.costs. Gives the cycles in which the clusterer's input held
    # each token or its hits, the place of each token among the items that the extractor takes,
    # and the cycle in which the extractor took each item.
    hit_queue = hit_queue or HIT_QUEUE

    # A beam change holds the normalizer while it saves the old beam and loads the new one
    hold_cycles = {"first": 3, "new": width_count + 3, "seen": 3 * width_count + 5}

    held = [0] * len(costs)
    started = [None] * len(costs)
    taken = []

    # Hit extractor, hit queue, S/N divider and the clusterer's two-entry input. A group is the
    # one or two hits that the extractor takes in one cycle, and moves through the divider and
    # the input as one item.
    items = []
    for number, cost in enumerate(costs):
        items.append(("token", number))
        if cost.kind == "row" and cost.hold:
            items.append(("hold", hold_cycles[cost.hold]))
        group = 0
        for flags, passed, groups in cost.beats:
            items.append(("beat", number, group, groups, flags > passed))
            group += groups
    item = 0
    left = None  # next group, groups left and discard cycle of the current beat
    hold = 0
    queue = collections.deque()
    queued = 0  # hit queue entries in use, one per hit or token
    divider = [None] * DIVIDER_STAGES
    buffer = collections.deque()
    run = True
    inbox = collections.deque()

    # Clusterer
    state = "run"
    closures = 0
    compare = None
    merge = None
    time_floor = 0
    readers = []
    link_time = 0
    cycle = 0

    def in_flight():
        return queue or any(divider) or buffer or inbox or compare or merge or state != "run"

    while item < len(items) or in_flight():
        # Extractor: one group of up to two hits per cycle, only while the queue has room for two
        room = queued <= hit_queue - 2
        push = None
        if hold:
            hold -= 1
        elif item < len(items):
            kind = items[item][0]
            if kind == "token":
                number = items[item][1]
                if costs[number].paused and in_flight():
                    pass  # traffic paused here, so the pipeline drains first
                elif room:
                    push = ["token", number, None, 0, 1]
                    started[number] = len(taken)
                    taken.append(cycle)
                    item += 1
            elif kind == "hold":
                hold = items[item][1] - 1
                item += 1
            else:
                _, number, first, groups, over = items[item]
                if left is None:
                    left = [first, groups, over]
                if left[1] == 0:
                    item += 1
                    left = None
                    taken.append(cycle)
                elif room:
                    push = ["group", number, left[0], 0, costs[number].groups[left[0]][0]]
                    left[0] += 1
                    left[1] -= 1
                    if left[1] == 0 and not left[2]:
                        item += 1
                        left = None
                        taken.append(cycle)
                    elif left[1] == 0:
                        left[2] = False

        # S/N divider and its output buffer, one group per cycle
        pop_buffer = bool(buffer) and len(inbox) < 2
        push_buffer = run and divider[-1] is not None
        if run:
            leaving = divider[-1]
            entering = queue.popleft() if queue else None
            if entering is not None:
                queued -= entering[4]
            divider = [entering] + divider[:-1]
        else:
            leaving = None
        if push is not None:
            queue.append(push)
            queued += push[4]
        moved = buffer.popleft() if pop_buffer else None
        if push_buffer:
            buffer.append(leaving)
        run = len(buffer) != 2

        # Clusterer: the next unit at the input, floors and the stored-row readers
        head = inbox[0] if inbox else None
        head_hit = head is not None and head[0] == "group"
        if head_hit:
            head_units = costs[head[1]].groups[head[2]][1]
            head_time, head_extra = head_units[head[3]]
        else:
            head_time = 0
        if head is not None:
            held[head[1]] += 1
        merge_done = merge is not None and merge[1] == 0
        leave_compare = compare is not None and (merge is None or merge_done)
        if merge is not None:
            window_floor = merge[0]
        elif compare is not None:
            window_floor = compare
        else:
            window_floor = head_time if head_hit else time_floor
        reach_floor = head_time if head_hit else time_floor
        skip_floor = reach_floor - link_time if reach_floor > link_time else 0
        floor_low = window_floor - link_time
        floor_above = floor_low > 0
        active = state != "step"
        passed = all(reader.passed(head_time + link_time) for reader in readers) if active else False
        enter = state == "run" and head_hit and passed and (compare is None or leave_compare)
        if active:
            for reader in readers:
                reader.cycle(skip_floor, floor_low, floor_above, link_time)

        # Clusterer: token sequence, compare and merge
        pop = False
        if state == "run":
            if head is not None and head[0] == "token" and compare is None and merge is None:
                state = "step"
        elif state == "step":
            token = costs[head[1]]
            closures = token.closures
            if token.kind == "row":
                link_time = token.link_time
                readers = [Reader(hits, width_count) for hits in token.stored]
            else:
                readers = []
            time_floor = 0
            state = "close"
        elif state == "close":
            if closures:
                closures -= 1
            else:
                state = "rotate"
        else:
            state = "run"
            pop = True
        if merge is not None and not merge_done:
            merge[1] -= 1
        elif merge_done:
            merge = None
        if leave_compare:
            merge = [compare, compare_extra]
            compare = None
        if enter:
            compare = head_time
            compare_extra = head_extra
            time_floor = head_time
            head[3] += 1
            pop = head[3] == len(head_units)
        if pop:
            inbox.popleft()
        if moved is not None:
            inbox.append(moved)
        cycle += 1
    return held, started, taken


def flush_places(costs, started):
    # A flush token enters the chain at the ingress and takes no place at the input.
    return set(started[number] for number, cost in enumerate(costs) if cost.kind == "flush")


def input_cycle(taken, place, inserted=()):
    # An item is taken at the input once the chain ahead of the extractor has room for it,
    # which is when the extractor takes the item INPUT_CHAIN places before it, counting only
    # the items that came from the input. The first INPUT_CHAIN items enter back to back ahead
    # of the first item that the extractor takes.
    for _ in range(INPUT_CHAIN):
        place -= 1
        while place in inserted:
            place -= 1
    return taken[place] if place >= 0 else taken[0] + place


def predict_cycles(costs, width_count=4, hit_queue=None):
    # For each entry of SpsModel.costs: the clusterer's cycles and the cycles from its header
    # to the next at the input, each None where other traffic leaves gaps the model cannot see.
    held, started, taken = simulate(costs, width_count, hit_queue)
    inserted = flush_places(costs, started)
    entries = []
    for number, cost in enumerate(costs):
        if number + 1 < len(costs) and not cost.paused and not cost.interrupted:
            rows = input_cycle(taken, started[number + 1], inserted) - input_cycle(taken, started[number], inserted)
        else:
            rows = None
        entries.append((None if cost.paused else held[number], rows))
    return entries


def row_cycles(costs, width_count=4, hit_queue=None):
    # The testbench's figure for rows sent back to back: cycles from the first header taken
    # to the last beat taken, divided by the rows and rounded up. Also gives that span and the
    # last row's cycles from its header to its last beat.
    held, started, taken = simulate(costs, width_count, hit_queue)
    inserted = flush_places(costs, started)
    rows = [number for number, cost in enumerate(costs) if cost.kind == "row"]
    end = started[rows[-1] + 1] if rows[-1] + 1 < len(costs) else len(taken)
    first = input_cycle(taken, started[rows[0]], inserted)
    last = input_cycle(taken, end - 1, inserted)
    span = last - first + 1
    return -(-span // len(rows)), span, last - input_cycle(taken, started[rows[-1]], inserted) + 1
