#!/usr/bin/env python3
"""Fan-in cones that a functional change gives new logic.

usage: cones.py [--patterns N] [--database DEF] [--biased] [--outputs] [--gate-clocks] [--reuse-old-cones] OLD_SYNTH NEW_SYNTH OUT.tcl

Both netlists come from synthesis of the whole level, the frozen RTL and the
patched one. A register, clock gate enable or macro input whose cone differs
between them is an endpoint of the change, as is a register that only the new
netlist has. The script writes the new cones as Tcl lists for the patch stage,
with each leaf named by what the database also has: a register's output pin,
or a top-level input.

--patterns N        random patterns per leaf (1,024 unless given)
--database DEF      a net is reused only if the routed database (as DEF)
                    still has it, since the layout's repair may have removed it
--substitute        where a net of a new function (a reset with one more term,
                    say) explains the change at several endpoints once it
                    takes the place of one net of the old netlist, and
                    changes no other endpoint, that old net is driven with
                    the new function instead and those endpoints keep their
                    logic (set eco_substitutions)
--shallow           a net is reused only where its logic depth in the old
                    netlist is no greater than that of the net it stands for
                    in the new one, and only its shallowest copies are named,
                    so that a function taken from deep logic elsewhere does
                    not lengthen the path
--biased            the patterns come in seven equal parts, in which a leaf
                    is 1 with a chance of 1/2, 1/4, 3/4, 1/16, 15/16, 1/64
                    and 63/64, so that a rare condition (a count at zero, two
                    fields equal) is met too
--outputs           output ports are endpoints too, named as the port
--gate-clocks       a clock gate's clock pin is an endpoint too
--reuse-old-cones   a net of the old cones with a function that the new ones
                    need is taken too; the patch stage sweeps a gate only once
                    nothing reads it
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


DATABASE_NETS = None
OPTIONS = {"outputs": False, "gate_clocks": False, "reuse_old_cones": False, "biased": False, "substitute": False, "shallow": False}
PORT = "<port>"


def parse(path):
    text = open(path).read()
    cells = {}
    ports = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M):
        direction, high, low, name = match.groups()
        names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        (ports if direction == "input" else outputs).update(names)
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
    return cells, ports, outputs, drivers


class Netlist:
    def __init__(self, path):
        self.cells, self.ports, self.outputs, self.drivers = parse(path)
        self._readers = None

    def depth(self, net, memo):
        """Gates between a net and its leaves, at most."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in self.drivers or self.leaf(current) is not None:
                memo[current] = 0
                stack.pop()
                continue
            name, _ = self.drivers[current]
            inputs = [source for pin, source in self.cells[name][1].items() if pin not in OUTPUT_PINS]
            waiting = [source for source in inputs if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = 1 + max((memo[source] for source in inputs), default=0)
            stack.pop()
        return memo[net]

    def readers(self):
        """The input pins that read each net."""
        if self._readers is None:
            self._readers = {}
            for name, (master, pins) in self.cells.items():
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS:
                        self._readers.setdefault(net, []).append((name, pin))
        return self._readers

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
                wanted = ["ENA", "SE", "CLK"] if OPTIONS["gate_clocks"] else ["ENA", "SE"]
            elif master.startswith(("fakeram", "vrf_lane")):
                wanted = [pin for pin in pins if pin not in OUTPUT_PINS and not pin.startswith(("clk", "CLK"))]
            else:
                continue
            for pin in wanted:
                if pin in pins and pins[pin]:
                    found[(name, pin)] = pins[pin]
        if OPTIONS["outputs"]:
            for port in self.outputs:
                found[(port, PORT)] = port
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


def set_width(patterns):
    global WIDTH, MASK
    WIDTH = patterns
    MASK = (1 << WIDTH) - 1


def leaf_word():
    if not OPTIONS["biased"]:
        return random.getrandbits(WIDTH)
    part = WIDTH // 7
    word = 0
    for ands, invert in ((1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True)):
        bits = (1 << part) - 1
        for _ in range(ands):
            bits &= random.getrandbits(part)
        if invert:
            bits ^= (1 << part) - 1
        word = (word << part) | bits
    return word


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


def simulate(netlist, functions, leaf_words, words=None):
    """The random word of every net, from the leaves through the gates. Words
    given in advance stand for their nets."""
    words = {} if words is None else words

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
                    leaf_words[key] = leaf_word()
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

    value.words = words
    return value


def fanout_nets(netlist, net):
    """Every net that a net reaches through gates, itself included."""
    readers = netlist.readers()
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in readers.get(current, []):
            master, pins = netlist.cells[name]
            if is_endpoint_cell(master) or master.startswith(("fakeram", "vrf_lane")):
                continue
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def buffer_root(netlist, net):
    """The net in front of a chain of buffers."""
    while net in netlist.drivers:
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if not master.startswith(("BUF", "HB")) or "A" not in pins:
            break
        net = pins["A"]
    return net


def substitutions(old, new, functions, leaf_words, old_value, new_value, changed):
    """Old nets that a net of a new function may replace: the changed
    endpoints that each explains, and none that it would break."""
    old_words = {}
    for net in old.drivers:
        if old.leaf(net) is None and (DATABASE_NETS is None or net in DATABASE_NETS):
            old_words.setdefault(old_value(net), net)
    counts = {}
    for name, pin, net in changed:
        if pin == PORT:
            continue
        for gate in new.cone(net)[0]:
            for out_pin, out in new.cells[gate][1].items():
                if out_pin in OUTPUT_PINS and new_value(out) not in old_words:
                    counts[out] = counts.get(out, 0) + 1
    old_endpoints = old.endpoints()
    endpoint_of = {}
    for key, net in old_endpoints.items():
        endpoint_of.setdefault(net, []).append(key)
    new_endpoints = new.endpoints()
    found = []
    explained_all = set()
    # Candidates are compared on their first 4,096 patterns, and a pair
    # is tried where they differ in few of them.
    short = (1 << 4096) - 1
    old_short = [(word & short, net) for word, net in old_words.items()]
    near = []
    for fresh, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        if count < 2:
            break
        word = new_value(fresh) & short
        ranked = sorted(old_short, key=lambda item: (item[0] ^ word).bit_count())[:3]
        if (ranked[0][0] ^ word).bit_count() <= 4096 // 10:
            near.append((fresh, ranked))
    for fresh, ranked in near:
        word = new_value(fresh)
        for _, target in ranked:
            target = buffer_root(old, target)
            reach = fanout_nets(old, target)
            words = {net: value for net, value in old_value.words.items() if net not in reach}
            words[target] = word
            trial = simulate(old, functions, leaf_words, words)
            explained = set()
            broken = False
            for net in reach:
                for key in endpoint_of.get(net, []):
                    if key not in new_endpoints:
                        continue
                    now = trial(net) == new_value(new_endpoints[key])
                    before = old_value(net) == new_value(new_endpoints[key])
                    if before and not now:
                        broken = True
                    elif now and not before:
                        explained.add(key)
            if not broken and len(explained) >= 2 and not explained & explained_all:
                found.append((target, fresh, sorted(explained)))
                explained_all |= explained
                print(f"cones: {target} takes the function of {fresh}, which explains {len(explained)} endpoints")
                break
    return found


def database_nets(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"cones: no nets read from {path}")
    return names


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    global DATABASE_NETS
    arguments = sys.argv[1:]
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--patterns" and arguments:
            set_width(int(arguments.pop(0)))
        elif option == "--database" and arguments:
            DATABASE_NETS = database_nets(arguments.pop(0))
        elif option.lstrip("-").replace("-", "_") in OPTIONS:
            OPTIONS[option.lstrip("-").replace("-", "_")] = True
        else:
            raise SystemExit(__doc__)
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    sys.argv[1:] = arguments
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
            if pin == PORT:
                raise SystemExit(f"cones: the old netlist lacks the output {name}")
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

    # Substitutions: the new function drives the old net, and the endpoints
    # that it explains leave the list.
    replaced = []
    if OPTIONS["substitute"]:
        replaced = substitutions(old, new, functions, leaf_words, old_value, new_value, changed)
        explained = {key for _, _, keys in replaced for key in keys}
        changed = [item for item in changed if (item[0], item[1]) not in explained]

    # Old gates that only the changed endpoints used may be swept later; the
    # patch stage removes a cell only once nothing reads it.
    old_gates = set()
    for name, pin, net in changed:
        if (name, pin) in old_endpoints:
            old_gates.update(old.cone(old_endpoints[(name, pin)])[0])

    # A signal of the new cones that the old netlist already has, outside the
    # old cones, is taken from there rather than built again (the block's
    # reset terms, say).
    # A net that a substituted net reaches would close a loop, and the
    # substituted net itself no longer has its old function.
    behind_targets = set()
    for target, _, _ in replaced:
        behind_targets |= fanout_nets(old, target)
    old_nets = {}
    for net, (name, _) in sorted(old.drivers.items()):
        if (name in old_gates and not OPTIONS["reuse_old_cones"]) or is_endpoint_cell(old.cells[name][0]):
            continue
        if DATABASE_NETS is not None and net not in DATABASE_NETS:
            continue
        if net in behind_targets:
            continue
        word = old_value(net)
        if word not in (0, MASK):
            old_nets.setdefault(word, []).append(net)
    old_depth = {}
    new_depth = {}

    def reusable(out_net):
        candidates = old_nets.get(new_value(out_net), [])
        if OPTIONS["shallow"] and candidates:
            limit = new.depth(out_net, new_depth)
            depths = {candidate: old.depth(candidate, old_depth) for candidate in candidates}
            least = min(depths.values())
            candidates = [] if least > limit else [candidate for candidate in candidates if depths[candidate] == least]
        return candidates

    reuse = {}
    for name, pin, net in changed:
        for candidate in new.cone(net)[0]:
            for out_pin, out_net in new.cells[candidate][1].items():
                if out_pin in OUTPUT_PINS and reusable(out_net):
                    reuse[out_net] = reusable(out_net)

    # New gates: the union of the changed endpoints' cones and of the
    # substituted functions'
    gates = set()
    leaves = {}
    for name, pin, net in changed:
        cone_gates, cone_leaves = new.cone(net, reuse)
        gates.update(cone_gates)
        for leaf in cone_leaves:
            leaves.setdefault(leaf, set()).add(name)
    for _, fresh, keys in replaced:
        for candidate in new.cone(fresh)[0]:
            for out_pin, out_net in new.cells[candidate][1].items():
                if out_pin in OUTPUT_PINS and reusable(out_net):
                    reuse[out_net] = reusable(out_net)
        cone_gates, cone_leaves = new.cone(fresh, reuse)
        gates.update(cone_gates)
        for leaf in cone_leaves:
            leaves.setdefault(leaf, set()).update(name for name, _ in keys[:4])

    with open(sys.argv[3], "w") as out:
        out.write("# Written by flow/eco/cones.py from the synthesized netlists; not edited by hand.\n")
        out.write(f"# old {sys.argv[1]}\n# new {sys.argv[2]}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, net in changed:
            out.write(f"  {tcl_list([tcl_word(name), pin, tcl_word(net)])}\n")
        out.write("}\n")
        out.write("set eco_substitutions {\n")
        for target, fresh, keys in replaced:
            out.write(f"  {tcl_list([tcl_word(target), tcl_word(fresh)])}\n")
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
