# Sahand-DOC repair rules

LATENCY = 72
DEFAULT_DIRECTIONS = 9


# sizes that follow from the number of directions

def set_directions(count):
    global NUM_DIRECTIONS, WINDOW, MAX_DIRECTION, K, PIPELINE
    if count < 3 or count % 2 == 0:
        raise ValueError('NUM_DIRECTIONS must be odd and at least 3, not %d' % count)
    NUM_DIRECTIONS = count
    WINDOW = (count + 1) // 2
    MAX_DIRECTION = (count - 1) // 2
    K = 4 * ((3 * WINDOW + 1) // 2)
    PIPELINE = LATENCY - K
    if PIPELINE < 13:
        raise ValueError('%d directions leave %d clocks after the trigger' % (count, PIPELINE))


set_directions(DEFAULT_DIRECTIONS)
BLOCK_PAIRS = 16
FETCH_LEAD = 48
QUEUE_DEPTH = 8

SOURCE_ABOVE = 0
SOURCE_PREV = 1
SOURCE_INTERP = 2
SOURCE_NONE = 3


# arithmetic

def line_end(j, length):
    if j < 0:
        return j & 1
    if j > length - 1:
        return length - 2 + (j & 1)
    return j


def clamp(value, low, high):
    return max(low, min(high, value))


def average(a, b):
    return (a + b + 1) >> 1


def blend(substitute, original, weight):
    return (weight * substitute + (4 - weight) * original + 2) >> 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# RF flag fusion

def rf_hit(rf, x, align, before, after):
    length = len(rf)
    for k in range(-before, after + 1):
        j = x + align + k
        if 0 <= j < length and rf[j]:
            return True
    return False


def line_rf(rf, align, pairs=None):
    length = len(rf)
    if pairs is None:
        pairs = length
    for x in range(pairs):
        j = x + align
        if 0 <= j < length and rf[j]:
            return True
    return False


# detector

def detector_hit(y, references, threshold):
    if len(references) < 2:
        return False
    return y > max(references) + threshold or y + threshold < min(references)


def history_recent(word, mask):
    return (word & mask) != 0


def history_update(word, line_flag):
    return ((word << 1) & 0xFE) | int(line_flag)


# direction interpolation

def direction_order():
    order = [0]
    for d in range(1, MAX_DIRECTION + 1):
        order += [-d, d]
    return order


def direction_sad(above_y, below_y, x, d, length):
    total = 0
    for k in (-1, 0, 1):
        a = above_y[line_end(x + d + k, length)]
        b = below_y[line_end(x - d + k, length)]
        total += abs(a - b)
    return total


def minimum_tree(leaves):
    # Compare-and-select nodes keep the left input on a tie.
    level = list(leaves)
    while len(level) > 1:
        upper = []
        for i in range(0, len(level) - 1, 2):
            left, right = level[i], level[i + 1]
            upper.append(right if right[0] < left[0] else left)
        if len(level) % 2:
            upper.append(level[-1])
        level = upper
    return level[0]


def choose_direction(above_y, below_y, x, length):
    leaves = [(direction_sad(above_y, below_y, x, d, length), d) for d in direction_order()]
    return minimum_tree(leaves)[1]


def chroma_direction(d):
    return d - (d & 1) if d >= 0 else -((-d) - ((-d) & 1))


def interpolate(above, below, x, d, length):
    h = chroma_direction(d)
    y = average(above[line_end(x + d, length)][0], below[line_end(x - d, length)][0])
    c = average(above[line_end(x + h, length)][1], below[line_end(x - h, length)][1])
    return (y, c)


# previous-field sample

def prev_lines(n, vy, field_lines):
    if vy % 2 == 0:
        m = clamp(n + (vy >> 1), 0, field_lines - 1)
        return (m,)
    return (clamp(n + ((vy - 1) >> 1), 0, field_lines - 1),
            clamp(n + ((vy + 1) >> 1), 0, field_lines - 1))


def prev_positions(x, vx, length):
    f = vx >> 1
    g = 2 * (vx >> 2)
    luma = [line_end(x + f, length)]
    if vx & 1:
        luma.append(line_end(x + f + 1, length))
    chroma = [line_end(x + g, length)]
    if (vx >> 1) & 1:
        chroma.append(line_end(x + g + 2, length))
    return luma, chroma


def prev_sample(read, n, x, vx, vy, length, field_lines):
    # read(m, j) returns the stored (y, c) of previous-field line m, pair j
    lines = prev_lines(n, vy, field_lines)

    def pair(j):
        if len(lines) == 1:
            return read(lines[0], j)
        p0 = read(lines[0], j)
        p1 = read(lines[1], j)
        return (average(p0[0], p1[0]), average(p0[1], p1[1]))

    luma, chroma = prev_positions(x, vx, length)
    y = pair(luma[0])[0] if len(luma) == 1 else average(pair(luma[0])[0], pair(luma[1])[0])
    c = pair(chroma[0])[1] if len(chroma) == 1 else average(pair(chroma[0])[1], pair(chroma[1])[1])
    return (y, c)


def fetch_word(block, vx, length):
    g = 2 * (vx >> 2)
    return clamp((BLOCK_PAIRS * block + g) // 3, 0, length // 3 - 7)


# selector and crossfade

class SelectorState:
    def __init__(self):
        self.clear()

    def clear(self):
        self.active = 0
        self.src = 0
        self.count = 0
        self.fade = 0


def candidate_cost(candidate, left, bias, x):
    if x == 0:
        return bias
    return abs(candidate[0] - left) + bias


def best_candidate(candidates, left, biases, x):
    best = None
    best_cost = None
    for source in (SOURCE_ABOVE, SOURCE_PREV, SOURCE_INTERP):
        if candidates[source] is None:
            continue
        cost = candidate_cost(candidates[source], left, biases[source], x)
        if best is None or cost < best_cost:
            best, best_cost = source, cost
    return best


def select(state, original, drop, candidates, left, biases, hyst_pairs, x):
    """Returns (output pair, substituted, counted source or None, event name)."""
    if x == 0:
        state.clear()
    best = best_candidate(candidates, left, biases, x)

    if drop and best is None:
        state.active = 0
        state.count = 0
        state.fade = 0
        return original, False, SOURCE_NONE, 'none'

    if drop:
        if not state.active or candidates[state.src] is None:
            state.src = best
            state.count = 0
            state.active = 1
            event = 'start'
        elif best == state.src:
            state.count = 0
            event = 'keep'
        elif state.count + 1 >= hyst_pairs:
            state.src = best
            state.count = 0
            event = 'switch'
        else:
            state.count += 1
            event = 'hold'
        state.fade = 3
        return candidates[state.src], True, state.src, event

    state.active = 0
    state.count = 0
    if state.fade > 0:
        substitute = candidates[state.src]
        if substitute is None:
            state.fade = 0
            return original, False, None, 'fade_lost'
        weight = state.fade
        state.fade -= 1
        pair = (blend(substitute[0], original[0], weight), blend(substitute[1], original[1], weight))
        return pair, True, state.src, 'fade%d' % weight
    return original, False, None, 'clean'


# motion vector queue

DECK_WAIT = 0
DECK_IN = 1
DECK_LEFT = 2


class Head:
    """The vector at the head of the queue as the run sees it."""
    __slots__ = ('kind', 'index', 'owner', 'passed', 'awaited')

    def __init__(self, kind, index=None, owner=None, passed=False, awaited=False):
        self.kind = kind
        self.index = index
        self.owner = owner
        self.passed = passed
        self.awaited = awaited


class Step:
    """What one step of a lookup does with the head."""
    __slots__ = ('take', 'use', 'below', 'left', 'joiners')

    def __init__(self, take=False, use=False, below=False, left=False, joiners=()):
        self.take = take
        self.use = use
        self.below = below
        self.left = left
        self.joiners = list(joiners)


class VectorRun:
    """The run of vectors that the last taken first started, and the place of each deck in it.
    A deck's field is kept as its count of fields since the core reset. Until the model sets
    field_started (the clock after the first field start pair since the core reset), every head
    vector is early."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.field_started = False
        self.first_taken = False
        self.numbered = False
        self.run_field = None
        self.took = False
        self.index_next = 0
        self.deck_state = [DECK_WAIT] * 4
        self.field = [None] * 4
        self.looked = [False] * 4
        self.half = [False] * 4
        self.needed = [0] * 4

    def head(self, first):
        if not self.field_started:
            return Head('early')
        if first and not self.first_taken:
            return Head('first')
        if not first and not self.numbered:
            return Head('orphan')
        index = 0 if first else self.index_next
        owner = index & 3
        state = self.deck_state[owner]
        looked = self.looked[owner]
        passed = DECK_IN not in self.deck_state or state == DECK_LEFT or (
            state == DECK_WAIT and DECK_LEFT in self.deck_state) or (
            state == DECK_IN and looked and self.needed[owner] >= index)
        awaited = state == DECK_IN and looked and index == self.needed[owner] + 4
        return Head('run', index, owner, passed, awaited)

    def same_field(self, deck, field):
        return [other for other in range(4) if other != deck and self.field[other] is not None
                and self.field[other] % 2 == field % 2]

    def step(self, head, deck, field, needed, half):
        same = self.same_field(deck, field)
        joiners = [other for other in same if self.half[other]]
        behind = [other for other in same if not self.half[other]]
        take = (head is not None and head.kind == 'first' and half and not behind
                and (not self.looked[deck] or bool(joiners)))
        use = below = left = False
        if head is not None and head.kind == 'run':
            spare = not (head.awaited and head.owner != deck)
            gap = needed - head.index
            if self.deck_state[deck] == DECK_IN:
                use = gap == 0
                below = gap > 0 and spare and (self.took or gap <= 7)
            elif self.deck_state[deck] == DECK_LEFT:
                left = spare
        return Step(take, use, below, left, joiners)

    def start_lookup(self, deck, field):
        self.took = False
        if self.field[deck] != field:
            self.field[deck] = field
            self.looked[deck] = False
            if self.deck_state[deck] != DECK_WAIT:
                self.deck_state[deck] = DECK_LEFT
            elif self.run_field is None or field % 2 == self.run_field % 2:
                self.deck_state[deck] = DECK_IN

    def take_first(self, deck, joiners):
        """Starts the run at the head's first; returns True for a late first."""
        late = self.looked[deck] or bool(joiners)
        self.first_taken = True
        self.took = True
        self.run_field = self.field[deck]
        for other in range(4):
            self.deck_state[other] = DECK_IN if other == deck or other in joiners else DECK_WAIT
        return late

    def conclude(self, deck, needed, half):
        self.looked[deck] = True
        self.half[deck] = half
        self.needed[deck] = needed

    def pop(self, first, head):
        # an early vector leaves the numbering as it was
        if head.kind == 'early':
            return
        self.first_taken = False
        self.numbered = self.numbered or first
        self.index_next = head.index + 1 if head.index is not None else self.index_next + 1
