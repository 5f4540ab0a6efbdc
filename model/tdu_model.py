from collections import deque

LATENCY = 10
ROWS = 128
COLUMN_PAIRS = 64
PAIRS = ROWS * COLUMN_PAIRS
BANKS = 8
CLOSED_QUEUE_DEPTH = 4
READBACK_DEPTH = 4
SUMMARY_DEPTH = 2
PORT_DEPTH = 2
DIVIDER_EDGES = 40
CLOSE_TO_MOVE = 3
DROPPED = 15

WRITE = 1
READ = 2

SETTINGS = {
    0x00: ("ambient0", 12, 0),
    0x01: ("ambient1", 12, 0),
    0x02: ("band_start", 16, 0),
    0x03: ("band_width", 16, 0x1000),
    0x04: ("scale", 8, 0x30),
    0x05: ("offset", 16, 0x0040),
    0x06: ("mean_shift", 4, 4),
    0x07: ("deviation_shift", 4, 4),
    0x08: ("initial_deviation", 16, 0x0100),
}
LEARN = 0x09
COUNTERS = {
    0x10: "slice_pairs",
    0x11: "clusters_sent",
    0x12: "clusters_dropped",
    0x13: "marker_errors",
    0x14: "bank_conflicts",
    0x15: "readback_overflows",
    0x16: "summary_drops",
}
ADDRESSES = {name: address for address, (name, _, _) in SETTINGS.items()}
ADDRESSES["learn"] = LEARN
ADDRESSES.update({name: address for address, name in COUNTERS.items()})

RESET_SETTINGS = {name: reset for name, _, reset in SETTINGS.values()}


class UnknownEntry(Exception):
    pass


# pixel datapath

def lane_sum(tap0, tap1, ambient0, ambient1):
    a = max(tap0 - ambient0, 0)
    b = max(tap1 - ambient1, 0)
    return a + b, b


def ratio(b, s):
    return min(1024 * b // s, 1023)


def band_range(r, band_start, band_width):
    return min(band_start + r * band_width // 1024, 0xFFFF)


def lane(tap0, tap1, settings):
    s, b = lane_sum(tap0, tap1, settings["ambient0"], settings["ambient1"])
    if s == 0:
        return 0, 0
    r = ratio(b, s)
    return s, band_range(r, settings["band_start"], settings["band_width"])


# background

def entry(mean, deviation):
    return (deviation << 16) | mean


def split_entry(word):
    return word & 0xFFFF, word >> 16


def detected(s, mean, deviation, scale, offset):
    return s != 0 and 16 * (8 * s - mean - offset) > scale * deviation


def updated(s, mean, deviation, mean_shift, deviation_shift):
    d = 8 * s - mean
    mean = mean + (d >> mean_shift)
    deviation = deviation + ((abs(d) - deviation) >> deviation_shift)
    assert 0 <= mean <= 0xFFFF and 0 <= deviation <= 0xFFFF
    return mean, deviation


# records

def centroid_record(count, intensity, column_sum, row_sum, range_sum, pair_number):
    column = 16 * column_sum // intensity
    row = 16 * row_sum // intensity
    centre = range_sum // intensity
    return (column << 51) | (row << 40) | (centre << 24) | (count << 9) | (pair_number & 0x1FF)


def readback_record(address, value):
    return (1 << 62) | (address << 32) | value


def summary_record(pair_number, closed, dropped):
    return (2 << 62) | (pair_number << 32) | ((closed & 0xFFFF) << 16) | (dropped & 0xFFFF)


class Beat:
    __slots__ = ("pixel", "frame_start", "line_start", "data", "window", "row",
                 "column_pair", "pair", "settings", "learning", "pair_number",
                 "sums", "ranges", "entries", "detect", "labels")

    def __init__(self, pixel, frame_start, line_start, data):
        self.pixel = pixel
        self.frame_start = frame_start if pixel else 0
        self.line_start = line_start if pixel else 0
        self.data = data
        self.window = False
        self.row = 0
        self.column_pair = 0
        self.pair = 0
        self.settings = None
        self.learning = False
        self.pair_number = 0
        self.sums = (0, 0)
        self.ranges = (0, 0)
        self.entries = None
        self.detect = (False, False)
        self.labels = (0, 0)

    def reads(self):
        return self.pixel and self.window and not self.learning

    def taps(self):
        d = self.data
        return ((d & 0xFFF, (d >> 12) & 0xFFF), ((d >> 24) & 0xFFF, (d >> 36) & 0xFFF))


FREE, OPEN, CLOSED, ALIASED = range(4)


class Slot:
    def __init__(self):
        self.state = FREE
        self.free_from = 0
        self.touched = False
        self.closed_step = 0
        self.merge_line = 0
        self.pair_number = 0
        self.sums = [0, 0, 0, 0, 0]


class Labeller:
    def __init__(self, slots):
        self.slot = [Slot() for _ in range(slots + 1)]
        self.slots = slots
        self.alias = {}
        self.previous = [0] * (2 * COLUMN_PAIRS)
        self.previous_length = 0
        self.current = [0] * (2 * COLUMN_PAIRS)
        self.line_open = False
        self.line_row = 0
        self.line_beats = 0
        self.line_index = 0
        self.pair_open = False
        self.pair_number = 0
        self.pair_closed = 0
        self.pair_dropped = 0
        self.clusters_dropped = 0
        self.closures = 0
        self.closed = []
        self.summaries = []
        self.merges = []
        self.drops = []

    def step(self, edge, beat):
        if beat.frame_start or beat.line_start:
            if self.line_open:
                self._end_line(edge)
            if beat.frame_start:
                if self.pair_open:
                    self._end_pair(edge)
                self.previous_length = 0
                self.pair_open = True
                self.pair_number = beat.pair_number
                self.pair_closed = 0
                self.pair_dropped = 0
            self.line_open = True
            self.line_row = beat.row
            self.line_beats = 0
        if not beat.window:
            return (0, 0)

        labels = self._label(edge, beat)
        self.line_beats += 1
        if self.line_beats == COLUMN_PAIRS:
            self._end_line(edge)
        return labels

    def release(self, number, edge):
        slot = self.slot[number]
        slot.state = FREE
        slot.free_from = edge + 1

    def busy(self):
        return [n for n in range(1, self.slots + 1) if self.slot[n].state != FREE]

    def _translate(self, label):
        return self.alias.get(label, label)

    def _above(self, column):
        if 0 <= column < 2 * self.previous_length:
            return self._translate(self.previous[column])
        return 0

    def _free_slot(self, edge):
        for number in range(1, self.slots + 1):
            slot = self.slot[number]
            if slot.state == FREE and slot.free_from <= edge:
                return number
        return 0

    def _label(self, edge, beat):
        c = beat.column_pair
        left = self._translate(self.current[2 * c - 1]) if c > 0 else 0
        near0 = {left, self._above(2 * c - 1), self._above(2 * c), self._above(2 * c + 1)}
        near1 = {self._above(2 * c), self._above(2 * c + 1), self._above(2 * c + 2)}

        groups = []
        if beat.detect[0] and beat.detect[1]:
            groups.append(((0, 1), near0 | near1))
        elif beat.detect[0]:
            groups.append(((0,), near0))
        elif beat.detect[1]:
            groups.append(((1,), near1))

        labels = [0, 0]
        for lanes, near in groups:
            near.discard(0)
            for number in near:
                if number != DROPPED and self.slot[number].state != OPEN:
                    raise AssertionError(f"neighbour {number} is not open at step {edge}")
            if not near:
                label = self._free_slot(edge)
                if label:
                    slot = self.slot[label]
                    slot.state = OPEN
                    slot.touched = False
                    slot.pair_number = self.pair_number
                    slot.sums = [0, 0, 0, 0, 0]
                else:
                    label = DROPPED
                    self.clusters_dropped = (self.clusters_dropped + 1) & 0xFFFF
                    self.pair_dropped += 1
                    self.drops.append((edge, beat.row, 2 * c + lanes[0]))
            elif DROPPED in near:
                label = DROPPED
                for number in sorted(near - {DROPPED}):
                    self._retire(number, DROPPED)
            else:
                label = min(near)
                others = sorted(near - {label})
                for number in others:
                    survivor = self.slot[label].sums
                    merged = self.slot[number].sums
                    for i in range(5):
                        survivor[i] += merged[i]
                    self._retire(number, label)
                if others:
                    self.merges.append((edge, label, others))

            if label != DROPPED:
                slot = self.slot[label]
                slot.touched = True
                for lane_index in lanes:
                    s = beat.sums[lane_index]
                    slot.sums[0] += 1
                    slot.sums[1] += s
                    slot.sums[2] += s * (2 * c + lane_index)
                    slot.sums[3] += s * beat.row
                    slot.sums[4] += s * beat.ranges[lane_index]
            for lane_index in lanes:
                labels[lane_index] = label
                self.current[2 * c + lane_index] = label
        return tuple(labels)

    def _retire(self, number, target):
        slot = self.slot[number]
        slot.state = ALIASED
        slot.merge_line = self.line_index
        self.alias[number] = target
        for other, points in self.alias.items():
            if points == number:
                self.alias[other] = target

    def _close(self, number, edge):
        slot = self.slot[number]
        slot.state = CLOSED
        slot.closed_step = edge
        self.closed.append(number)
        self.closures += 1
        self.pair_closed += 1

    def _end_line(self, edge):
        for number in range(1, self.slots + 1):
            slot = self.slot[number]
            if slot.state == OPEN and not slot.touched:
                self._close(number, edge)
            slot.touched = False
        for number in range(1, self.slots + 1):
            slot = self.slot[number]
            if slot.state == ALIASED and slot.merge_line < self.line_index:
                slot.state = FREE
                slot.free_from = edge + 1
                del self.alias[number]
        self.line_index += 1
        self.previous = self.current
        self.previous_length = self.line_beats
        self.current = [0] * (2 * COLUMN_PAIRS)
        self.line_open = False
        if self.pair_open and self.line_row == ROWS - 1:
            self._end_pair(edge)

    def _end_pair(self, edge):
        for number in range(1, self.slots + 1):
            slot = self.slot[number]
            if slot.state == OPEN:
                self._close(number, edge)
            elif slot.state == ALIASED:
                slot.state = FREE
                slot.free_from = edge + 1
        self.alias.clear()
        self.summaries.append((self.pair_number, self.pair_closed, self.pair_dropped, self.closures))
        self.pair_open = False


class Outputs:
    __slots__ = ("det_valid", "tag_valid", "frame_start", "line_start", "ranged",
                 "detect", "label", "range", "records")

    def __init__(self):
        self.det_valid = 0
        self.tag_valid = 0
        self.frame_start = 0
        self.line_start = 0
        self.ranged = 0
        self.detect = 0
        self.label = 0
        self.range = 0
        self.records = []

    def tag_word(self):
        return ((self.det_valid << 48) | (self.tag_valid << 47) | (self.frame_start << 46)
                | (self.line_start << 45) | (self.ranged << 43) | (self.detect << 41)
                | (self.label << 33) | (self.range << 1))


class Tdu:
    def __init__(self, slots=8):
        self.slots = slots
        self.memory = [None] * PAIRS
        self.edge = -1
        self.sync = [0, 0]
        self.notes = set()
        self.totals = dict(records=0, centroids=0, readbacks=0, summaries=0, merges=0,
                           clusters_dropped=0, summary_drops=0, readback_overflows=0,
                           bank_conflicts=0, marker_errors=0, learning_pairs=0, resets=0)
        self.frame_captures = []
        self.frame_tags = []
        self._clear()

    def _clear(self):
        self.pipe = deque([None] * (LATENCY + 1))
        self.staged = dict(RESET_SETTINGS)
        self.pair_settings = dict(RESET_SETTINGS)
        self.request = True
        self.learning = False
        self.completed = False
        self.error_since_frame = False
        self.frame_error = False
        self.frame_seen = False
        self.row = 0
        self.beats = 0
        self.pair_number = 0
        self.counter = {name: 0 for name in COUNTERS.values()}
        self.labeller = Labeller(self.slots)
        self.closed_queue = deque()
        self.divider = None
        self.result = None
        self.readbacks = deque()
        self.summaries = deque()
        self.port = deque()
        self.centroids_entered = 0

    def _count(self, name):
        self.counter[name] = (self.counter[name] + 1) & 0xFFFF
        if name in self.totals:
            self.totals[name] += 1

    def clock(self, rst_n, det_ready, valid, frame_start, line_start, config, data):
        self.edge += 1
        edge = self.edge
        outputs = Outputs()
        if not rst_n:
            if self.sync[1] or self.sync[0]:
                self.totals["resets"] += 1
            if self.sync[1]:
                self._writes_in_flight(Beat(not config, frame_start, line_start, data) if valid else None)
            self._clear()
            self.sync = [0, 0]
            return outputs
        released = self.sync[1]
        self.sync = [1, self.sync[0]]
        if not released:
            return outputs

        port_before = len(self.port)
        readbacks_before = len(self.readbacks)
        summaries_before = len(self.summaries)
        queue_before = len(self.closed_queue)
        result_before = self.result
        divider_before = self.divider
        entered_before = self.centroids_entered

        beat = Beat(not config, frame_start, line_start, data) if valid else None
        if beat is not None and beat.frame_start:
            self.frame_captures.append(edge)
        self.pipe.appendleft(beat)
        self.pipe.pop()

        self._stage1(self.pipe[1], readbacks_before)
        self._read(self.pipe[2])
        self._stage6(self.pipe[6], self.pipe[2], edge, summaries_before)
        self._move_closed(edge, queue_before)

        # divider
        if divider_before is not None and divider_before[0] == edge:
            self.result = divider_before[1]
            self.divider = None
        if divider_before is None and result_before is None and queue_before:
            self.divider = (edge + DIVIDER_EDGES, centroid_record(*self.closed_queue.popleft()))

        # record port
        leaving = port_before and det_ready
        entering = None
        if port_before < PORT_DEPTH:
            if readbacks_before:
                entering = self.readbacks.popleft()
                self.totals["readbacks"] += 1
            elif summaries_before and entered_before >= self.summaries[0][1]:
                entering = self.summaries.popleft()[0]
                self.totals["summaries"] += 1
            elif result_before is not None:
                entering = result_before
                self.result = None
                self.centroids_entered += 1
                self.counter["clusters_sent"] = (self.counter["clusters_sent"] + 1) & 0xFFFF
                self.totals["centroids"] += 1
        if leaving:
            outputs.records.append(self.port.popleft())
            self.totals["records"] += 1
        if entering is not None:
            self.port.append(entering)

        outputs.det_valid = int(bool(self.port))
        out = self.pipe[LATENCY]
        if out is not None and out.pixel:
            outputs.tag_valid = 1
            outputs.frame_start = out.frame_start
            outputs.line_start = out.line_start
            outputs.ranged = int(out.sums[0] != 0) | (int(out.sums[1] != 0) << 1)
            outputs.range = out.ranges[0] | (out.ranges[1] << 16)
            outputs.detect = int(out.detect[0]) | (int(out.detect[1]) << 1)
            outputs.label = out.labels[0] | (out.labels[1] << 4)
            if out.frame_start:
                self.frame_tags.append(edge)
        return outputs

    # stage 1: registers, position, settings, lane arithmetic

    def _stage1(self, beat, readbacks_before):
        if beat is None:
            return
        if not beat.pixel:
            self._packet(beat.data, readbacks_before)
            return

        error = False
        if beat.frame_start:
            error = self.frame_seen and not (self.row == ROWS - 1 and self.beats == COLUMN_PAIRS)
            self.frame_seen = True
            self.row = 0
            column_pair = 0
            self.beats = 1
        elif beat.line_start:
            error = not self.frame_seen or self.beats != COLUMN_PAIRS or self.row + 1 >= ROWS
            self.row += 1
            column_pair = 0
            self.beats = 1
        else:
            column_pair = self.beats
            self.beats += 1
        # a frame start's own error belongs to the pair that it ends, so it
        # does not keep the new pair from completing its learning
        if error:
            self._count("marker_errors")
            if not beat.frame_start:
                self.error_since_frame = True

        if beat.frame_start:
            self.pair_number = self.counter["slice_pairs"]
            self._count("slice_pairs")
            self.pair_settings = dict(self.staged)
            learning = self.request or (self.learning and not self.completed)
            if learning:
                self.request = False
                self.totals["learning_pairs"] += 1
            self.learning = learning
            self.completed = False
            self.error_since_frame = False
            self.frame_error = error

        beat.row = self.row
        beat.column_pair = column_pair
        beat.window = self.frame_seen and self.row < ROWS and column_pair < COLUMN_PAIRS
        beat.pair = self.row * COLUMN_PAIRS + column_pair
        beat.settings = self.pair_settings
        beat.learning = self.learning
        beat.pair_number = self.pair_number
        lanes = [lane(tap0, tap1, self.pair_settings) for tap0, tap1 in beat.taps()]
        beat.sums = (lanes[0][0], lanes[1][0])
        beat.ranges = (lanes[0][1], lanes[1][1])

        if (beat.window and self.learning and self.row == ROWS - 1
                and column_pair == COLUMN_PAIRS - 1 and not self.error_since_frame):
            self.completed = True
            if self.frame_error:
                self.notes.add("learning completed after a frame start with a marker error")

    def _packet(self, data, readbacks_before):
        command = (data >> 44) & 0xF
        address = (data >> 32) & 0xFF
        value = data & 0xFFFFFFFF
        if command == WRITE:
            if address in SETTINGS:
                name, bits, _ = SETTINGS[address]
                self.staged[name] = value & ((1 << bits) - 1)
            elif address == LEARN:
                self.request = bool(value & 1)
        elif command == READ:
            if readbacks_before >= READBACK_DEPTH:
                self._count("readback_overflows")
            else:
                self.readbacks.append(readback_record(address, self.register(address)))

    def register(self, address):
        if address in SETTINGS:
            return self.staged[SETTINGS[address][0]]
        if address == LEARN:
            return int(self.request) | (int(self.learning) << 1)
        if address in COUNTERS:
            name = COUNTERS[address]
            if name == "clusters_dropped":
                return self.labeller.clusters_dropped
            return self.counter[name]
        return 0

    # background memory

    def _read(self, beat):
        if beat is not None and beat.reads():
            beat.entries = self.memory[beat.pair]

    def _writes_in_flight(self, captured):
        # The input stage, the settings and the bank read flags go on for
        # three edges after rst_n falls, so the writes due at those edges land.
        # At edge k the beat captured at k - 6 writes, the one captured at
        # k - 2 reads, and the one captured at k - 1 takes its position.
        pipe = self.pipe
        edges = ((pipe[0], pipe[1], pipe[5]), (captured, pipe[0], pipe[4]), (None, captured, pipe[3]))
        for edge, (positioned, reader, writer) in enumerate(edges, start=self.edge):
            self._stage1(positioned, 0)
            if writer is not None and writer.pixel and writer.window:
                self._write(writer, reader, edge)

    def _write(self, beat, reader, edge):
        settings = beat.settings
        if beat.learning:
            words = [entry(8 * s, settings["initial_deviation"]) for s in beat.sums]
        else:
            if beat.entries is None:
                raise UnknownEntry(f"pair {beat.pair} read at edge {edge - 4} was never written")
            words = []
            detect = []
            for s, word in zip(beat.sums, beat.entries):
                mean, deviation = split_entry(word)
                detect.append(detected(s, mean, deviation, settings["scale"], settings["offset"]))
                words.append(entry(*updated(s, mean, deviation, settings["mean_shift"],
                                            settings["deviation_shift"])))
            beat.detect = tuple(detect)
        if reader is not None and reader.reads() and reader.pair % BANKS == beat.pair % BANKS:
            self._count("bank_conflicts")
        else:
            self.memory[beat.pair] = words

    def _stage6(self, beat, reader, edge, summaries_before):
        if beat is None or not beat.pixel:
            return
        if beat.window:
            self._write(beat, reader, edge)

        labeller = self.labeller
        dropped_before = labeller.clusters_dropped
        merges_before = len(labeller.merges)
        beat.labels = labeller.step(edge, beat)
        self.totals["clusters_dropped"] += (labeller.clusters_dropped - dropped_before) & 0xFFFF
        self.totals["merges"] += len(labeller.merges) - merges_before
        for number, closed, dropped, needed in labeller.summaries:
            if summaries_before >= SUMMARY_DEPTH:
                self._count("summary_drops")
            else:
                self.summaries.append((summary_record(number, closed, dropped), needed))
        labeller.summaries.clear()

    def _move_closed(self, edge, queue_before):
        labeller = self.labeller
        eligible = [n for n in labeller.closed if labeller.slot[n].closed_step + CLOSE_TO_MOVE <= edge]
        if not eligible or queue_before >= CLOSED_QUEUE_DEPTH:
            return
        number = min(eligible, key=lambda n: (labeller.slot[n].closed_step, n))
        slot = labeller.slot[number]
        labeller.closed.remove(number)
        self.closed_queue.append((*slot.sums, slot.pair_number))
        labeller.release(number, edge)

    def drained(self):
        return not (self.port or self.readbacks or self.summaries or self.result
                    or self.divider or self.closed_queue or self.labeller.closed
                    or any(self.pipe))

    @property
    def counters(self):
        values = dict(self.counter)
        values["clusters_dropped"] = self.labeller.clusters_dropped
        return values


def simulate(lines, slots=8, drain=False):
    model = Tdu(slots)
    tags = []
    records = []

    # a tag word holds the outputs after its own edge, sampled before the next
    # line is driven, so a reset asserted by the next line does not clear it
    for line in lines:
        outputs = model.clock(*line)
        tags.append(outputs.tag_word())
        records.extend(outputs.records)

    # idle with det_ready until every record has left, appended to lines
    if drain:
        quiet = 0
        while quiet < 4:
            line = [1, 1, 0, 0, 0, 0, 0]
            lines.append(line)
            outputs = model.clock(*line)
            tags.append(outputs.tag_word())
            records.extend(outputs.records)
            quiet = quiet + 1 if model.drained() else 0
    return model, tags, records


def slice_pair_cycles(tags):
    starts = [i for i, word in enumerate(tags) if (word >> 46) & 1]
    return max((b - a for a, b in zip(starts, starts[1:])), default=0)


def latency_cycles(model):
    return model.frame_tags[0] - model.frame_captures[0] if model.frame_tags else 0
