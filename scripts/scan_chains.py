#!/usr/bin/env python3
import argparse
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|clkbuf|clkinv)_")
FLOP_CELLS = re.compile(r"sg13g2_sdf")
LATCH_CELLS = re.compile(r"sg13g2_dllrq_")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.cells = {}
        self.sinks = {}
        self.drivers = {}
        self.aliases = {}
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
        if body is None:
            raise ValueError(f"{path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in {"input", "output", "inout", "wire"}:
                continue
            if statement.startswith("assign"):
                match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if match is None:
                    raise ValueError(f"{path}: cannot read '{statement[:80]}'")
                self.aliases[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", connections):
                pins[pin] = net.strip()
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for net, source in self.aliases.items():
            self.sinks.setdefault(source, []).append((None, net))

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]


# whether a clock pin sees the root clock inverted, back through buffers, clock gates and the test clock mux
def clock_phase(netlist, name, pin, root):
    net = netlist.pin(name, pin)
    inverted = False
    for _ in range(200):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers:
            raise ValueError(f"clock of {name}/{pin} has no driver at net {net}")
        driver, _ = netlist.drivers[net]
        cell = netlist.cell(driver)
        if driver == root:
            return inverted
        if re.match(r"sg13g2_(clk)?inv_", cell):
            inverted = not inverted
            net = netlist.pin(driver, "A")
        elif PASS_CELLS.match(cell):
            net = netlist.pin(driver, "A")
        elif cell.startswith("sg13g2_slgcp_") or cell.startswith("sg13g2_lgcp_"):
            net = netlist.pin(driver, "CLK")
        elif cell.startswith("sg13g2_mux2_"):
            # test mode selects the test clock on A1
            net = netlist.pin(driver, "A1")
        else:
            raise ValueError(f"clock of {name}/{pin} passes {cell} {driver}, which the trace does not know")
    raise ValueError(f"clock of {name}/{pin} does not reach {root}")


# chain elements and scan output gates that a net reaches through buffers, with the inversion on the way
def next_elements(netlist, net):
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks.get(net, []):
            if name is None:
                stack.append((pin, inverted))
                continue
            cell = netlist.cell(name)
            if FLOP_CELLS.match(cell) and pin == "SCD":
                found.append((name, "flop", inverted))
            elif LATCH_CELLS.match(cell) and pin == "D":
                found.append((name, "latch", inverted))
            elif re.search(r"u_scan_gate_\d+$", name) and pin == "B":
                found.append((name, "gate", inverted))
            elif PASS_CELLS.match(cell) and pin == "A":
                stack.append((netlist.pin(name, "X" if "X" in netlist.cells[name][1] else "Y"),
                              inverted ^ bool(re.match(r"sg13g2_(clk)?inv_", cell))))
    return found


# Cycles from a bit driven in the low phase of the clock to the same bit sampled in a later low phase. Time
# counts in half periods, with rising edges at even and falling edges at odd times. A flop takes its data at the
# first active edge after it arrives. A latch passes it at once when open, else at its next opening, and a flop
# clocked by that same edge still takes the old value. Lock-up latches around a falling-edge flop thus add a cycle.
def shift_cycles(elements):
    time = 1.5
    for kind, inverted in elements:
        # a flop's active edge, or the edge on which a lock-up latch opens
        parity = int(inverted) if kind == "flop" else int(not inverted)
        if kind == "latch" and math.floor(time) % 2 == parity:
            continue
        edge = math.floor(time) + 1
        if edge % 2 != parity:
            edge += 1
        time = edge
    return math.floor((time - 1.5) / 2) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock-pad", default="u_io_adc_clk")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains = sorted(int(match.group(1)) for name in netlist.cells
                    for match in [re.fullmatch(r"u_io_scan_in_(\d+)", name)] if match)
    if not chains or chains != list(range(len(chains))):
        print(f"FAIL scan chains: scan input pads {chains} in {arguments.netlist}")
        return 1
    failures = 0
    rows = []
    for chain in chains:
        net = netlist.pin(f"u_io_scan_in_{chain}", "p2c")
        elements = []
        inverted = False
        end = None
        while end is None:
            found = next_elements(netlist, net)
            if len(found) != 1:
                names = ", ".join(name for name, _, _ in found) or "nothing"
                print(f"FAIL scan chain {chain}: after {len(elements)} elements, {net} reaches {names}")
                failures += 1
                break
            name, kind, flipped = found[0]
            inverted ^= flipped
            if kind == "gate":
                end = name
                break
            pin = "CLK" if kind == "flop" else "GATE_N"
            elements.append((kind, clock_phase(netlist, name, pin, arguments.clock_pad)))
            net = netlist.pin(name, "Q")
            if len(elements) > len(netlist.cells):
                raise ValueError(f"scan chain {chain} loops")
        if end is None:
            continue
        if not end.endswith(f"u_scan_gate_{chain}"):
            print(f"FAIL scan chain {chain} ends at {end}")
            failures += 1
            continue
        flops = sum(1 for kind, _ in elements if kind == "flop")
        latches = len(elements) - flops
        falling = sum(1 for kind, edge in elements if kind == "flop" and edge)
        rows.append((chain, flops, latches, falling, int(inverted), shift_cycles(elements)))

    with open(arguments.table, "w") as stream:
        stream.write("chain\tflops\tlatches\tfalling_edge_flops\tinverted\tcycles\n")
        for row in rows:
            stream.write("\t".join(map(str, row)) + "\n")
    with open(arguments.plusargs, "w") as stream:
        for chain, _, _, _, inverted, cycles in rows:
            stream.write(f"+length{chain}={cycles} +inverted{chain}={inverted}\n")
    for chain, flops, latches, falling, inverted, cycles in rows:
        print(f"scan chain {chain}: {flops} flops ({falling} on the falling edge), {latches} lock-up latches, "
              f"{'inverting, ' if inverted else ''}{cycles} shift cycles")
    return 1 if failures or len(rows) != len(chains) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL scan chains: {error.strerror}: {error.filename}")
        sys.exit(1)
    except ValueError as error:
        print(f"FAIL scan chains: {error}")
        sys.exit(1)
