#!/usr/bin/env python3
"""Reset sweep case for the held bench in its B1 mode, written with the case generator's own API.

Resets in mid-traffic at every slot of a frame, so at every phase of the 64-cycle lane pipeline,
and resets at 1 to 77 edges after the end word of a write, with the ring word in flight. After
each reset the lanes adapt again, and a read and a status read go round the ring.
python3 eco/c0_reset_sweep.py OUT writes OUT/reset_sweep.
"""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT))
import gen_cases as g  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: c0_reset_sweep.py OUT")

g.B1_STEPPING = True
case = g.Case("reset_sweep", 31)
case.reset()
case.frames(2)
g.common_setup(case)
case.drain()
case.frames(40)

# 1. Reset at slot k of a frame, with strobes running into it
for k in range(16):
    case.put_rx(case.now)
    case.now += k if k else 0
    if k == 0:
        case.now += 1
    case.reset(g.MIN_RESET)
    case.frames(24)

# 2. Reset d edges after the TX strobe that carried a write's end word
for index, d in enumerate(range(1, 80, 4)):
    lane = index % 4
    case.queue(g.write_packet(g.lane_register(lane, g.NCO_STEP), 0x0100 + index))
    case.drain()
    end_edge = case.now - g.FRAME + case.tx_slot
    fall = end_edge + d
    t = case.now
    while t < fall:
        case.put_rx(t)
        if t + case.tx_slot < fall:
            case.put_tx(t + case.tx_slot)
        t += g.FRAME
    case.now = fall
    case.reset(g.MIN_RESET)
    case.frames(4)
    case.read(g.lane_register(lane, g.NCO_STEP), f"NCO_STEP lane {lane} after reset {d}")
    case.status(f"status after reset {d}")
    case.drain()
    case.frames(6)

case.finish()
stimulus = g.stimulus_lines(case)
records = g.run_model(case, g.Top, True)
replies = g.parse_replies(records)
out = Path(sys.argv[1])
g.write_case(case, stimulus, records, out, g.HEADER_B1)
strobes = sum(1 for r in records if r[1] == 1)
print(f"reset_sweep: {case.cycles} cycles, {len(stimulus)} stimulus lines, {len(records)} expect lines, "
      f"{strobes} output strobes, {len(case.resets) // 2} resets, {len(replies)} replies")
for (command, words, cycle) in replies:
    print(f"  reply at {cycle}: {g.reply_text((command, words, cycle))}")
