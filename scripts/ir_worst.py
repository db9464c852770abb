# ============================================================================
# ir_worst.py : worst-drop instances of one level from sign-off's ir files
# ============================================================================

import argparse
import sys

from ir_files import COLUMNS, voltage_rows

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off ir folder")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

# fill, decaps and taps draw no current of their own
SKIP = ("FILLER", "DECAP", "TAP", "PHY_")
HEADER = ["Instance", "Terminal", "Layer"] + COLUMNS


def fail(text):
    print(f"ir_worst: FAIL ({text})")
    sys.exit(1)


def worst(net):
    path = f"{args.ir}/{net}.voltage.csv"
    drops = {}
    for number, row, x, y, drop in voltage_rows(args.ir, net, args.supply, fail, HEADER):
        if len(row) != 6:
            fail(f"{path}:{number}: {len(row)} fields")
        name = row[0]
        if name.startswith(SKIP):
            continue
        if drop > drops.get(name, (-1.0,))[0]:
            drops[name] = (drop, x, y)
    if not drops:
        fail(f"no instance in {path}")
    return sorted(drops.items(), key=lambda item: -item[1][0])[:args.count]


for net in ("VDD", "VSS"):
    for name, (drop, x, y) in worst(net):
        print(f"{net} {1000 * drop:7.2f} mV {100 * drop / args.supply:6.3f}% "
              f"({x:8.2f}, {y:8.2f}) {name}")
