"""Bit-exact reference model of the Shimoni-SE strain engine."""

from collections import namedtuple

WINDOW = 8
HALF_WINDOW = WINDOW // 2
LATENCY = 26 + HALF_WINDOW
SWEEP_BINS = 1024
LAST_BIN = SWEEP_BINS - 1

THRESHOLD_RESET = 0x40
SCALE_RESET = 0x30C

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
LEVEL_STEPS = (117690, 128342, 139958, 152625, 166439, 181503,
               197930, 215844, 235380, 256683, 279915)

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF

# Distance in cycles below which a read can meet the write of the previous
# sweep to the same bin (unwrap memory: read at 15, written at 20, plus one
# cycle in the hold register; trace memories: read at 1, written at 2).
UNWRAP_HAZARD = 7
TRACE_HAZARD = 2

OutputBeat = namedtuple("OutputBeat", "cycle input_cycle tlast data")


class Unpredictable(Exception):
    """The documents leave the outcome open, so no expectation can be given."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def unpack(data):
    return signed(data, 16), signed(data >> 16, 16)


def split_output(word):
    """Strain (signed) and quality of an output word."""
    return signed(word, 24), (word >> 24) & 0xFF


# Step 1
def conjugate_product(x, reference):
    xi, xq = x
    ri, rq = reference
    return xi * ri + xq * rq, xq * ri - xi * rq


# Step 2
def normalise(re, im):
    level = abs(re) | abs(im)
    e = max(level.bit_length() - 1, 0)
    if e >= 14:
        return re >> (e - 14), im >> (e - 14), e
    return re << (14 - e), im << (14 - e), e


# Step 3
def cordic(xn, yn):
    """Phase (2^16 per turn) and magnitude of a normalised vector."""
    if xn >= 0:
        x, y, z = xn << 2, yn << 2, 0
    else:
        x, y, z = -(xn << 2), -(yn << 2), 0x8000

    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = signed(x, 20), signed(y, 20), z & MASK16

    return z, x


def quality(e, magnitude):
    return min(255, 8 * e + sum(magnitude >= step for step in LEVEL_STEPS))


def measure(x, reference):
    """Phase and quality of x times the conjugate of reference (steps 1 to 3)."""
    xn, yn, e = normalise(*conjugate_product(x, reference))
    phase, magnitude = cordic(xn, yn)
    return phase, quality(e, magnitude)


# Step 5
def anchor(prediction, phase):
    return (prediction + signed(phase - prediction, 16)) & MASK24


# Step 8
def slope_sum(window):
    total = 0
    for p in range(HALF_WINDOW):
        difference = signed(window[WINDOW - 1 - p] - window[p], 24)
        total += (WINDOW - 1 - 2 * p) * difference
    return total


# Step 9
def scale_strain(total, scale):
    strain = (total * scale + (1 << 15)) >> 16
    return max(-(1 << 23), min((1 << 23) - 1, strain))


class Sweep:
    """One sweep as the input register saw it, with its sampled settings."""

    def __init__(self, cycle, threshold, scale, capture, baseline):
        self.start = cycle
        self.threshold = threshold
        self.scale = scale
        self.capture = capture
        self.baseline = baseline
        self.beats = []
        self.words = []
        self.error = None

        # good beats, always bins 0 to len(phase) - 1
        self.phase = []
        self.quality = []

        # range recursion of steps 4 and 6
        self.used_increment = 0
        self.stored_before = None

    @property
    def measured(self):
        return self.baseline and not self.capture

    @property
    def good(self):
        return len(self.phase)

    def output_word(self, k):
        if not self.measured:
            return 0
        if k < HALF_WINDOW - 1 or k > LAST_BIN - HALF_WINDOW:
            return 0
        first = k - HALF_WINDOW + 1
        if first + WINDOW > self.good:
            return 0

        window = self.phase[first:first + WINDOW]
        qualities = self.quality[first:first + WINDOW]
        if None in window or None in qualities:
            raise Unpredictable(
                f"output of bin {k} of the sweep at cycle {self.start} "
                "depends on memory content that no capture has written")
        strain = scale_strain(slope_sum(window), self.scale)
        return (min(qualities) << 24) | (strain & MASK24)


class Engine:
    """Cycle-by-cycle model of the core seen from its ports.

    Call clock() once for every rising edge of clk. configure() and
    request_capture() give the settings shadow and the synchronised capture
    request as the core sees them from that edge on. Memory words that no
    capture has written are None, and an output that depends on one raises
    Unpredictable instead of giving a value.
    """

    def __init__(self):
        self.cycle = -1
        self.base = [None] * SWEEP_BINS
        self.previous = [None] * SWEEP_BINS
        self.unwrap = [None] * SWEEP_BINS
        self.trace_written = [-SWEEP_BINS] * SWEEP_BINS
        self.unwrap_written = [-SWEEP_BINS] * SWEEP_BINS

        self.threshold = THRESHOLD_RESET
        self.scale = SCALE_RESET
        self.capture_requested = False

        self.reset_low = False
        self.release_cycle = None
        self.release_delay = 2
        self.dropping = True
        self.baseline_valid = False
        self.sweep_count = 0
        self.sweep = None
        self.next_bin = 0

        self.sweeps = []
        self.outputs = []
        self.events = []

    # inputs from the register side
    def configure(self, threshold, scale):
        self.threshold = threshold & 0xFF
        self.scale = scale & MASK16

    def request_capture(self, level):
        self.capture_requested = bool(level)

    # one rising edge of clk
    def clock(self, rst_n=1, tvalid=0, tlast=0, data=0, test_mode=0):
        self.cycle += 1
        cycle = self.cycle

        if not rst_n:
            if not self.reset_low:
                self.assert_reset(cycle)
            return
        if self.reset_low:
            self.reset_low = False
            self.release_cycle = cycle
            self.release_delay = 0 if test_mode else 2
            self.events.append((cycle, "core_release", None))

        # The internal reset is released at the second edge after rst_n
        # rises, and beats at those two edges are ignored. A TLAST on the two
        # edges after could end dropping or not, depending on the edge at
        # which the synchroniser opens. In test mode the pin drives the flops
        # and the first edge after the rise already sees the core running.
        since_release = cycle - self.release_cycle if self.release_cycle is not None else 99
        delay = self.release_delay
        if delay and delay <= since_release < delay + 2 and tvalid and tlast:
            raise Unpredictable(f"TLAST at cycle {cycle}, too close to the core reset release")
        if since_release < delay:
            return

        if not tvalid:
            self.check_gap(cycle)
            return
        if self.dropping:
            if tlast:
                self.dropping = False
            return

        self.accept(cycle, bool(tlast), unpack(data))

    def assert_reset(self, cycle):
        self.reset_low = True
        if self.sweep is not None:
            self.close_sweep()
        while self.outputs and self.outputs[-1].cycle >= cycle:
            self.outputs.pop()

        # Writes in flight are lost and a capture is needed before any
        # output can be non-zero again, so every memory word becomes unknown.
        self.base = [None] * SWEEP_BINS
        self.previous = [None] * SWEEP_BINS
        self.unwrap = [None] * SWEEP_BINS

        self.threshold = THRESHOLD_RESET
        self.scale = SCALE_RESET
        self.dropping = True
        self.baseline_valid = False
        self.sweep_count = 0
        self.next_bin = 0
        self.events.append((cycle, "core_reset", None))

    # stream contract
    def check_gap(self, cycle):
        sweep = self.sweep
        if sweep is not None and sweep.error is None and self.next_bin <= LAST_BIN:
            sweep.error = "gap"
            self.events.append((cycle, "gap_error", self.next_bin - 1))

    def accept(self, cycle, tlast, x):
        if self.sweep is None:
            self.start_sweep(cycle)
        sweep = self.sweep
        k = self.next_bin

        if sweep.error is None and (k > LAST_BIN or (tlast and k != LAST_BIN)):
            sweep.error = "length"
            self.events.append((cycle, "length_error", k))
        if sweep.error is None:
            self.process(sweep, k, x, cycle)
        sweep.beats.append((cycle, k, tlast))

        if not tlast:
            self.next_bin += 1
            return

        self.sweep_count = (self.sweep_count + 1) & MASK16
        self.events.append((cycle, "tlast", self.sweep_count))
        if sweep.capture and sweep.error is None:
            # The acknowledge holds off a second capture until the request
            # has fallen, so a finished capture consumes the request.
            self.baseline_valid = True
            self.capture_requested = False
            self.events.append((cycle, "capture_done", None))
        self.close_sweep()
        self.next_bin = 0

    def start_sweep(self, cycle):
        # Stages load their own copy of the settings when bin 0 reaches them,
        # so a sweep shorter than the pipeline can see the next sweep's copy.
        for earlier in reversed(self.sweeps):
            if cycle - earlier.start >= LATENCY:
                break
            if earlier.good and (earlier.threshold, earlier.scale) != (self.threshold, self.scale):
                raise Unpredictable(
                    f"settings change between the sweeps at cycles {earlier.start} and {cycle}")

        capture = self.capture_requested
        sweep = Sweep(cycle, self.threshold, self.scale, capture, self.baseline_valid)
        if capture:
            self.baseline_valid = False
            self.events.append((cycle, "capture_start", None))
        self.sweep = sweep
        self.sweeps.append(sweep)

    def close_sweep(self):
        sweep = self.sweep
        for cycle, k, tlast in sweep.beats:
            word = sweep.output_word(k)
            sweep.words.append(word)
            self.outputs.append(OutputBeat(cycle + LATENCY, cycle, tlast, word))
        self.sweep = None

    # memories
    def read(self, memory, written, k, cycle, hazard):
        if cycle - written[k] <= hazard:
            return None
        return memory[k]

    def process(self, sweep, k, x, cycle):
        base = self.read(self.base, self.trace_written, k, cycle, TRACE_HAZARD)
        previous = self.read(self.previous, self.trace_written, k, cycle, TRACE_HAZARD)
        stored = self.read(self.unwrap, self.unwrap_written, k, cycle, UNWRAP_HAZARD)

        # capture sweep
        if sweep.capture:
            self.base[k] = x
            self.previous[k] = x
            self.unwrap[k] = (0, 255)
            self.trace_written[k] = cycle
            self.unwrap_written[k] = cycle
            sweep.phase.append(0)
            sweep.quality.append(255)
            return

        phase, q = self.unwrap_bin(sweep, k, x, base, previous, stored)

        # step 7
        self.previous[k] = x
        self.unwrap[k] = None if phase is None else (phase, q)
        self.trace_written[k] = cycle
        self.unwrap_written[k] = cycle
        sweep.phase.append(phase)
        sweep.quality.append(q)

    def unwrap_bin(self, sweep, k, x, base, previous, stored):
        """Steps 1 to 6 for good beat k of a measured sweep: U'[k] and q."""
        known = base is not None and previous is not None and stored is not None
        if k > 0:
            known = known and sweep.phase[-1] is not None and sweep.stored_before is not None
        if not known:
            sweep.stored_before = None
            return None, None

        phase_b, q = measure(x, base)
        increment, _ = measure(x, previous)
        increment = signed(increment, 16)
        stored_phase, stored_quality = stored

        # step 4
        faded = q < sweep.threshold
        faded_before = stored_quality < sweep.threshold
        used = self.select_increment(increment, faded, faded_before, sweep.used_increment)
        prediction = (stored_phase + used) & MASK24

        # steps 5 and 6
        if not faded:
            phase = anchor(prediction, phase_b)
        elif k > 0:
            phase = (sweep.phase[-1] + stored_phase - sweep.stored_before) & MASK24
        else:
            phase = stored_phase

        sweep.used_increment = used
        sweep.stored_before = stored_phase
        return phase, q

    def select_increment(self, increment, faded, faded_before, used_before):
        if not faded and not faded_before:
            return increment
        return used_before

    # self-check support
    def idle(self, count, rst_n=1, test_mode=0):
        for _ in range(count):
            self.clock(rst_n, test_mode=test_mode)

    def feed(self, samples, tlast=True, test_mode=0):
        """Beats on consecutive cycles, TLAST on the last one if tlast."""
        for n, (i, q) in enumerate(samples):
            self.clock(1, 1, int(tlast and n == len(samples) - 1), pack(i, q), test_mode)
        return self.sweeps[-1] if self.sweeps else None

    def finish(self):
        if self.sweep is not None:
            self.close_sweep()
        return self.outputs
