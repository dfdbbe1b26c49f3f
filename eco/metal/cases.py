import argparse
import collections
import importlib
import os
import sys

FRAME = 34
FLAG_BITS = {"frame_error": 35, "timeout": 35, "west": 36, "east": 37, "overflow": 38, "untested": 39}
FIRE_FLAGS = ("frame_error", "timeout", "west", "east")
VERTEX_FLAGS = ("frame_error", "timeout", "overflow")
TRIGGER_BITS = 0xFF << 8 | 1 << 34

FRAME_FLAG_SETS = [(), ("frame_error",), ("west",), ("east",), ("frame_error", "west"), ("frame_error", "east"),
                  ("west", "east"), ("frame_error", "west", "east")]
STORES = {"complete": ((), 12), "untested": (("untested",), 30), "full": (("untested",), 64),
          "overflow": (("overflow", "untested"), 65)}
SWEPT_STORES = ("complete", "untested", "overflow")
RELATIONS = ("below", "at", "above")
ROTATION = [(("west",), "complete"), (("frame_error",), "complete"), (("east",), "complete"),
            ((), "overflow"), (("west", "east"), "untested"), (("frame_error",), "overflow")]

model = None
gen = None


def load_model(folder):
    global model, gen
    sys.path.insert(0, os.path.abspath(folder))
    model = importlib.import_module("dtt_model")
    gen = importlib.import_module("gen_cases")
    assert gen.model is model, "generator and model from different folders"
    assert model.REVISION == 3 and hasattr(model, "VERTEX_VETO_FLAGS"), "model in %s is not the metal one" % folder


def veto_of(cfg):
    return int(model.veto_enabled(cfg))


def vertex_count_of(cfg):
    return cfg["VTX_COUNT"] & model.VTX_COUNT_MASK


def holds(relation, passes, count):
    return {"below": passes == count - 1, "at": passes == count, "above": passes > count}[relation]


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


def filler_words(rng, cfg, count, vertex_tracks):
    """Candidates in one azimuth bin and far in z from every vertex track, so that no pair with one of them
    passes."""
    heights = [model.unpack_track(word)["z0"] for word in vertex_tracks]
    azimuth_bin = rng.randrange(64)
    words = []
    while len(words) < count:
        z0 = rng.randint(-2000, 2000)
        if all(abs(z0 - z) > 3 * cfg["Z_WINDOW"] for z in heights):
            words.append(gen.candidate_track(rng, cfg, azimuth_bin, z0=z0))
    return words


def designed_frame(run, frame_flags=(), store="complete", relation="above", settled=True, length=FRAME,
                   error_clock=None):
    """A frame with the given flags whose fire bits are set without the veto and whose pass count stands in
    the given relation to VTX_COUNT.

    The count is that of the set in force for a settled frame and the larger of the two otherwise, so that an
    unsettled frame has its vertex bit under either set. The vertex tracks take the first two clocks, so that
    they are among the tested candidates, and the other candidates pass with nothing, so the vertex tracks
    alone make the pass count. A burst of prompt tracks in one bin sets a fire bit under every threshold.
    """
    rng = run.rng
    cfg = run.configs[run.target]
    counts = [vertex_count_of(c) for c in run.configs]
    count = counts[run.target] if settled else max(counts)
    store_flags, candidates = STORES[store]
    burst = max(cfg["THR%d" % f] for f in range(8)) + 4
    zero_halo = model.pack_halo([0] * 8, [0] * 8)
    open_cfg = dict(cfg, VTX_COUNT=count)

    for _ in range(400):
        early = vertex_words(rng, cfg, rng.randint(0, 8))
        burst_bin = rng.randrange(64)
        burst_field = 2 * rng.randrange(4)
        later = filler_words(rng, cfg, candidates - len(early), early)
        later += [gen.binned_track(rng, cfg, burst_bin, burst_field) for _ in range(burst)]
        later += [gen.prompt_track(rng, cfg) for _ in range(rng.randint(0, 6))]
        later += [gen.failing_track(rng, cfg) for _ in range(rng.randint(0, 4))]
        places = [(k, lane) for k in range(2, length) for lane in range(4)]
        slots = dict(zip([(k, lane) for k in range(2) for lane in range(4)], early))
        slots.update(zip(sorted(rng.sample(places, len(later))), later))

        tracks = [(lane, slots[(k, lane)]) for k in range(length) for lane in range(4) if (k, lane) in slots]
        result = model.evaluate_crossing(0, tracks, open_cfg, zero_halo, zero_halo, FRAME, False, False)
        if result.word >> 8 & 0xFF and result.candidates == candidates and holds(relation, result.passes, count):
            break
    else:
        raise AssertionError((run.name, "no frame for", frame_flags, store, relation))

    west = None if "west" in frame_flags else gen.random_halo_word(rng)
    east = None if "east" in frame_flags else gen.random_halo_word(rng)
    first = run.frame(length, slots, halo=(west, east))

    # an ignored start inside the frame sets its frame error flag
    if "frame_error" in frame_flags:
        cycle = first + (rng.randint(1, length - 2) if error_clock is None else error_clock)
        run.stimulus[cycle] = (True, run.stimulus[cycle][1])

    flags = tuple(frame_flags) + store_flags
    run.designed[first] = (flags, store, relation, run.target if settled else None)
    return first


def rotating_frames(run, count, settled=True):
    for _ in range(count):
        frame_flags, store = ROTATION[run.rotation % len(ROTATION)]
        designed_frame(run, frame_flags, store, settled=settled)
        run.rotation += 1


def settle_frames(run):
    """Flagged frames until the last commit has surely shown in a decision word."""
    while run.now < run.commit_starts[-1] + gen.SWITCH_SEEN:
        rotating_frames(run, 1, settled=False)


def wait_apb_in_traffic(run):
    """Keep the frames running until the bench queue and any handshake are over, so that no frame times out."""
    while run.now < max(run.apb_free, run.handshake_end):
        rotating_frames(run, 1, settled=False)


def flag_sweep(run):
    for relation in RELATIONS:
        for store in SWEPT_STORES:
            for frame_flags in FRAME_FLAG_SETS:
                designed_frame(run, frame_flags, store, relation)

    # a full store is not an overflow
    for relation in RELATIONS:
        for frame_flags in ((), ("west",)):
            designed_frame(run, frame_flags, "full", relation)

    # the frame before an idle gap times out at 34 clocks with its frame error flag
    designed_frame(run, ("timeout",))
    run.idle(40)
    designed_frame(run, ("timeout",), "overflow")
    run.idle(40)

    # An early start closes a crossing at 33 clocks without a flag. The true start one clock later sets the
    # frame error of the next crossing, which then times out.
    designed_frame(run, (), length=33)
    designed_frame(run, ("frame_error",), error_clock=1)
    run.idle(1)

    # a missing start: the crossing before times out, and the tracks of the missing one are discarded
    designed_frame(run, ("timeout",), "untested")
    cfg = run.configs[run.target]
    missing = run.frame(FRAME, run.spread([gen.candidate_track(run.rng, cfg) for _ in range(20)], FRAME))
    run.stimulus[missing] = (False, run.stimulus[missing][1])
    designed_frame(run)


def commit_set_a(run, frames):
    wait_apb_in_traffic(run)
    run.write_set(0)
    run.commit(named_set=0)
    settle_frames(run)
    rotating_frames(run, frames)


# runs
# One run holds every case of the metal revision, because the bench of a
# revision has at most twelve runs. Set A has VETO 1 and set B is the reset
# set with VETO 0, which both resets bring back. Set A's VTX_COUNT is 3, so
# a pass count of 2 is below it and above set B's count of 1.

def run_metal():
    cfg_b = gen.config()
    cfg_a = gen.config(VTX_COUNT=3 | 1 << model.VETO_BIT)
    run = gen.Run("metal", 171, cfg_a, cfg_b)
    run.designed = {}
    run.rotation = 0

    # ID and VETO read-back, during the first crossings
    run.read_address(model.ADDR_ID, model.id_value(gen.testers))
    for value in (0xFFFFFFFF, 0x100, 0x0FF, 0x103, cfg_a["VTX_COUNT"]):
        run.write("VTX_COUNT", value)
        run.read("VTX_COUNT")

    # every flag combination under VETO 1, then under VETO 0
    flag_sweep(run)
    wait_apb_in_traffic(run)
    run.write_set(1)
    run.read("VTX_COUNT")
    run.commit()
    settle_frames(run)
    flag_sweep(run)

    # A commit flips VETO at each clock offset of a crossing. Every crossing has a flag that vetoes one output
    # or both, so its word differs between the sets and shows which copy it used.
    wait_apb_in_traffic(run)
    run.write_set(0)
    rotating_frames(run, 3)
    for offset in range(FRAME):
        while run.now + offset < max(run.apb_free, run.handshake_end):
            rotating_frames(run, 1, settled=False)
        first = run.now
        run.commit(cycle=first + offset)
        run.write_set(run.target ^ 1, waited_first=True, cycle=first + offset + 1)
        rotating_frames(run, 1, settled=False)
    settle_frames(run)
    rotating_frames(run, 2)

    # VETO 1 committed before the resets
    commit_set_a(run, 2)

    # rst_n alone: the reload carries the committed VETO 1
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.read("VTX_COUNT")
    run.wait_ready()
    rotating_frames(run, 6)
    designed_frame(run)

    # presetn alone: the working VETO returns to 0 and the clk domain keeps VETO 1
    rotating_frames(run, 1)
    run.preset(cycle=run.now - 15)
    run.read("VTX_COUNT")
    rotating_frames(run, 6)
    run.read_status(model.ADDR_COMMIT, 0x2)

    # rst_n alone after it reloads the committed VETO 1, not the working 0
    run.reach_safe_reset(cfg_a)
    run.rst(cfg_a)
    run.wait_ready()
    rotating_frames(run, 6)

    # both resets: VETO 0 from the reset committed copy
    run.reach_safe_reset(cfg_a)
    run.both(cfg_a)
    run.read("VTX_COUNT")
    run.wait_ready()
    run.read_status(model.ADDR_COMMIT, 0x2)
    rotating_frames(run, 6)
    designed_frame(run)

    # VETO 1 committed again
    commit_set_a(run, 6)

    # an empty last frame, which times out, so that the last designed one does not
    run.frame(FRAME)
    return run


# coverage of the designed crossings

def check_designed(run, crossings):
    """Check the flags and trigger bits of every designed crossing against the rule of the metal revision, and
    count the crossings by flags, VETO and pass count."""
    by_first = {c.first: c for c in crossings}
    coverage = collections.Counter()
    for first, (flags, store, relation, set_index) in sorted(run.designed.items()):
        crossing = by_first.get(first)
        if crossing is None or crossing.decision_lost:
            coverage["lost to a reset", "-", "-"] += 1
            continue
        words = [result.word for result in crossing.results]
        expected = sum(1 << FLAG_BITS[name] for name in set(flags))
        fire_flagged = any(name in FIRE_FLAGS for name in flags)
        vertex_flagged = any(name in VERTEX_FLAGS for name in flags)
        fires = set()
        for word, cfg in zip(words, run.configs):
            veto = veto_of(cfg)
            passes = word >> 26 & 0xFF
            fire = word >> 8 & 0xFF
            assert word & 0x1F << 35 == expected, (run.name, first, flags, hex(word))
            if veto and fire_flagged:
                assert fire == 0, (run.name, first, flags, hex(word))
            else:
                assert fire, (run.name, first, flags, hex(word))
                fires.add(fire)
            vertex = passes >= vertex_count_of(cfg) and not (veto and vertex_flagged)
            assert word >> 34 & 1 == vertex, (run.name, first, flags, hex(word))
        assert len(fires) <= 1, (run.name, first, flags, [hex(word) for word in words])
        assert words[0] & ~TRIGGER_BITS == words[1] & ~TRIGGER_BITS, (run.name, first, flags)

        if set_index is None:
            count = max(vertex_count_of(cfg) for cfg in run.configs)
            veto = "either"
        else:
            count = vertex_count_of(run.configs[set_index])
            veto = veto_of(run.configs[set_index])
        assert holds(relation, words[0] >> 26 & 0xFF, count), (run.name, first, relation, hex(words[0]))
        frame_flags = [name for name in flags if name not in STORES[store][0]]
        label = "+".join(frame_flags) or "none"
        coverage["%s, %s" % (label, store), veto, relation] += 1

    # every flag combination of the sweep under both VETO values and every relation
    for store in SWEPT_STORES:
        for frame_flags in FRAME_FLAG_SETS:
            for veto in (0, 1):
                for relation in RELATIONS:
                    key = ("%s, %s" % ("+".join(frame_flags) or "none", store), veto, relation)
                    assert coverage[key], (run.name, "not covered", key)
    return coverage


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the metal revision, in frames of 34 clocks.")
    parser.add_argument("--model", required=True, help="folder of the patched model and generator")
    parser.add_argument("--out", required=True, help="folder that gets one folder for each run")
    parser.add_argument("--testers", type=int, default=None, help="tester count T of the RTL")
    args = parser.parse_args()
    load_model(args.model)

    # the generator writes below its CASES folder and reads the tester count from its own global
    gen.CASES = os.path.abspath(args.out)
    if args.testers is not None:
        gen.testers = args.testers
    for build in (run_metal,):
        run = build()
        crossings = run.finish()
        coverage = check_designed(run, crossings)
        run.write_files(crossings)
        print("%-11s %6d clocks %4d crossings %3d events  %d designed" % (
            run.name, run.now, len(crossings), len(run.events), len(run.designed)))
        for (flags, veto, relation), count in sorted(coverage.items(), key=lambda item: str(item[0])):
            print("    %-36s VETO %-6s %-6s %3d" % (flags, veto, relation, count))


if __name__ == "__main__":
    main()
