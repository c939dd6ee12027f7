# Sahand-DOC reference model at the ports

from collections import Counter, defaultdict, deque

import doc_rules as rules
from doc_rules import (
    BLOCK_PAIRS, FETCH_LEAD, LATENCY, QUEUE_DEPTH,
    SOURCE_ABOVE, SOURCE_INTERP, SOURCE_PREV,
    SelectorState, VectorRun, choose_direction, detector_hit, fetch_word, history_recent,
    history_update, interpolate, line_rf, prev_lines,
    prev_sample, rf_hit, select, signed)

CLOCK_NS = 12.35
RING_CLOCK_NS = 50.0

# Bounds on ring event durations in core clocks. A ring access takes about
# 26 ring clocks (105 core clocks); we allow three times that.
RING_ACCESS = 320
RING_RESET_SETTLE = 40

# Reset minimums: rst_n in clocks, ring_rst_n alone and both together in ring clocks
CORE_RESET_MIN = 17
RING_RESET_MIN = 3
BOTH_RESET_MIN = 4

# The ring node refuses a frame whose byte 0 comes before this ring edge after rst_n
# rises and performs one from it on. A frame on the first two edges after both pins rise
# reaches the node while it is still in its own reset, so it is never asked for there.
CORE_READY_EDGE = 5
NODE_READY_EDGE = 3

# Lookup timing (the interface document, section "Motion vectors"): a lookup starts LOOKUP_START clocks before
# its fetch point's trigger clock (the pair below on cap_data plus K), so that its first step
# looks at the head K - 1 clocks after that pair, and makes at most LOOKUP_STEPS steps. A lookup
# of a deck in the run also discards run vectors below its needed index, except the one that
# another deck in the run awaits next.
LOOKUP_START = 2
LOOKUP_STEPS = 15

# Margins that keep handshake timing out of the result: a lookup outcome may not turn on a
# vector taken within VECTOR_EDGE clocks of the step that looks for it, and neither a lookup
# nor the queue may move within RESET_EDGE clocks before a core reset
VECTOR_EDGE = 2
RESET_EDGE = 4

# Decision queue before the address unit (the interface document, section "AXI4 read master")
FETCH_QUEUE = 3
# The bench's frame store holds axi_arready low for up to AXI_WAIT clocks after each address
# handshake when its latency has a spread; AXI_ISSUE more clocks cover the address unit's waits
# that the model does not follow (the in-order record and axi_rready)
AXI_WAIT = 3
AXI_ISSUE = 4
AXI_MARGIN = 30
FRAME_STORE_MARGIN = 50


class CaseError(Exception):
    pass


# registers

REGISTERS = {
    0x00: ('ID', 'ro', None, 0xFFFFFFFF),
    0x01: ('CONTROL', 'rw', 0x7, 0x7),
    0x02: ('GEOMETRY', 'rw', 0x013802D0, 0x01FF03FF),
    0x03: ('DETECT', 'rw', 0x00200040, 0x03FF03FF),
    0x04: ('HISTORY', 'rw', 0x0F, 0xFF),
    0x05: ('SELECT', 'rw', 0x03000000, 0x0FFFFFFF),
    0x06: ('FS_BASE', 'rw', 0, 0xFF800000),
    0x08: ('DECK_FLAG0', 'rw', 0, 0x77F),
    0x09: ('DECK_FLAG1', 'rw', 0, 0x77F),
    0x0A: ('DECK_FLAG2', 'rw', 0, 0x77F),
    0x0B: ('DECK_FLAG3', 'rw', 0, 0x77F),
    0x0F: ('STATUS', 'w1c', 0, 0x3F),
    0x20: ('DECK_ERRORS', 'counter', 0, 0xFFFF),
    0x21: ('CADENCE_ERRORS', 'counter', 0, 0xFFFF),
    0x22: ('VECTOR_REALIGNS', 'counter', 0, 0xFFFF),
    0x23: ('VECTORS_MISSING', 'counter', 0, 0xFFFF),
    0x24: ('VECTORS_DROPPED', 'counter', 0, 0xFFFF),
    0x25: ('AXI_ERRORS', 'counter', 0, 0xFFFF),
    0x26: ('AXI_LATE', 'counter', 0, 0xFFFF),
    0x27: ('TRUNCATIONS', 'counter', 0, 0xFFFF),
    0x2F: ('COUNTER_CLEAR', 'clear', 0, 0),
}
for _deck in range(4):
    for _source in range(4):
        REGISTERS[0x10 + 4 * _deck + _source] = (
            'REPAIRS_%d_%d' % (_deck, _source), 'counter', 0, 0xFFFFFF)

ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}

STATUS_BITS = {'deck': 0, 'cadence': 1, 'vector': 2, 'axi': 3, 'late': 4, 'truncated': 5}

# Revision B: sticky flags in STATUS[19:16], one a deck
REVISIONS = ('A', 'B')
FLAG_BITS = {'scratch%d' % deck: 16 + deck for deck in range(4)}
FLAG_WORD = 0xFF

COUNTER_STATUS = {
    'DECK_ERRORS': 'deck', 'CADENCE_ERRORS': 'cadence', 'VECTORS_MISSING': 'vector',
    'AXI_ERRORS': 'axi', 'AXI_LATE': 'late', 'TRUNCATIONS': 'truncated'}

EVENT_WRITE = 1
EVENT_READ = 2
EVENT_CORE_RESET = 3
EVENT_RING_RESET = 4
EVENT_BOTH_RESET = 5
EVENT_RING_RESET_IN_ACCESS = 6
EVENT_READ_AFTER_RESET = 7
EVENT_CORE_RESET_IN_ACCESS = 8

# Revision B: a STATUS write and read whose flag bits the flag monitor judges, not the model
EVENT_FLAG_CLEAR = 9
EVENT_FLAG_READ = 10

# Output clocks after a slot realignment that the bench leaves out. The model fills in the
# length.
EVENT_UNSPECIFIED = 11


def identity():
    return 0x5D0C0001 | (rules.NUM_DIRECTIONS << 8)


def ring_clocks(count):
    return int(count * RING_CLOCK_NS / CLOCK_NS + 0.999)


# An access RING_RESET_SETTLE clocks after a release must find the node taking accesses
assert ring_clocks(CORE_READY_EDGE + 1) < RING_RESET_SETTLE


class Event:
    def __init__(self, time, kind, addr=0, arg=0, data=0, note=''):
        self.time = time
        self.kind = kind
        self.addr = addr
        self.arg = arg
        self.data = data
        self.note = note
        # First clock in which the core holds a write's value, where the case knows it
        self.effect = None


class Settings:
    """Register values as fields."""

    def __init__(self, values):
        control = values[0x01]
        geometry = values[0x02]
        detect = values[0x03]
        selector = values[0x05]
        self.subst_enable = control & 1
        self.det_enable = (control >> 1) & 1
        self.prev_enable = (control >> 2) & 1
        self.line_pairs = geometry & 0x3FF
        self.field_lines = (geometry >> 16) & 0x1FF
        self.det_threshold = detect & 0x3FF
        self.det_threshold_low = (detect >> 16) & 0x3FF
        self.hist_mask = values[0x04] & 0xFF
        self.biases = (selector & 0xFF, (selector >> 8) & 0xFF, (selector >> 16) & 0xFF)
        self.hyst_pairs = (selector >> 24) & 0xF
        self.fs_base = (values[0x06] >> 23) & 0x1FF
        self.deck_flag = []
        for deck in range(4):
            word = values[0x08 + deck]
            self.deck_flag.append((signed(word & 0xF, 4), (word >> 4) & 7, (word >> 8) & 7))


class Pair:
    __slots__ = ('time', 'y', 'c', 'rf')

    def __init__(self, time, y, c, rf):
        self.time = time
        self.y = y
        self.c = c
        self.rf = rf


class Field:
    def __init__(self, uid, deck, epoch, number, start, settings, first):
        self.uid = uid
        self.deck = deck
        self.epoch = epoch
        self.number = number
        self.start = start
        self.length = settings.line_pairs
        self.lines = settings.field_lines
        self.prev_enable = settings.prev_enable
        self.fs_base = settings.fs_base
        self.first = first
        self.parity = 0
        self.raw = [[]]
        self.repaired = {}
        self.prev = None
        self.next = None
        self.settings = None
        self.repaired_trigger = None


class Slot:
    """One processed pair of a deck's processing sequence."""
    __slots__ = ('field', 'line', 'x', 'trigger', 'realign')

    def __init__(self, field, line, x, trigger):
        self.field = field
        self.line = line
        self.x = x
        self.trigger = trigger
        self.realign = None


class FetchPoint:
    def __init__(self, time, deck, field, line, block):
        self.time = time
        self.deck = deck
        self.field = field
        self.line = line
        self.block = block
        self.vector = None
        self.vector_number = None
        self.bursts = []
        self.data = 'none'
        self.first_pair = None


class Model:
    def __init__(self, case, revision='A'):
        if revision not in REVISIONS:
            raise ValueError('revision must be one of %s, not %r' % (', '.join(REVISIONS), revision))
        self.case = case
        self.revision = revision
        self.status_bits = dict(STATUS_BITS)
        if revision == 'B':
            self.status_bits.update(FLAG_BITS)
        self.status_mask = sum(1 << bit for bit in self.status_bits.values())
        self.line_period = case.line_period
        self.scenarios = getattr(case, 'scenarios', [])
        self.coverage = Counter()
        self.increments = []
        self.outputs = []
        self.output_periods = {}
        self.trace = {}

    def stream_at(self, time):
        """Line period and AXI latency and spread of the scenario that time falls in."""
        values = (self.case.line_period, self.case.axi_latency, self.case.axi_spread)
        for start, line_period, latency, spread in self.scenarios:
            if time >= start:
                values = (line_period, latency, spread)
        return values

    def line_period_at(self, time):
        return self.stream_at(time)[0]

    def field_line_period(self, field):
        """Line period of a deck's field. In a scenario that the case lists in paced_scenarios
        every line carries a pair in every slot with no blanking, so the period is four clocks
        a pair of the LINE_PAIRS that the field took."""
        scenario = None
        for start, _, _, _ in self.scenarios:
            if field.start >= start:
                scenario = start
        if scenario is not None and scenario in getattr(self.case, 'paced_scenarios', ()):
            return 4 * field.length
        return self.line_period_at(field.start)

    # timeline of ring events and resets

    def schedule_events(self):
        self.core_resets = []
        self.capture_starts = []
        self.writes = []
        self.clears = []
        self.status_clears = []
        self.reads = []
        busy_until = 0
        armed_ring_reset = False
        armed_core_reset = None
        armed_read = False
        reset_read = None
        held_reset = None
        self.unspecified_events = []
        for index, event in enumerate(self.case.events):
            start = event.time
            if event.kind == EVENT_UNSPECIFIED:
                self.unspecified_events.append(event)
                continue

            # An access that starts and ends well inside a core reset is refused and has no effect
            if event.kind in (EVENT_WRITE, EVENT_READ) and held_reset is not None \
                    and held_reset[0] + 8 <= start and start + RING_ACCESS <= held_reset[1] - 8:
                if armed_ring_reset or armed_core_reset is not None:
                    raise CaseError('event %d: a refused access cannot be disturbed again' % index)
                busy_until = max(busy_until, start + RING_ACCESS)
                continue
            if event.time < busy_until:
                raise CaseError('event %d at %d starts before %d' % (index, event.time, busy_until))
            held_reset = None
            if event.effect is not None and (armed_ring_reset or armed_read
                                             or armed_core_reset is not None):
                raise CaseError('event %d: a write with a known first clock cannot be disturbed'
                                % index)
            if event.kind in (EVENT_WRITE, EVENT_READ) and armed_core_reset is not None:
                # The write is refused, or performed before the reset clears it, so it never
                # reaches a read after the reset
                if event.kind != EVENT_WRITE or armed_ring_reset:
                    raise CaseError('event kind 8 must directly precede a ring write')
                offset = armed_core_reset.arg + armed_core_reset.addr / RING_CLOCK_NS
                low = start + ring_clocks(offset) - 1
                high = start + ring_clocks(offset + 1) + armed_core_reset.data + 6
                self.core_resets.append((low, high))
                self.capture_starts.append(high)
                armed_core_reset = None
                duration = max(RING_ACCESS, high - start + RING_RESET_SETTLE)
                release = high
            elif event.kind in (EVENT_WRITE, EVENT_READ):
                duration = RING_ACCESS * (3 if armed_ring_reset else 1)
                armed_ring_reset = False
                window = (start, start + duration)
                if event.kind == EVENT_WRITE:
                    self.record_write(event, window)
                else:
                    self.reads.append((event, window))
            elif event.kind == EVENT_CORE_RESET:
                if event.arg < CORE_RESET_MIN:
                    raise CaseError('event %d: a core reset lasts at least %d clocks'
                                    % (index, CORE_RESET_MIN))
                release = start + event.arg + 4
                self.core_resets.append((start, release))
                # rst_n rises in clock start + arg, and the pair on the third rising edge after
                # it is the first one taken (the interface document, section "Capture stream")
                self.capture_starts.append(start + event.arg + 2)
                held_reset = None if armed_read else (start, start + event.arg)
                duration = event.arg + RING_RESET_SETTLE
            elif event.kind == EVENT_RING_RESET:
                if event.arg < RING_RESET_MIN:
                    raise CaseError('event %d: a ring reset lasts at least %d ring clocks'
                                    % (index, RING_RESET_MIN))
                release = start + ring_clocks(event.arg) + 2
                duration = ring_clocks(event.arg) + RING_RESET_SETTLE
            elif event.kind == EVENT_BOTH_RESET:
                if event.arg < BOTH_RESET_MIN:
                    raise CaseError('event %d: both resets last at least %d ring clocks'
                                    % (index, BOTH_RESET_MIN))
                release = start + ring_clocks(event.arg) + 4
                self.core_resets.append((start, release))
                self.capture_starts.append(release)
                duration = ring_clocks(event.arg) + RING_RESET_SETTLE
            elif event.kind == EVENT_RING_RESET_IN_ACCESS:
                armed_ring_reset = True
                duration = 0
            elif event.kind == EVENT_CORE_RESET_IN_ACCESS:
                if event.data < CORE_RESET_MIN:
                    raise CaseError('event %d: a core reset lasts at least %d clocks'
                                    % (index, CORE_RESET_MIN))
                if event.addr >= RING_CLOCK_NS:
                    raise CaseError('event %d: the reset starts within one ring clock' % index)
                armed_core_reset = event
                duration = 0
            elif event.kind in (EVENT_FLAG_CLEAR, EVENT_FLAG_READ):
                if armed_ring_reset or armed_core_reset is not None or armed_read:
                    raise CaseError('event %d: a flag access cannot be disturbed' % index)
                if event.addr != ADDRESS['STATUS'] or event.data & 0xFFF0FFFF:
                    raise CaseError('event %d: a flag access is of STATUS[19:16] alone' % index)
                duration = RING_ACCESS
            elif event.kind == EVENT_READ_AFTER_RESET:
                armed_read = True
                follower = self.case.events[index + 1]
                if follower.kind not in (EVENT_CORE_RESET, EVENT_RING_RESET, EVENT_BOTH_RESET,
                                         EVENT_CORE_RESET_IN_ACCESS):
                    raise CaseError('event kind 7 must precede a reset event')
                if follower.time != event.time:
                    raise CaseError('event kind 7 and its reset must share a time')
                # arg picks the ring edge after rst_n rises that takes byte 0, 0 for the first
                # one at which the access is performed
                if follower.kind == EVENT_RING_RESET and event.arg != 0:
                    raise CaseError('event %d: a read after a ring reset alone takes no edge' % index)
                if follower.kind == EVENT_BOTH_RESET and 0 < event.arg < NODE_READY_EDGE:
                    raise CaseError('event %d: the ring node is in reset at that edge' % index)
                reset_read = event
                duration = 0
            else:
                raise CaseError('unknown event kind %d' % event.kind)
            if armed_read and event.kind in (EVENT_CORE_RESET, EVENT_RING_RESET, EVENT_BOTH_RESET,
                                             EVENT_WRITE):
                duration += RING_ACCESS
                armed_read = False
                self.reads.append((reset_read, (release, start + duration)))
            busy_until = start + duration
        self.end_of_events = busy_until

    def record_write(self, event, window):
        name = REGISTERS.get(event.addr, ('unmapped', 'none'))[0]
        kind = REGISTERS.get(event.addr, (None, 'none'))[1]
        if kind == 'rw':
            if event.effect is not None and not window[0] < event.effect < window[1]:
                raise CaseError('write to %s at %d takes effect at %d, outside its access'
                                % (name, window[0], event.effect))
            self.writes.append((window, event.addr, event.data, event.effect))
        elif kind == 'clear':
            if event.data & 1:
                self.clears.append(window)
        elif kind == 'w1c':
            self.status_clears.append((window, event.data & self.status_mask))
        elif kind == 'none':
            pass
        else:
            raise CaseError('write to read-only register %s' % name)

    def reset_before(self, time):
        """Start and end of the last core reset that started at or before time."""
        last = None
        for reset in self.core_resets:
            if reset[0] <= time:
                last = reset
        return last

    def next_reset_after(self, time):
        for reset in self.core_resets:
            if reset[0] > time:
                return reset[0]
        return None

    def register_values(self, time, settle):
        """Register values in effect at a latch point; writes must be clearly before or after it."""
        reset = self.reset_before(time)
        values = {address: entry[2] for address, entry in REGISTERS.items() if entry[1] == 'rw'}
        for (low, high), address, data, effect in self.writes:
            if reset and low < reset[1]:
                if high > reset[0]:
                    raise CaseError('ring write at %d overlaps a core reset' % low)
                continue
            if effect is not None:
                if effect <= time:
                    values[address] = data & REGISTERS[address][3]
                continue
            if high + settle <= time:
                values[address] = data & REGISTERS[address][3]
            elif low <= time:
                raise CaseError('write to %s at %d is too close to the latch point %d'
                                % (REGISTERS[address][0], low, time))
        return values

    def settings_at(self, time, settle):
        return Settings(self.register_values(time, settle))

    # capture stream

    def parse_stream(self):
        cap = self.case.cap
        self.fields = [[] for _ in range(4)]
        state = [dict(started=False, last_start=False, last_time=None, last_gap=0, field=None, count=0)
                 for _ in range(4)]
        phase = 0
        phase_known = True
        epoch = 0
        reset_index = 0
        uid = 0
        resets = self.core_resets
        self.slot_realigns = []

        for time in sorted(cap):
            while reset_index < len(resets) and resets[reset_index][0] <= time:
                epoch += 1
                phase_known = False
                for deck_state in state:
                    deck_state.update(started=False, last_start=False, field=None)
                reset_index += 1

            # A pair during a core reset is not seen, and one after it before any field start
            # meets a slot counter whose phase the model does not follow
            if reset_index and time < self.capture_starts[reset_index - 1]:
                self.coverage['capture_in_reset'] += 1
                continue
            sof, rf, deck, c, y = cap[time]
            deck_state = state[deck]
            slot = (time - phase) % 4
            field_start = sof and not deck_state['last_start']

            if field_start:
                if not phase_known:
                    self.increment('DECK_ERRORS', time, time + 10, None)
                elif slot != deck:
                    self.increment('DECK_ERRORS', time, time + 10, 1)
                    self.slot_realigns.append(time)
                    self.coverage['slot_realign'] += 1
                phase = (time - deck) % 4
                phase_known = True
                settings = self.settings_at(time, self.line_period_at(time))
                first = not deck_state['started']
                previous = deck_state['field']
                number = 0 if first else previous.number + 1
                field = Field(uid, deck, epoch, number, time, settings, first)
                uid += 1
                if previous is not None:
                    if len(previous.raw) != previous.lines or len(previous.raw[-1]) != previous.length:
                        raise CaseError('deck %d field at %d starts before the last one is complete'
                                        % (deck, time))
                    field.prev = previous
                    previous.next = field
                self.fields[deck].append(field)
                deck_state.update(started=True, last_start=True, field=field, count=1,
                                  last_time=time, last_gap=0)
                field.raw[0].append(Pair(time, y, c, rf))
                continue

            if not phase_known:
                if not reset_index:
                    raise CaseError('pair at %d before the first field start' % time)
                self.increment('DECK_ERRORS', time, time + 10, None)
                self.coverage['pair_before_start'] += 1
                continue
            if slot != deck:
                self.increment('DECK_ERRORS', time, time + 10, 1)
                self.coverage['deck_error'] += 1
                continue
            if not deck_state['started']:
                continue

            field = deck_state['field']
            if deck_state['last_start']:
                field.parity = sof
            elif sof:
                raise CaseError('unexpected sof at %d' % time)
            deck_state['last_start'] = False

            count = deck_state['count']
            line, x = divmod(count, field.length)
            if line >= field.lines:
                raise CaseError('deck %d field at %d has more than %d lines'
                                % (deck, field.start, field.lines))
            if x == 0:
                field.raw.append([])
                deck_state['last_gap'] = 0
            else:
                gap = (time - deck_state['last_time']) // 4 - 1
                if gap >= 2:
                    self.increment('CADENCE_ERRORS', deck_state['last_time'] + 8, time + 10, 1)
                    self.coverage['cadence_error'] += 1
                elif gap == 1 and deck_state['last_gap'] == 1:
                    raise CaseError('single pair between empty slots at %d' % time)
                deck_state['last_gap'] = gap
            field.raw[line].append(Pair(time, y, c, rf))
            deck_state['count'] = count + 1
            deck_state['last_time'] = time

    # processing sequence

    def build_sequences(self):
        self.sequences = [[] for _ in range(4)]
        self.potential = [[] for _ in range(4)]
        for deck in range(4):
            epochs = defaultdict(list)
            for field in self.fields[deck]:
                epochs[field.epoch].append(field)
            for fields in epochs.values():
                processed, potential = self.epoch_sequence(fields)
                self.sequences[deck].append(processed)
                self.potential[deck].append(potential)

    def epoch_sequence(self, fields):
        processed = []
        potential = []
        stop = self.next_reset_after(fields[0].start)
        for field in fields:
            for n, line in enumerate(field.raw):
                if n + 1 < field.lines:
                    below = field.raw[n + 1] if n + 1 < len(field.raw) else []
                    limit = field.length
                    trigger_complete = len(below) == field.length
                elif field.next is not None:
                    below = field.next.raw[0]
                    limit = min(field.length, field.next.length)
                    trigger_complete = len(below) == field.next.length
                    if limit < field.length and trigger_complete:
                        last_time = below[limit - 1].time + rules.K
                        self.increment('TRUNCATIONS', field.next.start - 10, last_time + 100, 1)
                        self.coverage['truncated_line'] += 1
                else:
                    below = []
                    limit = field.length
                    trigger_complete = False
                for x in range(limit):
                    slot = Slot(field, n, x, None)
                    if x < len(below):
                        trigger = below[x].time + rules.K
                        slot.realign = self.pipeline_realign(line[x].time, trigger + rules.PIPELINE)
                        if stop is not None and trigger >= stop:
                            slot.trigger = None
                        else:
                            if slot.realign is None and \
                                    below[x].time - line[x].time != self.field_line_period(field):
                                raise CaseError('deck %d line %d pair %d: line period %d, not %d'
                                                % (field.deck, n, x, below[x].time - line[x].time,
                                                   self.field_line_period(field)))
                            slot.trigger = trigger
                            processed.append(slot)
                    potential.append(slot)
            # lines that never arrived still count in the potential sequence
            for n in range(len(field.raw), field.lines):
                for x in range(field.length):
                    potential.append(Slot(field, n, x, None))
        return processed, potential

    def pipeline_realign(self, enter, leave):
        """The slot realignment that finds a pair still in the pipeline, or None."""
        for time in self.slot_realigns:
            if enter < time <= leave:
                return time
        return None

    def fetch_points(self):
        points = []
        for deck in range(4):
            for processed, potential in zip(self.sequences[deck], self.potential[deck]):
                index = {}
                for i, slot in enumerate(potential):
                    index[(slot.field.uid, slot.line, slot.x)] = i
                for slot in processed:
                    i = index[(slot.field.uid, slot.line, slot.x)]
                    if i + FETCH_LEAD >= len(potential):
                        continue
                    target = potential[i + FETCH_LEAD]
                    if target.x % BLOCK_PAIRS:
                        continue
                    points.append(FetchPoint(slot.trigger, deck, target.field, target.line,
                                             target.x // BLOCK_PAIRS))
        points.sort(key=lambda point: (point.time, point.deck))
        self.points = points
        self.block_points = {(p.deck, p.field.uid, p.line, p.block): p for p in points}

    # vector queue

    def vector_queue(self):
        """Lookups clock by clock, as the interface document gives them in section "Motion vectors".

        A fetch point's lookup starts LOOKUP_START clocks before its trigger clock (the pair
        below plus K), or in the clock after the lookup before it concludes, and then makes one
        step a clock, at most LOOKUP_STEPS. A step sees the vectors taken before its clock.
        Passed vectors, vectors without an index and every vector up to the clock after the first
        field start pair since the core reset are discarded one a clock whenever they are at the
        head. A case whose outcome would turn on a vector that is taken within
        VECTOR_EDGE clocks of the step that looks for it is refused."""
        vectors = []
        for number, (not_before, first, vy, vx) in enumerate(self.case.vectors):
            vectors.append(dict(number=number, not_before=not_before, first=bool(first), vy=vy,
                                vx=vx, accepted=None, fate=None))
        resets = list(self.core_resets)
        points = list(self.points)
        for point in points:
            blocks = point.field.length // BLOCK_PAIRS
            point.needed = (point.line * blocks + point.block) * 4 + point.deck
            point.half = 2 * point.line < point.field.lines
            point.conclude = None
            point.steps = 0
        for start, end in resets:
            for point in points:
                if start - LOOKUP_START - RESET_EDGE <= point.time <= start + 3:
                    raise CaseError('fetch point of deck %d at %d too close to the core reset at %d'
                                    % (point.deck, point.time, start))

        self.decisions = []
        queue = deque()
        pending = 0
        last_accept = -10 ** 9
        last_change = -10 ** 9

        run = VectorRun()
        state = {}
        started = self.first_field_starts()

        def clear():
            run.clear()
            state.update(open=None, steps=0)
            queue.clear()

        clear()
        requests = deque()
        next_point = 0
        reset_index = 0
        time = min([p.time for p in points] + [v['not_before'] for v in vectors] + [0]) - 4
        horizon = max([p.time for p in points] + [v['not_before'] for v in vectors] + [0]) + 200

        def offer_time():
            if pending >= len(vectors):
                return None
            return max(vectors[pending]['not_before'], last_accept + 1)

        def in_reset(clock):
            for start, end in resets:
                if start <= clock < end + 2:
                    return True
            return False

        while time < horizon or requests or state['open'] is not None:
            # core reset: the queue, the requests and the run state are cleared
            if reset_index < len(resets) and time >= resets[reset_index][0]:
                start = resets[reset_index][0]
                if state['open'] is not None or requests or last_change > start - RESET_EDGE:
                    raise CaseError('the vector queue changes at %d, too close to the core reset '
                                    'at %d' % (last_change, start))
                clear()
                requests.clear()
                time = resets[reset_index][1] + 2
                reset_index += 1
                continue
            while next_point < len(points) and points[next_point].time - LOOKUP_START - 1 < time:
                if points[next_point].time - LOOKUP_START - 1 >= (resets[reset_index - 1][1] + 2
                                                                   if reset_index else -10 ** 9):
                    requests.append(points[next_point])
                next_point += 1

            field_start = started[reset_index]
            run.field_started = field_start is not None and time > field_start + 1
            count = len(queue)
            head = queue[0] if queue else None
            at_head = run.head(head['first']) if head is not None else None
            self.check_field_start_edge(time, head, field_start)
            early = at_head is not None and at_head.kind == 'early'
            orphan = at_head is not None and at_head.kind == 'orphan'
            passed = at_head is not None and at_head.passed

            point = state['open']
            take = use = below = left = conclude = False
            joiners = []
            if point is not None:
                step = run.step(at_head, point.deck, point.field.number, point.needed, point.half)
                take, use, below, left, joiners = (step.take, step.use, step.below, step.left,
                                                   step.joiners)
                conclude = use or state['steps'] == LOOKUP_STEPS - 1 or not (
                    take or early or orphan or passed or below or left)
                self.check_lookup_edge(point, time, head, use, take, conclude, queue, vectors,
                                       pending, offer_time(), run, state)
            discard = not use and (early or orphan or passed or below or left)
            starting = point is None and bool(requests) and requests[0].time - LOOKUP_START <= time

            # the clock's effects
            if starting:
                point = requests[0]
                state['open'] = point
                state['steps'] = 0
                run.start_lookup(point.deck, point.field.number)
                self.coverage['lookup_wait_%d' % min(time - (point.time - LOOKUP_START), 3)] += 1
            elif point is not None:
                state['steps'] += 1
                point.steps += 1
            if take:
                late = run.take_first(point.deck, joiners)
                if late:
                    self.increment('VECTOR_REALIGNS', time - 10, time + 30, 1)
                    self.coverage['vector_realign'] += 1
                self.coverage['first_taken_%s' % ('late' if late else 'start')] += 1
            if conclude:
                state['open'] = None
                requests.popleft()
                run.conclude(point.deck, point.needed, point.half)
                point.conclude = time
                if use:
                    point.vector = (signed(head['vx'], 8), signed(head['vy'], 7))
                    point.vector_number = head['number']
                    head['fate'] = 'used'
                    self.coverage['vector_used'] += 1
                    self.decisions.append((time, point))
                else:
                    self.increment('VECTORS_MISSING', time - 10, time + 30, 1)
                    self.coverage['vector_missing'] += 1
                    if state['steps'] == LOOKUP_STEPS and not use:
                        self.coverage['lookup_step_limit'] += 1
            if use or discard:
                queue.popleft()
                run.pop(head['first'], at_head)
                if discard:
                    head['fate'] = 'dropped'
                    self.increment('VECTORS_DROPPED', time - 10, time + 30, 1)
                    self.coverage['vector_dropped'] += 1
                    self.coverage['vector_dropped_' + ('early' if early else 'orphan' if orphan
                                                       else 'passed' if passed
                                                       else 'left' if left else 'below')] += 1
            offered = offer_time()
            accepted = False
            if offered is not None and offered <= time and count < QUEUE_DEPTH \
                    and not in_reset(time):
                vectors[pending]['accepted'] = time
                queue.append(vectors[pending])
                last_accept = time
                pending += 1
                accepted = True
            if accepted or use or discard or take or conclude or starting:
                last_change = time

            # skip clocks in which nothing can happen
            time += 1
            if state['open'] is None and not (starting or discard or use or accepted or take
                                              or conclude):
                candidates = [horizon]
                if requests:
                    candidates.append(requests[0].time - LOOKUP_START)
                if next_point < len(points):
                    candidates.append(points[next_point].time - LOOKUP_START - 1)
                if offered is not None and len(queue) < QUEUE_DEPTH:
                    candidates.append(offered)
                if reset_index < len(resets):
                    candidates.append(resets[reset_index][0])
                if queue:
                    # the head may become passed only through a lookup, so nothing changes
                    pass
                time = max(time, min(candidates))
        self.vectors = vectors

    def first_field_starts(self):
        """The clock of the first field start pair from power-on and after each core reset, or
        None where none comes."""
        starts = [None] * (len(self.core_resets) + 1)
        for fields in self.fields:
            for field in fields:
                if field.first and (starts[field.epoch] is None
                                    or field.start < starts[field.epoch]):
                    starts[field.epoch] = field.start
        return starts

    def check_field_start_edge(self, time, head, start):
        """Refuses a case with a first at the head within VECTOR_EDGE clocks of the last clock of
        early discards, since the first is then discarded or kept on one clock's difference."""
        if head is not None and head['first'] and start is not None \
                and abs(time - (start + 1)) <= VECTOR_EDGE:
            raise CaseError('first %d at the head at %d, within %d clocks of the end of the '
                            'discards at the field start at %d'
                            % (head['number'], time, VECTOR_EDGE, start))

    def check_lookup_edge(self, point, time, head, use, take, conclude, queue, vectors, pending,
                          offered, run, state):
        """Refuses a case whose lookup outcome turns on a vector taken at the lookup's clock."""
        if head is None and conclude and offered is not None and offered < time + VECTOR_EDGE:
            vector = vectors[pending]
            matters = (vector['first'] and point.half) or (
                not vector['first'] and run.numbered and
                0 <= point.needed - run.index_next)
            if matters:
                raise CaseError('vector %d offered at %d, within %d clocks of the step at %d of the '
                                'lookup of deck %d line %d block %d'
                                % (vector['number'], offered, VECTOR_EDGE, time, point.deck,
                                   point.line, point.block))
        if head is not None and state['steps'] == 0 and len(queue) == 1 and (use or take) \
                and head['accepted'] > time - 1 - VECTOR_EDGE:
            raise CaseError('vector %d taken at %d, within %d clocks before the first step at %d of '
                            'the lookup of deck %d line %d block %d'
                            % (head['number'], head['accepted'], VECTOR_EDGE, time, point.deck,
                               point.line, point.block))

    # frame store reads over AXI

    def arready_low(self, clock):
        for start, length in getattr(self.case, 'arready_holds', ()):
            if start <= clock < start + length:
                return True
        return False

    def arready_from(self, clock):
        """First clock at or after clock in which no hold keeps axi_arready low."""
        moved = True
        while moved:
            moved = False
            for start, length in getattr(self.case, 'arready_holds', ()):
                if start <= clock < start + length:
                    clock = start + length
                    moved = True
        return clock

    def axi_bursts(self):
        """Decisions through the 3-entry decision queue and the address unit, with an early and
        a late bound on every address handshake. The early bound takes axi_arready high in
        every clock that no hold covers, the late one after AXI_WAIT clocks low after each
        handshake (the bench's random waits) and AXI_ISSUE clocks more."""
        bursts = self.case.axi
        resets = [start for start, _ in self.core_resets]
        self.burst_log = []
        number = 0
        reset_index = 0
        bounds = [dict(idle=-10 ** 9, handshake=-10 ** 9, queue=deque(), end=-10 ** 9)
                  for _ in range(2)]
        for time, point in self.decisions:
            while reset_index < len(resets) and resets[reset_index] <= time:
                number = 0
                for bound in bounds:
                    bound.update(idle=-10 ** 9, handshake=-10 ** 9, queue=deque(), end=-10 ** 9)
                reset_index += 1
            field = point.field
            if field.first or not field.prev_enable:
                continue
            _, latency, spread = self.stream_at(time)
            wait = AXI_WAIT if spread > 0 else 0
            vx, vy = point.vector
            count = 2 if vy & 1 else 1
            push = time + 1
            full = []
            for late, bound in enumerate(bounds):
                # entries popped by the address unit before the push clock
                while bound['queue'] and bound['queue'][0] < push:
                    bound['queue'].popleft()
                full.append(len(bound['queue']) >= FETCH_QUEUE)
            if full[0] != full[1]:
                raise CaseError('deck %d line %d block %d: the decision queue may or may not be '
                                'full at %d' % (point.deck, point.line, point.block, push))
            if full[0]:
                point.data = 'full'
                self.coverage['decision_queue_full'] += 1
                continue
            point.data = 'ok'
            handshakes = []
            for late, bound in enumerate(bounds):
                pop = max(push + 1, bound['idle'])
                bound['queue'].append(pop)
                clock = pop + 4
                shakes = []
                for _ in range(count):
                    ready = max(clock, bound['handshake'] + 1 + (wait if late else 0))
                    shake = self.arready_from(ready)
                    shakes.append(shake)
                    bound['handshake'] = shake
                    clock = shake + 1
                bound['idle'] = clock
                handshakes.append(shakes)
            for k in range(count):
                kind, hold = bursts.get(number, (0, 0))
                low = max(handshakes[0][k] + latency, bounds[0]['end'] + 1)
                high = max(handshakes[1][k] + AXI_ISSUE + latency + spread, bounds[1]['end'] + 1)
                if kind == 2:
                    low = max(low, hold)
                    high = max(high, hold)
                bounds[0]['end'] = low + 6
                bounds[1]['end'] = high + 6
                point.bursts.append((number, kind, low + 6, high + 6))
                self.burst_log.append((number, point))
                if kind == 1:
                    point.data = 'error'
                number += 1
            if any(self.arready_low(clock) for clock in range(handshakes[0][0] - 8,
                                                                handshakes[1][-1] + 1)):
                self.coverage['burst_behind_hold'] += 1

    def block_data_state(self, point, first_trigger):
        """Availability of the fetched data when the block's first pair is processed."""
        if point.data == 'error':
            return 'error'
        if point.data == 'full':
            return 'late'
        latest = max(high for _, _, _, high in point.bursts)
        earliest = max(low for _, _, low, _ in point.bursts)
        if latest + AXI_MARGIN <= first_trigger:
            return 'ok'
        if earliest > first_trigger + 10:
            return 'late'
        raise CaseError('deck %d line %d block %d: last beat between %d and %d, first pair at %d'
                        % (point.deck, point.line, point.block, earliest, latest, first_trigger))

    # counters and STATUS

    def increment(self, name, low, high, amount):
        if amount == 0:
            return
        self.increments.append((name, low, high, amount))
        if name in COUNTER_STATUS:
            self.status_set(COUNTER_STATUS[name], low, high, amount)

    def status_set(self, bit, low, high, amount=1):
        self.increments.append(('STATUS.' + bit, low, high, amount))

    # repair datapath

    def repair(self):
        order = []
        for deck in range(4):
            for processed in self.sequences[deck]:
                order.extend(processed)
        order.sort(key=lambda slot: slot.trigger)

        self.selector = [SelectorState() for _ in range(4)]
        self.history = [dict() for _ in range(4)]
        self.history_written = {}
        self.frame_store = {}
        self.history_words = {}
        self.left = [0] * 4
        self.selector_known = [True] * 4
        self.pipeline_outputs = []
        resets = [start for start, _ in self.core_resets]
        reset_index = 0

        for slot in order:
            while reset_index < len(resets) and resets[reset_index] <= slot.trigger:
                self.history = [dict() for _ in range(4)]
                self.selector = [SelectorState() for _ in range(4)]
                self.selector_known = [True] * 4
                reset_index += 1
            if slot.realign is not None:
                self.skip_pair(slot)
            else:
                self.repair_pair(slot)

    def skip_pair(self, slot):
        """A pair in the pipeline at a slot realignment. Its output is not specified, so we
        keep only what a later pair could read and refuse a case in which one does."""
        field = slot.field
        deck = field.deck
        n = slot.line
        x = slot.x
        if n == 0 and x == 0:
            field.repaired_trigger = slot.trigger
        field.repaired.setdefault(n, [])
        if len(field.repaired[n]) != x:
            raise CaseError('repaired line out of order')
        field.repaired[n].append(None)
        self.left[deck] = None
        self.selector_known[deck] = False
        self.frame_store.pop((deck, field.parity, n, x), None)
        self.coverage['pipeline_pair'] += 1

        # The history write-back may or may not be made, which is harmless only when it would
        # leave the word as it is
        line_pair = n // 2
        processed_pairs = self.processed_length(field, n)
        if x == processed_pairs - 1 and (n % 2 == 1 or n == field.lines - 1):
            align = self.field_settings(field).deck_flag[deck][0]
            flag = line_rf([pair.rf for pair in field.raw[n]], align)
            if n % 2 == 1:
                flag = flag or line_rf([pair.rf for pair in field.raw[n - 1]], align)
            word = self.history[deck].get(line_pair, 0)
            if word is None or history_update(word, flag) != word:
                self.history[deck][line_pair] = None

        out_time = slot.trigger + rules.PIPELINE
        self.pipeline_outputs.append((slot.realign, out_time))
        for source in range(4):
            self.increment('REPAIRS_%d_%d' % (deck, source), out_time - 30, out_time + 30, None)
        block = self.block_points.get((deck, field.uid, n, x // BLOCK_PAIRS))
        if block is not None and block.vector is not None and block.first_pair is None:
            block.first_pair = slot.trigger
            block.state = 'unknown'
            self.increment('AXI_ERRORS', block.time, slot.trigger + 100, None)
            self.increment('AXI_LATE', block.time, slot.trigger + 200, None)

    def field_settings(self, field):
        if field.settings is None:
            zero = field.repaired_trigger
            field.settings = self.settings_at(zero, self.line_period_at(zero))
        return field.settings

    def repair_pair(self, slot):
        field = slot.field
        deck = field.deck
        n = slot.line
        x = slot.x
        length = field.length
        if n == 0 and x == 0:
            field.repaired_trigger = slot.trigger
        settings = self.field_settings(field)
        align, before, after = settings.deck_flag[deck]

        centre = field.raw[n]
        above_ok = n >= 1
        below_ok = n + 1 < field.lines
        above = field.repaired[n - 1] if above_ok else None
        below = field.raw[n + 1] if below_ok else None
        if above_ok and None in above:
            raise CaseError('deck %d line %d pair %d: the line above was in the pipeline at a '
                            'slot realignment' % (deck, n, x))
        if x == 0:
            self.selector_known[deck] = True
        elif not self.selector_known[deck]:
            raise CaseError('deck %d line %d pair %d follows a pair in the pipeline at a slot '
                            'realignment' % (deck, n, x))
        rf = [pair.rf for pair in centre]
        y = centre[x].y
        original = (centre[x].y, centre[x].c)

        # history word of the line pair
        line_pair = n // 2
        if x == 0 and n % 2 == 0:
            key = (deck, line_pair)
            written = self.history_written.get(key)
            if written is not None and written + 50 > slot.trigger:
                raise CaseError('history of deck %d line pair %d read too soon after its write-back'
                                % (deck, line_pair))
            self.history_words[(field.uid, line_pair)] = self.history[deck].get(line_pair, 0)
            if self.history_words[(field.uid, line_pair)] is None:
                raise CaseError('history of deck %d line pair %d is not known after a slot '
                                'realignment' % (deck, line_pair))
            if self.revision == 'B' and self.history_words[(field.uid, line_pair)] == FLAG_WORD:
                self.status_set('scratch%d' % deck, slot.trigger - 10, slot.trigger + 40)
                self.coverage['flag_set_%d' % deck] += 1
        word = self.history_words[(field.uid, line_pair)]
        recent = history_recent(word, settings.hist_mask)

        # previous-field sample
        prev = None
        if not field.first and field.prev_enable:
            prev = self.prev_field_pair(slot, settings)

        # flag fusion and detector
        references = []
        if above_ok:
            references.append(above[x][0])
        if below_ok:
            references.append(below[x].y)
        if prev is not None:
            references.append(prev[0])
        threshold = settings.det_threshold_low if recent else settings.det_threshold
        hit = detector_hit(y, references, threshold)
        rf_flag = rf_hit(rf, x, align, before, after)
        detector = settings.det_enable and hit
        if self.revision == 'B' and detector and not recent and not rf_flag:
            detector = False
            self.coverage['detector_gated'] += 1
        dropout = rf_flag or detector
        drop = dropout and settings.subst_enable
        if drop and not rf_flag:
            self.coverage['detector_only'] += 1
            if recent and not detector_hit(y, references, settings.det_threshold):
                self.coverage['detector_history_low'] += 1
        if settings.det_enable and not recent and not hit:
            if detector_hit(y, references, settings.det_threshold_low):
                self.coverage['detector_normal_kept'] += 1

        # candidates
        candidates = [None, None, None]
        if above_ok:
            candidates[SOURCE_ABOVE] = above[x]
        if prev is not None:
            candidates[SOURCE_PREV] = prev
        if above_ok and below_ok:
            above_y = [pair[0] for pair in above]
            below_y = [pair.y for pair in below]
            direction = choose_direction(above_y, below_y, x, length)
            below_pairs = [(pair.y, pair.c) for pair in below]
            candidates[SOURCE_INTERP] = interpolate(above, below_pairs, x, direction, length)
            if drop:
                self.coverage['direction_%+d' % direction] += 1

        left = self.left[deck] if x > 0 else 0
        state = self.selector[deck]
        output, substituted, source, event = select(
            state, original, drop, candidates, left, settings.biases, settings.hyst_pairs, x)
        self.coverage['select_' + event] += 1
        self.trace[(deck, field.epoch, field.number, n, x)] = dict(
            rf=rf_flag, hit=hit, recent=recent, drop=drop, event=event, source=source,
            hit_normal=detector_hit(y, references, settings.det_threshold),
            output=output, substituted=substituted)
        if substituted and event in ('start', 'keep', 'switch', 'hold'):
            self.coverage['source_%d' % source] += 1
        self.left[deck] = output[0]
        field.repaired.setdefault(n, [])
        if len(field.repaired[n]) != x:
            raise CaseError('repaired line out of order')
        field.repaired[n].append(output)

        # history write-back after the last pair of the line pair
        processed_pairs = self.processed_length(field, n)
        last_line = n == field.lines - 1
        if x == processed_pairs - 1 and (n % 2 == 1 or last_line):
            flag = line_rf(rf, align)
            if processed_pairs < length and flag != line_rf(rf, align, processed_pairs):
                raise CaseError('RF flag in the truncated part of a line')
            if n % 2 == 1:
                flag = flag or line_rf([pair.rf for pair in field.raw[n - 1]], align)
            self.history[deck][line_pair] = history_update(word, flag)
            self.history_written[(deck, line_pair)] = slot.trigger

        # output
        out_time = slot.trigger + rules.PIPELINE
        stop = self.next_reset_after(field.start)
        # The bench compares no pair within two clocks of a reset edge and drops the later ones
        if stop is not None and out_time >= stop - 2:
            return
        if source is not None:
            self.increment('REPAIRS_%d_%d' % (deck, source), out_time - 30, out_time + 30, 1)
        sof = 1 if n == 0 and (x == 0 or (x == 1 and field.parity)) else 0
        word24 = (sof << 23) | (int(substituted) << 22) | (deck << 20) | (output[1] << 10) | output[0]
        self.outputs.append((out_time, centre[x].time, field.parity, n, x, word24))
        self.output_periods[out_time] = self.field_line_period(field)
        self.frame_store[(deck, field.parity, n, x)] = (field.uid, out_time, output)

    def processed_length(self, field, n):
        if n == field.lines - 1 and field.next is not None:
            return min(field.length, field.next.length)
        return field.length

    def prev_field_pair(self, slot, settings):
        field = slot.field
        block = slot.x // BLOCK_PAIRS
        point = self.block_points.get((field.deck, field.uid, slot.line, block))
        if point is None or point.vector is None:
            return None
        if point.first_pair is None:
            point.first_pair = slot.trigger
            point.state = self.block_data_state(point, slot.trigger)
            self.coverage['block_' + point.state] += 1
            if point.state == 'error':
                self.increment('AXI_ERRORS', point.time, slot.trigger + 100, 1)
            elif point.state == 'late':
                self.increment('AXI_LATE', point.time, slot.trigger + 200, 1)
            if point.state == 'ok':
                self.check_frame_store(point)
        if point.state != 'ok':
            return None
        vx, vy = point.vector
        previous = field.prev
        deck = field.deck

        def read(m, j):
            return self.frame_store[(deck, previous.parity, m, j)][2]

        sample = prev_sample(read, slot.line, slot.x, vx, vy, field.length, field.lines)
        self.coverage['vx_phase_%d' % (vx & 3)] += 1
        self.coverage['vy_odd' if vy & 1 else 'vy_even'] += 1
        return sample

    def check_frame_store(self, point):
        field = point.field
        previous = field.prev
        if previous is None or previous.epoch != field.epoch:
            raise CaseError('no previous field')
        if previous.parity == field.parity:
            raise CaseError('deck %d fields at %d and %d have the same parity'
                            % (field.deck, previous.start, field.start))
        # A previous field of another line length is read at the same frame-store addresses;
        # every pair read must still have been written by it (checked below)
        if previous.length != field.length or previous.lines != field.lines:
            self.coverage['prev_other_geometry'] += 1
        vx, vy = point.vector
        word = fetch_word(point.block, vx, field.length)
        for m in prev_lines(point.line, vy, field.lines):
            for j in range(3 * word, 3 * word + 21):
                entry = self.frame_store.get((field.deck, previous.parity, m, j))
                if entry is None or entry[0] != previous.uid:
                    raise CaseError('frame store line %d pair %d of deck %d not written by the '
                                    'previous field' % (m, j, field.deck))
                if entry[1] + FRAME_STORE_MARGIN > point.time:
                    raise CaseError('frame store line %d pair %d of deck %d written at %d, fetched at %d'
                                    % (m, j, field.deck, entry[1], point.time))
        x0 = point.block * BLOCK_PAIRS
        if x0 + (vx >> 1) < 0:
            self.coverage['vector_past_left'] += 1
        if x0 + 15 + (vx >> 1) + 1 > field.length - 1:
            self.coverage['vector_past_right'] += 1
        unclamped = point.line + (vy >> 1)
        if unclamped < 0:
            self.coverage['vector_past_top'] += 1
        if unclamped + (vy & 1) > field.lines - 1:
            self.coverage['vector_past_bottom'] += 1

    # register reads

    def counter_value(self, name, time_low, time_high):
        value = 0
        clear_windows = list(self.clears) + [(start, end) for start, end in self.core_resets]
        last_clear = None
        for low, high in clear_windows:
            if high <= time_low:
                if last_clear is None or high > last_clear[1]:
                    last_clear = (low, high)
            elif low < time_high:
                raise CaseError('read of %s overlaps a clear' % name)
        for counter, low, high, amount in self.increments:
            if counter != name:
                continue
            if last_clear is not None and high <= last_clear[0]:
                continue
            if last_clear is not None and low < last_clear[1]:
                raise CaseError('%s increments at %d..%d while cleared at %d..%d'
                                % (name, low, high, last_clear[0], last_clear[1]))
            if high <= time_low:
                if amount is None:
                    raise CaseError('%s is unknown at %d' % (name, time_low))
                value += amount
            elif low < time_high:
                raise CaseError('%s increments at %d..%d during the read at %d'
                                % (name, low, high, time_low))
        return value

    def status_value(self, time_low, time_high):
        value = 0
        for bit_name, bit in self.status_bits.items():
            name = 'STATUS.' + bit_name
            sets = [(low, high, amount) for counter, low, high, amount in self.increments
                    if counter == name]
            clears = [(start, end) for start, end in self.core_resets]
            clears += [window for window, mask in self.status_clears if mask >> bit & 1]
            last_clear = None
            for low, high in clears:
                if high <= time_low:
                    if last_clear is None or high > last_clear[1]:
                        last_clear = (low, high)
                elif low < time_high:
                    raise CaseError('read of STATUS overlaps its clear')
            state = 0
            for low, high, amount in sets:
                if last_clear is not None and high <= last_clear[0]:
                    continue
                if last_clear is not None and low < last_clear[1]:
                    raise CaseError('STATUS.%s set while cleared' % bit_name)
                if high <= time_low:
                    if amount is None:
                        raise CaseError('STATUS.%s is unknown at %d' % (bit_name, time_low))
                    state = 1
                elif low < time_high:
                    raise CaseError('STATUS.%s set during the read at %d' % (bit_name, time_low))
            value |= state << bit
        return value

    def read_value(self, event, window):
        entry = REGISTERS.get(event.addr)
        if entry is None:
            return 0
        name, kind, default, mask = entry
        low, high = window
        if kind == 'ro':
            return identity()
        if kind == 'clear':
            return 0
        if kind == 'rw':
            reset = self.reset_before(low)
            value = default
            for (write_low, write_high), address, data, _ in self.writes:
                if address != event.addr:
                    continue
                if reset and write_low < reset[1]:
                    continue
                if write_high <= low:
                    value = data & mask
                elif write_low < high:
                    raise CaseError('read of %s overlaps a write' % name)
            return value
        if kind == 'w1c':
            return self.status_value(low, high)
        return self.counter_value(name, low, high) & mask

    # whole case

    def burst_numbers(self):
        self.schedule_events()
        self.parse_stream()
        self.build_sequences()
        self.fetch_points()
        self.vector_queue()
        self.axi_bursts()
        numbers = {}
        for number, point in self.burst_log:
            key = (point.deck, point.field.epoch, point.field.number, point.line, point.block)
            numbers.setdefault(key, []).append(number)
        return numbers

    def run(self):
        self.schedule_events()
        self.parse_stream()
        self.build_sequences()
        self.fetch_points()
        self.vector_queue()
        self.realigned_lookups()
        self.axi_bursts()
        self.repair()
        self.outputs.sort()
        self.unspecified_windows()
        for event, window in self.reads:
            event.data = self.read_value(event, window)
        self.check_outputs()
        return self.outputs

    # slot realignments

    def realigned_lookups(self):
        """The lookups for the fields that a slot realignment starts, and the vectors discarded
        meanwhile, count in no specified way, and none of these lookups may find a vector."""
        spans = []
        for time in self.slot_realigns:
            points = [point for point in self.points if time <= point.field.start < time + 4]
            for point in points:
                if point.vector is not None:
                    raise CaseError('deck %d line %d block %d of the field that the slot '
                                    'realignment at %d starts has a vector'
                                    % (point.deck, point.line, point.block, time))
            if points:
                spans.append((time, max(point.time for point in points) + LOOKUP_STEPS + 80))
        names = ('VECTORS_MISSING', 'VECTORS_DROPPED', 'VECTOR_REALIGNS', 'STATUS.vector')
        for index, (name, low, high, amount) in enumerate(self.increments):
            if name in names and any(start <= low < end for start, end in spans):
                self.increments[index] = (name, low, high, None)

    def unspecified_windows(self):
        """Each slot realignment has its event of kind 11, which covers the clocks from the
        realignment to the first specified pair after it."""
        events = {}
        for event in self.unspecified_events:
            if event.time not in self.slot_realigns or event.time in events:
                raise CaseError('event of kind 11 at %d is not that of a slot realignment'
                                % event.time)
            events[event.time] = event
        times = [item[0] for item in self.outputs]
        for time in self.slot_realigns:
            if time not in events:
                raise CaseError('the slot realignment at %d has no event of kind 11' % time)
            later = [clock for clock in times if clock >= time]
            if not later:
                raise CaseError('no specified output after the slot realignment at %d' % time)
            end = later[0]
            leaving = [clock for realign, clock in self.pipeline_outputs if realign == time]
            if leaving and (min(leaving) < time or max(leaving) >= end):
                raise CaseError('a pair in the pipeline at the slot realignment at %d leaves '
                                'outside %d to %d' % (time, time, end))
            events[time].data = end - time

    def check_outputs(self):
        times = [item[0] for item in self.outputs]
        if len(set(times)) != len(times):
            raise CaseError('two outputs in one clock')
        for out_time, in_time, parity, n, x, word in self.outputs:
            if out_time - in_time != self.output_periods[out_time] + LATENCY:
                raise CaseError('latency of pair at %d is %d' % (in_time, out_time - in_time))
