"""Checks of the reference model and the channel generator."""

import collections
import filecmp
import hashlib
import pathlib
import re

import numpy as np
import pytest

from model.analysis import decisions
from model.channel import (COEFFICIENTS, CONTROL_ADDRESS, CONTROL_RESET, GAIN_ADDRESS, IDLE_LIMIT, Control,
                           Datapath, Detector, TrackChannel, scale)
from model.engine import RT_LOOP_RESET, BufferWriter, Segment, retime
from model.generate_cases import CASES, case_specs, run_case, write_case
from model.readback import make_track

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]


def plan_coefficients():
    text = (REPOSITORY / "doc" / "plan.rst").read_text()
    rows = re.findall(r"^\s+(\d+), (-?\d+), (-?\d+), (-?\d+), (-?\d+)\s*$", text, re.MULTILINE)
    return {int(row[0]): tuple(int(value) for value in row[1:]) for row in rows}


def test_coefficients_match_plan_table():
    table = plan_coefficients()
    assert sorted(table) == list(range(32))
    assert COEFFICIENTS == tuple(table[mu] for mu in range(32))


def test_reset_control_word():
    control = Control.from_word(CONTROL_RESET)
    assert (control.timing_loop, control.gain_loop, control.track_off) == (True, True, False)
    assert (control.kp, control.ki, control.kg) == (4, 13, 9)
    assert control.word() == CONTROL_RESET == 0x9D43
    assert Control() == control
    assert Control.from_word(0xFFFF).word() == 0xFFF7


def test_engine_loop_reset():
    assert RT_LOOP_RESET == 0x00D4


def test_scale_rounds_to_nearest():
    assert scale(-1, 9) == 0
    assert scale(1, 9) == 1
    assert scale(-96, 11) == -12
    assert scale(-103, 12) == -6
    assert scale(-104, 12) == -6
    assert scale(-105, 12) == -7
    assert scale(5, 4) == 80
    assert scale(-2048, 0) == -2048 * 256


def test_scale_is_floor_plus_first_dropped_bit():
    # the RTL adds the first bit that the shift drops as a carry
    for shift in range(16):
        for error in range(-2048, 2048):
            product = error << 8
            dropped = (product >> (shift - 1)) & 1 if shift else 0
            assert scale(error, shift) == (product >> shift) + dropped


def test_metrics_compare_across_wrap():
    detector = Detector()
    detector.metrics = [4090] * 8
    detector.metrics[1] = 5
    errors = (0, 0, 0, 0, 0)
    detector.step(1, errors, 0, 0, 0)
    # state 0 has predecessors 0 (4090) and 1 (5 = 4101 mod 4096): the wrapped metric is larger
    assert detector.metrics[0] == 4090
    assert detector.reliabilities[0][0] == 31


def short_channel(speed, seed=7, lines=3500):
    signal = make_track(seed, lines, speed=speed, amplitude=0.92, noise=5.0)
    channel = TrackChannel(record=True)
    channel.run(signal.data, signal.valid)
    return decisions(signal, channel.datapath.interpolants, [output.value for output in channel.detected])


def test_timing_loop_locks_at_nominal_speed():
    result = short_channel(1.0)
    settled = slice(1500, None)
    assert np.sqrt(np.nanmean(result.phase_error[settled] ** 2)) < 0.1
    assert result.error[settled].mean() < 0.01
    assert 290 <= result.gain[-1] <= 330


def test_soft_output_latency_and_order():
    signal = make_track(3, 600, noise=5.0)
    channel = TrackChannel()
    channel.run(signal.data, signal.valid)
    lines = [output.line for output in channel.soft]
    assert lines == sorted(lines)
    assert len(channel.detected) == pytest.approx(600 / 1.01, abs=2)


def recorded_segment(lines=1600):
    signal = make_track(11, lines, amplitude=0.92, noise=5.0)
    channel = TrackChannel()
    taps = channel.run(signal.data, signal.valid, flush=80)
    writer = BufferWriter()
    for tap in taps:
        writer.step(tap)
    writer.request()
    while not writer.frozen:
        writer.step(None)
    return writer.segment


@pytest.mark.parametrize("extra", [-40, 0, 40])
def test_pass_gives_exactly_n_outputs(extra):
    segment = recorded_segment()
    symbols = retime(segment, 2).produced
    count = symbols - symbols % 2 + extra
    result = retime(segment, count)
    assert len(result.outputs) == count
    assert result.produced == symbols
    assert result.short == (count > symbols)
    if extra > 0:
        assert result.outputs[symbols:] == [0] * (count - symbols)


def test_pass_rejects_odd_count_and_missing_priors():
    segment = recorded_segment(400)
    with pytest.raises(ValueError):
        retime(segment, 101)
    with pytest.raises(ValueError):
        retime(segment, 100, priors=[0] * 99)


def test_priors_change_decisions():
    segment = recorded_segment(800)
    count = 600
    plain = retime(segment, count)
    forced = retime(segment, count, priors=[31] * count)
    assert sum(value >> 5 for value in forced.outputs) < sum(value >> 5 for value in plain.outputs)


def synthetic_taps(count):
    from model.channel import TapSample
    return [TapSample(data=index & 0x7F, phase=index, integ=-index, symbol=index, line=index) for index in range(count)]


def test_writer_starts_at_oldest_checkpoint_after_wrap():
    writer = BufferWriter()
    for tap in synthetic_taps(900 * 8 + 8 * 5):
        writer.step(tap)
    writer.request()
    writer.step(None)
    segment = writer.segment
    # 905 words written: pointer 137, oldest valid word 137, first checkpoint at 192
    assert segment.first_pointer == 192
    assert segment.words == 768 - (192 - 137)
    assert segment.start == 192 * 8
    assert segment.phase == segment.start and segment.integ == -segment.start
    assert segment.samples[0] == segment.start & 0x7F
    assert segment.end == 905 * 8


def test_writer_pads_partial_word_after_timeout():
    writer = BufferWriter()
    for tap in synthetic_taps(8 * 10 + 3):
        writer.step(tap)

    # the stop's 64 markers leave the last word three bytes full, and the timeout counts from the request
    for _ in range(64):
        writer.step(None)
    writer.request()
    for _ in range(63):
        writer.step(None)
    assert not writer.frozen
    writer.step(None)
    assert writer.frozen
    segment = writer.segment
    assert (segment.words, segment.last_word_samples, segment.end) == (19, 3, 83)
    assert len(segment.samples) == 147


def test_writer_refuses_request_without_samples():
    writer = BufferWriter()
    with pytest.raises(ValueError):
        writer.request()
    with pytest.raises(ValueError):
        writer.release()


def test_generator_is_deterministic_and_cases_are_current(tmp_path):
    spec = next(spec for spec in case_specs() if spec.name == "retime")
    for folder in ("first", "second"):
        write_case(spec, *run_case(spec), tmp_path / folder)
    names = sorted(path.name for path in (tmp_path / "first" / "retime").iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first" / "retime", tmp_path / "second" / "retime",
                                               names, shallow=False)
    assert not mismatch and not errors
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first" / "retime", CASES / "retime", names, shallow=False)
    assert not mismatch and not errors, "tests/cases/retime is out of date: run model/generate_cases.py"


def idle_run(channel, cycles):
    states = []
    for _ in range(cycles):
        channel.step(0, 0)
        states.append((channel.gate_open, channel.datapath.acc, channel.datapath.symbols))
    return states


def test_gate_closed_after_reset_until_first_sample():
    channel = TrackChannel()
    states = idle_run(channel, 200)
    assert not any(open_ for open_, _, _ in states)
    assert channel.datapath.acc == 0 and channel.datapath.symbols == 0
    channel.step(5, 1)
    assert channel.gate_open


def test_accumulator_runs_through_dropout_without_counting_symbols():
    signal = make_track(5, 800, amplitude=0.92, noise=5.0)
    channel = TrackChannel()
    for sample, valid in zip(signal.data, signal.valid):
        channel.step(int(sample), int(valid))
    path = channel.datapath
    # two more edges move the last sample from the input register into x0
    for _ in range(2):
        channel.step(0, 0)
    assert path.x0_valid
    channel.step(0, 0)
    assert not path.x0_valid
    symbols = path.symbols
    for _ in range(40):
        acc, adv = path.acc, path.adv
        channel.step(0, 0)
        assert path.acc == (acc + adv) & 0xFFFF
        assert path.symbols == symbols


def test_engine_accumulator_holds_without_samples():
    path = Datapath(gain_stage=False)
    path.load(1234, 0)
    for _ in range(10):
        path.step(0, 0)
    assert path.acc == 1234


def test_gate_closes_after_idle_limit_and_reopens():
    signal = make_track(9, 3000, amplitude=0.92, noise=5.0)
    stop, resume = 1200, 1500
    signal.valid[stop:resume] = 0
    channel = TrackChannel()
    opened, latencies = [], []
    for line, (sample, valid) in enumerate(zip(signal.data, signal.valid)):
        before = len(channel.soft)
        channel.step(int(sample), int(valid), line)
        opened.append(channel.gate_open)
        latencies += [line - output.line for output in channel.soft[before:]]
    # open for the edge that takes the last sample, IDLE_LIMIT edges after it and until the last erasure has left
    last_erasure = max(output.line for output in channel.erasures if output.line < resume - 3)
    closed = last_erasure + 32
    assert last_erasure == stop + IDLE_LIMIT - 4
    assert all(opened[:closed])
    assert not any(opened[closed:resume])
    assert all(opened[resume:])
    # the latency from the sample in x0 to the soft-output register does not change
    assert len(set(latencies)) == 1


def test_gain_write_opens_gate_for_one_edge():
    channel = TrackChannel()
    idle_run(channel, 10)
    channel.write(GAIN_ADDRESS, 0x1F3)
    states = idle_run(channel, 4)
    assert [open_ for open_, _, _ in states] == [False, True, False, False]
    assert channel.datapath.gain == 0x1F3
    assert channel.register(GAIN_ADDRESS) == 0x1F3
    assert channel.datapath.acc == 0


def test_gain_write_in_idle_window_keeps_accumulator_running():
    channel = TrackChannel()
    channel.step(3, 1)
    idle_run(channel, 10)
    acc, adv = channel.datapath.acc, channel.datapath.adv
    channel.write(GAIN_ADDRESS, 300)
    idle_run(channel, 2)
    assert channel.datapath.gain == 300
    assert channel.datapath.acc == (acc + 2 * adv) & 0xFFFF


def test_track_off_ignores_samples():
    signal = make_track(13, 2000, amplitude=0.92, noise=5.0)
    channel = TrackChannel()
    taps = []
    off_line, on_line = 600, 1400
    for line, (sample, valid) in enumerate(zip(signal.data, signal.valid)):
        if line == off_line:
            channel.write(CONTROL_ADDRESS, CONTROL_RESET | 4)
        if line == on_line:
            channel.write(CONTROL_ADDRESS, CONTROL_RESET)
        taps.append(channel.step(int(sample), int(valid), line)[1])
        if line == off_line + 1 + IDLE_LIMIT:
            assert channel.gate_open
        if off_line + 2 + IDLE_LIMIT + 29 <= line < on_line:
            assert not channel.gate_open
    recorded = [tap.line for tap in taps if tap is not None]
    # the write acts at the second edge after its strobe, in both directions
    assert off_line + 1 in recorded and off_line + 2 not in recorded
    assert on_line + 1 not in recorded and on_line + 2 in recorded
    assert not any(off_line + 2 <= line <= on_line + 1 for line in recorded)
    assert channel.register(CONTROL_ADDRESS) == CONTROL_RESET
    assert channel.soft[-1].line > on_line


# erasures

DROPOUT_LEAD = 1500


def dropout_run(lengths, speed=1.005, seed=21, spacing=300, gain_write=None):
    """A track with dropouts of the given lengths, the first after DROPOUT_LEAD lines, and 100 lines without
    samples at the end. Each cycle keeps whether x0 was valid, the accumulator before and after the edge and the
    gate. A gain_write (line, value) is a GAIN write strobe."""
    starts, line = [], DROPOUT_LEAD
    for length in lengths:
        starts.append(line)
        line += length + spacing
    signal = make_track(seed, line + 300, speed=speed, amplitude=0.92, noise=5.0,
                        gaps=list(zip(starts, lengths)) + [(line + 200, 100)])
    channel = TrackChannel(record=True)
    cycles, emitted, taps = [], [], []
    for line, (sample, valid) in enumerate(zip(signal.data, signal.valid)):
        if gain_write is not None and line == gain_write[0]:
            channel.write(GAIN_ADDRESS, gain_write[1])
        x0_valid, acc = channel.datapath.x0_valid, channel.datapath.acc
        before = len(channel.soft)
        taps.append(channel.step(int(sample), int(valid), line)[1])
        emitted += [line] * (len(channel.soft) - before)
        cycles.append((x0_valid, acc, channel.datapath.acc, channel.gate_open))
    return channel, starts, cycles, emitted, taps


def lost_carries(cycles, first=0, last=None):
    """Cycles in which the accumulator wrapped without a valid x0, read from its values alone."""
    return [cycle for cycle, (x0_valid, before, after, _) in enumerate(cycles[:last]) if cycle >= first
            and not x0_valid and after < before]


def stepped_without_x0(cycles, first, last):
    return [cycle for cycle in range(first, last) if not cycles[cycle][0] and cycles[cycle][2] != cycles[cycle][1]]


@pytest.mark.parametrize("length", [63, 64, 65, 200])
def test_erasures_at_the_gate_edge(length):
    channel, (start,), cycles, emitted, _ = dropout_run([length])
    window = (start, start + length + 3)
    carries = lost_carries(cycles, *window)
    outputs = [output for output in channel.soft if start <= output.line < start + length]

    # one output for each lost carry, at the line whose sample would have been x0 then
    assert [output.line for output in outputs] == [cycle - 3 for cycle in carries]
    assert all(output.value == 0 and output.erasure for output in outputs)
    assert len(channel.erasures) == len(lost_carries(cycles))

    # the accumulator steps in every cycle of the dropout up to 64, then in the 64th after the last sample and the
    # three before the next sample is x0
    steps = stepped_without_x0(cycles, *window)
    if length <= 64:
        assert steps == list(range(start + 3, start + length + 3))
    else:
        assert steps == list(range(start + 3, start + 64)) + list(range(start + length, start + length + 3))
    assert len(steps) == min(length, 64)

    # every output, detected or erased, leaves 31 cycles after its line
    assert {cycle - output.line for cycle, output in zip(emitted, channel.soft)} == {31}

    # the gate holds from the cycle after the last erasure has left, and only in a long dropout
    held = [cycle for cycle in range(*window) if not cycles[cycle][3]]
    if length <= 65:
        assert held == []
    else:
        last = max(cycle for cycle in carries if cycle < start + 64)
        assert held == list(range(last + 29, start + length))


def test_two_erasures_after_reset():
    signal = make_track(5, 400, amplitude=0.92, noise=5.0)
    channel = TrackChannel()
    first = 10
    cycles = []
    for line in range(400):
        x0_valid, acc = channel.datapath.x0_valid, channel.datapath.acc
        channel.step(int(signal.data[line]), int(line >= first), line)
        cycles.append((x0_valid, acc, channel.datapath.acc, channel.gate_open))
    assert [after for _, _, after, _ in cycles[first - 1:first + 3]] == [0, 64888, 64240, 63592]
    assert lost_carries(cycles) == [first + 1, first + 2]
    assert [(output.line, output.value) for output in channel.soft[:2]] == [(first - 2, 0), (first - 1, 0)]
    assert channel.soft[2].line == first
    assert channel.erasures == channel.soft[:2]


# Release 1.0's detected outputs, buffer taps and final loop state for dropout_run([63, 64, 65, 200]) with a GAIN
# write in the 200-cycle dropout
RELEASE_1_0_DIGEST = "1dc3ac002a3cf1f2001f397fe85c3f9a15de5fdab99b4950d1ef74c0eeaab4ba"


Output = collections.namedtuple("Output", "line value")


def release_digest(detected, taps, channel):
    path = channel.datapath
    text = repr(([(output.line, output.value) for output in detected],
                 [None if tap is None else (tap.data, tap.phase, tap.integ, tap.symbol, tap.line) for tap in taps],
                 (path.acc, path.integ, path.symbols, path.gain, path.adv)))
    return hashlib.sha256(text.encode()).hexdigest()


def test_detected_outputs_as_in_release_1_0():
    lengths = [63, 64, 65, 200]
    gain_line = DROPOUT_LEAD + sum(lengths[:3]) + 3 * 300 + 150
    channel, _, cycles, _, taps = dropout_run(lengths, gain_write=(gain_line, 300))
    interpolants = len(channel.datapath.interpolants)
    assert len(channel.soft) == interpolants + len(lost_carries(cycles))
    detected = [output for output in channel.soft if not output.erasure]
    assert len(detected) == interpolants
    assert [output.line for output in detected] == [entry[0] for entry in channel.datapath.interpolants]

    # Below the saturated 31 the live detector gives even reliabilities only, so a reliability of 1 is a
    # floored 0, and with the floor undone the outputs are release 1.0's.
    reliabilities = {output.value & 0x1F for output in detected}
    assert 0 not in reliabilities and 1 in reliabilities
    assert all(reliability in (1, 31) or reliability % 2 == 0 for reliability in reliabilities)
    unfloored = [Output(output.line, output.value & 0x20 if output.value & 0x1F == 1 else output.value)
                 for output in detected]
    assert release_digest(unfloored, taps, channel) == RELEASE_1_0_DIGEST


# re-timing across dropouts

def test_pass_gives_the_live_stream_across_dropouts():
    lengths = [1, 2, 40, 63, 64, 65, 300]
    channel, starts, _, _, taps = dropout_run(lengths, speed=1.0, spacing=200)
    writer = BufferWriter()
    for tap in taps[:starts[-1] + 700]:
        writer.step(tap)
    writer.request()
    while not writer.frozen:
        writer.step(None)
    segment = writer.segment

    # From reset and without priors the engine repeats the live channel, so the pass gives the live outputs from the
    # segment's first sample on, with an erasure (00) for each symbol lost in a dropout. Release 1.1's pass has none.
    live = [output.value for output in channel.soft if output.line >= segment.lines[0]]
    count = (len(live) - 100) // 2 * 2
    assert retime(segment, count).outputs == live[:count]
