# ============================================================================
# ir_worst.py : worst-drop instances of one level from sign-off's ir files
# ============================================================================

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off ir folder")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

# fill, decaps and taps draw no current of their own
SKIP = ("FILLER", "DECAP", "TAP", "PHY_")


def fail(text):
    print(f"ir_worst: FAIL ({text})")
    sys.exit(1)


def worst(net):
    path = f"{args.ir}/{net}.voltage.csv"
    try:
        rows = open(path, newline="")
    except OSError:
        fail(f"no {path}")
    drops = {}
    with rows:
        reader = csv.reader(rows)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            name = row[0]
            if name.startswith(SKIP):
                continue
            volts = float(row[5])
            drop = volts if net == "VSS" else args.supply - volts
            if drop > drops.get(name, (-1.0,))[0]:
                drops[name] = (drop, float(row[3]), float(row[4]))
    if not drops:
        fail(f"no instance in {path}")
    return sorted(drops.items(), key=lambda item: -item[1][0])[:args.count]


for net in ("VDD", "VSS"):
    for name, (drop, x, y) in worst(net):
        print(f"{net} {1000 * drop:7.2f} mV {100 * drop / args.supply:6.3f}% "
              f"({x:8.2f}, {y:8.2f}) {name}")
