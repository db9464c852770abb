# ============================================================================
# handoff_manifest.py : manifest and checksums of the hand-off views
# ============================================================================

import hashlib
import pathlib
import sys

LEVELS = {
    "esch_part": "partition",
    "esch_top": "top",
}

CORNERS = {
    "SS": "setup at the slow corner (0.63 V, 100 C)",
    "FF": "hold and slew at the fast corner",
    "TT": "typical timing and power estimates",
}

MODES = {
    "func": "functional and launch-off-capture timing",
    "shift": "scan shift at 100 MHz",
}


def expected(level):
    """(file, corner, mode, use) of every view of one level."""
    name = LEVELS[level]
    rows = [
        (f"{level}.gds", "-", "-",
         f"layout of the {name}"
         + (", the partition's layout merged in" if level == "esch_top" else "")
         + "; SRAM cells are empty"),
        (f"{level}.v", "-", "-",
         "netlist without supply pins: timing with the SPEF, simulation, equivalence"),
        (f"{level}_pg.v", "-", "-",
         "netlist with VDD and VSS: LVS and power-aware simulation"),
        (f"{level}.lef", "-", "-",
         "abstract: signal pins, supply pins on "
         + ("M6" if level == "esch_part" else "M9")
         + ", blockages for placement and routing above"),
        (f"{level}.sdc", "all", "all",
         "source constraints; budgets resolve against the layout they are read with"),
    ]
    for corner, use in CORNERS.items():
        rows.append((f"{level}_{corner}.lib", corner, "flow",
                     f"timing model without derates or driving cell, {use}"))
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", corner, "-",
                     "sign-off extraction of the final layout, for flat timing"))
    for mode, use in MODES.items():
        for corner in CORNERS:
            rows.append((f"{level}_{mode}_{corner}.sdc", corner, mode,
                         f"resolved constraints, {use}"))
    return rows


def main():
    root = pathlib.Path(sys.argv[1])
    listed = []
    faults = []
    for level in LEVELS:
        for row in expected(level):
            path = root / level / row[0]
            listed.append((path, row))
            if not path.is_file():
                faults.append(f"{level}/{row[0]} missing")
            elif path.stat().st_size == 0:
                faults.append(f"{level}/{row[0]} empty")

    known = {path for path, row in listed}
    for path in sorted(root.glob("*/*")):
        if path not in known:
            faults.append(f"{path.relative_to(root)} not in the manifest")

    for fault in faults:
        print(f"handoff_manifest: FAIL {fault}")
    if faults:
        sys.exit(1)

    width = max(len(str(path.relative_to(root))) for path, row in listed)
    with open(root / "MANIFEST", "w") as manifest:
        manifest.write(f"{'file':<{width}}  corner  mode   use\n")
        for path, (file, corner, mode, use) in listed:
            manifest.write(f"{str(path.relative_to(root)):<{width}}  {corner:<6}  {mode:<5}  {use}\n")

    with open(root / "SHA256SUMS", "w") as sums:
        for path in [root / "MANIFEST"] + [path for path, row in listed]:
            digest = hashlib.sha256()
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            sums.write(f"{digest.hexdigest()}  {path.relative_to(root)}\n")

    print(f"handoff_manifest: PASS {len(listed)} files")


if __name__ == "__main__":
    main()
