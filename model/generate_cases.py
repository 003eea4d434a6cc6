#!/usr/bin/env python3
"""Channel generator: writes the test cases in tests/cases with the reference model's expected outputs."""

import argparse
import copy
import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import model.channel
from model.analysis import output_instants
from model.channel import CONTROL_RESET, IDLE_LIMIT, NOMINAL_RESET, OUTPUT_TAP, Control, Detector, TrackChannel
from model.engine import BUFFER_WORDS, GAP_LIMIT, MARKER, VALID_DELAY, WORD_SAMPLES, BufferWriter, retime
from model.readback import make_track

TRACKS = 4
FLUSH_LINES = 64
AMPLITUDE = 0.92
NOISE = 7.5

# Bounds used only to check that every request lies in a gap long enough for its pass,
# whatever the ring's latency: a request reaches the top within RING_LATENCY cycles of its
# line, and a pass takes one cycle a sample plus PASS_OVERHEAD.
RING_LATENCY = 400
PASS_OVERHEAD = 100
RESUME_MARGIN = 200

# A stop is a dropout, so the writer records GAP_LIMIT markers after the last sample. A request that reached the
# writer among them would end the segment at a word that depends on the ring's latency, so requests come after them.
REQUEST_DELAY = 80

# An overload burst (a thermal asperity, say) triples the read-back amplitude, so the ADC clips and the
# gain stage saturates at both ends once the gain loop has raised the gain above unity.
OVERLOAD_GAIN = 3
OVERLOAD_MIN_GAIN = 270

PRIOR_MAGNITUDES = (4, 24)
PRIOR_WRONG_SIGN = 0.1

# Priors of the passes over dropouts are strong, so that a prior that meets the wrong symbol changes decisions.
STRONG_PRIORS = (16, 31)
STRONG_WRONG_SIGN = 0.03

# partition registers that the dropout cases read and write
CONTROL = 0x0
GAIN = 0x1
NOMINAL = 0x2
INTEG = 0x3
PHASE = 0x4
SYMBOLS = 0x5

# CONTROL bit 2
TRACK_OFF = 0x4

# lock at the end of a dropout case: the last LOCK_SYMBOLS decisions of each track against the recorded bits at the
# best of 2 * LOCK_WINDOW + 1 alignments, and the integrator against the advance that the tape speed needs
LOCK_SYMBOLS = 512
LOCK_WINDOW = 6
LOCK_MISMATCHES = 16
LOCK_INTEG_TOLERANCE = 200
DROPOUT_START = 2000
DROPOUT_TAIL = 1400
STOP_NOMINAL_STEP = -128

# A write's response leaves the ring node well after the write has acted, which takes two edges at the partition.
WRITE_SETTLE = 8

# erasure case: dropouts of every length up to the gate's limit and a little past it, a few hundred samples apart
ERASURE_LENGTHS = tuple(range(1, 67)) + (92, 93, 300)
ERASURE_SPACING = (50, 110)
ERASURE_SERIES_START = 2000
ACCESS_LINES = 170

# soft*.hex: bit 7 of a word marks an erasure, bit 6 a detected output whose reliability was 0 before the floor
ERASURE_FLAG = 1 << 7
FLOOR_FLAG = 1 << 6

# kind*.hex: what each pass output is in the model
KIND_DETECTED = 0
KIND_FLOORED = 1
KIND_ERASURE = 2
KIND_PADDING = 3

# passes.hex flags: a reset that the bench applies while the pass replays its longest run of markers, and a
# request that the bench times to reach the writer at its line
PASS_EVENTS = {None: 0, "drst": 1, "rrst": 2, "srst": 3}
AIMED_FLAG = 1 << 27
PAUSE_FLAG = 1 << 28
RACE_FLAG = 1 << 29
OP_KINDS = {"read": 0, "write": 1, "drst": 2, "srst": 3, "rrst": 4, "calibrate": 5, "aimed": 6}

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


@dataclass
class PassSpec:
    line: int
    track: int
    priors: bool
    count: str
    margin: int = 32
    prior_source: str = "pass"
    freeze_window: tuple = None
    stop: int = None
    event: str = None
    aimed: bool = False
    late_valid: bool = False
    pause: bool = False
    clamped: bool = False
    race: bool = False


@dataclass
class RegisterOp:
    first: int
    last: int
    kind: str
    track: int = 0
    address: int = 0
    value: int = 0


@dataclass
class TrackSpec:
    seed: int
    gaps: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    control: int = CONTROL_RESET
    speed: float = None


@dataclass
class CaseSpec:
    name: str
    summary: str
    lines: int
    speed: float
    tracks: list
    passes: list
    noise: float = NOISE
    ops: list = field(default_factory=list)
    lock: bool = False


@dataclass
class PassOutcome:
    spec: PassSpec
    segment: object
    count: int
    symbols: int
    short: bool
    priors: list
    outputs: list
    release: int
    erasures: int = 0
    aligned: list = field(default_factory=list)
    mark: int = 0
    alternatives: list = field(default_factory=list)
    clamped: list = field(default_factory=list)
    kinds: list = field(default_factory=list)


# reliability before the floor

class RecordingDetector(Detector):
    """The detector, keeping the reliability of every valid output as it stood before the floor of release 2.1
    (a detected output of reliability 0 leaves with 1)."""

    log = None

    def entry(self, position):
        valid, bit, reliability, line = super().entry(position)
        if position == OUTPUT_TAP and valid and RecordingDetector.log is not None:
            RecordingDetector.log.append(reliability)
        return valid, bit, reliability, line


def logged(function, *args, **kwargs):
    """Runs function with the detector's log on, and returns its result and the reliabilities of its outputs."""
    RecordingDetector.log = []
    try:
        return function(*args, **kwargs), RecordingDetector.log
    finally:
        RecordingDetector.log = None


def logged_retime(*args, **kwargs):
    result, raw = logged(retime, *args, **kwargs)
    result.raw = raw
    return result


# gap placement

def valid_pattern(lines, gaps):
    valid = np.ones(lines, dtype=int)
    for first, length in gaps:
        valid[first:first + length] = 0
    return valid


def aligned_line(valid, since, target, remainder=0):
    """First line at or after target where the valid samples from since are remainder mod 8."""
    counts = np.concatenate(([0], np.cumsum(valid[since:])))
    for line in range(max(target, since), len(valid)):
        if counts[line - since] % WORD_SAMPLES == remainder:
            return line
    raise ValueError("no aligned line")


def short_gaps(rng, first, last, spacing, avoid):
    """Gaps of 5 to 60 cycles every spacing lines or so, clear of the long gaps in avoid."""
    gaps = []
    line = first + int(rng.integers(0, spacing))
    while line < last:
        length = int(rng.integers(5, 61))
        clear = all(line + length + 50 < start or line > start + span + 50 for start, span in avoid)
        if clear:
            gaps.append((line, length))
        line += spacing // 2 + int(rng.integers(0, spacing))
    return gaps


# case definitions

def workload():
    lines = 15500
    gap_start, gap_length = 7104, 7564
    tracks = [TrackSpec(seed=1000 + 10 * track) for track in range(TRACKS)]
    tracks[1].gaps.append((gap_start, gap_length))
    return CaseSpec(
        name="workload",
        summary=("Nominal speed, all four tracks continuous. Track 1 stops at line 7104, where its samples and the "
                 "64 markers of the stop fill 896 words, so that the buffer is full from checkpoint 2, and a full "
                 f"pass with priors is requested {REQUEST_DELAY} lines into the gap."),
        lines=lines, speed=1.0, tracks=tracks,
        passes=[PassSpec(line=gap_start + REQUEST_DELAY, track=1, priors=True, count="full")],
    )


def speed_case(name, speed, track, first_count, seed):
    rng = np.random.default_rng(seed)
    tracks = [TrackSpec(seed=seed + 10 * t, steps=[(900 + 150 * t, 0.5)]) for t in range(TRACKS)]
    lines = 12000
    for spec in tracks:
        spec.gaps = short_gaps(rng, 300, lines - 600, 1200, [])

    # first long gap of the passes' track, on a word boundary
    spec = tracks[track]
    spec.gaps = [gap for gap in spec.gaps if gap[0] + gap[1] < 2300]
    valid = valid_pattern(lines, spec.gaps)
    first_stop = aligned_line(valid, 0, 2400)
    first_samples = int(valid[:first_stop].sum())
    resume = first_stop + REQUEST_DELAY + RING_LATENCY + first_samples + GAP_LIMIT + PASS_OVERHEAD \
        + 2 * RESUME_MARGIN
    spec.gaps.append((first_stop, resume - first_stop))

    # short gaps after the resume, then the second long gap
    spec.gaps += [(resume + offset, length) for offset, length in ((400, 17), (900, 43))]
    valid = valid_pattern(lines, spec.gaps)
    second_stop = aligned_line(valid, resume, resume + 1650)
    second_samples = int(valid[resume:second_stop].sum())
    lines = second_stop + REQUEST_DELAY + RING_LATENCY + second_samples + GAP_LIMIT + PASS_OVERHEAD \
        + RESUME_MARGIN + FLUSH_LINES
    spec.gaps.append((second_stop, lines - second_stop))
    for other in tracks:
        if other is not spec:
            other.gaps = [gap for gap in other.gaps if gap[0] + gap[1] < lines - FLUSH_LINES]

    percent = (speed - 1) * 100
    first_words = "above" if first_count == "over" else "below"
    return CaseSpec(
        name=name,
        summary=(f"Tape speed {percent:+.1f}%, a half-symbol phase step and valid gaps of 5 to 60 cycles on every "
                 f"track. Track {track} stops at line {first_stop} and a pass with priors and N {first_words} the "
                 f"segment's symbols is requested, the track resumes at line {resume}, records a few hundred words, "
                 f"stops at line {second_stop} and a second pass with priors is requested."),
        lines=lines, speed=speed, tracks=tracks,
        passes=[
            PassSpec(line=first_stop + REQUEST_DELAY, track=track, priors=True, count=first_count),
            PassSpec(line=second_stop + REQUEST_DELAY, track=track, priors=True, count="full"),
        ],
    )


def retime_case():
    tracks = [TrackSpec(seed=4000 + 10 * t) for t in range(TRACKS)]
    lines = 7800
    stops = {0: 1600, 3: 1704, 1: 1803}
    for track, stop in stops.items():
        tracks[track].gaps.append((stop, lines - stop))
    return CaseSpec(
        name="retime",
        summary=("Nominal speed. Tracks 0, 3 and 1 stop at lines 1600, 1704 and 1803 and passes are requested "
                 "for them in that order, the later two while the first runs. Track 3's pass has no priors. "
                 "Track 1 stops three samples into a word, so that with the 64 markers of its stop its writer "
                 "pads the word after the timeout. Track 2 runs on."),
        lines=lines, speed=1.0, tracks=tracks,
        passes=[
            PassSpec(line=1600 + REQUEST_DELAY, track=0, priors=True, count="full"),
            PassSpec(line=2000, track=3, priors=False, count="full"),
            PassSpec(line=2400, track=1, priors=True, count="full"),
        ],
    )


def segments_case():
    tracks = [TrackSpec(seed=6000 + 10 * t) for t in range(TRACKS)]
    # 883, 1208, 1301 and 1536 words written with the stops' markers: segments from checkpoints 2, 7, 9 and 0
    stops = {3: 7000, 2: 9600, 1: 10344, 0: 12224}
    priors = {1: True, 3: False, 2: True, 0: False}
    passes = [PassSpec(line=stop + REQUEST_DELAY, track=track, priors=priors[track], count="full")
              for track, stop in stops.items()]

    # the passes run back to back from the first request, each at most a full buffer
    lines = passes[0].line + RING_LATENCY + len(passes) * (WORD_SAMPLES * BUFFER_WORDS + PASS_OVERHEAD) \
        + RESUME_MARGIN + FLUSH_LINES
    for track, stop in stops.items():
        tracks[track].gaps.append((stop, lines - stop))
    return CaseSpec(
        name="segments",
        summary=("Tape speed -0.3%, so that the checkpoints hold negative integrators. All four tracks run until "
                 "each stops with a full buffer: track 3 at line 7000, track 2 at 9600, track 1 at 10344 and "
                 "track 0 at 12224, after 1536 words with the markers of its stop, so that its segment starts at "
                 "checkpoint 0 of the second lap. A full pass is requested after each stop, with priors on tracks "
                 "1 and 2, and the later requests queue behind the running pass."),
        lines=lines, speed=0.997, tracks=tracks, passes=passes,
    )


def overload_case():
    lead_in = 400
    tracks = [TrackSpec(seed=7000 + 10 * t, gaps=[(0, lead_in)], bursts=[(1500 + 60 * t, 48)])
              for t in range(TRACKS)]
    tracks[2].control = CONTROL_RESET & ~1

    stop = aligned_line(valid_pattern(4000, tracks[0].gaps), 0, 2000)
    lines = stop + REQUEST_DELAY + RING_LATENCY + (stop - lead_in) + GAP_LIMIT + PASS_OVERHEAD + RESUME_MARGIN \
        + FLUSH_LINES
    tracks[0].gaps.append((stop, lines - stop))
    return CaseSpec(
        name="overload",
        summary=(f"Nominal speed. No samples for the first {lead_in} lines, in which the bench writes each "
                 f"track's CONTROL from control.hex, and track 2 runs with its timing loop off. Every track then "
                 f"sees a burst of {tracks[0].bursts[0][1]} samples at {OVERLOAD_GAIN} times the amplitude, so "
                 f"that the ADC clips and the gain stage saturates. Track 0 stops at line {stop} and a full pass "
                 f"without priors is requested over its segment, which holds the burst."),
        lines=lines, speed=1.0, tracks=tracks,
        passes=[PassSpec(line=stop + REQUEST_DELAY, track=0, priors=False, count="full")],
    )


def dropouts_case(name, speed, seed, episode):
    tracks = [TrackSpec(seed=seed + 10 * t) for t in range(TRACKS)]
    long_gaps = [[] for _ in range(TRACKS)]
    ops = []
    line = DROPOUT_START + 600

    # Each track in turn stops for long enough that its datapath gate closes, and the bench reads and writes its
    # registers while it is closed. The NOMINAL written there reaches the advance only at the first edge that the
    # gate passes, so the phase after the stop tells whether the gate was closed.
    if episode == "stop":
        for t in range(TRACKS):
            long_gaps[t].append((line, 1100))
            ops += [RegisterOp(line + 80, line + 250, "read", t, PHASE),
                    RegisterOp(line + 250, line + 420, "write", t, GAIN, 290 + 10 * t),
                    RegisterOp(line + 420, line + 590, "read", t, GAIN),
                    RegisterOp(line + 590, line + 760, "write", t, NOMINAL, NOMINAL_RESET + STOP_NOMINAL_STEP),
                    RegisterOp(line + 760, line + 930, "read", t, NOMINAL),
                    RegisterOp(line + 930, line + 1090, "read", t, PHASE)]
            line += 1200

        # All tracks stopped, NOMINAL restored and a drst_n pulse, samples again at its release. The first write
        # waits until the stop's last erasure has left, since the gate passes edges until then and the advance
        # would take the new NOMINAL at one of them.
        for t in range(TRACKS):
            long_gaps[t].append((line, 1000))
            ops.append(RegisterOp(line + 100 + 170 * t, line + 270 + 170 * t, "write", t, NOMINAL, NOMINAL_RESET))
        ops.append(RegisterOp(line + 800, line + 999, "drst"))
        line += 1200

    # Each track in turn is switched off in a gap, is offered samples that it must ignore, and is switched on
    # again in the next gap.
    if episode == "off":
        for t in range(TRACKS):
            long_gaps[t] += [(line, 300), (line + 900, 300)]
            ops += [RegisterOp(line + 20, line + 290, "write", t, CONTROL, CONTROL_RESET | TRACK_OFF),
                    RegisterOp(line + 300, line + 480, "read", t, CONTROL),
                    RegisterOp(line + 480, line + 680, "read", t, PHASE),
                    RegisterOp(line + 680, line + 890, "read", t, INTEG),
                    RegisterOp(line + 910, line + 1190, "write", t, CONTROL, CONTROL_RESET)]
            line += 1300

    # gaps either side of the gate's 64 cycles
    for t in range(TRACKS):
        long_gaps[t] += [(line + 150 * t, 63 + t), (line + 700 + 150 * t, 66 - t), (line + 1300 + 100 * t, 100)]
    line += 1800

    lines = line + DROPOUT_TAIL + FLUSH_LINES
    rng = np.random.default_rng(seed)
    for t, spec in enumerate(tracks):
        spec.gaps = sorted(long_gaps[t] + short_gaps(rng, DROPOUT_START, line, 600, long_gaps[t]))

    percent = (speed - 1) * 100
    if episode == "stop":
        middle = ("Each track in turn stops for 1100 lines, in which the bench reads PHASE, writes GAIN, reads it "
                  f"back, writes NOMINAL {STOP_NOMINAL_STEP:+} from its reset value, reads it back and reads PHASE "
                  "again. All tracks then stop for 1000 lines, in which NOMINAL is restored and drst_n pulses, and "
                  "samples resume at the pulse's end.")
    else:
        middle = ("Each track in turn is switched off with CONTROL bit 2 in a 300-line gap, offered 600 lines of "
                  "samples that it must ignore while the bench reads CONTROL, PHASE and INTEG, and switched on "
                  "again in a second 300-line gap.")
    return CaseSpec(
        name=name,
        summary=(f"Tape speed {percent:+.1f}% on all four tracks, with valid gaps of 5 to 60 cycles every 300 to 900 "
                 f"lines from line {DROPOUT_START} to line {line}. {middle} Every track also has gaps of 63 to 66 "
                 f"and of 100 lines, and runs without gaps for the last {DROPOUT_TAIL} lines, after which the bench "
                 f"checks that it is locked."),
        lines=lines, speed=speed, tracks=tracks, passes=[], ops=ops, lock=True,
    )


def erasures_case():
    speeds = (0.995, 1.005, 0.995, 1.005)
    tracks = [TrackSpec(seed=9000 + 10 * t, speed=speeds[t]) for t in range(TRACKS)]
    ops = []

    # srst_n and drst_n each in a dropout of all four tracks, while erasures are on their way out, with samples
    # again in the first cycle after the reset
    srst_gap = (1200, 60)
    srst_first = srst_gap[0] + 45
    drst_gap = (1700, 60)
    drst_first = drst_gap[0] + 40
    for spec in tracks:
        spec.gaps += [srst_gap, drst_gap]
    ops.append(RegisterOp(srst_first, sum(srst_gap), "srst"))
    ops.append(RegisterOp(drst_first, sum(drst_gap) - 1, "drst"))

    # every dropout length on every track, in an order of its own
    rng = np.random.default_rng(9000)
    series_end = 0
    for spec in tracks:
        line = ERASURE_SERIES_START + int(rng.integers(0, 40))
        for length in rng.permutation(ERASURE_LENGTHS):
            spec.gaps.append((line, int(length)))
            line += int(length) + int(rng.integers(*ERASURE_SPACING))
        series_end = max(series_end, line)

    # Each track in turn stops for long enough that its gate closes, and the bench reads PHASE and SYMBOLS, writes
    # GAIN, reads it back and reads PHASE again. On track 0, rrst_n pulses while the stop's erasures leave, and
    # the read that follows starts in the ring node's first cycle out of reset.
    stop_lines = 120 + 5 * ACCESS_LINES + 40
    line = series_end + 200
    for t in range(TRACKS):
        tracks[t].gaps.append((line, stop_lines))
        access = line + 120
        if t == 0:
            ops.append(RegisterOp(line + 40, line + 70, "rrst"))
            ops.append(RegisterOp(line + 70, access + ACCESS_LINES, "read", t, SYMBOLS))
            ops.append(RegisterOp(access + ACCESS_LINES, access + 2 * ACCESS_LINES, "read", t, PHASE))
        else:
            ops.append(RegisterOp(access, access + ACCESS_LINES, "read", t, PHASE))
            ops.append(RegisterOp(access + ACCESS_LINES, access + 2 * ACCESS_LINES, "read", t, SYMBOLS))
        access += 2 * ACCESS_LINES
        ops += [RegisterOp(access, access + ACCESS_LINES, "write", t, GAIN, 280 + 10 * t),
                RegisterOp(access + ACCESS_LINES, access + 2 * ACCESS_LINES, "read", t, GAIN),
                RegisterOp(access + 2 * ACCESS_LINES, access + 3 * ACCESS_LINES, "read", t, PHASE)]
        line = access + 3 * ACCESS_LINES + 10
    lines = line + stop_lines + DROPOUT_TAIL + FLUSH_LINES
    for spec in tracks:
        spec.gaps.sort()

    return CaseSpec(
        name="erasures",
        summary=(f"Tracks 0 and 2 at tape speed -0.5%, tracks 1 and 3 at +0.5%. All four tracks drop out for "
                 f"{srst_gap[1]} lines at line {srst_gap[0]} and srst_n pulses in the dropout, and again at line "
                 f"{drst_gap[0]} with a drst_n pulse, each time with samples on every track in the first cycle "
                 f"after the reset. From line {ERASURE_SERIES_START} every track has dropouts of every length from 1 "
                 f"to 66 lines and of 92, 93 and 300, in an order of its own. Each track then stops for {stop_lines} "
                 f"lines in turn, in which its gate closes and the bench reads PHASE and SYMBOLS, writes GAIN, "
                 f"reads it back and reads PHASE again. In track 0's stop rrst_n pulses first. The tracks run "
                 f"without gaps for the last {DROPOUT_TAIL} lines, after which the bench checks that they are "
                 f"locked."),
        lines=lines, speed=1.0, tracks=tracks, passes=[], ops=ops, lock=True,
    )


# re-timing over dropouts

RT_LEAD = 500
RT_SPACING = (110, 170)
RT_TAIL = 150
CALIBRATE_LINES = 360
AIMED_CLEARANCE = 300

# A request that the bench times to reach the writer among the markers of a dropout aims at this one, and may land
# anywhere in FREEZE_WINDOW around it.
FREEZE_AIM = 28
FREEZE_WINDOW = (-8, 72)


def dropout_series(rng, start, lengths, lead=RT_LEAD, tail=RT_TAIL):
    """Dropouts of the given lengths in order from lead lines after start; the stop follows tail lines later."""
    gaps, line = [], start + lead
    for length in lengths:
        gaps.append((line, length))
        line += length + int(rng.integers(*RT_SPACING))
    stop = gaps[-1][0] + gaps[-1][1] + tail
    return gaps, stop


def drain_lines(seed, speed, gaps, dropout):
    """First and last strobe line of a partition write that acts while the erasures of this dropout drain: after the
    accumulator's last step and while the gate still passes edges for an erasure on its way out."""
    start, length = dropout
    signal = make_track(seed, start + length, speed=speed, amplitude=AMPLITUDE, noise=NOISE, gaps=gaps)
    channel = TrackChannel()
    draining = []
    for line, (sample, valid) in enumerate(zip(signal.data, signal.valid)):
        running = bool(valid) or channel.idle < IDLE_LIMIT
        channel.step(int(sample), int(valid), line)
        if line >= start and channel.gate_open and not running:
            draining.append(line)
    if not draining or draining != list(range(draining[0], draining[-1] + 1)) or len(draining) < 12:
        raise ValueError(f"no drain of its own after the dropout at line {start}")
    return draining[0] - 1, draining[-1] - 2


def retime_dropouts_case():
    speeds = (0.995, 1.0, 1.005, 0.997)
    tracks = [TrackSpec(seed=11000 + 10 * t, speed=speeds[t]) for t in range(TRACKS)]
    rng = np.random.default_rng(11000)

    # Segments of each track in turn, the first from reset, every later one from the resume after the track's last
    # pass. Each speed has a pass with priors and one without over every dropout length. Track 3's first segment
    # wraps the buffer: 7000 samples with the markers of its dropouts and its stop fill 883 words, so that the
    # segment starts at checkpoint 2 (byte 1024), which falls 20 markers into a dropout of 40.
    orders = {
        (0, "A"): (300, 40, 1, 64, 2, 65, 63),
        (1, "A"): (40, 2, 300, 63, 1, 65, 64),
        (2, "A"): (1, 63, 2, 40, 65, 64, 300),
        (0, "B"): (63, 65, 2, 300, 1, 64, 40),
        (1, "B"): (65, 300, 1, 63, 2, 40, 64),
        (2, "B"): (2, 64, 300, 40, 63, 1, 65),
        (0, "C"): (40, 63, 2, 300),
        (3, "D"): (65, 1, 40, 300),
    }
    plans = {
        0: [("A", True, None), ("B", False, None), ("C", True, "srst")],
        1: [("A", False, None), ("B", True, None)],
        2: [("A", True, None), ("B", False, "rrst")],
        3: [("W", True, None), ("D", True, "drst")],
    }
    wrap_gaps = [(1004, 40), (1500, 17), (3000, 33), (4200, 65), (5200, 9)]
    wrap_stop = 7000

    resume = [0] * TRACKS
    engine_free = 0
    passes, ops = [], []
    while any(plans.values()):
        drafts = {}
        for t, plan in plans.items():
            if not plan:
                continue
            name, priors, event = plan[0]
            if name == "W":
                gaps, stop = list(wrap_gaps), wrap_stop
            else:
                gaps, stop = dropout_series(rng, resume[t], orders[(t, name)])
            request = stop + REQUEST_DELAY
            if (t, name) == (1, "B"):
                # the request reaches the writer among the 64 markers of the last dropout, and samples come back
                # while the track stays frozen
                request = gaps[-1][0] + FREEZE_AIM
            drafts[t] = (request, name, priors, event, gaps, stop)
        t = min(drafts, key=lambda track: drafts[track][0])
        request, name, priors, event, gaps, stop = drafts[t]
        plans[t].pop(0)
        tracks[t].gaps += gaps

        start = max(request + RING_LATENCY, engine_free)
        engine_free = start + (stop - resume[t]) + PASS_OVERHEAD
        spec = PassSpec(line=request, track=t, priors=priors, count="full", prior_source="live", event=event)
        if (t, name) == (1, "B"):
            spec.freeze_window = (gaps[-1][0] + FREEZE_WINDOW[0], gaps[-1][0] + FREEZE_WINDOW[1], gaps[-1][0])
            spec.stop = stop
            spec.aimed = True
            ops.append(RegisterOp(gaps[-1][0] - CALIBRATE_LINES - 60, gaps[-1][0] - 60, "calibrate", t, PHASE))
        passes.append(spec)

        # E3: a GAIN and a NOMINAL write while the erasures of a 300-cycle dropout drain, each after a read that
        # times the ring and before a read of the value written, and NOMINAL back to its reset value once the track
        # has stopped
        if (t, name) in ((0, "A"), (2, "A")):
            dropout = next(gap for gap in gaps if gap[1] == 300)
            first, last = drain_lines(tracks[t].seed, speeds[t], tracks[t].gaps, dropout)
            ops.append(RegisterOp(dropout[0] - CALIBRATE_LINES - 60, dropout[0] - 60, "calibrate", t, PHASE))
            address, value = (GAIN, 280) if t == 0 else (NOMINAL, NOMINAL_RESET + 128)
            ops.append(RegisterOp(first, last, "aimed", t, address, value))
            ops.append(RegisterOp(last + 60, dropout[0] + dropout[1] - 10, "read", t, address))
            if t == 2:
                ops.append(RegisterOp(stop + 150, stop + 3000, "write", t, NOMINAL, NOMINAL_RESET))
        resume[t] = engine_free + RESUME_MARGIN + 100
        tracks[t].gaps.append((stop, resume[t] - stop))

    passes.sort(key=lambda spec: spec.line)
    ops.sort(key=lambda op: op.first)
    check_ring_clearance("retime_dropouts", passes, ops)

    # each track's last stop runs to the end of the case
    lines = engine_free + RESUME_MARGIN + FLUSH_LINES
    for spec in tracks:
        spec.gaps.sort()
        first, _ = spec.gaps[-1]
        spec.gaps[-1] = (first, lines - first)

    return CaseSpec(
        name="retime_dropouts",
        summary=("Tracks 0 to 3 at tape speed -0.5%, nominal, +0.5% and -0.3%. Tracks 0 to 2 record segments with "
                 "dropouts of 1, 2, 40, 63, 64, 65 and 300 cycles, each in an order of its own, and a pass is "
                 "requested after each stop, so that every speed has a pass with priors and one without over "
                 "every length. Priors are strong and favour the recorded bit of the live output that each pass "
                 "output stands for. Track 0 writes GAIN and track 2 NOMINAL while the erasures of a 300-cycle "
                 "dropout drain, each write timed by a read of PHASE before it and read back later in the dropout, "
                 "and track 2's NOMINAL is restored once it has stopped. Track 1's second request reaches the writer "
                 "among the markers of a 64-cycle dropout, while its samples come back unrecorded. Track 3 records "
                 "883 words, so that "
                 "its segment starts at checkpoint 2, 20 markers into a dropout of 40. The bench pulses rrst_n in "
                 "track 2's second pass, drst_n in track 3's second and srst_n in track 0's third, each while the "
                 "pass replays the 64 markers of its 300-cycle dropout."),
        lines=lines, speed=1.0, tracks=tracks, passes=passes, ops=ops,
    )


def retime_capacity_case():
    speeds = (1.0, 1.005, 0.995, 1.0)
    tracks = [TrackSpec(seed=12000 + 10 * t, speed=speeds[t]) for t in range(TRACKS)]

    # A sample every other cycle, so that every sample is followed by a dropout of one cycle. With the 64 markers
    # of the stop, track 0's 3040 samples give 6143 bytes, which fill the buffer from checkpoint 0. Track 1 has one
    # sample more and one dropout of two cycles, so that its 6146 bytes overwrite word 0 and its segment starts at
    # checkpoint 1, whose word begins with the marker of a one-cycle dropout.
    samples = {0: 3040, 1: 3041}
    doubled = 100
    stops = {}
    for t, count in samples.items():
        gaps, line = [], 0
        for index in range(count - 1):
            length = 2 if t == 1 and index == doubled else 1
            gaps.append((line + 1, length))
            line += 1 + length
        tracks[t].gaps = gaps
        stops[t] = line + 1
    for t in (2, 3):
        tracks[t].gaps = [(1800 + 700 * t, 37), (4100, 64)]
        stops[t] = 6200

    passes, engine_free = [], 0
    for t, priors in ((0, True), (1, False)):
        line = stops[t] + REQUEST_DELAY
        start = max(line + RING_LATENCY, engine_free)
        engine_free = start + stops[t] + GAP_LIMIT + PASS_OVERHEAD
        passes.append(PassSpec(line=line, track=t, priors=priors, count="full", prior_source="live"))
    lines = engine_free + RESUME_MARGIN + FLUSH_LINES
    for t in range(TRACKS):
        tracks[t].gaps.append((stops[t], lines - stops[t]))

    return CaseSpec(
        name="retime_capacity",
        summary=("Every track has samples from line 0. Tracks 0 and 1 take a sample every other cycle, so that a "
                 "dropout of one cycle follows every sample. Track 0 stops after 3040 samples, whose bytes with "
                 "the 64 markers of the stop fill the buffer from checkpoint 0 (SEG_VALID 2, the two erasures "
                 "after reset), and a pass with priors is requested. Track 1 takes one sample more and one of its "
                 "dropouts lasts two cycles, so that its bytes overwrite word 0 and its segment starts at "
                 "checkpoint 1, whose word begins with a marker. A pass without priors is requested after the "
                 "first. Tracks 2 and 3 run at -0.5% and nominal speed with two dropouts and stop at line 6200."),
        lines=lines, speed=1.0, tracks=tracks, passes=passes,
    )


# passes over the rarer cases

CORNER_OFF_GAP = 12
CORNER_OFF_SAMPLES = 280
CORNER_BURST = 6
CORNER_RESUME_SAMPLES = 6
CORNER_FREEZE_AIM = 12
CORNER_FREEZE_WINDOW = (2, 20)
CORNER_LEAD_IN = 400
CORNER_TAIL = 300

# The bench's decoder pauses 32 priors into the pass's longest run of erasures, which must be this long at least.
PAUSE_RUN = 40

# A race with the partial-word timeout: samples whose count is 7 modulo 8, a dropout whose 64 markers leave the
# word 7 bytes full, and one sample in its 64th cycle without a byte, the last in which the word still takes it.
RACE_SAMPLES = 103
RACE_DROPOUT = GAP_LIMIT + 63
RACE_WINDOW = (-10, 0)
RACE_MARGIN = 16


def recorded_bytes(valid, line):
    """Bytes that a writer recording since reset holds before a line: every sample, and a marker for each of the
    first GAP_LIMIT cycles of a gap after one."""
    count, gap, started = 0, GAP_LIMIT, False
    for value in valid[:line]:
        if value:
            count, gap, started = count + 1, 0, True
        elif started and gap < GAP_LIMIT:
            count, gap = count + 1, gap + 1
    return count


def retime_corners_case():
    speeds = (1.0, 1.005, 0.995, 0.997)
    tracks = [TrackSpec(seed=13000 + 10 * t, speed=speeds[t]) for t in range(TRACKS)]
    draft_lines = 20000
    ops = []

    # Track 3 is switched off with CONTROL bit 2 in a gap, offered samples that it must ignore, and switched on in
    # a second gap. Each write is timed by the ring's measured latency into a window in which it acts after the
    # last sample before its gap and before the first after it, so the writer records the whole episode as one
    # dropout.
    off_first = 800
    off_second = off_first + CORNER_OFF_GAP + CORNER_OFF_SAMPLES
    tracks[3].gaps = [(700, 17), (off_first, CORNER_OFF_GAP), (off_second, CORNER_OFF_GAP), (1250, 40)]
    ops.append(RegisterOp(300, 300 + CALIBRATE_LINES, "calibrate", 3, PHASE))
    for first, value in ((off_first, CONTROL_RESET | TRACK_OFF), (off_second, CONTROL_RESET)):
        ops.append(RegisterOp(first - 2, first + CORNER_OFF_GAP - 2, "aimed", 3, CONTROL, value))
    stops = {3: 1500}
    tracks[3].gaps.append((stops[3], draft_lines))

    # Track 0 takes its first sample only after the lead-in, and has a dropout of 300 cycles whose 64 markers leave
    # its word three bytes full while the track records. The decoder pauses in the run of erasures that they give.
    gaps = [(0, CORNER_LEAD_IN), (850, 1), (1020, 40), (1180, 2)]
    long_start = 1400
    while recorded_bytes(valid_pattern(draft_lines, gaps), long_start) % WORD_SAMPLES \
            != (3 - GAP_LIMIT) % WORD_SAMPLES:
        long_start += 1
    tracks[0].gaps = gaps + [(long_start, 300), (long_start + 430, 63)]
    stops[0] = 2000

    # Track 2 overloads for a few samples from the first line at which the ADC clips at -128, so that the gain
    # stage gives -128 too.
    tracks[2].gaps = [(500, 65), (1350, 2), (1500, 64)]
    signal = make_track(tracks[2].seed, draft_lines, speed=speeds[2], amplitude=AMPLITUDE, noise=NOISE,
                        gaps=tracks[2].gaps)
    burst = 1100
    while signal.data[burst:burst + CORNER_BURST].min() * OVERLOAD_GAIN > -128:
        burst += 1
    tracks[2].bursts = [(burst, CORNER_BURST)]
    stops[2] = 1900

    tracks[1].gaps = [(600, 1), (900, 63), (1300, 65)]
    stops[1] = 2200

    # first passes, in request order, each track stopped until its pass has ended
    passes = []
    engine_free = 0
    resume = {}

    def queue(spec, bytes_bound):
        nonlocal engine_free
        start = max(spec.line + RING_LATENCY, engine_free)
        engine_free = start + bytes_bound + PASS_OVERHEAD
        passes.append(spec)
        return engine_free + RESUME_MARGIN

    for t in sorted(stops, key=stops.get):
        spec = PassSpec(line=stops[t] + REQUEST_DELAY, track=t, priors=t in (0, 2), count="full",
                        prior_source="live", pause=t == 0, clamped=t == 2)
        resume[t] = queue(spec, stops[t])

    def race(t, first):
        """A segment from a resume that races the timeout, with the request timed among the word's last markers."""
        start = first + RACE_SAMPLES
        tracks[t].gaps.append((start, RACE_DROPOUT))
        # the markers are x0 lines start + 3 to start + 66, and the request aims at the last of them
        aim = start + 2 + GAP_LIMIT
        spec = PassSpec(line=aim, track=t, priors=False, count="under", margin=RACE_MARGIN, aimed=True, race=True)
        spec.freeze_window = (aim + RACE_WINDOW[0], aim + RACE_WINDOW[1], start)
        spec.stop = start + RACE_DROPOUT + 1
        return spec

    # Track 2 races the timeout twice. The bench's timed requests land on the ring's clock, whose period is seven
    # cycles, at a phase that moves little over a case, so the two aims differ by 3 modulo 7 and at least one of
    # them lands among the last six markers, where the timeout must not count.
    tracks[2].gaps.append((stops[2], resume[2] - stops[2]))
    first_race = race(2, resume[2])
    first_race_end = queue(first_race, RACE_SAMPLES + GAP_LIMIT + 1)

    # Track 0 resumes and records exactly 512 samples, so that its 513th is the first byte of word 64 and saves
    # checkpoint 1, and stops. A timed request freezes it less than VALID_DELAY cycles after that save, and SEG_VALID
    # must keep checkpoint 0's count.
    checkpoint_samples = 64 * WORD_SAMPLES + 1
    stop = resume[0] + checkpoint_samples
    tracks[0].gaps += [(stops[0], resume[0] - stops[0])]
    saved = stop - 1 + 3
    spec = PassSpec(line=saved + CORNER_FREEZE_AIM, track=0, priors=False, count="full", aimed=True)
    spec.freeze_window = (saved + CORNER_FREEZE_WINDOW[0], saved + CORNER_FREEZE_WINDOW[1], stop)
    spec.stop = stop
    tail = queue(spec, checkpoint_samples + 3 * WORD_SAMPLES)
    tracks[0].gaps.append((stop, tail - stop))

    # Track 1 resumes after its pass, takes a few samples and stops, and a request timed to reach the writer less
    # than VALID_DELAY cycles after the first of them freezes it before checkpoint 0's count is taken.
    stop = resume[1] + CORNER_RESUME_SAMPLES
    tracks[1].gaps += [(stops[1], resume[1] - stops[1]), (stop, draft_lines)]
    saved = resume[1] + 3
    spec = PassSpec(line=saved + CORNER_FREEZE_AIM, track=1, priors=True, count="full", prior_source="live",
                    aimed=True, late_valid=True)
    spec.freeze_window = (saved + CORNER_FREEZE_WINDOW[0], saved + CORNER_FREEZE_WINDOW[1], stop)
    spec.stop = stop
    queue(spec, 4 * WORD_SAMPLES)

    # track 2's second race
    second = first_race_end
    while (second - resume[2]) % 7 != 3:
        second += 1
    tracks[2].gaps.append((first_race.stop, second - first_race.stop))
    second_race = race(2, second)
    queue(second_race, RACE_SAMPLES + GAP_LIMIT + 1)
    tracks[2].gaps.append((second_race.stop, draft_lines))

    # Track 0 records again until the end, so that it holds samples when the bench asserts srst_n after the case.
    lines = max(engine_free, tail + CORNER_TAIL) + RESUME_MARGIN + FLUSH_LINES
    for track in tracks:
        track.gaps = sorted((first, min(length, lines - first)) for first, length in track.gaps if first < lines)
        first, _ = track.gaps[-1]
        if track is not tracks[0]:
            track.gaps[-1] = (first, lines - first)
    passes.sort(key=lambda spec: spec.line)
    check_ring_clearance("retime_corners", passes, ops)

    return CaseSpec(
        name="retime_corners",
        summary=(f"Tracks 0 to 3 at tape speed nominal, +0.5%, -0.5% and -0.3%. Track 3 is switched off with CONTROL "
                 f"bit 2 in a gap of {CORNER_OFF_GAP} lines at line {off_first}, offered {CORNER_OFF_SAMPLES} lines "
                 f"of samples that it must ignore, and switched on in a second gap, each write timed by a read of "
                 f"PHASE at line 300, so that the writer records the episode as one dropout. Track 0 starts at line "
                 f"{CORNER_LEAD_IN} and has a dropout of 300 cycles at line {long_start}, whose 64 markers leave a "
                 f"word with three bytes while the track records, and its pass with priors has the decoder pause 32 "
                 f"outputs into the run of erasures of those markers. Track 2 overloads for {CORNER_BURST} samples "
                 f"at line {burst}, so that its segment holds samples of -128 stored as -127. Each track stops and a "
                 f"pass is requested. After its pass, track 2 twice resumes, takes {RACE_SAMPLES} samples, drops out "
                 f"for {RACE_DROPOUT} cycles and takes one more sample, with a request timed to land among the "
                 f"last markers of the word left {RACE_SAMPLES % WORD_SAMPLES} bytes full, so that the sample "
                 f"comes in the last cycle before the timeout and ends the segment. Track 0 resumes, takes "
                 f"{checkpoint_samples} samples, the last of them saving checkpoint 1, and a timed request freezes it "
                 f"before that checkpoint's count is taken. Track 1 resumes, takes {CORNER_RESUME_SAMPLES} samples "
                 f"and stops, and a timed request freezes it before checkpoint 0's count is taken, so that SEG_VALID "
                 f"takes that count when it is written. Track 0 then records until the end."),
        lines=lines, speed=1.0, tracks=tracks, passes=passes, ops=ops,
    )


# the erasure code against detected outputs

CODE_LENGTHS = (1, 2, 64, 65, 1, 2, 64, 65, 3, 63)
CODE_SPACING = (90, 160)
CODE_STOPS = {0: 2600, 1: 2700, 2: 2800}
CODE_NOISE = 11.0


def erasure_code_case(seed=14000):
    speeds = (1.0, 0.995, 1.005, 1.0)
    tracks = [TrackSpec(seed=seed + 10 * t, speed=speeds[t]) for t in range(TRACKS)]
    rng = np.random.default_rng(seed)

    # dropouts of 1, 2, 64 and 65 cycles, twice each, with a few of other lengths, in an order of each track's own
    for spec in tracks:
        line = 300 + int(rng.integers(0, 40))
        while line < CODE_STOPS[2] - 200 or (spec is tracks[3] and line < 9000):
            for length in rng.permutation(CODE_LENGTHS):
                spec.gaps.append((line, int(length)))
                line += int(length) + int(rng.integers(*CODE_SPACING))
        spec.gaps = [(first, length) for first, length in spec.gaps
                     if spec is tracks[3] or first + length + 100 < CODE_STOPS[tracks.index(spec)]]

    # tracks 0 to 2 stop and a pass is requested for each, with priors on track 0 and without on the others, and
    # track 1's pass asks for more symbols than its segment gives, so that padding follows its last erasures
    passes, engine_free = [], 0
    for t, priors, count in ((0, True, "full"), (1, False, "over"), (2, False, "full")):
        line = CODE_STOPS[t] + REQUEST_DELAY
        start = max(line + RING_LATENCY, engine_free)
        engine_free = start + CODE_STOPS[t] + GAP_LIMIT + PASS_OVERHEAD
        passes.append(PassSpec(line=line, track=t, priors=priors, count=count))
    lines = engine_free + RESUME_MARGIN + FLUSH_LINES
    for t in CODE_STOPS:
        tracks[t].gaps.append((CODE_STOPS[t], lines - CODE_STOPS[t]))
    tracks[3].gaps = [(first, min(length, lines - FLUSH_LINES - first)) for first, length in tracks[3].gaps
                      if first < lines - FLUSH_LINES - 100]

    return CaseSpec(
        name="erasure_code",
        summary=(f"Tracks 0 to 3 at tape speed nominal, -0.5%, +0.5% and nominal, with noise of {CODE_NOISE} LSB rms, "
                 f"so that detected outputs of reliability 0 before the floor come more often than at the nominal "
                 f"noise. Every track has dropouts of 1, 2, 64 and 65 cycles, and of 3 and 63, each length twice "
                 f"in a series and the series repeated, in an order of its own. Tracks 0, 1 and 2 stop at lines "
                 f"{CODE_STOPS[0]}, {CODE_STOPS[1]} and {CODE_STOPS[2]}, and a pass is requested for each, with "
                 f"priors on track 0 and without on tracks 1 and 2. Track 1's pass asks for more symbols than its "
                 f"segment gives, so that it ends on padding after the erasures of its stop. Track 3 runs on."),
        lines=lines, speed=1.0, tracks=tracks, passes=passes, noise=CODE_NOISE,
    )


def check_ring_clearance(name, passes, ops):
    """The bench sends a timing read at the start of its window and holds the ring for a timed write or request, so
    pass requests keep clear of them."""
    for op in ops:
        if op.kind == "aimed":
            first, last = op.first - AIMED_CLEARANCE, op.last + AIMED_CLEARANCE
        elif op.kind == "calibrate":
            first, last = op.first - 150, op.first + 150
        else:
            continue
        close = [spec.line for spec in passes if not spec.aimed and first < spec.line < last]
        if close:
            raise ValueError(f"{name}: a pass request at line {close[0]} meets the ring's timing access "
                             f"at line {op.first}")
    for aimed in [spec for spec in passes if spec.aimed]:
        close = [spec.line for spec in passes if spec is not aimed and abs(spec.line - aimed.line) < AIMED_CLEARANCE]
        if close:
            raise ValueError(f"{name}: a pass request at line {close[0]} meets the timed request at line "
                             f"{aimed.line}")


def case_specs():
    return [
        workload(),
        speed_case("speed_fast", 1.005, 0, "over", 2000),
        speed_case("speed_slow", 0.995, 2, "under", 3000),
        retime_case(),
        segments_case(),
        overload_case(),
        dropouts_case("dropouts_slow", 0.995, 8000, "stop"),
        dropouts_case("dropouts_fast", 1.005, 8100, "off"),
        erasures_case(),
        retime_dropouts_case(),
        retime_capacity_case(),
        retime_corners_case(),
        erasure_code_case(),
    ]


# model runs

def track_speed(spec, track):
    return spec.speed if track.speed is None else track.speed


def choose_count(policy, outputs, margin):
    even = outputs - outputs % 2
    if policy == "full":
        return even
    if policy == "over":
        return even + margin
    if policy == "under":
        return even - margin
    raise ValueError(policy)


def make_priors(rng, bits, instants, count, magnitudes=PRIOR_MAGNITUDES, wrong_sign=PRIOR_WRONG_SIGN):
    """Priors from the recorded bit at each output's symbol instant, some with the wrong sign. Positions beyond the
    instants given get a random bit."""
    priors = []
    for index in range(count):
        if index < len(instants):
            bit = int(bits[int(np.clip(np.rint(instants[index]), 0, len(bits) - 1))])
        else:
            bit = int(rng.integers(0, 2))
        magnitude = int(rng.integers(magnitudes[0], magnitudes[1] + 1))
        sign = 1 if bit else -1
        if rng.random() < wrong_sign:
            sign = -sign
        priors.append(sign * magnitude)
    return priors


def check_gap(valid, spec, end, track):
    """The request must come after the stop's markers, unless the pass freezes among them on purpose, and the
    track must stay stopped until the pass can have ended."""
    before = np.nonzero(valid[:spec.line])[0]
    last = before[-1] if len(before) else -1
    if spec.freeze_window is None and spec.line - last < GAP_LIMIT + 8:
        raise ValueError(f"track {track}: request at line {spec.line} among the markers of its stop")
    since = spec.line if spec.stop is None else spec.stop
    after = np.nonzero(valid[since:])[0]
    if len(after) and since + after[0] < end + RESUME_MARGIN:
        raise ValueError(f"track {track}: samples resume at line {since + after[0]} before the pass "
                         f"can have ended (line {end})")


def check_ops(spec, signals):
    """Register accesses and resets run one at a time, in order. A drst_n or srst_n pulse falls where no track has
    samples, srst_n ends with a sample on every track, and rrst_n is followed at once by an access."""
    for before, after in zip(spec.ops, spec.ops[1:]):
        if after.first < before.last:
            raise ValueError(f"{spec.name}: register windows overlap at line {after.first}")
    for index, op in enumerate(spec.ops):
        if op.kind == "drst" and any(signal.valid[op.first - 40:op.last].any() for signal in signals):
            raise ValueError(f"{spec.name}: samples within the drst_n pulse at line {op.first}")
        if op.kind == "srst":
            if any(signal.valid[op.first:op.last].any() for signal in signals):
                raise ValueError(f"{spec.name}: samples within the srst_n pulse at line {op.first}")
            if not all(signal.valid[op.last] for signal in signals):
                raise ValueError(f"{spec.name}: no sample on every track in the first line after srst_n")
        if op.kind == "rrst":
            following = spec.ops[index + 1] if index + 1 < len(spec.ops) else None
            if following is None or following.kind not in ("read", "write") or following.first != op.last:
                raise ValueError(f"{spec.name}: no access in the first line after rrst_n at line {op.last}")


@dataclass
class TrackRun:
    channel: object
    taps: list
    reads: dict
    soft_valid: list
    instants: list
    resets: list
    tables: dict
    floored: list = None


def run_track(spec, number, signal, track, late):
    """The live channel of one track, with the case's writes at the start or the end of their windows.
    A read's value must hold over its whole window, because the access may fall anywhere in it. A calibration
    read keeps the register's value after every line of its window instead.

    srst_n falls in its first line, after that line's clock edge, so the outputs that the partition registered
    up to that edge are kept, and the partition starts afresh in its last line."""
    channel = TrackChannel(control=Control.from_word(track.control), record=True)
    instances = [(0, channel)]
    burst_lines = {first for first, _ in track.bursts}
    kinds = ("read", "write", "calibrate", "aimed")
    ops = [(index, op) for index, op in enumerate(spec.ops) if op.track == number and op.kind in kinds]
    writes = {}
    for _, op in ops:
        if op.kind == "write":
            writes[op.last - WRITE_SETTLE if late else op.first] = op
        elif op.kind == "aimed":
            writes[op.last if late else op.first] = op
    resets = {op.first: op.last for op in spec.ops if op.kind == "srst"}
    in_reset_until = -1
    reads, tables = {}, {}
    track_taps, soft_valid, reset_marks = [], [], []
    for line, (sample, valid) in enumerate(zip(signal.data, signal.valid)):
        if line in resets:
            fresh = TrackChannel(record=True)
            fresh.soft = channel.soft
            channel = fresh
            instances.append((len(channel.soft), channel))
            reset_marks.append((line, len(channel.soft)))
            in_reset_until = resets[line]
        if line < in_reset_until:
            track_taps.append(None)
            soft_valid.append(0)
            continue
        if line in burst_lines and channel.datapath.gain < OVERLOAD_MIN_GAIN:
            raise ValueError(f"{spec.name}: gain {channel.datapath.gain} of track {number} at its burst "
                             f"(line {line}) is too low for the gain stage to saturate")
        if line in writes:
            channel.write(writes[line].address, writes[line].value)
        (_, output_valid), tap = channel.step(int(sample), int(valid), line)
        track_taps.append(tap)
        soft_valid.append(output_valid)
        for index, op in ops:
            if op.kind == "read" and op.first <= line < op.last:
                value = channel.register(op.address)
                if reads.setdefault(index, value) != value:
                    raise ValueError(f"{spec.name}: register {op.address} of track {number} changes within its "
                                     f"read window at line {line}")
            if op.kind == "calibrate" and op.first <= line <= op.last:
                tables.setdefault(index, []).append(channel.register(op.address))

    # the case's last erasures leave the partition after its last line
    for line in range(len(signal.data), len(signal.data) + FLUSH_LINES):
        channel.step(0, 0, line)
    if channel.gate_open or channel.datapath.soft_valid:
        raise RuntimeError(f"{spec.name}: track {number} still busy {FLUSH_LINES} lines after the case")

    # symbol instant of every live output, each partition run since a reset with its own records
    instants = []
    bounds = [first for first, _ in instances[1:]] + [len(channel.soft)]
    for (first, instance), last in zip(instances, bounds):
        path = instance.datapath
        instants += output_instants(signal.times, [output.erasure for output in channel.soft[first:last]],
                                    path.interpolants, path.lost)
    return TrackRun(channel, track_taps, reads, soft_valid, instants, reset_marks, tables)


def tail_markers(segment):
    count = 0
    for value in reversed(segment.samples):
        if value != MARKER:
            break
        count += 1
    return count


def longest_erasure_run(order, count):
    """Index of the first output of the longest run of erasures among the first count outputs."""
    best, best_length, start = 0, 0, None
    for index, erasure in enumerate(list(order[:count]) + [False]):
        if erasure and start is None:
            start = index
        elif not erasure and start is not None:
            if index - start > best_length:
                best, best_length = start, index - start
            start = None
    return best


def floored_outputs(outputs, raw):
    """For each output, whether it is a detected output whose reliability was 0 before the floor."""
    reliabilities = iter(raw)
    flags = [False if output.erasure else next(reliabilities) == 0 for output in outputs]
    if next(reliabilities, None) is not None:
        raise RuntimeError("more detected outputs in the detector's log than left the channel")
    return flags


def pass_kinds(result, segment, count):
    """kind*.hex words of a pass: each output's kind, and for an erasure the line of the marker whose step lost
    its symbol."""
    reliabilities = iter(result.raw)
    lost = iter(result.lost)
    words = []
    for erasure in result.order[:count]:
        if erasure:
            position, _ = next(lost)
            words.append((segment.lines[position] & 0xFFFFFF) << 8 | KIND_ERASURE)
        else:
            words.append(KIND_FLOORED if next(reliabilities) == 0 else KIND_DETECTED)
    words += [KIND_PADDING] * (count - len(words))
    return words


def run_case(spec):
    model.channel.Detector = RecordingDetector
    try:
        return record_case(spec)
    finally:
        model.channel.Detector = Detector


def record_case(spec):
    signals = [make_track(track.seed, spec.lines, speed=track_speed(spec, track), amplitude=AMPLITUDE,
                          noise=spec.noise, steps=track.steps, gaps=track.gaps) for track in spec.tracks]
    for signal, track in zip(signals, spec.tracks):
        signal.valid[spec.lines - FLUSH_LINES:] = 0
        for first, length in track.bursts:
            burst = signal.data[first:first + length] * OVERLOAD_GAIN
            signal.data[first:first + length] = np.clip(burst, -128, 127)

    check_ops(spec, signals)
    runs = []
    for number, (signal, track) in enumerate(zip(signals, spec.tracks)):
        run, raw = logged(run_track, spec, number, signal, track, late=False)
        run.floored = floored_outputs(run.channel.soft, raw)
        if any(op.kind in ("write", "aimed") and op.track == number for op in spec.ops):
            late = run_track(spec, number, signal, track, late=True)
            if late.taps != run.taps or late.reads != run.reads or late.channel.soft != run.channel.soft \
                    or late.tables != run.tables:
                raise ValueError(f"{spec.name}: track {number} depends on where its writes land in their windows")
        for index, value in run.reads.items():
            spec.ops[index].value = value
        runs.append(run)

    # writers advance cycle by cycle, with each pass's request and release in request order
    writers = [BufferWriter() for _ in range(TRACKS)]
    cursors = [0] * TRACKS
    releases = [[] for _ in range(TRACKS)]
    srst_lines = {op.first for op in spec.ops if op.kind == "srst"}

    def advance(track, until):
        while cursors[track] < until:
            cycle = cursors[track]
            if cycle in srst_lines:
                writers[track] = BufferWriter()
                releases[track] = []
            if releases[track] and releases[track][0] == cycle:
                releases[track].pop(0)
                writers[track].release()
            writers[track].step(runs[track].taps[cycle], runs[track].soft_valid[cycle])
            cursors[track] += 1

    def frozen_segment(writer, track, cursor, line):
        while cursor < line:
            writer.step(runs[track].taps[cursor], runs[track].soft_valid[cursor])
            cursor += 1
        writer.request()
        while not writer.frozen:
            writer.step(runs[track].taps[cursor], runs[track].soft_valid[cursor])
            cursor += 1
        return writer.segment

    outcomes = []
    engine_free = 0
    for number, pass_spec in enumerate(spec.passes):
        prior_seed = spec.tracks[0].seed + 100 * number + 1
        track = pass_spec.track
        run = runs[track]
        signal = signals[track]

        # Where the request may reach the writer anywhere in a window, each landing is tried on a copy. Every
        # word boundary among the dropout's markers that it can end on is an outcome of its own, and the bench
        # tells them apart by SEG_WORDS.
        segments = []
        if pass_spec.freeze_window is not None:
            first, last, dropout = pass_spec.freeze_window
            advance(track, first)
            seen = set()
            for line in range(first, last + 1):
                trial = frozen_segment(copy.deepcopy(writers[track]), track, cursors[track], line)
                markers = tail_markers(trial)
                key = (trial.words, trial.last_word_samples)
                mid_dropout = markers and trial.lines[-markers - 1] == dropout - 1
                if (mid_dropout or pass_spec.race) and key not in seen:
                    if pass_spec.late_valid and trial.valid is not None:
                        raise ValueError(f"{spec.name}: pass {number} may freeze {VALID_DELAY} or more cycles after "
                                         f"its checkpoint (request at line {line})")
                    seen.add(key)
                    segments.append(trial)
        advance(track, pass_spec.line)
        writers[track].request()
        while not writers[track].frozen:
            advance(track, cursors[track] + 1)
        segment = writers[track].segment
        if not segments:
            segments = [segment]
        if pass_spec.race and (len(segments) != 2 or all(tail_markers(candidate) for candidate in segments)):
            raise ValueError(f"{spec.name}: pass {number} has no outcome in which a sample beats the timeout")

        # A freeze less than VALID_DELAY cycles after the checkpoint's sample takes the count when it is written.
        if segment.valid is None and pass_spec.late_valid:
            advance(track, cursors[track] + VALID_DELAY + 1)
        elif pass_spec.late_valid:
            raise ValueError(f"{spec.name}: pass {number} freezes after its checkpoint's output count is taken")
        if segment.valid is None:
            raise RuntimeError(f"{spec.name}: pass {number} freezes before its checkpoint's output count is taken")

        # samples of -128 that the segment holds as -127
        clamped = sorted({tap.line for tap in run.taps if tap is not None and tap.data == -128}
                         & {line for line, value in zip(segment.lines, segment.samples) if value != MARKER})
        if pass_spec.clamped and not clamped:
            raise ValueError(f"{spec.name}: pass {number} replays no sample of -128")

        longest = max(len(candidate.samples) for candidate in segments)
        start = max(pass_spec.line + RING_LATENCY, engine_free)
        end = start + longest + PASS_OVERHEAD
        engine_free = end
        check_gap(signal.valid, pass_spec, end, track)
        releases[track].append(end)

        # the live outputs from the segment's first on: the k-th pass output stands for the (SEG_VALID + k)-th
        # valid output since srst_n
        base = 0
        for line, index in run.resets:
            if line <= segment.lines[0]:
                base = index
        live = run.instants[base + segment.valid:]

        results = [logged_retime(candidate, 2) for candidate in segments]
        count = None
        for _ in range(8):
            # priors steer the timing loop, so the symbol count is settled with them applied
            previous = count
            count = choose_count(pass_spec.count, max(result.produced for result in results), pass_spec.margin)
            if count == previous:
                break
            rng = np.random.default_rng(prior_seed)
            if pass_spec.prior_source == "live":
                priors = make_priors(rng, signal.bits, live, count, STRONG_PRIORS, STRONG_WRONG_SIGN)
            else:
                result = results[0]
                own = output_instants(signal.times, result.order, result.record, result.lost, segment.lines)
                priors = make_priors(rng, signal.bits, own, count)
            results = [logged_retime(candidate, count, priors if pass_spec.priors else None)
                       for candidate in segments]
        else:
            raise RuntimeError(f"{spec.name}: symbol count of pass {number} does not settle")
        result = results[segments.index(segment)] if segment in segments else logged_retime(
            segment, count, priors if pass_spec.priors else None)
        if any(other.outputs != result.outputs for other in results):
            raise RuntimeError(f"{spec.name}: pass {number} gives different outputs for different freezes")

        # aligned: the pass output's symbol instant lies within half a symbol of that of the live output it stands for
        own = output_instants(signal.times, result.order, result.record, result.lost, segment.lines)
        aligned = []
        for index in range(count):
            if index < len(own) and index < len(live):
                aligned.append(int(abs(own[index] - live[index]) < 0.5))
            else:
                aligned.append(2)

        # a decoder pause in the middle of the longest run of erasures, so that an erasure finds the FIFO empty
        mark = longest_erasure_run(result.order, count)
        if pass_spec.pause and (not pass_spec.priors or mark + PAUSE_RUN > count
                                or not all(result.order[mark:mark + PAUSE_RUN])):
            raise ValueError(f"{spec.name}: pass {number} has no run of {PAUSE_RUN} erasures for the decoder's pause")

        alternatives = [(candidate.words, candidate.last_word_samples, int(other.short), tail_markers(candidate))
                        for candidate, other in zip(segments, results)] if pass_spec.freeze_window else []
        outcomes.append(PassOutcome(pass_spec, segment, count, result.interpolants, result.short, priors,
                                    result.outputs, end, result.erasures, aligned, mark, alternatives, clamped,
                                    pass_kinds(result, segment, count)))
    return signals, runs, outcomes


# lock at the end of a case

@dataclass
class LockFigures:
    truth: list
    integ: int
    mismatches: int
    offset: int
    final_integ: int


def lock_figures(signal, channel):
    """The recorded bits around the last LOCK_SYMBOLS symbols of a track, the integrator that its tape speed
    needs, and how the model's own decisions and integrator compare with them."""
    last = int(np.nonzero(signal.valid)[0][-1])
    centre = int(np.floor(signal.times[last])) - 2
    first = centre - LOCK_SYMBOLS + 1 - LOCK_WINDOW
    truth = [int(bit) for bit in signal.bits[first:first + LOCK_SYMBOLS + 2 * LOCK_WINDOW]]
    integ = int(np.rint(65536 * (signal.times[last] - signal.times[last - 1]) - NOMINAL_RESET))

    decided = np.array([1 - (output.value >> 5) for output in channel.detected[-LOCK_SYMBOLS:]])
    counts = [int((np.array(truth[offset:offset + LOCK_SYMBOLS]) != decided).sum())
              for offset in range(2 * LOCK_WINDOW + 1)]
    best = int(np.argmin(counts))
    return LockFigures(truth, integ, counts[best], best - LOCK_WINDOW, channel.datapath.integ)


def check_lock(spec, signals, channels):
    for track, (signal, channel) in enumerate(zip(signals, channels)):
        lock = lock_figures(signal, channel)
        if lock.mismatches > LOCK_MISMATCHES or abs(lock.final_integ - lock.integ) > LOCK_INTEG_TOLERANCE:
            raise ValueError(f"{spec.name}: the model's track {track} ends unlocked ({lock.mismatches} of "
                             f"{LOCK_SYMBOLS} decisions wrong, integrator {lock.final_integ}, needed {lock.integ})")


# files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(spec, signals, runs, outcomes, root):
    channels = [run.channel for run in runs]
    folder = root / spec.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    words = []
    for line in range(spec.lines):
        word = 0
        for track, signal in enumerate(signals):
            word |= int(signal.valid[line]) << (32 + track)
            word |= (int(signal.data[line]) & 0xFF) << (8 * track)
        words.append(word)
    write_lines(folder / "samples.hex", words, 9)

    for track, (channel, run) in enumerate(zip(channels, runs)):
        write_lines(folder / f"soft{track}.hex",
                    [(output.line & 0xFFFFFF) << 8 | (ERASURE_FLAG if output.erasure else 0)
                     | (FLOOR_FLAG if floored else 0) | output.value
                     for output, floored in zip(channel.soft, run.floored)], 8)

    write_lines(folder / "control.hex", [track.control for track in spec.tracks], 4)
    state = []
    for channel in channels:
        path = channel.datapath
        state += [path.gain, path.integ & 0xFFFF, path.acc, path.symbols]
    write_lines(folder / "final.hex", state, 4)

    table = []
    for number, outcome in enumerate(outcomes):
        segment = outcome.segment
        flags = int(outcome.short) | segment.last_word_samples << 8 | len(outcome.alternatives) << 16 \
            | PASS_EVENTS[outcome.spec.event] << 24 | (AIMED_FLAG if outcome.spec.aimed else 0) \
            | (PAUSE_FLAG if outcome.spec.pause else 0) | (RACE_FLAG if outcome.spec.race else 0)
        table += [outcome.spec.line, outcome.spec.track, int(outcome.spec.priors), outcome.count,
                  segment.words, segment.start, segment.symbol, flags, segment.valid, outcome.mark, segment.end]
        write_lines(folder / f"prior{number}.hex", [prior & 0x3F for prior in outcome.priors], 2)
        write_lines(folder / f"rt{number}.hex", outcome.outputs, 2)
        write_lines(folder / f"align{number}.hex", outcome.aligned, 1)
        write_lines(folder / f"kind{number}.hex", outcome.kinds, 8)
        if outcome.alternatives:
            write_lines(folder / f"freeze{number}.hex",
                        [words | real << 12 | short << 16 | markers << 20
                         for words, real, short, markers in outcome.alternatives], 8)
    write_lines(folder / "passes.hex", table, 8)

    if spec.ops:
        words, values = [], []
        for index, op in enumerate(spec.ops):
            words += [OP_KINDS[op.kind] << 12 | op.track << 8 | op.address, op.value, op.first, op.last]
            if op.kind == "calibrate":
                values += runs[op.track].tables[index]
        write_lines(folder / "ops.hex", words, 8)
        if values:
            write_lines(folder / "calibrate.hex", values, 4)
    if spec.lock:
        table = []
        for track, (signal, channel) in enumerate(zip(signals, channels)):
            lock = lock_figures(signal, channel)
            table += [LOCK_SYMBOLS, LOCK_WINDOW, LOCK_MISMATCHES, lock.integ & 0xFFFF, LOCK_INTEG_TOLERANCE]
            write_lines(folder / f"truth{track}.hex", lock.truth, 1)
        write_lines(folder / "lock.hex", table, 4)

    (folder / "README.txt").write_text("generated by model/generate_cases.py, do not edit\n")
    (folder / "case.txt").write_text(describe(spec, signals, channels, outcomes))


def describe(spec, signals, channels, outcomes):
    text = [f"{spec.name}: generated by model/generate_cases.py, do not edit", "", spec.summary, ""]
    speeds = sorted({track_speed(spec, track) for track in spec.tracks})
    speed = " and ".join(str(value) for value in speeds)
    text.append(f"Lines {spec.lines}, the last {FLUSH_LINES} without samples. Tape speed factor {speed}, "
                f"read-back amplitude {AMPLITUDE} of the target levels, noise {spec.noise} LSB rms. The "
                f"interpolator loses about a tenth of the amplitude, so the gain loop settles near 1.2.")
    text.append("")
    text.append("control.hex holds each track's CONTROL word, written before the first sample, and final.hex each "
                "track's GAIN, INTEG, PHASE and SYMBOLS once the case has run out.")
    text.append("")
    text.append("soft*.hex holds every soft output of a track in order, one word a line: bits 31:8 the sample line "
                "(24-bit two's complement), bit 7 set for an erasure, bit 6 set for a detected output whose "
                "reliability was 0 before the floor that makes it leave with 1, bits 5:0 the soft output. A detected "
                "output's line is that of the sample that was x0 when its interpolant was made. An erasure's line "
                "is that of the sample that would have been x0 in the cycle of the lost carry, so every output "
                "leaves at the same latency from its line. A track whose first sample is in line 0 starts with "
                "two erasures of lines -2 and -1 (fffffe and ffffff). Erasures are never detected symbols: they "
                "are left out of the throughput count, of the lock judgement and of the symbol numbers of "
                "segments. The last erasures of a track may reach the pins up to 30 cycles after the case's last "
                "line.")
    text.append("")
    if outcomes:
        text.append("passes.hex holds eleven words a pass: request line, track, priors, N, SEG_WORDS, SEG_START, "
                    "SEG_SYMBOL, flags, SEG_VALID, the index of the first output of the pass's longest run of "
                    "erasures, and SEG_END. The flags are bit 0 short segment, bits 11:8 real bytes of the last "
                    "word, bits 23:16 the number of freeze outcomes in freeze*.hex, bits 26:24 a reset that the "
                    "bench applies in that run of erasures (1 drst_n, 2 rrst_n, 3 srst_n), bit 27 a request "
                    "that the bench times to reach the top's registers at its line and bit 28 a pause of the "
                    "decoder's priors 32 outputs into that run of erasures, long enough for the FIFO to run empty. "
                    "Each buffered dropout of L cycles holds min(L, 64) marker bytes, the stop before a request "
                    "included, and each marker after the segment's first sample is a step of the engine's "
                    "accumulator whose carry leaves as an erasure (00). prior*.hex and rt*.hex hold the N priors "
                    "and outputs of each pass. kind*.hex has a word for each "
                    "output: bits 1:0 0 for a detected output, 1 for one whose reliability was 0 before the floor, "
                    "2 for an erasure and 3 for padding, and for an erasure bits 31:8 the line of the marker whose "
                    "step lost its symbol. align*.hex has a digit for each output: 1 when its symbol instant "
                    "lies within half a symbol of that of the live output it stands for, "
                    "the (SEG_VALID + k)-th valid output since srst_n for the k-th, 0 when not, and 2 for padding. "
                    "An output's symbol instant is where its accumulator carried, between the ADC times of x2 and "
                    "x1 at the phase index, with the ADC's own lines standing in where a dropout or the start left "
                    "the window without samples. freeze*.hex lists, for a request that may reach the writer among the "
                    "markers of a dropout, every outcome: SEG_WORDS | real bytes << 12 | short << 16 | markers at the "
                    "segment's end << 20. Every outcome gives the same outputs.")
        text.append("")
    for track, (track_spec, signal, channel) in enumerate(zip(spec.tracks, signals, channels)):
        gaps = ", ".join(f"{first}+{length}" for first, length in track_spec.gaps) or "none"
        steps = ", ".join(f"{offset:+} symbol at {line}" for line, offset in track_spec.steps) or "none"
        line = (f"track {track}: seed {track_spec.seed}, speed {track_speed(spec, track_spec)}, "
                f"{len(channel.detected)} detected outputs and {len(channel.erasures)} erasures, final gain "
                f"{channel.datapath.gain / 256:.3f}, "
                f"phase steps {steps}, gaps (line+length) {gaps}")
        if track_spec.bursts:
            line += ", bursts " + ", ".join(f"{first}+{length}" for first, length in track_spec.bursts)
        if track_spec.control != CONTROL_RESET:
            line += f", CONTROL {track_spec.control:04x}"
        text.append(line)
    text.append("")
    for number, outcome in enumerate(outcomes):
        segment = outcome.segment
        compared = [flag for flag in outcome.aligned if flag != 2]
        share = 100 * sum(compared) / len(compared) if compared else 0
        text.append(f"pass {number}: request line {outcome.spec.line}, track {outcome.spec.track}, "
                    f"priors {'yes' if outcome.spec.priors else 'no'}, N {outcome.count}, segment "
                    f"{segment.words} words ({len(segment.samples)} bytes, {segment.markers} of them markers, "
                    f"last word {segment.last_word_samples} real) from sample {segment.start}, symbol "
                    f"{segment.symbol}, SEG_VALID {segment.valid}, {outcome.symbols} symbols and "
                    f"{outcome.erasures} erasures, short {'yes' if outcome.short else 'no'}, {share:.1f}% aligned")
        if outcome.clamped:
            text.append(f"  samples of -128, stored as -127, from lines {', '.join(map(str, outcome.clamped))}")
        for words, real, short, markers in outcome.alternatives:
            text.append(f"  freeze outcome: {words} words, last word {real} real, {markers} markers at the end, "
                        f"short {'yes' if short else 'no'}")
    if spec.ops:
        text.append("")
        text.append("ops.hex lists register accesses and reset pulses, four words each: kind << 12 | track << 8 | "
                    "local address, value, first line, last line. Kinds are 0 read, 1 write, 2 drst_n, 3 srst_n "
                    "and 4 rrst_n. An access starts at or after its first line and ends by its last, and a read's "
                    "value holds over its whole window. drst_n is asserted in its first line and released in its "
                    "last, and every track's samples resume in the line after.")
        kinds = {op.kind for op in spec.ops}
        if "calibrate" in kinds:
            text.append("Kind 5 is a read that times the ring: calibrate.hex holds the register's value after every "
                        "line of its window, one window after the other, and the value read tells which line the "
                        "read sampled. Kind 6 is a write timed by it, whose strobe at the partition must come within "
                        "its window. The model gives the same outputs for a strobe anywhere in that window.")
        if "srst" in kinds:
            text.append("srst_n falls in its first line, after that line's clock edge, and is released so that its "
                        "last line is the first cycle out of reset at the partitions, which takes a sample on every "
                        "track. soft*.hex holds the outputs that the partitions registered before srst_n fell, and "
                        "those due at the pins after it falls are lost. After the reset every register is at its "
                        "reset value and the outputs start again with two erasures.")
        if "rrst" in kinds:
            text.append("rrst_n is asserted in its first line and released in its last, and the access that follows "
                        "starts its request frame in the ring node's first cycle out of reset.")
        for op in spec.ops:
            if op.kind in ("drst", "srst", "rrst"):
                text.append(f"lines {op.first} to {op.last}: {op.kind}_n asserted")
            else:
                text.append(f"lines {op.first} to {op.last}: {op.kind} track {op.track} register {op.address} "
                            f"value {op.value:04x}")
    if spec.lock:
        text.append("")
        text.append(f"lock.hex and truth*.hex: the last {LOCK_SYMBOLS} detected outputs of each track must match "
                    f"the recorded bits at one of {2 * LOCK_WINDOW + 1} alignments with at most {LOCK_MISMATCHES} "
                    f"wrong, and INTEG must lie within {LOCK_INTEG_TOLERANCE} of the value that the tape speed "
                    f"needs.")
        for track, (signal, channel) in enumerate(zip(signals, channels)):
            lock = lock_figures(signal, channel)
            text.append(f"track {track}: INTEG {lock.final_integ}, needed {lock.integ}; {lock.mismatches} of "
                        f"{LOCK_SYMBOLS} decisions wrong at alignment {lock.offset:+}")
    return "\n".join(text) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args(argv)

    for spec in case_specs():
        if args.cases and spec.name not in args.cases:
            continue
        begin = time.time()
        signals, runs, outcomes = run_case(spec)
        if spec.lock:
            check_lock(spec, signals, [run.channel for run in runs])
        write_case(spec, signals, runs, outcomes, args.out)
        passes = "; ".join(f"track {o.spec.track} N {o.count} outputs {o.symbols}+{o.erasures}" for o in outcomes)
        print(f"{spec.name}: {spec.lines} lines, {passes} ({time.time() - begin:.1f} s)")


if __name__ == "__main__":
    main()
