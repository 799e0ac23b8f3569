#!/usr/bin/env python3
"""Power floor case for the held bench in its B1 mode: LATTICE_CTRL q above 26 acts as 26.

python3 eco/c0_floor_case.py OUT writes OUT/floor_clamp.
"""
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT))
import gen_cases as g  # noqa: E402

FLOOR_FLAG = 1

if len(sys.argv) != 2:
    sys.exit("usage: c0_floor_case.py OUT")

g.B1_STEPPING = True
case = g.Case("floor_clamp", 29)
count = len(case.tx_streams[0])
zero = np.zeros(count, dtype=complex)

# A -9 dBFS TX keeps the branch powers above Pmin = 1, so lanes 1 and 2 stay off their floor at
# q = 31 and q = 26.
case.tx_streams = [g.tx_signal(case.rng, g.TX_RECORD, -9.0) for _ in range(4)]
case.channels = [g.Channel(0, g.pim_signal(case.rng, stream, -40.0, 0), noise_db=-60.0)
                 for stream in case.tx_streams]

# Startup
case.reset()
case.frames(2)
case.frames(g.STARTUP_FRAMES)
case.status("status after startup")
case.drain()
case.frames(4)

# q = 27, 31 and 26, each lane restarted under its new floor. Lane 0 goes to zero TX, so that
# Pmin = 1 clamps its powers and sets its floor flag.
case.tx_streams[0] = zero
case.channels[0] = g.Channel(0, zero)
controls = {0: 0x1B66, 1: 0x1F66, 2: 0x1A66}
for lane, value in controls.items():
    case.write(g.lane_register(lane, g.LATTICE_CTRL), value)
for lane in controls:
    case.restart(lane)
case.drain()
case.frames(4)
case.status("status after the new floors")
case.drain()
case.frames(4)
case.status("status under the new floors")

case.finish()
stimulus = g.stimulus_lines(case)
records = g.run_model(case, g.Top, True)
replies = g.parse_replies(records)
strobes = g.check_case(case, stimulus, records, replies)

# The last read must see lane 0 at its floor, or the case does not test the clamp.
last = replies[-1]
if last[0] != g.STATUS or not last[1][0] & FLOOR_FLAG:
    sys.exit(f"floor_clamp: lane 0 floor flag not set in the last reply ({g.reply_text(last)})")

out = Path(sys.argv[1])
g.write_case(case, stimulus, records, out, g.HEADER_B1)
print(f"floor_clamp: {case.cycles} cycles, {len(stimulus)} stimulus lines, {len(records)} expect lines, "
      f"{strobes} output strobes")
for (command, label), reply in zip(case.replies, replies):
    if command == g.STATUS:
        print(f"  {label}: {g.reply_text(reply)}")
