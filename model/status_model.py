"""Reference model of the STATUS error bits, which release 1.1 clears by writing 1."""

from bisect import bisect_right
from itertools import product

ERROR_MASK = 0x7
ERROR_BITS = 3
STATUS_OFFSET = 0x10

# pclk cycles, from the interface specification
COPY_INTERVAL = 40
SNAPSHOT_INTERVAL = 40
READ_BOUND = COPY_INTERVAL + SNAPSHOT_INTERVAL

REGISTER_ACCESS = {
    0x00: "RW",
    0x04: "RW",
    0x08: "RW",
    0x0C: "RW",
    0x10: "RW1C",
    0x14: "RO",
    0x18: "RO",
    0x1C: "RO",
    0x20: "RO",
    0x24: "RO",
    0x28: "RO",
    0x2C: "RO",
    0x30: "RW",
    0x34: "RW",
    0x38: "WO",
}


def write_error(offset):
    return REGISTER_ACCESS.get(offset, "RO") == "RO"


def read_error(offset):
    return offset not in REGISTER_ACCESS


class StatusRegister:
    """The error bits event by event, with the copy loads, captures and snapshot refreshes given in order."""

    def __init__(self):
        self.pending = 0
        self.held = None
        self.bits = 0
        self.counters = [0] * ERROR_BITS
        self.snapshot_bits = 0
        self.snapshot_counters = [0] * ERROR_BITS
        self.core_in_reset = False
        self.apb_in_reset = False

    # Core side

    def error(self, bit):
        self._core_running()
        self.bits |= 1 << bit
        self.counters[bit] += 1

    def set_frames(self, enc_open, dec_open):
        self._core_running()
        self.bits = (self.bits & ERROR_MASK) | int(enc_open) << 3 | int(dec_open) << 4

    def capture(self, errors=()):
        self._core_running()
        if self.held is None:
            raise ValueError("no loaded copy to capture")
        self.bits &= ~self.held
        self.held = None

        # Same-cycle errors win over the clear
        for bit in errors:
            self.error(bit)

    # APB side

    def write(self, value):
        self._apb_running()
        self.pending |= value & ERROR_MASK

    def copy_load(self, write=None):
        self._apb_running()
        if self.held is not None:
            raise ValueError("the held copy has not been captured")
        self.held = self.pending
        self.pending = 0
        if write is not None:
            self.write(write)

    def refresh(self):
        self._core_running()
        self._apb_running()
        self.snapshot_bits = self.bits
        self.snapshot_counters = list(self.counters)

    def read(self):
        self._apb_running()
        return self.snapshot_bits

    def read_counter(self, bit):
        self._apb_running()
        return self.snapshot_counters[bit]

    # Resets

    def core_reset(self):
        self.core_in_reset = True
        self.bits = 0
        self.counters = [0] * ERROR_BITS
        self.held = None

    def core_reset_end(self):
        # A copy loaded while the core was in reset is never captured.
        self.core_in_reset = False
        self.held = None

    def apb_reset(self):
        self.apb_in_reset = True
        self.pending = 0
        self.snapshot_bits = 0
        self.snapshot_counters = [0] * ERROR_BITS

    def apb_reset_end(self):
        self.apb_in_reset = False

    def _core_running(self):
        if self.core_in_reset:
            raise ValueError("the core is in reset")

    def _apb_running(self):
        if self.apb_in_reset:
            raise ValueError("the APB side is in reset")


ZERO = "zero"


class StatusTimeline:
    """Errors, STATUS writes and resets at pclk cycles, and the error bits that a read may return.

    A reset is given as its first cycle and the first cycle after it. A clear is captured in some cycle k
    after its write and within the copy interval, before (k + 0.5) or after (k) that cycle's errors of its
    kind. A read returns the core's bits of one cycle within the snapshot interval. We time each bit's clears
    on their own, so the allowed set can be wider than the design's.
    """

    def __init__(self):
        self.errors = []
        self.writes = []
        self.core_resets = []
        self.apb_resets = []
        self.capture_cache = {}

    def error(self, time, bit):
        if _inside(self.core_resets, time):
            raise ValueError("no error is set while the core is in reset")
        self.errors.append((time, bit))

    def write(self, time, value):
        if _inside(self.apb_resets, time):
            raise ValueError("no APB access while the APB side is in reset")
        self.writes.append((time, value & ERROR_MASK))

    def core_reset(self, start, end):
        self.core_resets.append((start, end))
        self.capture_cache = {}

    def apb_reset(self, start, end):
        self.apb_resets.append((start, end))
        self.capture_cache = {}

    def allowed(self, time):
        if _inside(self.apb_resets, time):
            raise ValueError("no APB access while the APB side is in reset")

        # One snapshot holds all three bits, but each bit's clears are timed on their own
        values = set()
        for sample in self._samples(time):
            if sample == ZERO:
                values.add(0)
                continue
            choices = [self._core_values(sample, bit) for bit in range(ERROR_BITS)]
            values |= {sum(value << bit for bit, value in enumerate(bits)) for bits in product(*choices)}
        return values

    def allowed_bit(self, time, bit):
        return {value >> bit & 1 for value in self.allowed(time)}

    # Snapshot

    def _samples(self, time):
        if _inside(self.apb_resets, time):
            return {ZERO}

        # Not refreshed while the core is in reset
        core_reset = _containing(self.core_resets, time)
        if core_reset is not None:
            start = core_reset[0]
            samples = self._samples(start - 1)
            if any(first <= time and end > start for first, end in self.apb_resets):
                samples = samples | {ZERO}
            return samples

        ends = [end for start, end in self.core_resets + self.apb_resets if end <= time]
        latest = max(ends, default=None)
        if latest is None or time - latest >= SNAPSHOT_INTERVAL:
            return set(range(time - SNAPSHOT_INTERVAL, time + 1))
        return set(range(latest, time + 1)) | self._samples(latest - 1)

    # Core bits

    def _core_values(self, time, bit):
        if _inside(self.core_resets, time):
            return {0}
        since = max((end for start, end in self.core_resets if end <= time), default=None)
        errors = [moment for moment, kind in self.errors
                  if kind == bit and moment <= time and (since is None or moment >= since)]
        clears = [self._captures(moment) for moment, value in self.writes if value >> bit & 1 and moment < time]
        limit = time + 0.5

        values = set()
        if not errors or any(_any_within(options, max(errors), limit) for options in clears):
            values.add(0)
        if any(all(_any_outside(options, moment, limit) for options in clears) for moment in errors):
            values.add(1)
        return values

    def _captures(self, write_time):
        if write_time not in self.capture_cache:
            self.capture_cache[write_time] = self._capture_options(write_time)
        return self.capture_cache[write_time]

    def _capture_options(self, write_time):
        deadline = write_time + COPY_INTERVAL
        lost = False
        for start, end in sorted(self.core_resets):
            if start <= deadline and end > write_time:
                deadline = max(deadline, end + COPY_INTERVAL)
                lost = True
        if any(write_time < start <= deadline for start, end in self.apb_resets):
            lost = True

        moments = []
        for cycle in range(write_time + 1, deadline + 1):
            if not _inside(self.core_resets, cycle):
                moments += [cycle, cycle + 0.5]
        return lost, moments


def _inside(intervals, time):
    return _containing(intervals, time) is not None


def _containing(intervals, time):
    for start, end in intervals:
        if start <= time < end:
            return start, end
    return None


def _any_within(options, low, high):
    lost, moments = options
    index = bisect_right(moments, low)
    return index < len(moments) and moments[index] <= high


def _any_outside(options, low, high):
    lost, moments = options
    return lost or not moments or moments[0] <= low or moments[-1] > high
