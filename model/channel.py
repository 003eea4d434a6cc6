"""Bit-exact and cycle-exact reference model of the track channel."""

from dataclasses import dataclass
from fractions import Fraction

CONTROL_RESET = 0x9D43
GAIN_RESET = 256
NOMINAL_RESET = 64888
REL_WINDOW = 20

# loop filter arithmetic
SCALE_ROUNDING = True
INTEG_LIMIT = 511

# datapath clock gate and register addresses
IDLE_LIMIT = 64
CONTROL_ADDRESS = 0x0
GAIN_ADDRESS = 0x1
NOMINAL_ADDRESS = 0x2

POSITIONS = 24
POSITION_MASK = (1 << POSITIONS) - 1
DECISION_TAP = 8
OUTPUT_TAP = POSITIONS - 1
INTERPOLANT_DELAY = 10
ERASURE_STAGES = 28
METRIC_MODULUS = 4096
TARGET_LEVELS = (-4, -2, 0, 2, 4)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return clamp(value, -128, 127)


def sat12(value):
    return clamp(value, -2048, 2047)


def scale(error, shift):
    # Python's >> on int is arithmetic and rounds toward minus infinity. Half an LSB is added
    # first, because the bare shift walks the integrator down while the loop slips. Clearing
    # SCALE_ROUNDING gives the floor of the first design, for the loop check only.
    if SCALE_ROUNDING:
        return ((error << 8) + ((1 << shift) >> 1)) >> shift
    return (error << 8) >> shift


def round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return int(magnitude) if value >= 0 else -int(magnitude)


def lagrange_coefficients(mu):
    t = Fraction(mu, 32)
    weights = (
        -t * (t - 1) * (t - 2) / 6,
        (t + 1) * (t - 1) * (t - 2) / 2,
        -(t + 1) * t * (t - 2) / 2,
        (t + 1) * t * (t - 1) / 6,
    )
    return tuple(round_half_away(64 * weight) for weight in weights)


COEFFICIENTS = tuple(lagrange_coefficients(mu) for mu in range(32))


@dataclass(frozen=True)
class Control:
    timing_loop: bool = True
    gain_loop: bool = True
    kp: int = 4
    ki: int = 13
    kg: int = 9
    track_off: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(bool(word & 1), bool(word & 2), (word >> 4) & 15, (word >> 8) & 15, (word >> 12) & 15,
                   bool(word & 4))

    def word(self):
        return (int(self.timing_loop) | int(self.gain_loop) << 1 | int(self.track_off) << 2 | self.kp << 4
                | self.ki << 8 | self.kg << 12)


def _trellis():
    table = []
    for state in range(8):
        bit = state >> 2
        newer = 2 * ((state >> 1) & 1) - 1
        older = 2 * (state & 1) - 1
        branches = []
        for oldest in (0, 1):
            predecessor = 2 * (state & 3) + oldest
            level = (2 * bit - 1) + newer - older - (2 * oldest - 1)
            branches.append((predecessor, TARGET_LEVELS.index(level)))
        table.append((bit, branches[0], branches[1]))
    return tuple(table)


TRELLIS = _trellis()


class Detector:
    """Eight-state soft-output Viterbi detector with register-exchange survivors."""

    def __init__(self, rel_window=REL_WINDOW):
        if not 1 <= rel_window <= POSITIONS:
            raise ValueError("rel_window out of range")
        self.window_mask = ((1 << rel_window) - 1) & ~1 & POSITION_MASK
        self.metrics = [0] * 8
        self.decisions = [0] * 8
        self.reliabilities = [[0] * POSITIONS for _ in range(8)]
        self.valid = 0
        self.lines = [None] * POSITIONS

    def step(self, valid, errors, cost0, cost1, line):
        if not valid:
            self.decisions = [(row << 1) & POSITION_MASK for row in self.decisions]
            self.reliabilities = [[0] + row[:-1] for row in self.reliabilities]
            self.valid = (self.valid << 1) & POSITION_MASK
            self.lines = [None] + self.lines[:-1]
            return

        metrics = self.metrics
        decisions = self.decisions
        reliabilities = self.reliabilities
        next_metrics = [0] * 8
        next_decisions = [0] * 8
        next_reliabilities = [None] * 8
        for state, (bit, (predecessor0, level0), (predecessor1, level1)) in enumerate(TRELLIS):
            cost = cost1 if bit else cost0
            metric0 = (metrics[predecessor0] + errors[level0] + cost) % METRIC_MODULUS
            metric1 = (metrics[predecessor1] + errors[level1] + cost) % METRIC_MODULUS
            difference = (metric1 - metric0) % METRIC_MODULUS
            if difference >= METRIC_MODULUS // 2:
                winner, loser, next_metrics[state] = predecessor1, predecessor0, metric1
                difference -= METRIC_MODULUS
            else:
                winner, loser, next_metrics[state] = predecessor0, predecessor1, metric0
            delta = min(abs(difference), 31)

            winner_row = decisions[winner]
            next_decisions[state] = ((winner_row << 1) & POSITION_MASK) | bit
            row = [31] + reliabilities[winner][:-1]
            differing = ((winner_row ^ decisions[loser]) << 1) & self.window_mask
            while differing:
                lowest = differing & -differing
                position = lowest.bit_length() - 1
                if row[position] > delta:
                    row[position] = delta
                differing ^= lowest
            next_reliabilities[state] = row

        self.metrics = next_metrics
        self.decisions = next_decisions
        self.reliabilities = next_reliabilities
        self.valid = ((self.valid << 1) & POSITION_MASK) | 1
        self.lines = [line] + self.lines[:-1]

    def entry(self, position):
        valid = (self.valid >> position) & 1
        bit = (self.decisions[0] >> position) & 1
        return valid, bit, self.reliabilities[0][position], self.lines[position]


class Datapath:
    """Interpolator, detector, error detectors and loops, stepped one clock edge at a time.

    The live channel feeds raw samples through the input register and gain stage. The
    re-timing engine sets gain_stage=False and feeds gain-corrected samples straight into
    the x0 register, with the loop state loaded by load(). With free_running, which is the
    live channel's default, the phase accumulator also advances in cycles without a valid x0,
    and each carry of such a cycle leaves the soft-output register as an erasure.
    """

    def __init__(self, control=Control(), nominal=NOMINAL_RESET, gain=GAIN_RESET,
                 rel_window=REL_WINDOW, gain_stage=True, record=False, free_running=None):
        self.control = control
        self.nominal = nominal
        self.gain_stage = gain_stage
        self.free_running = gain_stage if free_running is None else free_running
        self.record = record
        self.interpolants = []
        self.lost = []

        # input register and gain stage
        self.input_sample, self.input_valid, self.input_line = 0, 0, None
        self.product, self.product_valid, self.product_line = 0, 0, None
        self.x0, self.x0_valid, self.x0_line = 0, 0, None
        self.gain_accumulator = gain * 64

        # window, phase accumulator, interpolator
        self.window = [0, 0, 0]
        self.window_lines = [None, None, None]
        self.acc = 0
        self.symbols = 0
        self.adv = nominal
        self.stage4 = ((0, 0, 0, 0), (0, 0, 0, 0), 0, None)
        self.stage5 = ((0, 0, 0, 0), 0, None)
        self.interpolant, self.interpolant_valid, self.interpolant_line = 0, 0, None

        # branch metrics and detector
        self.stage7 = (0, (0,) * 5, 0, 0, None)
        self.detector = Detector(rel_window)
        self.delayed = [0] * INTERPOLANT_DELAY

        # error detectors and loop filter
        self.history = [0, 0, 0]
        self.previous_interpolant = 0
        self.previous_level = 0
        self.timing_error, self.gain_error, self.error_valid = 0, 0, 0
        self.integ = 0

        # erasure delay line, one entry a stage, holding the line of each lost symbol
        self.erasure_lines = [None] * ERASURE_STAGES

        # output registers
        self.soft, self.soft_valid, self.soft_line, self.soft_erasure = 0, 0, None, False
        self.buffer_tap = (0, 0, 0, 0, 0, None)

    @property
    def gain(self):
        return self.gain_accumulator >> 6

    @property
    def erasure_pending(self):
        return any(line is not None for line in self.erasure_lines)

    def load(self, acc, integ):
        self.acc = acc
        self.integ = integ
        self.adv = clamp(self.nominal + integ, 0, 65535)

    def step(self, sample, valid, line=None, prior=0, gain_write=None, hold_phase=False, lost_line=None):
        """One rising edge. sample/valid/line are the values on the inputs in this cycle;
        prior is the prior of the interpolant that forms its branch metrics in this cycle;
        gain_write is a gain that a register write loads at this edge, and hold_phase keeps a
        free-running accumulator still at it. lost_line tags an erasure from this cycle's carry
        with the line whose sample would have been x0 now."""
        control = self.control

        # stage 1 to 3: input register, gain product, round and saturate
        if self.gain_stage:
            next_input = (sample, valid, line)
            next_product = (self.input_sample * self.gain, self.input_valid, self.input_line)
            next_x0 = (sat8((self.product + 128) >> 8), self.product_valid, self.product_line)
        else:
            next_x0 = (sample, valid, line)

        # stage 4: window, phase accumulator and coefficient select
        x3, x2, x1 = self.window[2], self.window[1], self.window[0]
        next_window, next_window_lines = self.window, self.window_lines
        next_acc, next_symbols = self.acc, self.symbols
        next_stage4 = (self.stage4[0], self.stage4[1], 0, None)
        lost = None
        if self.x0_valid:
            next_window = [self.x0, x1, x2]
            next_window_lines = [self.x0_line] + self.window_lines[:2]
            total = self.acc + self.adv
            next_acc = total & 0xFFFF
            carry = total >> 16
            next_symbols = (self.symbols + carry) & 0xFFFF
            if carry:
                mu = ~(total >> 11) & 31
                next_stage4 = (COEFFICIENTS[mu], (x3, x2, x1, self.x0), 1, self.x0_line)
                if self.record:
                    self.interpolants.append((self.x0_line, self.window_lines[0], self.window_lines[1], mu,
                                              self.integ, self.gain))
        elif self.free_running and not hold_phase:
            # the ADC runs on in a dropout: the phase moves, and a symbol instant passed over is an erasure
            total = self.acc + self.adv
            next_acc = total & 0xFFFF
            if total >> 16:
                lost = lost_line
                if self.record:
                    self.lost.append((lost_line, ~(total >> 11) & 31))
        next_tap = (self.x0, self.x0_valid, self.acc, self.integ, self.symbols, self.x0_line)

        # stage 5 and 6: products and sum
        coefficients, taps, stage4_valid, stage4_line = self.stage4
        next_stage5 = (tuple(c * x for c, x in zip(coefficients, taps)), stage4_valid, stage4_line)
        products, stage5_valid, stage5_line = self.stage5
        next_interpolant = (sat8((sum(products) + 32) >> 6), stage5_valid, stage5_line)

        # stage 7: branch metrics and prior costs
        y = self.interpolant
        if self.interpolant_valid:
            errors = tuple(abs(y - 16 * level) for level in TARGET_LEVELS)
            next_stage7 = (1, errors, max(0, prior), max(0, -prior), self.interpolant_line)
        else:
            next_stage7 = (0, self.stage7[1], 0, 0, None)

        # stage 17: timing and gain error from survivor position 8
        tap_valid, tap_bit, _, _ = self.detector.entry(DECISION_TAP)
        delayed_y = self.delayed[-1]
        next_history = self.history
        next_previous = (self.previous_interpolant, self.previous_level)
        next_errors = (self.timing_error, self.gain_error, 0)
        if tap_valid:
            symbols = [2 * tap_bit - 1] + [2 * bit - 1 for bit in self.history]
            level = symbols[0] + symbols[1] - symbols[2] - symbols[3]
            timing_error = self.previous_interpolant * level - delayed_y * self.previous_level
            gain_error = sat12((delayed_y - 16 * level) * level)
            next_errors = (timing_error, gain_error, 1)
            next_history = [tap_bit] + self.history[:2]
            next_previous = (delayed_y, level)

        # stage 18: loop filter and gain loop
        next_integ = self.integ
        next_adv = clamp(self.nominal + self.integ, 0, 65535)
        next_gain_accumulator = self.gain_accumulator
        if self.error_valid and control.timing_loop:
            next_integ = clamp(self.integ + scale(self.timing_error, control.ki), -INTEG_LIMIT - 1, INTEG_LIMIT)
            next_adv = clamp(self.nominal + self.integ + scale(self.timing_error, control.kp), 0, 65535)
        if self.error_valid and control.gain_loop and self.gain_stage:
            next_gain_accumulator = clamp(self.gain_accumulator - scale(self.gain_error, control.kg), 0, 65535)
        if gain_write is not None:
            next_gain_accumulator = gain_write * 64

        # stage 32: soft output from survivor position 23, or an erasure
        out_valid, out_bit, out_rel, out_line = self.detector.entry(OUTPUT_TAP)
        erased_line = self.erasure_lines[-1]
        if out_valid and erased_line is not None:
            raise RuntimeError("a detected symbol and an erasure in one cycle")
        if out_valid:
            # a detected output of reliability 0 leaves with reliability 1, since 000000 is the erasure's
            # code alone
            next_soft = ((1 - out_bit) << 5 | max(out_rel, 1), 1, out_line, False)
        elif erased_line is not None:
            next_soft = (0, 1, erased_line, True)
        else:
            next_soft = (0, 0, None, False)

        # commit
        stage7_valid, errors, cost0, cost1, stage7_line = self.stage7
        self.detector.step(stage7_valid, errors, cost0, cost1, stage7_line)
        self.delayed = [self.interpolant] + self.delayed[:-1]
        if self.gain_stage:
            self.input_sample, self.input_valid, self.input_line = next_input
            self.product, self.product_valid, self.product_line = next_product
        self.x0, self.x0_valid, self.x0_line = next_x0
        self.window, self.window_lines = next_window, next_window_lines
        self.acc, self.symbols = next_acc, next_symbols
        self.stage4, self.stage5, self.stage7 = next_stage4, next_stage5, next_stage7
        self.interpolant, self.interpolant_valid, self.interpolant_line = next_interpolant
        self.history = next_history
        self.previous_interpolant, self.previous_level = next_previous
        self.timing_error, self.gain_error, self.error_valid = next_errors
        self.integ, self.adv = next_integ, next_adv
        self.gain_accumulator = next_gain_accumulator
        self.erasure_lines = [lost] + self.erasure_lines[:-1]
        self.soft, self.soft_valid, self.soft_line, self.soft_erasure = next_soft
        self.buffer_tap = next_tap

    def hold(self):
        """An edge that the datapath clock gate holds: only the soft-output register, on the free clock, takes
        the detector's invalid position 23."""
        if self.detector.valid or self.erasure_pending:
            raise RuntimeError("datapath gate closed before the detector and the erasures drained")
        self.soft, self.soft_valid, self.soft_line, self.soft_erasure = 0, 0, None, False


@dataclass
class SoftOutput:
    value: int
    line: int
    erasure: bool = False


@dataclass
class TapSample:
    data: int
    phase: int
    integ: int
    symbol: int
    line: int


class TrackChannel:
    """Live channel of one track from the input register to the soft-output register.

    The datapath steps only on the clock edges that its gate passes: while a sample is accepted at
    the pins and for IDLE_LIMIT cycles after the last one (running), at the edge that loads a GAIN
    write, and while an erasure is on its way out. The phase accumulator holds at the edges that pass
    without running. The soft-output register is on the free clock and takes an invalid output at
    every held edge.
    """

    def __init__(self, control=Control.from_word(CONTROL_RESET), nominal=NOMINAL_RESET,
                 gain=GAIN_RESET, rel_window=REL_WINDOW, record=False, free_running=True):
        self.datapath = Datapath(control, nominal, gain, rel_window, gain_stage=True, record=record,
                                 free_running=free_running)
        self.cycle = 0
        self.soft = []
        self.idle = IDLE_LIMIT
        self.gate_open = False
        self.strobe = None
        self.write_pending = None

    def write(self, address, value):
        """A register write strobe (cfg_write, cfg_addr, cfg_wdata) in the cycle of the next step."""
        self.strobe = (address, value & 0xFFFF)

    def register(self, address):
        path = self.datapath
        values = {CONTROL_ADDRESS: path.control.word(),
                  GAIN_ADDRESS: path.gain, NOMINAL_ADDRESS: path.nominal, 0x3: path.integ & 0xFFFF,
                  0x4: path.acc, 0x5: path.symbols}
        return values.get(address, 0)

    def step(self, sample, valid, line=None):
        """Apply one cycle of pin values and return the soft and buffer-tap registers after the edge."""
        if line is None:
            line = self.cycle
        path = self.datapath
        accepted = int(bool(valid) and not path.control.track_off)
        gain_write = None
        if self.write_pending is not None and self.write_pending[0] == GAIN_ADDRESS:
            gain_write = self.write_pending[1] & 0x3FF

        running = bool(accepted or self.idle < IDLE_LIMIT)
        self.gate_open = running or gain_write is not None or path.erasure_pending
        if self.gate_open:
            # the sample that would be x0 in this cycle was at the pins three cycles ago
            path.step(sample, accepted, line, gain_write=gain_write, hold_phase=not running, lost_line=line - 3)
        else:
            path.hold()
        self.idle = 0 if accepted else min(self.idle + 1, IDLE_LIMIT)

        # the bus input registers delay a write by one edge, so it acts at the second edge after the strobe
        if self.write_pending is not None:
            address, value = self.write_pending
            if address == CONTROL_ADDRESS:
                path.control = Control.from_word(value)
            elif address == NOMINAL_ADDRESS:
                path.nominal = value
        self.write_pending, self.strobe = self.strobe, None

        self.cycle += 1
        if path.soft_valid:
            self.soft.append(SoftOutput(path.soft, path.soft_line, path.soft_erasure))
        data, tap_valid, phase, integ, symbol, tap_line = path.buffer_tap
        tap = TapSample(data, phase, integ, symbol, tap_line) if tap_valid else None
        return (path.soft, path.soft_valid), tap

    @property
    def detected(self):
        return [output for output in self.soft if not output.erasure]

    @property
    def erasures(self):
        return [output for output in self.soft if output.erasure]

    def run(self, samples, valids, flush=64):
        taps = []
        for line, (sample, valid) in enumerate(zip(samples, valids)):
            taps.append(self.step(int(sample), int(valid), line)[1])
        for _ in range(flush):
            taps.append(self.step(0, 0, None)[1])
        return taps
