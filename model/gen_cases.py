"""Writes the test cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hist_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

RECORDS_PER_PASS = model.PIXELS + 1


# Lane builders

def timestamp(pixel, code):
    return model.pack_lane(1, 0, pixel, code)


def marker(junk=0):
    return model.pack_lane(1, 1, (junk >> 10) & 31, junk & 0x3FF)


def setting(select, value):
    return model.pack_lane(1, 1, (select << 3) | ((value >> 10) & 7), (model.OP_SETTING << 10) | (value & 0x3FF))


def coarse_window(pixel, junk=0):
    return model.pack_lane(1, 1, pixel, (model.OP_COARSE << 10) | (junk & 0x3FF))


def zoom_window(pixel, junk=0):
    return model.pack_lane(1, 1, pixel, (model.OP_ZOOM << 10) | (junk & 0x3FF))


def set_n(value):
    return setting(model.SEL_N, value)


def set_thr_coarse(value):
    return setting(model.SEL_THR_COARSE, value)


def set_thr_zoom(value):
    return setting(model.SEL_THR_ZOOM, value)


def set_staged(value):
    return setting(model.SEL_STAGED_START, value)


EMPTY = 0


def bank_of(settings, lane):
    """Bank a lane will be queued on under the given windows, or None."""
    valid, kind, pixel, code = model.unpack_lane(lane)
    if not valid or kind:
        return None
    if settings.kind[pixel]:
        start = settings.start[pixel]
        if code < start:
            return model.early_location(pixel)[0]
        if code - start >= model.BINS:
            return None
        return model.bin_location(pixel, code - start)[0]
    return model.bin_location(pixel, code >> 5)[0]


def pack_distinct(lanes, settings):
    """Pack lanes in order into words so that no core cycle sends two entries to one bank.

    With at most one entry per bank per cycle a queue never holds more than
    one entry, so nothing is dropped.
    """
    halves = []
    current = []
    used = set()
    for lane in lanes:
        bank = bank_of(settings, lane)
        if len(current) == 4 or (bank is not None and bank in used):
            halves.append(current)
            current = []
            used = set()
        current.append(lane)
        if bank is not None:
            used.add(bank)
    if current:
        halves.append(current)
    if len(halves) % 2:
        halves.append([])
    words = []
    for index in range(0, len(halves), 2):
        low = halves[index] + [EMPTY] * (4 - len(halves[index]))
        words.append(low + halves[index + 1])
    return words


def chunk(lanes):
    return [lanes[index:index + 8] for index in range(0, len(lanes), 8)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = model.Engine()
        self.lines = []
        self.cycles = 0

    def word(self, lanes):
        lanes = list(lanes) + [EMPTY] * (model.LANES - len(lanes))
        assert len(lanes) == model.LANES
        value = model.pack_word(lanes)
        self.engine.word(value)
        self.lines.append(model.stim_line(model.CMD_WORD, value))
        self.cycles += 1

    def words(self, word_list):
        for lanes in word_list:
            self.word(lanes)

    def stream(self, lanes):
        self.words(chunk(lanes))

    def idle(self, cycles):
        self.engine.idle(cycles)
        self.lines.append(model.stim_line(model.CMD_IDLE, cycles))
        self.cycles += cycles

    def wait(self):
        count = len(self.engine.records)
        if self.engine.state == model.DRAIN:
            count += RECORDS_PER_PASS
        self.engine.wait(count)
        self.lines.append(model.stim_line(model.CMD_WAIT, count))
        return self.engine.pass_results[-1]

    def finish(self):
        self.engine.end()
        self.lines.append(model.stim_line(model.CMD_END, 0))
        return self.lines, model.exp_lines(self.engine.records)

    def early_matters(self, pixel):
        """True if the pixel's record in the pass now in drain changes when its early count is taken as 0."""
        engine = self.engine
        active = engine.active
        records = []
        for early in (engine.early[pixel], 0):
            result = model.scan_pixel(engine.histogram[pixel], early, active.kind[pixel], active.start[pixel],
                                      active.n, active.thr_coarse, active.thr_zoom)
            records.append((result["found"], result["peak"], result["amplitude"]))
        return engine.early[pixel] > 0 and records[0] != records[1]

    @property
    def pending(self):
        return self.engine.pending

    @property
    def state(self):
        return self.engine.state


def pixel_result(result, pixel):
    return result["pixels"][pixel]


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def laser_cycles(rng, n, targets, ambient, jitter):
    """Hits per laser cycle: targets maps pixel to (code, detection probability)."""
    cycles = []
    for _ in range(n):
        hits = []
        for pixel, (code, probability) in targets.items():
            if rng.random() < probability:
                hits.append((pixel, min(4095, max(0, code + rng.randint(-jitter, jitter)))))
        for pixel in range(model.PIXELS):
            if rng.random() < ambient:
                hits.append((pixel, rng.randrange(4096)))
        rng.shuffle(hits)
        cycles.append([timestamp(pixel, code) for pixel, code in hits])
    return cycles


def pass_lanes(cycles):
    """Start marker, then each laser cycle's hits closed by its marker."""
    lanes = [marker()]
    for hits in cycles:
        lanes.extend(hits)
        lanes.append(marker())
    return lanes


# Cases

def case_basic():
    case = Case("basic", 101)
    rng = case.rng
    case.idle(200)
    case.word([set_n(16), set_thr_coarse(60), set_thr_zoom(40)])
    case.idle(3)

    targets = {
        0: (300, 0.4), 3: (1200, 0.5), 5: (1210, 0.3), 9: (2500, 0.4), 11: (2300, 0.4), 12: (3900, 0.5),
        14: (1500, 0.06), 17: (40, 0.4), 19: (1800, 0.4), 20: (4090, 0.4), 26: (2048, 0.4), 27: (3000, 0.5),
        31: (700, 0.5),
    }

    # coarse pass
    case.stream(pass_lanes(laser_cycles(rng, 16, targets, 0.02, 3)))
    case.idle(4)
    first = case.wait()
    found = [p for p in range(32) if pixel_result(first, p)["found"]]
    expect(len(found) >= 5 and 14 not in found, "basic: coarse pass finds %s" % found)

    # zoom pass, with early hits and hits past the window
    case.idle(20)
    cycles = laser_cycles(rng, 16, targets, 0.02, 2)
    zoom_pixels = [p for p in range(32) if case.pending.kind[p]]
    expect(zoom_pixels == found, "basic: zoom windows follow the coarse peaks")
    for index, hits in enumerate(cycles):
        for pixel in zoom_pixels:
            start = case.pending.start[pixel]
            if start > 0 and rng.random() < 0.3:
                hits.append(timestamp(pixel, rng.randrange(start)))
            if start + 128 < 4096 and rng.random() < 0.3:
                hits.append(timestamp(pixel, rng.randrange(start + 128, 4096)))
        rng.shuffle(hits)
    case.stream(pass_lanes(cycles))
    # pixels 3, 11, 19 and 27 keep their early counts in one bank
    expect(all(case.early_matters(p) for p in (3, 11, 19, 27)), "basic: early counts of bank 3")
    second = case.wait()
    expect(sum(pixel_result(second, p)["found"] for p in zoom_pixels) >= 4, "basic: zoom pass")
    expect(sum(pixel_result(second, p)["early"] > 0 for p in zoom_pixels) >= 4, "basic: early hits")

    # third pass, one target moves and one is gone
    case.idle(10)
    targets[3] = (1204, 0.6)
    del targets[9]
    case.stream(pass_lanes(laser_cycles(rng, 16, targets, 0.02, 2)))
    case.wait()
    return case


def case_thresholds():
    case = Case("thresholds", 202)
    rng = case.rng
    n = 8191
    thr_coarse = 12
    thr_zoom = 2
    returns = {6: 2000, 19: 2980}
    ambient_only = 27

    case.idle(200)
    case.word([set_n(n), set_thr_coarse(thr_coarse), set_thr_zoom(thr_zoom)])
    case.idle(3)

    def scene():
        hits = []
        for pixel in list(returns) + [ambient_only]:
            hits.extend((pixel, code) for code in range(4096))
        for pixel, code in returns.items():
            for offset in range(10):
                hits.extend([(pixel, code + offset)] * 10)
        cycles = [[] for _ in range(n)]
        for pixel, code in hits:
            cycles[rng.randrange(n)].append(timestamp(pixel, code))
        for hits_in_cycle in cycles:
            rng.shuffle(hits_in_cycle)
        return cycles

    # coarse pass: background 32 per bin, return bin 132
    case.words(pack_distinct(pass_lanes(scene()), case.pending))
    coarse = case.wait()
    expect(coarse["drops"] == 0, "thresholds: coarse drops")
    for pixel, code in returns.items():
        result = pixel_result(coarse, pixel)
        expect(result["found"] and result["peak"] == (code & ~31) + 16, "thresholds: coarse peak of %d" % pixel)
    expect(not pixel_result(coarse, ambient_only)["found"], "thresholds: ambient-only pixel")

    # zoom pass: 1 per bin, return about 11 per bin
    case.idle(10)
    case.words(pack_distinct(pass_lanes(scene()), case.pending))
    zoom = case.wait()
    expect(zoom["drops"] == 0, "thresholds: zoom drops")
    zoom_peaks = []
    for pixel, code in returns.items():
        result = pixel_result(zoom, pixel)
        expect(result["kind"] and result["found"], "thresholds: zoom peak of %d" % pixel)
        expect(code <= result["peak"] < code + 10, "thresholds: zoom peak code of %d" % pixel)
        zoom_peaks.append(max(result["filtered"]))

    # a shared threshold either finds the ambient-only pixel or misses the zoom peaks
    ambient_peak = max(pixel_result(coarse, ambient_only)["filtered"])
    expect(min(zoom_peaks) <= ambient_peak, "thresholds: zoom peaks above coarse background")
    expect(max(zoom_peaks) < 32 * thr_coarse, "thresholds: zoom peaks below the coarse threshold")
    return case


def case_bypass():
    case = Case("bypass", 303)
    rng = case.rng
    case.idle(200)
    case.word([set_n(64), set_thr_coarse(1), set_thr_zoom(1)])
    case.idle(3)

    # sequences of (word, half) on one bank, one item per core cycle, None for a gap
    patterns = [
        [(0, 0)] * 8,
        [(0, 0), (0, 1)] * 4,
        [(0, 0), (1, 0)] * 4,
        [(0, 0), (1, 0), (2, 0)] * 3,
        [(0, 0), (1, 0), (0, 1), (1, 1)] * 2,
        [(0, 0), None] * 4 + [(0, 0)],
        [(0, 0), None, None] * 3 + [(0, 0)],
        [(0, 0), (0, 0), (1, 0), (0, 0), (1, 0), (1, 0), (0, 0), (2, 1), (0, 0)],
    ]

    # pixel and low bin bits per pattern, four patterns at a time on four banks
    def schedule(first_pixel, phase):
        lanes_by_cycle = {}
        for slot in range(4):
            pattern = patterns[phase * 4 + slot]
            pixel = first_pixel + phase * 4 + slot
            low = (2 * slot) ^ (pixel & 7)
            for cycle, item in enumerate(pattern):
                if item is None:
                    continue
                word, half = item
                bin_index = 16 * word + 8 * half + low
                code = 32 * bin_index + rng.randrange(32)
                lanes_by_cycle.setdefault(cycle, []).append(timestamp(pixel, code))
        return lanes_by_cycle

    def emit(lanes_by_cycle, offset):
        halves = [[] for _ in range(offset)]
        for cycle in range(max(lanes_by_cycle) + 1):
            lanes = lanes_by_cycle.get(cycle, [])
            rng.shuffle(lanes)
            halves.append(lanes)
        if len(halves) % 2:
            halves.append([])
        for index in range(0, len(halves), 2):
            low = halves[index] + [EMPTY] * (4 - len(halves[index]))
            case.word(low + halves[index + 1])
        case.idle(4)

    # start, then 63 markers so that one more ends the pass
    case.word([marker()])
    case.stream([marker()] * 63)

    # distances 1 to 3, starting in lanes 0-3 and in lanes 4-7
    for first_pixel, offset in ((0, 0), (8, 1)):
        for phase in (0, 1):
            emit(schedule(first_pixel, phase), offset)

    # four lanes on one bank in one cycle, then a full queue
    pixel = 16
    bank_bins = [0, 0, 8, 16]
    four = [timestamp(pixel, 32 * b + rng.randrange(32)) for b in bank_bins]
    case.word(four)
    case.idle(4)
    case.word(four + [timestamp(17, 5), timestamp(18, 70), timestamp(19, 130), timestamp(20, 200)])
    case.idle(4)
    case.word(four + four)
    case.word(four + [EMPTY] * 4)
    case.idle(4)
    case.word([timestamp(21, 32 * 17 + rng.randrange(32)) for _ in range(8)])
    case.idle(4)

    # mixed lanes to one bank and to others in one cycle
    case.word([timestamp(22, 32 * 6 + 1), timestamp(23, 32 * 1), timestamp(22, 32 * 14 + 2), timestamp(24, 32 * 2),
               timestamp(22, 32 * 6 + 3), timestamp(22, 32 * 22), timestamp(30, 32 * 0), timestamp(22, 32 * 30)])
    case.idle(4)
    case.word([marker()])
    case.idle(4)
    first = case.wait()
    expect(0 < first["drops"] < 30, "bypass: drops %d" % first["drops"])

    # saturation: three lanes of each core cycle on one bin (bank 2), one early hit of pixel 12 (bank 4)
    pixel = 5
    sat_bin = 127
    other_half = 119
    early_pixel = 12
    case.idle(10)
    case.word([set_n(8191), set_thr_coarse(2000), coarse_window(pixel), set_staged(1500), zoom_window(early_pixel)])
    case.idle(3)
    case.word([marker()] + [timestamp(pixel, 32 * other_half + 7)] * 3)
    case.stream([marker()] * 8190)
    flood = []
    for lane in range(8):
        if lane % 4 == 3:
            flood.append(timestamp(early_pixel, rng.randrange(1500)))
        else:
            flood.append(timestamp(pixel, 32 * sat_bin + rng.randrange(32)))
    for _ in range(32800):
        case.word(flood)
    case.idle(4)

    # four more drops on bank 0, so the sum of the bank counters passes 65535
    eight = [timestamp(27, 32 * 3 + rng.randrange(32)) for _ in range(8)]
    expect(bank_of(case.engine.active, eight[0]) == 0, "bypass: pixel 27 on bank 0")
    case.word(eight)
    case.idle(4)
    depth = case.engine.queue_depth
    first_cycle = max(0, 4 - depth)
    second_cycle = 4 - min(4, max(0, depth - 4))
    expect(case.engine.drops == [first_cycle + second_cycle, 0, 65535, 0, 0, 0, 0, 0], "bypass: bank drop counts")
    case.word([timestamp(pixel, 32 * other_half), timestamp(pixel, 32 * other_half + 31), marker()])
    case.idle(4)
    second = case.wait()
    result = pixel_result(second, pixel)
    expect(result["total"] == 65535 and result["found"] and result["peak"] == 32 * sat_bin + 16,
           "bypass: saturated bin")
    expect(second["drops"] == 65535, "bypass: drop count saturates")
    result = pixel_result(second, early_pixel)
    expect(result["early"] == 65535 and result["found"], "bypass: early count saturates")
    return case


def case_wall():
    case = Case("wall", 404)
    rng = case.rng
    n = 64
    case.idle(200)
    case.word([set_n(n), set_thr_coarse(100), set_thr_zoom(50)])
    case.idle(3)
    bursts = set(rng.sample(range(n), 24))

    def run_pass():
        case.word([marker()])
        for cycle in range(n):
            if cycle in bursts:
                pixels = list(range(model.PIXELS))
                rng.shuffle(pixels)
                case.stream([timestamp(p, 1000 + rng.randrange(16)) for p in pixels])
                case.idle(2)
            case.word([marker()])
        case.idle(4)
        return case.wait()

    coarse = run_pass()
    expect(coarse["drops"] == 0, "wall: coarse drops")
    expect(all(r["found"] and r["peak"] == 31 * 32 + 16 for r in coarse["pixels"]), "wall: coarse peaks")
    case.idle(10)
    run_pass()
    return case


def case_settings():
    case = Case("settings", 505)
    rng = case.rng
    targets = {2: (600, 0.5), 10: (1530, 0.5), 11: (2200, 0.5), 12: (760, 0.5), 13: (3000, 0.3),
               14: (3500, 0.5), 1: (900, 0.5), 20: (1800, 0.5), 25: (2600, 0.2)}

    def hits(count):
        lanes = []
        for hits_in_cycle in laser_cycles(rng, count, targets, 0.02, 2):
            lanes.extend(hits_in_cycle)
        return lanes

    case.idle(200)
    case.word([set_n(4), set_thr_coarse(8191), set_thr_zoom(8191)])
    case.idle(3)

    # pass 0: start marker in lane 4, so lanes 0-3 are active and lanes 5-7 pending
    case.word([set_n(6), set_thr_coarse(60), set_staged(1500), zoom_window(10),
               marker(), set_n(7), coarse_window(11), set_thr_zoom(30)])
    case.stream(hits(2) + [marker()] * 2)

    # middle of the pass
    case.word([set_thr_coarse(8191), set_staged(700), zoom_window(12), EMPTY, marker()] + hits(1)[:3])
    case.stream(hits(2) + [marker()] * 2)

    # end: lanes 0-4 before the end marker, 6-7 after
    tail = (hits(1) + [EMPTY] * 3)[:3]
    case.word(tail + [set_n(5), zoom_window(13), marker(), timestamp(13, 3001), set_thr_coarse(40)])
    expect(case.state == model.DRAIN, "settings: pass 0 ends in the end word")

    # during the scan, before and after the scan's own write of the pixel
    case.word([set_staged(3440), zoom_window(14), set_thr_zoom(35)])
    case.idle(400)
    case.word([set_staged(0x1FFF), zoom_window(15), set_staged(100), zoom_window(16)])
    case.word([zoom_window(17)])
    case.idle(400)
    case.word([set_staged(2400), zoom_window(1)])
    case.idle(50)
    first = case.wait()
    expect(first["n"] == 6, "settings: pass 0 N")
    expect(pixel_result(first, 10)["kind"] == 1, "settings: pixel 10 zoom in pass 0")
    expect(pixel_result(first, 11)["found"] and pixel_result(first, 1)["found"], "settings: scan writes lose")
    pending = case.pending
    expect((pending.kind[11], pending.start[11]) == (0, 0), "settings: pixel 11")
    expect((pending.kind[15], pending.start[15]) == (1, 3968), "settings: clamp")
    expect((pending.kind[17], pending.start[17]) == (1, 100), "settings: staged start")
    expect((pending.kind[1], pending.start[1]) == (1, 2400), "settings: host after scan")

    # pass 1: start marker in lane 1, lane 0 in the same cycle stays pending
    case.idle(10)
    case.word([set_n(3), marker(), set_thr_coarse(20), coarse_window(20),
               set_staged(1750), zoom_window(2)] + hits(1)[:2])
    case.stream(hits(2) + [marker()] + hits(1) + [set_n(0), marker()])
    case.stream(hits(1) + [set_thr_zoom(25), marker(), marker(), marker()])
    expect(case.state == model.DRAIN, "settings: pass 1 ends")
    case.idle(30)
    case.word([set_thr_coarse(30)])
    case.wait()

    # pass 2: N stored as 0, zoom threshold from lane 3 active, lanes 5 and 7 pending
    case.idle(10)
    case.word([EMPTY, EMPTY, timestamp(2, 1790), set_thr_zoom(8191),
               EMPTY, set_thr_coarse(8191), marker(), set_n(4)])
    case.stream(hits(1) + [marker()])
    expect(case.state == model.DRAIN, "settings: pass 2 ends after one marker")
    case.idle(20)
    case.wait()

    # pass 3: a host write after the scan, then the pass shows every pending value
    case.idle(10)
    case.word([set_staged(500), zoom_window(3), coarse_window(14), set_thr_zoom(20)])
    case.idle(3)
    case.stream([marker()] + hits(4) + [marker()] * 3 + hits(1) + [marker()])
    case.wait()
    return case


def case_deadtime():
    case = Case("deadtime", 606)
    rng = case.rng

    def random_timestamps(count):
        return [timestamp(rng.randrange(32), rng.randrange(4096)) for _ in range(count)]

    # during the clear sweep: timestamps and markers are discarded, packets applied
    case.idle(10)
    clear_lanes = random_timestamps(120)
    for index in (3, 17, 40, 41, 90, 119):
        clear_lanes.insert(index, marker())
    clear_lanes[60:60] = [zoom_window(7), set_thr_coarse(40), set_staged(1000), zoom_window(4), set_thr_zoom(45)]
    case.stream(clear_lanes)
    expect(case.engine.cycle < 50, "deadtime: clear traffic ends before cycle 50")
    case.idle(200 - case.engine.cycle)

    targets = {4: (1040, 0.5), 7: (90, 0.5), 9: (2000, 0.5), 30: (3000, 0.5)}

    def hits(count):
        lanes = []
        for hits_in_cycle in laser_cycles(rng, count, targets, 0.02, 2):
            lanes.extend(hits_in_cycle + [marker()])
        return lanes

    # idle, then a start marker in lane 2 with discarded lanes before it
    case.stream(random_timestamps(30))
    case.word(random_timestamps(2) + [marker()] + random_timestamps(5))
    case.stream(hits(15))
    case.stream(random_timestamps(5))

    # end marker (16th) in lane 1, then timestamps and markers of the same cycle and the next
    case.word([timestamp(30, 3001), marker(), timestamp(9, 2000), marker(),
               timestamp(4, 1041), marker(), timestamp(30, 3000), timestamp(9, 2001)])
    expect(case.state == model.DRAIN, "deadtime: pass ends")

    # drain and scan: timestamps and markers discarded, packets applied
    drain = random_timestamps(2000)
    for index in range(0, 2000, 37):
        drain.insert(index, marker())
    drain[500:500] = [set_n(12)]
    case.stream(drain)
    case.idle(100)
    case.stream([marker()] * 16 + random_timestamps(40))
    first = case.wait()
    expect(first["dead"] > 2000, "deadtime: dead count")

    # after the scan: discarded timestamps count for the next pass
    case.stream(random_timestamps(77))
    case.idle(5)
    case.stream([marker()] + hits(12))
    case.idle(4)
    second = case.wait()
    expect(second["dead"] == 77 and second["n"] == 12, "deadtime: second pass")

    # dead-time counter saturates
    for _ in range(8200):
        case.word(random_timestamps(8))
    case.stream([marker()] + hits(12))
    case.stream(random_timestamps(8) + [marker()] * 8)
    case.idle(4)
    third = case.wait()
    expect(third["dead"] == 65535, "deadtime: saturation")
    return case


def case_workload():
    case = Case("workload", 707)
    rng = case.rng

    def distinct(count):
        lanes = []
        for bank in rng.sample(range(model.BANKS), count):
            pixel = rng.randrange(32)
            bin_index = 8 * rng.randrange(16) + (bank ^ (pixel & 7))
            lanes.append(timestamp(pixel, 32 * bin_index + rng.randrange(32)))
        return lanes

    case.idle(200)
    case.word([set_n(1), set_thr_coarse(8191)])
    case.idle(3)

    # steady window: every lane a timestamp, four banks per core cycle
    case.word([marker()] + distinct(3) + distinct(4))
    for _ in range(640):
        case.word(distinct(4) + distinct(4))
    case.word(distinct(4) + distinct(3) + [marker()])
    case.idle(4)
    steady = case.wait()
    expect(steady["drops"] == 0, "workload: steady drops")

    # uniformly random bins on every lane
    case.idle(10)
    case.word([set_thr_coarse(100)])
    case.idle(3)
    case.word([marker()] + [timestamp(rng.randrange(32), rng.randrange(4096)) for _ in range(7)])
    for _ in range(640):
        case.word([timestamp(rng.randrange(32), rng.randrange(4096)) for _ in range(8)])
    case.word([marker()])
    case.idle(4)
    uniform = case.wait()
    expect(uniform["drops"] > 0, "workload: random drops")
    return case


def case_random():
    case = Case("random", 808)
    rng = case.rng
    homes = [rng.randrange(3, 4093) for _ in range(model.PIXELS)]

    def random_packet():
        choice = rng.random()
        if choice < 0.15:
            return set_n(rng.choice([0, 1] + [rng.randrange(16, 97)] * 8))
        if choice < 0.3:
            return set_thr_coarse(rng.choice([rng.randrange(8192)] + [rng.randrange(120)] * 4))
        if choice < 0.45:
            return set_thr_zoom(rng.choice([rng.randrange(8192)] + [rng.randrange(120)] * 4))
        if choice < 0.6:
            return set_staged(rng.randrange(8192))
        if choice < 0.75:
            return coarse_window(rng.randrange(32), rng.randrange(1024))
        return zoom_window(rng.randrange(32), rng.randrange(1024))

    def random_lane():
        choice = rng.random()
        if choice < 0.15:
            return model.pack_lane(0, rng.randrange(2), rng.randrange(32), rng.randrange(4096))
        if choice < 0.4:
            return EMPTY
        if choice < 0.46:
            return marker(rng.randrange(1 << 15))
        if choice < 0.5:
            return random_packet()
        pixel = rng.randrange(32)
        if rng.random() < 0.5:
            code = min(4095, max(0, homes[pixel] + rng.randint(-20, 20)))
        else:
            code = rng.randrange(4096)
        return timestamp(pixel, code)

    case.idle(200)
    case.word([set_n(40), set_thr_coarse(50), set_thr_zoom(30)])
    for _ in range(5):
        words = 0
        while case.state != model.DRAIN:
            if rng.random() < 0.03:
                case.idle(rng.randint(1, 6))
            if rng.random() < 0.05:
                pixel = rng.randrange(32)
                case.word([timestamp(pixel, homes[pixel] + rng.randint(-3, 3)) for _ in range(8)])
            else:
                case.word([random_lane() for _ in range(8)])
            words += 1
            expect(words < 3000, "random: pass too long")
        case.stream([random_lane() for _ in range(8 * rng.randrange(0, 300))])
        case.idle(rng.randint(1, 20))
        case.wait()
        case.stream([random_lane() for _ in range(8 * rng.randrange(0, 4))])
    return case


def case_coates():
    case = Case("coates", 909)
    rng = case.rng
    case.idle(200)

    # One bin per pixel and no early hits, so D = N at that bin and its record shows
    # amplitude = r = q + T[q >> 6] exactly. Pass 0 covers table entries 0-31, pass 1 entries 32-63.
    for segments, n in ((range(0, 32), 100), (range(32, 64), 173)):
        case.word([set_n(n), set_thr_coarse(0), set_thr_zoom(0)])
        case.idle(3)
        pixels = list(range(model.PIXELS))
        rng.shuffle(pixels)
        plan = {}
        for pixel, segment in zip(pixels, segments):
            counts = [h for h in range(1, n) if (h * 4096 // n) >> 6 == segment]
            plan[pixel] = (rng.randrange(2, 126), rng.choice(counts))

        hits = []
        for pixel, (bin_index, count) in plan.items():
            if case.pending.kind[pixel]:
                code = case.pending.start[pixel] + bin_index
            else:
                code = 32 * bin_index + rng.randrange(32)
            hits.extend([timestamp(pixel, code)] * count)
        rng.shuffle(hits)
        case.words(pack_distinct([marker()] + hits + [marker()] * n, case.pending))
        case.idle(4)
        result = case.wait()
        expect(result["drops"] == 0, "coates: drops")
        for pixel, (bin_index, count) in plan.items():
            record = pixel_result(result, pixel)
            q = count * 4096 // n
            expect(record["found"] and record["amplitude"] == q + model.COATES_TABLE[q >> 6],
                   "coates: pixel %d" % pixel)
        case.idle(10)
        expect(all(case.pending.kind), "coates: zoom windows for the second pass")
    return case


def case_short():
    case = Case("short", 1010)
    rng = case.rng
    case.idle(200)
    case.word([set_n(2), set_thr_coarse(1)])
    case.idle(3)
    case.word([marker()] + [timestamp(rng.randrange(32), rng.randrange(4096)) for _ in range(7)])
    case.word([timestamp(rng.randrange(32), rng.randrange(4096)) for _ in range(6)] + [marker(), marker()])
    case.idle(4)
    case.wait()
    return case


def spread(settings, placed, rng):
    """One timestamp per (lane, pixel), each on the bank of its lane number."""
    lanes = []
    for lane, pixel in placed:
        bin_index = 8 * rng.randrange(16) + (lane ^ (pixel & 7))
        if settings.kind[pixel]:
            code = settings.start[pixel] + bin_index
        else:
            code = 32 * bin_index + rng.randrange(32)
        lanes.append(timestamp(pixel, code))
    return lanes


def case_closing():
    case = Case("closing", 1111)
    rng = case.rng
    n = 4
    late = list(range(16, 24))
    targets = {pixel: (rng.randrange(100, 3900), 0.6) for pixel in range(16)}
    case.idle(200)
    case.word([set_n(n), set_thr_coarse(1), set_thr_zoom(1)])
    case.idle(3)

    def dead_lanes():
        return [timestamp(pixel, rng.randrange(4096)) for pixel in late[:7]]

    # The late pixels are hit only in the word before the closing marker's word
    def run_pass(pass_number):
        cycles = laser_cycles(rng, n, targets, 0, 2)
        lanes = [marker()]
        for hits in cycles[:-1]:
            lanes.extend(hits + [marker()])
        lanes.extend(cycles[-1])
        case.words(pack_distinct(lanes, case.pending))
        case.word(spread(case.engine.active, enumerate(late), rng))
        expect(case.state == model.ACCUM, "closing: pass %d still open before its closing word" % pass_number)
        case.word([marker()] + dead_lanes())
        expect(case.state == model.DRAIN, "closing: pass %d ends in its closing word" % pass_number)
        case.idle(4)
        return case.wait()

    # coarse, then zoom on the windows that the coarse scan sets
    for pass_number in (0, 1):
        result = run_pass(pass_number)
        for pixel in late:
            record = pixel_result(result, pixel)
            expect(record["total"] == 1 and record["kind"] == pass_number,
                   "closing: pass %d pixel %d" % (pass_number, pixel))
        case.idle(10)

    # N = 1: the start marker's word is also the last word before the closing marker
    case.word([set_n(1)])
    case.idle(3)
    placed = list(zip(range(1, 8), late))
    case.word([marker()] + spread(case.pending, placed, rng))
    case.word([marker()] + dead_lanes())
    expect(case.state == model.DRAIN, "closing: pass 2 ends in its closing word")
    case.idle(4)
    result = case.wait()
    for _, pixel in placed:
        expect(pixel_result(result, pixel)["total"] == 1, "closing: pass 2 pixel %d" % pixel)
    return case


CASES = [case_basic, case_thresholds, case_bypass, case_wall, case_settings, case_deadtime, case_workload,
         case_random, case_coates, case_short, case_closing]


def build():
    files = {}
    summary = []
    for make in CASES:
        case = make()
        stim, exp = case.finish()
        files[case.name + ".stim.hex"] = "\n".join(stim) + "\n"
        files[case.name + ".exp.hex"] = "\n".join(exp) + "\n"
        summary.append((case.name, len(stim), case.cycles, len(exp) - 1, len(case.engine.pass_results)))
    return files, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    args = parser.parse_args()

    files, summary = build()
    if args.check:
        stale = []
        for name, text in sorted(files.items()):
            path = os.path.join(CASE_DIR, name)
            if not os.path.exists(path):
                stale.append(name + " missing")
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(name + " differs")
        for name in sorted(os.listdir(CASE_DIR)):
            if name.endswith(".hex") and name not in files:
                stale.append(name + " not generated")
        for line in stale:
            print(line)
        if stale:
            return 1
        print("tests/cases up to date")
        return 0

    os.makedirs(CASE_DIR, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(CASE_DIR, name), "w") as handle:
            handle.write(text)
    print("%-11s %8s %8s %8s %7s" % ("case", "lines", "cycles", "records", "passes"))
    for name, lines, cycles, records, passes in summary:
        print("%-11s %8d %8d %8d %7d" % (name, lines, cycles, records, passes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
