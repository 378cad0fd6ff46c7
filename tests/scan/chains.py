#!/usr/bin/env python3
"""Trace the scan chains of a flat ventnor_agu netlist and write the bench's chain table."""
import re
import sys
from collections import defaultdict

CHAINS = 16
CORE_CHAINS = 15
BALANCE = 0.05

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)",
                    match.group(2)):
                pins[declaration.group(2)] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.ports = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if assign:
                self.alias[assign.group(1)] = assign.group(2)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"scan: cannot read netlist statement: {statement[:80]}")
            cell, name, body = instance.groups()
            self.cells[name] = cell
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)", body):
                if pin.group(2) and not pin.group(2).startswith("{"):
                    connections[pin.group(1)] = pin.group(2)
            self.pins[name] = connections

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def index(self, directions):
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[self.net(port)] = ("port", port)
            else:
                self.port_loads[self.net(port)].append(port)
        for name, connections in self.pins.items():
            pins = directions[self.cells[name]]
            for pin, net in connections.items():
                net = self.net(net)
                if pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def clock_of(netlist, instance):
    net = netlist.net(netlist.pins[instance].get("CLK", ""))
    inverted = False
    for _ in range(1000):
        source = netlist.driver.get(net)
        if source is None:
            return "undriven"
        name, pin = source
        if name == "port":
            return ("~" if inverted else "") + pin
        cell = netlist.cells[name]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not (BUFFER.match(cell) or CLOCK_GATE.match(cell)):
            return f"{cell} {name}"
        input_pin = "CLK" if CLOCK_GATE.match(cell) else "A"
        net = netlist.net(netlist.pins[name].get(input_pin, ""))
    return "loop"


def scan_successors(netlist, net):
    """Scan inputs and scan_out ports fed by a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in netlist.port_loads.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = netlist.net(netlist.pins[name].get("Y", ""))
                pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace(netlist, chain, on_chain):
    flops = []
    inversions = 0
    net = netlist.net(f"scan_in[{chain}]")
    while True:
        successors = scan_successors(netlist, net)
        where = f"after flop {flops[-1]}" if flops else "at scan_in"
        if not successors:
            return flops, inversions, f"is cut {where} ({len(flops)} flops)"
        if len(successors) > 1:
            targets = ", ".join(name for _, name, _ in successors)
            return flops, inversions, f"forks {where} into {targets}"
        kind, name, through = successors[0]
        inversions += through
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends at {name}"
            return flops, inversions, None
        if name in on_chain:
            return flops, inversions, f"runs into flop {name} of chain {on_chain[name]}"
        on_chain[name] = chain
        flops.append(name)
        pins = netlist.pins[name]
        if "QN" in pins:
            inversions += 1
            net = netlist.net(pins["QN"])
        elif "Q" in pins:
            net = netlist.net(pins["Q"])
        else:
            return flops, inversions, f"has no connected output on flop {name}"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: chains.py NETLIST OUTPUT_DIR MODELS...")
    netlist_path, output_dir, model_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    directions = read_directions(model_paths)
    netlist = Netlist(netlist_path)

    # Taps, fillers and decaps have no signal pins and get empty modules
    physical = set()
    missing = set()
    for name, cell in netlist.cells.items():
        if cell not in directions:
            (missing if netlist.pins[name] else physical).add(cell)
    missing = sorted(missing)
    if missing:
        sys.exit(f"scan: no simulation model for {', '.join(missing)}")
    with open(f"{output_dir}/physical_cells.v", "w") as out:
        for cell in sorted(physical):
            out.write(f"module {cell};\nendmodule\n")
            directions[cell] = {}
    netlist.index(directions)

    failures = []
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]

    # Unused spare flops join no chain until a metal change uses them: their
    # clock, scan enable and scan input are tied low and their output is open
    def tied(name, pin):
        net = netlist.pins[name].get(pin)
        driver = netlist.driver.get(netlist.net(net)) if net else None
        return driver is not None and driver[0] != "port" and netlist.cells[driver[0]].startswith("TIELO")

    def open_output(name):
        net = netlist.pins[name].get("QN")
        return net is None or not netlist.loads[netlist.net(net)] and not netlist.port_loads[netlist.net(net)]

    spares = [name for name in scan_flops
              if all(tied(name, pin) for pin in ("CLK", "SE", "SI")) and open_output(name)]
    scan_flops = [name for name in scan_flops if name not in set(spares)]
    print(f"scan: {len(spares)} unused spare flops left out")
    plain_flops = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops or latches are not scan flops, for example {plain_flops[0]}")

    on_chain = {}
    table = []
    for chain in range(CHAINS):
        flops, inversions, fault = trace(netlist, chain, on_chain)
        clocks = sorted({clock_of(netlist, flop) for flop in flops})
        expected = "clk" if chain < CORE_CHAINS else "axi_clk"
        if fault:
            failures.append(f"chain {chain} {fault}")
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes clocks: {', '.join(clocks)}")
        elif clocks and clocks[0] != expected:
            failures.append(f"chain {chain} is on {clocks[0]}, not {expected}")
        if not flops:
            failures.append(f"chain {chain} holds no flops")
        table.append((chain, len(flops), inversions, "/".join(clocks)))
        print(f"scan: chain {chain:2d}  {len(flops):5d} flops  {inversions:5d} inversions  {'/'.join(clocks) or '-'}")

    on_chains = sum(length for _, length, _, _ in table)
    print(f"scan: {on_chains} flops on chains, {len(scan_flops)} scan flops in the netlist")
    if on_chains != len(scan_flops):
        left_out = [name for name in scan_flops if name not in on_chain]
        failures.append(f"{len(left_out)} scan flops are on no chain, for example {left_out[0] if left_out else '-'}")

    core = [length for _, length, _, _ in table[:CORE_CHAINS]]
    spread = max(core) - min(core)
    balanced = max(core) > 0 and spread <= BALANCE * max(core)
    print(f"scan: clk chains {min(core)} to {max(core)} flops, spread {100.0 * spread / max(max(core), 1):.1f}%"
          f" ({'balanced' if balanced else 'not balanced'} within {100 * BALANCE:.0f}%)")
    if not balanced:
        short = [str(chain) for chain, length in enumerate(core) if length < (1 - BALANCE) * max(core)]
        failures.append(f"clk chains are not balanced within {100 * BALANCE:.0f}%,"
                        f" short of {max(core)} flops: chain {', '.join(short)}")

    with open(f"{output_dir}/chains.args", "w") as out:
        for chain, length, inversions, _ in table:
            out.write(f"+length{chain}={length} +inverted{chain}={inversions % 2}\n")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
