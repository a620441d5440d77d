#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated on the same random values of every register, pad and memory output. A register or
memory pin is changed where its input function differs between them or depends on an added register. Its fan-in
cone is copied from the new netlist and cut at every net that the routed netlist has with the same function of the
same registers and pins, which is then reused."""
import argparse
import fnmatch
import hashlib
import math
import re
import sys
from collections import defaultdict

WIDTH = 8192
MAX_FANOUT = 8
SPLIT_BUFFER = "sg13g2_buf_2"
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL eco patch: {message}")
    sys.exit(1)


# liberty: cell pins with direction and function, and whether the cell holds state
def read_liberty(paths):
    cells = {}
    token = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|'
                       r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?|(\})|'
                       r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)', re.S)
    for path in paths:
        text = open(path).read()
        stack = []
        cell = None
        pin = None
        position = 0
        while True:
            match = token.match(text, position)
            if not match:
                rest = text[position:].strip()
                if rest:
                    fail(f"{path}: unparsed liberty near {rest[:60]!r}")
                break
            position = match.end()
            if match.group(3):
                group, argument = match.group(3), match.group(4).strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, {"pins": {}, "state": False, "gate": False})
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    pin = cell["pins"].setdefault(argument, {"direction": None, "function": None, "bus": group == "bus"})
                elif cell is not None and group in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell["state"] = True
            elif match.group(5):
                name, value = match.group(5), match.group(6).strip().strip('"')
                if pin is not None and len(stack) == 3:
                    if name == "direction":
                        pin["direction"] = value
                    elif name == "function":
                        pin["function"] = value
                elif cell is not None and len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["gate"] = True
            elif match.group(7):
                if not stack:
                    fail(f"{path}: unbalanced liberty")
                group, _ = stack.pop()
                if len(stack) == 2:
                    pin = None
                if len(stack) == 1:
                    cell = None
    return cells


# flat structural verilog as written by synthesis and the router
def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    words = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\[\d+:\d+\])|([().,;{}=])")
    tokens = []
    for match in words.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("range", match.group(4)))
        else:
            tokens.append(("punct", match.group(5)))
    design = {"ports": {}, "instances": {}}
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def expression():
        kind, value = take()
        if (kind, value) == ("punct", "{"):
            items = []
            while True:
                items.extend(expression())
                kind, value = take()
                if value == "}":
                    return items
                if value != ",":
                    fail(f"{path}: unexpected {value!r} in a concatenation")
        if kind == "const":
            bits = value.split("'")[1]
            if bits[0] != "b":
                fail(f"{path}: constant {value} not read")
            return [f"1'b{bit}" for bit in bits[1:]]
        if kind != "name":
            fail(f"{path}: unexpected {value!r} in a connection")
        return [value]

    while index < len(tokens):
        kind, value = take()
        if value in ("module",):
            while take()[1] != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            width = None
            names = []
            while True:
                kind, item = take()
                if item == ";":
                    break
                if kind == "range":
                    high, low = (int(x) for x in item[1:-1].split(":"))
                    width = (high, low)
                elif kind == "name":
                    names.append(item)
            if value != "wire":
                for name in names:
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            design["ports"][f"{name}[{bit}]"] = value
                    else:
                        design["ports"][name] = value
        elif value == "endmodule":
            pass
        elif value == "assign":
            fail(f"{path}: assign statements are not read")
        elif kind == "name":
            master = value
            kind, name = take()
            if take()[1] != "(":
                fail(f"{path}: instance {name} not read")
            pins = {}
            while True:
                kind, item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    fail(f"{path}: unexpected {item!r} in instance {name}")
                pin = take()[1]
                take()
                kind, item = tokens[index]
                if item == ")":
                    take()
                    continue
                nets = expression()
                take()
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            if take()[1] != ";":
                fail(f"{path}: instance {name} not closed")
            design["instances"][name] = {"master": master, "pins": pins}
        else:
            fail(f"{path}: unexpected {value!r}")
    return design


def pin_direction(library, master, pin):
    cell = library.get(master)
    if cell is None:
        fail(f"no liberty cell {master}")
    if pin in cell["pins"]:
        return cell["pins"][pin]["direction"]
    base = pin.split("[")[0]
    if base in cell["pins"]:
        return cell["pins"][base]["direction"]
    fail(f"no pin {pin} on liberty cell {master}")


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", expression)
    expression = re.sub(r"\(([^()]*)\)'", r"(~(\1))", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, design, library, label, salt=0):
        self.design = design
        self.salt = salt
        self.library = library
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = set()
        for name, instance in design["instances"].items():
            master = instance["master"]
            cell = library.get(master)
            if cell is None:
                fail(f"{label}: no liberty cell {master} for {name}")
            if cell["state"]:
                self.registers.add(name)
            for pin, net in instance["pins"].items():
                direction = pin_direction(library, master, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in design["ports"].items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        self.values = {}
        self.support = {}

    def fanout(self, net):
        return sum(1 for name, pin in self.loads[net]
                   if name is not None and not self.design["instances"][name]["master"].startswith("sg13g2_antenna"))

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.values[net] = MASK if net.endswith("1") else 0
                self.support[net] = 0
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                self.values[net] = 0
                self.support[net] = 0
                stack.pop()
                continue
            name, pin = source
            if name is None:
                self.values[net] = variable(salted(f"port:{pin}", self.salt))
                self.support[net] = support_of(f"port:{pin}") if self.salt == 0 else 0
                stack.pop()
                continue
            instance = self.design["instances"][name]
            cell = self.library[instance["master"]]
            function = cell["pins"].get(pin, {}).get("function")
            if cell["state"] or cell["gate"] or function is None or not instance["master"].startswith("sg13g2_"):
                self.values[net] = state_value(instance, cell, name, pin, self.salt)
                self.support[net] = support_of(state_key(cell, name, pin)) if self.salt == 0 else 0
                stack.pop()
                continue
            inputs, code = compiled(function)
            missing = [instance["pins"][i] for i in inputs if instance["pins"].get(i) is not None
                       and instance["pins"][i] not in self.values]
            if any(i not in instance["pins"] for i in inputs):
                fail(f"{self.label}: {name} leaves an input of {pin} open")
            if missing:
                stack.extend(missing)
                continue
            values = {i: self.values[instance["pins"][i]] for i in inputs}
            self.values[net] = eval(code, {}, values) & MASK
            support = 0
            for i in inputs:
                support |= self.support[instance["pins"][i]]
            self.support[net] = support
            stack.pop()
        return self.values[root]


compiled_functions = {}


def compiled(function):
    if function not in compiled_functions:
        compiled_functions[function] = compile_function(function)
    return compiled_functions[function]


variables = {}
indices = {}
BLOCK = 1024
BIASES = [("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4)]


# Each value has blocks of random bits with a chance of 1/2, 1/4, 3/4, 1/8 and so on, so that decodes of several
# bits also come true in some of them.
def variable(key):
    if key not in variables:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")

        def word():
            nonlocal seed
            number = 0
            for _ in range(BLOCK // 256):
                seed = int.from_bytes(hashlib.sha256(seed.to_bytes(40, "big")).digest(), "big")
                number = (number << 256) | seed
            return number

        number = 0
        for block in range(WIDTH // BLOCK):
            kind, count = BIASES[block % len(BIASES)]
            bits = word()
            for _ in range(count - 1):
                bits = bits & word() if kind == "and" else bits | word()
            number |= bits << (block * BLOCK)
        variables[key] = number & MASK
        indices[key] = len(indices)
    return variables[key]


def support_of(key):
    variable(key)
    return 1 << indices[key]


# a register's outputs are its state, named by the instance; pads and memories are named by their pins
def state_key(cell, name, pin):
    if cell["state"] and not cell["gate"]:
        return f"state:{register_key(name)}"
    return f"pin:{name}/{pin}"


# another draw of every value, for the checks that a single draw could pass by chance
def salted(key, salt):
    return key if salt == 0 else f"{key}#{salt}"


def state_value(instance, cell, name, pin, salt=0):
    if cell["state"] and not cell["gate"]:
        function = cell["pins"].get(pin, {}).get("function", "")
        value = variable(salted(state_key(cell, name, pin), salt))
        if function.replace(" ", "") in ("IQN", "!IQ", "IQ'"):
            return ~value & MASK
        if function.replace(" ", "") not in ("IQ", "Q"):
            fail(f"register {name} output {pin} with function {function!r} not read")
        return value
    return variable(salted(state_key(cell, name, pin), salt))


def register_key(name):
    return name


def read_positions(path):
    positions = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not positions:
        fail(f"{path}: no placed components")
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="+", required=True, help="pairs of flip-flop and scan flip-flop")
    parser.add_argument("--keep", nargs="*", default=[], help="instances whose inputs stay as routed")
    parser.add_argument("--spares", nargs="*", default=[], help="unused registers of the routed design")
    parser.add_argument("--alias", nargs="*", default=[], help="NEW=ROUTED: a new register that a routed one of another "
                        "name already holds")
    parser.add_argument("--draws", type=int, default=1, help="independent draws of random states that every "
                        "comparison must pass")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(read_verilog(args.routed), library, "routed")
    new_design = read_verilog(args.new)
    for alias in args.alias:
        new_name, _, routed_name = alias.partition("=")
        if not routed_name:
            fail(f"alias {alias!r} is not NEW=ROUTED")
        found = [name for name in new_design["instances"] if name.replace("\\", "").split("$")[0] == new_name]
        if len(found) != 1:
            fail(f"alias {alias!r} names {len(found)} registers of the new netlist")
        new_design["instances"][routed_name] = new_design["instances"].pop(found[0])
        print(f"alias: {found[0]} of the new netlist is {routed_name} of the routed design")
    new = Netlist(new_design, library, "new")
    positions = read_positions(args.def_file)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    report = open(args.report, "w")

    def note(text):
        print(text)
        report.write(text + "\n")

    # sinks: register data, memory and pad inputs; clocks and resets are kept apart
    def sinks(netlist):
        found = {}
        for name, instance in netlist.design["instances"].items():
            cell = library[instance["master"]]
            black_box = not instance["master"].startswith("sg13g2_")
            pad = instance["master"].startswith("sg13g2_IOPad")
            if not (cell["state"] or cell["gate"] or black_box or pad):
                continue
            if netlist is old and instance["master"].startswith("sg13g2_dllr"):
                continue
            for pin, net in instance["pins"].items():
                if pin_direction(library, instance["master"], pin) != "input":
                    continue
                if pin in ("CLK", "SCD", "SCE"):
                    continue
                found[(name, pin)] = net
        return found

    def kept(key):
        return any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.keep)

    old_sinks = {key: net for key, net in sinks(old).items() if not kept(key)}
    new_sinks = {key: net for key, net in sinks(new).items() if not kept(key)}
    old_registers = old.registers
    new_registers = new.registers
    added = sorted(new_registers - old_registers)
    lost = sorted(name for name in old_registers - new_registers
                  if not old.design["instances"][name]["master"].startswith("sg13g2_dllr")
                  and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spares))
    if lost:
        fail(f"{len(lost)} registers of the routed design are not in the new netlist, first {lost[0]}")
    note(f"registers: {len(old_registers)} routed, {len(new_registers)} new, {len(added)} added")

    added_support = 0
    for name in added:
        added_support |= support_of(f"state:{register_key(name)}")
    changed = []
    for key, net in sorted(new_sinks.items()):
        name, pin = key
        if name in added:
            changed.append(key)
            continue
        if key not in old_sinks:
            fail(f"sink {name}/{pin} of the new netlist is not in the routed design")
        if new.value(net) != old.value(old_sinks[key]) or new.support[net] & added_support:
            changed.append(key)
    # A routed cone equal on one draw may still differ on a rare state, so every further draw is compared too.
    # Each draw's netlists are made when needed and dropped after, since all of them at once outgrow the memory.
    def draws():
        for draw in range(1, args.draws):
            yield Netlist(old.design, library, "routed", draw), Netlist(new.design, library, "new", draw)

    found = set(changed)
    for old_draw, new_draw in draws():
        for key, net in sorted(new_sinks.items()):
            if key not in found and new_draw.value(net) != old_draw.value(old_sinks[key]):
                found.add(key)
                changed.append(key)
    changed.sort()
    note(f"sinks: {len(new_sinks)} compared on {args.draws} draws, {len(changed)} changed")
    for name, pin in changed:
        note(f"  changed {name}/{pin}")

    # gates of the routed design that drive only the changed sinks, and die with them
    def sweep(netlist, cut_loads, alive_nets=()):
        lost = defaultdict(int)
        for key in cut_loads:
            lost[old_sinks[key]] += 1
        dead = set()
        work = list(lost)
        while work:
            net = work.pop()
            if net in alive_nets or netlist.fanout(net) - lost[net] > 0:
                continue
            if any(name is None for name, _ in netlist.loads[net]):
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] is None or source[0] in dead:
                continue
            name = source[0]
            instance = netlist.design["instances"][name]
            cell = library[instance["master"]]
            if cell["state"] or cell["gate"] or not instance["master"].startswith("sg13g2_") \
                    or instance["master"].startswith("sg13g2_IOPad"):
                continue
            outputs = [n for p, n in instance["pins"].items() if pin_direction(library, instance["master"], p) == "output"]
            if any(netlist.fanout(n) - lost[n] > 0 or n in alive_nets for n in outputs):
                continue
            dead.add(name)
            for pin, input_net in instance["pins"].items():
                if pin_direction(library, instance["master"], pin) == "input":
                    lost[input_net] += 1
                    work.append(input_net)
        return dead

    dead_first = sweep(old, [key for key in changed if key[0] not in added])
    note(f"gates of the routed design that drive only changed sinks: {len(dead_first)}")

    # routed nets by function and by the registers and pins they depend on, constants aside
    by_value = defaultdict(list)
    for net in list(old.driver):
        value = old.value(net)
        if value in (0, MASK):
            continue
        by_value[(value, old.support[net])].append(net)

    def is_buffer(netlist, net):
        source = netlist.driver.get(net)
        if source is None or source[0] is None:
            return False
        master = netlist.design["instances"][source[0]]["master"]
        return re.match(r"sg13g2_(buf|dlygate|inv)", master) is not None and not master.startswith("sg13g2_inv")

    def where(netlist, net):
        source = netlist.driver.get(net)
        if source and source[0] in positions:
            return positions[source[0]]
        return None

    def build(dead_loads):
        added_loads = defaultdict(int)
        dead_nets = set()
        reused = set()

        # the nearest equal net with room for one more load; hold delay cells are taken only far from any other
        def delay_cell(net):
            source = old.driver.get(net)
            return bool(source and source[0] and old.design["instances"][source[0]]["master"].startswith("sg13g2_dlygate"))

        def choose(key, target, clock=False, wanted=None):
            best = None
            for net in by_value.get(key, []):
                if clock and not any(name in old_registers for name, _ in old.loads[net]):
                    continue
                if (wanted, net) in banned:
                    continue
                if net in dead_nets:
                    continue
                if old.fanout(net) - dead_loads[net] + added_loads[net] + 1 > MAX_FANOUT:
                    continue
                place = where(old, net) or target
                score = distance(place, target) + (500 if delay_cell(net) else 0)
                if best is None or score < best[0]:
                    best = (score, net)
            if best:
                added_loads[best[1]] += 1
                reused.add(best[1])
            return best[1] if best else None

        # target of each cone: the changed register, or the registers of its module for an added one
        def target_of(name):
            if name in positions:
                return positions[name]
            module = name.rsplit("/", 1)[0] + "/"
            near = [positions[r] for r in old_registers if r.startswith(module) and r in positions]
            if not near:
                fail(f"no placed register in {module} to place {name} by")
            return (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))

        def fresh(name):
            return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

        # an added register's output keeps its name unless the routed design uses that name for another net
        def own_name(net):
            if net in old.driver or net in old.loads:
                return fresh("net" + net)
            return net

        cells = {}
        new_nets = {}
        cut = {}
        rewires = []
        split_nets = set()
        split_source = {}

        # A register's output whose every routed copy is full gets a buffer: one load of the nearest copy moves
        # to it, so that the routed net keeps its fanout and the buffer takes the new loads.
        changed_pins = set(changed)

        def split(key, target):
            best = None
            for net in by_value.get(key, []):
                if net in dead_nets or net in split_nets:
                    continue
                movable = [(name, pin) for name, pin in old.loads[net]
                           if name is not None and name not in dead_first and (name, pin) not in changed_pins
                           and not old.design["instances"][name]["master"].startswith("sg13g2_antenna")]
                if not movable:
                    continue
                place = where(old, net) or target
                score = distance(place, target)
                if best is None or score < best[0]:
                    best = (score, net, movable)
            if best is None:
                return None
            _, net, movable = best
            # a plain gate's input takes the buffer's delay best, so registers and clock gates keep the routed net
            def plain(load):
                cell = library[old.design["instances"][load[0]]["master"]]
                return not (cell["state"] or cell["gate"])

            moved = max(movable, key=lambda load: (plain(load),
                                                   distance(positions.get(load[0], target), where(old, net) or target)))
            buffer = fresh(f"split_{net}")
            output = fresh(f"split_{net}_net")
            cells[buffer] = {"master": SPLIT_BUFFER, "pins": {"A": net, "X": output}, "target": where(old, net) or target}
            split_source[output] = net
            new_nets[output] = output
            split_nets.add(net)
            rewires.append((moved[0], moved[1], output))
            added_loads[output] += 1
            return output

        def map_net(net, target):
            if net in new_nets:
                return new_nets[net]
            if net.startswith("1'b"):
                fail(f"constant {net} reaches a copied gate")
            value = new.value(net)
            source = new.driver.get(net)
            if source and source[0] in added:
                return new_nets.setdefault(net, own_name(net))
            if net in cut and old.fanout(cut[net]) - dead_loads[cut[net]] + added_loads[cut[net]] < MAX_FANOUT:
                added_loads[cut[net]] += 1
                return cut[net]
            if value not in (0, MASK):
                chosen = choose((value, new.support[net]), target, wanted=net)
                if chosen is None and source and (source[0] in new_registers
                                                  or not new.design["instances"][source[0]]["master"].startswith("sg13g2_")):
                    chosen = split((value, new.support[net]), target)
                if chosen is not None:
                    cut[net] = chosen
                    return chosen
            if source is None or source[0] is None:
                fail(f"new net {net} has no routed equal and no gate to copy")
            name, pin = source
            instance = new.design["instances"][name]
            if name in new_registers or not instance["master"].startswith("sg13g2_"):
                fail(f"new net {net} from {name}/{pin} has no routed equal with room for a load")
            copy = fresh(name)
            new_nets[net] = fresh(net) if not re.match(r"^_\d+_$", net) else fresh("net" + net)
            pins = {}
            for input_pin, input_net in instance["pins"].items():
                if pin_direction(library, instance["master"], input_pin) == "output":
                    if input_net == net:
                        pins[input_pin] = new_nets[net]
                    continue
                pins[input_pin] = map_net(input_net, target)
            cells[copy] = {"master": instance["master"], "pins": pins, "target": target}
            return new_nets[net]

        for name, pin in changed:
            if name in added and pin != "D":
                continue
            target = target_of(name)
            net = map_net(new_sinks[(name, pin)], target)
            if name in added:
                instance = new.design["instances"][name]
                master = instance["master"]
                if master not in scan_map:
                    fail(f"added register {name} is a {master}, which has no scan twin")
                pins = {"D": net}
                for other, other_net in instance["pins"].items():
                    direction = pin_direction(library, master, other)
                    if other == "D":
                        continue
                    if direction == "output":
                        pins[other] = new_nets.setdefault(other_net, own_name(other_net))
                        continue
                    value = new.value(other_net)
                    chosen = choose((value, new.support[other_net]), target, clock=(other == "CLK"))
                    if chosen is None:
                        fail(f"no routed net with room for {name}/{other}")
                    pins[other] = chosen
                cells[name] = {"master": scan_map[master], "pins": pins, "target": target, "register": True}
            else:
                rewires.append((name, pin, net))
        return cells, new_nets, cut, rewires, reused, split_source

    # loads of gates that die are free for reuse; a gate revived by reuse keeps its loads in the next attempt
    revived = set()
    banned = set()
    for attempt in range(16):
        dead_loads = defaultdict(int)
        for name in dead_first - revived:
            for pin, net in old.design["instances"][name]["pins"].items():
                if pin_direction(library, old.design["instances"][name]["master"], pin) == "input":
                    dead_loads[net] += 1
        for key in changed:
            if key[0] not in added:
                dead_loads[old_sinks[key]] += 1
        cells, new_nets, cut, rewires, reused, split_source = build(dead_loads)

        # every reused net must equal its new net on the further draws as well
        wrong = set()
        for old_draw, new_draw in draws():
            for new_net, routed_net in cut.items():
                if (new_net, routed_net) not in wrong \
                        and new_draw.value(new_net) != old_draw.value(split_source.get(routed_net, routed_net)):
                    wrong.add((new_net, routed_net))
        if wrong:
            banned |= wrong
            note(f"attempt {attempt + 1}: {len(wrong)} reused nets differ on a further draw, {len(banned)} barred")
            continue
        # gates that die once the changed sinks are rewired, with the reused nets kept alive
        dead = sweep(old, [key for key in changed if key[0] not in added], reused)

        # the patched netlist, simulated again: every sink must now match the new netlist
        patched = {"ports": old.design["ports"], "instances": {}}
        for name, instance in old.design["instances"].items():
            if name not in dead:
                patched["instances"][name] = {"master": instance["master"], "pins": dict(instance["pins"])}
        for name, cell in cells.items():
            patched["instances"][name] = {"master": cell["master"], "pins": dict(cell["pins"])}
        for name, pin, net in rewires:
            patched["instances"][name]["pins"][pin] = net
        result = Netlist(patched, library, "patched")
        mismatches = []
        for (name, pin), net in new_sinks.items():
            if name in cells and cells[name].get("register"):
                mapped = cells[name]["pins"][pin]
            else:
                mapped = patched["instances"][name]["pins"][pin]
            if result.value(mapped) != new.value(net):
                mismatches.append(f"{name}/{pin}")
        for draw, (_, new_draw) in enumerate(draws(), 1):
            result_draw = Netlist(patched, library, "patched", draw)
            for (name, pin), net in new_sinks.items():
                if name in cells and cells[name].get("register"):
                    mapped = cells[name]["pins"][pin]
                else:
                    mapped = patched["instances"][name]["pins"][pin]
                if result_draw.value(mapped) != new_draw.value(net):
                    mismatches.append(f"{name}/{pin} (draw {draw + 1})")
        if mismatches:
            fail(f"{len(mismatches)} sinks of the patched netlist differ from the new netlist, first {mismatches[0]}")
        crowded = sorted(net for net in set(result.loads) if net in old.driver and result.fanout(net) > MAX_FANOUT
                         and old.fanout(net) <= MAX_FANOUT)
        wide = sorted(net for net in set(result.loads) if net not in old.driver and result.fanout(net) > MAX_FANOUT)
        if not crowded:
            break
        revived |= dead_first - dead
        note(f"attempt {attempt + 1}: {len(crowded)} routed nets above a fanout of {MAX_FANOUT}, {len(revived)} gates kept")
    else:
        if wrong:
            fail(f"{len(wrong)} reused nets still differ on a further draw after {attempt + 1} attempts")
        fail(f"{len(crowded)} nets of the patched netlist above a fanout of {MAX_FANOUT}, first {crowded[0]}")
    note(f"patched netlist simulated: all {len(new_sinks)} sinks equal the new netlist on {args.draws} draws of "
         f"{WIDTH} random states")
    note(f"new nets above a fanout of {MAX_FANOUT}, left to the repair: {len(wide)}")

    # copies of new gates go to the mean of their routed neighbours
    location = {name: cell["target"] for name, cell in cells.items()}
    anchors = defaultdict(list)
    members = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if cell.get("register") and pin not in ("D", "Q"):
                continue
            ends = list(old.loads.get(net, []))
            if net in old.driver:
                ends.append(old.driver[net])
            anchors[name].extend(positions[other] for other, _ in ends if other in positions)
            members[net].append(name)
    for rewired, pin, net in rewires:
        if rewired in positions:
            for name in members.get(net, []):
                anchors[name].append(positions[rewired])
    for _ in range(20):
        moved = {}
        for name in cells:
            points = list(anchors[name])
            for net in cells[name]["pins"].values():
                points.extend(location[other] for other in members.get(net, []) if other != name)
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[name] = location[name]
        location = moved

    with open(args.patch, "w") as stream:
        for name in sorted(dead):
            stream.write(f"remove\t{name}\n")
        for net in sorted(set(new_nets.values())):
            if net not in old.driver and not old.loads.get(net):
                stream.write(f"net\t{net}\n")
        for name in sorted(cells):
            cell = cells[name]
            kind = "register" if cell.get("register") else "cell"
            x, y = location[name]
            stream.write(f"{kind}\t{name}\t{cell['master']}\t{x:.3f}\t{y:.3f}\n")
            for pin, net in sorted(cell["pins"].items()):
                stream.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, pin, net in rewires:
            stream.write(f"rewire\t{name}\t{pin}\t{net}\n")

    counts = defaultdict(int)
    for cell in cells.values():
        counts[cell["master"]] += 1
    note(f"cells to add: {len(cells)}, of them {sum(1 for c in cells.values() if c.get('register'))} registers")
    note("  " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    note(f"nets reused from the routed design: {len(set(cut.values()))}")
    note(f"new nets: {len(set(new_nets.values()))}")
    note(f"pins rewired: {len(rewires)}")
    note(f"gates removed: {len(dead)}")
    report.close()


if __name__ == "__main__":
    main()
