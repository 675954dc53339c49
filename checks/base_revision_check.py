#!/usr/bin/env python3
"""REVISION base field against the base layers of the release before"""

import argparse
import os
import re
import subprocess
import sys
import time

# Base layers are those of gds_layers.py, every layer below M1 with V0, which a metal-only change
# cannot touch. Each side's field is read by the revision test with a copy of the testbench that
# expects base 0, which no release has, so each read prints the field that it found.
PREFIX = "base_revision_check"
# The revision test's line for a base field that differs from the expected one
BASE_LINE = re.compile(r"^ERROR \[cycle \d+\] (.*): REVISION base reads (\S+), expected 00$")
# The same for a metal field other than 0, which the copy expects as the testbench does
METAL_LINE = re.compile(r"^ERROR \[cycle \d+\] (.*): REVISION metal reads (\S+), expected 0$")


class CannotRun(Exception):
    pass


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def read_base(side, label, netlist, options):
    """Run the revision test on a netlist and return the base field that every read found."""
    sim_dir = os.path.join(options.out, side)
    log = os.path.join(sim_dir, "netlist", "bench.log")
    output = os.path.join(options.out, f"{side}_sim.log")
    if os.path.exists(log):
        os.remove(log)
    say(f"reading the base field of {label} from {netlist}, log in {output}")
    command = [options.make, "-s", "--no-print-directory", "revision-sim-netlist", f"NETLIST={netlist}",
               f"REVISION_SIM_DIR={sim_dir}", f"REVISION_BENCH={' '.join(options.bench)}",
               f"REVISION_BENCH_SOURCE={options.bench_source}"]
    with open(output, "w") as stream:
        subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)

    # The copy of the testbench expects base 0, so every read that answers OKAY prints its field
    if not os.path.isfile(log):
        raise CannotRun(f"the revision test left no log {log} for {label}, see {output}")
    lines = open(log, errors="replace").read().splitlines()
    if not any(line.startswith("SUMMARY test revision:") for line in lines):
        raise CannotRun(f"the revision test did not finish on {label}, see {log}")
    reads = [match.groups() for match in map(BASE_LINE.match, lines) if match]
    if not reads:
        raise CannotRun(f"no REVISION read of {label} printed a base field, see {log}")
    values = sorted({value for _, value in reads})
    if len(values) != 1 or not re.fullmatch(r"[0-9a-f]{2}", values[0]):
        raise CannotRun(f"the {len(reads)} REVISION reads of {label} found base fields {', '.join(values)}, see {log}")
    metals = sorted({match.group(2) for match in map(METAL_LINE.match, lines) if match})
    if len(metals) > 1 or (metals and not re.fullmatch(r"[0-9a-f]", metals[0])):
        raise CannotRun(f"the REVISION reads of {label} found metal fields {', '.join(metals)}, see {log}")
    metal = int(metals[0], 16) if metals else 0
    say(f"{label}: base field {values[0]} in all {len(reads)} REVISION reads, metal field {metal:x}")
    return int(values[0], 16), metal


def compare_layers(options):
    """Return the base layers that differ, and the cells without layout that moved, as lists."""
    csv = os.path.join(options.out, "gds_layers.csv")
    output = os.path.join(options.out, "gds_layers.log")
    say(f"comparing the layers of {options.old_gds} and {options.new_gds}, log in {output}")
    command = [options.python, "checks/gds_layers.py", options.old_gds, options.new_gds, "--csv", csv]
    lines = []
    with open(output, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            # Its own verdict stays in its log, since this check's verdict is another
            if not re.match(r"gds_layers: (PASS|FAIL)", lines[-1]):
                print(f"  {lines[-1]}", flush=True)
        status = process.wait()

    # gds_layers.py exits 0 when no base layer differs and 1 when one does, or when a cell without
    # layout (a macro) moved, whose own layers move with it
    if status == 0 and any(line.startswith("gds_layers: PASS no base layer differs") for line in lines):
        return [], []
    if status == 1:
        layers, cells = [], []
        for line in lines:
            match = re.match(r"gds_layers: FAIL base layers differ: (.+)$", line)
            if match:
                layers = match.group(1).split(", ")
            match = re.match(r"gds_layers: FAIL instances of cells without layout differ: (.+)$", line)
            if match:
                cells = match.group(1).split(", ")
        if layers or cells:
            return layers, cells
    raise CannotRun(f"gds_layers.py exited with {status} without a verdict that this check reads, see {output}")


def main():
    parser = argparse.ArgumentParser(description="Hold the REVISION base field to the base layers")
    parser.add_argument("--old-label", required=True, help="the release before, such as 'release 1.5'")
    parser.add_argument("--old-gds", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-label", required=True)
    parser.add_argument("--new-gds", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="the copy of the testbench that expects base 0")
    parser.add_argument("--bench-source", required=True, help="the make target that writes that copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--python", default=sys.executable)
    options = parser.parse_args()
    start = time.time()
    say(f"{options.new_label} against {options.old_label}")

    try:
        for path in (options.old_gds, options.old_netlist, options.new_gds, options.new_netlist):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CannotRun(f"no file {path}")
        os.makedirs(options.out, exist_ok=True)
        old_base, _ = read_base("old", options.old_label, options.old_netlist, options)
        new_base, new_metal = read_base("new", options.new_label, options.new_netlist, options)
        layers, cells = compare_layers(options)
    except CannotRun as error:
        say(f"ERROR {error}")
        say(f"FAIL cannot judge ({time.time() - start:.0f} s)")
        return 2

    # Judge
    elapsed = f"{time.time() - start:.0f} s"
    fields = f"base field {new_base:02x} against {old_base:02x}"
    if not layers and not cells:
        say(f"PASS no base layer differs from {options.old_label}, {fields} ({elapsed})")
        return 0
    what = ", ".join(layers + [f"cells without layout ({', '.join(cells)})"] * bool(cells))
    say(f"base layers that differ from {options.old_label}: {what}")
    # New base layers also start the metal field again at 0
    if new_base > old_base and new_metal == 0:
        say(f"PASS base layers differ, the {fields} is above and the metal field is 0 ({elapsed})")
        return 0
    if new_base > old_base:
        say(f"FAIL base layers differ and the metal field is {new_metal:x}, not 0 ({elapsed})")
        return 1
    say(f"FAIL base layers differ and the {fields} is not above ({elapsed})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
