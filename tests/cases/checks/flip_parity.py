#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The gate that drives the D pin of one register, XOR and XNOR swapped, in a copy of the netlist.
netlist, register, out = sys.argv[1:4]
text = Path(netlist).read_text()
pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
data_net = None
for master, name, pins in pattern.findall(text):
    if name.replace("\\", "").startswith(register + "$") and ".D(" in pins:
        data_net = re.search(r"\.D\(([^)]*)\)", pins).group(1).strip()
if data_net is None:
    sys.exit(f"no register {register} in {netlist}")
for match in pattern.finditer(text):
    master, name, pins = match.groups()
    if re.search(r"\.Y\(\s*" + re.escape(data_net) + r"\s*\)", pins) and re.match(r"X(N)?OR2", master):
        flipped = master.replace("XNOR2", "XOR2") if master.startswith("XNOR2") else master.replace("XOR2", "XNOR2")
        Path(out).write_text(text[:match.start()] + flipped + text[match.start() + len(master):])
        print(f"{name.strip()} {master} -> {flipped}")
        sys.exit(0)
sys.exit(f"the D pin of {register} is not driven by an XOR or XNOR gate")
