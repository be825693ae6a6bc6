#!/usr/bin/env python3
"""Puts the wires of the rerouted nets into the patched DEF.

usage: splice.py PATCHED_DEF ROUTED_DEF NETS_FILE OUT_DEF

Each net named in NETS_FILE takes its whole entry from ROUTED_DEF, where it
was routed with every other net held as special wires. Every other line of
PATCHED_DEF is kept as it is. A named net that is missing from either file,
or that the router left without wires though it joins two pins or more,
stops the splice.
"""

import sys


def net_entries(path):
    """The NETS section's entries by name, each as its list of lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                entries[current] = []
            if current is not None:
                entries[current].append(line)
    return entries


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched, routed, nets_file, out = sys.argv[1:]
    wanted = set(open(nets_file).read().split())
    routed_entries = net_entries(routed)
    for name in sorted(wanted):
        if name not in routed_entries:
            raise SystemExit(f"splice: {name} is not in {routed}")
        pins = sum(line.count("( ") for line in routed_entries[name])
        if pins > 1 and not any("ROUTED" in line for line in routed_entries[name]):
            raise SystemExit(f"splice: {name} has no wires in {routed}")

    replaced = set()
    inside = False
    skipping = False
    with open(patched) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and stripped.startswith("- "):
                name = stripped.split()[1]
                skipping = name in wanted
                if skipping:
                    target.writelines(routed_entries[name])
                    replaced.add(name)
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
            target.write(line)
    missing = wanted - replaced
    if missing:
        raise SystemExit(f"splice: {len(missing)} nets not in {patched}: {sorted(missing)[:5]}")
    print(f"splice: {len(replaced)} nets take their wires from {routed}")


if __name__ == "__main__":
    main()
