import math

import pytest

import dtt_model as model
import gen_cases

MM = 64
SECTOR = 2 * math.pi / 9


def phi_code(angle):
    return round(angle / SECTOR * 4096)


def candidate(phi0, d0, z0, config):
    word = model.pack_track(phi0=phi0, d0=d0, z0=z0, valid=1)
    selection = model.select_track(word, 0, config)
    assert selection is not None and selection.candidate is not None
    return selection.candidate


def pair_config(r_min_mm, r_max_mm, **changes):
    values = model.reset_config()
    values.update(D0_DISP=32, RMIN_SQ=round(r_min_mm * MM) ** 2, RMAX_SQ=round(r_max_mm * MM) ** 2,
                  S_MIN=16, Z_WINDOW=64)
    values.update(changes)
    return values


def tracks_through(radius_mm, azimuth_deg, d0_values_mm):
    """Sector-local phi0 codes and d0 of tracks through a point, heading away from the origin."""
    azimuth = math.radians(azimuth_deg)
    tracks = []
    for d0 in d0_values_mm:
        phi = azimuth - math.asin(d0 / radius_mm)
        tracks.append((phi_code(phi), round(d0 * MM)))
    return tracks


# track word and lane terms

def test_track_fields_sit_at_their_bits():
    assert model.pack_track(d0=-1) == 0x1FFF << 55
    assert model.pack_track(phi0=0xFFF) == 0xFFF << 15
    assert model.pack_track(valid=1, mva=5) == 1 << 95 | 5 << 86
    fields = model.unpack_track(0x1000 << 55 | 0x800 << 43)
    assert fields["d0"] == -4096
    assert fields["z0"] == -2048


def test_radius_terms_are_rounded_down():
    config = model.reset_config()
    config.update(D0_DISP=64)
    entry = candidate(0, 100, 0, config)
    assert entry.low == 79          # 16384 - 10000 = 6384, 79^2 = 6241, 80^2 = 6400
    assert entry.high == 2045       # 4194303 - 10000 = 4184303, 2045^2 = 4182025, 2046^2 = 4186116
    entry = candidate(0, -200, 0, config)
    assert entry.low == 0           # d0^2 = 40000 is above RMIN_SQ


def test_candidate_limits():
    config = model.reset_config()
    config.update(D0_MAX=0x1FFF, RMAX_SQ=1000 ** 2)
    assert model.select_track(model.pack_track(d0=1000, valid=1), 0, config).candidate is not None
    assert model.select_track(model.pack_track(d0=1001, valid=1), 0, config).candidate is None
    config.update(RMAX_SQ=0x3FFFFF)
    assert model.select_track(model.pack_track(d0=2047, valid=1), 0, config).candidate is not None
    assert model.select_track(model.pack_track(d0=-2048, valid=1), 0, config).candidate is None

    # the most negative d0 has magnitude 4096, which the reset D0_MAX of 4096 lets through
    config = model.reset_config()
    selection = model.select_track(model.pack_track(d0=-4096, valid=1), 0, config)
    assert selection is not None and selection.field == 1 and selection.candidate is None


def test_binning():
    config = model.reset_config()
    word = model.pack_track(phi0=0xABC, tanl=-0x2000, d0=0x7F, valid=1)
    selection = model.select_track(word, 0, config)
    assert selection.bin == 0x2A        # phi0[11:6]
    assert selection.field == 4         # ring 2 (|tanl| = 0x2000 reaches ETA_B1), class 0 (127 < 128)


def test_trig_tables():
    # theta of the last entry is 4080 * 2 pi / (9 * 4096) = 0.695404 rad
    assert model.SIN_TABLE[0] == 3
    assert model.COS_TABLE[0] == 1024
    assert model.SIN_TABLE[127] == 656
    assert model.COS_TABLE[127] == 786


# pair test against geometry

def test_sign_convention():
    # tracks at phi +0.1 and -0.1 rad meeting at x = 10 mm, y = 0, in a frame turned by 0.35 rad so
    # that both angles lie in the sector, which leaves d0 and the angle between them alone
    config = pair_config(5, 20)
    turn = 0.35
    phi_i = phi_code(turn + 0.1)
    phi_j = phi_code(turn - 0.1)

    # the crossing is ahead of both tracks, with d0 = y cos phi - x sin phi
    ahead_i = candidate(phi_i, round(-10 * MM * math.sin(0.1)), 0, config)
    ahead_j = candidate(phi_j, round(10 * MM * math.sin(0.1)), 0, config)
    assert model.pair_passes(ahead_i, ahead_j, config)
    assert model.pair_passes(ahead_j, ahead_i, config)

    # the mirror crossing at x = -10 mm is behind both
    behind_i = candidate(phi_i, round(10 * MM * math.sin(0.1)), 0, config)
    behind_j = candidate(phi_j, round(-10 * MM * math.sin(0.1)), 0, config)
    assert not model.pair_passes(behind_i, behind_j, config)
    assert not model.pair_passes(behind_j, behind_i, config)


@pytest.mark.parametrize("radius_mm, r_min_mm, r_max_mm, passes", [
    (20, 17, 19, False),    # the flight distances 16 and 18.3 mm lie in the window, the radius does not
    (20, 17, 21, True),
    (20, 21, 25, False),
    (18, 17, 19, True),
    (16.5, 17, 19, False),
    (17.5, 17, 19, True),
    (18.5, 17, 19, True),
    (19.5, 17, 19, False),
])
def test_radius_window_uses_the_vertex_radius(radius_mm, r_min_mm, r_max_mm, passes):
    config = pair_config(r_min_mm, r_max_mm)
    (phi_i, d0_i), (phi_j, d0_j) = tracks_through(radius_mm, 45, (12, 8))
    track_i = candidate(phi_i, d0_i, 10, config)
    track_j = candidate(phi_j, d0_j, -10, config)
    assert model.pair_passes(track_i, track_j, config) == passes
    assert model.pair_passes(track_j, track_i, config) == passes


def test_angle_and_z_window():
    config = pair_config(10, 20, S_MIN=64, Z_WINDOW=32)
    (phi_i, d0_i), (phi_j, d0_j) = tracks_through(15, 45, (6, 2))
    track_i = candidate(phi_i, d0_i, 100, config)
    assert model.pair_passes(track_i, candidate(phi_j, d0_j, 132, config), config)
    assert not model.pair_passes(track_i, candidate(phi_j, d0_j, 133, config), config)

    # the codes 2194 and 3823 are 1629 apart, table entry 50 at 15.78 degrees, 1024 sin = 278.49
    assert (phi_i, phi_j) == (2194, 3823)
    assert model.pair_passes(track_i, candidate(phi_j, d0_j, 100, config), pair_config(10, 20, S_MIN=278))
    assert not model.pair_passes(track_i, candidate(phi_j, d0_j, 100, config), pair_config(10, 20, S_MIN=279))


def test_radius_is_judged_on_track_i():
    # worked by hand: dphi = 715 gives entry 22 (theta 0.122718 rad), Cq = 1016, Sm = 125,
    # L = isqrt(409600 - 318^2) = 555 and isqrt(409600 - 248^2) = 589
    config = pair_config(10, 20)
    first = candidate(1552, 318, 0, config)
    second = candidate(2267, 248, 0, config)
    assert (first.low, second.low) == (555, 589)

    # Ni = 318 * 1016 - 1024 * 248 = 69136, below L_i Sm = 69375
    assert not model.pair_passes(first, second, config)

    # the other way round |Ni| = 1024 * 318 - 248 * 1016 = 73664, above L_i Sm = 73625
    assert model.pair_passes(second, first, config)


def test_vertex_run_matches_geometry():
    run = gen_cases.run_vertex()
    crossings = run.finish()
    assert len(crossings) == len(run.expected_pairs)
    for crossing, expected in zip(crossings, run.expected_pairs):
        word = crossing.results[0].word
        assert (word >> 49) & 0x1FF == 1
        assert (word >> 26) & 0xFF == expected


def test_bound_pairs_reach_every_tester():
    run = gen_cases.run_bounds()
    crossings = run.finish()
    assert len(crossings) == gen_cases.BOUND_CROSSINGS

    # the z levels leave the designed pairs as the only ones that can pass
    for number, crossing in enumerate(crossings):
        inside = sum(margin >= 0 for index, _, _, margin in run.bound_pairs if index == number)
        assert (crossing.results[0].word >> 26) & 0xFF == inside

    # every tester meets each compare exactly at its bound and one unit outside it
    for tester in range(model.TESTERS):
        for kind in gen_cases.BOUND_KINDS:
            margins = {margin for _, t, k, margin in run.bound_pairs if t == tester and k == kind}
            assert {0, -1} <= margins, (tester, kind)


# pair array schedule

@pytest.mark.parametrize("testers, count, slot, tests", [
    (8, 23, 33, 162),    # circle(G0,G1) 120, circle(G2,G3) all 21, then 3 clocks of cross(G0,G2) at 7
    (8, 24, 33, 249),    # 120 + 64 + 64, then clock 1 of circle(G2,G3) with G3 empty tests one pair
    (8, 25, 33, 251),    # 248, then circle(G2,G3) with one track in G3 tests 1 and 2 pairs
    (8, 32, 33, 264),
    (8, 32, 34, 272),
    (8, 40, 33, 264),
    (8, 64, 34, 272),
    (8, 16, 33, 120),
    (8, 2, 33, 1),
    (8, 1, 33, 0),
    (10, 40, 33, 330),   # every clock full
    (10, 40, 34, 340),
    (10, 64, 34, 340),
    (10, 20, 33, 190),   # circle(G0,G1) alone, all 190 pairs in 19 clocks
    (10, 2, 33, 1),
])
def test_test_count(testers, count, slot, tests):
    clocks = model.slot_schedule(count, slot, testers)
    assert sum(len(clock) for clock in clocks) == tests


def test_every_pair_tested_once_given_time():
    for count in (2, 9, 17, 23, 24, 25, 31, 32):
        pairs = [frozenset((i, j)) for clock in model.slot_schedule(count, 200) for _, i, j in clock]
        assert len(pairs) == len(set(pairs)) == count * (count - 1) // 2


def test_first_clocks_of_a_full_crossing():
    clocks = model.slot_schedule(32, 33, 8)
    assert clocks[0] == [(t, t, 15 - t) for t in range(8)]
    # after one step of circle(G0,G1), position 1 holds track 15 and position p the track of p - 1
    assert clocks[1][0] == (0, 0, 14)
    assert clocks[1][1] == (1, 15, 13)
    # circle(G2,G3) starts at clock 15 and cross(G0,G2) at clock 30
    assert clocks[15][0] == (0, 16, 31)
    assert clocks[30] == [
        (0, 0, 23), (1, 16, 7), (2, 1, 22), (3, 17, 6), (4, 2, 21), (5, 18, 5), (6, 3, 20), (7, 19, 4)]


def test_two_candidates_meet_at_clock_fourteen():
    clocks = model.slot_schedule(2, 33, 8)
    assert [index for index, clock in enumerate(clocks) if clock] == [14]
    assert clocks[14] == [(0, 0, 1)]


# histograms and windows

def test_count_saturates_per_lane():
    config = model.reset_config()
    word = model.pack_track(phi0=62 * 64 + 5, tanl=0x1800, d0=3, valid=1)
    lanes = [(0, word)] * 40 + [(1, word)] * 5
    result = model.evaluate_crossing(0, lanes, config, 0, 0, 33, False, False)
    lower, _ = model.unpack_halo(result.east_out)
    assert lower == [0, 0, 36, 0, 0, 0, 0, 0]       # field 2: min(40, 31) + 5


def test_window_sums_take_the_halo_bins():
    config = model.reset_config()
    config.update({"THR%d" % f: 1000 for f in range(8)})
    config.update(THR3=107, THR0=31)
    west = model.pack_halo([10, 0, 0, 0, 0, 0, 0, 0], [20, 0, 0, 0, 0, 0, 0, 0])
    east = model.pack_halo([0, 0, 0, 7, 0, 0, 0, 0], [0, 0, 0, 100, 0, 0, 0, 0])
    result = model.evaluate_crossing(0, [], config, west, east, 33, False, False)
    fire = (result.word >> 8) & 0xFF
    largest = (result.word >> 16) & 0x3FF
    assert largest == 107           # bin 63 of field 3 sums bins 61 to 65
    assert fire == 0x08             # field 0 reaches 30 at bin 0, below 31


def test_decision_word_fields():
    config = model.reset_config()
    config.update({"THR%d" % f: 0 for f in range(8)})
    config.update(VTX_COUNT=0)
    result = model.evaluate_crossing(5, [], config, None, None, 34, True, True)
    assert result.word == 5 | 0xFF << 8 | 1 << 34 | 1 << 35 | 1 << 36 | 1 << 37 | 1 << 40


# framing

def stimulus(length, starts, words=()):
    cycles = [(cycle in starts, [None] * 4) for cycle in range(length)]
    for cycle, lane, word in words:
        cycles[cycle][1][lane] = word
    return cycles


def frames(crossings):
    return [(c.first, c.last, c.frame_error, c.slot) for c in crossings]


def test_back_to_back_frames_and_the_last_one():
    word = model.pack_track(valid=1)
    cycles = stimulus(140, {0, 33, 66}, [(99, 0, word), (100, 1, word), (110, 2, word)])
    crossings = model.frame_crossings(cycles, [])
    # the frame from 66 sees no start in its 35th clock, so it closes at 34 clocks with an error
    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 34), (66, 99, True, 34)]
    assert crossings[2].tracks == [(0, word)]
    assert [c.number for c in crossings] == [0, 1, 2]
    assert [c.fresh for c in crossings] == [True, False, False]


def test_early_start_at_34_clocks():
    cycles = stimulus(170, {0, 34, 67, 68, 102})
    assert frames(model.frame_crossings(cycles, [])) == [
        (0, 33, False, 33), (34, 66, False, 34), (67, 100, True, 34), (102, 135, True, 34)]


def test_missing_start_at_33_clocks():
    cycles = stimulus(170, {0, 33, 99})
    assert frames(model.frame_crossings(cycles, [])) == [
        (0, 32, False, 34), (33, 66, True, 34), (99, 132, True, 34)]


def test_starts_two_clocks_apart_and_a_short_frame():
    cycles = stimulus(110, {0, 2, 33})
    assert frames(model.frame_crossings(cycles, [])) == [(0, 32, True, 34), (33, 66, True, 34)]
    cycles = stimulus(140, {0, 32, 65})
    assert frames(model.frame_crossings(cycles, [])) == [(0, 33, True, 34), (65, 98, True, 34)]


def test_starts_while_in_reset_are_ignored():
    cycles = stimulus(120, {5, 40, 73})
    crossings = model.frame_crossings(cycles, [(0, 30)])
    assert frames(crossings) == [(40, 72, False, 34), (73, 106, True, 34)]
    assert crossings[0].fresh and crossings[0].number == 0


def test_reset_drops_the_open_frame_and_late_outputs():
    cycles = stimulus(300, {0, 33, 66, 99, 200})
    crossings = model.frame_crossings(cycles, [(110, 180)])
    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 33), (66, 98, False, 34),
                                 (200, 233, True, 34)]
    kept = model.drop_lost(crossings, [110])
    # crossing 1 ends at 65 and its decision is due at 114, crossing 2 has its halo words at 107 and 108
    assert [(c.first, c.decision_lost) for c in kept] == [(0, False), (33, True), (66, True), (200, False)]
    kept = model.drop_lost(model.frame_crossings(cycles, [(108, 180)]), [108])
    assert [c.first for c in kept] == [0, 33, 200]
