#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strip_scan_outputs.py : netlist copy without scan output ports
# ------------------------------------------------------------------------------
"""Netlist copy whose scan_out is a wire, not a port."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header or "scan_out" not in header.group(1):
    sys.exit(f"strip_scan_outputs: no scan_out port in {source}")
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"strip_scan_outputs: scan_out declared {count} times in {source}")
open(target, "w").write(text)
