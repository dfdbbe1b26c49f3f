import argparse
import collections
import importlib
import importlib.util
import os
import sys

FRAME = 35
METAL_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "metal", "cases.py")

model = None
gen = None


def load_model(folder):
    global model, gen
    sys.path.insert(0, os.path.abspath(folder))
    model = importlib.import_module("dtt_model")
    gen = importlib.import_module("gen_cases")
    assert gen.model is model, "generator and model from different folders"
    assert model.REVISION == 4 and model.FRAME_MAX == FRAME, "model in %s is not the fast one" % folder


# stimulus

class Schedule:
    """Cycles of trk_bx_start, counted from where the schedule begins."""

    def __init__(self, cycle):
        self.cycle = cycle
        self.starts = []

    def frames(self, count, length):
        for _ in range(count):
            self.starts.append(self.cycle)
            self.cycle += length

    def extra(self, clock):
        """A start in the given clock of the frame that opens at the current cycle."""
        self.starts.append(self.cycle + clock - 1)


def marked_clocks(run, cfg, starts, end):
    """Every clock carries a candidate in lane 0 that marks its clock, so a clock given to the wrong frame
    shows in the candidate count and the histogram, and often one more track on another lane."""
    rng = run.rng
    start_set = set(starts)
    for cycle in range(run.now, end):
        words = [gen.binned_track(rng, cfg, cycle % 64, 1), None, None, None]
        roll = rng.random()
        if roll < 0.35:
            words[1 + rng.randrange(3)] = gen.candidate_track(rng, cfg)
        elif roll < 0.7:
            words[1 + rng.randrange(3)] = gen.prompt_track(rng, cfg)
        run.stimulus.append((cycle in start_set, words))


def traffic(run, cfg, length=FRAME):
    """A frame with tracks in every clock up to its last, the 34th and 35th included."""
    rng = run.rng
    words = []
    vertex = gen.random_vertex(rng)
    for _ in range(rng.randint(8, 30)):
        word = gen.vertex_track(rng, cfg, vertex) if rng.random() < 0.6 else None
        words.append(word if word is not None else gen.candidate_track(rng, cfg))
    words += [gen.prompt_track(rng, cfg) for _ in range(rng.randint(4, 16))]
    words += [gen.failing_track(rng, cfg) for _ in range(rng.randint(1, 4))]
    rng.shuffle(words)
    slots = run.spread(words, length)
    slots[(length - 1, rng.randrange(4))] = gen.candidate_track(rng, cfg)
    return run.frame(length, slots)


def reach_reset_point(run, cfg, clock):
    """Back-to-back frames of 35 clocks, cut by a reset at the first safe clock at or after the given clock of
    a frame, with the bench queue free."""
    rng = run.rng
    earliest = run.apb_free + gen.PCLK
    k = 0
    while True:
        position = k % FRAME
        words = [gen.candidate_track(rng, cfg) if rng.random() < 0.5 else None,
                 gen.prompt_track(rng, cfg) if rng.random() < 0.4 else None,
                 gen.candidate_track(rng, cfg) if rng.random() < 0.3 else None,
                 gen.failing_track(rng, cfg) if rng.random() < 0.2 else None]
        run.stimulus.append((position == 0, words))
        k += 1
        if k >= FRAME + clock - 1 and run.now >= earliest and run.safe_for_reset(run.now):
            return k % FRAME + 1


def first_clock_after_reset(run, cfg, release):
    """A start with a word on every link in the first clock after rst_n rises, and two more before the reload
    can have arrived, all of which must be ignored."""
    ignored = (release, release + 1, release + 9)
    run.ignored_starts.update(ignored)
    for cycle in range(run.now, release + 13):
        words = [gen.candidate_track(run.rng, cfg) for _ in range(4)]
        run.stimulus.append((cycle in ignored, words))


def settle_traffic(run, cfg):
    while run.now < run.commit_starts[-1] + gen.SWITCH_SEEN:
        traffic(run, cfg)
    traffic(run, cfg)


# runs

def run_fast_framing():
    cfg_a = gen.base_config(VTX_COUNT=2)
    cfg_b = gen.base_config(VTX_COUNT=4, THR0=2, THR1=3)
    run = gen.Run("fast_framing", 171, cfg_a, cfg_b)
    run.read_address(model.ADDR_ID, model.id_value(gen.testers), cycle=0)

    schedule = Schedule(run.now)
    schedule.frames(4, 35)

    # every length after every length
    for length in (35, 35, 33, 33, 34, 34, 35, 34, 33, 35):
        schedule.frames(1, length)

    # an ignored start in each clock from the 2nd to the 33rd, the frame closed in its 34th, 35th or 36th
    for clock in range(2, 34):
        schedule.extra(clock)
        schedule.frames(1, 33 + clock % 3)

    # two ignored starts, and an ignored start next to the accepted one
    schedule.extra(2)
    schedule.extra(20)
    schedule.frames(1, 35)
    schedule.extra(33)
    schedule.frames(1, 33)

    # No start in the 34th to 36th clock closes the frame at 35 clocks with an error. The words of the 36th
    # clock are discarded, and a start in the 37th clock opens a frame from idle.
    schedule.frames(1, 36)
    schedule.frames(1, 35)
    schedule.frames(1, 36 + 20)
    schedule.frames(2, 35)

    # A start one or two clocks ahead of a 35-clock schedule closes its frame at 34 or 33 clocks. The true
    # start is ignored, and the next one falls in the 37th or 38th clock, after the timeout.
    for early in (1, 2):
        schedule.frames(1, 35 - early)
        schedule.extra(1 + early)
        schedule.frames(1, 35 + early)
        schedule.frames(3, 35)

    # a missing start: the frame before times out, and the clocks of the missing one are discarded
    schedule.frames(1, 2 * 35)
    schedule.frames(3, 35)

    # starts two clocks apart
    schedule.extra(3)
    schedule.frames(2, 35)
    marked_clocks(run, cfg_a, schedule.starts, schedule.cycle)

    # Frames that open from idle in the clock of the decision word before them, on the copy of set A, then an
    # idle commit that must find that copy drained, and the status registers
    gen.starts_at_decision(run, cfg_a)
    run.write_set(1)
    run.idle(90)
    commit_cycle = run.commit()
    run.read_status(model.ADDR_COMMIT, 0x2)
    run.read_status(model.ADDR_STAT_XINGS, gen.stat_xings(commit_cycle))
    run.read_status(model.ADDR_STAT_ERRORS, gen.stat_errors(commit_cycle))
    run.wait_apb()
    traffic(run, cfg_b)

    # the same on the copy of set B, and a commit back to set A in 35-clock traffic
    gen.starts_at_decision(run, cfg_b)
    run.write_set(0)
    run.commit()
    run.read_status(model.ADDR_COMMIT, 0x2)
    settle_traffic(run, cfg_a)
    return run


def run_fast_reset():
    cfg_a, cfg_b = gen.reset_pair_configs()
    run = gen.Run("fast_reset", 172, cfg_a, cfg_b)
    rng = run.rng
    run.reset_clocks = collections.Counter()
    for _ in range(4):
        traffic(run, cfg_a)

    # rst_n alone at minimum length, in a random clock of a frame, after uncommitted writes
    run.write("THR0", 0x00C)
    for _ in range(3):
        traffic(run, cfg_a)
        clock = reach_reset_point(run, cfg_a, rng.randrange(1, FRAME + 1))
        run.reset_clocks["rst_n in clock %d" % clock] += 1
        release = run.rst(cfg_a) + gen.RESET_LENGTH

        # a commit in the first clock after it gets pslverr, and reads follow it
        first_clock_after_reset(run, cfg_a, release)
        run.error_access(model.ADDR_COMMIT, write=True, data=1, cycle=release)
        run.read("THR0")
        run.wait_ready()
        for _ in range(3):
            traffic(run, cfg_a)
    run.write("THR0", cfg_a["THR0"])

    # presetn alone at minimum length in traffic, reads in its first pclk cycle after, and last a commit of the
    # reset working registers, which are set B
    for index in range(3):
        run.wait_apb()
        traffic(run, cfg_a)
        traffic(run, cfg_a)
        back = rng.randrange(1, FRAME + 1)
        run.reset_clocks["presetn in clock %d" % (FRAME + 1 - back)] += 1
        run.preset(cycle=run.now - back)
        run.read("THR0")
        run.read("S_MIN")
        traffic(run, cfg_a)
        traffic(run, cfg_a)
        run.read_status(model.ADDR_COMMIT, 0x2)
        traffic(run, cfg_a)
        if index < 2:
            run.wait_apb()
            run.write_set(0)
            traffic(run, cfg_a)
    run.wait_apb()
    run.commit(named_set=1)
    settle_traffic(run, cfg_a)

    # rst_n alone late in a commit of A, while the acknowledge returns
    run.write_set(0)
    traffic(run, cfg_b)
    run.wait_apb()
    run.commit()
    for _ in range(3):
        traffic(run, cfg_b)
    run.reach_safe_reset(cfg_b, open_frame=False)
    run.reset_clocks["rst_n late in a commit"] += 1
    release = run.rst(cfg_b) + gen.RESET_LENGTH
    first_clock_after_reset(run, cfg_b, release)
    run.read("THR0", cycle=release)
    run.wait_ready()
    for _ in range(3):
        traffic(run, cfg_a)

    # the status registers show the counters as they were at the reload
    run.read_status(model.ADDR_STAT_XINGS, 0)

    # both resets at minimum length in a random clock of a frame, an access and a start in the first clock
    # after, then set A committed again
    run.wait_apb()
    run.write_set(0)
    run.commit(named_set=0)
    settle_traffic(run, cfg_a)
    for _ in range(3):
        run.wait_apb()
        clock = reach_reset_point(run, cfg_a, rng.randrange(1, FRAME + 1))
        run.reset_clocks["both in clock %d" % clock] += 1
        release = run.both(cfg_a) + gen.RESET_LENGTH
        first_clock_after_reset(run, cfg_a, release)
        run.read("THR0")
        run.wait_ready()
        run.read_status(model.ADDR_COMMIT, 0x2)
        traffic(run, cfg_b)
        run.write_set(0)
        run.commit(named_set=0)
        settle_traffic(run, cfg_a)

    # both resets in a commit handshake, each followed by a clean commit
    for delay in (0, 60, 120):
        run.idle(FRAME + 20)
        run.wait_apb()
        start = run.commit(named_set=0)
        run.idle(max(0, start + gen.APB_ACCESS + gen.PCLK + delay - run.now))
        run.reset_clocks["both %d clocks into a commit" % delay] += 1
        run.both(cfg_a)
        run.wait_ready()
        run.write_set(0)
        start = run.commit(named_set=0)
        run.idle(max(0, start + gen.APB_ACCESS + 5 * gen.PCLK - run.now))
        traffic(run, cfg_a)
        traffic(run, cfg_a)

    # rst_n back low in the first pclk cycle out of both resets, with a COMMIT read in that cycle
    run.wait_apb()
    reach_reset_point(run, cfg_a, rng.randrange(1, FRAME + 1))
    start = run.both(cfg_a, split=True)
    run.read_address(model.ADDR_COMMIT, 0x0, cycle=start + gen.SPLIT_READ)
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    for _ in range(4):
        traffic(run, cfg_b)

    # A commit of the same set while idle takes the counters of the crossings since the resets. Traffic waits
    # for the acknowledge, which would otherwise wait for the frames that open before the capture.
    run.idle(90)
    commit_cycle = run.commit(named_set=1)
    run.read_status(model.ADDR_STAT_XINGS, gen.stat_xings(commit_cycle))
    run.read_status(model.ADDR_STAT_ERRORS, gen.stat_errors(commit_cycle))
    run.wait_apb()
    settle_traffic(run, cfg_b)
    return run


def run_workload35():
    cfg_a = gen.base_config(VTX_COUNT=20)
    cfg_b = gen.base_config(VTX_COUNT=40, S_MIN=0x040)
    run = gen.Run("workload35", 151, cfg_a, cfg_b, figure=True)
    for _ in range(20):
        gen.loaded_frame(run, cfg_a, FRAME)
    return run


# runs of the earlier revisions, retimed under the fast framing

def metal_run():
    spec = importlib.util.spec_from_file_location("metal_cases", METAL_CASES)
    metal = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(metal)
    metal.model = model
    metal.gen = gen
    return metal.run_metal(), metal.check_designed


# checks of what the runs hold

def frame_summary(crossings):
    clean = collections.Counter(c.length for c in crossings if not c.frame_error)
    flagged = collections.Counter(c.length for c in crossings if c.frame_error)
    slots = collections.Counter(c.slot for c in crossings)
    return clean, flagged, slots


def check_fast_framing(run, crossings):
    clean, flagged, slots = frame_summary(crossings)
    assert set(clean) == {33, 34, 35}, clean
    assert set(flagged) == {33, 34, 35}, flagged
    assert set(slots) == {33, 34, 35}, slots
    timeouts = [c for c in crossings if c.frame_error and not run.stimulus[c.last + 1][0]]
    assert all(c.length == FRAME for c in timeouts), [c.first for c in timeouts]
    assert timeouts, "no timeout"
    ignored = {k - c.first + 1 for c in crossings for k in range(c.first + 1, c.last + 1) if run.stimulus[k][0]}
    assert ignored == set(range(2, 34)), sorted(ignored)
    early = [(c.length, following.length) for c, following in zip(crossings, crossings[1:])
             if c.length < FRAME and not c.frame_error and following in timeouts]
    assert {34, 33} <= {length for length, _ in early}, early
    loaded = [c for c in crossings if c.results[0].candidates >= 4 * gen.testers and c.slot == FRAME]
    assert any(c.results[0].tests == gen.testers * FRAME for c in loaded), "no full slot of 35 clocks"
    return "clean lengths %s, flagged lengths %s, slots %s, %d timeouts, starts ignored in clocks %d to %d" % (
        dict(sorted(clean.items())), dict(sorted(flagged.items())), dict(sorted(slots.items())), len(timeouts),
        min(ignored), max(ignored))


def check_fast_reset(run, crossings):
    kinds = collections.Counter(label.split()[0] for label in run.reset_clocks.elements())
    assert kinds["rst_n"] >= 3 and kinds["presetn"] >= 3 and kinds["both"] >= 3, kinds
    assert all(c.length <= FRAME for c in crossings)
    lost = sum(c.decision_lost for c in crossings)
    return "resets %s, %d decisions lost to rst_n" % (
        ", ".join(sorted(run.reset_clocks.elements())), lost)


def check_workload35(run, crossings):
    tests = [c.results[0].tests for c in crossings[1:] if not c.decision_lost]
    assert min(tests) >= gen.testers * FRAME, tests
    assert all(c.length == FRAME and c.slot == FRAME for c in crossings)
    return "tests %d..%d, latency %d" % (min(tests), max(tests),
                                        max(c.decision_cycle - c.last for c in crossings))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the fast revision, in frames of up to "
                                                 "35 clocks.")
    parser.add_argument("--model", required=True, help="folder of the patched model and generator")
    parser.add_argument("--out", help="folder that gets a folder for each committed run")
    parser.add_argument("--workload", help="folder that gets the workload run")
    parser.add_argument("--retimed", help="folder that gets the earlier revisions' runs, retimed for the fast "
                                          "framing")
    parser.add_argument("--testers", type=int, default=None, help="tester count T of the RTL")
    args = parser.parse_args()
    load_model(args.model)
    if args.testers is not None:
        gen.testers = args.testers

    # the generator writes below its CASES folder
    jobs = []
    if args.out:
        jobs += [(args.out, run_fast_framing, check_fast_framing), (args.out, run_fast_reset, check_fast_reset)]
    if args.workload:
        jobs.append((args.workload, run_workload35, check_workload35))
    if args.retimed:
        # the 33-clock workload would print a figure below the fast revision's
        jobs += [(args.retimed, build, None) for build in gen.RUNS if build is not gen.run_workload]
        jobs.append((args.retimed, metal_run, None))
    for folder, build, check in jobs:
        gen.CASES = os.path.abspath(folder)
        run = build()
        if isinstance(run, tuple):
            run, check = run
        crossings = run.finish()
        summary = check(run, crossings) if check else ""
        if not isinstance(summary, str):
            summary = "%d designed crossings" % len(run.designed)
        run.write_files(crossings)
        print("%-12s %6d clocks %4d crossings %3d events  %s" % (
            run.name, run.now, len(crossings), len(run.events), summary))


if __name__ == "__main__":
    main()
