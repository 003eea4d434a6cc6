#!/usr/bin/env python3
"""Search the model's buffer writer for a freeze in the cycle of checkpoint 0's output-count write.

Sign-off's survivor 21 of release 2.0's top, the deliberate fault tests/faults/gates/05, sits in the branch of
SEG_VALID that takes the count when the freeze and that write coincide. Random sample patterns after reset, each
with a request at every cycle up to 40 after the first sample, count the freezes that land on that cycle.
"""
import random
import sys

sys.path.insert(0, ".")
from model.channel import TapSample  # noqa: E402
from model.engine import BufferWriter  # noqa: E402

random.seed(1)
hits = trials = 0
for trial in range(3000):
    lead = random.randint(0, 5)
    density = random.choice((0.3, 0.7, 0.95))
    valid = [0] * lead + [1] + [int(random.random() < density) for _ in range(120)]
    for request in range(lead + 1, lead + 40):
        writer = BufferWriter()
        due = None
        for cycle, sample_valid in enumerate(valid):
            if cycle == request:
                writer.request()
            frozen = writer.frozen
            writer.step(TapSample(5, 0, 0, 0, cycle) if sample_valid else None, 0)
            if writer.valid_due is not None and due is None:
                due = writer.valid_due[1]
            if writer.frozen and not frozen:
                trials += 1
                hits += cycle == due
                break
print(f"freezes tried {trials}, in the cycle of checkpoint 0's count write {hits}")
sys.exit(0 if trials > 0 else 1)
