#!/usr/bin/env python3
# ============================================================================
# mutant_survivors.py : survivors beside the original unit, bad inputs
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join("build", "mutant_survivors")
SURVIVORS = "tests/cases/mutant_survivors.json"
BAD_INPUTS = "tests/cases/mutant_survivors_bad.json"
FIELDS = ("id", "change", "file", "line", "from", "to", "unit", "rename", "bench")

BUILD_TIMEOUT = 600
RUN_TIMEOUT = 120
THREADS = 2

# seeds and run length of each bench
RUNS = {
    "tb/esch_ingress_pair_tb.sv":   (range(1, 7), "+rounds=400"),
    "tb/esch_part_bank_pair_tb.sv": (range(1, 5), "+cycles=100000"),
    "tb/esch_part_pair_tb.sv":      (range(1, 4), "+cycles=40000"),
}

RESULT = re.compile(r"^PAIR cycles (\d+) mismatches (\d+)(.*)$")


class CheckError(Exception):
    pass


def load_entries(path):
    try:
        with open(path) as handle:
            entries = json.load(handle)["entries"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not entries:
        raise CheckError(f"no entries in {path}")
    for entry in entries:
        missing = [field for field in FIELDS if field not in entry]
        if missing:
            raise CheckError(f"{path}: entry {entry.get('id', '?')} lacks {', '.join(missing)}")
        if entry["bench"] not in RUNS:
            raise CheckError(f"{path}: entry {entry['id']} names an unknown bench {entry['bench']}")
    return entries


def module_files(sources):
    found = {}
    for path in sources:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                found[name] = path
    return found


# Copy the modules from the unit down to the changed file under new names,
# so that the original and the mutant elaborate together.
def mutate(entry, modules, folder):
    names = entry["rename"]
    if entry["unit"] not in names:
        raise CheckError(f"the unit {entry['unit']} is not renamed")
    files = []
    for name in names:
        if name not in modules:
            raise CheckError(f"no module {name} in the design sources")
        files.append(modules[name])
    if entry["file"] not in files:
        raise CheckError(f"{entry['file']} is not among the renamed modules' files")

    copies = []
    for path in files:
        with open(path) as handle:
            lines = handle.read().split("\n")
        if path == entry["file"]:
            number = entry["line"]
            if not 1 <= number <= len(lines) or lines[number - 1].count(entry["from"]) != 1:
                raise CheckError(f"'{entry['from']}' is not found exactly once at {path}:{number}")
            lines[number - 1] = lines[number - 1].replace(entry["from"], entry["to"])
        text = "\n".join(lines)
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def build(entry, sources, modules, folder):
    os.makedirs(folder, exist_ok=True)
    copies = mutate(entry, modules, folder)
    top = os.path.splitext(os.path.basename(entry["bench"]))[0]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", top, "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
        "-j", str(THREADS),
        "-Itb", "-Irtl", "-Irtl/lib", "-Irtl/macros", "-Irtl/part", "-Irtl/top",
        "tb/models/icg_asap7.v", *sources, *copies, entry["bench"],
    ]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"build timed out after {BUILD_TIMEOUT} s, see {log}")
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"build failed, see {log}")
    return binary


def run(entry, binary, folder):
    seeds, length = RUNS[entry["bench"]]
    cycles = 0
    mismatches = 0
    failing = []
    for seed in seeds:
        log = os.path.join(folder, f"{entry['id']}_seed{seed}.log")
        command = [binary, f"+seed={seed}", length, *entry.get("plusargs", [])]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"seed {seed} timed out after {RUN_TIMEOUT} s")
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = [RESULT.match(line) for line in result.stdout.splitlines()]
        found = [match for match in found if match]
        if result.returncode != 0 or len(found) != 1:
            raise CheckError(f"seed {seed} gave no result line, see {log}")
        cycles += int(found[0].group(1))
        mismatches += int(found[0].group(2))
        if int(found[0].group(2)):
            failing.append(seed)
    return cycles, mismatches, failing, len(seeds)


def main():
    os.chdir(ROOT)
    if shutil.which("verilator") is None:
        print("mutant survivors: no verilator on the path", file=sys.stderr)
        return 1

    try:
        with open("design.json") as handle:
            sources = json.load(handle)["files"]
        modules = module_files(sources)
        groups = [("survivor", load_entries(SURVIVORS)), ("bad input", load_entries(BAD_INPUTS))]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"mutant survivors: {error}", file=sys.stderr)
        return 1

    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)

    # entries that differ only in their plusargs share one build
    binaries = {}
    status = 0
    for kind, entries in groups:
        for entry in entries:
            label = f"{kind} {entry['id']} ({entry['unit']})"
            key = (entry["file"], entry["line"], entry["from"], entry["to"],
                   tuple(entry["rename"]), entry["bench"])
            folder = os.path.join(OUT, re.sub(r"\W", "_", f"{kind}_{entry['id']}"))
            try:
                if key not in binaries:
                    binaries[key] = build(entry, sources, modules, folder)
                os.makedirs(folder, exist_ok=True)
                cycles, mismatches, failing, seeds = run(entry, binaries[key], folder)
            except CheckError as error:
                print(f"{label}: fails, {error}")
                status = 1
                continue

            figures = f"{cycles} cycles over {seeds} seeds, {mismatches} mismatching"
            if kind == "survivor" and cycles > 0 and mismatches == 0:
                print(f"{label}: {figures}, no difference at the outputs")
            elif kind == "bad input" and mismatches > 0:
                seed_list = " ".join(str(seed) for seed in failing)
                print(f"{label}: {figures} (seeds {seed_list}), caught as expected")
            else:
                print(f"{label}: fails, {figures}")
                status = 1

    print("MUTANT SURVIVORS " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
