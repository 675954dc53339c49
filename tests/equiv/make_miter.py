#!/usr/bin/env python3
# Miter of a unit for the bounded check

import argparse
import json
import re
import sys


def side(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    q_bits = set()
    for cell in module["cells"].values():
        if cell["type"] == "$dff":
            q_bits.update(cell["connections"]["Q"])
    registers = {name for name, net in module["netnames"].items()
                 if not net["hide_name"] and net["bits"] and all(bit in q_bits for bit in net["bits"])}
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return registers, widths, ports


def add_outputs(source, target, names):
    """Make the named wires outputs of the one module in an RTLIL file."""
    with open(source) as handle:
        text = handle.read()
    last = max(int(n) for n in re.findall(r"^\s*wire (?:width \d+ )?(?:input|output|inout) (\d+) ", text, re.M))
    for name in sorted(names):
        last += 1
        pattern = re.compile(r"^(\s*wire (?:width \d+ )?)(\\%s)$" % re.escape(name), re.M)
        text, count = pattern.subn(lambda m: "%soutput %d %s" % (m.group(1), last, m.group(2)), text)
        if count != 1:
            raise SystemExit("make_miter: no single wire %s in %s" % (name, source))
    with open(target, "w") as handle:
        handle.write(text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--reset", required=True, help="input held low in the first cycle")
    parser.add_argument("--clock", action="append", required=True)
    args = parser.parse_args()
    out = args.out

    gold_registers, gold_widths, ports = side(out + "/gold.json", "gold")
    gate_registers, gate_widths, gate_ports = side(out + "/gate.json", "gate")
    if ports != gate_ports:
        raise SystemExit("make_miter: the two sides have different ports")

    # Bring out every register that both sides hold under the same name and width
    pairs = sorted(n for n in gold_registers & gate_registers
                   if gold_widths[n] == gate_widths[n] and n not in ports)
    add_outputs(out + "/gold.il", out + "/miter_gold.il", pairs)
    add_outputs(out + "/gate.il", out + "/miter_gate.il", pairs)

    lines = ["// Miter of the reference release and the RTL under test", "",
             "module miter (", "  input wire clk", ");", ""]
    inputs = [(n, w) for n, (d, w) in sorted(ports.items()) if d == "input" and n not in args.clock]
    outputs = [(n, w) for n, (d, w) in sorted(ports.items()) if d == "output"] + [(n, gold_widths[n]) for n in pairs]

    # Feed both sides the same free inputs and the same wrapper outputs
    lines.append("  // Share every input")
    for k, (name, width) in enumerate(inputs):
        lines.append("  (* anyseq *) wire [%d:0] in_%d;  // %s" % (width - 1, k, name))
    for k, (name, width) in enumerate(outputs):
        lines.append("  wire [%d:0] gold_%d, gate_%d;  // %s" % (width - 1, k, k, name))
    lines.append("")
    for label in ("gold", "gate"):
        # Clock every register on every step, as the step proof does
        connections = ["    .%s(clk)" % escaped(c) for c in args.clock]
        connections += ["    .%s(in_%d)" % (escaped(n), k) for k, (n, _) in enumerate(inputs)]
        connections += ["    .%s(%s_%d)" % (escaped(n), label, k) for k, (n, _) in enumerate(outputs)]
        lines.append("  %s u_%s (" % (label, label))
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Start both sides from the same register values, with the reset asserted
    reset = [k for k, (n, _) in enumerate(inputs) if n == args.reset]
    if not reset:
        raise SystemExit("make_miter: no reset input %s" % args.reset)
    held = gold_registers & gate_registers
    register_index = [k for k, (n, _) in enumerate(outputs) if n in held]
    lines.append("  // Start from equal registers in reset")
    lines.append("  always @(*) begin")
    lines.append("    if ($initstate) begin")
    for k in register_index:
        lines.append("      assume (gold_%d == gate_%d);" % (k, k))
    for k in reset:
        lines.append("      assume (!in_%d);" % k)
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # Compare every output and wrapper input in every cycle, but no register, so that a failure is a
    # difference at the unit's boundary and not a register that holds another value unseen
    lines.append("  // Compare outputs and wrapper inputs")
    lines.append("  always @(*) begin")
    for k, (name, _) in enumerate(outputs[:len(outputs) - len(pairs)]):
        lines.append("    assert (gold_%d == gate_%d);  // %s" % (k, k, name))
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(out + "/miter.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_miter: %d inputs, %d outputs and wrapper inputs, %d register pairs"
          % (len(inputs), len(outputs) - len(pairs), len(pairs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
