# ============================================================================
# ir_files.py : reader of the sign-off command's voltage files
# ============================================================================

import csv

COLUMNS = ["X location", "Y location", "Voltage"]


def voltage_rows(folder, net, supply, fail, header=None):
    """Each row of NET.voltage.csv with its line number, place and drop.

    The drop is the voltage on VSS and the supply less it on VDD. With
    header, the file's header must equal it; else it must end in COLUMNS.
    fail is called with a message on a missing file, an unexpected header or
    an unparsed line, and must not return.
    """
    path = f"{folder}/{net}.voltage.csv"
    try:
        rows = open(path, newline="")
    except OSError:
        fail(f"no {path}")
    with rows:
        reader = csv.reader(rows)
        found = next(reader, None)
        if found is None or (found != header if header else found[-3:] != COLUMNS):
            fail(f"unexpected header in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = (float(value) for value in row[-3:])
            except ValueError:
                fail(f"{path} line {number} unparsed")
            drop = (supply - volts) if net == "VDD" else volts
            yield number, row, x, y, drop
