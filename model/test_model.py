"""Checks of the reference model on hand-worked frames and random masks."""

import random

import pytest

import fsp_model as model
import gen_cases


def frame(width, height, runs):
    """Mask from {row: [(start, stop), ...]}."""
    rows = [[0] * width for _ in range(height)]
    for y, intervals in runs.items():
        for start, stop in intervals:
            for x in range(start, stop):
                rows[y][x] = 1
    return rows


def trace(width, height, runs):
    return model.trace_frame(frame(width, height, runs), width, height)


# Tracing

def test_single_pixel():
    result = trace(16, 3, {1: [(5, 6)]})
    (contour,) = result.contours
    assert contour.ring == [(5, 2), (5, 1), (6, 1), (6, 2)]
    assert not contour.hole and contour.parent is None
    words = model.frame_words(3, 7, model.NORMAL, result.contours)
    assert words == [
        (0, 0x4000_0023_0007_0000),
        (0, (2 << 12) | 5),
        (0, (1 << 12) | 6),
        (1, 0x8020_0003_0007_0000),
    ]


def test_rectangle():
    result = trace(16, 6, {1: [(2, 7)], 2: [(2, 7)], 3: [(2, 7)]})
    (contour,) = result.contours
    assert contour.ring == [(2, 4), (2, 3), (2, 1), (7, 1), (7, 3), (7, 4)]
    assert result.words == 6
    assert model.simplified(contour.ring, 16) == [(2, 4), (2, 1), (7, 1), (7, 4)]


def test_ring_with_hole():
    runs = {0: [(0, 5)], 1: [(0, 1), (4, 5)], 2: [(0, 1), (4, 5)], 3: [(0, 1), (4, 5)], 4: [(0, 5)]}
    hole, outer = trace(16, 5, runs).contours
    assert (hole.id, hole.hole, hole.parent) == (0, True, 1)
    assert (outer.id, outer.hole, outer.parent) == (1, False, None)
    assert hole.close_line == 4 and outer.close_line == 5
    assert model.signed_area2(hole.ring) < 0 < model.signed_area2(outer.ring)
    words = model.frame_words(0, 0, model.NORMAL, [hole, outer])
    assert words[0][1] >> 48 == 0x7001
    assert words[-1] == (1, 0x8040_0000_0000_0000)


def test_island_in_hole():
    runs = {0: [(0, 7)], 6: [(0, 7)]}
    for y in range(1, 6):
        runs[y] = [(0, 1), (6, 7)]
    runs[3] = [(0, 1), (3, 4), (6, 7)]
    island, hole, outer = trace(16, 7, runs).contours
    assert (island.hole, island.parent) == (False, 1)
    assert (hole.hole, hole.parent) == (True, 2)
    assert (outer.hole, outer.parent) == (False, None)


def test_split_legs():
    runs = {0: [(4, 28)], 1: [(4, 12), (20, 28)], 2: [(4, 12), (20, 28)]}
    result = trace(32, 4, runs)
    (contour,) = result.contours
    assert not contour.hole and contour.parent is None
    assert contour.ring == [
        (20, 3), (20, 2), (20, 1), (12, 1), (12, 2), (12, 3),
        (4, 3), (4, 2), (4, 0), (28, 0), (28, 2), (28, 3),
    ]
    assert result.words == 12
    assert model.ring_faults(contour.ring) == []


def test_hole_entered_from_below():
    rows = gen_cases.hole_from_below_rows(32, 4)
    result = model.trace_frame(rows, 32, 4)
    hole, outer = result.contours
    assert hole.hole and hole.parent == 1
    assert not outer.hole and outer.parent is None
    assert result.chains_opened == 3


@pytest.mark.parametrize("runs, first, second", [
    ({0: [(3, 5)], 1: [(5, 8)]}, [(3, 1), (3, 0), (5, 0), (5, 1)], [(5, 2), (5, 1), (8, 1), (8, 2)]),
    ({0: [(11, 13)], 1: [(8, 11)]}, [(11, 1), (11, 0), (13, 0), (13, 1)], [(8, 2), (8, 1), (11, 1), (11, 2)]),
])
def test_diagonal(runs, first, second):
    contours = trace(16, 3, runs).contours
    assert [c.ring for c in contours] == [first, second]
    assert all(not c.hole and c.parent is None for c in contours)


def test_background_meets_diagonally():
    # two holes touching at a corner are one background component, so one hole
    runs = {0: [(0, 6)], 1: [(0, 1), (3, 6)], 2: [(0, 3), (5, 6)], 3: [(0, 6)]}
    contours = trace(16, 4, runs).contours
    assert [c.hole for c in contours] == [True, False]


# Simplification

def test_simplifier_keeps_vertex_beyond_segment_end():
    result = trace(256, 2, {0: [(0, 200)], 1: [(100, 102)]})
    (contour,) = result.contours
    assert contour.ring == [(100, 2), (100, 1), (0, 0), (200, 0), (102, 1), (102, 2)]
    assert model.simplified(contour.ring, 64) == [(100, 2), (0, 0), (200, 0)]

    # against the infinite line the vertex would be 3.9995 pixels away and dropped
    a, b, p = (0, 0), (100, 2), (200, 0)
    cross = (b[0] - a[0]) * (p[1] - a[1]) - (b[1] - a[1]) * (p[0] - a[0])
    assert cross * cross * 256 <= 64 * 64 * 10004


def test_measure_table():
    assert model._measure((3, 3), (3, 3), (5, 6)) == (13, 1)
    assert model._measure((0, 0), (10, 0), (-2, 1)) == (5 * 100, 100)
    assert model._measure((0, 0), (10, 0), (12, 1)) == (5 * 100, 100)
    assert model._measure((0, 0), (10, 0), (4, 3)) == (900, 100)


def test_zero_length_segments_never_occur():
    # a vertex at a segment end measures 0, so no kept vertex can start an empty segment
    generator = random.Random(5)
    for _ in range(300):
        n = generator.randrange(4, 30)
        ring = [(generator.randrange(6), generator.randrange(6)) for _ in range(n)]
        segments = []
        model.simplify(ring, generator.randrange(0, 40), trace=segments)
        for start, stop, _, _ in segments:
            assert ring[start] != ring[stop % n]


def test_first_in_ring_order_wins_ties():
    ring = [(0, 0), (5, 5), (10, 0), (5, -5)]
    assert model.simplify(ring, 0) == [True, True, True, True]
    segments = []
    model.simplify([(0, 0), (0, 4), (4, 4), (4, 0)], 0, trace=segments)
    assert segments[0][:2] == (0, 2)


def test_stack_full_keeps_every_interior_vertex():
    ring = [(0, 0), (1, 1), (2, 5), (3, 1), (10, 0), (5, -1)]
    assert model.simplify(ring, 16) == [True, False, True, True, True, False]
    assert model.simplify(ring, 16, stack_depth=2) == [True, True, True, True, True, False]


def test_stack_full_at_64_entries():
    ring = gen_cases.deep_split_ring(70)
    segments = []
    kept = model.simplify(ring, 0, trace=segments)
    deepest = max(depth for _, _, _, depth in segments)
    assert deepest == model.STACK_DEPTH - 1
    full = [(start, stop) for start, stop, _, depth in segments if depth == model.STACK_DEPTH - 1]
    start, stop = full[0]
    assert all(kept[start + 1:stop])
    unlimited = model.simplify(ring, 0, stack_depth=1000)
    assert kept != unlimited


# Capacities

def test_full_height_trapezoid_fits():
    rows = gen_cases.trapezoid_rows(saved=2)
    result = model.trace_frame(rows, gen_cases.TRAPEZOID_WIDTH, 1024)
    assert result.words == 2048 and not result.overflow
    assert len(result.contours) == 1


def test_full_height_trapezoid_overflows_by_one_word():
    rows = gen_cases.trapezoid_rows(saved=1)
    result = model.trace_frame(rows, gen_cases.TRAPEZOID_WIDTH, 1024)
    assert result.words == 2049 and result.overflow
    words = model.frame_words(2, 5, model.OVERFLOW)
    assert words == [(1, 0xA000_0002_0005_0000)]


def test_too_many_transitions_and_chains():
    wide = trace(256, 1, {0: [(2 * k, 2 * k + 1) for k in range(33)]})
    assert wide.overflow and wide.most_ends == 66
    runs = {2 * k: [(0, 1)] for k in range(65)}
    tall = trace(16, 130, runs)
    assert tall.overflow and tall.chains_opened == 65
    runs.pop(128)
    assert not trace(16, 130, runs).overflow


# Random masks

@pytest.mark.parametrize("seed", range(40))
def test_random_masks(seed):
    generator = random.Random(seed)
    width = 16 * generator.randrange(1, 4)
    height = generator.randrange(1, 24)
    density = generator.choice([0.2, 0.45, 0.5, 0.55, 0.8])
    rows = [[int(generator.random() < density) for _ in range(width)] for _ in range(height)]
    result = model.trace_frame(rows, width, height)
    for contour in result.contours:
        assert model.ring_faults(contour.ring) == [], contour
        area = model.signed_area2(contour.ring)
        assert (area < 0) == contour.hole
        assert all(0 <= x <= width and 0 <= y <= height for x, y in contour.ring)
        kept = model.simplify(contour.ring, generator.randrange(0, 64))
        assert kept[0]


# Ingress

def one_beat(camera, sof=False, eor=True, labels=(1,) + (0,) * 15, idle=0):
    return model.Beat(tuple(labels), camera, sof, eor, idle)


def small_config():
    return model.Config(class_ids=(1, 2, 0, 0, 0, 0, 0, 0), enables=0b01, tolerance=16, beats=0, rows=0)


def test_ingress_drops_and_numbers():
    ingress = model.Ingress(small_config())
    beats = [one_beat(13, sof=True), one_beat(2), one_beat(2, sof=True), one_beat(2), one_beat(2, sof=True)]
    frames = ingress.run(beats)
    assert [(f.camera, f.number, f.outcome) for f in frames] == [(2, 0, model.NORMAL), (2, 1, model.NORMAL)]
    assert ingress.dropped_beats == 3


def test_ingress_restart_truncates():
    config = model.Config((1, 0, 0, 0, 0, 0, 0, 0), 1, 16, 0, 1)
    ingress = model.Ingress(config)
    frames = ingress.run([one_beat(0, sof=True), one_beat(0, sof=True), one_beat(0)])
    assert [f.outcome for f in frames] == [model.TRUNCATED, model.NORMAL]
    assert ingress.words()[0] == (1, 0x9000_0000_0000_0000)


def test_ingress_frame_past_lanes_dropped():
    config = model.Config((1, 0, 0, 0, 0, 0, 0, 0), 1, 16, 0, 1)
    ingress = model.Ingress(config)
    cameras = range(model.LANES + 1)
    beats = [one_beat(c, sof=True) for c in cameras] + [one_beat(c) for c in cameras]
    frames = ingress.run(beats)
    assert [f.outcome for f in frames] == [model.NORMAL] * model.LANES + [model.DROPPED]
    assert ingress.dropped_beats == 2


def test_ingress_refuses_timing_dependent_start():
    config = model.Config((1, 0, 0, 0, 0, 0, 0, 0), 1, 16, 0, 1)
    ingress = model.Ingress(config)
    beats = [one_beat(c, sof=True) for c in range(model.LANES)] + [one_beat(0), one_beat(model.LANES, sof=True)]
    with pytest.raises(model.TimingDependent):
        ingress.run(beats)


def test_enables_and_short_rows():
    config = model.Config((7, 9, 0, 0, 0, 0, 0, 0), 0b10, 16, 1, 0)
    ingress = model.Ingress(config)
    labels = (7, 9, 9) + (0,) * 13
    ingress.run([one_beat(0, sof=True, labels=labels)])
    assert ingress.frames[0].rows == [[0, 1, 1] + [0] * 29]


def test_lane_count_from_package(tmp_path):
    assert model.package_lanes() in (3, 4)
    package = tmp_path / "fsp_pkg.sv"
    package.write_text("package fsp_pkg;\n  localparam int LANE_BITS = 2;\nendpackage\n")
    with pytest.raises(RuntimeError):
        model.package_lanes(package)
    package.write_text("package fsp_pkg;\n  localparam int LANES = 4;\nendpackage\n")
    assert model.package_lanes(package) == 4


# Generated cases

@pytest.fixture(scope="module")
def cases():
    return {case.name: case.run() for case in gen_cases.all_cases()}


def open_frames(frames, time):
    """Frames bound before a beat time and not complete until it or later."""
    return [f for f in frames if f.outcome != model.DROPPED and f.start < time <= f.complete_at]


def test_sustained_cases_fill_every_lane(cases):
    for width in (32, 256, 2048):
        frames = cases[f"sustained_w{width}"].ingress.frames
        assert [f.outcome for f in frames] == [model.NORMAL] * (2 * model.LANES)
        assert len({f.camera for f in frames[:model.LANES]}) == model.LANES
        first = frames[:model.LANES]
        assert max(f.start for f in first) < min(f.complete_at for f in first)


def test_random_cases_stay_below_lanes(cases):
    for name in ("random_small", "random_wide"):
        frames = cases[name].ingress.frames
        in_flight = [len([f for f in frames if f.start <= g.start < f.complete_at]) for g in frames]
        assert max(in_flight) == model.LANES - 1, name


def test_lanes_plus_one_drops_one_and_waits(cases):
    frames = cases["lanes_plus_one"].ingress.frames
    assert [f.outcome for f in frames[:model.LANES + 1]] == [model.NORMAL] * model.LANES + [model.DROPPED]
    assert [f.outcome for f in frames].count(model.DROPPED) == 1

    # camera 6 starts with every other lane open and camera 0's frame complete, so it must wait for that lane
    late = next(f for f in frames if f.camera == 6)
    assert late.outcome == model.NORMAL
    assert len(open_frames(frames, late.start)) == model.LANES - 1
    assert (frames[-1].camera, frames[-1].number, frames[-1].outcome) == (model.LANES, 1, model.NORMAL)


def test_restart_with_every_lane_open(cases):
    frames = cases["restart"].ingress.frames
    assert [(f.camera, f.number) for f in frames if f.outcome == model.TRUNCATED] == [(2, 0), (2, 2)]
    (dropped,) = [f for f in frames if f.outcome == model.DROPPED]
    assert (dropped.camera, dropped.number) == (2, 3)
    assert len(open_frames(frames, dropped.start)) == model.LANES
    assert frames[-1].outcome == model.NORMAL


def test_complex_lanes_fill_every_lane_twice(cases):
    frames = cases["complex_lanes"].ingress.frames
    assert [f.outcome for f in frames] == ([model.NORMAL] * model.LANES + [model.OVERFLOW] * model.LANES
                                           + [model.NORMAL] * model.LANES)
    for first in range(0, len(frames), model.LANES):
        together = frames[first:first + model.LANES]
        assert max(f.start for f in together) < min(f.complete_at for f in together)
    for frame in frames:
        assert frame.trace.chains_opened == model.MAX_CHAINS + (frame.outcome == model.OVERFLOW)


def test_class_neighbours_use_every_bit(cases):
    case = cases["class_neighbours"]
    seen = {label for beat in case.beats for label in beat.labels}
    for config in (case.config, case.current):
        enabled = {config.class_ids[k] for k in range(8) if (config.enables >> k) & 1}
        assert 0 < len(enabled) < 8
        assert {label ^ (1 << bit) for label in enabled for bit in range(8)} - enabled <= seen
    frames = case.ingress.frames
    assert {f.config for f in frames} == {case.config, case.current}


def test_cases_are_current(cases, tmp_path):
    committed = gen_cases.default_out()
    names = sorted(path.name for path in committed.glob("*.hex"))
    assert names, f"no cases in {committed}"
    for case in cases.values():
        gen_cases.write_case(case, tmp_path)
    if model.LANES != model.package_lanes():
        pytest.skip(f"the committed cases are for LANES = {model.package_lanes()}")
    assert sorted(path.name for path in tmp_path.glob("*.hex")) == names
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


def test_case_files_parse():
    committed = gen_cases.default_out()
    for length_file in sorted(committed.glob("*.len.hex")):
        stem = length_file.name[:-len(".len.hex")]
        beats, words, writes, flags, later = [int(line, 16) for line in length_file.read_text().split()]
        later_file = committed / f"{stem}.apbmid.hex"
        later_lines = later_file.read_text().split() if later_file.exists() else []
        assert len(later_lines) == later, stem
        in_lines = (committed / f"{stem}.in.hex").read_text().split()
        out_lines = (committed / f"{stem}.out.hex").read_text().split()
        apb_lines = (committed / f"{stem}.apb.hex").read_text().split()
        assert (len(in_lines), len(out_lines), len(apb_lines)) == (beats, words, writes), stem
        assert all(len(line) == 36 for line in in_lines)
        assert all(len(line) == 17 and int(line, 16) >> 65 == 0 for line in out_lines)
        assert all(len(line) == 11 for line in apb_lines)
        assert flags & 1
        assert int(out_lines[-1], 16) >> 64 == 1, stem
