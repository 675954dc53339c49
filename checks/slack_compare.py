#!/usr/bin/env python3
# Endpoint slack of two layouts

import sys


def load(path):
    """Return {endpoint: (setup_ps, hold_ps)} from a table of endpoint_slack.tcl."""
    slacks = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "setup_ps", "hold_ps"]:
                sys.exit(f"slack compare: FAIL, {path} does not start with the endpoint table's header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"slack compare: FAIL, {path} line {number} has {len(fields)} fields")
                name, setup, hold = fields
                try:
                    slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
                except ValueError:
                    sys.exit(f"slack compare: FAIL, {path} line {number} holds no number: {line.strip()}")
    except OSError as error:
        sys.exit(f"slack compare: FAIL, {error}")
    if not slacks:
        sys.exit(f"slack compare: FAIL, {path} lists no endpoint")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: slack_compare.py CORNER OLD.tsv NEW.tsv")
    corner, old_path, new_path = sys.argv[1:]
    old = load(old_path)
    new = load(new_path)
    print(f"slack compare: {corner}, {len(old)} endpoints in {old_path}, {len(new)} in {new_path}")
    if set(old) != set(new):
        only = sorted(set(old) ^ set(new))
        sys.exit(f"slack compare: FAIL, {len(only)} endpoints in one table only, such as {only[0]}")

    # Report the worst endpoint of each release and every endpoint that moved
    for check, index in (("setup", 0), ("hold", 1)):
        timed = [name for name in old if old[name][index] is not None and new[name][index] is not None]
        if len(timed) != sum(1 for name in old if old[name][index] is not None):
            sys.exit(f"slack compare: FAIL, an endpoint timed for {check} in one release is untimed in the other")
        worst_old = min(timed, key=lambda name: old[name][index])
        worst_new = min(timed, key=lambda name: new[name][index])
        moved = [(name, old[name][index], new[name][index]) for name in timed if old[name][index] != new[name][index]]
        worse = sorted((entry for entry in moved if entry[2] < entry[1]), key=lambda entry: entry[2] - entry[1])
        print(f"slack compare: {corner} {check} worst {old[worst_old][index]:.2f} ps at {worst_old}, "
              f"then {new[worst_new][index]:.2f} ps at {worst_new}")
        print(f"slack compare: {corner} {check} {len(moved)} endpoints moved, {len(worse)} of them to less slack, "
              f"{sum(1 for entry in worse if entry[1] - entry[2] >= 0.1)} by 0.1 ps or more")
        if moved:
            lowest = min(moved, key=lambda entry: entry[2])
            print(f"slack compare: {corner} {check} least slack among them {lowest[2]:.2f} ps at {lowest[0]}")
        for name, before, after in worse[:5]:
            print(f"slack compare:   {name}  {before:.2f} -> {after:.2f} ps ({after - before:+.2f})")
    print("slack compare: done")


if __name__ == "__main__":
    main()
