"""Write the bench's test vectors under tests/cases from the reference model."""

import argparse
import os
import random
import sys
from pathlib import Path

import fsp_model as model

GUARD = 16
LATER_INDEX_BITS = 20
TRAPEZOID_WIDTH = 48
TRAPEZOID_SWAY = (0, 1, 2, 1, 0, -1, -2, -1)


# Shapes

def empty_rows(width, height):
    return [[0] * width for _ in range(height)]


def paint(rows, y, start, stop):
    for x in range(start, stop):
        rows[y][x] = 1


def runs_rows(width, height, runs):
    rows = empty_rows(width, height)
    for y, intervals in runs.items():
        for start, stop in intervals:
            paint(rows, y, start, stop)
    return rows


def split_legs_rows(width, height):
    return runs_rows(width, height, {0: [(4, 28)], 1: [(4, 12), (20, 28)], 2: [(4, 12), (20, 28)]})


def hole_from_below_rows(width, height):
    # a peninsula rises into the hole from its lower edge, so the hole's contour has three chains
    return runs_rows(width, height, {
        0: [(4, 28)],
        1: [(4, 8), (24, 28)],
        2: [(4, 8), (14, 18), (24, 28)],
        3: [(4, 28)],
    })


def side_steps(height, outward, repeats):
    """Column steps of one side: two out and two back by turns, three out every 128th row.
    Steps of two keep every vertex more than a pixel off the chord of its neighbours."""
    steps = [0]
    direction = 1
    for y in range(1, height):
        if y in repeats:
            steps.append(steps[-1])
            continue
        magnitude = 3 if direction == 1 and y % 128 == 1 else 2
        steps.append(outward * direction * magnitude)
        direction = -direction
    return steps


def trapezoid_rows(saved, height=1024, width=TRAPEZOID_WIDTH):
    """A region whose sides bend at every row, widening slowly, needing 2050 - saved words.

    Each saved word repeats one step of the right side, which puts that vertex on the chord
    of its neighbours, so the next vertex replaces it. The whole region also sways two pixels
    each way over 64 rows. Without the sway the zigzag's vertices tie for the farthest from
    most chords, and the first of them, next to the segment's start, wins every split, so
    simplifying the kept ring takes 168,000 vertex reads instead of 33,000.
    """
    left_steps = side_steps(height, -1, set())
    right_steps = side_steps(height, 1, {200 + 300 * k for k in range(saved)})
    left = width // 2 - 4
    right = width // 2 + 4
    rows = empty_rows(width, height)
    for y in range(height):
        left += left_steps[y]
        right += right_steps[y]
        sway = TRAPEZOID_SWAY[y // 8 % len(TRAPEZOID_SWAY)]
        if not (0 < left + sway < right + sway < width):
            raise ValueError("trapezoid leaves the frame")
        paint(rows, y, left + sway, right + sway)
    return rows


def deep_split_ring(levels):
    """Ring whose Douglas-Peucker splits nest one level deeper at each step.

    The vertices q_i = (2i, b^i) with b > levels make q_(k-1) the farthest from the
    chord q_0 q_k, and a midpoint between neighbours gives every right-hand segment an
    interior vertex, so it waits on the stack. The coordinates only fit the model.
    """
    base = levels + 1 if levels % 2 == 0 else levels + 2
    ring = [(0, 1)]
    for i in range(1, levels + 1):
        previous = ring[-1]
        point = (2 * i, base ** i)
        ring.append(((previous[0] + point[0]) // 2, (previous[1] + point[1]) // 2))
        ring.append(point)
    return ring


def spiral_rows(width, height):
    """A one-pixel corridor winding inward, which nests the simplifier's splits deepest."""
    rows = empty_rows(width, height)
    directions = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    x, y, d = 1, 1, 0
    rows[y][x] = 1
    while True:
        moved = False
        for _ in range(2):
            dx, dy = directions[d]
            ahead_x, ahead_y = x + 2 * dx, y + 2 * dy
            if (0 <= ahead_x < width and 0 <= ahead_y < height
                    and not rows[y + dy][x + dx] and not rows[ahead_y][ahead_x]):
                x, y = x + dx, y + dy
                rows[y][x] = 1
                moved = True
                break
            d = (d + 1) % 4
        if not moved:
            return rows


def blob_rows(width, height, generator, count, holes):
    """Union of random rectangles and ellipses, with some cut back out."""
    rows = empty_rows(width, height)
    for index in range(count + holes):
        value = 1 if index < count else 0
        cx = generator.uniform(0, width)
        cy = generator.uniform(0, height)
        rx = generator.uniform(1, max(2, width / 5))
        ry = generator.uniform(1, max(2, height / 4))
        ellipse = generator.random() < 0.6
        for y in range(max(0, int(cy - ry)), min(height, int(cy + ry) + 1)):
            for x in range(max(0, int(cx - rx)), min(width, int(cx + rx) + 1)):
                if ellipse and ((x + 0.5 - cx) / rx) ** 2 + ((y + 0.5 - cy) / ry) ** 2 > 1:
                    continue
                rows[y][x] = value
    return rows


def dense_rows(width, height, generator, chains=56):
    """Blobs with small squares flipped in until the frame opens about as many chains as a lane holds."""
    rows = blob_rows(width, height, generator, 8, 5)
    while True:
        trial = [row[:] for row in rows]
        x = generator.randrange(width - 2)
        y = generator.randrange(height - 1)
        for row in (y, y + 1):
            for column in (x, x + 1):
                trial[row][column] = 1 - trial[row][column]
        result = model.trace_frame(trial, width, height)
        if result.overflow:
            continue
        rows = trial
        if result.chains_opened >= chains:
            return rows


def nested_squares(levels):
    """Square rings one pixel wide around a centre pixel, so the parents nest 2 * levels - 1 deep."""
    size = 4 * levels - 3
    return [[int(min(x, y, size - 1 - x, size - 1 - y) % 2 == 0) for x in range(size)] for y in range(size)]


def comb(prongs, length, upward):
    """Prongs on a bar. Prongs that point up open a chain each and join at the bar, and
    prongs that point down leave gaps that open chains and join at the prongs' ends."""
    prong_row = [int(x % 2 == 0) for x in range(2 * prongs - 1)]
    bar = [1] * (2 * prongs - 1)
    rows = [prong_row[:] for _ in range(length)]
    return rows + [bar] if upward else [bar] + rows


def holed_block(width, height, generator):
    """A block with one-pixel holes, at least two pixels apart."""
    rows = [[1] * width for _ in range(height)]
    for y in range(1, height - 1, 2):
        for x in range(1 + generator.randrange(2), width - 1, 2 + generator.randrange(2)):
            rows[y][x] = 0
    return rows


def peninsula_block(width):
    """A hole that a peninsula enters from below, so its contour needs a join."""
    middle = width // 2
    return [
        [1] * width,
        [int(x in (0, width - 1)) for x in range(width)],
        [int(x in (0, middle, width - 1)) for x in range(width)],
        [1] * width,
    ]


def place(rows, blocked, piece, generator, area, tries=200):
    """Puts a piece at a random free place inside area (left, top, right, bottom) with a
    clear pixel around it, and blocks its box. A piece that finds no place is left out."""
    left, top, right, bottom = area
    height = len(piece)
    width = len(piece[0])
    if right - left < width or bottom - top < height:
        return
    for _ in range(tries):
        x0 = generator.randrange(left, right - width + 1)
        y0 = generator.randrange(top, bottom - height + 1)
        if any(blocked[y][x] for y in range(y0, y0 + height) for x in range(x0, x0 + width)):
            continue
        for y in range(height):
            for x in range(width):
                rows[y0 + y][x0 + x] = piece[y][x]
        for y in range(max(0, y0 - 1), min(len(rows), y0 + height + 1)):
            for x in range(max(0, x0 - 1), min(len(rows[0]), x0 + width + 1)):
                blocked[y][x] = True
        return


def complex_rows(width, height, generator, enclosed, band=7):
    """A frame that opens all 64 chains a lane holds: joins, holes and a deep parent tree on
    top, then small islands in the last rows.

    A ring one pixel wide holds nested squares, combs and a peninsula, and more pieces lie
    outside it. The islands open the frame's last chains, so each of the high chain numbers
    closes a contour of its own. Enclosed islands lie in a ring's hole and have a parent.
    Otherwise they have none, and prongs reaching down to the last row make the last line
    join different chains.
    """
    for _ in range(100):
        rows = empty_rows(width, height)
        blocked = [[False] * width for _ in range(height)]
        top_rows = height - band

        # container ring, whose inside stays free for pieces
        ring_width = generator.randrange(width // 2, 3 * width // 4)
        ring_height = generator.randrange(top_rows - 8, top_rows - 2)
        ring_left = generator.randrange(0, width - ring_width + 1)
        ring_top = generator.randrange(0, top_rows - ring_height)
        box(rows, ring_left, ring_top, ring_width, ring_height)
        for y in range(max(0, ring_top - 1), ring_top + ring_height + 1):
            for x in range(max(0, ring_left - 1), min(width, ring_left + ring_width + 1)):
                blocked[y][x] = not (ring_top + 1 < y < ring_top + ring_height - 2
                                     and ring_left + 1 < x < ring_left + ring_width - 2)
        inside = (ring_left + 2, ring_top + 2, ring_left + ring_width - 2, ring_top + ring_height - 2)
        whole = (0, 0, width, top_rows - 1)

        pieces = [
            (nested_squares(3), inside),
            (comb(generator.randrange(3, 6), generator.randrange(2, 4), True), whole),
            (comb(generator.randrange(3, 6), generator.randrange(2, 4), False), inside),
            (holed_block(generator.randrange(6, 10), 5, generator), whole),
            (peninsula_block(generator.choice([7, 9])), inside),
            (nested_squares(2), whole),
            (comb(generator.randrange(2, 5), 2, generator.random() < 0.5), whole),
            (nested_squares(generator.choice([2, 3])), whole),
        ]
        for piece, area in pieces:
            place(rows, blocked, piece, generator, area)
        result = model.trace_frame(rows, width, height)
        if not 30 <= result.chains_opened <= model.MAX_CHAINS - 14:
            continue

        # the band: a ring around the islands, or prongs down to the last row beside them
        if enclosed:
            box(rows, 0, top_rows, width, band)
            spots = [(x, y) for y in range(top_rows + 2, height - 2, 2) for x in range(2, width - 3, 3)]
        else:
            prongs = generator.randrange(4, 7)
            comb_left = generator.randrange(0, width - 2 * prongs + 2)
            comb_right = comb_left + 2 * prongs - 1
            for y, row in enumerate(comb(prongs, 2, False)):
                rows[height - 3 + y][comb_left:comb_right] = row
            spots = [(x, y) for y in range(top_rows + 1, height, 2) for x in range(0, width - 1, 3)
                     if y < height - 4 or not comb_left - 3 < x < comb_right + 1]

        # islands, one pixel or two, until the frame has opened every chain
        generator.shuffle(spots)
        result = model.trace_frame(rows, width, height)
        for x, y in spots:
            if result.chains_opened >= model.MAX_CHAINS:
                break
            rows[y][x] = 1
            if generator.random() < 0.4:
                rows[y][x + 1] = 1
            result = model.trace_frame(rows, width, height)
        if result.chains_opened == model.MAX_CHAINS and not result.overflow:
            return rows
    raise RuntimeError("no complex frame fits a lane")


def late_overflow_rows(width, height):
    """Islands open all but two of a lane's chains, two bars open the last two, and a hole
    in the left bar opens one chain too many while both bars' ends wait to its right."""
    rows = empty_rows(width, height)
    islands = model.MAX_CHAINS - 2
    for index in range(islands):
        rows[2 * (index // (width // 2 - 1))][2 * (index % (width // 2 - 1))] = 1
    bars_top = 2 * (islands // (width // 2 - 1)) + 2
    middle = width // 2
    for y in range(bars_top, height):
        paint(rows, y, 0, middle - 2)
        paint(rows, y, middle, width - 4)
    rows[bars_top + 2][middle // 3] = 0
    return rows


def notched_spiral_rows(size, margin=3):
    """A one-pixel corridor winding inward at a pitch of three pixels, with a notch on every
    long horizontal run that points to the centre, and one on top of the outermost run.

    Each notch gives the ring one more vertex between two corners, so every corner that the
    simplifier splits at leaves a segment on the stack, and the ring needs 65 entries.
    """
    rows = empty_rows(size + 2 * margin, size + 2 * margin)
    runs = []
    left, top, right, bottom = 0, 0, size - 1, size - 1
    while True:
        runs.append(((left, top), (right, top)))
        runs.append(((right, top), (right, bottom)))
        if bottom - top < 3 or right - left < 3:
            break
        runs.append(((right, bottom), (left, bottom)))
        left, top, right, bottom = left + 3, top + 3, right - 3, bottom - 3
        runs.append(((left - 3, bottom + 3), (left - 3, top)))
        if right <= left or bottom <= top:
            break
        runs.append(((left - 3, top), (left, top)))
    for (x0, y0), (x1, y1) in runs:
        for y in range(min(y0, y1), max(y0, y1) + 1):
            paint(rows, y + margin, min(x0, x1) + margin, max(x0, x1) + margin + 1)
    for (x0, y0), (x1, y1) in runs:
        if y0 == y1 and abs(x1 - x0) >= 4:
            x = int(x0 + (x1 - x0) * 0.7)
            rows[y0 + margin + (1 if y0 < size / 2 else -1)][x + margin] = 1
    rows[margin - 1][margin + size // 2] = 1
    return rows


def zigzag_rows(width, height, stripes, straight):
    """Stripes whose sides step two out and back at every row, so each side adds a vertex a row.
    The first stripe's right side runs straight for its first rows, one vertex fewer for
    each row after the first."""
    pitch = width // stripes
    rows = empty_rows(width, height)
    for y in range(height):
        swing = 2 * (y % 2)
        for k in range(stripes):
            left = k * pitch + pitch // 4 - swing
            right = k * pitch + 3 * pitch // 4 + (0 if k == 0 and y < straight else swing)
            paint(rows, y, left, right)
    return rows


def last_line_overflow_rows(width, stripes):
    """Zigzag stripes with 2049 - stripes to 2047 vertices before the line that closes them.

    The linker reserves a word for each open chain, so it runs out of point-store words a few
    rows before the end while the vertex count still fits. The first close on the last line
    then overflows the vertex count, with the other closes still waiting.
    """
    first = model.MAX_WORDS // (2 * stripes) - 2
    for height in range(first, first + 8):
        for straight in range(0, 2 * stripes + 2):
            rows = zigzag_rows(width, height, stripes, straight)
            result = model.trace_frame(rows, width, height)
            before_last = result.words - 2 * stripes
            if model.MAX_WORDS + 1 - stripes <= before_last < model.MAX_WORDS:
                return rows
    raise RuntimeError("no stripe height overflows on the last line")


def box(rows, left, top, width, height):
    """A rectangle's border, one pixel wide."""
    for y in range(top, top + height):
        for x in range(left, left + width):
            rows[y][x] = int(y in (top, top + height - 1) or x in (left, left + width - 1))


def line_columns(start, numerator, denominator, count, phase=0):
    """Columns of a straight edge at numerator / denominator pixel a row."""
    return [start + (numerator * y + phase) // denominator for y in range(count)]


def edge_rows(width, height, left, right):
    """A region between two edges given as a column a row, ending at the first row that
    leaves the frame or closes up."""
    rows = empty_rows(width, height)
    for y in range(height):
        if not 0 <= left[y] < right[y] <= width:
            break
        paint(rows, y, left[y], right[y])
    return rows


def road_rows(width, height, numerator, denominator, road_width=24, margin=8):
    """A road leaning at numerator / denominator pixel a row, its two edges straight and out of
    phase, over as many rows as the frame's width allows."""
    start = margin if numerator >= 0 else width - margin - road_width - 1
    left = line_columns(start, numerator, denominator, height)
    right = line_columns(start + road_width, numerator, denominator, height, denominator // 2)
    return edge_rows(width, height, left, right)


def turn_columns(start, before, after, turn, count):
    """Columns of an edge at slope before (a fraction as a pair) up to row turn, then at slope after."""
    columns = line_columns(start, *before, turn)
    columns += line_columns(columns[-1], *after, count - turn + 1)[1:]
    return columns


def turn_rows(width, height, before, after, turn, right_slope=(0, 1), road_width=20, start=6):
    left = turn_columns(start, before, after, turn, height)
    right = [column + road_width for column in turn_columns(start, before, right_slope, turn + 7, height)]
    return edge_rows(width, height, left, right)


def curved_rows(width, height):
    """A road whose edges bend the more the lower they are, both along parabolas."""
    left = [4 + y * y // 200 for y in range(height)]
    right = [column + 18 + y * y // 700 for y, column in zip(range(height), left)]
    return edge_rows(width, height, left, right)


def noise_rows(width, height, generator, density):
    return [[int(generator.random() < density) for _ in range(width)] for _ in range(height)]


def stripe_rows(width, height, generator, stripes, bend):
    """Separate stripes that wander sideways, two transitions each a row."""
    pitch = width // stripes
    edges = []
    for k in range(stripes):
        low = k * pitch
        left = low + generator.randrange(1, pitch // 4 + 1)
        right = low + pitch - generator.randrange(1, pitch // 4 + 1)
        edges.append([left, right, 0, 0])
    rows = empty_rows(width, height)
    for y in range(height):
        for k, edge in enumerate(edges):
            low = k * pitch
            high = low + pitch
            for side in (0, 1):
                if generator.random() < bend:
                    edge[2 + side] = generator.choice((-1, 0, 1))
                edge[side] += edge[2 + side]
            edge[0] = min(max(edge[0], low + 1), high - 3)
            edge[1] = min(max(edge[1], edge[0] + 1), high - 1)
            paint(rows, y, edge[0], edge[1])
    return rows


# Beats

def row_labels(bits, config, generator):
    """Labels for one row: an enabled class for drivable pixels, anything else otherwise."""
    enabled = [config.class_ids[k] for k in range(8) if (config.enables >> k) & 1]
    others = [label for label in range(256) if not config.drivable(label)]
    disabled = [config.class_ids[k] for k in range(8) if not (config.enables >> k) & 1]
    disabled = [label for label in disabled if not config.drivable(label)]
    labels = []
    for bit in bits:
        if bit:
            labels.append(generator.choice(enabled))
        elif disabled and generator.random() < 0.3:
            labels.append(generator.choice(disabled))
        else:
            labels.append(generator.choice(others))
    return labels


def frame_beats(rows, config, camera, generator, trim=False):
    """Beats of one frame as a list of rows of beats.

    With trim, a row stops after its last drivable beat, and the ingress fills the rest.
    """
    width = config.width
    beats_per_row = width // 16
    result = []
    for y, bits in enumerate(rows):
        count = beats_per_row
        if trim:
            last = max((x for x in range(width) if bits[x]), default=-1)
            count = max(1, last // 16 + 1)
        labels = row_labels(bits[:16 * count], config, generator)
        row = []
        for b in range(count):
            row.append(model.Beat(
                labels=tuple(labels[16 * b:16 * b + 16]),
                camera=camera,
                sof=(y == 0 and b == 0),
                eor=(b == count - 1),
            ))
        result.append(row)
    return result


def interleave(frames, generator, granularity):
    """Merge rows of beats of several frames, keeping each frame's own order.

    granularity is "beat", "row" or "chunk" (one to three rows at a time).
    """
    queues = [[beat for row in rows for beat in row] if granularity == "beat" else list(rows) for rows in frames]
    positions = [0] * len(queues)
    merged = []
    live = [k for k in range(len(queues)) if queues[k]]
    turn = 0
    while live:
        k = live[turn % len(live)]
        take = generator.randrange(1, 4) if granularity == "chunk" else 1
        for _ in range(take):
            if positions[k] < len(queues[k]):
                item = queues[k][positions[k]]
                merged.extend([item] if granularity == "beat" else item)
                positions[k] += 1
        if positions[k] >= len(queues[k]):
            live.remove(k)
        else:
            turn += 1
    return merged


def with_guard(beat, idle=GUARD):
    return model.Beat(beat.labels, beat.camera, beat.sof, beat.eor, max(beat.idle, idle))


def guard_starts(beats, idle=GUARD):
    """Idle cycles before every start-of-frame, so that no start races the end of another frame."""
    return [with_guard(beat, idle) if beat.sof else beat for beat in beats]


def flat(rows):
    return [beat for row in rows for beat in row]


def loose_beat(camera, generator, sof=False, eor=False, idle=0):
    labels = tuple(generator.randrange(256) for _ in range(16))
    return model.Beat(labels, camera, sof, eor, idle)


# Cases

class Case:
    def __init__(self, name, config, summary):
        self.report_words = False
        self.name = name
        self.config = config
        self.summary = summary
        self.current = config
        self.beats = []
        self.later_writes = {}

    def add(self, beats):
        self.beats.extend(beats)

    def write_before_next_beat(self, config):
        """APB writes of the registers that change, done before the next beat is sent."""
        old = model.config_writes(self.current)
        writes = [write for write, before in zip(model.config_writes(config), old) if write != before]
        self.later_writes.setdefault(len(self.beats), []).extend(writes)
        self.current = config

    def run(self):
        ingress = model.Ingress(self.config)
        ingress.run(self.beats, self.later_writes)
        self.ingress = ingress
        self.words = ingress.words()
        for frame in ingress.frames:
            check_rings(self.name, frame)
        return self


def check_rings(name, frame):
    """Every ring traced without merging is closed, simple up to corner touches and turns the
    way its type says, and every output lies within the tolerance of that ring.

    A merged ring is not checked for crossings, since a merge may cut across a part of the
    region narrower than the bound, as the simplifier may.
    """
    if frame.trace is None:
        return
    config = frame.config
    traced = model.trace_frame(frame.rows, config.width, config.height, 0, merge=False).contours
    for contour, plain in zip(frame.trace.contours, traced):
        where = f"{name}: camera {frame.camera} contour {contour.id}"
        if len(plain.ring) <= 400:
            faults = model.ring_faults(plain.ring)
            if faults:
                raise model.ModelError(f"{where}: {faults[0]}")
        if (model.signed_area2(plain.ring) < 0) != contour.hole:
            raise model.ModelError(f"{where} turns the wrong way")
        if frame.outcome == model.NORMAL:
            output = model.simplified(contour.ring, model.simplifier_tolerance(config.tolerance))
            far = model.far_vertices(plain.ring, output, config.tolerance)
            if far:
                raise model.ModelError(f"{where}: traced vertex {far[0]} farther than the tolerance")


def sustained(width, height, seed):
    """One camera a lane interleaved at full rate, two frames each, dense stripes."""
    generator = random.Random(seed)
    config = model.Config((3, 5, 9, 0, 0, 0, 0, 0), 0b0111, 16, width // 16 - 1, height - 1)
    case = Case(f"sustained_w{width}", config,
                f"{model.LANES} cameras interleaved without idle cycles, {width} wide, about one transition a beat")
    stripes = min(width // 32, 32)
    bend = 0.7
    granularity = {32: "beat", 256: "chunk", 2048: "row"}[width]
    for round_index in range(2):
        frames = []
        for camera in range(model.LANES):
            for _ in range(20):
                rows = stripe_rows(width, height, generator, stripes, bend)
                trace = model.trace_frame(rows, width, height)
                if not trace.overflow:
                    break
            else:
                raise RuntimeError("no stripe frame fits")
            frames.append(frame_beats(rows, config, 3 * camera, generator))
        beats = interleave(frames, generator, granularity)
        if round_index:
            beats[0] = with_guard(beats[0])
        case.add(beats)
    return case


def random_frames(name, width, height, seed, cameras, count, summary):
    """Random masks of mixed kinds on several cameras, at most LANES - 1 frames in flight."""
    generator = random.Random(seed)
    config = model.Config((1, 4, 6, 200, 201, 0, 0, 0), 0b11011, generator.choice([16, 24, 40]),
                          width // 16 - 1, height - 1)
    case = Case(name, config, summary)
    pending = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            rows = noise_rows(width, height, generator, generator.choice([0.15, 0.5, 0.8]))
            if width > 48:
                # a noise patch, so that the frame mostly stays within the lane's 64 chains
                patch_width = generator.randrange(8, 20)
                patch_height = generator.randrange(6, 14)
                left = generator.randrange(width - patch_width)
                top = generator.randrange(height - patch_height)
                rows = [[rows[y][x] if left <= x < left + patch_width and top <= y < top + patch_height else 0
                         for x in range(width)] for y in range(height)]
        elif kind == 1:
            rows = blob_rows(width, height, generator, generator.randrange(2, 7), generator.randrange(0, 4))
        else:
            inner = generator.randrange(width // 2, width + 1)
            rows = [row[:inner] + [0] * (width - inner) for row in
                    blob_rows(width, height, generator, generator.randrange(3, 9), generator.randrange(1, 5))]
        pending.append((cameras[index % len(cameras)], rows))
    if width >= 64:
        pending.insert(1, (cameras[-1], spiral_rows(width, height)))

    # up to LANES - 1 frames at a time, started only where the ingress is sure to bind them
    started = []
    while pending or any(beats for _, beats in started):
        active = [entry for entry in started if entry[1]]
        oldest = next((k for k, entry in enumerate(started) if entry[1]), len(started))
        can_start = (pending and len(active) < model.LANES - 1 and len(started) - oldest < model.LANES
                     and all(camera != pending[0][0] for camera, _ in active))
        if can_start and (not active or generator.random() < 0.3):
            camera, rows = pending.pop(0)
            trim = generator.random() < 0.5
            beats = guard_starts(flat(frame_beats(rows, config, camera, generator, trim)))
            started.append((camera, beats))
            active.append(started[-1])
        camera, beats = generator.choice(active)
        take = generator.randrange(1, 9)
        case.add(beats[:take])
        del beats[:take]
    return case


def shapes_case():
    config = model.Config((2, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 15, 7)
    case = Case("shapes", config, "hand-worked shapes, one frame each, rows cut short after their last drivable beat")
    generator = random.Random(11)
    width, height = config.width, config.height
    shapes = [
        ("single pixel", runs_rows(width, height, {1: [(5, 6)]})),
        ("rectangle", runs_rows(width, height, {y: [(2, 7)] for y in range(1, 4)})),
        ("ring with hole", runs_rows(width, height, {0: [(0, 5)], 1: [(0, 1), (4, 5)], 2: [(0, 1), (4, 5)],
                                                     3: [(0, 1), (4, 5)], 4: [(0, 5)]})),
        ("island in a hole", runs_rows(width, height, {0: [(0, 7)], 1: [(0, 1), (6, 7)], 2: [(0, 1), (6, 7)],
                                                       3: [(0, 1), (3, 4), (6, 7)], 4: [(0, 1), (6, 7)],
                                                       5: [(0, 1), (6, 7)], 6: [(0, 7)]})),
        ("split legs", split_legs_rows(width, height)),
        ("hole entered from below", hole_from_below_rows(width, height)),
        ("diagonal", runs_rows(width, height, {0: [(3, 5)], 1: [(5, 8)]})),
        ("diagonal mirrored", runs_rows(width, height, {0: [(251, 253)], 1: [(248, 251)]})),
        ("simplifier", runs_rows(width, height, {0: [(0, 200)], 1: [(100, 102)]})),
        ("full rows", runs_rows(width, height, {y: [(0, width)] for y in range(height)})),
        ("empty", empty_rows(width, height)),
    ]
    for index, (_, rows) in enumerate(shapes):
        beats = [beat for row in frame_beats(rows, config, index % 4, generator, trim=True) for beat in row]
        if index:
            beats[0] = with_guard(beats[0])
        case.add(beats)
    case.shapes = [label for label, _ in shapes]
    return case


def trapezoid_case():
    config = model.Config((2, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, TRAPEZOID_WIDTH // 16 - 1, 1023)
    case = Case("trapezoid", config,
                "full-height region bending at every row: 2048 words that fit, then 2049 that overflow")
    generator = random.Random(12)
    for camera, saved in ((0, 2), (1, 1)):
        rows = trapezoid_rows(saved)
        beats = [beat for row in frame_beats(rows, config, camera, generator) for beat in row]
        beats[0] = with_guard(beats[0])
        case.add(beats)
    return case


def empty_after_dense_case():
    config = model.Config((1, 2, 0, 0, 0, 0, 0, 0), 0b11, 16, 3, 31)
    case = Case("empty_after_dense", config,
                "empty frames start right after a dense frame and an overflowing one, and leave after them")
    generator = random.Random(13)
    dense = dense_rows(64, 32, generator)
    case.add(flat(frame_beats(dense, config, 0, generator)))
    case.add(flat(frame_beats(empty_rows(64, 32), config, 1, generator)))

    # an overflowing noise frame with an empty frame of another camera in between its rows
    noise = noise_rows(64, 32, generator, 0.5)
    frames = [frame_beats(noise, config, 0, generator), frame_beats(empty_rows(64, 32), config, 5, generator)]
    case.add(guard_starts(interleave(frames, generator, "row")))
    return case


def lanes_plus_one_case():
    config = model.Config((1, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 1, 7)
    dropped_camera = model.LANES
    case = Case("lanes_plus_one", config,
                f"{model.LANES + 1} cameras interleaved by rows: start-of-frame {model.LANES + 1} is dropped, "
                "a later one waits for a lane")
    generator = random.Random(14)

    def rows_of(camera, count=3, holes=1):
        return frame_beats(blob_rows(32, 8, generator, count, holes), config, camera, generator)

    case.add(interleave([rows_of(camera) for camera in range(dropped_camera + 1)], generator, "row"))

    # camera 0 ends while cameras 1 to LANES - 1 are open, so camera 6 waits for camera 0's lane
    case.add(guard_starts(flat(rows_of(0))))
    others = [rows_of(camera) for camera in range(1, model.LANES)]
    case.add(guard_starts(flat(rows[0] for rows in others)))
    late = rows_of(6, 2, 0)
    case.add(guard_starts(interleave([late] + [rows[1:] for rows in others], generator, "row")))

    # the dropped camera again once every lane is free, with frame number 1
    case.add(guard_starts(flat(rows_of(dropped_camera, 2, 1)), 200))
    return case


def restart_case():
    config = model.Config((8, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 1, 9)
    case = Case("restart", config, "cameras restart open frames, which end as truncated")
    generator = random.Random(15)

    def rows_of(camera, count=4, holes=1):
        return frame_beats(blob_rows(32, 10, generator, count, holes), config, camera, generator)

    first = rows_of(2)
    other = rows_of(7)
    again = rows_of(2, 4, 2)
    case.add(interleave([first[:4], other[:3]], generator, "row"))
    case.add(guard_starts(interleave([again, other[3:]], generator, "row")))

    # with every lane open, a camera whose frame is not the oldest restarts, and its new frame is dropped
    restarted = 2
    frames = [rows_of(camera, 3) for camera in range(model.LANES)]
    case.add(guard_starts(interleave([rows[:2] for rows in frames], generator, "row")))
    dropped = rows_of(restarted, 3, 0)
    case.add(guard_starts(flat(dropped[:3])))
    case.add(interleave([rows[2:] for camera, rows in enumerate(frames) if camera != restarted], generator, "row"))

    # and the same camera starts cleanly afterwards
    case.add(guard_starts(flat(rows_of(2, 3)), 200))
    return case


def config_case():
    first = model.Config((10, 20, 30, 40, 50, 60, 70, 80), 0b00000011, 16, 1, 7)
    case = Case("config_between_frames", first,
                "configuration written between the starts of two cameras' frames, each frame keeps its own")
    generator = random.Random(16)
    second = model.Config((30, 40, 10, 20, 50, 60, 70, 80), 0b00010011, 48, 2, 5)
    third = model.Config((99, 40, 10, 20, 50, 60, 70, 80), 0b00000010, 80, 15, 3)
    pool = (10, 20, 30, 40, 50, 99)

    def mixed_frame(config, camera, mask=None):
        rows = []
        for bits in mask or blob_rows(config.width, config.height, generator, 4, 1):
            rows.append([generator.choice([label for label in pool if config.drivable(label)] or [0])
                         if bit else generator.choice([label for label in pool if not config.drivable(label)])
                         for bit in bits])
        beats = []
        for y, labels in enumerate(rows):
            count = config.width // 16
            for b in range(count):
                beats.append(model.Beat(tuple(labels[16 * b:16 * b + 16]), camera, y == 0 and b == 0, b == count - 1))
        return beats

    # labels come from one pool, so each frame's mask depends on its own classes
    frame_a = mixed_frame(first, 0)
    head = len(frame_a) // 2
    case.add(frame_a[:head])
    case.write_before_next_beat(second)
    frame_b = mixed_frame(second, 1)
    case.add(guard_starts(interleave([[frame_a[head:]], [frame_b]], generator, "beat")))
    case.write_before_next_beat(third)

    # at tolerance 5.0 the simplifier works to 4.0 and keeps (200, 0) only because it is measured to the segment's end
    simplifier = runs_rows(256, 4, {0: [(0, 200)], 1: [(100, 102)]})
    case.add(guard_starts(mixed_frame(third, 0, simplifier) + mixed_frame(third, 1)))
    return case


def invalid_cameras_case():
    config = model.Config((5, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 0, 0)
    case = Case("invalid_cameras", config,
                "16x1 frames among beats of cameras 12 to 15, beats with no open frame and rows with extra beats")
    generator = random.Random(17)
    beats = []
    for _ in range(60):
        choice = generator.random()
        camera = generator.randrange(12)
        if choice < 0.2:
            beats.append(loose_beat(generator.randrange(12, 16), generator, sof=generator.random() < 0.5,
                                    eor=generator.random() < 0.5))
        elif choice < 0.35:
            beats.append(loose_beat(camera, generator, eor=generator.random() < 0.5))
        else:
            bits = [int(generator.random() < 0.5) for _ in range(16)]
            labels = tuple(row_labels(bits, config, generator))
            extra = generator.randrange(3) if choice > 0.8 else 0
            beats.append(model.Beat(labels, camera, True, extra == 0, GUARD))
            for k in range(extra):
                beats.append(loose_beat(camera, generator, eor=k == extra - 1))
    case.add(beats)
    return case


def complex_lanes_case():
    """Every lane gets a frame that opens every chain it holds, then one that overflows at a
    65th chain, then another that opens every chain. Islands without parents in the first
    round and with them in the last leave each lane's contour records different from one
    frame to the next."""
    config = model.Config((0x2B, 0x4D, 0x96, 0x71, 0xE8, 0x13, 0xC5, 0x3A), 0b10111101, 16, 3, 31)
    case = Case("complex_lanes", config,
                f"{model.LANES} cameras start together three times, interleaved by rows: 64 chains each with "
                "joins, holes, islands and parents six deep, then an overflow at chain 65, then 64 chains again")
    generator = random.Random(18)
    for round_index in range(3):
        frames = []
        for lane in range(model.LANES):
            if round_index == 1:
                rows = late_overflow_rows(config.width, config.height)
            else:
                rows = complex_rows(config.width, config.height, generator, enclosed=round_index == 2)
            frames.append(frame_beats(rows, config, 4 * round_index + lane, generator))
        beats = interleave(frames, generator, "row")
        if round_index:
            beats[0] = with_guard(beats[0])
        case.add(beats)
    return case


def neighbour_labels(bits, config, generator):
    """Labels for one row: an enabled class for drivable pixels, and for the others a label
    one bit away from an enabled ID or a disabled class's ID."""
    enabled = [config.class_ids[k] for k in range(8) if (config.enables >> k) & 1]
    near = sorted({label ^ (1 << bit) for label in enabled for bit in range(8)} - set(enabled))
    disabled = [config.class_ids[k] for k in range(8) if not (config.enables >> k) & 1]
    others = [label for label in near + disabled if not config.drivable(label)]
    return [generator.choice(enabled) if bit else generator.choice(others) for bit in bits]


def class_neighbours_case():
    """Labels one bit away from each enabled class ID, in every bit, on every lane.

    The second configuration enables classes 4, 6 and 7 with 0 and 5 again and moves no ID,
    so each class is seen enabled and disabled. Class 7's ID differs from class 5's only in bit 6.
    """
    ids = (0x5A, 0xA5, 0x3C, 0xC3, 0x0F, 0x2B, 0x96, 0x6B)
    first = model.Config(ids, 0b00101111, 16, 3, 7)
    second = model.Config(ids, 0b11110001, 16, 3, 7)
    case = Case("class_neighbours", first,
                "eight class IDs, some disabled, with labels one bit away from an enabled ID, "
                f"{model.LANES} cameras together under each of two configurations")
    generator = random.Random(19)
    for round_index, config in enumerate((first, second)):
        if round_index:
            case.write_before_next_beat(config)
        frames = []
        for lane in range(model.LANES):
            frame = []
            for y, bits in enumerate(blob_rows(config.width, config.height, generator, 5, 2)):
                labels = neighbour_labels(bits, config, generator)
                count = config.width // 16
                frame.append([model.Beat(tuple(labels[16 * b:16 * b + 16]), 8 + lane, y == 0 and b == 0,
                                         b == count - 1) for b in range(count)])
            frames.append(frame)
        beats = interleave(frames, generator, "row")
        if round_index:
            beats[0] = with_guard(beats[0])
        case.add(beats)
    return case


def deep_splits_case():
    """The notched spiral on every lane, each simplified with a full split stack."""
    config = model.Config((0x47, 0x19, 0, 0, 0, 0, 0, 0), 0b11, 16, 6, 101)
    case = Case("deep_splits", config,
                f"a notched spiral on {model.LANES} cameras whose rings need 65 split-stack entries, "
                "so one segment keeps every vertex")
    generator = random.Random(20)
    spiral = notched_spiral_rows(96)
    rows = [row + [0] * (config.width - len(row)) for row in spiral]
    tolerance = model.simplifier_tolerance(config.tolerance)
    for contour in model.trace_frame(rows, config.width, config.height, config.tolerance).contours:
        if model.simplify(contour.ring, tolerance) == model.simplify(contour.ring, tolerance, 1000):
            raise RuntimeError("the spiral leaves the split stack room")
    frames = [frame_beats(rows, config, 2 + lane, generator) for lane in range(model.LANES)]
    case.add(interleave(frames, generator, "row"))
    return case


def last_line_overflow_case():
    """Every lane runs out of point-store words before the last line, which then overflows."""
    rows = last_line_overflow_rows(128, 4)
    config = model.Config((0x33, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 7, len(rows) - 1)
    case = Case("last_line_overflow", config,
                f"four zigzag stripes on {model.LANES} cameras that use up the point-store words while "
                "the vertices still fit, and overflow at the first close of the last line")
    generator = random.Random(21)
    frames = [frame_beats(rows, config, 5 + lane, generator) for lane in range(model.LANES)]
    case.add(interleave(frames, generator, "row"))
    return case


def road_case(numerator, denominator, width):
    """A road at half a pixel and at one pixel of tolerance. The frame ends on the row after
    the road leaves its side, or at 1024 rows, where the half-pixel road still runs."""
    name = f"road_{numerator}_{denominator}"
    rows = road_rows(width, 1024, numerator, denominator)
    height = min(1024, max(y for y, row in enumerate(rows) if any(row)) + 2)
    rows = rows[:height]
    config = model.Config((0x21, 0, 0, 0, 0, 0, 0, 0), 0b1, 8, width // 16 - 1, height - 1)
    case = Case(name, config, f"{height}-row road, {width} wide, straight edges at {numerator}/{denominator} pixel a row, "
                              "tolerance 0.5 then 1 pixel")
    case.report_words = True
    generator = random.Random(100 * numerator + denominator)
    case.add(flat(frame_beats(rows, config, 0, generator)))
    case.write_before_next_beat(model.Config(config.class_ids, config.enables, 16, config.beats, config.rows))
    case.add(guard_starts(flat(frame_beats(rows, case.current, 1, generator))))
    return case


def curved_case():
    config = model.Config((0x44, 0, 0, 0, 0, 0, 0, 0), 0b1, 8, 9, 127)
    case = Case("curved_edge", config,
                "a road bending along parabolas, 160x128, at tolerances of 0.5, 1 and 2.5 pixels")
    generator = random.Random(22)
    rows = curved_rows(config.width, config.height)
    for camera, tolerance in enumerate((8, 16, 40)):
        if camera:
            case.write_before_next_beat(model.Config(config.class_ids, config.enables, tolerance, config.beats,
                                                     config.rows))
        beats = flat(frame_beats(rows, case.current, camera, generator))
        case.add(guard_starts(beats) if camera else beats)
    return case


SLOPE_TURNS = [
    ((1, 2), (1, 1), 40),
    ((1, 2), (1, 1), 41),
    ((1, 3), (0, 1), 39),
    ((1, 3), (0, 1), 40),
    ((1, 3), (0, 1), 41),
    ((1, 1), (1, 2), 30),
    ((2, 5), (3, 2), 35),
    ((2, 5), (3, 2), 37),
]


def slope_turns_case():
    config = model.Config((0x5C, 0, 0, 0, 0, 0, 0, 0), 0b1, 16, 7, 95)
    case = Case("slope_turns", config,
                "edges turning between slopes at each phase of the step pattern, 128x96, tolerance 1 pixel "
                "and, for the last three, 1.5 pixels")
    generator = random.Random(23)
    for index, (before, after, turn) in enumerate(SLOPE_TURNS):
        if index == len(SLOPE_TURNS) - 3:
            case.write_before_next_beat(model.Config(config.class_ids, config.enables, 24, config.beats, config.rows))
        rows = turn_rows(config.width, config.height, before, after, turn)
        beats = flat(frame_beats(rows, case.current, index % 4, generator))
        case.add(guard_starts(beats) if index else beats)
    return case


def tolerance_zero_case():
    config = model.Config((0x71, 0, 0, 0, 0, 0, 0, 0), 0b1, 0, 3, 63)
    case = Case("tolerance_zero", config,
                "a rectangle, a half-pixel road and a parabola at tolerance 0, which merges only exactly straight runs, "
                "then at 1/16 pixel")
    generator = random.Random(24)
    rows = runs_rows(64, 64, {y: [(2, 9)] for y in range(1, 40)})
    road = road_rows(64, 64, 1, 2, road_width=10, margin=12)
    curve = curved_rows(64, 64)
    for y in range(64):
        rows[y] = [a | b | c for a, b, c in zip(rows[y], [0] * 12 + road[y][12:], [0] * 44 + curve[y][:20])]
    case.add(flat(frame_beats(rows, config, 0, generator)))
    case.write_before_next_beat(model.Config(config.class_ids, config.enables, 1, config.beats, config.rows))
    case.add(guard_starts(flat(frame_beats(rows, case.current, 1, generator))))
    return case


ROADS = [(1, 2, 560), (1, 3, 128), (2, 5, 128), (3, 2, 256), (4, 1, 256)]


def all_cases():
    return [
        sustained(32, 256, 1),
        sustained(256, 64, 2),
        sustained(2048, 12, 3),
        random_frames("random_small", 32, 12, 4, list(range(6)), 30,
                      f"random noise and blob masks, 32x12, six cameras, {model.LANES - 1} frames in flight"),
        random_frames("random_wide", 128, 40, 5, [11, 3, 7, 0, 9], 10,
                      f"random noise and blob masks, 128x40, five cameras, {model.LANES - 1} frames in flight"),
        shapes_case(),
        trapezoid_case(),
        empty_after_dense_case(),
        lanes_plus_one_case(),
        restart_case(),
        config_case(),
        invalid_cameras_case(),
        complex_lanes_case(),
        class_neighbours_case(),
        deep_splits_case(),
        last_line_overflow_case(),
        *[road_case(numerator, denominator, width) for numerator, denominator, width in ROADS],
        curved_case(),
        slope_turns_case(),
        tolerance_zero_case(),
    ]


# Files

def write_case(case, out):
    initial = model.config_writes(case.config)
    later = sorted(case.later_writes.items())
    in_lines = []
    for beat in case.beats:
        if beat.idle > 255:
            raise ValueError(f"{case.name}: idle {beat.idle} does not fit")
        labels = sum(label << (8 * i) for i, label in enumerate(beat.labels))
        value = (beat.idle << 136) | (int(beat.eor) << 133) | (int(beat.sof) << 132) | (beat.camera << 128) | labels
        in_lines.append(f"{value:036x}")
    out_lines = [f"{(tlast << 64) | data:017x}" for tlast, data in case.words]
    dropped = case.ingress.dropped_frames or case.ingress.dropped_beats
    flags = 1 | (2 if dropped else 0)
    later_count = sum(len(writes) for index, writes in later)
    files = {
        "len": [f"{len(in_lines):08x}", f"{len(out_lines):08x}", f"{len(initial):08x}", f"{flags:08x}", f"{later_count:08x}"],
        "apb": [f"{address:03x}{data:08x}" for address, data in initial],
        "in": in_lines,
        "out": out_lines,
    }
    if later:
        if later[-1][0] >= 1 << LATER_INDEX_BITS:
            raise ValueError(f"{case.name}: beat index {later[-1][0]} of a later write does not fit")
        files["apbmid"] = [f"{index:05x}{address:03x}{data:08x}" for index, writes in later for address, data in writes]
    for suffix, lines in files.items():
        (out / f"{case.name}.{suffix}.hex").write_text("".join(line + "\n" for line in lines))


def describe(case):
    ingress = case.ingress
    outcomes = [frame.outcome for frame in ingress.frames]
    return (f"{case.name:22} beats {len(case.beats):6} words {len(case.words):6} frames {len(outcomes):3} "
            f"normal {outcomes.count(model.NORMAL):3} overflow {outcomes.count(model.OVERFLOW)} "
            f"truncated {outcomes.count(model.TRUNCATED)} dropped {outcomes.count(model.DROPPED)} "
            f"dropped beats {ingress.dropped_beats}")


def describe_words(case):
    """Point-store words of each frame, with its tolerance in pixels."""
    return "  ".join(f"T {frame.config.tolerance / 16:g}: {frame.trace.words} words"
                     for frame in case.ingress.frames if frame.trace is not None)


def default_out():
    # FSP_CASES points the model's tests at another set of cases, for one written with --out
    if os.environ.get("FSP_CASES"):
        return Path(os.environ["FSP_CASES"]).resolve()
    return Path(__file__).resolve().parent.parent / "tests" / "cases"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=default_out())
    arguments = parser.parse_args()
    if model.LANES != model.package_lanes():
        # the cases must match the RTL's lane count, so the test-only override is refused here
        print(f"FSP_LANES = {model.LANES} differs from LANES = {model.package_lanes()} in {model.PACKAGE}",
              file=sys.stderr)
        return 1
    arguments.out.mkdir(parents=True, exist_ok=True)
    for case in all_cases():
        case.run()
        write_case(case, arguments.out)
        print(describe(case))
        if case.report_words:
            print(f"{'':22} {describe_words(case)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
