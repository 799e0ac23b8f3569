"""Run one lane on the synthetic PIM case and print the PIM reduction over the last 2,000 samples."""

import argparse

import numpy as np

from model import synthetic
from model.pimc import Lane

SAMPLES = 20000
WINDOW = 2000
REQUIRED_DB = 25.0

# lane registers of the run
SETTINGS = {
    0: ("NCO_STEP", 4096),
    1: ("GAIN", 0x0010),
    2: ("LATTICE_CTRL", 0x149C),
    3: ("NLMS_CTRL", 0x0045),
}


def run(seed=1, M=4, b1=False, settings=SETTINGS, samples=SAMPLES):
    case = synthetic.build(seed=seed, samples=samples, nco_step=settings[0][1])
    lane = Lane(M=M, b1=b1)
    for reg, (_, value) in settings.items():
        lane.write(reg, value)

    cleaned = np.zeros(samples, dtype=complex)
    flags = 0
    for n, (x_i, x_q, r_i, r_q) in enumerate(zip(case["tx_i"].tolist(), case["tx_q"].tolist(),
                                                 case["rx_i"].tolist(), case["rx_q"].tolist())):
        _, e_i, e_q, frame_flags = lane.frame(x_i, x_q, True, r_i, r_q)
        cleaned[n] = complex(e_i, e_q) / synthetic.FULL_SCALE
        flags |= frame_flags

    # The noise is known, so what is left of the PIM is the residual less the noise.
    residual_pim = cleaned - case["noise"]
    return case, cleaned, residual_pim, flags


def reduction_db(case, residual_pim, start, stop):
    before = np.mean(np.abs(case["pim"][start:stop]) ** 2)
    after = np.mean(np.abs(residual_pim[start:stop]) ** 2)
    return 10 * np.log10(before / after)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--M", type=int, default=4)
    parser.add_argument("--b1", action="store_true")
    parser.add_argument("--register", action="append", default=[], metavar="NAME=VALUE",
                        help="override one lane register of the run, for example GAIN=0x0000")
    args = parser.parse_args()

    settings = dict(SETTINGS)
    by_name = {name: reg for reg, (name, _) in SETTINGS.items()}
    for item in args.register:
        name, value = item.split("=")
        if name not in by_name:
            parser.error(f"unknown register {name}")
        settings[by_name[name]] = (name, int(value, 0))

    case, cleaned, residual_pim, flags = run(seed=args.seed, M=args.M, b1=args.b1, settings=settings)
    for reg, (name, value) in settings.items():
        print(f"register {name:<13s} 0x{value:04X}")
    print(f"tx level {case['tx_dbfs']:.2f} dBFS, peak {case['tx_peak_dbfs']:.2f} dBFS")
    print(f"pim before {synthetic.dbfs(np.mean(np.abs(case['pim']) ** 2)):.2f} dBFS, "
          f"noise {synthetic.dbfs(np.mean(np.abs(case['noise']) ** 2)):.2f} dBFS")
    print(f"lane status flags seen 0x{flags:X}")
    print(" samples        residual pim dBFS  reduction dB")
    for start in range(0, SAMPLES, WINDOW):
        stop = start + WINDOW
        level = synthetic.dbfs(np.mean(np.abs(residual_pim[start:stop]) ** 2))
        print(f"{start:6d}-{stop:<6d}  {level:17.2f}  {reduction_db(case, residual_pim, start, stop):12.2f}")
    tail = SAMPLES - WINDOW
    total = synthetic.dbfs(np.mean(np.abs(cleaned[tail:]) ** 2))
    print(f"residual total over the last {WINDOW} samples {total:.2f} dBFS")
    figure = reduction_db(case, residual_pim, tail, SAMPLES)
    print(f"FIGURE pim_reduction_db {figure:.2f}")
    if figure < REQUIRED_DB:
        raise SystemExit(f"PIM reduction {figure:.2f} dB is below {REQUIRED_DB} dB")


if __name__ == "__main__":
    main()
