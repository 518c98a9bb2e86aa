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


class SpsModel:
    def __init__(self, width_count=4):
        self.widths = WIDTH_TABLE[width_count]
        self.records = []
        self.trace = None  # set to a list to log every hit the clusterer takes
        self.row_hits = []  # hits per header, for statistics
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
        self.close_all(CAUSE_FLUSH)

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
        if self.beat_index >= LEAD_IN_BEATS:
            self.normalize(self.beat_index - LEAD_IN_BEATS)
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

        for lane in range(LANES):
            for index, snr in flags[lane]:
                self.find_hit(8 * j + lane, index, snr)

    # HIT EXTRACTOR

    def find_hit(self, time, width, snr):
        self.count[HITS] += 1
        self.row_hits[-1] += 1
        if self.row_passed == ROW_HIT_LIMIT:
            self.count[UNSTORED] += 1
            self.log(time, width, snr, "unstored", None, ())
            return
        self.row_passed += 1
        self.take_hit(time, width, snr)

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

    def take_hit(self, time, width, snr):
        roots = self.friend_roots(time, width)
        if not roots:
            if None not in self.root_of:
                self.count[DROPPED] += 1
                self.log(time, width, snr, "drop", None, roots)
                return
            root = self.root_of.index(None)
            self.root_of[root] = root
            self.generation[root] += 1
            self.clusters[root] = Cluster(self.beam, self.block, self.dm, time, width, snr)
            action = "new"
        else:
            root = roots[0]
            for other in roots[1:]:
                for label in range(LABEL_COUNT):
                    if self.root_of[label] == other:
                        self.root_of[label] = root
                self.age[other] = 0
                self.clusters[root].absorb(self.clusters.pop(other))
            self.clusters[root].add(self.dm, time, width, snr)
            action = "merge" if len(roots) > 1 else "join"
        self.age[root] = 0

        self.current[time].append((width, root, self.generation[root]))
        self.log(time, width, snr, action, root, roots)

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
        self.records.append(self.clusters.pop(root).record(cause))
        self.count[RECORDS] += 1
