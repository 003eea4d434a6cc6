#!/usr/bin/env python3
"""Bit errors of the detector's decisions by reliability, at the cases' amplitude and noise.

Release 2.1 sends a detected output of reliability 0 as reliability 1. This gives the decoder's view of the two
classes: how often each comes and how often its decision is wrong, against all detected outputs. The first 2,000
outputs of a track, while its loop acquires, are left out.
"""
import sys

import numpy as np

sys.path.insert(0, ".")
from model.analysis import decisions  # noqa: E402
from model.channel import TrackChannel  # noqa: E402
from model.generate_cases import AMPLITUDE, NOISE  # noqa: E402
from model.readback import make_track  # noqa: E402

SETTLE = 2000
counts = {}
for seed in range(20):
    for speed in (0.995, 1.0, 1.005):
        signal = make_track(5000 + seed, 12000, speed=speed, amplitude=AMPLITUDE, noise=NOISE)
        channel = TrackChannel(record=True)
        channel.run(signal.data, signal.valid)
        result = decisions(signal, channel.datapath.interpolants, [output.value for output in channel.detected])
        reliability = result.reliability[SETTLE:]
        error = result.error[SETTLE:]
        for name, chosen in (("all", np.ones_like(error)), ("0", reliability == 0), ("1", reliability == 1),
                             ("2 to 3", (reliability >= 2) & (reliability <= 3))):
            total, wrong = counts.get(name, (0, 0))
            counts[name] = (total + int(chosen.sum()), wrong + int((error & chosen.astype(bool)).sum()))

print(f"{'reliability':12} {'outputs':>9} {'share':>8} {'wrong':>7} {'error rate':>10}")
outputs = counts["all"][0]
for name, (total, wrong) in counts.items():
    rate = wrong / total if total else float("nan")
    print(f"{name:12} {total:9d} {total / outputs:8.4%} {wrong:7d} {rate:10.4f}")
