#!/usr/bin/env python3
# ============================================================================
# measure_ir.py : static drop of both levels at 1.25 x virus power
# ============================================================================

import json
import math
import sys

SUPPLY_MV = 700.0
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
FIGURES = ("ir_drop_pct", "ir_drop_mv", "power_mw")


def figures_of(level, path):
    """Figures of one level's sign-off report, or a list of what is missing."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, [f"{path} unreadable ({error})"]
    problems = []
    if report.get("name") != level:
        problems.append(f"{path} is the report of {report.get('name')!r}")
    found = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if isinstance(value, (int, float)) and math.isfinite(value):
            found[name] = float(value)
        else:
            problems.append(f"{path} has no figure {name}")
    return found, problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: measure_ir.py PART_REPORT TOP_REPORT")
    levels = {"esch_part": sys.argv[1], "esch_top": sys.argv[2]}
    failed = False

    # Static drop is linear in the current, and so in power at a fixed
    # supply, so each level's drop is scaled by the same factor as its power.
    total_pct = 0.0
    for level, path in levels.items():
        found, problems = figures_of(level, path)
        for problem in problems:
            print(f"ir_levels: {level}: FAIL ({problem})")
        if problems:
            failed = True
            continue
        scaled = found["ir_drop_pct"] * POWER_SCALE
        total_pct += scaled
        print(f"ir_levels: {level}: {found['ir_drop_pct']:.3f}% ({found['ir_drop_mv']:.2f} mV) "
              f"at {found['power_mw']:.1f} mW, {scaled:.3f}% at {POWER_SCALE} x "
              f"({found['power_mw'] * POWER_SCALE:.1f} mW), static drop linear in current")

    if failed:
        print("ir_levels: sum: FAIL (a level's drop is unknown)")
    else:
        ok = total_pct <= LIMIT_PCT
        failed = not ok
        print(f"ir_levels: sum: {'pass' if ok else 'FAIL'} ({total_pct:.3f}% "
              f"({total_pct * SUPPLY_MV / 100:.2f} mV) at {POWER_SCALE} x virus power, "
              f"at most {LIMIT_PCT}% ({LIMIT_PCT * SUPPLY_MV / 100:.1f} mV))")
    print("ir_levels FAIL" if failed else "ir_levels PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
