#!/usr/bin/env python3
"""Fan-in cones of the changed registers in a synthesized netlist, written as Tcl lists for the ECO stage.

eco_cones.py NEW_NETLIST START_NETLIST CHANGED OUT.tcl

CHANGED is a file of register patterns (one a line, * as wildcard) whose fan-in the patch changes.
Registers of NEW_NETLIST that START_NETLIST lacks are new and are changed too.
"""
import re
import sys

SEQUENTIAL = re.compile(r"__(dfrtp|dfxtp|dfstp|sdfrtp|sdfxtp|sdfstp|dlclkp|sdlclkp|dlx|dlr)\w*_\d+$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def parse(path):
    """Cells as {name: (master, {pin: net})} and ports as {name: direction}."""
    cells = {}
    ports = {}
    text = open(path).read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+" + identifier + r"\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")
    for master, name, body in cell_pattern.findall(text):
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if net.startswith("{"):
                # a bus pin's concatenation lists its most significant bit first
                bits = [bit for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            else:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if "assign" in re.sub(r"//.*", "", text).split():
        raise SystemExit("eco_cones: the netlist has assign statements, which this reader does not take")
    return cells, ports


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("sky130_sram") and pin.startswith("dout"))


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_name(cell_name):
    return FLOP_SUFFIX.sub("", cell_name)


def main():
    new_path, start_path, changed_path, out_path = sys.argv[1:5]
    cells, ports = parse(new_path)
    start_cells, _ = parse(start_path)
    patterns = [line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")]

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in drivers:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    flops = {name for name, (master, _) in cells.items() if SEQUENTIAL.search(master) and "clkp" not in master}
    start_flops = {name for name, (master, _) in start_cells.items() if SEQUENTIAL.search(master)}
    new_flops = sorted(flops - start_flops)
    changed = sorted(name for name in flops
                     if name in new_flops or any(matches(register_name(name), p) for p in patterns))
    for pattern in patterns:
        if not any(matches(register_name(name), pattern) for name in flops):
            raise SystemExit(f"eco_cones: pattern {pattern} matches no register")

    # walk back from each changed register's data pin to registers, macros, ports and constants
    cone = {}
    boundaries = {}
    order = []

    def signal(net):
        if net in ("1'b0", "1'h0"):
            return "const 0"
        if net in ("1'b1", "1'h1"):
            return "const 1"
        if net in ports and ports[net] == "input":
            return f"port {net}"
        if net not in drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if name in new_flops:
            return f"new {net}"
        if SEQUENTIAL.search(master) or master.startswith("sky130_sram"):
            boundaries[net] = (name, pin)
            return f"start {name} {pin}"
        if master.endswith("conb_1"):
            return f"const {1 if pin == 'HI' else 0}"
        return f"new {net}"

    def visit(net):
        kind = signal(net)
        if not kind.startswith("new ") or net not in drivers:
            return kind
        name, _ = drivers[net]
        if name in new_flops or name in cone:
            return kind
        master, pins = cells[name]
        cone[name] = None
        connections = []
        for pin, pin_net in sorted(pins.items()):
            if is_output(master, pin):
                connections.append((pin, f"new {pin_net}"))
            else:
                connections.append((pin, visit(pin_net)))
        cone[name] = (master, connections)
        order.append(name)
        return kind

    targets = []
    for name in changed:
        master, pins = cells[name]
        targets.append((name, master, visit(pins["D"]), pins["Q"]))

    with open(out_path, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {new_path}: {len(order)} cone cells, "
                  f"{len(targets)} changed registers, {len(new_flops)} of them new\n")
        out.write("set eco_cone_cells {\n")
        for name in order:
            master, connections = cone[name]
            pins = " ".join("{%s {%s}}" % (pin, sig) for pin, sig in connections)
            out.write("    {{%s} %s {%s}}\n" % (name, master, pins))
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, data, q_net in targets:
            state = "new" if name in new_flops else "start"
            out.write("    {{%s} %s %s {%s} {%s}}\n" % (name, master, state, data, q_net))
        out.write("}\n")
    print(f"eco_cones: {len(order)} cone cells, {len(targets)} changed registers ({len(new_flops)} new), "
          f"{len(boundaries)} start signals")


if __name__ == "__main__":
    main()
