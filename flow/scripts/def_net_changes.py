#!/usr/bin/env python3
# Nets whose wiring differs between two DEFs
#
# Usage: def_net_changes.py BASE.def NEW.def PATCH_NETS
# Prints the nets added, removed and rewired, and which of the rewired nets the patch did not touch.
# Exits 1 when a DEF has no NETS section.

import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = "\n".join(lines)
                name = None
    if not inside:
        sys.exit(f"def_net_changes: {path} has no NETS section")
    return nets


base = read_nets(sys.argv[1])
new = read_nets(sys.argv[2])
patch_nets = set(open(sys.argv[3]).read().split())
added = sorted(set(new) - set(base))
removed = sorted(set(base) - set(new))
changed = sorted(name for name in set(base) & set(new) if base[name] != new[name])
others = [name for name in changed if name not in patch_nets]
print(f"def_net_changes: {len(base)} nets in the base, {len(new)} after the patch")
print(f"def_net_changes: added {len(added)}: {' '.join(added)}")
print(f"def_net_changes: removed {len(removed)}: {' '.join(removed)}")
print(f"def_net_changes: rewired {len(changed)}, of which {len(others)} not touched by the patch")
for name in others:
    print(f"def_net_changes: rewired beyond the patch: {name}")
