#!/usr/bin/env python3
# Port removal for the equivalence copy
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_ports: no module header in {source}")

# Remove the ports from the header
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in names]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"drop_ports: {source} has no port {' '.join(missing)}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# Turn their declarations into wires
for name in names:
    text, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", r"wire \1" + name + ";", text)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {name} in {source}")

open(target, "w").write(text)
print(f"drop_ports: {target} without {' '.join(names)}")
