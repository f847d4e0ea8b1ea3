#!/usr/bin/env python3
"""Power of a routed layout by unit and by kind, printed as an RST table.

power_split.py NETLIST INSTANCES [--report REPORT] [--macro-mw MW] [--group LABEL=PATTERN[,PATTERN..]]..

NETLIST is the flat final netlist and INSTANCES the power check's table of every leaf instance (W at tt).
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
FLOP = re.compile(r"__(s?e?df|dl[xr])\w*_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_")
MUX = re.compile(r"__mux2i?_\d+$")
REPEATER = re.compile(
    r"__(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf|bufinv)_\d+$")
CLOCK_PINS = {"flop": {"CLK", "CLK_N", "GATE", "GATE_N"}, "gate": {"CLK"}, "macro": {"clk0", "clk1"}}
SCAN_CLOCK = "clk_scan"
RESET_AND_SCAN_PORTS = {"scan_en", "scan_mode", "rst_core_n", "rst_chan_n", "hresetn"}

KINDS = ["flop", "clock", "gate", "macro", "logic"]
KIND_TITLES = ["Flops", "Clock tree", "Clock gates", "SRAMs", "Logic"]

OTHER = "Reset, scan and other"
SPARES = "Spare cells"
UNIT_RULES = [
    (r"g_beam\[\d+\]\.", "Beam FIFOs"),
    (r"g_lane\[(\d+)\]\.u_writer\.", "Symbol writers"),
    (r"g_lane\[(\d+)\]\.u_(lane|buffer|clock_gate)\.", "Lane {0}"),
    (r"g_lane\[(\d+)\]\.u_buffer\.u_macro_\d+$", "Lane {0}"),
    (r"u_context_engine\.", "Context engine and banks"),
    (r"u_scheduler\.", "Hop scheduler"),
    (r"(eco\d+_)?u_arbiter\.", "Output arbiter"),
    (r"(eco\d+_)?u_(ahb_slave|ahb_bridge|registers)\.", "AHB slave, bridge and registers"),
    (r"_\d+_$", "Sample switch and top level"),
    (r"u_(core|chan)_reset_sync\.", OTHER),
    (r"reset_\w+$", OTHER),
    (r"(FILLER|TAP|ANTENNA|port_diode|antenna_diode)_\w+$", OTHER),
    (r"spare_\w+$", SPARES),
]
UNIT_ORDER = [
    "Beam FIFOs", "Sample switch and top level", "Lane 0", "Lane 1", "Lane 2", "Lane 3", "Lane 4",
    "Symbol writers", "Context engine and banks", "Hop scheduler", "Output arbiter",
    "AHB slave, bridge and registers", SPARES, OTHER, "clk_core trunk", "clk_chan trunk", "hclk trunk",
]


def fail(message):
    sys.exit(f"power_split: {message}")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Cells as {name: (master, {pin: net})} and the input ports."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header or text.count("endmodule") != 1:
        fail(f"{path} is not one flat module")
    body = text[header.end():text.rindex("endmodule")]
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    declaration = re.compile(r"\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?([^;]+)$", re.S)
    instance = re.compile(r"\s*(\w+)\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)\s*(,|$)", re.S)
    cells = {}
    inputs = set()
    for statement in body.split(";")[:-1]:
        if match := declaration.match(statement):
            if match[1] == "input":
                names = [name.strip() for name in match[3].split(",")]
                if match[2]:
                    high, low = (int(bound) for bound in match[2].strip()[1:-1].split(":"))
                    names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
                inputs.update(names)
            continue
        match = instance.match(statement)
        if not match:
            fail(f"cannot parse the netlist statement '{' '.join(statement.split())[:120]}'")
        pins = {}
        position = 0
        connections = match[3]
        while position < len(connections.rstrip()):
            pin = connection.match(connections, position)
            if not pin:
                fail(f"cannot parse the connections of {unescape(match[2])}")
            net = pin[2].strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin[1]}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin[1]] = unescape(net)
            position = pin.end()
        cells[unescape(match[2])] = (match[1], pins)
    if not cells:
        fail(f"{path} holds no cells")
    return cells, inputs


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the instance table: {error}")
    power = {}
    with stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:120]}'")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                fail(f"{path}:{number}: the total of {fields[0]} is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], *figures)
    if not power:
        fail(f"{path} lists no instances")
    return power


def cell_kind(master):
    if MACRO.search(master):
        return "macro"
    if GATE.search(master):
        return "gate"
    if FLOP.search(master):
        return "flop"
    return "logic"


def is_output(master, pin):
    return pin in OUTPUTS or (MACRO.search(master) is not None and pin.startswith("dout"))


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def named_unit(name, groups):
    for label, patterns in groups:
        if any(matches(name, pattern) for pattern in patterns):
            return label
    for pattern, unit in UNIT_RULES:
        if match := re.match(pattern, name):
            return unit.format(*match.groups())
    return None


class Design:
    def __init__(self, cells, inputs):
        self.cells = cells
        self.inputs = inputs
        self.kind = {name: cell_kind(master) for name, (master, _) in cells.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if is_output(master, pin)]

    def clock_inputs(self, name):
        """Inputs through which a clock passes the cell in the functional mode."""
        master, pins = self.cells[name]
        if self.kind[name] == "gate":
            return [pins["CLK"]]
        if MUX.search(master):
            return [pins["A0"]]
        if REPEATER.search(master) and "A" in pins:
            return [pins["A"]]
        fail(f"a clock passes {name} ({master}), which is neither a repeater, a mux nor a clock gate")

    def trace_clocks(self):
        """Marks every cell on a clock net and the clock domain of each."""
        self.clock_cells = set()
        pending = []
        for name, (master, pins) in self.cells.items():
            for pin in CLOCK_PINS.get(self.kind[name], ()):
                if pin in pins:
                    pending.append(pins[pin])
        seen = set()
        roots = set()
        while pending:
            net = pending.pop()
            if net in self.inputs:
                roots.add(net)
            if net in seen or net in self.inputs:
                continue
            seen.add(net)
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            name, _ = self.driver[net]
            if self.kind[name] in ("flop", "macro"):
                fail(f"clock net {net} is driven by the register {name}")
            if self.kind[name] == "logic":
                self.clock_cells.add(name)
            master, pins = self.cells[name]
            if MUX.search(master):
                pending.extend([pins["A0"], pins["A1"]])
            else:
                pending.extend(self.clock_inputs(name))

        # forward again from the clock ports, which also finds cells that drive nothing
        self.domain = {}
        for port in sorted(roots):
            frontier = [port]
            while frontier:
                net = frontier.pop()
                for name, pin in self.loads.get(net, ()):
                    kind = self.kind[name]
                    if kind in ("flop", "macro") and pin in CLOCK_PINS[kind]:
                        continue
                    if kind == "logic" and not self.output_nets(name):
                        continue
                    if net not in self.clock_inputs(name):
                        if MUX.search(self.cells[name][0]) and pin == "A1":
                            continue
                        fail(f"clock {port} reaches pin {pin} of {name}")
                    if name in self.domain:
                        if self.domain[name] != port:
                            fail(f"{name} carries both {self.domain[name]} and {port}")
                        continue
                    self.domain[name] = port
                    if kind == "logic":
                        self.clock_cells.add(name)
                    frontier.extend(self.output_nets(name))
        for name in self.clock_cells:
            if name not in self.domain:
                fail(f"clock cell {name} is reached from no clock port")

    def clock_units(self, unit_of):
        """Unit of every clock tree cell: its sinks' unit, or its domain's trunk."""
        below = {}

        def sinks(name):
            if name in below:
                return below[name]
            counts = Counter()
            direct = Counter()
            for net in self.output_nets(name):
                for load, pin in self.loads.get(net, ()):
                    if self.kind[load] in ("flop", "macro") and pin in CLOCK_PINS[self.kind[load]]:
                        counts[unit_of[load]] += 1
                        direct[unit_of[load]] += 1
                    elif load in self.clock_cells or (self.kind[load] == "gate" and pin == "CLK"):
                        counts.update(sinks(load)[0])
            below[name] = (counts, direct)
            return below[name]

        units = {}
        self.mixed_leaves = []
        self.idle_cells = []
        for name in self.clock_cells:
            counts, direct = sinks(name)
            if self.domain[name] == SCAN_CLOCK:
                units[name] = OTHER
            elif len(counts) == 1:
                units[name] = next(iter(counts))
            elif not counts:
                units[name] = f"{self.domain[name]} trunk"
                self.idle_cells.append(name)
            elif direct:
                # a leaf shared by two units goes to the unit of most of its own sinks
                units[name] = max(sorted(direct), key=lambda unit: direct[unit])
                self.mixed_leaves.append(name)
            else:
                units[name] = f"{self.domain[name]} trunk"
        return units

    def place_by_nets(self, name, unit_of):
        """Unit of a flow-inserted cell: that of the named cells it feeds, or else of those that feed it."""
        sources = set()
        frontier = [net for pin, net in self.cells[name][1].items() if not is_output(self.cells[name][0], pin)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                sources.add(net)
            elif net in self.driver:
                driver, _ = self.driver[net]
                if unit_of.get(driver):
                    sources.add(unit_of[driver])
                else:
                    frontier.extend(net for pin, net in self.cells[driver][1].items()
                                    if not is_output(self.cells[driver][0], pin))
        if sources and all(source in RESET_AND_SCAN_PORTS or source == OTHER for source in sources):
            return OTHER

        counts = Counter()
        frontier = list(self.output_nets(name))
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, ()):
                if unit_of.get(load):
                    counts[unit_of[load]] += 1
                elif load != name:
                    frontier.extend(self.output_nets(load))
        if not counts:
            counts.update(source for source in sources if source not in self.inputs)
        if not counts:
            fail(f"cannot place {name}: it feeds no named cell and no named cell feeds it")
        return max(sorted(counts), key=lambda unit: counts[unit])


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by unit and by kind.")
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("--report", help="the sign-off report, whose power figures must agree with the split")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="fixed power added to each SRAM macro")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN[,PATTERN..]",
                        help="a row of its own for the instances that match, * as wildcard")
    arguments = parser.parse_args()

    groups = []
    for text in arguments.group:
        label, _, patterns = text.partition("=")
        if not label or not patterns:
            fail(f"--group {text} is not LABEL=PATTERN")
        groups.append((label, patterns.split(",")))
        UNIT_ORDER.insert(UNIT_ORDER.index(OTHER), label)

    power = read_power(arguments.instances)
    design = Design(*parse_netlist(arguments.netlist))
    missing = sorted(set(power) - set(design.cells))
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist, such as {missing[0]}")
    unlisted = sorted(set(design.cells) - set(power))
    if unlisted:
        fail(f"{len(unlisted)} cells of the netlist have no power figure, such as {unlisted[0]}")
    for name, figures in power.items():
        if figures[0] != design.cells[name][0]:
            fail(f"{name} is a {figures[0]} in the table and a {design.cells[name][0]} in the netlist")

    design.trace_clocks()
    unit_of = {}
    for name in design.cells:
        unit = None if name in design.clock_cells else named_unit(name, groups)
        if unit is None and "." in name and name not in design.clock_cells:
            fail(f"cannot place {name}: its path names no known unit")
        unit_of[name] = unit
    registers = {name for name in design.cells if design.kind[name] in ("flop", "macro", "gate")}
    for name in registers:
        if unit_of[name] is None:
            fail(f"cannot place the register {name}")
    for name, unit in design.clock_units(unit_of).items():
        unit_of[name] = unit
    kind_of = dict(design.kind)
    for name in design.clock_cells:
        kind_of[name] = "clock"
    placed = {name: design.place_by_nets(name, unit_of) for name in design.cells if unit_of[name] is None}
    unit_of.update(placed)

    table = defaultdict(lambda: defaultdict(float))
    macros = 0
    for name, figures in power.items():
        table[unit_of[name]][kind_of[name]] += figures[4] * 1e3
        if kind_of[name] == "macro":
            table[unit_of[name]]["macro"] += arguments.macro_mw
            macros += 1
    for unit in table:
        if unit not in UNIT_ORDER:
            fail(f"no row for the unit {unit}")
    total = sum(sum(row.values()) for row in table.values())

    # the report's own split: registers, cells with a clock on an output, the rest
    if arguments.report:
        sums = {kind: sum(row[kind] for row in table.values()) for kind in KINDS}
        split = {
            "power_mw": total,
            "macro_power_mw": sums["macro"],
            "sequential_power_mw": sums["flop"],
            "clock_power_mw": sums["clock"] + sums["gate"],
            "combinational_power_mw": sums["logic"],
        }
        try:
            figures = json.load(open(arguments.report))["figures"]
            reported = {key: figures[key] for key in split}
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the power figures of {arguments.report}: {error}")
        for key, value in split.items():
            if abs(reported[key] - value) > 0.01:
                fail(f"the split gives {key} {value:.2f}, the report {reported[key]:.2f}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 30 10 10 10 10 10 10")
    print()
    print("   * - Unit (mW)")
    for title in KIND_TITLES + ["Total"]:
        print(f"     - {title}")
    for unit in [unit for unit in UNIT_ORDER if unit in table] + ["Total"]:
        row = table[unit] if unit != "Total" else {kind: sum(r[kind] for r in table.values()) for kind in KINDS}
        print(f"   * - {unit}")
        for kind in KINDS:
            print(f"     - {row[kind]:.2f}" if row.get(kind) else "     -")
        print(f"     - {sum(row.values()):.2f}")
    print()
    print(f"SRAM macros: {macros}, each with {arguments.macro_mw:g} mW added. "
          f"Clock tree cells: {len(design.clock_cells)}, of which {len(design.mixed_leaves)} leaves drive "
          f"more than one unit and {len(design.idle_cells)} drive no register.")


if __name__ == "__main__":
    main()
