"""Lattice coefficient drift of one lane on the synthetic PIM case, A0 truncation against B1 rounding."""

import argparse

import numpy as np

from model import synthetic
from model.cancel import reduction_db
from model.pimc import Lane

FRAMES = 20000
CHECKPOINTS = (1000, 5000, 10000, 20000)
NAMES = ("k10", "k20", "k30", "k21", "k31", "k32")

# The basis terms are x |x|^2n of one circular TX, so every cross-correlation is real and the
# imaginary part of each coefficient should stay near 0. Its mean is the truncation bias.
SETTINGS = {
    0: 4096,    # NCO_STEP
    1: 0x0010,  # GAIN
    2: 0x149C,  # LATTICE_CTRL
    3: 0x0045,  # NLMS_CTRL
}

# A coefficient LSB is 2^-14, so 64 LSB is 0.004
BIAS_LIMIT = 64.0


def run(b1, frames=FRAMES, seed=1, M=3):
    case = synthetic.build(seed=seed, samples=frames, nco_step=SETTINGS[0])
    lane = Lane(M=M, b1=b1)
    for reg, value in SETTINGS.items():
        lane.write(reg, value)

    k_q = np.zeros((frames, 6))
    k_i = np.zeros((frames, 6))
    powers = np.zeros((frames, 4))
    cleaned = np.zeros(frames, dtype=complex)
    for n in range(frames):
        _, e_i, e_q, _ = lane.frame(int(case["tx_i"][n]), int(case["tx_q"][n]), True,
                                    int(case["rx_i"][n]), int(case["rx_q"][n]))
        k_i[n] = lane.k_i
        k_q[n] = lane.k_q
        powers[n] = lane.power
        cleaned[n] = complex(e_i, e_q) / synthetic.FULL_SCALE
    return case, k_i, k_q, powers, cleaned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--make-bad-input", action="store_true",
                        help="run the B1 column with A0 truncation; the check must then fail")
    args = parser.parse_args()

    results = {}
    for label, b1 in (("A0", False), ("B1", not args.make_bad_input)):
        results[label] = run(b1, args.frames, args.seed)

    case = results["A0"][0]
    tail = slice(args.frames // 2, None)
    print(f"synthetic case seed {args.seed}, {args.frames} frames, M = 3, GAIN 0x{SETTINGS[1]:04X}, "
          f"LATTICE_CTRL 0x{SETTINGS[2]:04X}, NLMS_CTRL 0x{SETTINGS[3]:04X}")
    for label, (_, _, _, powers, _) in results.items():
        mean = powers[tail].mean(axis=0)
        print(f"{label} mean branch powers P0..P3 over the second half: " + " ".join(f"{p:.0f}" for p in mean))

    # imaginary parts, and k30, which forms the weak branch 3 from u3
    points = [n for n in CHECKPOINTS if n <= args.frames]
    print("mean imaginary part over the second half, LSB")
    print("coefficient        A0        B1")
    bias = {}
    for index, name in enumerate(NAMES):
        for label, (_, _, k_q, _, _) in results.items():
            bias[label, name] = k_q[tail, index].mean()
        print(f"{name:<11s}  {bias['A0', name]:8.1f}  {bias['B1', name]:8.1f}")
    print("k30 at frame " + ", ".join(str(n) for n in points))
    for label, (_, k_i, k_q, _, _) in results.items():
        print(f"  {label}  " + "  ".join(f"{k_i[n - 1, 2]:+.0f}{k_q[n - 1, 2]:+.0f}j" for n in points))

    window = slice(args.frames - 2000, args.frames)
    for label, (_, _, _, _, cleaned) in results.items():
        residual = cleaned - case["noise"]
        print(f"{label} PIM reduction over the last 2000 frames "
              f"{reduction_db(case, residual, window.start, window.stop):.2f} dB")

    worst_a0 = max(abs(bias["A0", name]) for name in NAMES)
    worst_b1 = max(abs(bias["B1", name]) for name in NAMES)
    print(f"largest mean imaginary part: A0 {worst_a0:.1f}, B1 {worst_b1:.1f} LSB, limit {BIAS_LIMIT:.0f}")
    if worst_b1 > BIAS_LIMIT or worst_a0 <= BIAS_LIMIT:
        print("b1_rounding: FAIL")
        raise SystemExit(1)
    print("b1_rounding: PASS (A0 drifts, B1 holds)")


if __name__ == "__main__":
    main()
