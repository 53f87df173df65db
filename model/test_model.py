"""Checks of the reference model on hand-worked frames and random masks."""

import random
from fractions import Fraction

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
    # at two pixels the simplifier works to one, which keeps two corners of the pixel
    words = model.frame_words(3, 7, model.NORMAL, result.contours, tolerance=32)
    assert model.frame_words(3, 7, model.NORMAL, result.contours)[0][1] >> 36 & 0xFFF == 4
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

def is_subsequence(short, long):
    remaining = iter(long)
    return all(vertex in remaining for vertex in short)


@pytest.mark.parametrize("seed", range(40))
def test_random_masks(seed):
    generator = random.Random(seed)
    width = 16 * generator.randrange(1, 4)
    height = generator.randrange(1, 24)
    density = generator.choice([0.2, 0.45, 0.5, 0.55, 0.8])
    tolerance = generator.choice([0, 1, 8, 15, 16, 24, 64])
    rows = [[int(generator.random() < density) for _ in range(width)] for _ in range(height)]
    plain = model.trace_frame(rows, width, height, 0, merge=False)
    result = model.trace_frame(rows, width, height, tolerance)
    assert result.words <= plain.words
    assert len(result.contours) == len(plain.contours)
    for contour, traced in zip(result.contours, plain.contours):
        assert model.ring_faults(traced.ring) == [], traced
        assert (model.signed_area2(traced.ring) < 0) == traced.hole == contour.hole
        assert all(0 <= x <= width and 0 <= y <= height for x, y in traced.ring)
        assert contour.ring[0] == traced.ring[0] and is_subsequence(contour.ring, traced.ring)
        output = model.simplified(contour.ring, model.simplifier_tolerance(tolerance))
        assert output[0] == contour.ring[0]
        assert model.far_vertices(traced.ring, output, tolerance) == []


# Merge window

def brute_side(columns, tolerance):
    """Vertices of one chain end, merged by testing every replaced vertex directly."""
    bound = Fraction(model.merge_bound(tolerance), 16)
    vertices = [(columns[0], 0)]
    kept = 0
    last = 0
    open_window = False
    for line in range(1, len(columns)):
        reach = line - kept
        offset = columns[line] - columns[kept]
        merge = (open_window and reach <= model.MERGE_ROWS and model.OFFSET_LOW <= offset <= model.OFFSET_HIGH
                 and all(abs(columns[j] - columns[kept] - Fraction(offset * (j - kept), reach)) <= bound
                         for j in range(kept + 1, line)))
        if merge:
            vertices[-1] = (columns[line], line)
        else:
            step = columns[line] - columns[last]
            open_window = model.OFFSET_LOW <= step <= model.OFFSET_HIGH
            kept = last
            vertices.append((columns[line], line))
        last = line
    return vertices


def random_columns(generator):
    count = generator.randrange(2, 50)
    kind = generator.randrange(3)
    if kind == 0:
        numerator, denominator = generator.randrange(-9, 10), generator.randrange(1, 6)
        phase = generator.randrange(denominator)
        columns = gen_cases.line_columns(0, numerator, denominator, count, phase)
        return [x + (generator.random() < 0.1) * generator.choice([-1, 1]) for x in columns]
    columns = [0]
    for _ in range(count - 1):
        if kind == 1:
            columns.append(columns[-1] + generator.choice([-1, 0, 0, 1, 1, 2]))
        else:
            jump = generator.random() < 0.05
            columns.append(columns[-1] + (generator.randrange(-70, 71) if jump else generator.randrange(3, 6)))
    return columns


def test_window_matches_every_replaced_vertex():
    generator = random.Random(7)
    for _ in range(4000):
        columns = random_columns(generator)
        tolerance = generator.choice([0, 1, 4, 7, 8, 9, 12, 15, 16, 17, 24, 40])
        assert model.side_vertices(columns, tolerance) == brute_side(columns, tolerance), (columns, tolerance)


def test_window_fields_fit_the_table_word():
    generator = random.Random(8)
    for _ in range(2000):
        columns = random_columns(generator)
        bound = model.merge_bound(generator.choice([1, 8, 16, 40]))
        window = model.CLOSED
        for previous, column in zip(columns, columns[1:]):
            _, window = model.window_step(window, column - previous, bound)
            rows, offset, lower_row, lower_residue, upper_row, upper_residue = window.fields()
            assert 0 <= rows <= 15 and -64 <= offset <= 63
            assert 0 <= lower_row < max(rows, 1) and 0 <= upper_row < max(rows, 1)
            assert (lower_row == 0) == (upper_row == 0) == (rows < 2)
            assert 0 <= lower_residue < 4 and 0 <= upper_residue < 4


def test_error_exactly_at_the_bound():
    # the chord from (0, 0) to (2, 2) passes one pixel from (0, 1)
    assert model.side_vertices([0, 0, 2], 16) == [(0, 0), (2, 2)]
    assert model.side_vertices([0, 0, 3], 16) == [(0, 0), (0, 1), (3, 2)]
    assert model.side_vertices([0, 0, 1], 8) == [(0, 0), (1, 2)]
    assert model.side_vertices([0, 0, 1], 7) == [(0, 0), (0, 1), (1, 2)]

    # a later vertex at the bound of an earlier one: (1, 1) and (2, 2) are replaced, and (3, 3)
    # falls one pixel short of the chord to (5, 4) at line 3
    assert model.side_vertices([0, 1, 2, 2, 5], 16) == [(0, 0), (2, 3), (5, 4)]
    assert model.side_vertices([0, 1, 2, 3, 5], 16) == [(0, 0), (5, 4)]

    # the same on a traced left edge
    left = [5, 5, 7]
    rows = gen_cases.edge_rows(32, 3, left, [20, 20, 20])
    (contour,) = model.trace_frame(rows, 32, 3, 16).contours
    assert contour.ring[:3] == [(7, 3), (7, 2), (5, 0)]
    (contour,) = model.trace_frame(rows, 32, 3, 15).contours
    assert contour.ring[:4] == [(7, 3), (7, 2), (5, 1), (5, 0)]


def test_cap_and_window_across_row_swaps():
    # a straight edge keeps a vertex every 15 lines, with another region's ends beside it on every line
    left = [8] * 40
    rows = gen_cases.edge_rows(64, 40, left, [30] * 40)
    for y in range(5, 40):
        gen_cases.paint(rows, y, 2, 4)
    for tolerance in (16, 100):
        result = model.trace_frame(rows, 64, 40, tolerance)
        ring = next(contour.ring for contour in result.contours if (8, 0) in contour.ring)
        assert ring[:5] == [(8, 40), (8, 39), (8, 30), (8, 15), (8, 0)]


def test_window_carried_across_open_join_and_close():
    width, height = 96, 40
    left = gen_cases.line_columns(4, 1, 2, height)
    plain = gen_cases.edge_rows(width, height, left, [x + 26 for x in left])
    busy = [row[:] for row in plain]
    for y in range(20):
        # two legs that join at line 20, and an island that opens and closes beside them
        busy[y][left[y] + 10:left[y] + 16] = [0] * 6
    for y in range(10, 13):
        gen_cases.paint(busy, y, 80, 83)
    expected = [(left[-1], height)] + list(reversed(model.side_vertices(left, 16)))
    for rows in (plain, busy):
        result = model.trace_frame(rows, width, height, 16)
        outer = result.contours[-1]
        assert outer.ring[:len(expected)] == expected
    assert model.trace_frame(busy, width, height, 16).chains_opened == 3


def test_tolerance_below_one_pixel():
    # at half a pixel an edge at a third of a pixel a row keeps two vertices every six lines
    third = gen_cases.line_columns(0, 1, 3, 13)
    assert model.side_vertices(third, 8) == [(0, 0), (0, 2), (1, 4), (2, 8), (3, 10), (4, 12)]
    assert model.side_vertices(third, 16) == [(0, 0), (4, 12)]
    assert model.merge_bound(8) == 8 and model.simplifier_tolerance(8) == 0
    assert model.merge_bound(40) == 16 and model.simplifier_tolerance(40) == 24

    rows = gen_cases.road_rows(256, 200, 1, 3)
    plain = model.trace_frame(rows, 256, 200, 0, merge=False).contours[0]
    for tolerance in (4, 8, 12, 15):
        (contour,) = model.trace_frame(rows, 256, 200, tolerance).contours
        bound = model.merge_bound(tolerance)
        assert model.far_vertices(plain.ring, contour.ring, bound) == []
        output = model.simplified(contour.ring, model.simplifier_tolerance(tolerance))
        assert model.far_vertices(plain.ring, output, tolerance) == []


@pytest.mark.parametrize("turn", gen_cases.SLOPE_TURNS)
def test_slope_turn_at_each_phase(turn):
    before, after, row = turn
    rows = gen_cases.turn_rows(128, 96, before, after, row)
    plain = model.trace_frame(rows, 128, 96, 0, merge=False).contours[0]
    for tolerance in (8, 12, 16, 24, 40):
        (contour,) = model.trace_frame(rows, 128, 96, tolerance).contours
        assert model.far_vertices(plain.ring, contour.ring, model.merge_bound(tolerance)) == []
        output = model.simplified(contour.ring, model.simplifier_tolerance(tolerance))
        assert model.far_vertices(plain.ring, output, tolerance) == []


def test_slope_turn_that_the_equal_step_rule_got_wrong():
    # half a pixel a row up to (2, 4), then one pixel a row: the merge from (0, 0) stops at (4, 6),
    # where the equal-step rule would have run on to (10, 12) and left (2, 4) 1.02 pixels off
    columns = [0, 0, 1, 1, 2] + list(range(3, 11))
    assert model.side_vertices(columns, 16) == [(0, 0), (4, 6), (10, 12)]
    assert all(abs(columns[y] - Fraction(4 * y, 6)) <= 1 for y in range(1, 6))
    assert abs(columns[3] - Fraction(5 * 3, 7)) > 1
    assert abs(columns[4] - Fraction(10 * 4, 12)) > 1


def test_tolerance_zero_merges_only_collinear_vertices():
    rows = gen_cases.runs_rows(16, 6, {y: [(2, 7)] for y in range(1, 5)})
    (contour,) = model.trace_frame(rows, 16, 6, 0).contours
    assert contour.ring == [(2, 5), (2, 4), (2, 1), (7, 1), (7, 4), (7, 5)]
    assert model.trace_frame(rows, 16, 6, 0).words == 6
    assert model.trace_frame(rows, 16, 6, 1).words == 6
    assert model.simplified(contour.ring, model.simplifier_tolerance(0)) == [(2, 5), (2, 1), (7, 1), (7, 5)]
    half = gen_cases.line_columns(0, 1, 2, 30)
    assert model.side_vertices(half, 0) == [(x, y) for y, x in enumerate(half)]
    diagonal = list(range(3, 33))
    assert model.side_vertices(diagonal, 0) == [(3, 0), (18, 15), (32, 29)]


# Straight roads

ROAD_SLOPES = sorted({Fraction(numerator, denominator) for denominator in range(1, 7)
                      for numerator in range(-4 * denominator, 4 * denominator + 1)})


def road_words(left, right, tolerance):
    """Words of a region between two edges over the whole frame: two opens, the merged
    continues and two closes."""
    return len(model.side_vertices(left, tolerance)) + len(model.side_vertices(right, tolerance)) + 2


@pytest.mark.parametrize("tolerance", [16, 40])
def test_straight_roads_fit_one_eighth(tolerance):
    worst = 0
    for slope in ROAD_SLOPES + [Fraction(41421, 100000), Fraction(173205, 100000), Fraction(-39, 10)]:
        for phase in range(0, slope.denominator, max(1, slope.denominator // 3)):
            left = gen_cases.line_columns(0, slope.numerator, slope.denominator, 1024, phase)
            right = gen_cases.line_columns(24, slope.numerator, slope.denominator, 1024, slope.denominator // 2)
            words = road_words(left, right, tolerance)
            worst = max(worst, words)
    assert worst <= model.MAX_WORDS // 8
    assert worst == 142


def test_road_cases_fit_one_eighth(cases):
    for numerator, denominator, width in gen_cases.ROADS:
        frames = cases[f"road_{numerator}_{denominator}"].ingress.frames
        assert [frame.config.tolerance for frame in frames] == [8, 16]
        assert all(frame.outcome == model.NORMAL for frame in frames)
        assert frames[1].trace.words <= model.MAX_WORDS // 8
        assert frames[0].trace.words >= frames[1].trace.words

    # the half-pixel road spans the whole frame, and the same count comes from its two edges
    road = cases["road_1_2"].ingress.frames[1]
    left = gen_cases.line_columns(8, 1, 2, 1024)
    right = gen_cases.line_columns(32, 1, 2, 1024, 1)
    assert road.rows[1023][left[1023] - 1:right[1023] + 1] == [0] + [1] * (right[1023] - left[1023]) + [0]
    assert road.trace.words == road_words(left, right, 16) == 142
    assert model.trace_frame(road.rows, road.config.width, 1024, 0).words == 2 * 1025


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
