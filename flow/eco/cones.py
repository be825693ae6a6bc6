#!/usr/bin/env python3
"""Fan-in cones that a functional change gives new logic.

usage: cones.py OLD_SYNTH NEW_SYNTH OUT.tcl

Both netlists come from synthesis of the whole top, the frozen RTL and the
patched one. A register, clock gate enable or macro input whose cone differs
between them is an endpoint of the change, as is a register that only the new
netlist has. The script writes the new cones as Tcl lists for the patch stage,
with each leaf named by what the database also has: a register's output pin,
or a top-level input.
"""

import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_endpoint_cell(master):
    return is_register(master) or master.startswith("ICG")


def parse(path):
    text = open(path).read()
    cells = {}
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    # A macro's outputs are known only as nets that no cell drives.
    for name, (master, pins) in cells.items():
        if master.startswith(("fakeram", "vrf_lane")):
            for pin, net in pins.items():
                if net and net not in drivers and net not in ports:
                    drivers[net] = (name, pin)
    return cells, ports, drivers


class Netlist:
    def __init__(self, path):
        self.cells, self.ports, self.drivers = parse(path)

    def leaf(self, net):
        """The leaf that a net stands for, or None if a gate drives it."""
        if net in self.ports:
            return ("port", net)
        if net not in self.drivers:
            raise SystemExit(f"cones: net {net} has no driver and is not an input")
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        if is_endpoint_cell(master) or master.startswith(("TIE", "fakeram", "vrf_lane")):
            return ("pin", name, pin)
        return None

    def cone(self, net, reuse=None):
        """Gates behind a net, down to its leaves, and the leaf nets. A net
        in reuse is a leaf too."""
        reuse = reuse or {}
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if (current != net and current in reuse) or self.leaf(current) is not None:
                leaves.add(current)
                continue
            name, _ = self.drivers[current]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            for pin, source in self.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(source)
        return sorted(gates), leaves

    def endpoints(self):
        """Every data or enable pin that a cone ends on: (cell, pin) -> net."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if is_register(master):
                wanted = [pin for pin in ("D", "SI", "SE") if pin in pins]
            elif master.startswith("ICG"):
                wanted = ["ENA", "SE"]
            elif master.startswith(("fakeram", "vrf_lane")):
                wanted = [pin for pin in pins if pin not in OUTPUT_PINS and not pin.startswith(("clk", "CLK"))]
            else:
                continue
            for pin in wanted:
                if pin in pins and pins[pin]:
                    found[(name, pin)] = pins[pin]
        return found


# Random simulation
#
# Synthesis of the patched RTL restructures logic well away from the change,
# so cones are compared by function, not by structure: every leaf gets the
# same random words in both netlists, and an endpoint whose word differs has
# changed. Equal functions always agree, and 1,024 random patterns leave a
# real change unseen with a chance of 2^-1024 for each differing minterm set
# of half the space; the equivalence checks of the result stand behind it.
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def cell_functions():
    libraries = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    functions = {}
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for path in glob.glob(f"{libraries}/asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = library.read()
            for cell, body in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
                base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
                for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(base, {})[pin] = compile(expression, cell, "eval")
    if not functions:
        raise SystemExit("cones: no cell functions read from the kit's Liberty")
    return functions


def simulate(netlist, functions, leaf_words):
    """The random word of every net, from the leaves through the gates."""
    words = {}

    def value(net):
        if net in words:
            return words[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        leaf = netlist.leaf(net)
        if leaf is not None:
            master = netlist.cells[leaf[1]][0] if leaf[0] == "pin" else ""
            if master.startswith("TIEHI"):
                words[net] = MASK
            elif master.startswith("TIELO"):
                words[net] = 0
            else:
                key = "/".join(leaf)
                if key not in leaf_words:
                    leaf_words[key] = random.getrandbits(WIDTH)
                words[net] = leaf_words[key]
            return words[net]
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base not in functions or pin not in functions[base]:
            raise SystemExit(f"cones: no function for {master} pin {pin}")
        inputs = {input_pin: value(source) for input_pin, source in pins.items() if input_pin not in OUTPUT_PINS}
        words[net] = eval(functions[base][pin], {}, inputs) & MASK
        return words[net]

    return value


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    sys.setrecursionlimit(200000)
    random.seed(1)
    functions = cell_functions()
    leaf_words = {}
    old_value = simulate(old, functions, leaf_words)
    new_value = simulate(new, functions, leaf_words)

    # Endpoints whose logic changed, and registers that are new
    changed = []
    old_endpoints = old.endpoints()
    for key, net in sorted(new.endpoints().items()):
        name, pin = key
        if key not in old_endpoints:
            if name in old.cells:
                raise SystemExit(f"cones: {name}/{pin} is new on a cell that the old netlist has")
            changed.append((name, pin, net))
            continue
        if old_value(old_endpoints[key]) != new_value(net):
            changed.append((name, pin, net))
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if is_endpoint_cell(master) and name not in old.cells)
    lost = sorted(name for name, (master, _) in old.cells.items()
                  if is_endpoint_cell(master) and name not in new.cells)
    if lost:
        raise SystemExit(f"cones: the new netlist lacks registers {lost}")
    if not changed:
        raise SystemExit("cones: no endpoint differs between the netlists")

    # Old gates that only the changed endpoints used may be swept later; the
    # patch stage removes a cell only once nothing reads it.
    old_gates = set()
    for name, pin, net in changed:
        if (name, pin) in old_endpoints:
            old_gates.update(old.cone(old_endpoints[(name, pin)])[0])

    # A signal of the new cones that the old netlist already has, outside the
    # old cones, is taken from there rather than built again (the block's
    # reset terms, say).
    old_nets = {}
    for net, (name, _) in sorted(old.drivers.items()):
        if name in old_gates or is_endpoint_cell(old.cells[name][0]):
            continue
        word = old_value(net)
        if word not in (0, MASK):
            old_nets.setdefault(word, []).append(net)
    reuse = {}
    for name, pin, net in changed:
        for candidate in new.cone(net)[0]:
            for out_pin, out_net in new.cells[candidate][1].items():
                if out_pin in OUTPUT_PINS and new_value(out_net) in old_nets:
                    reuse[out_net] = old_nets[new_value(out_net)]

    # New gates: the union of the changed endpoints' cones
    gates = set()
    leaves = {}
    for name, pin, net in changed:
        cone_gates, cone_leaves = new.cone(net, reuse)
        gates.update(cone_gates)
        for leaf in cone_leaves:
            leaves.setdefault(leaf, set()).add(name)

    with open(sys.argv[3], "w") as out:
        out.write("# Written by flow/eco/cones.py from the synthesized netlists; not edited by hand.\n")
        out.write(f"# old {sys.argv[1]}\n# new {sys.argv[2]}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, net in changed:
            out.write(f"  {tcl_list([tcl_word(name), pin, tcl_word(net)])}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            clock = pins.get("CLK", "")
            sibling = ""
            for other, (other_master, other_pins) in sorted(new.cells.items()):
                if other != name and other in old.cells and other_pins.get("CLK") == clock and is_register(other_master):
                    sibling = other
                    break
            if not sibling:
                raise SystemExit(f"cones: no register shares the clock of the new register {name}")
            outputs = [tcl_list([pin, tcl_word(net)]) for pin, net in sorted(pins.items()) if pin in OUTPUT_PINS]
            out.write(f"  {tcl_list([tcl_word(name), master, tcl_word(sibling), tcl_list(outputs)])}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = [tcl_list([pin, tcl_word(net)]) for pin, net in sorted(pins.items())]
            out.write(f"  {tcl_list([tcl_word(name), master, tcl_list(connections)])}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            users = tcl_list([tcl_word(name) for name in sorted(leaves[net])])
            if net in reuse and new.leaf(net) is None:
                out.write(f"  {tcl_list([tcl_word(net), 'net', tcl_list(reuse[net]), users])}\n")
                continue
            leaf = new.leaf(net)
            if leaf[0] == "pin" and leaf[1] in new_registers:
                leaf = ("new",) + leaf[1:]
            out.write(f"  {tcl_list([tcl_word(net)] + [tcl_word(part) for part in leaf] + [users])}\n")
        out.write("}\n")
        out.write(f"set eco_old_gates {tcl_list(sorted(old_gates))}\n")
    print(f"cones: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(gates)} gates in the new cones, {len(leaves)} leaves, {len(old_gates)} gates in the old cones")
    for name, pin, net in changed:
        print(f"cones: endpoint {name}/{pin}")


if __name__ == "__main__":
    main()
