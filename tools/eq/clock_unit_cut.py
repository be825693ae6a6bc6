#!/usr/bin/env python3
"""Cut the clock unit out of the flat top netlist as a module with vrf_clock_unit's ports."""
import argparse
import gzip
import re
import sys
from collections import defaultdict

INPUTS = ["clk", "rst_n", "axi_rst_n", "scan_clk", "scan_en", "test_mode"]
OUTPUTS = [("top_clk", None), ("pair_clk", 4), ("axi_clk", None), ("axi_phase", None), ("core_rst_n", None),
           ("axi_reset_n", None), ("scan_next_pair", 2)]
UNIT = "u_clock_unit."

# Where each output of the unit is taken. A clock is the pin of the kit cell that the RTL places, axi_phase is
# the block's own port, and scan_next_pair is the phase counter itself. core_rst_n clears the pair reset
# registers of the lane feeds at once, so their clear pins carry it. axi_reset_n only feeds synchronous resets,
# which synthesis folds into other gates, so it is the net next to the stretch counter that computes the RTL's
# select (or its complement).
ANCHORS = [("top_clk", "pin", "u_clock_unit.gen_controller[4].u_mode_mux.u_mux", "Y")]
ANCHORS += [(f"pair_clk[{pair}]", "pin", f"u_clock_unit.gen_controller[{pair}].u_mode_mux.u_mux", "Y")
            for pair in range(4)]
ANCHORS += [
    ("axi_clk", "pin", "u_clock_unit.u_axi_gate.u_icg", "GCLK"),
    ("axi_phase", "port", "axi_phase", None),
    ("core_rst_n", "register pin", "u_feed0.lane_rst_n", "RESETN"),
    ("axi_reset_n", "select", "u_clock_unit.axi_hold_count[3]", ("test_mode", "axi_rst_n")),
    ("scan_next_pair[0]", "register", "u_clock_unit.phase_count[0]", None),
    ("scan_next_pair[1]", "register", "u_clock_unit.phase_count[1]", None),
]

# Every lane feed must clear its pair reset from the same net as u_feed0.
SAME_NET = [("core_rst_n", "register pin", f"u_feed{feed}.lane_rst_n", "RESETN") for feed in range(1, 4)]

CONE_LIMIT = 5000
SEARCH_DEPTH = 4


def fail(message):
    sys.exit(f"clock_unit_cut: {message}")


# Liberty

class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.state = None
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = text[match.end():end]
            cell = cells.setdefault(match.group(1), Cell())
            pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", chunk, re.M))
            for number, pin in enumerate(pins):
                body = chunk[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(chunk)]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", body, re.M)
                if direction:
                    cell.direction[pin.group(1)] = direction.group(1)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", body, re.M)
                if function:
                    cell.function[pin.group(1)] = function.group(1).strip()
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
                         chunk, re.M):
                cell.sequential = True
            flop = re.search(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", chunk, re.M)
            if flop:
                cell.state = (flop.group(1), flop.group(2))
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", chunk[flop.end():])
                cell.next_state = next_state.group(1).replace(" ", "") if next_state else None
    return cells


def evaluate(function, values):
    """Value of a Liberty function as a bit vector, for pin values given as bit vectors."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<![\w$])([01])(?![\w$])", lambda m: "(-1)" if m.group(1) == "1" else "0", expression)
    expression = re.sub(r"(?<![\w$])([A-Za-z_][\w$]*)", lambda m: f"values[{m.group(1)!r}]", expression)
    try:
        return eval(expression, {"__builtins__": {}}, {"values": values})
    except (SyntaxError, KeyError) as error:
        fail(f"cannot evaluate the Liberty function '{function}' ({error})")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def constant(name):
    return re.fullmatch(r"\d+'[bB][01]", name) is not None


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
        if not header:
            fail(f"module {top} not found in {path}")
        body = text[header.start():text.index("endmodule", header.start())]
        self.tokens = TOKEN.findall(body)
        self.ports = {}
        self.instances = {}
        self.order = []
        self.alias = {}
        self.parse()

    def net(self, position):
        tokens = self.tokens
        name = tokens[position]
        if name.startswith("\\"):
            name = name[1:]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            end = tokens.index("]", position)
            name += "".join(tokens[position:end + 1])
            position = end + 1
        return name, position

    def parse(self):
        tokens = self.tokens
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != "," and word != "wire":
                        self.ports[tokens[position].lstrip("\\")] = (word, width)
                    position += 1
                position += 1
            elif word == "assign":
                left, position = self.net(position + 1)
                if tokens[position] != "=":
                    fail(f"assign to {left} is not a plain connection")
                right, position = self.net(position + 1)
                if tokens[position] != ";":
                    fail(f"assign to {left} is not a plain connection")
                self.alias[left] = right
                position += 1
            else:
                cell, name = word, tokens[position + 1].lstrip("\\")
                position += 2
                if tokens[position] != "(":
                    fail(f"cannot read the instance {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    elif tokens[position] == "{":
                        nets = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] != ",":
                                net, position = self.net(position)
                                nets.append(net)
                            else:
                                position += 1
                        pins[pin] = nets
                        position += 1
                    else:
                        pins[pin], position = self.net(position)
                    position += 1
                position += 2
                self.instances[name] = (cell, pins)
                self.order.append(name)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_nets = set()
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            view = cells.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if view is None:
                    self.macro_nets.update(netlist.resolve(each) for each in (net if isinstance(net, list) else [net]))
                    continue
                net = netlist.resolve(net)
                if view.direction.get(pin) == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_input(self, net):
        port = re.sub(r"\[\d+\]$", "", net)
        return self.netlist.ports.get(port, (None,))[0] == "input"

    def inputs_of(self, name):
        cell, pins = self.netlist.instances[name]
        view = self.cells[cell]
        for pin, net in pins.items():
            if net is not None and view.direction.get(pin) == "input":
                yield pin, self.netlist.resolve(net)

    def cone(self, nets, cells_out, reached):
        """Every cell behind nets, back to the block's inputs and constants."""
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if constant(net):
                continue
            if self.is_input(net):
                reached.add(net)
                continue
            if net not in self.driver:
                where = "a macro" if net in self.macro_nets else "nothing"
                fail(f"net {net} in the clock unit's cone is driven by {where}")
            name = self.driver[net][0]
            if name in cells_out:
                continue
            cells_out.add(name)
            if len(cells_out) > CONE_LIMIT:
                fail(f"the cone passed {CONE_LIMIT} cells; a scan chain or other logic leaks in")
            stack.extend(net for _, net in self.inputs_of(name))

    def combinational_support(self, net, limit=200):
        support, cells_seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if constant(net) or self.is_input(net) or net not in self.driver:
                support.add(net)
                continue
            name, _ = self.driver[net]
            if self.cells[self.netlist.instances[name][0]].sequential:
                support.add(net)
                continue
            if name in cells_seen:
                continue
            cells_seen.add(name)
            if len(cells_seen) > limit:
                return None
            stack.extend(net for _, net in self.inputs_of(name))
        return support

    def value(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if constant(net):
            return -1 if net.endswith("1") else 0
        name, pin = self.driver[net]
        cell, _ = self.netlist.instances[name]
        pins = {pin_name: self.value(each, values, memo) for pin_name, each in self.inputs_of(name)}
        memo[net] = evaluate(self.cells[cell].function[pin], pins)
        return memo[net]


def find_instance(design, base, register=False):
    names = [name for name in design.netlist.order
             if name == base or (register and name.startswith(base + "$")
                                 and getattr(design.cells.get(design.netlist.instances[name][0]), "sequential", False))]
    if len(names) != 1:
        fail(f"expected one cell named {base}, found {len(names)}")
    cell = design.netlist.instances[names[0]][0]
    if cell not in design.cells:
        fail(f"{names[0]} is a {cell}, which no library describes")
    return names[0]


def register_output(design, base):
    """The register's output net, and whether it holds the complement of its D."""
    name = find_instance(design, base, register=True)
    cell, pins = design.netlist.instances[name]
    view = design.cells[cell]
    if view.state is None or view.next_state not in ("D", "!D"):
        fail(f"{name} is a {cell}, not a plain flip-flop")
    for pin, net in pins.items():
        if net is None or view.direction.get(pin) != "output":
            continue
        function = view.function.get(pin, "").replace(" ", "")
        if function == view.state[0]:
            inverted = False
        elif function in (view.state[1], "!" + view.state[0]):
            inverted = True
        else:
            continue
        return name, design.netlist.resolve(net), inverted ^ (view.next_state == "!D")
    fail(f"{name} has no connected output")


def pin_net(design, base, pin, register=False):
    name = find_instance(design, base, register)
    net = design.netlist.instances[name][1].get(pin)
    if net is None or isinstance(net, list):
        fail(f"{name} has nothing on pin {pin}")
    return name, design.netlist.resolve(net)


def select_net(design, base, ports):
    """The net beside a register that computes ports[0] ? ports[1] : register, in either polarity. With a third
    entry, a register's name, the else branch is register & that register's output (release 1.3's AXI reset)."""
    register, start, inverted = register_output(design, base)
    select, data = ports[:2]
    term = None
    if len(ports) > 2:
        _, term, term_inverted = register_output(design, ports[2])
    allowed = {select, data, start} | ({term} if term else set())
    # Buffers, hold buffers among them, do not count as gates.
    candidates, queue, visited = [], [(start, 0)], {start}
    while queue:
        net, depth = queue.pop(0)
        for name, _ in design.loads[net]:
            cell, pins = design.netlist.instances[name]
            if design.cells[cell].sequential:
                continue
            for pin, out in pins.items():
                if out is None or design.cells[cell].direction.get(pin) != "output":
                    continue
                out = design.netlist.resolve(out)
                step = single_input(design, out)
                further = depth if step and not step[1] else depth + 1
                if out not in visited and further <= SEARCH_DEPTH:
                    visited.add(out)
                    queue.append((out, further))
                    candidates.append(out)

    # All sixteen rows at once: bit r of each vector is the value in row r.
    rows = {select: 0xFF00, data: 0xF0F0, start: 0xCCCC}
    mask = 0xFFFF
    stored = ~rows[start] if inverted else rows[start]
    if term:
        rows[term] = 0xAAAA
        stored &= ~rows[term] if term_inverted else rows[term]
    wanted = ((rows[select] & rows[data]) | (~rows[select] & stored)) & mask
    found = []
    for net in candidates:
        support = design.combinational_support(net)
        if support is None or not support <= allowed or start not in support or (term and term not in support):
            continue
        got = design.value(net, dict(rows), {}) & mask
        if got == wanted:
            found.append((net, False))
        elif got == (~wanted & mask):
            found.append((net, True))
    if not found:
        branch = f"({base} & {ports[2]})" if term else base
        fail(f"no net within {SEARCH_DEPTH} gates of {register} computes {select} ? {data} : {branch}")
    found.sort(key=lambda item: item[1])
    return register, found[0][0], found[0][1]


def anchor_net(design, kind, where, detail):
    if kind in ("pin", "register pin"):
        name, net = pin_net(design, where, detail, register=kind == "register pin")
        return f"{name} {detail}", net, False
    if kind == "port":
        if design.netlist.ports.get(where, (None,))[0] != "output":
            fail(f"the block has no output port {where}")
        return f"port {where}", design.netlist.resolve(where), False
    if kind == "register":
        name, net, inverted = register_output(design, where)
        return f"{name} output", net, inverted
    if kind == "select":
        name, net, inverted = select_net(design, where, detail)
        branch = f"({name} & {detail[2]})" if len(detail) > 2 else name
        return f"{detail[0]} ? {detail[1]} : {branch}", net, inverted
    fail(f"unknown anchor kind {kind}")


def single_input(design, net):
    """For a net driven by a buffer or an inverter: its input net and whether it inverts."""
    if net not in design.driver:
        return None
    name, pin = design.driver[net]
    view = design.cells[design.netlist.instances[name][0]]
    inputs = list(design.inputs_of(name))
    if view.sequential or len(inputs) != 1:
        return None
    function = view.function.get(pin, "").replace(" ", "").strip("()")
    if function == inputs[0][0]:
        return inputs[0][1], False
    if function == "!" + inputs[0][0]:
        return inputs[0][1], True
    return None


def buffer_root(design, net):
    """The net in front of any buffers and pairs of inverters that drive net."""
    while True:
        step = single_input(design, net)
        if step and not step[1]:
            net = step[0]
            continue
        if step:
            second = single_input(design, step[0])
            if second and second[1]:
                net = second[0]
                continue
        return net


def escape(net):
    return net if net in INPUTS else f"\\top.{net} "


def write_cut(design, cut, outputs, path):
    nets = set()
    lines = []
    for name in design.netlist.order:
        if name not in cut:
            continue
        cell, pins = design.netlist.instances[name]
        connections = []
        for pin, net in pins.items():
            if net is None:
                connections.append(f".{pin}()")
                continue
            net = design.netlist.resolve(net)
            if constant(net):
                connections.append(f".{pin}({net})")
                continue
            nets.add(net)
            connections.append(f".{pin}({escape(net)})")
        lines.append(f"  {cell} \\{name}  (" + ", ".join(connections) + ");")
    for port, net, inverted in outputs:
        nets.add(net)
        if inverted:
            label = re.sub(r"\W", "_", port)
            lines.append(f"  INVx1_ASAP7_75t_R \\cut.invert_{label}  (.A({escape(net)}), .Y({port}));")
        else:
            lines.append(f"  assign {port} = {escape(net)};")

    with open(path, "w") as handle:
        handle.write("module vrf_clock_unit (" + ", ".join(INPUTS + [name for name, _ in OUTPUTS]) + ");\n")
        for port in INPUTS:
            handle.write(f"  input {port};\n")
        for port, width in OUTPUTS:
            handle.write(f"  output {'[%d:0] ' % (width - 1) if width else ''}{port};\n")
        for net in sorted(nets):
            if net not in INPUTS:
                handle.write(f"  wire {escape(net)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="vrf")
    parser.add_argument("--axi-reset-term", metavar="REGISTER",
                        help="a register whose output is ANDed into axi_reset_n outside test mode (release 1.3)")
    arguments = parser.parse_args()
    if arguments.axi_reset_term:
        for index, anchor in enumerate(ANCHORS):
            if anchor[0] == "axi_reset_n":
                ANCHORS[index] = anchor[:3] + (anchor[3] + (arguments.axi_reset_term,),)

    cells = read_liberty(arguments.liberty)
    design = Design(Netlist(arguments.netlist, arguments.top), cells)

    # Outputs
    outputs, table = [], []
    for port, kind, where, detail in ANCHORS:
        label, net, inverted = anchor_net(design, kind, where, detail)
        outputs.append((port, net, inverted))
        table.append((port, label, net, inverted))

    # Pair resets
    roots = {}
    for port, kind, where, detail in [a for a in ANCHORS if a[0] == "core_rst_n"] + SAME_NET:
        label, net, _ = anchor_net(design, kind, where, detail)
        roots[label] = buffer_root(design, net)
    if len(set(roots.values())) != 1:
        fail("the pair reset registers are cleared from different nets: " +
             ", ".join(f"{label} from {root}" for label, root in roots.items()))

    # Cones of the outputs and of every cell of the unit
    cut, reached = set(), set()
    design.cone([net for _, net, _ in outputs], cut, reached)
    unit = [name for name in design.netlist.order if name.startswith(UNIT)]
    for name in unit:
        if design.netlist.instances[name][0] not in cells:
            fail(f"{name} is a {design.netlist.instances[name][0]}, which no library describes")
        cut.add(name)
        design.cone([net for _, net in design.inputs_of(name)], cut, reached)
    stray = sorted(reached - set(INPUTS))
    if stray:
        fail("the cone reaches inputs of the block that the clock unit lacks: " + " ".join(stray))

    write_cut(design, cut, outputs, arguments.out)

    # Report
    kinds = defaultdict(int)
    for name in cut:
        kinds[design.netlist.instances[name][0]] += 1
    width = max(len(port) for port, *_ in table)
    for port, label, net, inverted in table:
        print(f"{port:<{width}}  {'~' if inverted else ' '}{net:<28} {label}")
    print(f"pair resets: {', '.join(sorted(roots))} from {next(iter(roots.values()))}")
    print(f"cells: {len(cut)}, of them {len(unit)} named {UNIT}*; inputs reached: {' '.join(sorted(reached))}")
    flops = sum(count for cell, count in kinds.items() if cells[cell].sequential)
    print(f"sequential cells: {flops}")


if __name__ == "__main__":
    main()
