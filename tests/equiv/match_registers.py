#!/usr/bin/env python3
# Register pairs of a unit

import argparse
import json
import sys


def load(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dffe"):
            flops[name] = [b for b in cell["connections"]["Q"]]
        elif cell["type"].startswith("$") and "ff" in cell["type"]:
            raise SystemExit("match_registers: %s: flop type %s is not handled" % (name, cell["type"]))
    q_bits = {bit for bits in flops.values() for bit in bits}

    # Keep the names of ports and of wires that registers drive whole
    kept = {}
    dropped = set()
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        if name in ports or all(bit in q_bits for bit in net["bits"]):
            kept[name] = net["bits"]
        else:
            dropped.add(name)

    # Name every register bit by each kept wire that carries it
    names = {}
    for name, bits in kept.items():
        for index, bit in enumerate(bits):
            if bit in q_bits:
                names.setdefault(bit, set()).add((name, index))
    return ports, flops, kept, dropped, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--blacklist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gold_ports, gold_flops, gold_kept, gold_dropped, gold_names = load(args.gold, "gold")
    gate_ports, gate_flops, gate_kept, gate_dropped, gate_names = load(args.gate, "gate")

    # Require the same ports, exposed wrapper pins included
    if gold_ports != gate_ports:
        for name in sorted(set(gold_ports) | set(gate_ports)):
            if gold_ports.get(name) != gate_ports.get(name):
                print("match_registers: port %s is %s in the reference release and %s under test"
                      % (name, gold_ports.get(name), gate_ports.get(name)))
        return 1

    # Pair only ports and registers, so that the proof's cut points are the registers
    with open(args.blacklist, "w") as handle:
        for name in sorted((gold_dropped | gate_dropped) - set(gold_ports)):
            handle.write(name + "\n")

    def paired(flops, names, other_names, other_kept):
        matched, unmatched = [], []
        for cell, bits in sorted(flops.items()):
            ok = all(any(name in other_kept and index < len(other_kept[name])
                         and other_kept[name][index] in other_names
                         for name, index in names.get(bit, ()))
                     for bit in bits)
            label = sorted(n for n, _ in set().union(*(names.get(b, set()) for b in bits))) or [cell]
            (matched if ok else unmatched).append((label[0], len(bits)))
        return matched, unmatched

    gold_matched, gold_unmatched = paired(gold_flops, gold_names, gate_names, gate_kept)
    gate_matched, gate_unmatched = paired(gate_flops, gate_names, gold_names, gold_kept)
    lines = [
        "registers reference %d matched %d unmatched %d bits %d" % (
            len(gold_flops), len(gold_matched), len(gold_unmatched), sum(w for _, w in gold_matched + gold_unmatched)),
        "registers under-test %d matched %d unmatched %d bits %d" % (
            len(gate_flops), len(gate_matched), len(gate_unmatched), sum(w for _, w in gate_matched + gate_unmatched)),
    ]
    lines += ["unmatched reference %s %d" % item for item in gold_unmatched]
    lines += ["unmatched under-test %s %d" % item for item in gate_unmatched]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2 + len(gold_unmatched) + len(gate_unmatched)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
