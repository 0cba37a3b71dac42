"""Copy a flat netlist with some output ports turned into inner wires.

usage: remove_ports.py NETLIST COPY PORT...
"""

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports.py: {source} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports.py: no output declaration of {port} in {source}")
open(target, "w").write(text)
