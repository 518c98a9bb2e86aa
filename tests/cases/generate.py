#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sps_model as sps
from sps_model import SpsModel, header_data, beat_data, unpack_record

OP_CODE = {
    "END": 0x00, "HEADER": 0x01, "BEAT": 0x02, "WRITE": 0x03, "READ": 0x04, "FLUSH": 0x05,
    "IDLE": 0x06, "STATS": 0x07, "CAND": 0x08, "WAIT_IDLE": 0x09, "CORE_RESET": 0x0A, "STALLS": 0x0B,
    "CYCLES": 0x0C,
}

ROW_SAMPLES = 2112
ROW_CYCLE_TOLERANCE = 0
BACKGROUND = 1000

ALL_REGISTERS = (sps.ID, sps.CMD, sps.STATUS, sps.THRESH, sps.STEPS, sps.INIT_M, sps.INIT_D, sps.LINK,
                 sps.STAT_SEL, sps.STAT_M, sps.STAT_D, sps.ROWS, sps.HITS, sps.DROPPED, sps.UNSTORED,
                 sps.RECORDS, sps.ERRORS, sps.LABELS)


def link(time, width, dm):
    return time | width << 8 | dm << 16


# SAMPLE PATTERNS

def quiet(level=BACKGROUND):
    return [level] * ROW_SAMPLES


def noisy(rng, mean=BACKGROUND, deviation=30):
    return [round(rng.gauss(mean, deviation)) for _ in range(ROW_SAMPLES)]


def add(samples, time, amplitude, length=1):
    for t in range(time, time + length):
        samples[t + 64] += amplitude


def spike(samples, time, amplitude=3000):
    add(samples, time, amplitude)


def lone(samples, time, amplitude=100):
    # The dips either side cancel every wider boxcar, so only width index 0 flags.
    add(samples, time - 1, -amplitude)
    add(samples, time, amplitude)
    add(samples, time + 1, -amplitude)


def clip(samples):
    return [min(max(sample, 0), 0xFFFF) for sample in samples]


# HIT EXTRACTOR CYCLES

# Beats between a beat taken at the input and the same beat at the hit extractor are
# fewer than this, so a stall shows at the input within this many beats.
PIPELINE_MARGIN = 10
# Flagless beats ahead of a checked stretch, long enough for the hit queue to drain.
QUEUE_DRAIN_BEATS = 40


def extractor_cycles(flags):
    # Two flags per cycle until the row has passed 512 hits. A beat with flags left after
    # the 512th hit spends one more cycle to discard them, and every later beat costs one.
    cycles = []
    passed = 0
    for count in flags:
        if passed == sps.ROW_HIT_LIMIT:
            cycles.append(1)
            continue
        taken = min(count, sps.ROW_HIT_LIMIT - passed)
        passed += taken
        cycles.append(max(1, (taken + 1) // 2) + int(count > taken))
    return cycles


def stall_window(flags):
    # A stretch of data beats over which the input must stall for exactly the extractor's
    # extra cycles, or None. The stretch starts in flagless beats ahead of the beat with the
    # 512th hit, so the queue has room there, and else after that beat. Either way its ends
    # lie among beats that cost one cycle, so the pipeline between input and extractor does
    # not blur them.
    passed = 0
    limit_beat = None
    for beat, count in enumerate(flags):
        if passed + count >= sps.ROW_HIT_LIMIT:
            limit_beat = beat
            break
        passed += count
    last = len(flags) - 1
    if limit_beat is None or limit_beat > last - 2 * PIPELINE_MARGIN - 1:
        return None
    stalls = [cycles - 1 for cycles in extractor_cycles(flags)]
    start = limit_beat - PIPELINE_MARGIN - 1
    quiet_from = start - QUEUE_DRAIN_BEATS
    few = sps.ROW_HIT_LIMIT - passed <= 8
    if quiet_from < 0 or any(flags[quiet_from:limit_beat]) or not few:
        start = limit_beat + PIPELINE_MARGIN + 1
    expected = sum(stalls[start - PIPELINE_MARGIN:])
    return start + sps.LEAD_IN_BEATS, last + sps.LEAD_IN_BEATS, expected


class Case:
    def __init__(self, name, note, width_count):
        self.name = name
        self.note = note
        self.model = SpsModel(width_count)
        self.model.trace = []
        self.lines = []
        self.beats = 0
        self.rows = 0
        self.windows = []
        self.ahead = collections.defaultdict(list)  # bench entries that go ahead of a line
        self.headers = {}  # line of the header of each row start in the model's costs

    def op(self, *op):
        argument = self.model.apply(op)
        self.lines.append(OP_CODE[op[0]] << 128 | argument)
        if op[0] == "HEADER":
            self.headers[len(self.model.costs) - 1] = len(self.lines) - 1
        if op[0] == "BEAT":
            self.beats += 1
        if op[0] == "HEADER":
            self.rows += 1
        return argument

    def write(self, address, value):
        self.op("WRITE", address, value)

    def read(self, address):
        return self.op("READ", address) & 0xFFFFFFFF

    def read_live(self, address, value):
        # The model has no pipeline, so a live register read in mid-row takes its value from the caller.
        self.lines.append(OP_CODE["READ"] << 128 | address << 32 | value)

    def wait(self):
        return self.op("WAIT_IDLE")

    def flush(self):
        self.op("FLUSH")
        self.op("WAIT_IDLE")

    def stats(self):
        for width in range(len(self.model.widths)):
            self.op("STATS", width)

    def read_all(self):
        self.wait()
        for address in ALL_REGISTERS:
            self.read(address)

    def row(self, beam, dm, samples, block=0, beats=sps.ROW_BEATS, during=None):
        samples = clip(samples)
        header_line = len(self.lines)
        self.op("HEADER", header_data(beam, dm, block))
        row = self.model.count[sps.ROWS]
        trace = len(self.model.trace)
        for j in range(beats):
            for op in (during or {}).get(j, ()):
                self.op(*op)
            self.op("BEAT", beat_data(samples[8 * j:8 * j + 8]))
        hits = self.model.row_hits[-1]

        # Rows past 512 hits get a STALLS entry ahead of their header.
        if hits > sps.ROW_HIT_LIMIT and beats == sps.ROW_BEATS:
            flags = [0] * (sps.ROW_BEATS - sps.LEAD_IN_BEATS)
            for entry in self.model.trace[trace:]:
                if entry[0] == row:
                    flags[entry[2] // 8] += 1
            window = stall_window(flags)
            if window is not None:
                first, last, expected = window
                self.ahead[header_line].append(OP_CODE["STALLS"] << 128 | expected << 32 | last << 16 | first)
                self.windows.append((row, first, last, expected))
        return hits

    def settings(self, k, steps, init_m, init_d, link_value=None):
        self.write(sps.THRESH, k)
        self.write(sps.STEPS, steps)
        self.write(sps.INIT_M, init_m)
        self.write(sps.INIT_D, init_d)
        if link_value is not None:
            self.write(sps.LINK, link_value)

    def check_cycles(self):
        # Every row that the cycle model predicts gets a CYCLES entry ahead of its header, with
        # the cycles from that header to the next one at the input.
        predicted = {}
        for number, (_, cycles) in enumerate(sps.predict_cycles(self.model.costs, len(self.model.widths))):
            if cycles is not None and number in self.headers:
                entry = OP_CODE["CYCLES"] << 128 | ROW_CYCLE_TOLERANCE << 32 | cycles
                self.ahead[self.headers[number]].append(entry)
                predicted[number] = cycles
        return predicted

    def records_since(self, start):
        return [unpack_record(value) for value in self.model.records[start:]]

    def save(self, directory):
        self.op("END")
        predicted = self.check_cycles()
        banner = ["// generated by tests/cases/generate.py, do not edit",
                  "// case %s" % self.name] + ["// note %s" % line for line in self.note]
        with open(os.path.join(directory, self.name + ".stim"), "w") as stim:
            stim.write("\n".join(banner) + "\n")
            for number, line in enumerate(self.lines):
                stim.writelines("%034x\n" % entry for entry in self.ahead[number] + [line])
        with open(os.path.join(directory, self.name + ".rec"), "w") as rec:
            rec.write("\n".join(banner[:2]) + "\n")
            rec.writelines("%032x\n" % value for value in self.model.records)
        hits = sum(self.model.row_hits)
        print("%-9s rows %4d  beats %6d  hits %6d  records %5d  lines %6d  rows timed %4d" % (
            self.name, self.rows, self.beats, hits, len(self.model.records), len(self.lines), len(predicted)))


def expect(condition, message):
    if not condition:
        raise SystemExit("generate.py: %s" % message)


# WORKLOAD

def workload(width_count):
    case = Case("workload", ["sustained workload of the Throughput section, two beams of 16 DM trials",
                             "noise, four dispersed pulses, RFI bursts and one dense row"], width_count)
    rng = random.Random(20250101)
    case.settings(k=32, steps=0x709, init_m=1000 * 512, init_d=20 * 512)

    # beam, DM trial of best alignment, arrival time, intrinsic width, fluence
    pulses = [(2, 5, 400, 2, 450), (2, 11, 1500, 6, 750), (3, 3, 900, 3, 550), (3, 12, 1800, 1, 400)]
    # beam, DM trial, start, length, amplitude
    bursts = [(2, 2, 1100, 30, 30), (2, 9, 300, 12, 50), (3, 6, 1600, 40, 25), (3, 14, 700, 8, 80)]
    dense = (3, 8, 1200, 140, 300)
    # Interference over every width for 250 samples, inserted after trial 7 of beam 2, and a
    # row flagged at every sample and width as the last trial of beam 3. Both pass 512 hits.
    interference = (2, 7, 900, 250, 300)
    flagged = (3, 15, 10000)
    beams = (2, 3)
    extra = random.Random(20250102)
    row_counts = []
    for beam in beams:
        rows = []
        for trial in range(16):
            samples = noisy(rng)
            for pulse_beam, best, arrival, width, fluence in pulses:
                offset = trial - best
                smear = width + 3 * abs(offset)
                if pulse_beam == beam and abs(offset) <= 4:
                    add(samples, arrival + 6 * offset, fluence // smear, smear)
            for burst_beam, burst_trial, start, length, amplitude in bursts + [dense]:
                if (burst_beam, burst_trial) == (beam, trial):
                    add(samples, start, amplitude, length)
            rows.append(samples)
            if (beam, trial) == interference[:2]:
                samples = noisy(extra)
                add(samples, *interference[2:])
                rows.append(samples)
            if (beam, trial) == flagged[:2]:
                rows.append([sample + flagged[2] for sample in noisy(extra)])
        for dm, samples in enumerate(rows):
            row_counts.append(case.row(beam, dm, samples))

    case.op("FLUSH")
    case.read_all()
    case.stats()

    total = sum(row_counts)
    dense_count = row_counts[17 + dense[1]]
    interference_count = row_counts[interference[1] + 1]
    print("workload  hits per row: mean %.1f  min %d  max %d  dense row %d  interference row %d  flagged row %d"
          % (total / len(row_counts), min(row_counts), max(row_counts), dense_count, interference_count,
             row_counts[-1]))
    figure, span, _ = sps.row_cycles(case.model.costs, width_count)
    print("workload  row_cycles %d from the cycle model, %d cycles from the first header to the last beat"
          % (figure, span))
    expect(total >= 64 * len(row_counts), "workload averages under 64 hits per row")
    expect(dense_count >= 512, "workload has no dense row")
    expect(interference_count >= 1000, "the interference row gives only %d hits" % interference_count)
    expect(row_counts[-1] == 2048 * width_count, "the flagged row is not flagged everywhere")
    return case


# DIRECTED

QUIET = dict(k=8, steps=0x000, init_m=1000 * 512, init_d=16 * 512)
NOISY = dict(k=32, steps=0x709, init_m=1000 * 512, init_d=20 * 512)


def lone_row(times):
    samples = quiet()
    for time in times:
        lone(samples, time)
    return samples


def spike_row(times):
    samples = quiet()
    for time in times:
        spike(samples, time)
    return samples


def find_patterns(trace, first_row):
    hits = [entry for entry in trace if entry[0] >= first_row and entry[6] is not None]
    roots = [entry[6] for entry in hits]
    found = set()
    for i in range(len(hits) - 3):
        same_row = hits[i][0] == hits[i + 2][0]
        if same_row and roots[i] == roots[i + 2] != roots[i + 1]:
            found.add("ABA")
        if same_row and roots[i] == roots[i + 3] and len({roots[i], roots[i + 1], roots[i + 2]}) == 3:
            found.add("ABCA")
        if same_row and hits[i + 2][5] == "merge" and roots[i] in hits[i + 2][7] and roots[i + 1] != roots[i]:
            found.add("merge after A")
    return found


def directed(width_count):
    case = Case("directed", ["design review cases DR1 to DR5, DR8 and DR11, beam restore, short rows,",
                             "beats outside a row, setting writes during rows, full-scale samples,",
                             "flushes in mid-row and with no row open"], width_count)
    case.read(sps.ID)
    case.settings(link_value=link(15, 1, 1), **QUIET)
    case.read(sps.LINK)

    # DR1 window exactness
    first = len(case.model.records)
    samples = spike_row([1000, 300])
    lone(samples, 308)
    case.row(1, 100, samples)
    case.row(1, 101, lone_row([1008]))
    case.write(sps.LINK, link(1, 0, 2))
    case.flush()
    records = case.records_since(first)
    expect(len(records) == 2 and records[1]["dm_last"] == 101, "DR1 should give two records")

    # DR3 and DR4 forwarding and merge rename
    case.op("CAND", 1)
    first_row = case.model.count[sps.ROWS] + 1
    # Move the first spike back by more than the third widest width and less than the
    # second widest. Its merges then land while only the two widest widths flag, which
    # gives a merge two hits after a hit to the same cluster.
    shift = (case.model.widths[-3] + case.model.widths[-2]) // 2
    for step in range(5):
        case.row(1, 102 + step, spike_row([1000 - shift * step, 200 + 20 * step, 1600 + 9 * step]))
    patterns = find_patterns(case.model.trace, first_row)
    expect(patterns == {"ABA", "ABCA", "merge after A"}, "DR3 patterns missing: %s" % patterns)
    case.write(sps.LINK, link(2, 1, 3))
    case.row(1, 107, spike_row([500, 520, 1300]))
    case.row(1, 108, spike_row([490, 530, 1290, 1320]))
    case.write(sps.LINK, link(4, 1, 3))

    # DR11 closure of clusters of different ages
    case.row(3, 10, lone_row([100, 200, 300]))
    first = len(case.model.records)
    case.row(3, 11, lone_row([300, 500]))
    case.row(3, 12, lone_row([100]))
    case.row(3, 13, quiet())
    case.row(3, 14, lone_row([700]))
    case.write(sps.LINK, link(4, 1, 1))

    # DR5 link change between rows of one beam
    case.row(4, 20, lone_row([500, 600]))
    records = case.records_since(first)
    closures = [(r["cause"], r["time_first"]) for r in records]
    expect(closures == [(0, 200), (1, 100), (1, 700), (1, 300), (1, 500)], "DR11 closures %s" % closures)
    case.row(4, 21, quiet())
    case.write(sps.LINK, link(4, 1, 4))
    case.read(sps.LINK)
    case.row(4, 22, lone_row([500, 600]))
    case.row(4, 23, lone_row([500]))
    case.row(5, 30, lone_row([800]))
    case.row(5, 31, quiet())
    case.row(5, 32, quiet())
    case.row(5, 33, lone_row([800]))

    # DR8 flush, beam change and end of block between rows
    case.row(5, 34, lone_row([900, 100]))
    case.flush()
    case.row(5, 35, lone_row([900]))
    case.row(6, 36, lone_row([900]))
    case.row(6, 37, lone_row([900]), block=1)
    case.row(7, 38, lone_row([900]), block=2)
    case.row(7, 39, lone_row([900, 1500]), block=2, during={30: [("FLUSH",), ("READ", sps.CMD)]})
    case.row(7, 40, lone_row([900]), block=2)
    case.op("CAND", 0)
    case.wait()
    records = case.records_since(first)
    beam_four = [(r["cause"], r["dm_first"], r["dm_last"]) for r in records if r["beam"] == 4]
    expect(beam_four == [(0, 20, 20), (0, 20, 20), (1, 22, 23), (1, 22, 22)], "DR5 records %s" % beam_four)
    expect([r["hits"] for r in records if r["time_first"] in (800, 900)] == [2, 1, 1, 1, 1, 2],
           "DR8 links not as planned")

    # Beam restore, thresholds during a row, short row, beats outside a row
    rng = random.Random(7)
    case.settings(link_value=link(4, 1, 2), **NOISY)
    case.row(8, 0, noisy(rng))
    case.row(8, 1, noisy(rng), during={100: [("WRITE", sps.THRESH, 40)]})
    case.write(sps.STEPS, 0x608)
    case.row(8, 2, noisy(rng))
    case.stats()
    case.row(9, 0, noisy(rng))
    case.row(9, 1, noisy(rng))
    case.stats()
    case.row(8, 3, noisy(rng))
    case.stats()
    case.row(8, 4, noisy(rng), beats=100)
    case.row(8, 5, noisy(rng))
    for _ in range(3):
        case.op("BEAT", beat_data([BACKGROUND] * 8))
    case.wait()
    expect(case.read(sps.ERRORS) == 3 << 16 | 1, "short row or outside beats not counted")
    case.read(sps.STATUS)

    # DR2 full-scale samples
    case.settings(k=32, steps=0x000, init_m=40000 * 512, init_d=1000 * 512)
    samples = quiet(40000)
    add(samples, 1000, 25535, 64)
    hits = case.row(10, 0, samples)
    case.write(sps.INIT_M, 0xFFFF * 512)
    case.row(11, 0, quiet(0xFFFF))
    case.stats()
    expect(case.model.median[-1] == 0xFFFF * 512 * case.model.widths[-1], "full-scale median moved")
    expect(any(entry[3] == len(case.model.widths) - 1 for entry in case.model.trace if entry[1] == 0 and entry[0] == case.model.count[sps.ROWS] - 1),
           "DR2 pulse not found at the widest width")

    # Flush in mid-row
    # The flush is written while beat 70 (time 496) waits. It must act after the row, so
    # the hits at 10 and 1000 close as two records, and no label of the row may reach the
    # hits of the next row at the same times.
    case.settings(link_value=link(4, 1, 2), **QUIET)
    first = len(case.model.records)
    case.row(20, 100, lone_row([10, 1000]), during={70: [("FLUSH",)]})
    case.row(20, 101, lone_row([10, 1001]))
    case.wait()
    case.read(sps.LABELS)
    flushed = [(r["cause"], r["dm_first"], r["dm_last"], r["time_first"]) for r in case.records_since(first)]
    expect(flushed == [(3, 100, 100, 10), (3, 100, 100, 1000)], "mid-row flush records %s" % flushed)

    # Flush with no row open
    # Clusters of two ages are open when the flush is written. It must close all of them at
    # once, so WAIT_IDLE sees every record without another header.
    case.row(20, 102, lone_row([300, 1500]))
    case.wait()
    first = len(case.model.records)
    case.flush()
    idle = [(r["cause"], r["dm_first"], r["dm_last"], r["time_first"]) for r in case.records_since(first)]
    expect(idle == [(3, 101, 101, 10), (3, 101, 101, 1001), (3, 102, 102, 300), (3, 102, 102, 1500)],
           "idle flush records %s" % idle)

    # The same with the flush written right after the last beat, while the row's hits are
    # still in the pipeline.
    case.row(20, 103, lone_row([10, 1000]))
    case.op("FLUSH")
    case.wait()
    case.row(20, 104, lone_row([10, 1000]))
    case.wait()
    first = len(case.model.records)
    case.flush()
    after = [(r["cause"], r["dm_first"], r["dm_last"]) for r in case.records_since(first)]
    expect(after == [(3, 104, 104)] * 2, "flush after the last beat let row 103 reach row 104: %s" % after)

    # Flushes and a beam change around bursts of pairs
    # A burst that flags every width runs through beat 70, where a flush is written, so the
    # flush waits for the row's end behind the burst's pairs. A burst in the last beats of a
    # row is still in the pipeline when the next flush is written and when a header of another
    # beam arrives.
    case.settings(link_value=link(4, 1, 2), **QUIET)
    first = len(case.model.records)
    burst = quiet()
    add(burst, 470, 3000, 30)
    case.row(23, 0, burst, during={70: [("FLUSH",)]})
    case.row(23, 1, spike_row([480, 1500]))
    ending = quiet()
    add(ending, 2030, 3000, 18)
    case.row(23, 2, ending)
    case.op("FLUSH")
    case.wait()
    case.row(23, 3, ending)
    case.row(24, 0, spike_row([2040]))
    case.flush()
    paired = [(r["cause"], r["dm_first"], r["dm_last"]) for r in case.records_since(first)]
    expect(paired == [(3, 0, 0), (3, 1, 1), (3, 1, 1), (3, 2, 2), (1, 3, 3), (3, 0, 0)],
           "records around bursts of pairs %s" % paired)

    # DR4 stored run inserted in the cycle of its label's merge
    for beam, link_time in ((21, 2), (22, 4)):
        merge_rename_rows(case, beam, link_time)

    case.op("FLUSH")
    case.read_all()
    return case


def merge_rename_rows(case, beam, link_time):
    # Width 0 only, LINK_DM 1. Rows D-2 and D-1 hold cluster X at the old time and
    # cluster H in row D-1 at two runs, near and waiting, which the bridge hit of row
    # D-2 joins into one cluster. X comes first, so it has the lower label. In row D the
    # joining hit joins X, and the merging hit, next in the pipeline, merges H into X.
    # Row D-1 has three runs of one width for the window's two places, so the waiting run
    # enters only once the old run is out of reach. That happens as the merging hit
    # becomes the earliest hit in flight, in the cycle of its merge, so the waiting run
    # enters carrying H and must be renamed on the way in. A last hit next to the waiting
    # run must then join X.
    case.write(sps.LINK, link(link_time, 0, 1))
    rows = [[], [], []]
    count = 0
    old = 60
    for shift in range(link_time):
        for gap in range(1, link_time + 1):
            joining = old + 1
            merging = old + link_time + 1
            near = merging + 1 + shift
            waiting = near + link_time + gap
            bridge = near + link_time
            rows[0] += [old, bridge]
            rows[1] += [old, near, waiting]
            rows[2] += [joining, merging, waiting + 1]
            count += 1
            old += 48
    first = len(case.model.records)
    trace = len(case.model.trace)
    for dm, times in enumerate(rows):
        case.row(beam, 10 + dm, lone_row(times))
    case.flush()
    records = case.records_since(first)
    merges = sum(entry[5] == "merge" for entry in case.model.trace[trace:])
    expect(len(records) == count == merges and all(r["hits"] == 8 for r in records),
           "DR4 rows give %d records and %d merges for %d groups" % (len(records), merges, count))


# LIMITS

def limits(width_count):
    case = Case("limits", ["all labels in use, more than 512 hits in a row, output FIFO full under",
                           "cand_ready held low, window overflow and many merges in one row"], width_count)
    case.settings(link_value=link(0, 0, 1), **QUIET)

    # Labels run out
    samples = quiet()
    add(samples, 500, 3000, 60)
    hits = case.row(0, 0, samples)
    case.wait()
    expect(case.read(sps.LABELS) == 256, "labels not exhausted")
    expect(case.read(sps.DROPPED) == hits - 256, "drops not as planned")
    case.row(0, 1, samples)
    case.wait()
    case.read(sps.DROPPED)
    case.read(sps.LABELS)
    case.flush()

    # Output FIFO full
    start = len(case.model.records)
    case.op("CAND", 2)
    case.row(0, 2, lone_row(range(100, 900, 4)))
    case.row(0, 3, quiet())
    case.row(0, 4, lone_row(range(102, 702, 4)))
    before = len(case.model.records) - start
    case.op("FLUSH")
    case.op("IDLE", 3000)
    expect(before == 200 and len(case.model.records) - start == 350, "FIFO overflow not reached")
    case.op("CAND", 0)
    case.wait()

    # More than 512 hits in a row
    case.write(sps.LINK, link(4, 1, 2))
    samples = quiet()
    add(samples, 1000, 3000, 180)
    case.row(1, 0, samples)
    first = len(case.model.records)
    case.row(1, 1, lone_row([1040, 1160]))
    case.flush()
    expect(case.model.count[sps.UNSTORED] > 200 and len(case.model.records) - first == 2,
           "unstored hits not as planned")

    # Window overflow and merges
    case.write(sps.LINK, link(2, 0, 4))
    merges = case.model.count[sps.ROWS]
    case.row(2, 0, lone_row(range(100, 500, 4)))
    case.row(2, 1, lone_row(range(102, 498, 4)))
    case.row(2, 2, lone_row(range(100, 500, 4)))
    case.write(sps.LINK, link(15, 0, 4))
    case.row(3, 0, lone_row(range(100, 1700, 16)))
    case.row(3, 1, lone_row(range(108, 1700, 16)))
    case.row(3, 2, lone_row(sorted(set(range(100, 1700, 16)) | set(range(104, 1700, 32)))))
    case.row(3, 3, lone_row(range(116, 1700, 16)))
    case.row(3, 4, quiet())
    merges = sum(entry[5] == "merge" for entry in case.model.trace if entry[0] > merges)
    expect(merges >= 150, "too few merges: %d" % merges)

    # Interference past 512 hits
    # Every width flags for 250 samples, about 1,000 hits in one cluster, then every sample
    # and width of a row flags. A lone hit next to a hit among the first 512 must join its
    # cluster, and one next to a later hit must start a new one.
    case.write(sps.LINK, link(4, 1, 2))
    samples = quiet()
    add(samples, 600, 3000, 250)
    interference = case.row(4, 0, samples)
    case.row(4, 1, lone_row([650, 800]))
    case.wait()
    for address in (sps.HITS, sps.UNSTORED, sps.DROPPED, sps.RECORDS, sps.LABELS):
        case.read(address)
    flagged = case.row(4, 2, quiet(4000))
    case.row(4, 3, lone_row([50, 1500]))
    case.wait()
    for address in (sps.HITS, sps.UNSTORED, sps.DROPPED, sps.RECORDS, sps.LABELS):
        case.read(address)
    case.flush()
    expect(interference >= 1000 and flagged == 2048 * width_count, "interference rows give %d and %d hits"
           % (interference, flagged))

    # The same interference with every hit its own cluster, so labels run out within the
    # first 512 hits. A fully flagged row follows back to back. Its stall window starts earlier
    # than the first row's, and its STALLS entry is read as the first row's window closes.
    case.write(sps.LINK, link(0, 0, 1))
    case.row(5, 0, samples)
    case.row(5, 1, quiet(4000))
    first, second = case.windows[-2:]
    expect(second[0] == first[0] + 1 and second[1] < first[1], "flooded rows give stall windows %s and %s"
           % (first, second))
    case.wait()
    for address in (sps.HITS, sps.UNSTORED, sps.DROPPED, sps.RECORDS, sps.LABELS):
        case.read(address)
    case.flush()

    # The 512th hit in a quiet stretch
    # Bright spikes give 85 hits each and weak ones 21, so 511, 509 and 510 hits come
    # before the stretch. Its one beat with flags holds one, three and four lone hits, so
    # the 512th hit ends its beat after an odd count twice, and once has a flag after it.
    # The queue has drained by then, so the input stalls for exactly the extractor's extra
    # cycles of that beat. Interference later in the row is discarded at one beat a cycle.
    case.write(sps.LINK, link(4, 1, 1))
    plans = ((6, 0, [700], [1200]), (5, 4, [], [1200, 1202, 1204]), (6, 0, [], [1200, 1202, 1204, 1206]))
    for dm, (bright, weak, early, last) in enumerate(plans):
        samples = quiet()
        for index in range(bright + weak):
            spike(samples, 100 + 80 * index, 3000 if index < bright else 800)
        for time in early + last:
            lone(samples, time)
        add(samples, 1400, 3000, 100)
        case.row(6, dm, samples)
        case.flush()
    windows = [window[1:] for window in case.windows[-3:]]
    expect(windows == [(147, 263, 0), (147, 263, 1), (147, 263, 1)],
           "quiet-stretch rows give stall windows %s" % windows)

    # The 512th hit on either hit of a pair
    # A bright spike at 1200 opens its beat with widths 0 and 1, a pair. With 511 hits before
    # it, the 512th hit is its width 0, which goes alone, and width 1 is discarded. With 510
    # before it, the pair holds the 511th and 512th hits and is stored whole.
    for dm, early in ((3, [700]), (4, [])):
        samples = quiet()
        for index in range(6):
            spike(samples, 100 + 80 * index)
        for time in early:
            lone(samples, time)
        spike(samples, 1200)
        trace = len(case.model.trace)
        case.row(6, dm, samples)
        case.flush()
        actions = {(entry[2], entry[3]): entry[5] for entry in case.model.trace[trace:]}
        expected = ("new", "unstored") if early else ("new", "pair")
        expect((actions[(1200, 0)], actions[(1200, 1)]) == expected,
               "the 512th hit at a pair gives %s" % ((actions[(1200, 0)], actions[(1200, 1)]),))

    case.op("FLUSH")
    case.read_all()
    return case


# RESETS

def resets(width_count):
    case = Case("resets", ["first row after reset for beam 0 and for another beam, core resets",
                           "between rows and in mid-row, beats before the first header"], width_count)
    rng = random.Random(11)
    for _ in range(2):
        case.op("BEAT", beat_data([BACKGROUND] * 8))
    case.wait()
    case.read(sps.ERRORS)
    case.read(sps.STATUS)
    case.read(sps.STAT_M)

    case.settings(**NOISY)
    case.row(0, 0, noisy(rng))
    case.stats()
    samples = noisy(rng)
    spike(samples, 700)
    case.row(0, 1, samples)
    case.op("CORE_RESET")
    for address in ALL_REGISTERS:
        case.read(address)

    case.settings(k=32, steps=0x709, init_m=1000 * 512, init_d=30 * 512)
    case.row(5, 0, noisy(rng))
    case.stats()
    case.row(0, 2, noisy(rng))
    case.stats()
    samples = noisy(rng)
    spike(samples, 1500)
    case.row(0, 3, samples, beats=150, during={20: [("FLUSH",)]})
    case.op("CORE_RESET")
    case.read(sps.CMD)
    case.read(sps.ROWS)

    # Core reset with pairs in flight
    # A burst flags every width from sample 400 to past 440, which the extractor passes as
    # pairs. The reset comes at beat 75, while the burst fills the hit queue, the S/N divider
    # and the clusterer. The next row has hits at the same times and must start afresh.
    case.settings(**QUIET)
    samples = quiet()
    add(samples, 400, 3000, 40)
    case.row(2, 0, samples, beats=75)
    case.op("CORE_RESET")
    case.settings(**QUIET)
    case.row(2, 1, spike_row([410, 1000]))
    first = len(case.model.records)
    case.flush()
    expect([r["hits"] for r in case.records_since(first)] == [85, 85], "the row after a reset with pairs in flight")

    # Core reset at every cycle of a drain
    # A spike of 800 counts flags every width but the widest, so the 19 spikes stay
    # within the 512 hits that the clusterer takes in a row.
    samples = quiet()
    for time in range(100, 2000, 100):
        spike(samples, time, 800)
    for offset in range(8):
        case.settings(**QUIET)
        first = len(case.model.records)
        case.row(1, 0, samples)
        case.op("FLUSH")
        expect(len(case.model.records) - first == 19, "the drain has %d records" % (len(case.model.records) - first))
        case.op("IDLE", 4 + offset)
        case.op("CORE_RESET")

    case.settings(**NOISY)
    case.row(0, 4, noisy(rng))
    case.stats()
    samples = noisy(rng)
    spike(samples, 700)
    case.row(0, 5, samples)
    case.op("FLUSH")
    case.read_all()
    return case


# SWEEPS

def window_row(rng, spikes):
    samples = noisy(rng)
    for _ in range(spikes):
        time = rng.randrange(40, 2000)
        if rng.random() < 0.3:
            lone(samples, time, rng.choice((150, 300)))
        else:
            add(samples, time, rng.choice((120, 250, 500)), rng.choice((1, 2, 3, 6)))
    return samples


def sweeps(width_count):
    case = Case("sweeps", ["dense links over all four stored rows, merges among high labels,",
                           "every beam left with moved statistics and restored"], width_count)
    rng = random.Random(29)

    # Dense links over four stored rows
    case.settings(k=32, steps=0x709, init_m=1000 * 512, init_d=20 * 512)
    first_row = case.model.count[sps.ROWS] + 1
    for beam, link_value in ((40, link(1, 1, 4)), (41, link(2, 0, 3)), (42, link(3, 2, 4)), (43, link(0, 1, 4))):
        case.write(sps.LINK, link_value)
        for dm in range(12):
            case.row(beam, dm, window_row(rng, 12))
    case.flush()
    window = [entry for entry in case.model.trace if entry[0] >= first_row]
    merges = sum(entry[5] == "merge" for entry in window)
    print("sweeps    window rows: hits %d  merges %d  most hits in a row %d"
          % (len(window), merges, max(case.model.row_hits[first_row - 1:])))
    expect(merges >= 140, "too few merges in the window rows: %d" % merges)

    # Merges among high labels
    # Each hit of row 1 falls between two of the 250 single-hit clusters of row 0 and
    # merges them while the other labels are in use. Row 2 keeps some pairs open.
    case.op("CORE_RESET")
    case.settings(link_value=link(4, 0, 1), **QUIET)
    first_row = case.model.count[sps.ROWS] + 1
    case.row(50, 0, lone_row(range(8, 2008, 8)))
    case.row(50, 1, lone_row(range(12, 2000, 16)))
    case.row(50, 2, lone_row(range(20, 2000, 24)))
    case.row(50, 3, quiet())
    case.flush()
    merged = set()
    for entry in case.model.trace:
        if entry[0] >= first_row and entry[5] == "merge":
            merged.update(entry[7])
    expect(len(merged) >= 240, "only %d labels took part in merges" % len(merged))

    # Every beam left with moved statistics and restored
    case.op("CORE_RESET")
    case.settings(k=0xFF, steps=0x100, init_m=1000 * 512 + 77, init_d=20 * 512 + 45)
    means = [1000 + rng.randrange(-40, 41) for _ in range(64)]
    for beam in range(64):
        case.row(beam, 0, noisy(rng, means[beam]), beats=sps.LEAD_IN_BEATS + 24)
    for step in range(1, 65):
        beam = 5 * step % 64
        case.row(beam, 1, noisy(rng, means[beam]))
        case.stats()

    case.op("FLUSH")
    case.read_all()
    return case


# OUTPUT

def output(width_count):
    case = Case("output", ["a long backlog of records under cand_ready that alternates every cycle,",
                           "changes at random and stays low for long stretches"], width_count)
    case.settings(link_value=link(0, 0, 1), **QUIET)

    # Each row closes 120 single-hit clusters at the header after next, faster than the
    # output can send them under the mixed cand_ready, so records queue in the FIFO.
    case.op("CAND", 3)
    for dm in range(16):
        case.row(60, dm, lone_row(range(100 + 4 * (dm % 2), 1060, 8)))
    case.op("FLUSH")
    case.read_all()
    expect(len(case.model.records) == 16 * 120 and case.model.count[sps.DROPPED] == 0,
           "output case gives %d records" % len(case.model.records))
    return case


# DRIFT

def drift(width_count):
    case = Case("drift", ["one cluster that takes a new label and merges it in each of 300 trials,",
                          "with isolated hits where the old rule had run out of labels"], width_count)
    case.settings(link_value=link(2, 0, 1), **QUIET)

    # Trial n has hits at a and a + 2 with a = 1990 - 3n. The hit at a - 3 of the next trial
    # is three samples from the stored run, so it takes a new label, and the one at a - 1
    # merges the two. Keeping every merged label until the root closes would use up all 256
    # labels by trial 256.
    trials = 300
    isolated = {250: [200], 254: [400], 255: [600], 256: [150, 500], 257: [350], 258: [250], 280: [300], 299: [450]}
    for dm in range(trials):
        time = 1990 - 3 * dm
        case.row(7, dm, lone_row([time, time + 2] + isolated.get(dm, [])))
        if dm % 50 == 49 or dm in isolated:
            case.wait()
            case.read(sps.LABELS)
            case.read(sps.DROPPED)
    case.op("FLUSH")
    case.read_all()

    records = case.records_since(0)
    chain = [r for r in records if r["time_last"] == 1992]
    merges = sum(entry[5] == "merge" for entry in case.model.trace)
    expect(len(chain) == 1 and chain[0]["hits"] == 2 * trials and chain[0]["dm_last"] == trials - 1,
           "the drift did not stay one cluster: %s" % chain)
    expect(merges == trials - 1, "the drift merged %d labels" % merges)
    expect(case.model.count[sps.DROPPED] == 0 and len(records) == 1 + sum(map(len, isolated.values())),
           "%d hits dropped and %d records" % (case.model.count[sps.DROPPED], len(records)))
    return case


# STORED

def stored(width_count):
    case = Case("stored", ["a dense stored row of mixed labels, the sparse rows that read it and",
                           "ordinary rows after them"], width_count)
    rng = random.Random(41)
    case.settings(link_value=link(1, 0, 3), **QUIET)

    # A bright spike and eight lone hits, twelve clusters
    def ordinary():
        times = sorted(rng.sample(range(20, 250), 8))
        samples = lone_row([8 * time for time in times])
        spike(samples, 8 * rng.randrange(20, 250) + 4)
        return samples

    for dm in range(3):
        case.row(30, dm, ordinary())

    # Four bright spikes give a cluster for each width, whose hits alternate in the stored row
    # wherever several widths flag. 172 lone hits two samples apart give a cluster each.
    first_cost = len(case.model.costs)
    samples = quiet()
    for index in range(4):
        spike(samples, 300 + 80 * index)
    for index in range(172):
        lone(samples, 700 + 2 * index)
    dense = case.row(30, 3, samples)

    # Hits far before, inside and far after the dense row's span
    for dm in range(4, 7):
        case.row(30, dm, lone_row([100 + 10 * dm, 330 + 7 * dm, 801 + 40 * dm, 1900 + 10 * dm]))
    for dm in range(7, 12):
        case.row(30, dm, ordinary())
    case.op("FLUSH")
    case.read_all()
    predicted = sps.predict_cycles(case.model.costs, width_count)[first_cost - 1:first_cost + 7]
    print("stored    input cycles from header to header, from the row before the dense one: %s"
          % ", ".join("%d" % cycles for _, cycles in predicted))
    expect(dense == sps.ROW_HIT_LIMIT and case.model.count[sps.DROPPED] == 0,
           "the dense row gives %d hits and %d are dropped" % (dense, case.model.count[sps.DROPPED]))
    return case


# INDEX

def index(width_count):
    case = Case("index", ["index entries at the edge of reach, stale entries after rows with more hits,",
                          "labels freed while stored hits are dropped, stored rows out of reach"], width_count)
    case.settings(link_value=link(2, 0, 1), **QUIET)

    def stored_hits(row):
        return [(entry[2], entry[3]) for entry in case.model.trace
                if entry[0] == row and entry[5] not in ("drop", "unstored")]

    # Entries at exactly t - LINK_TIME
    # Hit 64 x m - 1 of the stored row is width 0 of the last spike, and the entry at hit 64 x m
    # is width 1 of the same time. The own hit LINK_TIME later must join the first, so the
    # reader must not skip to that entry. The lone hits ahead of the spike hold the reader back.
    dm = 0
    for entry in range(1, 8):
        for link_time in (1, 2, 15):
            case.write(sps.LINK, link(link_time, 0, 1))
            case.flush()
            samples = quiet()
            count = 0
            time = 60
            while count + 85 <= 64 * entry - 1 and count < 425:
                spike(samples, time)
                time += 80
                count += 85
            while count < 64 * entry - 1:
                lone(samples, time)
                time += link_time + 2
                count += 1
            edge = time + 20
            spike(samples, edge)
            case.row(3, dm, quiet())
            row = case.model.count[sps.ROWS] + 1
            case.row(3, dm + 1, samples)
            hits = stored_hits(row)
            expect(hits[64 * entry - 1:64 * entry + 1] == [(edge, 0), (edge, 1)],
                   "entry %d does not follow a width-0 hit of its own time" % entry)
            case.row(3, dm + 2, lone_row([edge + link_time]))
            dm += 3

    # Stale entries
    # A row of 512 early hits, then a row of exactly 64 x m later hits, whose entries from m on
    # are left from earlier rows, then a hit next to the second row's last hit.
    case.write(sps.LINK, link(1, 0, 1))
    case.flush()
    early = quiet()
    for number in range(6):
        spike(early, 20 + 70 * number)
    lone(early, 460)
    lone(early, 470)
    for entry in range(1, 8):
        late = quiet()
        count = 0
        time = 600
        while count + 85 <= 64 * entry and count < 425:
            spike(late, time)
            time += 70
            count += 85
        while count < 64 * entry:
            lone(late, time + 2)
            time += 3
            count += 1
        case.row(4, dm, early)
        row = case.model.count[sps.ROWS] + 1
        case.row(4, dm + 1, late)
        hits = stored_hits(row)
        expect(len(stored_hits(row - 1)) == 512 and len(hits) == 64 * entry, "stale entry rows miscounted")
        case.row(4, dm + 2, lone_row([hits[-1][0] + 1]))
        dm += 3

    # Flush, beam change and core reset after a full row
    # Each follows a row of 512 hits and comes before rows of fewer hits that are read.
    case.row(4, dm, early)
    case.flush()
    case.row(4, dm + 1, lone_row([30, 900]), beats=150)
    case.row(4, dm + 2, lone_row([31, 901, 1500]))
    case.row(4, dm + 3, early)
    case.row(5, 0, lone_row([25, 480]), beats=120)
    case.row(5, 1, lone_row([26, 481, 2000]))
    case.row(5, 2, early)
    case.row(5, 3, early, beats=80)
    case.op("CORE_RESET")
    case.settings(link_value=link(1, 0, 2), **QUIET)
    case.row(6, 0, lone_row(range(400, 610, 3)))
    case.row(6, 1, lone_row([20, 401, 605, 1999]))
    case.row(6, 2, lone_row([21, 402, 606, 2000]))

    # Labels freed by age while stored hits are dropped
    # Rows of 150 to 250 single-hit clusters alternate with sparse rows that link to a few of
    # them, with DM steps of 1 and 2.
    rng = random.Random(5)
    dropped = case.model.count[sps.DROPPED]
    dm = 0
    for link_dm in (1, 2):
        case.write(sps.LINK, link(1, 0, link_dm))
        case.flush()
        for number in range(10):
            if number % 2 == 0:
                count = rng.randrange(150, 251)
                start = rng.randrange(0, 2047 - 3 * count)
                times = range(start, start + 3 * count, 3)
            else:
                times = sorted(rng.sample(range(0, 2046), 12))
                times = [times[0]] + [b for a, b in zip(times, times[1:]) if b - a > 3]
            case.row(8, dm, lone_row(times))
            dm += rng.choice((1, 1, 2))
    expect(case.model.count[sps.DROPPED] > dropped, "the label rows drop no hit")

    # Stored rows out of reach
    # With LINK_TIME 0, lone hits at even times in trial D - 1 and at odd times in trial D never
    # link. Each pair of rows comes again after an empty trial. The last stored row of 512 hits
    # ends by sample 470, and its third width-0 run holds the reader until the own hit at 2000,
    # which then waits for the 64 hits after the last entry.
    case.write(sps.LINK, link(0, 0, 1))
    case.flush()
    dm = 0
    for stored_count, step, own_count in ((160, 8, 95), (140, 4, 115)):
        stored_row = lone_row(range(400, 400 + 2 * stored_count, 2))
        own_row = lone_row(range(401, 401 + step * own_count, step))
        for first in (stored_row, quiet()):
            for samples in (quiet(), first, own_row, quiet(), quiet()):
                case.row(7, dm, samples)
                dm += 1
    for samples in (quiet(), early, lone_row([2000]), quiet(), quiet()):
        case.row(7, dm, samples)
        dm += 1

    case.op("FLUSH")
    case.read_all()
    return case


# PAIRS

# Every width starts from a MAD of 1.0, the floor, and K = 31.875 sets the same threshold
# of about 32 counts over the baseline at every width. A shape then flags one width alone.
FLAT = dict(k=0xFF, steps=0x000, init_m=1000 * 512, init_d=1)


def width_only(samples, time, width, widths):
    # A boxcar of 64 counts over the baseline at one width and time, with dips either side
    # that keep every other width and time below the threshold.
    length = widths[width]
    add(samples, time - length + 1, 64 // length, length)
    add(samples, time - length, -100)
    add(samples, time + 1, -100)


def backlog_row():
    # 226 hits of single units at LINK_WIDTH 0 in the last 60 samples, so the clusterer is
    # still about 200 cycles behind when the next header is taken.
    samples = quiet()
    add(samples, 1980, 40, 60)
    return samples


def flags_by_row(case, row):
    return [(entry[2], entry[3], entry[5]) for entry in case.model.trace if entry[0] == row]


def pairs(width_count):
    case = Case("pairs", ["LINK copies taken behind a backlog, pair tests around a close-all, the 512th",
                          "hit as the last of exactly eight flags, pairs across an index entry and over",
                          "three and four roots, a cluster count passing 65534, divisors above 2^29"],
                width_count)
    widths = case.model.widths

    # Pair test of a row's first group around a close-all
    # Row 1 holds 512 hits that end by sample 470, and row 2 one hit at 2000 that waits at the
    # clusterer's input for row 1's reader. Row 3 ends the time block with a spike at sample 0,
    # whose first group (widths 0 and 1 of time 0) reaches the clusterer's input before the
    # header's copy of LINK does. The copy changes LINK_WIDTH from 1 to 0, so the group is
    # two units and every hit of the spike is a record. Then from 0 to 1, so the group is a
    # pair, and each time of the spike is one record.
    case.settings(**QUIET)
    dense = quiet()
    for number in range(6):
        spike(dense, 20 + 70 * number)
    lone(dense, 460)
    lone(dense, 470)
    outcomes = []
    for beam, (old, new) in ((11, (1, 0)), (12, (0, 1))):
        case.write(sps.LINK, link(0, old, 1))
        case.row(beam, 0, quiet())
        case.write(sps.LINK, link(0, new, 1))
        case.row(beam, 1, dense)
        case.row(beam, 2, lone_row([2000]))
        row = case.model.count[sps.ROWS] + 1
        first = len(case.model.records)
        case.row(beam, 3, spike_row([0]), block=1)
        case.row(beam, 4, quiet(), block=1)
        case.flush()
        records = [r for r in case.records_since(first) if r["block"] == 1]
        outcomes.append((len(records), flags_by_row(case, row)[1][2],
                         [(r["time_first"], r["width_min"], r["width_max"], r["hits"]) for r in records[:4]]))
    expect(outcomes == [(85, "new", [(0, w, w, 1) for w in range(4)]), (64, "pair", [(0, 0, 3, 4)] + [
        (t, 1, 3, 3) for t in (1, 2, 3)])], "first groups after a close-all give %s" % outcomes)

    # The 512th hit as the last of exactly eight flags
    # Five bright spikes and 79 lone hits give 504 hits by sample 526. After them come more
    # than 50 beats without flags, then a beat with a lone hit in lane 2 and a bright spike in
    # lane 6, which holds exactly eight flags. The spike's later hits are discarded. The beat
    # takes four cycles and the stall window starts ahead of it.
    case.write(sps.LINK, link(4, 1, 1))
    samples = quiet()
    for number in range(5):
        spike(samples, 20 + 70 * number)
    for number in range(79):
        lone(samples, 370 + 2 * number)
    lone(samples, 962)
    spike(samples, 966)
    row = case.model.count[sps.ROWS] + 1
    case.row(14, 0, samples)
    case.flush()
    hits = flags_by_row(case, row)
    beat = sps.LEAD_IN_BEATS + 962 // 8
    expect(len([hit for hit in hits if hit[0] < 962]) == 504 and hits[511][:2] == (967, 3)
           and case.windows[-1][0] == row and case.windows[-1][1] < beat and case.windows[-1][3] == 3,
           "the beat of eight flags at the limit gives the stall window %s" % (case.windows[-1],))

    # Pairs across an index entry
    # The stored row has 64 x m - 2 hits, then width 3 alone at edge - 9, then a pair of
    # widths 0 and 1 at the edge. The pair holds hits 64 x m - 1 and 64 x m, so it writes both
    # ROW SRAMs at two addresses and gives entry m its time. The next row's only hit, at width 3
    # and edge - 7, is a friend of hit 64 x m - 2 alone. Each stored row follows a row of 512
    # early hits, whose entries are all below that hit's reach, so a stored row that left
    # entry m unwritten would send the reader past hit 64 x m - 2.
    case.settings(link_value=link(2, 1, 1), **FLAT)
    case.flush()
    for entry in range(1, 8):
        samples = quiet()
        count = 0
        time = 600
        while count + 85 <= 64 * entry - 2 and count < 425:
            spike(samples, time)
            time += 80
            count += 85
        while count < 64 * entry - 2:
            lone(samples, time)
            time += 4
            count += 1
        edge = (time + 80) // 8 * 8
        add(samples, edge - 73, -100)
        add(samples, edge - 72, 1, 64)
        add(samples, edge - 8, -100)
        add(samples, edge, 48)
        add(samples, edge - 3, 8, 3)
        add(samples, edge + 1, -100)
        case.row(15, 3 * entry, dense)
        row = case.model.count[sps.ROWS] + 1
        case.row(15, 3 * entry + 1, samples)
        hits = flags_by_row(case, row)
        expect(len(hits) == 64 * entry + 1 and hits[-3][:2] == (edge - 9, 3)
               and hits[-2:] == [(edge, 0, "new"), (edge, 1, "pair")], "entry %d does not end on a pair" % entry)
        own = quiet()
        width_only(own, edge - 7, 3, widths)
        case.row(15, 3 * entry + 2, own)
        expect(flags_by_row(case, row + 1) == [(edge - 7, 3, "join")], "entry %d: the next row does not join" % entry)
    case.flush()

    # Pairs over three and four roots
    # With LINK 0x10101 row 0 holds hits at widths 0 and 3 of times 1000 and 1002, which are
    # four clusters, or three without width 3 of time 1002. Row 1 holds widths 1 and 2 of
    # time 1001, a pair whose width test covers all four widths, so it merges every root.
    case.write(sps.LINK, link(1, 1, 1))
    roots = []
    for beam, plateau in ((16, 62), (17, 64)):
        samples = quiet()
        add(samples, 936, -100)
        add(samples, 937, 1, plateau)
        if plateau == 64:
            add(samples, 1001, -100)
        for time in (1000, 1002):
            add(samples, time, 48)
        for time in (999, 1001, 1003):
            add(samples, time, -48)
        bridge = quiet()
        add(bridge, 986, 4, 16)
        add(bridge, 998, 10, 4)
        add(bridge, 997, -40)
        add(bridge, 985, -100)
        add(bridge, 1002, -100)
        row = case.model.count[sps.ROWS] + 1
        first = len(case.model.records)
        case.row(beam, 0, samples)
        case.row(beam, 1, bridge)
        case.row(beam, 2, quiet())
        case.flush()
        merges = [entry[7] for entry in case.model.trace if entry[0] == row + 1 and entry[5] == "merge"]
        roots.append((len(flags_by_row(case, row)), [len(merged) for merged in merges],
                      [r["hits"] for r in case.records_since(first)]))
    expect(roots == [(4, [4], [6]), (3, [3], [5])], "pairs over several roots give %s" % roots)

    # A cluster count passing 65534
    # Every sample flags at every width, so each row passes 512 hits to the clusterer as 256
    # pairs, all in one cluster. After 127 rows and 255 pairs of the next the count is 65534,
    # and its last pair takes it to 65535, where the pairs of one more row leave it.
    case.settings(link_value=link(1, 1, 1), **QUIET)
    first = len(case.model.records)
    for dm in range(129):
        case.row(18, dm, quiet(4000))
    case.flush()
    counted = [(r["hits"], r["dm_first"], r["dm_last"]) for r in case.records_since(first)]
    expect(counted == [(65535, 0, 128)] and 128 * sps.ROW_HIT_LIMIT == 65536,
           "the long cluster gives %s" % counted)

    # Divisors above 2^29
    # Full-scale samples for 100 samples with INIT_D 1.5 x 2^24, so the widest width divides
    # by 1.5 x 2^30 and its X - m comes near 2^31. Every group is a pair of widths 0 and 1 or
    # 2 and 3, so the second lane of the divider takes widths 1 and 3.
    case.settings(k=8, steps=0x000, init_m=1000 * 512, init_d=3 << 23, link_value=link(0, 0, 1))
    samples = quiet()
    add(samples, 1000, 0xFFFF - BACKGROUND, 100)
    row = case.model.count[sps.ROWS] + 1
    case.row(19, 0, samples)
    case.flush()
    wide = [hit for hit in flags_by_row(case, row) if hit[1] == 3]
    expect(len(wide) > 40 and (3 << 23) * widths[3] > 1 << 30, "the widest width gives %d hits" % len(wide))

    # LINK written after a close-all header is taken
    # Each header below closes every cluster and takes the LINK copy, with LINK_TIME 4, while
    # the clusterer still works through the backlog of the row before. The write of
    # LINK_TIME 0 lands before the clusterer reaches the header, and must not change the row:
    # its lone hits at 500 and 502 give one record. The same after a flush with no row open,
    # and after the first header that follows a core reset.
    case.settings(link_value=link(4, 0, 1), **QUIET)
    joined = []
    case.row(9, 10, backlog_row())
    first = len(case.model.records)
    case.row(9, 11, lone_row([500, 502]), block=1, during={0: [("WRITE", sps.LINK, link(0, 0, 1))]})
    case.row(9, 12, quiet(), block=1)
    case.flush()
    joined.append([r for r in case.records_since(first) if r["block"] == 1])

    case.write(sps.LINK, link(4, 0, 1))
    case.row(9, 13, backlog_row(), block=1)
    first = len(case.model.records)
    case.row(10, 0, lone_row([500, 502]), during={0: [("WRITE", sps.LINK, link(0, 0, 1))]})
    case.row(10, 1, quiet())
    case.flush()
    joined.append([r for r in case.records_since(first) if r["beam"] == 10])

    case.write(sps.LINK, link(4, 0, 1))
    case.row(10, 2, backlog_row())
    case.op("FLUSH")
    case.write(sps.LINK, link(0, 0, 1))
    case.wait()
    first = len(case.model.records)
    case.row(10, 3, lone_row([500, 502]))
    case.row(10, 4, quiet())
    case.flush()
    joined.append(case.records_since(first))

    case.op("CORE_RESET")
    case.settings(link_value=link(4, 0, 1), **QUIET)
    first = len(case.model.records)
    case.row(9, 0, lone_row([500, 502]), during={0: [("WRITE", sps.LINK, link(0, 0, 1))]})
    case.row(9, 1, quiet())
    case.flush()
    joined.append(case.records_since(first))
    shapes = [[(r["time_first"], r["time_last"], r["hits"]) for r in records] for records in joined]
    expect(shapes == [[(500, 502, 2)]] * 4, "LINK copies behind a backlog give %s" % shapes)

    case.op("FLUSH")
    case.read_all()
    return case


# SETTINGS

# Writes that land while the headers of each part wait in the input skid buffer
HELD_WRITES = ([(sps.THRESH, 0x10)], [(sps.STEPS, 0x606), (sps.THRESH, 0x20)], [(sps.STEPS, 0x505)])


def held_rows(case, beam, burst, rows, writes, moved):
    # With cand_ready low, three rows of 120 single-hit clusters close more records than the
    # output FIFO holds, so the clusterer waits at the closures of the tail row's header. The
    # burst in the tail row then fills the hit queue, and the chain stops until cand_ready
    # rises. A burst at 1998 stops it with the tail row's last beat and the next header in the
    # skid buffer, and one at 2006 with that header first. A row given as None has no beats,
    # so its header and the next one wait there together. These places follow from the depth
    # of the chain ahead of the hit extractor. Should a header leave the buffer before the
    # writes land, the case no longer tells the two copy points apart.
    case.op("CAND", 2)
    start = len(case.model.records)
    for dm in range(3):
        samples = quiet()
        for time in range(100 + 4 * (dm % 2), 1060, 8):
            lone(samples, time, 1000)
        case.row(beam, dm, samples)
    case.row(beam, 3, quiet())
    tail = quiet()
    add(tail, burst, 3000, 16)
    case.row(beam, 4, tail)
    expect(len(case.model.records) - start == 360, "the rows ahead of the held headers close %d records"
           % (len(case.model.records) - start))

    # Writes in moved go ahead of the held headers, as if the headers took their copies later.
    for address, value in writes:
        if (address, value) in moved:
            case.write(address, value)
    late = [("WRITE", address, value) for address, value in writes if (address, value) not in moved]
    first = case.model.count[sps.ROWS]
    for dm, samples in enumerate(rows, 5):
        if samples is None:
            case.row(beam, dm, quiet(), beats=0)
        else:
            case.row(beam, dm, samples, during={0: late + [("CAND", 0)]})
    case.flush()
    case.stats()
    return case.model.row_hits[first:]


def settings_rows(width_count, moved=()):
    case = Case("settings", ["THRESH and STEPS written while one or two taken headers wait in the input",
                             "skid buffer behind a full output FIFO"], width_count)
    initial = dict(k=0x40, steps=0x000, init_m=1000 * 512, init_d=16 * 512, link_value=link(1, 0, 1))
    held = []

    # One write, K from 8.0 to 2.0
    case.settings(**initial)
    weak = quiet()
    for number, amplitude in enumerate((2, 3, 4, 5, 6, 7, 9, 12)):
        lone(weak, 300 + 200 * number, amplitude)
    held.append(held_rows(case, 30, 1998, [weak], HELD_WRITES[0], moved))

    # Two writes, median and MAD steps of 2^6, then K 4.0
    case.settings(**initial)
    raised = quiet()
    add(raised, 400, 12, 200)
    for number, amplitude in enumerate((3, 5, 7, 9)):
        lone(raised, 1000 + 200 * number, amplitude)
    held.append(held_rows(case, 31, 2006, [raised], HELD_WRITES[1], moved))

    # Two headers held together, the first ending its row at once
    case.settings(**initial)
    held.append(held_rows(case, 32, 2006, [None, raised], HELD_WRITES[2], moved))

    case.op("FLUSH")
    case.read_all()
    return case, held


def settings(width_count):
    case, held = settings_rows(width_count)
    print("settings  hits of the held rows %s" % held)
    expect(case.model.count[sps.DROPPED] == 0, "settings case drops hits")

    # Each write, taken as if it had landed before the headers, must change the hits and records.
    for part, writes in enumerate(HELD_WRITES):
        for write in writes:
            other, other_held = settings_rows(width_count, [write])
            expect(other_held[part] != held[part] and other.model.records != case.model.records,
                   "the write of 0x%X to register 0x%02X does not change the held rows" % (write[1], write[0]))
    return case


# INIT

# Each held header makes a new beam current, and one write lands while it waits.
HELD_STARTS = ((0, sps.INIT_M, 600 * 512), (1, sps.INIT_D, 8 * 512))
HEADER_WAIT = 20  # clk cycles with the header taken and no beat behind it


def init_rows(width_count, moved=()):
    case = Case("init", ["INIT_M and INIT_D written while the header of a new beam waits at the input",
                         "with no beat behind it"], width_count)
    case.write(sps.INIT_M, 500 * 512)
    case.write(sps.STEPS, 0x000)
    starts = []
    changes = []
    for beam, address, value in HELD_STARTS:
        if (address, value) in moved:
            case.write(address, value)

        # Header alone, then the write
        # No beat follows the header, so the chain behind the ingress stays frozen and the beam
        # change waits in it. STATUS shows the row open and busy with the previous beam still
        # current, so the write lands after the header was taken and before its beam change.
        previous = case.model.beam
        case.op("HEADER", header_data(beam, 0, 0))
        changes.append(case.model.costs[-1].hold)
        case.op("IDLE", HEADER_WAIT)
        case.read_live(sps.STATUS, 0x3 | (previous is not None) << 2 | (previous or 0) << 8)
        if (address, value) not in moved:
            case.write(address, value)

        # Samples of 0 pull every median down by 8 per beat and push every MAD up by 8
        for _ in range(sps.ROW_BEATS):
            case.op("BEAT", beat_data([0] * sps.LANES))
        case.wait()
        statistics = [case.op("STATS", width) for width in range(width_count)]
        starts.append([(entry >> 32 & 0xFFFFFFFF, entry & 0xFFFFFFFF) for entry in statistics])

    case.op("FLUSH")
    case.read_all()
    return case, starts, changes


def init(width_count):
    case, starts, changes = init_rows(width_count)
    print("init      median and MAD of each width after the held rows %s" % starts)
    expect(changes == ["first", "new"], "the held headers give beam changes %s" % changes)
    expect(starts[0][0][0] == 500 * 512 - 2048, "the first held row ends with a median of %d" % starts[0][0][0])

    # Each write, taken as if it had landed before its header, must change every width of its row.
    for part, (_, address, value) in enumerate(HELD_STARTS):
        field = 0 if address == sps.INIT_M else 1
        _, other, _ = init_rows(width_count, [(address, value)])
        changed = [old[field] != new[field] for old, new in zip(starts[part], other[part])]
        expect(all(changed), "the write of %d to register 0x%02X leaves widths unchanged: %s"
               % (value, address, changed))
    return case


CASES = (workload, directed, limits, resets, sweeps, output, drift, stored, index, pairs, settings, init)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width-count", type=int, default=4, choices=sorted(sps.WIDTH_TABLE))
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()
    for build in CASES:
        # The shapes of the pairs case flag chosen widths of the four-width table
        if build is pairs and arguments.width_count != 4:
            print("pairs     not generated, its shapes need four widths")
            continue
        build(arguments.width_count).save(arguments.out)


if __name__ == "__main__":
    main()
