#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
PAD_MASTERS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|bondpad_)")
CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL parasitics fit: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# routed length per layer (um), vias per cut layer, use and the pads and ports that each net reaches
def read_def(path):
    dbu = None
    masters = {}
    via_cuts = {}
    nets = {}
    section = None
    statement = []
    with open(os.path.expandvars(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "VIAS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1]] = statement[2]
            elif section == "VIAS" and statement[0] == "-" and "LAYERS" in statement:
                via_cuts[statement[1]] = statement[statement.index("LAYERS") + 2]
            elif section == "NETS" and statement[0] == "-":
                name, net = read_net(statement, masters, via_cuts, dbu)
                nets[plain(name)] = net
            statement = []
    if dbu is None:
        fail(f"{path} has no UNITS line")
    if not nets:
        fail(f"{path} has no routed nets")
    return nets


def read_net(words, masters, via_cuts, dbu):
    net = {"use": "SIGNAL", "ndr": False, "pad": False, "length": {}, "vias": {}}
    index = 2
    while index < len(words) and words[index] == "(":
        instance = words[index + 1]
        if instance == "PIN" or PAD_MASTERS.match(masters.get(instance, "")):
            net["pad"] = True
        index += 4
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "USE":
                net["use"] = words[index + 2]
            elif key == "NONDEFAULTRULE":
                net["ndr"] = True
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, point = words[index + 2], None
                index += 3
            else:
                index += 2
            continue
        if word == "NEW":
            layer, point = words[index + 1], None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = point[0] if x == "*" else float(x)
            y = point[1] if y == "*" else float(y)
            if point is not None and layer is not None:
                length = (abs(x - point[0]) + abs(y - point[1])) / dbu
                net["length"][layer] = net["length"].get(layer, 0.0) + length
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == ";":
            index += 1
        elif layer is not None and point is not None:
            cut = via_cuts.get(word)
            if cut is None:
                match = re.match(r"^(Via\d|TopVia\d)_", word)
                if match is None:
                    fail(f"via {word} of net {words[1]} is neither in the DEF nor named by its cut layer")
                cut = match.group(1)
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
            index += 1
        else:
            index += 1
    return words[1], net


# total capacitance (pF) and summed resistance (ohm) of each net
def read_spef(path):
    cap_scale = res_scale = None
    names = {}
    nets = {}
    current = None
    block = None
    with open(os.path.expandvars(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*NAME_MAP", "*PORTS"):
                block = head
            elif head == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif block == "*NAME_MAP" and len(words) == 2:
                names[head] = plain(words[1])
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"{path} has no *C_UNIT or *R_UNIT ahead of its nets")
                name = names.get(words[1], plain(words[1]))
                current = nets[name] = {"cap": float(words[2]) * cap_scale, "res": 0.0}
                block = None
            elif head in ("*CONN", "*CAP", "*RES"):
                block = head
            elif head == "*END":
                current = block = None
            elif block == "*RES" and current is not None and len(words) >= 4:
                current["res"] += float(words[3]) * res_scale
    if not nets:
        fail(f"{path} has no *D_NET")
    return nets


def read_stock(path):
    layers = {}
    wires = {}
    vias = {}
    with open(os.path.expandvars(path)) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            elif words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in words else "signal"
                options = dict(zip(words[2::2], words[3::2]))
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    missing = [layer for layer in LAYERS if layer not in layers] + [kind for kind in ("signal", "clock") if kind not in wires]
    if missing:
        fail(f"{path} sets no RC for {', '.join(missing)}")
    return layers, wires, vias


# Least squares with each net weighted by the inverse of its length, since a net's capacitance sums independent
# pieces along its wires; a single coefficient then gives the ratio of the sums. A coefficient that comes out
# negative is held at zero and the rest are solved again.
def nonnegative_fit(matrix, target, length):
    weight = 1 / numpy.sqrt(length)
    matrix = matrix * weight[:, None]
    target = target * weight
    free = list(range(matrix.shape[1]))
    result = numpy.zeros(matrix.shape[1])
    while free:
        solution = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        if (solution >= 0).all():
            result[free] = solution
            break
        free.pop(int(numpy.argmin(solution)))
    return result


def ratio(length, value):
    return float(value.sum() / length.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's extraction at the slow corner")
    parser.add_argument("--router-spef", required=True, help="the router's extraction of the same layout")
    parser.add_argument("--stock", required=True, help="the platform's layer RC file")
    parser.add_argument("--output", required=True, help="layer RC file to write")
    parser.add_argument("--table", help="per-layer figures, tab separated")
    parser.add_argument("--nets", help="per-net lengths and capacitances, tab separated")
    parser.add_argument("--source", default="sign-off's slow-corner extraction of release 1.3 "
                        "(signoff run signoff/artvin_chip_eco3.toml --only parasitics)",
                        help="what the output's comment names as the fit's input")
    parser.add_argument("--keep", action="append", default=[], choices=LAYERS,
                        help="layer that no net is routed on, whose RC is taken from the stock file")
    parser.add_argument("--min-nets", type=int, default=1000)
    arguments = parser.parse_args()

    stock_layers, stock_wires, stock_vias = read_stock(arguments.stock)
    routed = read_def(arguments.def_file)
    signoff = read_spef(arguments.signoff_spef)
    router = read_spef(arguments.router_spef)

    # nets of the fit: routed on Metal1 to Metal5 alone, reaching no pad or port, in both extractions
    counts = {"routed": 0, "pad": 0, "other layers": 0, "unmatched": 0, "non-default rule": 0}
    selected = []
    for name, net in routed.items():
        if not net["length"] or net["use"] not in ("SIGNAL", "CLOCK"):
            continue
        counts["routed"] += 1
        if net["pad"]:
            counts["pad"] += 1
        elif set(net["length"]) - set(LAYERS) or set(net["vias"]) - set(CUTS):
            counts["other layers"] += 1
        elif name not in signoff or name not in router:
            counts["unmatched"] += 1
        elif net["ndr"]:
            counts["non-default rule"] += 1
        else:
            selected.append(name)
    print("nets: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f", {len(selected)} fitted")
    if len(selected) < arguments.min_nets:
        fail(f"{len(selected)} nets match the DEF and both extractions, fewer than {arguments.min_nets}")
    kept = [layer for layer in LAYERS if layer in arguments.keep]
    fitted = [layer for layer in LAYERS if layer not in arguments.keep]
    for layer in LAYERS:
        used = sum(1 for name in selected if routed[name]["length"].get(layer))
        if layer in kept and used:
            fail(f"{used} fitted nets are routed on {layer}, which --keep takes from the stock file")
        if layer in fitted and used < 10:
            fail(f"{used} fitted nets are routed on {layer}, too few to fit its RC")

    lengths = numpy.array([[routed[name]["length"].get(layer, 0.0) for layer in LAYERS] for name in selected])
    total = lengths.sum(axis=1)
    vias = numpy.array([[routed[name]["vias"].get(cut, 0) for cut in CUTS] for name in selected], dtype=float)
    clock = numpy.array([routed[name]["use"] == "CLOCK" for name in selected])
    signoff_cap = numpy.array([signoff[name]["cap"] for name in selected])
    router_cap = numpy.array([router[name]["cap"] for name in selected])
    signoff_res = numpy.array([signoff[name]["res"] for name in selected])
    router_res = numpy.array([router[name]["res"] for name in selected])
    if not signoff_cap.any():
        fail(f"{arguments.signoff_spef} gives no capacitance on any fitted net")
    if not signoff_res.any():
        fail(f"{arguments.signoff_spef} gives no resistance on any fitted net")

    # capacitance in pF/um, resistance in kohm/um and kohm a via, the vias fitted with the layers
    stock_res = numpy.array([stock_layers[layer][0] for layer in LAYERS])
    stock_cap = numpy.array([stock_layers[layer][1] for layer in LAYERS])
    stock_via = numpy.array([stock_vias.get(cut, 0.0) for cut in CUTS])
    columns = [LAYERS.index(layer) for layer in fitted]

    def cap_fit(target):
        result = stock_cap.copy()
        result[columns] = nonnegative_fit(lengths[:, columns], target, total)
        return result

    def res_fit(target):
        solution = nonnegative_fit(numpy.hstack([lengths[:, columns], vias]), target / 1e3, total)
        result = stock_res.copy()
        result[columns] = solution[:len(columns)]
        return result, solution[len(columns):]

    fitted_cap = cap_fit(signoff_cap)
    router_layer_cap = cap_fit(router_cap)
    fitted_res, fitted_via = res_fit(signoff_res)
    router_layer_res, router_via = res_fit(router_res)
    for layer in fitted:
        index = LAYERS.index(layer)
        if fitted_cap[index] <= 0 or fitted_res[index] <= 0:
            fail(f"the fit gives {layer} no positive capacitance or resistance")
    for index, cut in enumerate(CUTS):
        if fitted_via[index] <= 0:
            fail(f"the fit gives {cut} no positive resistance")

    wires = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        if members.sum() < 10:
            fail(f"only {members.sum()} {kind} nets to fit the {kind} wire RC")
        wires[kind] = (ratio(total[members], signoff_res[members] / 1e3),
                       ratio(total[members], signoff_cap[members]))

    # One factor on the router's capacitance, as the ratio of the sums. Least squares on each net's capacitance
    # gives a larger one, since the router reads short nets higher than sign-off and long nets lower.
    scale = float(signoff_cap.sum() / router_cap.sum())
    least_squares = float(router_cap @ signoff_cap / (router_cap @ router_cap))
    print(f"router's capacitance against sign-off: x{scale:.4f} in the sum, x{least_squares:.4f} by least squares")
    print(f"sums over the fitted nets (pF): sign-off {signoff_cap.sum():.3f}, router {router_cap.sum():.3f}, "
          f"stock layer RC {(lengths @ stock_cap).sum():.3f}, fitted layer RC {(lengths @ fitted_cap).sum():.3f}")
    long_nets = total >= 100
    print(f"error against sign-off in % of each net's capacitance, mean and rms, over all {len(selected)} nets and "
          f"the {long_nets.sum()} of 100 um and more:")
    for label, estimate in (("router", router_cap), (f"router x{scale:.4f}", scale * router_cap),
                            ("stock layer RC", lengths @ stock_cap), ("fitted layer RC", lengths @ fitted_cap)):
        error = 100 * (estimate - signoff_cap) / signoff_cap
        figures = [f"{error[members].mean():+.1f} {numpy.sqrt(numpy.mean(error[members] ** 2)):.1f}"
                   for members in (slice(None), long_nets)]
        print(f"  {label}: {figures[0]}, {figures[1]}")

    with open(arguments.output, "w") as stream:
        command = shlex.join(["python3", "scripts/fit_parasitics.py"] + sys.argv[1:])
        stream.write(f"# generated by scripts/fit_parasitics.py from {arguments.source}; regenerate with {command}\n")
        for index, layer in enumerate(LAYERS):
            stream.write(f"set_layer_rc -layer {layer} -resistance {fitted_res[index]:.5E} "
                         f"-capacitance {fitted_cap[index]:.5E}\n")
        for kind in ("signal", "clock"):
            stream.write(f"set_wire_rc -{kind} -resistance {wires[kind][0]:.5E} -capacitance {wires[kind][1]:.5E}\n")
        stream.write("\n")
        for via, resistance in stock_vias.items():
            if via in CUTS:
                resistance = fitted_via[CUTS.index(via)]
            stream.write(f"set_layer_rc -via {via} -resistance {resistance:.5E}\n")
    print(f"wrote {arguments.output}")

    # per layer: length, capacitance a micron and its sum over the fitted nets, resistance a micron (a via)
    header = ["item", "length_mm", "stock_ff_um", "router_ff_um", "fitted_ff_um", "stock_pf", "router_pf",
              "fitted_pf", "stock_ohm", "router_ohm", "fitted_ohm"]
    rows = []

    def row(item, length, capacitance, resistance):
        figures = [f"{1e3 * value:.4f}" for value in capacitance] + [f"{length * value:.3f}" for value in capacitance]
        return [item, f"{length / 1e3:.1f}"] + figures + [f"{1e3 * value:.3f}" for value in resistance]

    for index, layer in enumerate(LAYERS):
        rows.append(row(layer, lengths[:, index].sum(),
                        [stock_cap[index], router_layer_cap[index], fitted_cap[index]],
                        [stock_res[index], router_layer_res[index], fitted_res[index]]))
    for kind in ("signal", "clock"):
        members = clock if kind == "clock" else ~clock
        router_wire = (ratio(total[members], router_res[members] / 1e3),
                       ratio(total[members], router_cap[members]))
        rows.append(row(f"wire {kind}", total[members].sum(),
                        [stock_wires[kind][1], router_wire[1], wires[kind][1]],
                        [stock_wires[kind][0], router_wire[0], wires[kind][0]]))
    for index, cut in enumerate(CUTS):
        rows.append([cut, f"{vias[:, index].sum():.0f} vias"] + [""] * 6 +
                    [f"{1e3 * value:.3f}" for value in (stock_via[index], router_via[index], fitted_via[index])])
    rows.append(["measured", f"{total.sum() / 1e3:.1f}", "", "", "", "", f"{router_cap.sum():.3f}",
                 f"{signoff_cap.sum():.3f}", "", "", ""])
    print("\t".join(header))
    for line in rows:
        print("\t".join(line))
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("\t".join(header) + "\n")
            for line in rows:
                stream.write("\t".join(line) + "\n")
            stream.write(f"# {len(selected)} nets; router's capacitance x{scale:.4f} in the sum\n")
    if arguments.nets:
        with open(arguments.nets, "w") as stream:
            stream.write("\t".join(["net", "use"] + LAYERS + CUTS + ["signoff_pf", "router_pf", "signoff_ohm", "router_ohm"]) + "\n")
            for position, name in enumerate(selected):
                values = [f"{value:.3f}" for value in lengths[position]] + [f"{value:.0f}" for value in vias[position]]
                values += [f"{signoff_cap[position]:.6f}", f"{router_cap[position]:.6f}",
                           f"{signoff_res[position]:.2f}", f"{router_res[position]:.2f}"]
                stream.write("\t".join([name, routed[name]["use"].lower()] + values) + "\n")


if __name__ == "__main__":
    main()
