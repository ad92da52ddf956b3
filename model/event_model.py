#!/usr/bin/env python3
import argparse
import sys

STAMPS = 4096
QUEUE_DEPTH = 16
FRAME_WORDS = 1024
SLOTS = 4
LEAST_RATE = 990

NO_FRAME = 1 << 12
OVERFLOW = 1 << 13
LOST = 1 << 14
BUNCH_RESET = 1 << 15


class Frame:
    def __init__(self, index, first, opened, rise, lengths):
        self.index = index
        self.first = first
        self.last = first
        self.opened = opened
        self.rise = rise
        self.lengths = lengths
        self.length = lengths[0]
        self.words = []
        self.closed = False
        self.dead = False
        self.expired_before = 0
        self.test_mode = False

    def covers(self, stamp):
        return (stamp - self.first) % STAMPS <= (self.last - self.first) % STAMPS

    def by_double_column(self):
        columns = {}
        for word in self.words:
            columns.setdefault(word >> 25, []).append(word)
        return columns

    def name(self):
        return f"frame {self.index} (stamps {self.first} to {self.last}, {len(self.words)} words)"


class Trigger:
    def __init__(self, stamp, cycle, frame, other, may_drop):
        self.stamp = stamp
        self.cycle = cycle
        self.frame = frame
        self.other = other
        self.may_drop = may_drop


class Setting:
    def __init__(self, length=8, spacing=0, latency=400):
        self.length = length
        self.spacing = spacing
        self.latency = latency


def effective_length(length):
    return max(length, 1)


class Model:
    def __init__(self):
        self.faults = []
        self.cycle = 0
        self.anchor = None
        self.in_reset = True
        self.synchronized = False
        self.active = Setting()
        self.others = []
        self.settle = 0
        self.frames = []
        self.open_frame = None
        self.last_rise = None
        self.expected = []
        self.lost_pending = False
        self.drops = 0
        self.overflows = 0
        self.events = 0
        self.events_total = 0
        self.triggers = 0
        self.outcomes = []
        self.link_seen = True
        self.head_left = False
        self.test_mode = False
        self.left_out = set()
        self.bunch_resets = []

    def fault(self, text):
        self.faults.append(f"cycle {self.cycle}: {text}")

    # crossings: phase 0 is the first cycle of a crossing
    def crossing(self, cycle):
        anchor_cycle, bunch, free = self.anchor
        passed = (cycle - anchor_cycle) // 2
        return (cycle - anchor_cycle) % 2, (bunch + passed) % STAMPS, free + passed

    def bunch_reset(self, cycle):
        phase, _, free = self.crossing(cycle)
        self.anchor = (cycle, 0, free if phase == 0 else free + 1)
        if not self.in_reset:
            self.synchronized = True
            self.bunch_resets.append(cycle)

    def settling(self):
        return self.cycle <= self.settle

    def candidates(self):
        return [self.active] + (self.others if self.settling() else [])

    def latencies(self):
        return {setting.latency for setting in self.candidates()}

    def expiry(self, frame, free, latencies=None):
        states = {2 if free - frame.opened > frame.length + latency else 0 for latency in latencies or self.latencies()}
        state = states.pop() if len(states) == 1 else 1
        return max(state, frame.expired_before)

    def live_frames(self):
        return [frame for frame in self.frames if not frame.dead]

    def reset(self, asserted):
        if asserted:
            self.in_reset = True
            for frame in self.frames:
                frame.dead = True
            self.open_frame = None
            self.last_rise = None
            self.expected = []
            self.lost_pending = False
            self.head_left = False
            self.synchronized = False
            self.drops = 0
            self.overflows = 0
            self.events = 0
            self.bunch_resets = []
        else:
            self.in_reset = False

    def configure(self, setting, settle, cause):
        if cause == "reload":
            self.active = setting
            self.others = []
            self.settle = 0
            return
        # a frame that expired under a shorter latency before the change stays expired, and one that would
        # have expired while the change settles may be either
        _, _, free = self.crossing(self.cycle)
        later = free + (settle - self.cycle) // 2 + 1
        for frame in self.live_frames():
            for latency in self.latencies():
                now = self.expiry(frame, free, {latency})
                if now == 0 and self.expiry(frame, later, {latency}) == 2:
                    now = 1
                frame.expired_before = max(frame.expired_before, now)
        if not self.settling():
            self.others = []
        self.others.append(self.active)
        self.active = setting
        self.settle = settle

    def held_slots(self, free):
        return sum(frame is self.open_frame or self.expiry(frame, free) == 0 for frame in self.live_frames())

    def strobe(self, high):
        phase, bunch, free = self.crossing(self.cycle)
        if high:
            if phase != 0:
                self.fault("strobe rose in the second cycle of a crossing")
            if not self.synchronized:
                self.fault("strobe rose before the first bunch reset after rst_n")
            if self.last_rise is not None:
                gap = free - self.last_rise
                if gap < min(setting.spacing for setting in self.candidates()):
                    self.fault(f"strobe rose {gap} crossings after the last rise")
            if self.held_slots(free) >= SLOTS:
                self.fault("strobe rose while all four slots were held")
            lengths = [effective_length(setting.length) for setting in self.candidates()]
            frame = Frame(len(self.frames), bunch, free, self.cycle, lengths)
            frame.test_mode = self.test_mode
            self.frames.append(frame)
            self.open_frame = frame
            self.last_rise = free
        elif self.open_frame is not None:
            frame = self.open_frame
            cycles = self.cycle - frame.rise
            if cycles not in [2 * length for length in frame.lengths]:
                self.fault(f"strobe was high for {cycles} cycles, expected {2 * frame.lengths[0]}")
            else:
                frame.length = cycles // 2
            frame.closed = True
            self.open_frame = None

    # A frame opens only once the previous one is complete, so test mode can reach the fetch of the
    # newest frame alone. Its fetch end is not traced, which may also mark a frame already complete.
    def set_test_mode(self, high):
        self.test_mode = high
        if high and self.frames and not self.frames[-1].dead:
            self.frames[-1].test_mode = True

    def frame_words(self, words):
        frame = self.frames[-1]
        frame.words.extend(words)
        if len(frame.words) > FRAME_WORDS and len(frame.words) - len(words) <= FRAME_WORDS:
            self.overflows += 1

    def advance(self):
        phase, bunch, _ = self.crossing(self.cycle)
        if self.open_frame is not None and phase == 0:
            self.open_frame.last = bunch

    def trigger(self, stamp):
        _, _, free = self.crossing(self.cycle)
        self.triggers += 1
        definite, maybe = [], []
        for frame in self.live_frames():
            if frame.covers(stamp):
                state = self.expiry(frame, free)
                if state == 0:
                    definite.append(frame)
                elif state == 1:
                    maybe.append(frame)
        if definite:
            frame, other = definite[0], (definite[1:] + maybe + [None])[0]
        elif maybe:
            frame, other = maybe[0], "none"
        else:
            frame, other = None, None
        # a trigger leaves the queue when its last read is issued, which the link shows by the last word or,
        # for an event without words, by its header; until then it may hold a place
        queued = len(self.expected) - int(self.head_left)
        self.expected.append(Trigger(stamp, self.cycle, frame, other, queued >= QUEUE_DEPTH and self.link_seen))

    # header 1 is loaded at the edge that takes header 0, in the event's start cycle, and carries every bunch
    # reset since the previous load, its own edge included
    def event(self, start, header0, header1, header2, trailer, words):
        self.events_total += 1
        bunch_reset = any(cycle <= start for cycle in self.bunch_resets)
        self.bunch_resets = [cycle for cycle in self.bunch_resets if cycle > start]
        while self.expected and self.expected[0].may_drop and self.expected[0].stamp != header0 & 0xFFF:
            self.expected.pop(0)
            self.drops += 1
            self.lost_pending = True
        if not self.expected:
            self.fault(f"event for stamp {header0 & 0xFFF} with no trigger waiting")
            return
        entry = self.expected.pop(0)
        self.head_left = False
        lost, self.lost_pending = self.lost_pending, False
        number = self.events
        self.events += 1
        label = f"event {number} for stamp {entry.stamp}"
        if header0 != 0x8000 | entry.stamp:
            self.fault(f"{label}: header 0 is {header0:04x}")
            return
        allowed = [entry.frame] + ([] if entry.other is None else [None if entry.other == "none" else entry.other])
        if header1 & NO_FRAME:
            outcome = None
        else:
            outcome = next((frame for frame in allowed if frame is not None and frame.first == header1 & 0xFFF), "none")
        if outcome == "none" or outcome not in allowed:
            names = " or ".join("no frame" if frame is None else frame.name() for frame in allowed)
            self.fault(f"{label}: header 1 is {header1:04x}, expected {names}")
            return
        self.outcomes.append(outcome)
        total = len(outcome.words) if outcome else 0
        overflow = total > FRAME_WORDS
        count = min(total, FRAME_WORDS)
        flags = (NO_FRAME if outcome is None else 0) | (OVERFLOW if overflow else 0) | (LOST if lost else 0)
        flags |= BUNCH_RESET if bunch_reset else 0
        first = outcome.first if outcome else 0
        if header1 != flags | first:
            self.fault(f"{label}: header 1 is {header1:04x}, expected {flags | first:04x}")
        if header2 != count:
            self.fault(f"{label}: count is {header2}, expected {count}")
        if len(words) != header2:
            self.fault(f"{label}: {len(words)} words follow a count of {header2}")
        expected = outcome.by_double_column() if outcome else {}
        sent = {}
        for word in words:
            sent.setdefault(word >> 25, []).append(word)
        # test mode is not functional operation, so the words of a frame fetched in it are not predicted
        if outcome is not None and outcome.test_mode:
            self.left_out.add(outcome.index)
        else:
            for column, got in sent.items():
                want = expected.get(column, [])
                if got != want[:len(got)]:
                    self.fault(f"{label}: double-column {column} sent words out of order or not in the frame")
        if not overflow:
            for column, want in expected.items():
                if len(sent.get(column, [])) != len(want):
                    self.fault(f"{label}: double-column {column} sent {len(sent.get(column, []))} of {len(want)} words")
        if trailer != 0xC000 | (number % STAMPS):
            self.fault(f"{label}: trailer is {trailer:04x}, expected {0xC000 | (number % STAMPS):04x}")

    def resolve_drops(self):
        while self.expected and self.expected[0].may_drop:
            self.expected.pop(0)
            self.drops += 1
            self.lost_pending = True

    def status(self, drops, overflows, events, synchronized):
        if all(entry.may_drop for entry in self.expected):
            self.resolve_drops()
        want = (self.drops, self.overflows, self.events % 65536, int(self.synchronized))
        if (drops, overflows, events, synchronized) != want:
            self.fault(f"status reads {drops} {overflows} {events} {synchronized}, expected {' '.join(map(str, want))}")

    def rate(self, halfwords, span, least):
        figure = 1000.0 * halfwords / span
        if figure < LEAST_RATE or least < LEAST_RATE:
            self.fault(f"link carried {figure:.1f} half-words per 1000 cycles, least {least} in a window")

    def finish(self):
        self.resolve_drops()
        if self.expected:
            self.fault(f"{len(self.expected)} triggers got no event, the first for stamp {self.expected[0].stamp}")


def read_trace(lines):
    records = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != "TRACE":
            continue
        if len(fields) < 3 or not fields[1].isdigit():
            raise ValueError(f"line {number} is not a trace line: {line.strip()}")
        records.append((int(fields[1]), fields[2], fields[3:], number))
    return records


def replay(records, with_events=True):
    model = Model()
    model.link_seen = with_events
    pending = None
    order = {"origin": 0, "reset": 1, "ring_reset": 1, "test_mode": 1, "config": 2, "bunch_reset": 3, "event": 4,
             "event_words": 5, "head_left": 6, "trigger": 7, "strobe": 8, "words": 9, "rate": 10, "status": 11}
    records.sort(key=lambda record: (record[0], order.get(record[1], 11), record[3]))
    done = None
    for cycle, kind, values, number in records:
        if kind not in order:
            raise ValueError(f"line {number}: unknown trace record {kind}")
        if kind != "event_words" and pending is not None:
            model.event(*pending)
            pending = None
        if kind == "origin":
            model.anchor = (cycle, 0, 0)
            done = cycle - 1
        if model.anchor is None:
            raise ValueError(f"line {number}: trace has no origin line before it")
        for step in range(done + 1, cycle):
            model.cycle = step
            model.advance()
        done = max(done, cycle - 1)
        model.cycle = cycle
        if kind == "reset":
            model.reset(values[0] == "1")
        elif kind == "test_mode":
            if values[0] not in ("0", "1"):
                raise ValueError(f"line {number}: test_mode is {values[0]}")
            model.set_test_mode(values[0] == "1")
        elif kind == "config":
            setting = Setting(int(values[0]), int(values[1]), int(values[2]))
            model.configure(setting, int(values[3]), values[5])
        elif kind == "bunch_reset":
            model.bunch_reset(cycle)
        elif kind == "trigger":
            model.trigger(int(values[0]))
        elif kind == "strobe":
            model.strobe(values[0] == "1")
        elif kind == "words":
            model.frame_words([int(value, 16) for value in values])
        elif kind == "event":
            pending = (int(values[0]), int(values[1], 16), int(values[2], 16), int(values[3], 16), int(values[4], 16), [])
        elif kind == "event_words":
            pending[5].extend(int(value, 16) for value in values)
        elif kind == "head_left":
            model.head_left = True
        elif kind == "rate":
            model.rate(int(values[0]), int(values[1]), int(values[2]))
        elif kind == "status":
            model.status(*(int(value) for value in values))
    if pending is not None:
        model.event(*pending)
    if with_events:
        model.finish()
    return model


def describe(model):
    for entry in model.expected:
        frame = entry.frame
        words = len(frame.words) if frame else 0
        flags = []
        if frame is None:
            flags.append("no_frame")
        if words > FRAME_WORDS:
            flags.append("overflow")
        if entry.may_drop:
            flags.append("(may be dropped at a full queue)")
        first = frame.first if frame else 0
        text = f"stamp {entry.stamp}: first {first}, {min(words, FRAME_WORDS)} words"
        if flags:
            text += ", " + " ".join(flags)
        if entry.other is not None:
            text += " (on the expiry boundary: may also be " + ("no frame" if entry.other == "none" else entry.other.name()) + ")"
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Expected events of the periphery for a bench trace, checked "
                                                 "against the events the trace shows.")
    parser.add_argument("trace", nargs="?", help="trace file (default: standard input)")
    parser.add_argument("--expect", action="store_true", help="print the expected outcome of each trigger instead")
    parser.add_argument("--test-mode-frames", type=int, default=0, metavar="N",
                        help="frames read out after a fetch in test mode, left out of the order check (default 0)")
    arguments = parser.parse_args()
    stream = open(arguments.trace) if arguments.trace else sys.stdin
    try:
        records = read_trace(stream)
    except ValueError as problem:
        print(f"event model: {problem}")
        return 2
    if not records:
        print("event model: the trace is empty")
        return 2
    if arguments.expect:
        records = [record for record in records if record[1] not in ("event", "event_words", "status", "rate")]
        model = replay(records, with_events=False)
        describe(model)
        return 0
    try:
        model = replay(records)
    except (ValueError, IndexError) as problem:
        print(f"event model: cannot read the trace: {problem}")
        return 2
    if len(model.left_out) != arguments.test_mode_frames:
        model.faults.append(f"frames read out after a fetch in test mode: {len(model.left_out)}, "
                            f"expected {arguments.test_mode_frames}")
    for text in model.faults[:20]:
        print(f"event model: {text}")
    frames = sum(1 for outcome in model.outcomes if outcome is not None)
    print(f"event model: {model.triggers} triggers, {model.events_total} events ({frames} with a frame), "
          f"{len(model.frames)} frames ({len(model.left_out)} left out in test mode), "
          f"{len(model.faults)} disagreements")
    return 1 if model.faults else 0


if __name__ == "__main__":
    sys.exit(main())
