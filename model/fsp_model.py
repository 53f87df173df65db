"""Reference model of Suhail-FSP: tracing, simplification, stream words and ingress."""

import os
import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fsp_pkg.sv"


def package_lanes(path=PACKAGE):
    """Lane count from the RTL package's LANES line."""
    match = re.search(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", path.read_text(), re.MULTILINE)
    if match is None:
        raise RuntimeError(f"no 'localparam int LANES = N;' line in {path}")
    lanes = int(match.group(1))
    if lanes not in (3, 4):
        raise RuntimeError(f"{path} sets LANES = {lanes}, but the block has 3 or 4 lanes")
    return lanes


# FSP_LANES overrides the package's lane count, only to run the model's tests at the other count
LANES = int(os.environ["FSP_LANES"]) if os.environ.get("FSP_LANES") else package_lanes()
if LANES not in (3, 4):
    raise RuntimeError(f"FSP_LANES = {LANES}, but the block has 3 or 4 lanes")
CAMERAS = 12
MAX_ENDS = 64
MAX_CHAINS = 64
MAX_WORDS = 2048
STACK_DEPTH = 64

# merge window
MERGE_ROWS = 15
OFFSET_LOW = -64
OFFSET_HIGH = 63
PIXEL = 16

# register offsets
REG_CLASS_ID_LO = 0x010
REG_CLASS_ID_HI = 0x014
REG_CLASS_ENABLE = 0x018
REG_TOLERANCE = 0x01C
REG_FRAME_SIZE = 0x020

RISING = 1
FALLING = 0


class ModelError(AssertionError):
    """The model found a case the specification gets wrong or leaves open."""


# Tracing

@dataclass
class Contour:
    id: int
    hole: bool
    ring: list
    close_line: int
    head_column: int
    tail_column: int
    parent: int | None = None
    region: int | None = None
    background: int | None = None


@dataclass
class TraceResult:
    contours: list
    words: int
    chains_opened: int
    most_ends: int
    overflow: bool
    overflow_reason: str | None


class _Chain:
    __slots__ = ("vertices", "head_end", "tail_end")

    def __init__(self):
        self.vertices = deque()
        self.head_end = None
        self.tail_end = None


class _End:
    __slots__ = ("chain", "direction", "column", "window")

    def __init__(self, chain, direction, column, window):
        self.chain = chain
        self.direction = direction
        self.column = column
        self.window = window


# Merge window

def merge_bound(tolerance):
    """Bound b of the merge window in 1/16 pixel: one pixel, or the tolerance where smaller."""
    return min(tolerance, PIXEL)


def simplifier_tolerance(tolerance):
    return tolerance - merge_bound(tolerance)


@dataclass(frozen=True)
class Window:
    """Window fields of a chain end's table word, with the binding vertices' offsets kept beside
    them only so that the model can check the decoding."""
    rows: int = 0
    offset: int = 0
    lower_row: int = 0
    lower_residue: int = 0
    upper_row: int = 0
    upper_residue: int = 0
    lower_offset: int = 0
    upper_offset: int = 0

    def fields(self):
        return (self.rows, self.offset, self.lower_row, self.lower_residue, self.upper_row, self.upper_residue)


CLOSED = Window()


def decode_offset(offset, rows, row, residue):
    """Offset from K of a replaced vertex, from the chord K to L and the vertex's two low bits."""
    base = (offset * row) // rows - 1
    return base + ((residue - base) & 3)


def fresh_window(step, bound):
    """Window of an end whose last vertex is new: K is the vertex before it."""
    if not OFFSET_LOW <= step <= OFFSET_HIGH:
        return CLOSED
    return Window(rows=1, offset=step)


def window_step(window, step, bound):
    """Decide a continue whose column step from the last vertex L is step.

    Returns whether the new vertex replaces L, and the end's next window.
    """
    rows = window.rows
    offset = window.offset
    if rows == 0:
        return False, fresh_window(step, bound)
    reach = rows + 1
    new_offset = offset + step
    if reach > MERGE_ROWS or not OFFSET_LOW <= new_offset <= OFFSET_HIGH:
        return False, fresh_window(step, bound)

    # L, the vertex replaced now
    accept = abs(PIXEL * offset * reach - PIXEL * new_offset * rows) <= bound * reach

    # vertices replaced before
    if rows >= 2:
        lower = decode_offset(offset, rows, window.lower_row, window.lower_residue)
        upper = decode_offset(offset, rows, window.upper_row, window.upper_residue)
        if (lower, upper) != (window.lower_offset, window.upper_offset):
            raise ModelError(f"binding offsets decode to {lower, upper}, "
                             f"not {window.lower_offset, window.upper_offset}")
        accept = accept and PIXEL * new_offset * window.lower_row >= (PIXEL * lower - bound) * reach
        accept = accept and PIXEL * new_offset * window.upper_row <= (PIXEL * upper + bound) * reach
    if not accept:
        return False, fresh_window(step, bound)

    # L binds a side when its bound is at least as tight as the old one
    if rows == 1:
        lower_row, lower, upper_row, upper = rows, offset, rows, offset
    else:
        lower_row, upper_row = window.lower_row, window.upper_row
        if (PIXEL * offset - bound) * lower_row >= (PIXEL * lower - bound) * rows:
            lower_row, lower = rows, offset
        if (PIXEL * offset + bound) * upper_row <= (PIXEL * upper + bound) * rows:
            upper_row, upper = rows, offset
    return True, Window(reach, new_offset, lower_row, lower & 3, upper_row, upper & 3, lower, upper)


def side_vertices(columns, tolerance, first_line=0):
    """Vertices of one chain end that opens at first_line and continues through columns,
    before the join or close that ends it."""
    bound = merge_bound(tolerance)
    vertices = [(columns[0], first_line)]
    window = CLOSED
    for index in range(1, len(columns)):
        replace, window = window_step(window, columns[index] - columns[index - 1], bound)
        vertex = (columns[index], first_line + index)
        if replace:
            vertices[-1] = vertex
        else:
            vertices.append(vertex)
    return vertices


def row_transitions(row, width):
    """Transitions of one row as (column, direction), in column order."""
    items = []
    previous = 0
    for x in range(width + 1):
        value = row[x] if x < width else 0
        if value != previous:
            items.append((x, RISING if value else FALLING))
        previous = value
    return items


def _line_pairs(previous_items, current_items):
    """Pairs of boundary items of one line, in the order the spec takes them."""
    pairs = []
    pending = None
    i = 0
    j = 0
    while i < len(previous_items) or j < len(current_items):
        take_previous = j >= len(current_items)
        take_current = i >= len(previous_items)
        if not take_previous and not take_current:
            previous_column = previous_items[i][0]
            current_column = current_items[j][0]
            if previous_column < current_column:
                take_previous = True
            elif current_column < previous_column:
                take_current = True
            elif pending is None:
                # same column at a pair start: both items form the pair
                first = ("previous", previous_items[i])
                second = ("current", current_items[j])
                if first[1][1] != second[1][1]:
                    raise ModelError(f"tie at a pair start with opposite directions at column {previous_column}")
                pairs.append((first, second))
                i += 1
                j += 1
                continue
            elif previous_items[i][1] == FALLING:
                take_previous = True
            else:
                take_current = True
        if take_previous:
            item = ("previous", previous_items[i])
            i += 1
        else:
            item = ("current", current_items[j])
            j += 1
        if pending is None:
            pending = item
        else:
            pairs.append((pending, item))
            pending = None
    if pending is not None:
        raise ModelError("odd number of boundary items on a line")
    return pairs


def trace_frame(mask, width, height, tolerance=0x010, check=True, merge=True):
    """Trace a frame's mask (rows of 0/1) into contours, with parents and overflow counts.

    merge=False keeps every traced vertex, as a reference for the tests."""
    bound = merge_bound(tolerance)
    rows = [list(mask[y][:width]) + [0] * max(0, width - len(mask[y])) for y in range(height)]
    contours = []
    words = 0
    chains_opened = 0
    most_ends = 0
    overflow_reason = None
    waiting = []

    for line in range(height + 1):
        if line < height:
            transitions = row_transitions(rows[line], width)
        else:
            transitions = []
        most_ends = max(most_ends, len(transitions))
        if len(transitions) > MAX_ENDS and overflow_reason is None:
            overflow_reason = f"row {line} has {len(transitions)} transitions"

        previous_items = [(end.column, end.direction, end) for end in waiting]
        current_items = [(x, direction, None) for x, direction in transitions]
        new_ends = {}

        for first, second in _line_pairs(previous_items, current_items):
            kinds = (first[0], second[0])

            # continue
            if kinds in (("previous", "current"), ("current", "previous")):
                previous = first if first[0] == "previous" else second
                current = second if first[0] == "previous" else first
                end = previous[1][2]
                x = current[1][0]
                if end.direction != current[1][1]:
                    raise ModelError(f"continue with opposite directions on line {line}")
                chain = end.chain
                vertex = (x, line)
                replace, window = window_step(end.window, x - end.column, bound)
                replace = replace and merge
                if replace:
                    if end.direction == RISING:
                        chain.vertices[0] = vertex
                    else:
                        chain.vertices[-1] = vertex
                else:
                    if end.direction == RISING:
                        chain.vertices.appendleft(vertex)
                    else:
                        chain.vertices.append(vertex)
                    words += 1
                moved = _End(chain, end.direction, x, window)
                if end.direction == RISING:
                    chain.head_end = moved
                else:
                    chain.tail_end = moved
                new_ends[x] = moved
                continue

            # open
            if kinds == ("current", "current"):
                (x1, direction1, _), (x2, direction2, _) = first[1], second[1]
                if direction1 == direction2:
                    raise ModelError(f"open with equal directions on line {line}")
                chain = _Chain()
                chains_opened += 1
                if chains_opened > MAX_CHAINS and overflow_reason is None:
                    overflow_reason = f"chain {chains_opened} opened on line {line}"
                head_x, tail_x = (x1, x2) if direction1 == RISING else (x2, x1)
                chain.vertices.append((head_x, line))
                chain.vertices.append((tail_x, line))
                words += 2
                chain.head_end = _End(chain, RISING, head_x, CLOSED)
                chain.tail_end = _End(chain, FALLING, tail_x, CLOSED)
                new_ends[head_x] = chain.head_end
                new_ends[tail_x] = chain.tail_end
                continue

            # join or close
            end1, end2 = first[1][2], second[1][2]
            if end1.direction == end2.direction:
                raise ModelError(f"join or close with equal directions on line {line}")
            head, tail = (end1, end2) if end1.direction == RISING else (end2, end1)
            head_chain = head.chain
            tail_chain = tail.chain
            head_chain.vertices.appendleft((head.column, line))
            tail_chain.vertices.append((tail.column, line))
            words += 2
            if head_chain is tail_chain:
                contours.append(Contour(
                    id=len(contours),
                    hole=end1 is tail,
                    ring=list(head_chain.vertices),
                    close_line=line,
                    head_column=head.column,
                    tail_column=tail.column,
                ))
                head_chain.head_end = None
                head_chain.tail_end = None
            else:
                # the chain holding the tail comes first in the joined list
                tail_chain.vertices.extend(head_chain.vertices)
                far_tail = head_chain.tail_end
                far_tail.chain = tail_chain
                tail_chain.tail_end = far_tail
                head_chain.vertices = deque()

        if words > MAX_WORDS and overflow_reason is None:
            overflow_reason = f"{words} words by line {line}"
        waiting = [new_ends[x] for x, _ in transitions]

    if waiting:
        raise ModelError("chain ends left after line H")

    regions = label_regions(rows, width, height)
    assign_parents(contours, rows, regions, check)
    return TraceResult(
        contours=contours,
        words=words,
        chains_opened=chains_opened,
        most_ends=most_ends,
        overflow=overflow_reason is not None,
        overflow_reason=overflow_reason,
    )


# Regions

@dataclass
class Regions:
    foreground: list = field(default_factory=list)
    background: list = field(default_factory=list)
    outside: int = 0
    region_count: int = 0
    background_count: int = 0
    region_parent: dict = field(default_factory=dict)
    background_parent: dict = field(default_factory=dict)


class _UnionFind:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def _runs(row, value):
    runs = []
    start = None
    for x, pixel in enumerate(row):
        if pixel == value and start is None:
            start = x
        elif pixel != value and start is not None:
            runs.append((start, x))
            start = None
    if start is not None:
        runs.append((start, len(row)))
    return runs


def label_regions(rows, width, height):
    """Label 4-connected drivable regions and 8-connected background, with the nesting tree.

    The frame is padded by one background pixel on every side, so the outside is the
    background component of the padding. Labels are indexed [y + 1][x + 1].
    """
    padded = [[0] * (width + 2)]
    for y in range(height):
        padded.append([0] + [1 if v else 0 for v in rows[y]] + [0])
    padded.append([0] * (width + 2))

    # runs and union-find per kind
    found = {}
    for value, touch in ((1, 0), (0, 1)):
        sets = _UnionFind()
        run_rows = []
        for y, row in enumerate(padded):
            runs = [(a, b, sets.add()) for a, b in _runs(row, value)]
            if y > 0:
                above = run_rows[-1]
                k = 0
                for a, b, label in runs:
                    while k < len(above) and above[k][1] + touch <= a:
                        k += 1
                    m = k
                    while m < len(above) and above[m][0] < b + touch:
                        sets.union(label, above[m][2])
                        m += 1
            run_rows.append(runs)
        found[value] = (sets, run_rows)

    result = Regions()
    for value in (1, 0):
        sets, run_rows = found[value]
        numbers = {}
        grid = [[-1] * (width + 2) for _ in range(height + 2)]
        for y, runs in enumerate(run_rows):
            for a, b, label in runs:
                root = sets.find(label)
                if root not in numbers:
                    numbers[root] = len(numbers)
                number = numbers[root]
                for x in range(a, b):
                    grid[y][x] = number
        if value == 1:
            result.foreground = grid
            result.region_count = len(numbers)
        else:
            result.background = grid
            result.background_count = len(numbers)
    result.outside = result.background[0][0]

    # adjacency between regions and background components, 4-neighbours suffice
    adjacent_regions = [set() for _ in range(result.background_count)]
    adjacent_backgrounds = [set() for _ in range(result.region_count)]
    for y in range(1, height + 1):
        for x in range(1, width + 1):
            region = result.foreground[y][x]
            if region < 0:
                continue
            for ny, nx in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1)):
                component = result.background[ny][nx]
                if component >= 0:
                    adjacent_backgrounds[region].add(component)
                    adjacent_regions[component].add(region)

    # nesting tree from the outside
    edges = sum(len(s) for s in adjacent_backgrounds)
    if edges != result.region_count + result.background_count - 1:
        raise ModelError("region adjacency is not a tree")
    queue = deque([("background", result.outside)])
    result.background_parent[result.outside] = None
    while queue:
        kind, node = queue.popleft()
        if kind == "background":
            for region in adjacent_regions[node]:
                if region not in result.region_parent:
                    result.region_parent[region] = node
                    queue.append(("region", region))
        else:
            for component in adjacent_backgrounds[node]:
                if component not in result.background_parent:
                    result.background_parent[component] = node
                    queue.append(("background", component))
    if len(result.region_parent) != result.region_count:
        raise ModelError("region not reached from the outside")
    return result


def assign_parents(contours, rows, regions, check=True):
    """Give each contour its region, background component and parent from the nesting tree."""
    by_pair = {}
    for contour in contours:
        line = contour.close_line
        x = min(contour.head_column, contour.tail_column)
        above_region = regions.foreground[line][x + 1]
        below_region = regions.foreground[line + 1][x + 1]
        if above_region >= 0 and below_region < 0:
            contour.region = above_region
            contour.background = regions.background[line + 1][x + 1]
        elif below_region >= 0 and above_region < 0:
            contour.region = below_region
            contour.background = regions.background[line][x + 1]
        else:
            raise ModelError(f"contour {contour.id} closes where no region meets background")
        semantic_hole = regions.region_parent[contour.region] != contour.background
        if semantic_hole and regions.background_parent[contour.background] != contour.region:
            raise ModelError(f"contour {contour.id} bounds a region and a background that are not nested")
        if check and semantic_hole != contour.hole:
            raise ModelError(
                f"contour {contour.id} closes as {'hole' if contour.hole else 'outer'} "
                f"but bounds {'a hole' if semantic_hole else 'an outer boundary'}"
            )
        pair = (contour.region, contour.background)
        if pair in by_pair:
            raise ModelError(f"contours {by_pair[pair]} and {contour.id} bound the same region and background")
        by_pair[pair] = contour.id

    expected = regions.region_count + regions.background_count - 1
    if len(contours) != expected:
        raise ModelError(f"{len(contours)} contours for {expected} region boundaries")

    for contour in contours:
        if contour.hole:
            region = contour.region
            contour.parent = by_pair[(region, regions.region_parent[region])]
        else:
            component = regions.region_parent[contour.region]
            enclosing = regions.background_parent[component]
            contour.parent = None if enclosing is None else by_pair[(enclosing, component)]
        if check and contour.parent is not None and contour.parent <= contour.id:
            raise ModelError(f"contour {contour.id} has parent {contour.parent} closed before it")


# Simplification

def _measure(a, b, p):
    dx = b[0] - a[0]
    dy = b[1] - a[1]
    px = p[0] - a[0]
    py = p[1] - a[1]
    length = dx * dx + dy * dy
    if length == 0:
        return px * px + py * py, 1
    dot = dx * px + dy * py
    if dot <= 0:
        return (px * px + py * py) * length, length
    if dot >= length:
        qx = p[0] - b[0]
        qy = p[1] - b[1]
        return (qx * qx + qy * qy) * length, length
    cross = dx * py - dy * px
    return cross * cross, length


def simplify(ring, tolerance, stack_depth=STACK_DEPTH, trace=None):
    """Douglas-Peucker on a closed ring, returning a kept flag per vertex.

    Segments are (i, j) with j taken modulo n, so (k, n) is the segment vk to v0.
    When trace is a list, each processed segment is appended with the stack depth.
    """
    n = len(ring)
    kept = [False] * n
    kept[0] = True
    if n == 1:
        return kept

    # first split
    far = 0
    far_distance = -1
    for k in range(1, n):
        dx = ring[k][0] - ring[0][0]
        dy = ring[k][1] - ring[0][1]
        distance = dx * dx + dy * dy
        if distance > far_distance:
            far = k
            far_distance = distance
    kept[far] = True
    stack = []
    if n - far >= 2:
        stack.append((far, n))
    if far >= 2:
        stack.append((0, far))

    while stack:
        start, stop = stack.pop()
        if stop - start < 2:
            continue
        a = ring[start]
        b = ring[stop % n]
        best = None
        best_measure = -1
        scale = 1
        for i in range(start + 1, stop):
            measure, scale = _measure(a, b, ring[i])
            if measure > best_measure:
                best = i
                best_measure = measure
        if trace is not None:
            trace.append((start, stop, best, len(stack)))
        if best_measure * 256 <= tolerance * tolerance * scale:
            continue
        pushes = []
        if stop - best >= 2:
            pushes.append((best, stop))
        if best - start >= 2:
            pushes.append((start, best))
        if len(stack) + len(pushes) > stack_depth:
            for i in range(start + 1, stop):
                kept[i] = True
            continue
        kept[best] = True
        stack.extend(pushes)
    return kept


def simplified(ring, tolerance):
    flags = simplify(ring, tolerance)
    return [vertex for vertex, keep in zip(ring, flags) if keep]


# Stream words

HEADER = 1
TRAILER = 2


def header_word(contour_id, hole, parent, count, camera, number):
    word = HEADER << 62
    word |= int(hole) << 61
    word |= int(parent is not None) << 60
    word |= (contour_id & 0x3F) << 54
    word |= ((parent or 0) & 0x3F) << 48
    word |= (count & 0xFFF) << 36
    word |= (camera & 0xF) << 32
    word |= (number & 0xFFFF) << 16
    return word


def vertex_word(x, y):
    return ((y & 0xFFF) << 12) | (x & 0xFFF)


def trailer_word(overflow, truncated, count, camera, number):
    word = TRAILER << 62
    word |= int(overflow) << 61
    word |= int(truncated) << 60
    word |= (count & 0x7F) << 53
    word |= (camera & 0xF) << 32
    word |= (number & 0xFFFF) << 16
    return word


NORMAL = "normal"
OVERFLOW = "overflow"
TRUNCATED = "truncated"
DROPPED = "dropped"


def frame_words(camera, number, outcome, contours=(), tolerance=0x010):
    """Stream words of one frame as (tlast, data) pairs."""
    if outcome == DROPPED:
        return []
    if outcome in (OVERFLOW, TRUNCATED):
        return [(1, trailer_word(outcome == OVERFLOW, outcome == TRUNCATED, 0, camera, number))]
    words = []
    for contour in contours:
        vertices = simplified(contour.ring, simplifier_tolerance(tolerance))
        words.append((0, header_word(contour.id, contour.hole, contour.parent, len(vertices), camera, number)))
        words.extend((0, vertex_word(x, y)) for x, y in vertices)
    words.append((1, trailer_word(False, False, len(contours), camera, number)))
    return words


def stream_words(frames):
    """Words of a sequence of frames in start-of-frame order.

    Each frame is a dict with camera, number, outcome and, for a normal frame,
    contours and tolerance.
    """
    words = []
    for frame in frames:
        words.extend(frame_words(
            frame["camera"],
            frame["number"],
            frame["outcome"],
            frame.get("contours", ()),
            frame.get("tolerance", 0x010),
        ))
    return words


# Configuration

@dataclass(frozen=True)
class Config:
    class_ids: tuple = (0,) * 8
    enables: int = 0
    tolerance: int = 0x010
    beats: int = 0x7F
    rows: int = 0x3FF

    @property
    def width(self):
        return 16 * (self.beats + 1)

    @property
    def height(self):
        return self.rows + 1

    def drivable(self, label):
        for k in range(8):
            if (self.enables >> k) & 1 and self.class_ids[k] == label:
                return 1
        return 0


def apply_write(config, address, data):
    """Configuration after an APB write of a whole word."""
    ids = list(config.class_ids)
    if address == REG_CLASS_ID_LO:
        ids[0:4] = [(data >> (8 * k)) & 0xFF for k in range(4)]
        return Config(tuple(ids), config.enables, config.tolerance, config.beats, config.rows)
    if address == REG_CLASS_ID_HI:
        ids[4:8] = [(data >> (8 * k)) & 0xFF for k in range(4)]
        return Config(tuple(ids), config.enables, config.tolerance, config.beats, config.rows)
    if address == REG_CLASS_ENABLE:
        return Config(config.class_ids, data & 0xFF, config.tolerance, config.beats, config.rows)
    if address == REG_TOLERANCE:
        return Config(config.class_ids, config.enables, data & 0xFFF, config.beats, config.rows)
    if address == REG_FRAME_SIZE:
        return Config(config.class_ids, config.enables, config.tolerance, data & 0x7F, (data >> 16) & 0x3FF)
    raise ValueError(f"not a configuration register: {address:#x}")


def config_writes(config):
    """APB writes that load a configuration from reset."""
    ids = config.class_ids
    return [
        (REG_CLASS_ID_LO, sum(ids[k] << (8 * k) for k in range(4))),
        (REG_CLASS_ID_HI, sum(ids[4 + k] << (8 * k) for k in range(4))),
        (REG_CLASS_ENABLE, config.enables),
        (REG_TOLERANCE, config.tolerance),
        (REG_FRAME_SIZE, (config.rows << 16) | config.beats),
    ]


# Ingress

@dataclass
class Beat:
    labels: tuple
    camera: int
    sof: bool = False
    eor: bool = False
    idle: int = 0


class TimingDependent(ModelError):
    """The outcome of a start-of-frame depends on the design's timing."""


@dataclass
class Frame:
    camera: int
    number: int
    config: Config
    start: int
    outcome: str | None = None
    rows: list = field(default_factory=list)
    row: list = field(default_factory=list)
    beat_in_row: int = 0
    complete_at: int | None = None
    trace: TraceResult | None = None

    @property
    def complete(self):
        return self.complete_at is not None


class Ingress:
    """Mask port as seen from outside: frame binding, drops, restarts and classification.

    Lane timing is not modelled. A start-of-frame that finds every lane busy is settled
    from the frames still open, and a case whose outcome would depend on when frames
    are sent raises TimingDependent.
    """

    def __init__(self, config=Config(), lanes=LANES, guard=16):
        self.config = config
        self.lanes = lanes
        self.guard = guard
        self.time = 0
        self.frames = []
        self.open = {}
        self.numbers = [0] * CAMERAS
        self.dropped_beats = 0
        self.dropped_frames = 0
        self.truncated_frames = 0

    def write(self, address, data):
        self.config = apply_write(self.config, address, data)

    def _blocking(self, now, recent_open, truncated_open):
        bound = [frame for frame in self.frames if frame.outcome != DROPPED]
        for index, frame in enumerate(bound):
            still_open = not frame.complete
            still_open |= recent_open and frame.complete and frame.complete_at > now - self.guard
            still_open |= truncated_open and frame.outcome == TRUNCATED and frame.complete_at == now
            if still_open:
                return len(bound) - index
        return 0

    def _start(self, beat):
        camera = beat.camera
        if camera in self.open:
            frame = self.open.pop(camera)
            frame.outcome = TRUNCATED
            frame.complete_at = self.time
            self.truncated_frames += 1

        # bind or drop, the same under every timing
        verdicts = set()
        for recent_open in (False, True):
            for truncated_open in (False, True):
                blocking = self._blocking(self.time, recent_open, truncated_open)
                if blocking > self.lanes:
                    raise ModelError("more open frames than lanes")
                verdicts.add(blocking < self.lanes)
        if len(verdicts) != 1:
            raise TimingDependent(f"start-of-frame of camera {camera} at beat time {self.time}")

        frame = Frame(camera, self.numbers[camera], self.config, self.time)
        self.numbers[camera] = (self.numbers[camera] + 1) & 0xFFFF
        self.frames.append(frame)
        if verdicts.pop():
            self.open[camera] = frame
            return frame
        frame.outcome = DROPPED
        self.dropped_frames += 1
        return None

    def beat(self, beat):
        self.time += beat.idle + 1
        if beat.camera >= CAMERAS:
            self.dropped_beats += 1
            return
        if beat.sof:
            frame = self._start(beat)
        else:
            frame = self.open.get(beat.camera)
        if frame is None:
            self.dropped_beats += 1
            return

        width = frame.config.width
        if frame.beat_in_row < width // 16:
            frame.row.extend(frame.config.drivable(label) for label in beat.labels)
        frame.beat_in_row += 1
        if beat.eor:
            frame.rows.append(frame.row + [0] * (width - len(frame.row)))
            frame.row = []
            frame.beat_in_row = 0
            if len(frame.rows) == frame.config.height:
                frame.complete_at = self.time
                del self.open[frame.camera]

    def run(self, beats, writes=None):
        """Take beats in order, with APB writes given per beat index, and trace every frame."""
        writes = writes or {}
        for index, beat in enumerate(beats):
            for address, data in writes.get(index, ()):
                self.write(address, data)
            self.beat(beat)
        if self.open:
            raise ModelError(f"frames still open at the end: cameras {sorted(self.open)}")
        for frame in self.frames:
            if frame.outcome is not None:
                continue
            config = frame.config
            frame.trace = trace_frame(frame.rows, config.width, config.height, config.tolerance)
            frame.outcome = OVERFLOW if frame.trace.overflow else NORMAL
        return self.frames

    @property
    def overflow_frames(self):
        return sum(frame.outcome == OVERFLOW for frame in self.frames)

    def words(self):
        return stream_words(
            {
                "camera": frame.camera,
                "number": frame.number,
                "outcome": frame.outcome,
                "contours": frame.trace.contours if frame.trace else (),
                "tolerance": frame.config.tolerance,
            }
            for frame in self.frames
        )


# Ring checks

def _orientation(a, b, c):
    value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (value > 0) - (value < 0)


def _on_segment(a, b, p):
    return min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])


def signed_area2(ring):
    """Twice the shoelace area; positive is clockwise on the image (y down)."""
    n = len(ring)
    return sum(ring[i][0] * ring[(i + 1) % n][1] - ring[(i + 1) % n][0] * ring[i][1] for i in range(n))


def far_vertices(traced, output, tolerance):
    """Vertices of a traced ring farther than the tolerance from every edge of an output ring."""
    n = len(output)
    far = []
    for p in traced:
        near = False
        for i in range(n):
            measure, scale = _measure(output[i], output[(i + 1) % n], p)
            if measure * 256 <= tolerance * tolerance * scale:
                near = True
                break
        if not near:
            far.append(p)
    return far


def ring_faults(ring):
    """Reasons why a ring is not a closed simple polygon, empty when it is.

    Non-adjacent edges may touch at a point where two regions meet diagonally, but
    they may not cross or overlap.
    """
    faults = []
    n = len(ring)
    if n < 4:
        faults.append(f"{n} vertices")
    if ring[-1][1] != ring[0][1]:
        faults.append("closing edge is not on one line")
    for i in range(n):
        a, b = ring[i], ring[(i + 1) % n]
        if a == b:
            faults.append(f"zero-length edge at {i}")
    for i in range(n):
        a, b = ring[i], ring[(i + 1) % n]
        for j in range(i + 2, n):
            if i == 0 and j == n - 1:
                continue
            c, d = ring[j], ring[(j + 1) % n]
            o1 = _orientation(a, b, c)
            o2 = _orientation(a, b, d)
            o3 = _orientation(c, d, a)
            o4 = _orientation(c, d, b)
            if o1 * o2 < 0 and o3 * o4 < 0:
                faults.append(f"edges {i} and {j} cross")
            elif o1 == 0 and o2 == 0:
                shared = [p for p in (a, b) if _on_segment(c, d, p)] + [p for p in (c, d) if _on_segment(a, b, p)]
                if len(set(shared)) > 1:
                    faults.append(f"edges {i} and {j} overlap")
    return faults
