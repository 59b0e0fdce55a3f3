#!/usr/bin/env python3
"""Not part of the build or CI. Counts the nets whose wiring differs between
two DEF files of one block (the NETS section, entry by entry), as written by
flow/probes/step_route.tcl before and after the router:

    python3 flow/probes/def_net_diff.py BEFORE.def AFTER.def
"""
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        entries[name] = re.sub(r"\s+", " ", entry)
    return entries


def main():
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    print(f"{len(before)} nets before, {len(after)} after, {len(changed)} with other wiring")
    for name in changed[:40]:
        print("  " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
