#!/usr/bin/env python3
"""What an ECO changed in the layout, from the start and final DEF.

usage: compare.py START_DEF FINAL_DEF REPORT

Lists the cells added, removed and moved (fillers counted apart), and every
net whose entry differs, with the clock nets among them (used as a clock, or
reaching a clock pin) named. It
writes a report and judges nothing.
"""

import re
import sys

PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")


def sections(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                match = PLACED.search(line)
                components[fields[1]] = (fields[2], match.groups() if match else None)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(stripped)
    return components, nets


def is_clock(name, lines):
    """A net of the clock tree: it is used as a clock, or reaches a clock pin."""
    text = " ".join(lines)
    return "USE CLOCK" in text or re.search(r"\( \S+ (CLK|GCLK|clk) \)", text) is not None


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start_cells, start_nets = sections(sys.argv[1])
    final_cells, final_nets = sections(sys.argv[2])
    if not start_cells or not final_cells or not start_nets or not final_nets:
        raise SystemExit("compare: a DEF has no COMPONENTS or NETS section")

    def is_filler(name, cells):
        return cells[name][0].startswith("FILLER")

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in final_cells if name in start_cells and final_cells[name] != start_cells[name])
    changed = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    clock = [name for name in changed if is_clock(name, final_nets[name])]

    with open(sys.argv[3], "w") as report:
        def group(title, names, cells=None):
            report.write(f"{title} {len(names)}\n")
            for name in names:
                detail = f" {cells[name][0]}" if cells else ""
                report.write(f"  {name}{detail}\n")

        group("cells added, not fillers", [n for n in added if not is_filler(n, final_cells)], final_cells)
        group("cells removed, not fillers", [n for n in removed if not is_filler(n, start_cells)], start_cells)
        group("cells moved or changed, not fillers", [n for n in moved if not is_filler(n, final_cells)], final_cells)
        report.write(f"fillers added {sum(is_filler(n, final_cells) for n in added)}, "
                     f"removed {sum(is_filler(n, start_cells) for n in removed)}, "
                     f"moved or changed {sum(is_filler(n, final_cells) for n in moved)}\n")
        group("nets new", new_nets)
        group("nets gone", gone_nets)
        group("nets with other pins or wires", changed)
        group("of them clock nets", clock)
    print(f"compare: {len([n for n in added if not is_filler(n, final_cells)])} cells added, "
          f"{len([n for n in removed if not is_filler(n, start_cells)])} removed, "
          f"{len([n for n in moved if not is_filler(n, final_cells)])} moved (fillers apart); "
          f"{len(new_nets)} nets new, {len(gone_nets)} gone, {len(changed)} changed, of them {len(clock)} clock nets")


if __name__ == "__main__":
    main()
