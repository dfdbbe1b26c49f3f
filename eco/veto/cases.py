import argparse
import collections
import importlib
import os
import sys

FRAME = 34
FLAG_BITS = {"frame_error": 35, "timeout": 35, "west": 36, "east": 37, "overflow": 38, "untested": 39}
INCOMPLETE = ("frame_error", "timeout", "west", "east", "overflow")
TRIGGER_BITS = 0xFF << 8 | 1 << 34
ROTATION = [("west",), ("frame_error",), ("east",), ("overflow",), ("west", "east"), ("frame_error", "overflow")]

model = None
gen = None


def load_model(folder):
    global model, gen
    sys.path.insert(0, os.path.abspath(folder))
    model = importlib.import_module("dtt_model")
    gen = importlib.import_module("gen_cases")
    assert gen.model is model, "generator and model from different folders"
    assert model.REVISION == 2 and hasattr(model, "VETO_BIT"), "model in %s has no VETO" % folder


def with_veto(cfg, veto):
    values = dict(cfg)
    values["VTX_COUNT"] = cfg["VTX_COUNT"] & model.VTX_COUNT_MASK | veto << model.VETO_BIT
    return gen.config(**values)


def veto_of(cfg):
    return int(model.veto_enabled(cfg))


# designed crossings

def vertex_words(rng, cfg, count):
    words = []
    while len(words) < count:
        vertex = gen.random_vertex(rng)
        for _ in range(count - len(words)):
            word = gen.vertex_track(rng, cfg, vertex)
            if word is not None:
                words.append(word)
    return words


def designed_frame(run, cfg, flags=(), settled=True, length=FRAME, error_clock=None):
    """A frame with the given flags, whose fire and vertex bits are set when VETO is 0.

    The vertex tracks take the first two clocks, so that they are among the tested candidates, and a
    burst of prompt tracks in one bin sets a fire bit under every threshold of the set.
    """
    rng = run.rng
    open_cfg = with_veto(cfg, 0)
    burst = max(cfg["THR%d" % f] for f in range(8)) + 4
    if "overflow" in flags:
        candidates = model.STORE_LIMIT + 6
    elif "untested" in flags:
        candidates = 30
    else:
        candidates = 12
    zero_halo = model.pack_halo([0] * 8, [0] * 8)

    for _ in range(20):
        early = vertex_words(rng, cfg, 8)
        burst_bin = rng.randrange(64)
        burst_field = 2 * rng.randrange(4)
        later = [gen.candidate_track(rng, cfg) for _ in range(candidates - len(early))]
        later += [gen.binned_track(rng, cfg, burst_bin, burst_field) for _ in range(burst)]
        later += [gen.prompt_track(rng, cfg) for _ in range(rng.randint(0, 6))]
        later += [gen.failing_track(rng, cfg) for _ in range(rng.randint(0, 4))]
        places = [(k, lane) for k in range(2, length) for lane in range(4)]
        slots = dict(zip([(k, lane) for k in range(2) for lane in range(4)], early))
        slots.update(zip(sorted(rng.sample(places, len(later))), later))

        tracks = [(lane, slots[(k, lane)]) for k in range(length) for lane in range(4) if (k, lane) in slots]
        result = model.evaluate_crossing(0, tracks, open_cfg, zero_halo, zero_halo, FRAME, False, False)
        if result.word >> 8 & 0xFF and result.word >> 34 & 1 and result.candidates == candidates:
            break
    else:
        raise AssertionError((run.name, "no frame with fire and vertex bits for", flags))

    west = None if "west" in flags else gen.random_halo_word(rng)
    east = None if "east" in flags else gen.random_halo_word(rng)
    first = run.frame(length, slots, halo=(west, east))

    # an ignored start inside the frame sets its frame error flag
    if "frame_error" in flags:
        cycle = first + (rng.randint(1, length - 2) if error_clock is None else error_clock)
        run.stimulus[cycle] = (True, run.stimulus[cycle][1])

    run.designed[first] = (tuple(flags), run.target if settled else None)
    return first


def rotating_frames(run, cfg, count, settled=True):
    for _ in range(count):
        designed_frame(run, cfg, ROTATION[run.rotation % len(ROTATION)], settled)
        run.rotation += 1


def settle_frames(run, cfg):
    """Incomplete frames until the last commit has surely shown in a decision word."""
    while run.now < run.commit_starts[-1] + gen.SWITCH_SEEN:
        rotating_frames(run, cfg, 1, settled=False)


def flag_sweep(run, cfg):
    for flags in [(), ("frame_error",), ("west",), ("east",), ("overflow",),
                  ("frame_error", "west", "east", "overflow"), ("untested",), ("west", "untested")]:
        designed_frame(run, cfg, flags)

    # the frame before an idle gap times out at 34 clocks with its frame error flag
    designed_frame(run, cfg, ("timeout",))
    run.idle(40)

    # An early start closes a crossing at 33 clocks without a flag. The true start one clock later sets the
    # frame error of the next crossing, which then times out.
    designed_frame(run, cfg, (), length=33)
    designed_frame(run, cfg, ("frame_error",), error_clock=1)
    run.idle(1)

    # a missing start: the crossing before times out, and the tracks of the missing one are discarded
    designed_frame(run, cfg, ("timeout",))
    missing = run.frame(FRAME, run.spread([gen.candidate_track(run.rng, cfg) for _ in range(20)], FRAME))
    run.stimulus[missing] = (False, run.stimulus[missing][1])
    designed_frame(run, cfg, ())


def wait_apb_in_traffic(run, cfg):
    """Keep the frames running until the bench queue and any handshake are over, so that no frame times out."""
    while run.now < max(run.apb_free, run.handshake_end):
        rotating_frames(run, cfg, 1, settled=False)


def commit_set_a(run, cfg_a, cfg_b, frames):
    wait_apb_in_traffic(run, cfg_b)
    run.write_set(0)
    run.commit(named_set=0)
    settle_frames(run, cfg_a)
    rotating_frames(run, cfg_a, frames)


def new_run(name, seed, cfg_a, cfg_b):
    run = gen.Run(name, seed, cfg_a, cfg_b)
    run.designed = {}
    run.rotation = 0
    return run


# runs
# One run holds every veto case, because the bench of a revision has at most
# twelve runs. Set A has VETO 1 and set B is the reset set with VETO 0, which
# both resets bring back. The sets differ in VETO alone.

def run_veto():
    cfg_b = gen.config()
    cfg_a = with_veto(cfg_b, 1)
    run = new_run("veto", 151, cfg_a, cfg_b)

    # ID and VETO read-back, during the first crossings
    run.read_address(model.ADDR_ID, model.id_value(gen.testers))
    for value in (0xFFFFFFFF, 0x100, 0x0FF, cfg_a["VTX_COUNT"]):
        run.write("VTX_COUNT", value)
        run.read("VTX_COUNT")

    # each flag under VETO 1, then under VETO 0
    flag_sweep(run, cfg_a)
    wait_apb_in_traffic(run, cfg_a)
    run.write_set(1)
    run.read("VTX_COUNT")
    run.commit()
    settle_frames(run, cfg_b)
    flag_sweep(run, cfg_b)

    # A commit flips VETO at each clock offset of a crossing. Every crossing is incomplete, so its word
    # differs between the sets and shows which copy it used.
    wait_apb_in_traffic(run, cfg_b)
    run.write_set(0)
    rotating_frames(run, cfg_b, 3)
    for offset in range(FRAME):
        while run.now + offset < max(run.apb_free, run.handshake_end):
            rotating_frames(run, cfg_b, 1, settled=False)
        first = run.now
        run.commit(cycle=first + offset)
        run.write_set(run.target ^ 1, waited_first=True, cycle=first + offset + 1)
        rotating_frames(run, cfg_b, 1, settled=False)
    settle_frames(run, cfg_b)
    rotating_frames(run, cfg_b, 2)

    # VETO 1 committed before the resets
    commit_set_a(run, cfg_a, cfg_b, 2)

    # rst_n alone: the reload carries the committed VETO 1
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.read("VTX_COUNT")
    run.wait_ready()
    rotating_frames(run, cfg_a, 5)
    designed_frame(run, cfg_a, ())

    # presetn alone: the working VETO returns to 0 and the clk domain keeps VETO 1
    rotating_frames(run, cfg_a, 1)
    run.preset(cycle=run.now - 15)
    run.read("VTX_COUNT")
    rotating_frames(run, cfg_a, 5)
    run.read_status(model.ADDR_COMMIT, 0x2)

    # rst_n alone after it reloads the committed VETO 1, not the working 0
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.wait_ready()
    rotating_frames(run, cfg_a, 5)

    # both resets: VETO 0 from the reset committed copy
    run.reach_safe_reset(cfg_a)
    run.both(cfg_a)
    run.read("VTX_COUNT")
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    rotating_frames(run, cfg_b, 5)
    designed_frame(run, cfg_b, ())

    # VETO 1 committed again
    commit_set_a(run, cfg_a, cfg_b, 3)

    # an empty last frame, which times out, so that the last designed one does not
    run.frame(FRAME)
    return run


# coverage of the designed crossings

def check_designed(run, crossings):
    """Check the flags and trigger bits of every designed crossing, and count them by flags and VETO."""
    by_first = {c.first: c for c in crossings}
    coverage = collections.Counter()
    for first, (flags, set_index) in sorted(run.designed.items()):
        crossing = by_first.get(first)
        if crossing is None or crossing.decision_lost:
            coverage["lost to a reset", "-"] += 1
            continue
        words = [result.word for result in crossing.results]
        vetoes = [veto_of(cfg) for cfg in run.configs]
        expected = sum(1 << FLAG_BITS[name] for name in flags + ("untested",) * ("overflow" in flags))
        incomplete = any(name in INCOMPLETE for name in flags)
        for word, veto in zip(words, vetoes):
            assert word & 0x1F << 35 == expected, (run.name, first, flags, hex(word))
            if veto and incomplete:
                assert word & TRIGGER_BITS == 0, (run.name, first, flags, hex(word))
            else:
                assert word >> 34 & 1 and word >> 8 & 0xFF, (run.name, first, flags, hex(word))
        veto = "either" if set_index is None else vetoes[set_index]
        coverage["+".join(flags) or "complete", veto] += 1
    return coverage


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the veto revision, in frames of 34 clocks.")
    parser.add_argument("--model", required=True, help="folder of the patched model and generator")
    parser.add_argument("--out", required=True, help="folder that gets one folder for each run")
    parser.add_argument("--testers", type=int, default=None, help="tester count T of the RTL")
    args = parser.parse_args()
    load_model(args.model)

    # the generator writes below its CASES folder and reads the tester count from its own global
    gen.CASES = os.path.abspath(args.out)
    if args.testers is not None:
        gen.testers = args.testers
    for build in (run_veto,):
        run = build()
        crossings = run.finish()
        coverage = check_designed(run, crossings)
        run.write_files(crossings)
        print("%-11s %6d clocks %4d crossings %3d events  %d designed" % (
            run.name, run.now, len(crossings), len(run.events), len(run.designed)))
        for (flags, veto), count in sorted(coverage.items(), key=lambda item: (item[0][0], str(item[0][1]))):
            print("    %-36s VETO %-6s %3d" % (flags, veto, count))


if __name__ == "__main__":
    main()
