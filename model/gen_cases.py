import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dtt_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SECTOR = 2 * math.pi / 9
MM = 64
testers = model.TESTERS

# clk cycles per pclk cycle, rounded up for the faster clock of the ECO revision
PCLK = 14
RESET_LENGTH = 64
PRESET_LENGTH = 4
READY_AFTER_RESET = 80 + 5 * PCLK + 2
READY_AFTER_BOTH = 70 + 80 + 5 * PCLK + 4
APB_ACCESS = 5 * PCLK // 2
HANDSHAKE = 160
STATUS_MARGIN = 4 * PCLK
OPTIONAL_SETTLE = 130
SWITCH_SEEN = 100

# both resets with rst_n released ahead of presetn: presetn length in pclk cycles, a read queued while presetn
# is low, and the end of the reload after the second rst_n pulse
SPLIT_PRESET = 7
SPLIT_READ = 30
SPLIT_WINDOW = (SPLIT_PRESET + 4) * PCLK + RESET_LENGTH + READY_AFTER_RESET

KIND_WRITE = 1
KIND_READ = 2
KIND_COMMIT = 3
KIND_RESET = 4
KIND_PRESET = 5
KIND_ERROR = 6
KIND_WAITED_WRITE = 7
KIND_COMMIT_SET = 8
KIND_BOTH = 9
KIND_SPLIT = 10


class LinkIdle:
    def __init__(self, data):
        self.data = data


def config(**changes):
    values = model.reset_config()
    values.update(changes)
    for name in values:
        assert values[name] == model.written_value(name, values[name]), name
    return values


def base_config(**changes):
    values = dict(D0_MAX=0x0C00, RINV_MAX=0x3000, QUALITY=0x5AC1, D0_DISP=0x0080,
                  ETA_B0=0x1000, ETA_B1=0x2000, ETA_B2=0x3000,
                  RMIN_SQ=(5 * MM) ** 2, RMAX_SQ=(25 * MM) ** 2, S_MIN=0x020, Z_WINDOW=0x040,
                  VTX_COUNT=3)
    values.update({"THR%d" % f: 8 for f in range(8)})
    values.update(changes)
    return config(**values)


# track words

def passing_quality(rng, cfg):
    quality = cfg["QUALITY"]
    return dict(mva=rng.randint(quality & 7, 7),
                chi2rphi=rng.randint(0, (quality >> 4) & 0xF),
                chi2rz=rng.randint(0, (quality >> 8) & 0xF),
                bendchi2=rng.randint(0, (quality >> 12) & 7),
                hits=rng.randrange(128), extra_mva=rng.randrange(64))


def tanl_for_ring(rng, cfg, ring):
    bounds = [0, cfg["ETA_B0"], cfg["ETA_B1"], cfg["ETA_B2"], 0x8001]
    low = bounds[ring]
    high = max(low, bounds[ring + 1] - 1)
    magnitude = rng.randint(low, min(high, 0x7FFF))
    return magnitude if rng.random() < 0.5 else -magnitude


def track(rng, cfg, phi0, d0, z0=None, ring=None):
    if ring is None:
        ring = rng.randrange(4)
    limit = min(cfg["RINV_MAX"], 0x3FFF)
    fields = dict(rinv=rng.randint(-limit, limit), phi0=phi0, tanl=tanl_for_ring(rng, cfg, ring),
                  z0=rng.randint(-1500, 1500) if z0 is None else z0, d0=d0, valid=1)
    fields.update(passing_quality(rng, cfg))
    return model.pack_track(**fields)


def prompt_track(rng, cfg, azimuth_bin=None, ring=None):
    azimuth_bin = rng.randrange(64) if azimuth_bin is None else azimuth_bin
    d0 = rng.randint(0, max(cfg["D0_DISP"] - 1, 0)) * rng.choice((1, -1))
    return track(rng, cfg, azimuth_bin * 64 + rng.randrange(64), d0, ring=ring)


def candidate_track(rng, cfg, azimuth_bin=None, ring=None, z0=None):
    reach = min(math.isqrt(cfg["RMAX_SQ"]), 2047, cfg["D0_MAX"])
    assert reach >= cfg["D0_DISP"]
    azimuth_bin = rng.randrange(64) if azimuth_bin is None else azimuth_bin
    d0 = rng.randint(cfg["D0_DISP"], reach) * rng.choice((1, -1))
    return track(rng, cfg, azimuth_bin * 64 + rng.randrange(64), d0, z0=z0, ring=ring)


def binned_track(rng, cfg, azimuth_bin, field_index):
    ring, displaced = divmod(field_index, 2)
    if displaced:
        return candidate_track(rng, cfg, azimuth_bin, ring)
    return prompt_track(rng, cfg, azimuth_bin, ring)


def failing_track(rng, cfg):
    word = candidate_track(rng, cfg)
    fields = model.unpack_track(word)
    reason = rng.randrange(6)
    if reason == 0:
        fields["valid"] = 0
    elif reason == 1 and cfg["D0_MAX"] < 4096:
        fields["d0"] = rng.randint(cfg["D0_MAX"] + 1, 4096) * rng.choice((1, -1))
    elif reason == 2 and cfg["RINV_MAX"] < 16384:
        fields["rinv"] = rng.randint(cfg["RINV_MAX"] + 1, 16384) * rng.choice((1, -1))
    elif reason == 3 and cfg["QUALITY"] & 7:
        fields["mva"] = rng.randint(0, (cfg["QUALITY"] & 7) - 1)
    elif reason == 4 and (cfg["QUALITY"] >> 4) & 0xF < 15:
        fields["chi2rphi"] = rng.randint(((cfg["QUALITY"] >> 4) & 0xF) + 1, 15)
    else:
        fields["valid"] = 0
    return model.pack_track(**fields)


def vertex_track(rng, cfg, vertex, z_spread=6):
    """A candidate from vertex (radius, azimuth, z) in d0 units, or None if none fits the sector."""
    radius, azimuth, z = vertex
    smallest = math.asin(min(1.0, (cfg["D0_DISP"] + 2) / radius))
    for _ in range(40):
        offset = rng.uniform(smallest, math.radians(70)) * rng.choice((1, -1))
        phi = azimuth - offset
        code = round(phi / SECTOR * 4096)
        if not 0 <= code <= 4095:
            continue
        phi = code * SECTOR / 4096
        d0 = round(radius * math.sin(azimuth - phi))
        word = track(rng, cfg, code, d0, z0=z + rng.randint(-z_spread, z_spread))
        selection = model.select_track(word, 0, cfg)
        if selection is not None and selection.candidate is not None:
            return word
    return None


def random_vertex(rng, low_mm=6, high_mm=24):
    return (rng.uniform(low_mm, high_mm) * MM, rng.uniform(0.05, 0.65), rng.randint(-1500, 1500))


def random_halo_word(rng):
    counts = []
    for _ in range(16):
        roll = rng.random()
        if roll < 0.7:
            counts.append(rng.randint(0, 2))
        elif roll < 0.97:
            counts.append(rng.randint(0, 8))
        else:
            counts.append(rng.randint(0, 127))
    return model.pack_halo(counts[:8], counts[8:])


# run builder

class Run:
    def __init__(self, name, seed, config_a, config_b, figure=False):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = [config_a, config_b]
        self.figure = figure
        self.stimulus = []
        self.events = []
        self.rst_windows = []
        self.halo_plan = {}
        self.working = dict(config_a)
        self.target = 0
        self.ignored_starts = set()
        self.apb_free = 0
        self.handshake_end = 0
        self.optional_preset = -OPTIONAL_SETTLE
        self.target_known = True
        self.commit_starts = []
        self.switches = []
        self.checks = []

    @property
    def now(self):
        return len(self.stimulus)

    # stimulus

    def idle(self, count):
        for _ in range(count):
            self.stimulus.append((False, [None] * 4))

    def frame(self, length, slots=None, halo=None):
        first = self.now
        if halo is not None:
            self.halo_plan[first] = halo
        slots = slots or {}
        assert all(0 <= k < length and 0 <= lane < 4 for k, lane in slots)
        for k in range(length):
            words = [slots.get((k, lane)) for lane in range(4)]
            self.stimulus.append((k == 0, words))
        return first

    def spread(self, words, length, lanes=(0, 1, 2, 3), last_clock=None):
        """Place words in free random slots of a frame, keeping their order by arrival."""
        last_clock = length - 1 if last_clock is None else last_clock
        places = [(k, lane) for k in range(last_clock + 1) for lane in lanes]
        assert len(words) <= len(places)
        chosen = sorted(self.rng.sample(places, len(words)))
        return dict(zip(chosen, words))

    def traffic(self, cfg, length=33, candidates=(6, 14), prompt=(4, 12), failing=(1, 4)):
        rng = self.rng
        words = []
        vertex = random_vertex(rng)
        for _ in range(rng.randint(*candidates)):
            word = vertex_track(rng, cfg, vertex) if rng.random() < 0.6 else None
            words.append(word if word is not None else candidate_track(rng, cfg))
        words += [prompt_track(rng, cfg) for _ in range(rng.randint(*prompt))]
        words += [failing_track(rng, cfg) for _ in range(rng.randint(*failing))]
        words += self.marker_tracks()
        rng.shuffle(words)
        return self.frame(length, self.spread(words, length, last_clock=min(length - 1, 32)))

    def marker_tracks(self):
        return []

    # apb events

    def event(self, kind, arg0=0, arg1=0, cycle=None):
        previous = self.events[-1][0] if self.events else 0
        cycle = max(self.now, previous) if cycle is None else cycle
        assert previous <= cycle, (self.name, cycle)
        self.events.append([cycle, kind, arg0, arg1])
        if kind in (KIND_RESET, KIND_PRESET, KIND_BOTH, KIND_SPLIT):
            return cycle

        # bench queue, with typical times: configuration writes and commits wait for the
        # handshake before them
        start = max(cycle, self.apb_free)
        if kind in (KIND_WRITE, KIND_WAITED_WRITE, KIND_COMMIT, KIND_COMMIT_SET):
            if kind == KIND_WAITED_WRITE:
                assert start < self.handshake_end, (self.name, "write at", cycle, "would not wait")
            start = max(start, self.handshake_end)
        self.apb_free = start + APB_ACCESS
        if kind in (KIND_COMMIT, KIND_COMMIT_SET):
            self.handshake_end = self.apb_free + HANDSHAKE
            self.commit_starts.append(start)
            self.switches.append((start, "commit"))
        return start

    def write(self, name, value, waited=False, cycle=None):
        self.working[name] = model.written_value(name, value)
        return self.event(KIND_WAITED_WRITE if waited else KIND_WRITE, model.CONFIG_ADDRESS[name], value, cycle)

    def write_set(self, index, waited_first=False, cycle=None):
        changed = [name for name in model.CONFIG_NAMES if self.working[name] != self.configs[index][name]]
        for position, name in enumerate(changed):
            self.write(name, self.configs[index][name], waited_first and position == 0,
                       cycle if position == 0 else None)
        return len(changed)

    def read(self, name, cycle=None):
        return self.event(KIND_READ, model.CONFIG_ADDRESS[name], self.working[name], cycle)

    def read_address(self, address, expected, cycle=None):
        return self.event(KIND_READ, address, expected, cycle)

    def read_status(self, address, expected, cycle=None):
        """Read COMMIT or a status register, which needs the handshake to be idle."""
        cycle = max(self.now if cycle is None else cycle, self.handshake_end + STATUS_MARGIN)
        return self.event(KIND_READ, address, expected, cycle)

    def error_access(self, address, write=False, data=0, cycle=None):
        return self.event(KIND_ERROR, address, (int(write) << 31) | data, cycle)

    def commit(self, cycle=None, named_set=None):
        assert (cycle if cycle is not None else self.now) >= self.optional_preset + OPTIONAL_SETTLE
        if named_set is None:
            assert self.target_known, "a commit after an optional presetn must name its set"
            self.target ^= 1
            kind = KIND_COMMIT
        else:
            self.target = named_set
            self.target_known = True
            kind = KIND_COMMIT_SET
        assert self.working == self.configs[self.target], (self.name, "working registers differ from the set")
        return self.event(kind, self.target if kind == KIND_COMMIT_SET else 0, 0, cycle)

    def wait_apb(self, margin=0):
        """Idle until the bench queue and any handshake are surely over."""
        end = max(self.apb_free, self.handshake_end) + margin
        if self.now < end:
            self.idle(end - self.now)

    # resets

    def safe_for_reset(self, cycle):
        crossings = model.frame_crossings(self.stimulus, self.rst_windows, complete=False)
        for crossing in crossings:
            if crossing.last >= cycle:
                continue
            for output in (crossing.east_cycle, crossing.west_cycle, crossing.last + 49, crossing.last + 50,
                           crossing.decision_cycle):
                if output - 1 <= cycle <= output + 2:
                    return False
        return True

    def reach_safe_reset(self, cfg, open_frame=True):
        """Open a frame and extend it clock by clock until a reset in the next clock is safe."""
        earliest = self.apb_free + PCLK
        slots = self.spread([prompt_track(self.rng, cfg) for _ in range(20)] +
                            [candidate_track(self.rng, cfg) for _ in range(12)], 33)
        k = 0
        while True:
            if k < 33:
                words = [slots.get((k, lane)) for lane in range(4)]
                self.stimulus.append((open_frame and k == 0, words))
            else:
                self.idle(1)
            k += 1
            if k >= 4 and self.now >= earliest and self.safe_for_reset(self.now):
                return

    def reset_window_stimulus(self, length, cfg):
        """Traffic while in reset, which must be ignored."""
        for k in range(length):
            start = k % 33 == 5
            words = [candidate_track(self.rng, cfg) if self.rng.random() < 0.5 else None for _ in range(4)]
            self.stimulus.append((start, words))

    def rst(self, cfg, length=RESET_LENGTH):
        cycle = self.now
        assert self.safe_for_reset(cycle)
        assert self.target_known, "rst_n after an optional presetn needs a named commit first"
        assert self.apb_free + PCLK <= cycle, (self.name, "rst_n while an access may be in flight")
        self.event(KIND_RESET, length, 0, cycle)
        self.switches.append((cycle, "reset"))
        self.rst_windows.append((cycle, cycle + length + READY_AFTER_RESET))
        self.handshake_end = max(self.handshake_end, cycle + length + READY_AFTER_RESET)
        self.reset_window_stimulus(length, cfg)
        return cycle

    def preset(self, length=PRESET_LENGTH, optional=False, cycle=None):
        cycle = self.now if cycle is None else cycle
        assert self.apb_free + PCLK <= cycle, (self.name, "presetn while an access may be in flight")
        self.event(KIND_PRESET, length, int(optional), cycle)
        self.apb_free = cycle + (length + 2) * PCLK
        self.handshake_end = self.apb_free
        self.working = model.reset_config()
        if optional:
            self.switches.append((cycle, "optional"))
            self.optional_preset = cycle
            self.target_known = False
        return cycle

    def both(self, cfg, split=False):
        """Both resets; split releases rst_n a pclk cycle before presetn and asserts it again as the pclk side
        leaves reset."""
        cycle = self.now
        assert self.safe_for_reset(cycle)
        assert self.apb_free + PCLK <= cycle, (self.name, "presetn while an access may be in flight")
        assert self.configs[1] == model.reset_config()
        if split:
            self.event(KIND_SPLIT, RESET_LENGTH, SPLIT_PRESET, cycle)
            window, apb_busy = SPLIT_WINDOW, (SPLIT_PRESET + 4) * PCLK
        else:
            self.event(KIND_BOTH, RESET_LENGTH, PRESET_LENGTH, cycle)
            window, apb_busy = READY_AFTER_BOTH, (PRESET_LENGTH + 2) * PCLK
        self.switches.append((cycle, "both"))
        self.rst_windows.append((cycle, cycle + window))
        self.apb_free = cycle + apb_busy
        self.handshake_end = cycle + window
        self.working = model.reset_config()
        self.target = 1
        self.target_known = True
        self.reset_window_stimulus(RESET_LENGTH, cfg)
        return cycle

    def wait_ready(self):
        last_window_end = max(end for _, end in self.rst_windows)
        if self.now < last_window_end:
            self.idle(last_window_end - self.now)

    # model and files

    def halo_source(self, crossing):
        if crossing.first in self.halo_plan:
            return self.halo_plan[crossing.first]
        rng = random.Random("%s/%d" % (self.name, crossing.first))
        west = random_halo_word(rng)
        east = random_halo_word(rng)
        return west, east

    def finish(self, tail=70):
        self.idle(tail)
        self.wait_apb(10 * PCLK)
        crossings = model.run_block(self.stimulus, self.configs, self.halo_source, self.rst_windows, testers)
        last_output = max(c.decision_cycle for c in crossings)
        last_event = max([e[0] for e in self.events] or [0])
        assert last_output + 10 < self.now, (self.name, "tail too short")
        assert last_event + 6 * PCLK < self.now, (self.name, "events too late")
        for event in self.events:
            if callable(event[3]):
                event[3] = event[3](crossings)
        self.check_reload_windows()
        self.check_switches_seen(crossings)
        for check in self.checks:
            check(crossings)
        return crossings

    def check_switches_seen(self, crossings):
        """Every due switch must show in a decision word before the next event that replaces it."""
        points = sorted(self.switches) + [(self.now, "end")]
        for (cycle, kind), (following, following_kind) in zip(points, points[1:]):
            if kind != "commit" or following_kind in ("reset", "both", "optional"):
                continue
            seen = [c for c in crossings if cycle + SWITCH_SEEN <= c.first and c.decision_cycle < following
                    and not c.decision_lost]
            assert seen, (self.name, "switch at", cycle, "not shown before", following)

    def settle(self, cfg):
        """Run traffic until the last commit has surely shown in a decision word."""
        while self.now < self.commit_starts[-1] + SWITCH_SEEN:
            self.traffic(cfg)
        self.traffic(cfg)

    def check_reload_windows(self):
        for first, end in self.rst_windows:
            starts = [cycle for cycle in range(first, min(end, self.now)) if self.stimulus[cycle][0]]
            assert all(cycle < first + RESET_LENGTH or cycle in self.ignored_starts for cycle in starts), \
                (self.name, "start inside a reload window", starts)

    def write_files(self, crossings):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))

        def write(name, values, digits):
            with open(os.path.join(folder, name), "w") as handle:
                for value in values:
                    assert 0 <= value < 1 << (4 * digits), (self.name, name)
                    handle.write("%0*x\n" % (digits, value))

        stim = []
        for start, words in self.stimulus:
            value = int(start) << 388
            for lane, word in enumerate(words):
                if isinstance(word, int):
                    value |= 1 << (384 + lane) | word << (96 * lane)
                elif isinstance(word, LinkIdle):
                    value |= word.data << (96 * lane)
            stim.append(value)

        halo = []
        decisions = []
        halo_out = []
        timing = []
        for crossing in crossings:
            west, east = crossing.halo_west, crossing.halo_east
            halo.append(int(west is not None) << 225 | int(east is not None) << 224
                        | (west or 0) << 112 | (east or 0))
            result_a, result_b = crossing.results
            decisions.append(result_a.word << 64 | result_b.word)
            halo_out.append(result_a.east_out << 336 | result_a.west_out << 224
                            | result_b.east_out << 112 | result_b.west_out)
            timing.append(crossing.last << 32 | int(crossing.decision_lost) << 8 | crossing.slot)

        events = [cycle << 80 | kind << 72 | arg0 << 40 | arg1 << 8 for cycle, kind, arg0, arg1 in self.events]
        meta = [len(stim), len(crossings), len(events), int(self.figure)]

        # a run without events still gets one line, because some simulators reject an empty file
        events = events or [0]
        cfg = [self.configs[i][name] for i in range(2) for name in model.CONFIG_NAMES]

        write("meta.hex", meta, 8)
        write("cfg.hex", cfg, 8)
        write("stim.hex", stim, 98)
        write("halo.hex", halo, 58)
        write("dec.hex", decisions, 32)
        write("haloout.hex", halo_out, 112)
        write("timing.hex", timing, 16)
        write("events.hex", events, 28)


def decisions_before(crossings, before):
    resets = [c.first for c in crossings if c.fresh and c.first < before]
    since = max(resets) if resets else 0
    return [c for c in crossings if since <= c.first and c.decision_cycle < before and not c.decision_lost]


def stat_xings(before):
    return lambda crossings: len(decisions_before(crossings, before))


def stat_errors(before):
    def value(crossings):
        done = decisions_before(crossings, before)
        frame_errors = sum(c.frame_error for c in done)
        overflows = sum(c.results[0].candidates > model.STORE_LIMIT for c in done)
        return min(overflows, 0xFFFF) << 16 | min(frame_errors, 0xFFFF)
    return value


def displacement_bound_frame(run, cfg, count=8):
    """A frame of count tracks with |d0| at D0_DISP, which are displaced, and count one unit below it, which are
    prompt, of both signs. A bound one unit higher or lower moves count tracks between the classes and so
    changes the candidate count of the decision word."""
    rng = run.rng
    bound = cfg["D0_DISP"]
    higher = dict(cfg, D0_DISP=bound + 1)
    lower = dict(cfg, D0_DISP=bound - 1)
    words = []
    for magnitude in [bound] * count + [bound - 1] * count:
        word = track(rng, cfg, rng.randrange(4096), magnitude * rng.choice((1, -1)))
        displaced = magnitude == bound
        for config, expected in ((cfg, displaced), (higher, False), (lower, True)):
            selected = model.select_track(word, 0, config)
            assert selected is not None and (selected.candidate is not None) == expected, (run.name, magnitude)
        words.append(word)
    return run.frame(33, run.spread(words, 33))


def sets_differ_between(run, first, end=None):
    """Check at the end that some crossing that opens from first on and is decided before end, with its decision
    word, has different words under sets A and B, so that the wrong set in force there fails the bench."""
    def check(crossings):
        last = run.now if end is None else end
        window = [c for c in crossings if first <= c.first and c.decision_cycle < last and not c.decision_lost]
        assert any(c.results[0].word != c.results[1].word for c in window), (run.name, "sets A and B agree from",
                                                                            first, "to", last)
    run.checks.append(check)


def starts_at_decision(run, cfg):
    """Frames from idle one clock before, in and one clock after the clock of the decision word before them.

    The crossing before times out at 34 clocks, so after 49 idle clocks the new frame opens in the clock
    of its decision word and on the same configuration copy.
    """
    first = run.traffic(cfg)
    for gap in (48, 49, 50):
        run.idle(first + 33 + gap - run.now)
        first = run.traffic(cfg)


# runs

def loaded_frame(run, cfg, length):
    rng = run.rng
    words = []
    for vertex in [random_vertex(rng) for _ in range(5)]:
        for _ in range(8):
            word = vertex_track(rng, cfg, vertex)
            if word is not None:
                words.append(word)
    while len(words) < 4 * testers + 4:
        words.append(candidate_track(rng, cfg))
    words += [prompt_track(rng, cfg) for _ in range(20)]
    words += [failing_track(rng, cfg) for _ in range(8)]
    rng.shuffle(words)
    run.frame(length, run.spread(words, length))


def run_workload():
    cfg_a = base_config(VTX_COUNT=20)
    cfg_b = base_config(VTX_COUNT=40, S_MIN=0x040)
    run = Run("workload", 101, cfg_a, cfg_b, figure=True)
    for _ in range(20):
        loaded_frame(run, cfg_a, 33)
    return run


def run_frame34():
    cfg_a = base_config(VTX_COUNT=20, RMIN_SQ=(4 * MM) ** 2)
    cfg_b = base_config(VTX_COUNT=10)
    run = Run("frame34", 102, cfg_a, cfg_b)
    for _ in range(20):
        loaded_frame(run, cfg_a, 34)
    return run


def run_counts():
    cfg_a = base_config(VTX_COUNT=5, Z_WINDOW=0x200)
    cfg_b = base_config(VTX_COUNT=2)
    run = Run("counts", 103, cfg_a, cfg_b)
    rng = run.rng

    def crossing(length, count, lanes=(0, 1, 2, 3), prompt=10):
        vertex = random_vertex(rng)
        words = []
        while len(words) < count:
            word = vertex_track(rng, cfg_a, vertex) if len(words) % 3 else None
            words.append(word if word is not None else candidate_track(rng, cfg_a))
        slots = run.spread(words, length, lanes)
        others = [lane for lane in range(4) if lane not in lanes]
        if others and prompt:
            extra = run.spread([prompt_track(rng, cfg_a) for _ in range(prompt)], length, others)
            slots.update(extra)
        return run.frame(length, slots)

    def one_lane(length, count, lane):
        words = [candidate_track(rng, cfg_a, z0=rng.randint(-100, 100)) for _ in range(count)]
        first_clock = length - count
        return run.frame(length, {(first_clock + k, lane): word for k, word in enumerate(words)})

    for length in (33, 34):
        for count in (23, 24, 25, 32, 40):
            crossing(length, count)
        one_lane(length, 16, 2)
        one_lane(length, 32, 3)
        crossing(length, 32, lanes=(1, 2))
        crossing(length, 16, lanes=(0,))
        crossing(length, 70)
        crossing(length, 0)
        crossing(length, 2)
        crossing(length, 1)
    return run


def run_hist():
    thresholds = {"THR%d" % f: value for f, value in enumerate((40, 90, 60, 100, 31, 35, 20, 150))}
    cfg_a = base_config(**thresholds)
    cfg_b = base_config(**{"THR%d" % f: 124 for f in range(8)})
    run = Run("hist", 104, cfg_a, cfg_b)
    rng = run.rng
    zero_halo = model.pack_halo([0] * 8, [0] * 8)

    # same-bin bursts in one lane, with the field changing inside the burst
    slots = {}
    for k in range(20):
        slots[(k, 0)] = binned_track(rng, cfg_a, 5, 3)
    for k in range(20, 33):
        slots[(k, 0)] = binned_track(rng, cfg_a, 5, 3 if k % 2 else 2)
    for k in range(0, 33, 2):
        slots[(k, 1)] = binned_track(rng, cfg_a, 9, 0)
        if k + 1 < 33:
            slots[(k + 1, 1)] = binned_track(rng, cfg_a, 10, 0)
    run.frame(33, slots, halo=(zero_halo, zero_halo))

    # one bin hit by all lanes in the same clocks
    slots = {(k, lane): binned_track(rng, cfg_a, 40, 6) for k in range(12) for lane in range(4)}
    slots.update({(k, lane): binned_track(rng, cfg_a, 41, 7) for k in range(12, 33) for lane in (0, 2)})
    run.frame(33, slots)

    # saturation at 31 in every lane, below and above it
    per_lane = (31, 32, 33, 30)
    slots = {}
    for lane, count in enumerate(per_lane):
        for k in range(count):
            slots[(k, lane)] = binned_track(rng, cfg_a, 17, 4)
    run.frame(33, slots, halo=(zero_halo, zero_halo))
    run.frame(34, {(k, lane): binned_track(rng, cfg_a, 50 + lane, 1) for k in range(34) for lane in range(4)})

    # last-slot tracks in the edge bins, then a crossing whose first clock hits them again
    for rotation, length in enumerate((33, 33, 34, 33)):
        slots = {}
        for lane in range(4):
            edge = (62, 63, 0, 1)[(lane + rotation) % 4]
            slots[(length - 1, lane)] = binned_track(rng, cfg_a, edge, rng.randrange(8))
            slots[(length - 2, lane)] = binned_track(rng, cfg_a, edge, rng.randrange(8))
            slots[(0, lane)] = binned_track(rng, cfg_a, (62, 63, 0, 1)[(lane + rotation + 1) % 4], 5)
        run.frame(length, slots)

    # large neighbour counts at the edges, and missing halo words
    for case in range(6):
        slots = run.spread([binned_track(rng, cfg_a, rng.choice((0, 1, 2, 61, 62, 63)), rng.randrange(8))
                            for _ in range(40)], 33)
        west = model.pack_halo([rng.randint(0, 124) for _ in range(8)], [rng.randint(0, 124) for _ in range(8)])
        east = model.pack_halo([rng.randint(0, 124) for _ in range(8)], [rng.randint(0, 127) for _ in range(8)])
        halo = [(west, east), (None, east), (west, None), (None, None), (west, east), (west, east)][case]
        run.frame(33, slots, halo=halo)
    return run


def run_framing():
    cfg_a = base_config(VTX_COUNT=2)
    cfg_b = base_config(VTX_COUNT=4, THR0=2, THR1=3)
    run = Run("framing", 105, cfg_a, cfg_b)
    rng = run.rng

    # starts of the true frames; clocks with no entry here carry no start
    starts = []
    cycle = 0

    def regular(count, length):
        nonlocal cycle
        for _ in range(count):
            starts.append(cycle)
            cycle += length

    regular(3, 33)
    starts.append(cycle)                      # frame of 32
    cycle += 32
    regular(2, 33)
    starts.append(cycle)                      # frame of 35
    cycle += 35
    regular(2, 33)
    starts.append(cycle)                      # frame of 66: one start missing
    cycle += 66
    regular(2, 33)
    starts += [cycle, cycle + 2]              # starts two clocks apart, then the regular one
    cycle += 33
    regular(2, 33)
    starts += [cycle, cycle + 2]              # starts two clocks apart, restarting from the second
    cycle += 2 + 33
    regular(2, 33)
    regular(3, 34)                            # early start at C = 34
    starts.append(cycle - 1)
    regular(3, 34)
    regular(3, 33)                            # missing start at C = 33
    cycle += 33
    regular(3, 33)
    end = cycle

    # every clock carries a candidate in lane 0 that marks its clock, so a misplaced clock shows
    start_set = set(starts)
    for k in range(end):
        words = [binned_track(rng, cfg_a, k % 64, 1), None, None, None]
        if rng.random() < 0.5:
            words[1 + rng.randrange(3)] = prompt_track(rng, cfg_a)
        run.stimulus.append((k in start_set, words))

    # frames that open in the clock of a decision word, on the copy of set A, then an idle commit that
    # must find that copy drained, and the status registers
    starts_at_decision(run, cfg_a)
    run.write_set(1)
    run.idle(90)
    commit_cycle = run.commit()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.read_status(model.ADDR_STAT_XINGS, stat_xings(commit_cycle))
    run.read_status(model.ADDR_STAT_ERRORS, stat_errors(commit_cycle))
    run.wait_apb()
    run.traffic(cfg_b)

    # the same on the copy of set B, and a commit back to set A
    starts_at_decision(run, cfg_b)
    run.write_set(0)
    run.commit()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.settle(cfg_a)
    return run


def run_commit():
    # the sets differ in one register only, to keep the write of the next set short and the commits
    # seven or eight crossings apart
    cfg_a = base_config(D0_DISP=0x0080, VTX_COUNT=3)
    cfg_b = base_config(D0_DISP=0x00C0, VTX_COUNT=3)
    run = Run("commit", 106, cfg_a, cfg_b)

    # commit while idle before traffic, and a write that waits for it
    run.write_set(1, cycle=0)
    run.commit()
    run.write_set(0, waited_first=True)
    run.read("D0_DISP")
    run.read_address(model.ADDR_ID, model.id_value(testers))
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.read_status(model.ADDR_STAT_XINGS, 0)
    run.idle(16 * PCLK)

    # register read-back of the writable bits and error responses, during the first crossings
    run.traffic(cfg_b)
    for name in ("QUALITY", "RMIN_SQ", "THR7"):
        run.write(name, 0xFFFFFFFF)
        run.read(name)
        run.write(name, cfg_a[name])
    run.error_access(0x060)
    run.error_access(0xFFC, write=True, data=0x1234)
    run.error_access(0x011)
    run.error_access(model.ADDR_ID, write=True, data=0)
    run.error_access(model.ADDR_STAT_ERRORS, write=True, data=5)
    run.read("QUALITY")
    while run.now < run.apb_free:
        run.traffic(cfg_a)

    # a commit at every clock offset of a crossing, each in the first crossing after the last one
    # and the write of the next set are done
    for offset in range(34):
        while run.now + offset < max(run.apb_free, run.handshake_end):
            run.traffic(cfg_a)
        first = run.now
        run.commit(cycle=first + offset)
        run.write_set(run.target ^ 1, waited_first=True, cycle=first + offset + 1)
        run.traffic(cfg_a, length=34 if offset == 33 else 33)
    run.settle(cfg_a)
    return run


def run_reset_clk():
    cfg_a = base_config(THR0=3, THR1=3, THR2=2, VTX_COUNT=2)
    cfg_b = base_config(THR0=6, THR1=1, THR2=5, VTX_COUNT=4, S_MIN=0x030)
    run = Run("reset_clk", 107, cfg_a, cfg_b)

    for _ in range(5):
        run.traffic(cfg_a)

    # uncommitted threshold writes, then rst_n alone in mid-traffic
    run.write("THR0", 9)
    run.write("THR1", 0)
    run.traffic(cfg_a)
    run.traffic(cfg_a)
    run.reach_safe_reset(cfg_a)
    release = run.rst(cfg_a) + RESET_LENGTH

    # Starts in the first clock after rst_n rises and before the reload can have arrived must be ignored,
    # and a commit then gets pslverr. The pclk side sees rst_n released two pclk edges after it rises,
    # more than 13 clocks, and only then sends the reload.
    early = (release, release + 8, release + 12)
    run.ignored_starts.update(early)
    for cycle in range(release, release + 13):
        run.stimulus.append((cycle in early, [candidate_track(run.rng, cfg_a) for _ in range(4)]))
    run.error_access(model.ADDR_COMMIT, write=True, data=1, cycle=release)
    run.read("THR0")
    run.read("THR1")
    run.wait_ready()
    for _ in range(4):
        run.traffic(cfg_a)

    # restore the working set, then rst_n while a commit of B is in flight
    run.write("THR0", cfg_a["THR0"])
    run.write("THR1", cfg_a["THR1"])
    run.write_set(1)
    run.traffic(cfg_a)
    run.traffic(cfg_a)
    run.wait_apb()
    run.commit()
    run.traffic(cfg_a)
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.read("THR2")
    run.wait_ready()
    for _ in range(3):
        run.traffic(cfg_b)

    # rst_n late in a handshake, while the acknowledge returns
    run.write_set(0)
    run.traffic(cfg_b)
    run.wait_apb()
    run.commit()
    for _ in range(3):
        run.traffic(cfg_b)
    run.reach_safe_reset(cfg_b, open_frame=False)
    run.rst(cfg_b)
    run.wait_ready()
    for _ in range(3):
        run.traffic(cfg_a)

    # the status registers show the counters as they were at the reload
    run.read_status(model.ADDR_STAT_XINGS, 0)
    return run


def reset_pair_configs():
    # set B holds the reset values, because presetn returns the working registers to them
    cfg_b = config()
    cfg_a = config(THR0=0x008, VTX_COUNT=0x03, S_MIN=0x030)
    return cfg_a, cfg_b


def run_reset_apb():
    cfg_a, cfg_b = reset_pair_configs()
    run = Run("reset_apb", 108, cfg_a, cfg_b)

    for _ in range(4):
        run.traffic(cfg_a)

    # presetn alone in mid-traffic, outside a commit, and reads from its first pclk cycle after
    run.traffic(cfg_a)
    run.preset(cycle=run.now - 15)
    run.read("THR0")
    run.read("D0_DISP")
    for _ in range(3):
        run.traffic(cfg_a)
    run.read_status(model.ADDR_COMMIT, 0x2)

    # presetn right after a commit of B, so the capture may or may not have happened
    run.traffic(cfg_a)
    start = run.commit()
    run.preset(optional=True, cycle=start + APB_ACCESS + PCLK)
    run.read("THR3")
    while run.now < run.optional_preset + OPTIONAL_SETTLE:
        run.traffic(cfg_a)
    run.commit(named_set=1)
    for _ in range(5):
        run.traffic(cfg_a)

    # presetn late in a commit of A, while the acknowledge waits for the pipeline
    run.wait_apb()
    run.write_set(0)
    run.traffic(cfg_a)
    start = run.commit()
    run.traffic(cfg_a)
    run.preset(optional=True, cycle=start + APB_ACCESS + PCLK + 60)
    run.read("THR0")
    for _ in range(4):
        run.traffic(cfg_a)

    # a clean commit of A, presetn outside it, then rst_n alone must bring back A
    run.wait_apb()
    while run.now < run.optional_preset + OPTIONAL_SETTLE:
        run.traffic(cfg_a)
    run.write_set(0)
    run.commit(named_set=0)
    for _ in range(8):
        run.traffic(cfg_a)
    run.wait_apb()
    run.traffic(cfg_a)
    run.preset(cycle=run.now - 20)
    run.traffic(cfg_a)
    run.traffic(cfg_a)
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.read("THR0", cycle=run.now)
    run.wait_ready()
    for _ in range(3):
        run.traffic(cfg_a)
    return run


def run_reset_both():
    cfg_a, cfg_b = reset_pair_configs()
    run = Run("reset_both", 109, cfg_a, cfg_b)

    for _ in range(4):
        run.traffic(cfg_a)

    # both resets at minimum length in mid-traffic, and a read in the first pclk cycle after
    run.reach_safe_reset(cfg_a)
    run.both(cfg_a)
    run.read("THR0")
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.traffic(cfg_b)
    run.write_set(0)
    run.commit(named_set=0)
    run.wait_apb()
    run.traffic(cfg_a)
    run.traffic(cfg_a)

    # both resets at successive points of a commit handshake, each followed by a clean commit
    for delay in range(0, 150, 30):
        run.idle(50)
        run.wait_apb()
        start = run.commit(named_set=0)
        run.idle(max(0, start + APB_ACCESS + PCLK + delay - run.now))
        run.both(cfg_a)
        run.wait_ready()
        run.write_set(0)
        start = run.commit(named_set=0)
        run.idle(max(0, start + APB_ACCESS + 5 * PCLK - run.now))
        run.traffic(cfg_a)
        run.traffic(cfg_a)

    # rst_n back low in the first pclk cycle out of reset, where COMMIT reads neither ready nor in progress
    run.idle(50)
    run.wait_apb()
    run.reach_safe_reset(cfg_a)
    start = run.both(cfg_a, split=True)
    run.read_address(model.ADDR_COMMIT, 0x0, cycle=start + SPLIT_READ)
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.traffic(cfg_b)
    run.traffic(cfg_b)
    return run


# one reset released just before the other is asserted

# bench clock periods, pclk period, presetn delay after its pclk edge and the window for the pin gap, in ns.
# A case serves the bench periods whose pclk cycle rounds up to PCLK clocks.
BENCH_PERIODS = (0.756, 0.734, 0.712)
PCLK_NS = 10.0
PRESET_EDGE_NS = 0.5
ORDER_GAP_NS = (1.0, 13.0)
ORDER_REPEATS = 6


def order_offsets():
    """Periods served, clocks from rst_n release to the presetn event, and from that event to rst_n."""
    periods = [period for period in BENCH_PERIODS if math.ceil(PCLK_NS / period) == PCLK]
    assert periods, "no bench period for %d clocks per pclk cycle" % PCLK
    low, high = ORDER_GAP_NS

    # rst_n moves a quarter period after its clock edge, but presetn falls PRESET_EDGE_NS after the first pclk
    # edge after its event, up to a pclk cycle late, and rises PRESET_LENGTH cycles later. Each offset is the
    # smallest that keeps the gap inside the window at every pclk phase.
    def fits(earliest):
        return all(low <= earliest(period) and earliest(period) + PCLK_NS <= high for period in periods)

    after_release = next(k for k in range(1, 4 * PCLK)
                         if fits(lambda period: k * period - period / 4 + PRESET_EDGE_NS))
    rise = (PRESET_LENGTH + 1) * PCLK_NS + PRESET_EDGE_NS
    after_preset = next(k for k in range(1, 8 * PCLK) if fits(lambda period: k * period + period / 4 - rise))
    return periods, after_release, after_preset


class ResetOrderRun(Run):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.periods, self.after_release, self.after_preset = order_offsets()
        self.phases = {"release": [], "preset": []}
        self.orders = []

    def marker_tracks(self):
        """Tracks that give every frame a different candidate count under A, B and the reset values."""
        reset = model.reset_config()["D0_DISP"]
        assert self.configs[1]["D0_DISP"] < reset < self.configs[0]["D0_DISP"]
        words = []
        for cfg in self.configs:
            low, high = sorted((cfg["D0_DISP"], reset))
            for _ in range(2):
                d0 = self.rng.randint(low, high - 1) * self.rng.choice((1, -1))
                words.append(track(self.rng, cfg, self.rng.randrange(4096), d0))
        return words

    def order_point(self, kind, offset):
        return spread_reset_point(self, self.periods, self.phases[kind], offset)

    def reset_event(self, cycle, end, cfg):
        self.event(KIND_RESET, RESET_LENGTH, 0, cycle)
        self.switches.append((cycle, "reset"))
        self.rst_windows.append((cycle, end))
        self.handshake_end = max(self.handshake_end, end)
        self.reset_window_stimulus(RESET_LENGTH, cfg)

    def preset_event(self, cycle):
        assert self.apb_free + PCLK <= cycle, (self.name, "presetn while an access may be in flight")
        self.event(KIND_PRESET, PRESET_LENGTH, 0, cycle)
        self.apb_free = max(self.apb_free, cycle + (PRESET_LENGTH + 2) * PCLK)
        self.handshake_end = max(self.handshake_end, self.apb_free)
        self.working = model.reset_config()

    def release_then_preset(self, cfg):
        """rst_n alone in mid-traffic, then presetn asserted inside the gap window after rst_n rises."""
        self.reach_safe_reset(cfg)
        cycle = self.order_point("release", RESET_LENGTH)

        # the reload waits until the pclk domain leaves reset, about seven pclk cycles after rst_n rises
        end = cycle + RESET_LENGTH + READY_AFTER_RESET + (PRESET_LENGTH + 4) * PCLK
        self.reset_event(cycle, end, cfg)
        self.preset_event(cycle + RESET_LENGTH + self.after_release)
        self.orders.append((cycle, end))

    def preset_then_assert(self, cfg):
        """presetn alone in mid-traffic, then rst_n asserted inside the gap window after presetn rises."""
        self.wait_apb(PCLK)
        earliest = self.now
        while self.now < earliest + self.after_preset:
            self.traffic(cfg)
        self.reach_safe_reset(cfg)
        cycle = self.order_point("preset", -self.after_preset)
        assert cycle - self.after_preset >= earliest
        self.preset_event(cycle - self.after_preset)
        end = cycle + RESET_LENGTH + READY_AFTER_RESET
        self.reset_event(cycle, end, cfg)
        self.orders.append((cycle, end))

    def finish(self, tail=70):
        """After a pair of resets, no decision word before the next commit may match the reset values."""
        crossings = super().finish(tail)
        cleared = model.run_block(self.stimulus, [model.reset_config()] * 2, self.halo_source, self.rst_windows,
                                  testers)
        assert [c.first for c in cleared] == [c.first for c in crossings]
        for cycle, end in self.orders:
            following = min([start for start in self.commit_starts if start > cycle] + [self.now])
            checked = [index for index, c in enumerate(crossings)
                       if end <= c.first and c.decision_cycle < following and not c.decision_lost]
            assert len(checked) >= 3, (self.name, "too few crossings after the resets at", cycle)
            for index in checked:
                words = [result.word for result in crossings[index].results]
                assert cleared[index].results[0].word not in words, (self.name, "crossing", index)
        return crossings


def distinct_sets():
    """Sets A and B that differ from each other and from the reset values in the selection, the eta rings, the
    pair test and the thresholds, so every decision word shows which set cut it."""
    cfg_a = config(D0_DISP=0x0C0, ETA_B0=0x0C00, ETA_B1=0x1C00, S_MIN=0x030, VTX_COUNT=0x02,
                   THR0=5, THR2=5, THR4=5, THR6=5)
    cfg_b = config(D0_DISP=0x060, ETA_B2=0x2800, RMIN_SQ=(3 * MM) ** 2, Z_WINDOW=0x080, VTX_COUNT=0x04,
                   THR1=3, THR3=3, THR5=3, THR7=3)
    return cfg_a, cfg_b


def spread_reset_point(run, periods, used, offset):
    """Idle up to PCLK clocks to a safe reset clock whose anchor, offset clocks from it, lands farthest from the
    pclk phases used before, at every period served."""
    best = None
    for pad in range(PCLK + 1):
        run.idle(pad)
        safe = run.safe_for_reset(run.now)
        del run.stimulus[len(run.stimulus) - pad:]
        if not safe:
            continue
        anchor = run.now + pad + offset
        distance = PCLK_NS
        for period in periods:
            for other in used:
                gap = ((anchor - other) * period) % PCLK_NS
                distance = min(distance, gap, PCLK_NS - gap)
        if best is None or distance > best[0] + 1e-9:
            best = (distance, pad)
    assert best is not None, (run.name, "no safe clock for the reset")
    run.idle(best[1])
    used.append(run.now + offset)
    return run.now


def run_reset_order():
    cfg_a, cfg_b = distinct_sets()
    run = ResetOrderRun("reset_order", 114, cfg_a, cfg_b)

    for _ in range(3):
        run.traffic(cfg_a)

    # each set committed in turn, and both orders with each set
    for repeat in range(2 * ORDER_REPEATS):
        if repeat:
            run.wait_apb()
            run.write_set(run.target ^ 1)
            run.commit()
            run.settle(run.configs[run.target])
        cfg = run.configs[run.target]
        run.read_status(model.ADDR_COMMIT, 0x2)
        if repeat // 2 % 2 == 0:
            run.release_then_preset(cfg)
        else:
            run.preset_then_assert(cfg)
        run.read("THR0")
        run.read_status(model.ADDR_COMMIT, 0x2)
        run.wait_ready()
        for _ in range(4):
            run.traffic(cfg)
    return run



# the committed reset values after both resets, each at its bound

QUALITY_FIELDS = [("MVA_MIN", 0, 3), ("CHI2RPHI_MAX", 4, 4), ("CHI2RZ_MAX", 8, 4), ("BENDCHI2_MAX", 12, 3)]
TRACK_LIMITS = {"D0_MAX": 13, "RINV_MAX": 15}

# One-unit changes of the reset values that no input can show, checked by reset_values_unseen
UNSEEN_CHANGES = ["D0_MAX+1", "RINV_MAX+1", "RMIN_SQ+1", "RMIN_SQ-1", "RMAX_SQ-1", "S_MIN+1", "S_MIN-1"]


def one_unit_changes(cfg):
    """Every set one unit away from cfg in one register, or in one field of QUALITY, within its width."""
    changes = {}
    for name in model.CONFIG_NAMES:
        fields = QUALITY_FIELDS if name == "QUALITY" else [(name, 0, model.CONFIG_MASK[name].bit_length())]
        for label, low, width in fields:
            value = (cfg[name] >> low) & ((1 << width) - 1)
            for step in (1, -1):
                if 0 <= value + step < 1 << width:
                    changed = cfg[name] & ~(((1 << width) - 1) << low) | (value + step) << low
                    changes["%s%+d" % (label, step)] = dict(cfg, **{name: changed})
    return changes


def reset_values_unseen(cfg):
    """Check that each change in UNSEEN_CHANGES decides every input alike under the reset values cfg.

    D0_MAX and RINV_MAX hold the largest magnitude that their signed fields can carry (d0 = -4096 and
    rinv = -16384), so one unit more passes the same tracks. SIN takes no value at S_MIN - 1 or S_MIN, so
    sin >= S_MIN - 1, S_MIN or S_MIN + 1 decide every pair alike. The square root of RMAX_SQ - d0^2 is the
    same for RMAX_SQ - 1 at every candidate |d0|, and d0^2 stays within both. The lower bound L of
    RMIN_SQ + 1 or - 1 differs only where the reset value gives L = 0 and the other 1, and there no pair that
    meets the sign rule and S_MIN has 0 < |Ni| < Sm, so no verdict changes.
    """
    changes = one_unit_changes(cfg)
    assert set(UNSEEN_CHANGES) <= set(changes), set(UNSEEN_CHANGES) - set(changes)
    for name, width in TRACK_LIMITS.items():
        assert cfg[name] >= 1 << (width - 1), (name, "a track can lie beyond the reset value")
    assert not any(cfg["S_MIN"] - 1 <= s <= cfg["S_MIN"] for s in model.SIN_TABLE), "SIN takes S_MIN - 1 or S_MIN"
    reach = range(cfg["D0_DISP"], 2048)
    bound = cfg["RMAX_SQ"] - 1
    for d0 in reach:
        square = d0 * d0
        assert (square <= bound) == (square <= cfg["RMAX_SQ"]), ("RMAX_SQ", d0)
        if square <= bound:
            assert math.isqrt(bound - square) == math.isqrt(cfg["RMAX_SQ"] - square), ("RMAX_SQ", d0)
    for bound in (cfg["RMIN_SQ"] + 1, cfg["RMIN_SQ"] - 1):
        for d0 in reach:
            ours = math.isqrt(max(cfg["RMIN_SQ"] - d0 * d0, 0))
            theirs = math.isqrt(max(bound - d0 * d0, 0))
            if ours == theirs:
                continue
            # only L = 0 against L = 1 is argued; then a verdict changes only for 0 < |Ni| < Sm
            assert {ours, theirs} == {0, 1}, ("RMIN_SQ", d0, ours, theirs)
            for d0_i in (d0, -d0):
                for index, (cos_q, sin_m) in enumerate(zip(model.COS_TABLE, model.SIN_TABLE)):
                    if sin_m < cfg["S_MIN"]:
                        continue
                    near = d0_i * cos_q // 1024
                    for d0_j in range(near - 1, near + 3):
                        if not cfg["D0_DISP"] <= abs(d0_j) <= 2047:
                            continue
                        flight_i = d0_i * cos_q - 1024 * d0_j
                        flight_j = 1024 * d0_i - d0_j * cos_q
                        signs = (flight_i > 0 and flight_j > 0) or (flight_i < 0 and flight_j < 0)
                        assert not (signs and 0 < abs(flight_i) < sin_m), ("RMIN_SQ", d0_i, d0_j, index)


def bound_track(rng, cfg, azimuth_bin, d0=None, **fields):
    """A track in azimuth_bin that passes every cut of cfg, with the given fields; a candidate unless d0 says."""
    if d0 is None:
        d0 = rng.randint(cfg["D0_DISP"], 2047) * rng.choice((1, -1))
    values = model.unpack_track(track(rng, cfg, azimuth_bin * 64 + rng.randrange(64), d0))
    values.update(fields)
    return model.pack_track(**values)


def cut_bound_frame(run, cfg, count=4):
    """Tracks at the limit of every cut in the edge bins: |d0| = D0_MAX, |rinv| = RINV_MAX, mva = MVA_MIN and
    each chi-square at its maximum, count of each, so that one unit less drops them from the histogram that the
    west halo word carries and the candidates from the candidate count."""
    rng = run.rng
    quality = cfg["QUALITY"]
    assert cfg["D0_MAX"] == 4096 and cfg["RINV_MAX"] == 16384, "the frame is built for the reset limits"
    words = []
    for _ in range(count):
        words.append(bound_track(rng, cfg, rng.randrange(2), d0=-4096))
        words.append(bound_track(rng, cfg, rng.randrange(2), rinv=-16384))
        words.append(bound_track(rng, cfg, rng.randrange(2), mva=quality & 7))
        words.append(bound_track(rng, cfg, rng.randrange(2), chi2rphi=(quality >> 4) & 0xF))
        words.append(bound_track(rng, cfg, rng.randrange(2), chi2rz=(quality >> 8) & 0xF))
        words.append(bound_track(rng, cfg, rng.randrange(2), bendchi2=(quality >> 12) & 7))
    return run.frame(33, run.spread(words, 33), halo=(0, 0))


def ring_bound_frame(run, cfg):
    """Prompt tracks in the edge bins with |tanl| at each ETA bound and one unit below it, both signs, so that a
    bound one unit higher or lower moves two tracks to the next ring. No track is a candidate, so the frame has
    no passing pair."""
    rng = run.rng
    words = []
    for name in ("ETA_B0", "ETA_B1", "ETA_B2"):
        for magnitude in (cfg[name], cfg[name] - 1):
            for sign in (1, -1):
                d0 = rng.randint(0, cfg["D0_DISP"] - 1) * rng.choice((1, -1))
                words.append(bound_track(rng, cfg, rng.randrange(2), d0=d0, tanl=sign * magnitude))
    return run.frame(33, run.spread(words, 33), halo=(0, 0))


def pair_at_window(run, cfg, gap, z_centre):
    """Two candidates from one vertex, z0 gap apart around z_centre, that pass the pair test in either order
    when the z window takes them in and fail it when it does not."""
    rng = run.rng
    for _ in range(200):
        vertex = random_vertex(rng)
        first, second = vertex_track(rng, cfg, vertex), vertex_track(rng, cfg, vertex)
        if first is None or second is None:
            continue
        words = []
        for word, z0 in ((first, z_centre - gap // 2), (second, z_centre - gap // 2 + gap)):
            values = model.unpack_track(word)
            values["z0"] = z0
            words.append(model.pack_track(**values))
        pair = [model.select_track(word, 0, cfg).candidate for word in words]
        wide = dict(cfg, Z_WINDOW=gap)
        narrow = dict(cfg, Z_WINDOW=gap - 1)
        if all(model.pair_passes(i, j, wide) and not model.pair_passes(i, j, narrow)
               for i, j in (pair, pair[::-1])):
            return words
    raise AssertionError((run.name, "no pair for a z gap of", gap))


def window_bound_frame(run, cfg):
    """A pair with a z0 gap of Z_WINDOW, which passes, and one of Z_WINDOW + 1, which fails, far apart in z, so
    that the pass count is 1 and one unit more or less of Z_WINDOW makes it 2 or 0. One pass is also VTX_COUNT
    at its reset value."""
    words = pair_at_window(run, cfg, cfg["Z_WINDOW"], -1000) + pair_at_window(run, cfg, cfg["Z_WINDOW"] + 1, 1000)
    return run.frame(33, run.spread(words, 33), halo=(0, 0))


def threshold_bound_frame(run, cfg, fields):
    """A west halo word of THR - 1 counts in each field and a track in the edge bin for each field in fields, so
    that the window of bin 0 sums to THR in those fields, which fire, and to THR - 1 in the others, which do
    not. The halo word splits the counts over its two bins."""
    rng = run.rng
    lower, upper = [], []
    for f in range(8):
        total = cfg["THR%d" % f] - 1
        lower.append(total // 2)
        upper.append(total - total // 2)
    words = []
    for f in fields:
        ring, displaced = divmod(f, 2)
        d0 = None if displaced else rng.randint(0, cfg["D0_DISP"] - 1) * rng.choice((1, -1))
        values = model.unpack_track(bound_track(rng, cfg, 0, d0=d0))
        values["tanl"] = tanl_for_ring(rng, cfg, ring)
        words.append(model.pack_track(**values))
    return run.frame(33, run.spread(words, 33), halo=(model.pack_halo(lower, upper), 0))


def held_to_bounds(run, index, first, end):
    """Check at the end that every one-unit change of set index, but those in UNSEEN_CHANGES, changes the word or
    a halo output of some crossing that opens from first to before end, all of which are decided before the
    next commit."""
    cfg = run.configs[index]
    reset_values_unseen(cfg)

    def check(crossings):
        window = [c for c in crossings if first <= c.first < end]
        following = [start for start in run.commit_starts if start >= first]
        assert all(not c.decision_lost for c in window), (run.name, "a decision lost from", first)
        assert not following or all(c.decision_cycle < min(following) for c in window), \
            (run.name, "a commit before the decisions from", first)
        unseen = []
        for label, changed in one_unit_changes(cfg).items():
            outputs = []
            for c in window:
                result = model.evaluate_crossing(c.number, c.tracks, changed, c.halo_west, c.halo_east, c.slot,
                                                 c.frame_error, c.fresh, testers)
                expected = c.results[index]
                outputs.append((result.word, result.east_out, result.west_out) !=
                               (expected.word, expected.east_out, expected.west_out))
            if not any(outputs):
                unseen.append(label)
        assert sorted(unseen) == sorted(UNSEEN_CHANGES), (run.name, "one-unit changes not shown", unseen)
    run.checks.append(check)


def reset_value_frames(run, cfg):
    """Frames under the reset values that hold each of them to its bound."""
    first = run.now
    displacement_bound_frame(run, cfg)
    cut_bound_frame(run, cfg)
    ring_bound_frame(run, cfg)
    window_bound_frame(run, cfg)
    threshold_bound_frame(run, cfg, (0, 2, 4, 6))
    threshold_bound_frame(run, cfg, (1, 3, 5, 7))
    run.traffic(cfg)
    held_to_bounds(run, run.configs.index(cfg), first, run.now)


def run_reset_bound():
    # set A's bound differs from the reset value, so the frames at the bound also show which set cut them
    cfg_a = config(D0_DISP=0x0C0, THR0=0x008, VTX_COUNT=0x03, S_MIN=0x030)
    cfg_b = config()
    run = Run("reset_bound", 115, cfg_a, cfg_b)

    for _ in range(3):
        run.traffic(cfg_a)

    # both resets together, then frames under the reset values at their bounds
    run.reach_safe_reset(cfg_a)
    run.both(cfg_a)
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.traffic(cfg_b)
    reset_value_frames(run, cfg_b)

    # A committed and in force, its bound frame, then both resets with rst_n released one pclk cycle before
    # presetn and asserted again in the first pclk cycle out of reset, and the frames under the reset values
    run.write_set(0)
    run.commit(named_set=0)
    run.settle(cfg_a)
    displacement_bound_frame(run, cfg_a)
    run.traffic(cfg_a)
    run.wait_apb()
    run.reach_safe_reset(cfg_a)
    run.both(cfg_a, split=True)
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.traffic(cfg_b)
    reset_value_frames(run, cfg_b)
    return run


# a COMMIT write whose setup edge finds the block ready and whose access edge finds rst_n asserted

APB_SAMPLE_NS = 1.0
CUT_MARGIN_NS = 1.0
CUT_REPEATS = 5
CUT_SEEN = 2
CUT_SETTLE_FRAMES = 3


def cut_offset():
    """Periods served, clocks from a COMMIT write's event to rst_n, and the width of the blind pclk phases.

    The bench starts an access 1 ns after the first pclk edge after its event, so the edge that ends the setup
    phase comes 10 to 20 ns after the event, and the master samples apb_pready and apb_pslverr APB_SAMPLE_NS
    before the next edge, 19 to 29 ns after the event. rst_n falls a quarter period after its clock edge. The
    offset is the largest that has rst_n low CUT_MARGIN_NS before the earliest sample at every period served,
    so the access always ends with apb_pslverr. rst_n then falls after the setup edge unless the first pclk
    edge comes more than its delay less one pclk cycle after the event: those phases are blind.
    """
    periods = [period for period in BENCH_PERIODS if math.ceil(PCLK_NS / period) == PCLK]
    assert periods, "no bench period for %d clocks per pclk cycle" % PCLK
    latest = 2 * PCLK_NS - APB_SAMPLE_NS - CUT_MARGIN_NS
    clocks = max(k for k in range(1, 4 * PCLK) if all(k * period + period / 4 <= latest for period in periods))
    blind = {period: 2 * PCLK_NS - (clocks * period + period / 4) for period in periods}
    assert all(width < PCLK_NS / 2 for width in blind.values()), blind
    return periods, clocks, blind


def run_reset_commit():
    # the frames after a reload show which set was reloaded
    cfg_a, cfg_b = distinct_sets()
    run = Run("reset_commit", 116, cfg_a, cfg_b)
    periods, clocks, blind = cut_offset()
    anchors = []

    for _ in range(3):
        run.traffic(cfg_a)

    # set B in the working registers, not committed
    run.write_set(1)
    run.read("THR1")
    for _ in range(2):
        run.traffic(cfg_a)

    # Each time a COMMIT write while idle, then rst_n asserted between the edge that ends its setup phase and the
    # one that ends its access phase. The write must end with apb_pslverr and decide nothing, so the reload after
    # rst_n brings back A and not B, which the working registers hold.
    for _ in range(CUT_REPEATS):
        run.wait_apb(PCLK + clocks)
        cycle = cut_point(run, cfg_a, clocks, periods, anchors)
        run.error_access(model.ADDR_COMMIT, write=True, data=1, cycle=cycle - clocks)
        run.event(KIND_RESET, RESET_LENGTH, 0, cycle)
        run.switches.append((cycle, "reset"))
        end = cycle + RESET_LENGTH + READY_AFTER_RESET
        run.rst_windows.append((cycle, end))
        run.handshake_end = max(run.handshake_end, end)
        run.reset_window_stimulus(RESET_LENGTH, cfg_a)
        run.wait_ready()
        run.read_status(model.ADDR_COMMIT, 0x2)
        run.read("THR1")
        first = run.now
        for _ in range(CUT_SETTLE_FRAMES):
            run.traffic(cfg_a)
        sets_differ_between(run, first, run.now)

    # the pclk phases of the accesses lie apart, so that at every period served and any pclk phase at the start
    # of the run, at least CUT_SEEN of them have rst_n fall after the setup edge
    for period in periods:
        seen = cut_coverage(anchors, period, blind[period])
        assert seen >= CUT_SEEN, (run.name, period, seen)

    # a clean commit then brings B into force
    run.wait_apb()
    run.commit()
    run.settle(cfg_b)
    return run


def cut_coverage(anchors, period, blind, step=0.001):
    """The fewest accesses whose rst_n falls after the setup edge, over every offset of the pclk edges.

    An access is blind when the first pclk edge comes within blind ns before the end of the pclk cycle that
    follows its event.
    """
    fewest = len(anchors)
    for offset in range(int(PCLK_NS / step)):
        seen = 0
        for anchor in anchors:
            delay = (offset * step - anchor * period) % PCLK_NS
            seen += delay < PCLK_NS - blind
        fewest = min(fewest, seen)
    return fewest


def cut_point(run, cfg, clocks, periods, anchors):
    """Open a frame and extend it to a clock that is safe for rst_n, then idle up to PCLK clocks to the safe
    clock whose access event, clocks before it, lands farthest from the pclk phases used before."""
    run.reach_safe_reset(cfg)
    cycle = spread_reset_point(run, periods, anchors, -clocks)
    assert cycle - clocks >= max(run.apb_free, run.handshake_end), (run.name, "the bench queue is not free")
    return cycle


# vertex cases: pass or fail decided by the geometry

def vertex_pair_geometry(radius, azimuth, phi_codes, z_values, cfg):
    """True when the two tracks through the vertex meet the pair conditions."""
    x = radius * math.cos(azimuth)
    y = radius * math.sin(azimuth)
    phis = [code * SECTOR / 4096 for code in phi_codes]
    flights = [x * math.cos(phi) + y * math.sin(phi) for phi in phis]
    angle = abs(phis[1] - phis[0])
    return (all(t > 0 for t in flights)
            and math.sqrt(cfg["RMIN_SQ"]) <= radius <= math.sqrt(cfg["RMAX_SQ"])
            and 1024 * math.sin(angle) >= cfg["S_MIN"]
            and abs(z_values[0] - z_values[1]) <= cfg["Z_WINDOW"])


def vertex_pair_words(rng, cfg, radius, azimuth, phi_codes, z_values):
    x = radius * math.cos(azimuth)
    y = radius * math.sin(azimuth)
    words = []
    for code, z in zip(phi_codes, z_values):
        phi = code * SECTOR / 4096
        d0 = round(y * math.cos(phi) - x * math.sin(phi))
        words.append(track(rng, cfg, code, d0, z0=z))
    return words


def vertex_cases(cfg):
    r_min = math.sqrt(cfg["RMIN_SQ"])
    r_max = math.sqrt(cfg["RMAX_SQ"])
    cases = []

    def add(radius, azimuth_deg, first_code, gap_code, z_values=(100, 110)):
        azimuth = math.radians(azimuth_deg)
        cases.append((radius, azimuth, (first_code, first_code + gap_code), z_values))

    # around R_min and R_max, ahead of both tracks, with each angle at the centre of a table entry
    for bound in (r_min, r_max):
        for factor in (0.80, 0.95, 0.99, 0.995, 1.005, 1.01, 1.05, 1.20):
            add(bound * factor, 62, 700, 1040)
            add(bound * factor, 45, 2600, -944)

    # behind both, and behind one of them
    add(15 * MM, 215, 300, 1200)
    add(15 * MM, 230, 300, 1200)
    add(15 * MM, 110, 100, 3376)
    add(15 * MM, -60, 3000, 848)

    # nearly parallel tracks against S_MIN, and the z window
    add(15 * MM, 40, 1200, 48)
    add(15 * MM, 40, 1200, 336)
    add(15 * MM, 40, 1200, 400)
    add(15 * MM, 40, 1600, -400)
    add(15 * MM, 50, 900, 1040, (0, 32))
    add(15 * MM, 50, 900, 1040, (0, 33))
    add(15 * MM, 50, 900, 1040, (-1000, -968))
    return cases


def run_vertex():
    cfg_a = base_config(D0_DISP=0x040, RMIN_SQ=(10 * MM) ** 2, RMAX_SQ=(20 * MM) ** 2, S_MIN=0x040,
                        Z_WINDOW=32, VTX_COUNT=1)
    cfg_b = base_config(D0_DISP=0x040, RMIN_SQ=(12 * MM) ** 2, RMAX_SQ=(18 * MM) ** 2, S_MIN=0x080,
                        Z_WINDOW=32, VTX_COUNT=1)
    run = Run("vertex", 110, cfg_a, cfg_b)
    rng = run.rng
    run.expected_pairs = []
    for index, (radius, azimuth, codes, z_values) in enumerate(vertex_cases(cfg_a)):
        words = vertex_pair_words(rng, cfg_a, radius, azimuth, codes, z_values)
        expected = vertex_pair_geometry(radius, azimuth, codes, z_values, cfg_a)
        candidates = [model.select_track(word, 0, cfg_a).candidate for word in words]
        assert None not in candidates, ("vertex case without two candidates", index)
        verdict = model.pair_passes(candidates[0], candidates[1], cfg_a)
        assert verdict == expected, ("model and geometry disagree", index, radius / MM, verdict, expected)
        run.expected_pairs.append(int(expected))
        if index % 2:
            slots = {(3, 1): words[0], (3, 2): words[1]}
        else:
            slots = {(5, 3): words[0], (20, 0): words[1]}
        run.frame(33, slots)

    # one pair at the R_min edge whose verdict depends on which track is track i
    first = track(rng, cfg_a, 1552, 318, z0=0)
    second = track(rng, cfg_a, 2267, 248, z0=0)
    for words, expected in (((first, second), 0), ((second, first), 1)):
        run.expected_pairs.append(expected)
        run.frame(33, {(7, 0): words[0], (7, 3): words[1]})
    return run


# bound cases: pairs that one compare decides, a chosen number of units inside or outside its bound

BOUND_KINDS = ("lower", "upper", "ahead_j")
BOUND_CROSSINGS = 200


def candidate_terms(cfg):
    """L and U of every d0 that makes a pair candidate under cfg."""
    rng = random.Random(0)
    terms = {}
    for d0 in range(-2048, 2048):
        selection = model.select_track(track(rng, cfg, 0, d0), 0, cfg)
        if selection is not None and selection.candidate is not None:
            terms[d0] = (selection.candidate.low, selection.candidate.high)
    return terms


def bound_pair(rng, cfg, terms, kind, inside, bits):
    """phi0 and d0 of tracks i and j whose pair test turns on one compare.

    The margin is sign Ni - max(L Sm, 1) for the lower bound, U Sm - sign Ni for the upper bound and
    sign Nj - 1 for the flight of track j, S being the sign of dphi. It lies in [0, 2^bits) for a pair
    inside and in [-2^bits, 0) for one outside, and every other condition of the pair test holds.
    """
    low, high = (0, (1 << bits) - 1) if inside else (-(1 << bits), -1)
    smallest = min(index for index in range(128) if model.SIN_TABLE[index] >= cfg["S_MIN"])
    d0_values = list(terms)
    while True:
        index = rng.randint(smallest, 127)
        cos_q = model.COS_TABLE[index]
        sin_m = model.SIN_TABLE[index]
        sign = rng.choice((1, -1))
        first = rng.randrange(len(d0_values))
        for d0_i in d0_values[first:first + 256]:
            lower, upper = terms[d0_i]
            floor = lower * sin_m or 1
            ceiling = upper * sin_m

            # Ni moves in steps of 1024 with d0_j and Nj in steps of Cq, so the first value in the
            # window with the right residue is taken
            if kind == "ahead_j":
                base, step, window = sign * 1024 * d0_i, cos_q, (1 + low, 1 + high)
            elif kind == "lower":
                base, step, window = sign * d0_i * cos_q, 1024, (floor + low, floor + high)
            else:
                base, step, window = sign * d0_i * cos_q, 1024, (ceiling - high, ceiling - low)
            value = window[0] + (base - window[0]) % step
            if value > window[1]:
                continue
            d0_j = sign * (base - value) // step
            if d0_j not in terms:
                continue

            flight_i = sign * (d0_i * cos_q - 1024 * d0_j)
            flight_j = sign * (1024 * d0_i - d0_j * cos_q)
            holds = {"lower": flight_i >= floor, "upper": flight_i <= ceiling, "ahead_j": flight_j >= 1}
            if not all(ok for name, ok in holds.items() if name != kind):
                continue

            angle = 32 * index + rng.randrange(32)
            start = rng.randrange(4096 - angle)
            phi_i, phi_j = (start, start + angle) if sign > 0 else (start + angle, start)
            margin = {"lower": flight_i - floor, "upper": ceiling - flight_i, "ahead_j": flight_j - 1}[kind]
            return (phi_i, d0_i), (phi_j, d0_j), margin


def run_bounds():
    cfg_a = base_config(D0_MAX=0x0FFF, D0_DISP=0x020, RMIN_SQ=1600 ** 2, RMAX_SQ=2047 ** 2, S_MIN=0x010,
                        Z_WINDOW=24, VTX_COUNT=10)
    cfg_b = base_config(D0_MAX=0x0FFF, D0_DISP=0x020, RMIN_SQ=300 ** 2, RMAX_SQ=1000 ** 2, S_MIN=0x010,
                        Z_WINDOW=24, VTX_COUNT=10)
    run = Run("bounds", 113, cfg_a, cfg_b)
    rng = run.rng
    terms = candidate_terms(cfg_a)
    count = 4 * testers
    schedule = model.slot_schedule(count, 33, testers)
    run.bound_pairs = []

    # Each clock of a circle task tests every track once, one pair on each tester. One clock of
    # each of the two circle tasks carries designed pairs, and every pair has its own z level, so
    # the other pairs of the crossing fail the z window.
    spacing = 3 * cfg_a["Z_WINDOW"]
    levels = range(-2000, 2000 - spacing, spacing)
    for crossing in range(BOUND_CROSSINGS):
        clocks = (rng.randrange(2 * testers - 1), rng.randrange(2 * testers - 1, min(33, 4 * testers - 2)))
        tests = [test for clock in clocks for test in schedule[clock]]
        heights = rng.sample(levels, len(tests))
        words = [None] * count
        for (tester, i, j), z0 in zip(tests, heights):
            kind = rng.choice(BOUND_KINDS)
            inside = rng.random() < 0.5
            # small margins are drawn more often, because they show an error of any size
            bits = rng.randint(0, rng.randint(0, 14))
            (phi_i, d0_i), (phi_j, d0_j), margin = bound_pair(rng, cfg_a, terms, kind, inside, bits)
            words[i] = track(rng, cfg_a, phi_i, d0_i, z0=z0)
            z_offset = rng.randint(-cfg_a["Z_WINDOW"], cfg_a["Z_WINDOW"])
            words[j] = track(rng, cfg_a, phi_j, d0_j, z0=z0 + z_offset)
            pair = [model.select_track(word, 0, cfg_a).candidate for word in (words[i], words[j])]
            assert model.pair_passes(pair[0], pair[1], cfg_a) == inside, ("bound pair", kind, inside, margin)
            run.bound_pairs.append((crossing, tester, kind, margin))
        assert None not in words
        run.frame(33, run.spread(words, 33))
    return run


def random_config(rng):
    values = dict(D0_MAX=rng.randint(0x600, 0x1FFF), RINV_MAX=rng.randint(0x1000, 0x7FFF),
                  QUALITY=rng.randint(0, 3) | rng.randint(8, 15) << 4 | rng.randint(8, 15) << 8
                  | rng.randint(4, 7) << 12,
                  D0_DISP=rng.randint(0x20, 0x200))
    boundaries = sorted(rng.randint(0x200, 0x7000) for _ in range(3))
    values.update(ETA_B0=boundaries[0], ETA_B1=boundaries[1], ETA_B2=boundaries[2])
    r_min = rng.randint(0, 12 * MM)
    r_max = rng.randint(max(r_min, 10 * MM), 2047)
    values.update(RMIN_SQ=r_min * r_min, RMAX_SQ=r_max * r_max, S_MIN=rng.randint(0, 0x100),
                  Z_WINDOW=rng.randint(0, 0x200), VTX_COUNT=rng.randint(0, 12))
    values.update({"THR%d" % f: rng.randint(1, 12) for f in range(8)})
    return config(**values)


def run_random():
    rng = random.Random(111)
    cfg_a = random_config(rng)
    cfg_b = random_config(rng)
    run = Run("random", 112, cfg_a, cfg_b)
    rng = run.rng
    for index in range(40):
        cfg = (cfg_a, cfg_b)[run.target]
        if index in (5, 20):
            run.write_set(run.target ^ 1)
            run.commit(cycle=run.now + rng.randrange(33))
        length = 34 if rng.random() < 0.3 else 33
        words = []
        vertex = random_vertex(rng)
        for _ in range(rng.randint(0, 40)):
            word = vertex_track(rng, cfg, vertex) if rng.random() < 0.5 else None
            words.append(word if word is not None else candidate_track(rng, cfg))
        words += [prompt_track(rng, cfg) for _ in range(rng.randint(0, 40))]
        words += [failing_track(rng, cfg) for _ in range(rng.randint(0, 10))]
        words += [model.pack_track(**{name: rng.getrandbits(width) for name, (_, width, _) in
                                      model.TRACK_FIELDS.items()}) for _ in range(rng.randint(0, 10))]
        rng.shuffle(words)
        slots = run.spread(words, length)
        for k in range(length):
            for lane in range(4):
                if (k, lane) not in slots and rng.random() < 0.1:
                    slots[(k, lane)] = LinkIdle(rng.getrandbits(96))
        west = random_halo_word(rng) if rng.random() > 0.1 else None
        east = random_halo_word(rng) if rng.random() > 0.1 else None
        run.frame(length, slots, halo=(west, east))
        if rng.random() < 0.1:
            run.idle(rng.randint(1, 40))
    run.settle((cfg_a, cfg_b)[run.target])
    return run


RUNS = [run_workload, run_frame34, run_counts, run_hist, run_framing, run_commit, run_reset_clk,
        run_reset_apb, run_reset_both, run_reset_order, run_reset_bound, run_reset_commit, run_vertex, run_bounds,
        run_random]


def main():
    global testers
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench.")
    parser.add_argument("--testers", type=int, default=model.TESTERS, help="tester count T of the RTL")
    testers = parser.parse_args().testers
    for build in RUNS:
        run = build()
        crossings = run.finish()
        run.write_files(crossings)
        tests = [c.results[0].tests for c in crossings[1:] if not c.decision_lost]
        print("%-11s %6d clocks %4d crossings %3d events  tests %d..%d" % (
            run.name, run.now, len(crossings), len(run.events), min(tests), max(tests)))


if __name__ == "__main__":
    main()
