#!/usr/bin/env python3
"""Standard-cell power at idle and quarter load against full load, from three sign-off power runs."""
import argparse
import json
import math
import sys

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40

# Release 1.0's idle standard-cell power on the idle window (power-10 in runs/release-1.1.rst);
# release 1.1 must at least halve it
RELEASE_1_0_IDLE_MW = 1.178
IDLE_REDUCTION = 0.5

# One 33 us sample period at 1.1 GHz, and the frames that fall in it
SAMPLE_PERIOD_CYCLES = 36300
FRAME_CYCLES = {"ordinary": 256, "covariance": 512}


def fail(message):
    print(f"FAIL power_ratios: {message}")
    sys.exit(1)


def cell_power(path, load):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{load} report {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{load} report {path} has no figures section")
    figures = report["figures"]
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{load} report {path} has no numeric figure {name} (found {value!r})")
        values[name] = float(value)
    standard_cells = values["power_mw"] - values["macro_power_mw"]
    print(f"{load:8s} {path}: power {values['power_mw']:.4f} mW, macros {values['macro_power_mw']:.4f} mW, "
          f"standard cells {standard_cells:.4f} mW")
    return standard_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("full", help="report.json of the full-load power run")
    parser.add_argument("quarter", help="report.json of the quarter-load power run")
    parser.add_argument("idle", help="report.json of the idle power run")
    arguments = parser.parse_args()

    full = cell_power(arguments.full, "full")
    quarter = cell_power(arguments.quarter, "quarter")
    idle = cell_power(arguments.idle, "idle")
    if full <= 0.0:
        fail(f"full-load standard-cell power is {full:.4f} mW, not positive")

    idle_ratio = idle / full
    quarter_ratio = quarter / full
    results = [
        ("idle/full", idle_ratio, IDLE_LIMIT),
        ("quarter/full", quarter_ratio, QUARTER_LIMIT),
    ]
    failed = False
    for name, ratio, limit in results:
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} power_ratios: {name} standard-cell power {100 * ratio:.2f}% (limit at most {100 * limit:.0f}%)")
    idle_ceiling = IDLE_REDUCTION * RELEASE_1_0_IDLE_MW
    verdict = "PASS" if idle <= idle_ceiling else "FAIL"
    failed = failed or verdict == "FAIL"
    print(f"{verdict} power_ratios: idle standard-cell power {idle:.4f} mW (at most {idle_ceiling:.4f} mW, "
          f"half of release 1.0's {RELEASE_1_0_IDLE_MW:.3f} mW)")
    # A frame at full-load power, the rest of the period at idle
    for frame, cycles in FRAME_CYCLES.items():
        average = (cycles * full + (SAMPLE_PERIOD_CYCLES - cycles) * idle) / SAMPLE_PERIOD_CYCLES
        print(f"sample period with one {frame} frame ({cycles} of {SAMPLE_PERIOD_CYCLES} cycles): "
              f"standard cells {average:.4f} mW on average")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
