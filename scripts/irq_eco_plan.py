#!/usr/bin/env python3
import argparse
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_")
FLOP_CELLS = re.compile(r"sg13g2_(sdf|df|dllrq|dlh)")
MAX_FANOUT = 8
PATTERNS = 4096
REG_FILE = "u_core/u_reg_file/"
SPI = "u_core/u_spi_slave/"


class PlanError(Exception):
    pass


# cell functions from the Liberty file, as python expressions over pin names
def read_functions(path):
    functions = {}
    text = open(path).read()
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{(.*?)\n  \}", text, re.S):
        cell, body = match.groups()
        for pin, function in re.findall(r"pin \(\"?(\w+)\"?\) \{[^{}]*?function : \"([^\"]+)\"", body, re.S):
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ").strip()
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    if not functions:
        raise PlanError(f"{path}: no cell functions")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
        if body is None:
            raise PlanError(f"{path}: no module")
        self.cells = {}
        self.drivers = {}
        self.sinks = {}
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in {"input", "output", "inout", "wire"}:
                continue
            if statement.startswith("assign"):
                raise PlanError(f"{path}: assignment '{statement[:80]}' is not read here")
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if match is None:
                raise PlanError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", connections):
                pins[pin] = net.strip().lstrip("\\")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def fanout(self, net):
        return len(self.sinks.get(net, []))

    # the register whose name the RTL gives, whatever suffix synthesis added
    def register(self, name):
        found = [cell for cell in self.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} cells in the netlist")
        if not FLOP_CELLS.match(self.master(found[0])):
            raise PlanError(f"register {name} is a {self.master(found[0])}")
        return found[0]

    def q(self, name):
        return self.net(self.register(name), "Q")


class Logic:
    """Bit-parallel evaluation of a net's fan-in cone, cut at registers, ports and tie cells."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def leaves(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        driver = self.netlist.drivers.get(net)
        if driver is None or FLOP_CELLS.match(self.netlist.master(driver[0])) or driver[1] in {"L_HI", "L_LO"}:
            found.add(net)
            return found
        cell, pins = self.netlist.cells[driver[0]]
        for pin, source in pins.items():
            if pin != driver[1] and pin in self.function(cell, driver[1]).co_names:
                self.leaves(source, found, seen)
        return found

    def function(self, cell, pin):
        if cell not in self.functions or pin not in self.functions[cell]:
            raise PlanError(f"no function for {cell}/{pin}")
        return self.functions[cell][pin]

    def value(self, net, values, mask):
        if net in values:
            return values[net]
        driver = self.netlist.drivers.get(net)
        if driver is None or FLOP_CELLS.match(self.netlist.master(driver[0])) or driver[1] in {"L_HI", "L_LO"}:
            raise PlanError(f"net {net} is a leaf without a value")
        cell, pins = self.netlist.cells[driver[0]]
        code = self.function(cell, driver[1])
        inputs = {pin: self.value(pins[pin], values, mask) for pin in code.co_names}
        values[net] = eval(code, {}, inputs) & mask
        return values[net]


def patterns(leaves, forced, count):
    """Every combination for up to 12 free leaves, otherwise random ones; forced leaves are held."""
    free = sorted(leaf for leaf in leaves if leaf not in forced)
    if len(free) <= 12:
        width = 1 << len(free)
        values = {}
        for index, leaf in enumerate(free):
            values[leaf] = sum(1 << row for row in range(width) if row >> index & 1)
    else:
        width = count
        generator = random.Random(1)
        values = {leaf: generator.getrandbits(width) for leaf in free}
    mask = (1 << width) - 1
    for leaf, bit in forced.items():
        values[leaf] = mask if bit else 0
    return values, mask


def read_places(path):
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if units is None or not places:
        raise PlanError(f"{path}: no units or placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


class Planner:
    def __init__(self, netlist, logic, places, report):
        self.netlist = netlist
        self.logic = logic
        self.places = places
        self.report = report
        self.lines = []
        self.rerouted = set()
        self.added_loads = {}

    def note(self, text):
        print(text)
        self.report.write(text + "\n")

    def place(self, cell):
        if cell not in self.places:
            raise PlanError(f"cell {cell} has no place in the layout")
        return self.places[cell]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = first, second
        return abs(x1 - x2) + abs(y1 - y2)

    def driver_place(self, net):
        return self.place(self.netlist.drivers[net][0])

    # nets of the same function as a register's output, through buffers and pairs of inverters
    def copies(self, net, inverted=False, found=None):
        found = [] if found is None else found
        if not inverted:
            found.append(net)
        for cell, pin in self.netlist.sinks.get(net, []):
            master = self.netlist.master(cell)
            if PASS_CELLS.match(master) and pin == "A":
                output = self.netlist.net(cell, "X" if "buf" in master or "dly" in master else "Y")
                self.copies(output, inverted ^ ("inv" in master), found)
        return found

    def nearest_with_room(self, nets, where, what, extra=1):
        usable = [net for net in nets if self.netlist.fanout(net) + self.added_loads.get(net, 0) + extra <= MAX_FANOUT
                  and net in self.netlist.drivers]
        if not usable:
            raise PlanError(f"{what}: no net with room for another load")
        net = min(usable, key=lambda net: (self.distance(self.driver_place(net), where), net))
        self.added_loads[net] = self.added_loads.get(net, 0) + extra
        return net

    def proves(self, net, expected, variables=(), forced=None, names=""):
        if not self.holds(net, expected, variables, forced):
            raise PlanError(f"net {net} is not {names}")

    def holds(self, net, expected, variables=(), forced=None):
        leaves = self.logic.leaves(net) | set(variables) | set(forced or {})
        values, mask = patterns(leaves, forced or {}, PATTERNS)
        have = self.logic.value(net, dict(values), mask)
        return have == expected(values, mask) & mask

    def connect(self, cell, pin, net, before=None):
        now = self.netlist.net(cell, pin)
        if before is not None and now != before:
            raise PlanError(f"{cell}/{pin} is on {now}, not {before}")
        self.lines.append(f"connect\t{cell}\t{pin}\t{now or '-'}\t{net}")
        if now:
            self.rerouted.add(now)
        self.rerouted.add(net)


def plan(args):
    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist)
    logic = Logic(netlist, functions)
    places = read_places(args.def_file)
    report = open(args.report, "w")
    planner = Planner(netlist, logic, places, report)
    note = planner.note

    # registers of the RTL
    enables = [netlist.register(f"{REG_FILE}irq_enable[{bit}]") for bit in range(6)]
    statuses = [netlist.register(f"{REG_FILE}irq_status[{bit}]") for bit in range(6)]
    command = [netlist.q(f"{SPI}command[{bit}]") for bit in range(8)]
    request = netlist.q(f"{SPI}u_request_sync/stage2")
    seen = netlist.q(f"{SPI}request_seen")
    write_data = netlist.q(f"{SPI}write_data[7]")
    read_flop = netlist.register(f"{REG_FILE}bus_read_data[7]")
    read_q = netlist.net(read_flop, "Q")

    def address(values, mask):
        result = mask
        for bit in range(7):
            result &= values[command[bit]] if 0x0D >> bit & 1 else ~values[command[bit]]
        return result

    def pulse(values, mask):
        return values[request] ^ values[seen]

    # write enable of IRQ_ENABLE, active low, shared by the six enable registers' next-state cones
    cones = []
    for flop in enables:
        cone = set()
        frontier = [netlist.net(flop, "D")]
        for _ in range(3):
            following = []
            for net in frontier:
                cone.add(net)
                driver = netlist.drivers.get(net)
                if driver and not FLOP_CELLS.match(netlist.master(driver[0])):
                    following += [source for pin, source in netlist.cells[driver[0]][1].items() if pin != driver[1]]
            frontier = following
        cones.append(cone)
    shared = sorted(set.intersection(*cones))
    inputs = command + [request, seen]
    write_enable = [net for net in shared if net in netlist.drivers and logic.leaves(net) <= set(inputs)
                    and planner.holds(net, lambda v, m: ~(pulse(v, m) & ~v[command[7]] & address(v, m)), inputs)]
    if len(write_enable) != 1:
        raise PlanError(f"write enable of IRQ_ENABLE: {len(write_enable)} candidate nets")
    write_enable = write_enable[0]
    note(f"write enable of IRQ_ENABLE (low): {write_enable}, proved over command, request and request_seen")

    # address decode of IRQ_ENABLE, in the write enable's cone
    decodes = []
    candidates = set()
    frontier = [write_enable]
    for _ in range(6):
        following = []
        for net in frontier:
            driver = netlist.drivers.get(net)
            if driver and not FLOP_CELLS.match(netlist.master(driver[0])):
                for pin, source in netlist.cells[driver[0]][1].items():
                    if pin != driver[1]:
                        candidates.add(source)
                        following.append(source)
        frontier = following
    for net in sorted(candidates):
        if net in netlist.drivers and not FLOP_CELLS.match(netlist.master(netlist.drivers[net][0])) \
                and logic.leaves(net) <= set(command[:7]) and planner.holds(net, address, command[:7]):
            decodes.append(net)
    if not decodes:
        raise PlanError("no net decodes the IRQ_ENABLE address alone")
    note(f"address decode of IRQ_ENABLE: {', '.join(decodes)}, proved over command[6:0]")

    # irq before the pad: the first net back from the pad whose function is the OR of the enabled status bits
    def irq_function(values, mask):
        result = 0
        for enable, status in zip(enables, statuses):
            result |= values[netlist.net(enable, "Q")] & values[netlist.net(status, "Q")]
        return result

    irq_inputs = [netlist.net(cell, "Q") for cell in enables + statuses]
    pad_net = netlist.net(args.irq_pad, "c2p")
    chain = [pad_net]
    while True:
        driver = netlist.drivers.get(chain[-1])
        if driver is None or not PASS_CELLS.match(netlist.master(driver[0])):
            break
        chain.append(netlist.net(driver[0], "A"))
    irq_net = None
    for net in reversed(chain):
        if net in netlist.drivers and planner.holds(net, irq_function, irq_inputs):
            irq_net = net
            break
    if irq_net is None:
        raise PlanError(f"no net between the status registers and {args.irq_pad} carries irq")
    note(f"irq ahead of its pad drivers: {irq_net} (driver {netlist.drivers[irq_net][0]}), proved over the enable "
         f"and status registers; its loads: {', '.join(c + '/' + p for c, p in netlist.sinks[irq_net])}")

    # the read answer: the bus_read_data[7] register takes the read value on a read and holds otherwise
    def read_strobe(values, mask):
        return pulse(values, mask) & values[command[7]]

    read_d = netlist.net(read_flop, "D")
    read_value = None
    for net in sorted(candidates_of(netlist, read_d, 3)):
        if net in (read_q, read_d) or net not in netlist.drivers or FLOP_CELLS.match(netlist.master(netlist.drivers[net][0])):
            continue
        loads = [(cell, pin) for cell, pin in netlist.sinks.get(net, [])]
        if len(loads) != 1:
            continue
        leaves = logic.leaves(read_d) | logic.leaves(net) | set(command) | {request, seen}
        values, mask = patterns(leaves, {}, PATTERNS)
        strobe = read_strobe(values, mask)
        have = logic.value(read_d, dict(values), mask)
        value = logic.value(net, dict(values), mask)
        if have != ((strobe & value) | (~strobe & values[read_q])) & mask:
            continue
        forced = {command[bit]: 0x0D >> bit & 1 for bit in range(7)}
        if not planner.holds(net, lambda v, m: 0, forced=forced):
            continue
        read_value = net
        break
    if read_value is None:
        raise PlanError("no net in the bus_read_data[7] cone is bit 7 of the read value")
    read_load = netlist.sinks[read_value][0]
    note(f"bit 7 of the read value: {read_value} into {read_load[0]}/{read_load[1]}; the register takes it on a read "
         f"and it is 0 at the IRQ_ENABLE address ({PATTERNS} random patterns over its cone)")

    # spares, nearest cluster to what each group connects to
    clusters = {}
    for cell in netlist.cells:
        match = re.fullmatch(r"spare_(c\d+)_(\w+)", cell)
        if match and not match.group(2).startswith("tie"):
            clusters.setdefault(match.group(1), {})[match.group(2)] = cell
    need_first = {"flop", "mux2", "xor2"}
    need_second = {"inv", "nand2", "a21oi"}
    for cluster, spares in clusters.items():
        for spare in spares.values():
            for pin, net in netlist.cells[spare][1].items():
                if pin not in OUTPUT_PINS and not re.fullmatch(rf"spare_{cluster}_low_\d+", net):
                    raise PlanError(f"spare {spare}/{pin} is on {net}, not tied")
                if pin in OUTPUT_PINS and net:
                    raise PlanError(f"spare {spare}/{pin} drives {net}")

    register_place = planner.place(enables[0])
    write_targets = [planner.driver_place(write_enable), planner.driver_place(write_data),
                     planner.driver_place(irq_net), planner.place(netlist.sinks[irq_net][0][0]), register_place]
    first = min((c for c in clusters if need_first <= set(clusters[c])),
                key=lambda c: (sum(planner.distance(planner.place(clusters[c]["flop"]), t) for t in write_targets), c))
    flop_place = planner.place(clusters[first]["flop"])
    read_targets = [planner.driver_place(read_value), planner.place(read_load[0]), planner.driver_place(decodes[0]),
                    flop_place]
    second = min((c for c in clusters if need_second <= set(clusters[c])),
                 key=lambda c: (sum(planner.distance(planner.place(clusters[c]["nand2"]), t) for t in read_targets), c))
    note(f"spares: cluster {first} for the register, its write and the pin (flop, mux2, xor2), {planner.distance(flop_place, register_place):.0f} um from irq_enable[0]; "
         f"cluster {second} for the read-back (inv, nand2, a21oi)")

    flop = clusters[first]["flop"]
    mux = clusters[first]["mux2"]
    xor = clusters[first]["xor2"]
    inverter = clusters[second]["inv"]
    nand = clusters[second]["nand2"]
    and_or = clusters[second]["a21oi"]

    # clock: a leaf of the enable registers' tree with room
    def root(net):
        while True:
            driver = netlist.drivers.get(net)
            if driver is None or not PASS_CELLS.match(netlist.master(driver[0])):
                return net
            net = netlist.net(driver[0], "A")

    clock_root = root(netlist.net(enables[0], "CLK"))
    leaves = sorted({net for net, sinks in netlist.sinks.items()
                     if sinks and all(pin == "CLK" for _, pin in sinks) and net in netlist.drivers
                     and PASS_CELLS.match(netlist.master(netlist.drivers[net][0])) and root(net) == clock_root})
    clock = planner.nearest_with_room(leaves, flop_place, "clock leaf")
    note(f"clock: leaf {clock} of {clock_root}, {netlist.fanout(clock)} sinks before, driver {planner.distance(planner.driver_place(clock), flop_place):.0f} um away")

    # reset: a net of the enable registers' reset tree with room
    reset_root = root(netlist.net(enables[0], "RESET_B"))
    resets = sorted({netlist.net(cell, "RESET_B") for cell in netlist.cells
                     if netlist.net(cell, "RESET_B") and root(netlist.net(cell, "RESET_B")) == reset_root
                     and not cell.startswith("spare_")})
    reset = planner.nearest_with_room(resets, flop_place, "reset")
    note(f"reset: {reset} of {reset_root}, {netlist.fanout(reset)} loads before")

    # scan: between a register of the same clock tree and the register that follows it in its chain
    enable_source = netlist.net(enables[0], "SCE")
    scan_enables = sorted({netlist.net(cell, "SCE") for cell in netlist.cells
                           if netlist.net(cell, "SCE") and not cell.startswith("spare_")})
    scan_root = root(enable_source)
    same_scan = []
    for net in scan_enables:
        if root(net) != scan_root:
            continue
        parity = 0
        walk = net
        while walk != scan_root:
            cell, _ = netlist.drivers[walk]
            parity ^= "inv" in netlist.master(cell)
            walk = netlist.net(cell, "A")
        reference_parity = 0
        walk = enable_source
        while walk != scan_root:
            cell, _ = netlist.drivers[walk]
            reference_parity ^= "inv" in netlist.master(cell)
            walk = netlist.net(cell, "A")
        if parity == reference_parity:
            same_scan.append(net)
    scan_enable = planner.nearest_with_room(same_scan, flop_place, "scan enable")
    note(f"scan enable: {scan_enable}, {netlist.fanout(scan_enable)} loads before")

    pairs = []
    for cell, (master, pins) in netlist.cells.items():
        if cell.startswith("spare_") or not master.startswith("sg13g2_sdf") or root(pins.get("CLK", "")) != clock_root:
            continue
        followers = [(c, p) for c, p in netlist.sinks.get(pins["Q"], []) if p == "SCD"]
        if len(followers) != 1:
            continue
        follower = followers[0][0]
        if not netlist.master(follower).startswith("sg13g2_sdf") or root(netlist.net(follower, "CLK")) != clock_root:
            continue
        if netlist.fanout(pins["Q"]) + 1 > MAX_FANOUT:
            continue
        pairs.append((planner.distance(planner.place(cell), flop_place) + planner.distance(planner.place(follower), flop_place),
                      cell, follower))
    if not pairs:
        raise PlanError("no scan link between registers of the clock tree")
    _, before, after = min(pairs)
    note(f"scan: between {before} and {after}, each in the chain, so that chain grows by one")

    # new nets, named after the RTL where they carry one of its signals
    register_net = f"{REG_FILE}irq_active_low"
    if register_net in netlist.drivers or register_net in netlist.sinks:
        raise PlanError(f"{register_net} exists already")
    new_nets = [register_net, "eco3_irq_active_low_next", "eco3_irq_pin", "eco3_read_value_7_n", "eco3_read_hit_n",
                "eco3_read_value_7"]
    for net in new_nets:
        if net in netlist.drivers or net in netlist.sinks:
            raise PlanError(f"net {net} exists already")
        planner.lines.append(f"net\t{net}")

    connect = planner.connect
    # the write enable may have no room for the mux: a spare of its driver's kind then copies it
    enable_net = write_enable
    if netlist.fanout(write_enable) + 1 > MAX_FANOUT:
        driver, output = netlist.drivers[write_enable]
        kind = netlist.master(driver)
        copies = [cell for cell in clusters[first].values() if netlist.master(cell) == kind]
        if not copies:
            raise PlanError(f"write enable {write_enable} has {netlist.fanout(write_enable)} loads and cluster "
                            f"{first} has no spare {kind} to copy its driver")
        enable_net = "eco3_irq_enable_write_n"
        planner.lines.append(f"net\t{enable_net}")
        new_nets.append(enable_net)
        for pin, net in sorted(netlist.cells[driver][1].items()):
            if pin == output:
                continue
            if net not in netlist.drivers or netlist.fanout(net) + planner.added_loads.get(net, 0) + 1 > MAX_FANOUT:
                raise PlanError(f"input {net} of {driver} has no room for the copy")
            planner.added_loads[net] = planner.added_loads.get(net, 0) + 1
            connect(copies[0], pin, net)
        connect(copies[0], output, enable_net)
        note(f"write enable: {write_enable} has {netlist.fanout(write_enable)} loads, so {copies[0]} copies its "
             f"driver {driver} ({kind}) for the mux")
    # the register
    connect(flop, "Q", register_net)
    connect(flop, "CLK", clock)
    connect(flop, "RESET_B", reset)
    connect(flop, "D", "eco3_irq_active_low_next")
    connect(flop, "SCE", scan_enable)
    connect(flop, "SCD", netlist.net(before, "Q"))
    connect(after, "SCD", register_net, before=netlist.net(before, "Q"))
    # its write: hold while the write enable is high
    connect(mux, "S", enable_net)
    connect(mux, "A0", planner.nearest_with_room(planner.copies(write_data), planner.place(mux), "write data bit 7"))
    connect(mux, "A1", register_net)
    connect(mux, "X", "eco3_irq_active_low_next")
    # the pin
    connect(xor, "A", irq_net)
    connect(xor, "B", register_net)
    connect(xor, "X", "eco3_irq_pin")
    for cell, pin in netlist.sinks[irq_net]:
        connect(cell, pin, "eco3_irq_pin", before=irq_net)
    # the read-back: bit 7 of the answer becomes value | (decode & ACTIVE_LOW)
    decode = planner.nearest_with_room(decodes, planner.place(and_or), "address decode")
    connect(inverter, "A", read_value)
    connect(inverter, "Y", "eco3_read_value_7_n")
    connect(and_or, "A1", decode)
    connect(and_or, "A2", register_net)
    connect(and_or, "Y", "eco3_read_hit_n")
    connect(nand, "A", "eco3_read_value_7_n")
    connect(nand, "B", "eco3_read_hit_n")
    connect(nand, "Y", "eco3_read_value_7")
    connect(read_load[0], read_load[1], "eco3_read_value_7", before=read_value)

    # the a21oi's third input stays on its tie, so that it is a nand of its first two
    tie = netlist.net(and_or, "B1")
    if not tie.startswith(f"spare_{second}_low_"):
        raise PlanError(f"{and_or}/B1 is on {tie}")
    note(f"read-back: {and_or} keeps B1 on {tie}, so it is the nand of decode and the register")

    # loads after the change, within the cells' fanout limit
    loads = {}
    for line in planner.lines:
        fields = line.split("\t")
        if fields[0] == "connect" and fields[2] not in OUTPUT_PINS:
            loads[fields[4]] = loads.get(fields[4], netlist.fanout(fields[4])) + 1
            if fields[3] != "-":
                loads[fields[3]] = loads.get(fields[3], netlist.fanout(fields[3])) - 1
    for net, count in sorted(loads.items()):
        if count > MAX_FANOUT:
            raise PlanError(f"net {net} would have {count} loads")

    rerouted = sorted(planner.rerouted)
    with open(args.plan, "w") as stream:
        for line in planner.lines:
            stream.write(line + "\n")
    note(f"plan: {len([l for l in planner.lines if l.startswith('connect')])} pin connections, {len(new_nets)} new "
         f"nets, {len(rerouted)} nets whose pins change")
    for net in rerouted:
        report.write(f"  net {net}\n")
    report.close()


def candidates_of(netlist, net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.drivers.get(current)
            if driver and not FLOP_CELLS.match(netlist.master(driver[0])):
                for pin, source in netlist.cells[driver[0]][1].items():
                    if pin != driver[1]:
                        found.add(source)
                        following.append(source)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--irq-pad", default="u_io_irq")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        plan(args)
    except (PlanError, OSError, KeyError) as error:
        print(f"FAIL irq plan: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
