import math
from dataclasses import dataclass, field

TESTERS = 10
REVISION = 1
STORE_LIMIT = 64
SLOT_WITHOUT_SUCCESSOR = 34
HALO_EAST_OFFSET = 9
HALO_WEST_OFFSET = 10
DECISION_OFFSET = 16

# configuration registers: name, address, writable mask, reset value
CONFIG_REGISTERS = [
    ("D0_MAX", 0x010, 0x1FFF, 0x1000),
    ("RINV_MAX", 0x014, 0x7FFF, 0x4000),
    ("QUALITY", 0x018, 0x7FF7, 0x7FF0),
    ("D0_DISP", 0x01C, 0x1FFF, 0x0080),
    ("ETA_B0", 0x020, 0xFFFF, 0x1000),
    ("ETA_B1", 0x024, 0xFFFF, 0x2000),
    ("ETA_B2", 0x028, 0xFFFF, 0x3000),
    ("RMIN_SQ", 0x02C, 0x3FFFFF, 0x004000),
    ("RMAX_SQ", 0x030, 0x3FFFFF, 0x3FFFFF),
    ("S_MIN", 0x034, 0x3FF, 0x010),
    ("Z_WINDOW", 0x038, 0xFFF, 0x040),
    ("VTX_COUNT", 0x03C, 0xFF, 0x01),
] + [("THR%d" % f, 0x040 + 4 * f, 0x3FF, 0x020) for f in range(8)]

CONFIG_NAMES = [entry[0] for entry in CONFIG_REGISTERS]
CONFIG_ADDRESS = {entry[0]: entry[1] for entry in CONFIG_REGISTERS}
CONFIG_MASK = {entry[0]: entry[2] for entry in CONFIG_REGISTERS}

ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_STAT_XINGS = 0x008
ADDR_STAT_ERRORS = 0x00C


def id_value(testers=TESTERS):
    return 0x4454 << 16 | testers << 8 | REVISION


def reset_config():
    return {name: reset for name, _, _, reset in CONFIG_REGISTERS}


def written_value(name, data):
    return data & CONFIG_MASK[name]


# track word

TRACK_FIELDS = {
    "rinv": (0, 15, True),
    "phi0": (15, 12, False),
    "tanl": (27, 16, True),
    "z0": (43, 12, True),
    "d0": (55, 13, True),
    "chi2rphi": (68, 4, False),
    "chi2rz": (72, 4, False),
    "bendchi2": (76, 3, False),
    "hits": (79, 7, False),
    "mva": (86, 3, False),
    "extra_mva": (89, 6, False),
    "valid": (95, 1, False),
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_track(**values):
    word = 0
    for name, value in values.items():
        lsb, width, _ = TRACK_FIELDS[name]
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def unpack_track(word):
    fields = {}
    for name, (lsb, width, signed) in TRACK_FIELDS.items():
        raw = (word >> lsb) & ((1 << width) - 1)
        fields[name] = to_signed(raw, width) if signed else raw
    return fields


@dataclass(frozen=True)
class Candidate:
    phi0: int
    d0: int
    z0: int
    low: int
    high: int
    lane: int
    ring: int


@dataclass(frozen=True)
class Selected:
    bin: int
    field: int
    candidate: Candidate = None


def select_track(word, lane, config):
    track = unpack_track(word)
    quality = config["QUALITY"]
    d0_mag = abs(track["d0"])
    tanl_mag = abs(track["tanl"])

    # cuts
    if not track["valid"]:
        return None
    if d0_mag > config["D0_MAX"] or abs(track["rinv"]) > config["RINV_MAX"]:
        return None
    if track["mva"] < quality & 0x7:
        return None
    if track["chi2rphi"] > (quality >> 4) & 0xF or track["chi2rz"] > (quality >> 8) & 0xF:
        return None
    if track["bendchi2"] > (quality >> 12) & 0x7:
        return None

    # binning
    ring = sum(tanl_mag >= config[name] for name in ("ETA_B0", "ETA_B1", "ETA_B2"))
    displaced = int(d0_mag >= config["D0_DISP"])
    azimuth_bin = track["phi0"] >> 6
    field_index = 2 * ring + displaced

    # pair candidate and its radius terms
    candidate = None
    d0_square = track["d0"] * track["d0"]
    if displaced and d0_mag <= 2047 and d0_square <= config["RMAX_SQ"]:
        low = math.isqrt(max(config["RMIN_SQ"] - d0_square, 0))
        high = math.isqrt(config["RMAX_SQ"] - d0_square)
        candidate = Candidate(track["phi0"], track["d0"], track["z0"], low, high, lane, ring & 3)
    return Selected(azimuth_bin, field_index, candidate)


# pair test

def _trig_table(function):
    table = []
    for index in range(128):
        theta = (32 * index + 16) * (2 * math.pi / 9) / 4096
        table.append(math.floor(1024 * function(theta) + 0.5))
    return table


COS_TABLE = _trig_table(math.cos)
SIN_TABLE = _trig_table(math.sin)


def pair_passes(track_i, track_j, config):
    dphi = track_j.phi0 - track_i.phi0
    angle = abs(dphi)
    cos_q = COS_TABLE[angle >> 5]
    sin_m = SIN_TABLE[angle >> 5]
    sign = 1 if dphi >= 0 else -1
    flight_i = track_i.d0 * cos_q - 1024 * track_j.d0
    flight_j = 1024 * track_i.d0 - track_j.d0 * cos_q

    if sin_m < config["S_MIN"]:
        return False
    if sign > 0 and not (flight_i > 0 and flight_j > 0):
        return False
    if sign < 0 and not (flight_i < 0 and flight_j < 0):
        return False
    if not track_i.low * sin_m <= abs(flight_i) <= track_i.high * sin_m:
        return False
    return abs(track_i.z0 - track_j.z0) <= config["Z_WINDOW"]


# pair array schedule

CANONICAL_TASKS = [("circle", 0, 1), ("circle", 2, 3), ("cross", 0, 2), ("cross", 0, 3), ("cross", 1, 2), ("cross", 1, 3)]


def candidate_groups(count, testers=TESTERS):
    used = min(count, 4 * testers)
    return [list(range(g * testers, min(used, (g + 1) * testers))) for g in range(4)]


def task_order(count, testers=TESTERS):
    groups = candidate_groups(count, testers)
    full_tasks = []
    other_tasks = []
    for kind, first, second in CANONICAL_TASKS:
        size_a = len(groups[first])
        size_b = len(groups[second])
        if kind == "circle":
            pairs = (size_a + size_b) * (size_a + size_b - 1) // 2
        else:
            pairs = size_a * size_b
        if pairs == 0:
            continue
        task = (kind, groups[first], groups[second])
        if size_a == testers and size_b == testers:
            full_tasks.append(task)
        else:
            other_tasks.append(task)
    return full_tasks + other_tasks


def task_clocks(kind, group_a, group_b, testers=TESTERS):
    ring_size = 2 * testers
    ring = [None] * ring_size
    if kind == "circle":
        for p, track in enumerate(group_a):
            ring[p] = track
        for p, track in enumerate(group_b):
            ring[testers + p] = track
        length = ring_size - 1
    else:
        for p, track in enumerate(group_a):
            ring[2 * p] = track
        for p, track in enumerate(group_b):
            ring[2 * p + 1] = track
        length = testers

    clocks = []
    for _ in range(length):
        tests = []
        for tester in range(testers):
            track_i = ring[tester]
            track_j = ring[ring_size - 1 - tester]
            if track_i is not None and track_j is not None:
                tests.append((tester, track_i, track_j))
        clocks.append(tests)
        if kind == "circle":
            ring = [ring[0], ring[-1]] + ring[1:-1]
        else:
            ring = [ring[-1]] + ring[:-1]
    return clocks


def slot_schedule(count, slot, testers=TESTERS):
    clocks = []
    for kind, group_a, group_b in task_order(count, testers):
        clocks.extend(task_clocks(kind, group_a, group_b, testers))
    return clocks[:slot]


# histograms, halo words and windows

def lane_counts(selected_by_lane):
    counts = []
    for selections in selected_by_lane:
        lane = [[0] * 8 for _ in range(64)]
        for selection in selections:
            cell = lane[selection.bin]
            cell[selection.field] = min(cell[selection.field] + 1, 31)
        counts.append(lane)
    return counts


def merged_counts(selected_by_lane):
    counts = lane_counts(selected_by_lane)
    return [[sum(lane[b][f] for lane in counts) for f in range(8)] for b in range(64)]


def pack_halo(lower_bin, upper_bin):
    word = 0
    for f in range(8):
        word |= (lower_bin[f] & 0x7F) << (7 * f)
        word |= (upper_bin[f] & 0x7F) << (56 + 7 * f)
    return word


def unpack_halo(word):
    lower_bin = [(word >> (7 * f)) & 0x7F for f in range(8)]
    upper_bin = [(word >> (56 + 7 * f)) & 0x7F for f in range(8)]
    return lower_bin, upper_bin


def window_sums(merged, west_word, east_word):
    west = unpack_halo(west_word) if west_word is not None else ([0] * 8, [0] * 8)
    east = unpack_halo(east_word) if east_word is not None else ([0] * 8, [0] * 8)
    extended = [west[0], west[1]] + merged + [east[0], east[1]]
    return [[sum(extended[b + k][f] for k in range(5)) for f in range(8)] for b in range(64)]


# one crossing

@dataclass
class CrossingResult:
    word: int
    east_out: int
    west_out: int
    tests: int
    passes: int
    candidates: int


def evaluate_crossing(number, tracks, config, west_word, east_word, slot, frame_error, changed,
                      testers=TESTERS):
    selected_by_lane = [[] for _ in range(4)]
    candidates = []
    for lane, word in tracks:
        selection = select_track(word, lane, config)
        if selection is None:
            continue
        selected_by_lane[lane].append(selection)
        if selection.candidate is not None:
            candidates.append(selection.candidate)

    merged = merged_counts(selected_by_lane)
    sums = window_sums(merged, west_word, east_word)
    fire = 0
    for f in range(8):
        if max(sums[b][f] for b in range(64)) >= config["THR%d" % f]:
            fire |= 1 << f
    largest = max(max(row) for row in sums)

    tests = 0
    passes = 0
    for clock in slot_schedule(len(candidates), slot, testers):
        for _, i, j in clock:
            tests += 1
            passes += pair_passes(candidates[i], candidates[j], config)

    count = len(candidates)
    word = number & 0xFF
    word |= fire << 8
    word |= largest << 16
    word |= min(passes, 255) << 26
    word |= int(passes >= config["VTX_COUNT"]) << 34
    word |= int(frame_error) << 35
    word |= int(west_word is None) << 36
    word |= int(east_word is None) << 37
    word |= int(count > STORE_LIMIT) << 38
    word |= int(tests < count * (count - 1) // 2) << 39
    word |= int(changed) << 40
    word |= min(count, 255) << 41
    word |= tests << 49
    east_out = pack_halo(merged[62], merged[63])
    west_out = pack_halo(merged[0], merged[1])
    return CrossingResult(word, east_out, west_out, tests, passes, count)


# framing, resets and crossing timing

@dataclass
class Crossing:
    number: int
    first: int
    last: int = None
    frame_error: bool = False
    fresh: bool = False
    tracks: list = field(default_factory=list)
    slot: int = SLOT_WITHOUT_SUCCESSOR
    decision_lost: bool = False
    results: list = None
    halo_west: int = None
    halo_east: int = None

    @property
    def length(self):
        return self.last - self.first + 1

    @property
    def east_cycle(self):
        return self.last + HALO_EAST_OFFSET

    @property
    def west_cycle(self):
        return self.last + HALO_WEST_OFFSET

    @property
    def decision_cycle(self):
        return self.last + DECISION_OFFSET + self.slot


def frame_crossings(stimulus, blocked, complete=True):
    """Apply the framing rules to the stimulus and return the crossings that were accepted.

    blocked is a list of (first, end) cycle ranges in which the clk domain is in reset or
    has no configuration; a reset starting at first also drops the frame that is open.
    With complete false, a frame still open at the end of the stimulus is left out.
    """
    crossings = []
    state_open = False
    current = None
    number = 0
    fresh = True
    block_starts = {first for first, _ in blocked}

    def blocked_at(cycle):
        return any(first <= cycle < end for first, end in blocked)

    for cycle, (start, words) in enumerate(stimulus):
        if cycle in block_starts:
            state_open = False
            current = None
            number = 0
            fresh = True
        if blocked_at(cycle):
            continue

        if state_open:
            index = cycle - current.first + 1
            if index == 35 and not start:
                current.last = cycle - 1
                current.frame_error = True
                crossings.append(current)
                state_open = False
                current = None
                continue
            if index >= 34 and start:
                current.last = cycle - 1
                crossings.append(current)
                state_open = False
            elif start:
                current.frame_error = True

        if not state_open:
            if not start:
                continue
            current = Crossing(number, cycle, fresh=fresh)
            number = (number + 1) & 0xFF
            fresh = False
            state_open = True

        for lane, word in enumerate(words):
            if isinstance(word, int):
                current.tracks.append((lane, word))

    if state_open and complete:
        raise ValueError("stimulus ends inside an open frame")

    for index, crossing in enumerate(crossings):
        following = crossings[index + 1] if index + 1 < len(crossings) else None
        if following is not None and following.first == crossing.last + 1:
            crossing.slot = following.length
    return crossings


def drop_lost(crossings, reset_cycles):
    """Keep the crossings with at least their halo outputs ahead of every later rst_n."""
    kept = []
    for crossing in crossings:
        later = [r for r in reset_cycles if r > crossing.first]
        if not later:
            kept.append(crossing)
            continue
        reset = min(later)
        if crossing.last is None or crossing.west_cycle >= reset:
            continue
        crossing.decision_lost = crossing.decision_cycle >= reset
        kept.append(crossing)
    return kept


def run_block(stimulus, configs, halo_source, rst_windows=(), testers=TESTERS):
    """Model the block over a whole run.

    stimulus is a list per cycle of (start, [word or None for each lane]); configs the
    register sets that a crossing may use; halo_source(crossing) returns the west and east
    input words of a crossing (None when missing); rst_windows a list of
    (assert_cycle, ready_cycle) pairs, each covering the reset and the reload after it.
    """
    crossings = frame_crossings(stimulus, list(rst_windows))
    crossings = drop_lost(crossings, [first for first, _ in rst_windows])
    for crossing in crossings:
        crossing.halo_west, crossing.halo_east = halo_source(crossing)
        crossing.results = [
            evaluate_crossing(crossing.number, crossing.tracks, config, crossing.halo_west,
                              crossing.halo_east, crossing.slot, crossing.frame_error,
                              crossing.fresh, testers)
            for config in configs
        ]
    return crossings
