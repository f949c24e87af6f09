#!/usr/bin/env python3
# Netlist copy without the scan_out port

import re
import sys


# The RTL ties scan_out low and the layout drives it from the chains, so the
# equivalence check compares both designs without that port
def main():
    source, target = sys.argv[1], sys.argv[2]
    print(f"drop_scan_outputs: {source} -> {target}")
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+mbrc\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_scan_outputs: no module mbrc header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("drop_scan_outputs: mbrc has no scan_out port")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[12:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"drop_scan_outputs: found {count} scan_out declarations, expected 1")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
