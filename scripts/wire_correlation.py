import heapq
import itertools
import sys
import textwrap

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# M7 is fitted as two figures, over a slice and in a channel, and only the first goes into the table.
TERMS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7_slice", "M7_channel"]
CLASSES = ["trunk", "riser", "bus", "leaf"]

# A layer keeps the platform's resistance or capacitance unless the long nets hold at least this much of it and the
# two halves of the net list (alternate nets) fit that figure within this share of each other.
MIN_LENGTH = 2000.0
MIN_NETS = 20
MAX_SPREAD = 0.10


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def comment(out, text):
    out.write("".join(f"# {line}\n" for line in textwrap.wrap(text, 116)))


def key(name):
    return name.replace("\\", "")


# NETS
def read_nets(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            length = {layer: float(fields[layer]) for layer in LAYERS}
            if float(fields["M8"]) + float(fields["M9"]) > 0:
                fail(f"net {fields['name']} is routed above M7")
            slice_length = float(fields["m7_slice"])
            terms = dict(length)
            del terms["M7"]
            terms["M7_slice"] = slice_length
            terms["M7_channel"] = length["M7"] - slice_length
            nets[key(fields["name"])] = {
                "name": fields["name"], "class": fields["class"], "type": fields["type"],
                "length": length, "terms": terms, "total": sum(length.values()),
                "via_ohm": float(fields["via_ohm"]), "vias": int(fields["vias"]),
            }
    if not nets:
        fail(f"no net in {path}")
    return nets


# SPEF
# Total capacitance is the D_NET figure (ground and coupling, no pin capacitance), resistance is the sum of the
# net's resistors, and the driver-to-sink resistance is the worst sink's path from the driver.
def read_spef(path, nets):
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    found = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * units[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, key(index))
                if name in nets:
                    current = {"cap": float(total) * cap_unit, "resistors": [], "driver": None, "sinks": []}
                    found[name] = current
                    section = "conn"
                else:
                    section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = key(fields[1])
                elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    section = None
            elif section is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                kind, pin, direction = line.split()[:3]
                if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
                    current["driver"] = pin
                else:
                    current["sinks"].append(pin)
            elif section == "res":
                fields = line.split()
                if len(fields) < 4:
                    fail(f"unreadable resistor line in {path}: {line.strip()}")
                current["resistors"].append((fields[1], fields[2], float(fields[3]) * res_unit))
    if cap_unit is None or res_unit is None:
        fail(f"{path} states no capacitance or resistance unit")
    missing = [nets[name]["name"] for name in nets if name not in found]
    if missing:
        fail(f"{len(missing)} nets are not in {path}, for example {missing[0]}")
    for name, extracted in found.items():
        graph = {}
        for first, second, ohm in extracted["resistors"]:
            graph.setdefault(first, []).append((second, ohm))
            graph.setdefault(second, []).append((first, ohm))
        distance = {}
        queue = [(0.0, extracted["driver"])]
        while queue:
            ohm, node = heapq.heappop(queue)
            if node in distance:
                continue
            distance[node] = ohm
            for other, step in graph.get(node, []):
                if other not in distance:
                    heapq.heappush(queue, (ohm + step, other))
        reached = [distance[sink] for sink in extracted["sinks"] if sink in distance]
        net = nets[name]
        net["cap"] = extracted["cap"]
        net["res"] = sum(ohm for _, _, ohm in extracted["resistors"])
        net["sink_res"] = max(reached) if reached else float("nan")


# FIT
# Each net's resistor sum less its vias, and its total capacitance, are fitted against its routed length per layer
# over every long net at once. On a two-pin net the resistor sum is the driver-to-sink resistance. The fit is
# non-negative least squares, solved exactly by trying every set of free terms (at most eight, so 255 sets) on the
# normal equations and keeping the best solution with no negative figure.
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nnls(samples, terms, target, fixed):
    gram = {(a, b): 0.0 for a in terms for b in terms}
    right = {a: 0.0 for a in terms}
    total = 0.0
    for net in samples:
        value = target(net) - sum(figure * net["terms"][term] for term, figure in fixed.items())
        total += value * value
        for a in terms:
            right[a] += net["terms"][a] * value
            for b in terms:
                gram[a, b] += net["terms"][a] * net["terms"][b]
    best = None
    for count in range(len(terms), 0, -1):
        for subset in itertools.combinations(terms, count):
            figures = solve([[gram[a, b] for b in subset] for a in subset], [right[a] for a in subset])
            if figures is None or min(figures) < 0:
                continue
            chosen = dict(zip(subset, figures))
            residual = total - 2 * sum(chosen[a] * right[a] for a in subset) + sum(
                chosen[a] * chosen[b] * gram[a, b] for a in subset for b in subset)
            if best is None or residual < best[0] - 1e-9:
                best = (residual, chosen)
    return {term: best[1].get(term, 0.0) if best else 0.0 for term in terms}


def wire_res(net):
    return net["res"] - net["via_ohm"]


def fit_figures(samples, terms, fixed_res=None, fixed_cap=None):
    resistance = nnls(samples, terms, wire_res, fixed_res or {})
    capacitance = nnls(samples, terms, lambda net: net["cap"], fixed_cap or {})
    return resistance, capacitance


def read_platform(path):
    platform = {}
    with open(path) as stream:
        stream.readline()
        for line in stream:
            layer, resistance, capacitance = line.split()
            platform[layer] = (float(resistance), float(capacitance))
    for layer in LAYERS:
        if layer not in platform:
            fail(f"no platform figure for {layer} in {path}")
    return platform


def main(arguments):
    if len(arguments) != 7:
        fail("usage: wire_correlation.py nets.tsv SPEF platform.tsv wire_rc.tcl table.csv command ODB")
    nets_path, spef_path, platform_path, table_path, csv_path, command, odb = arguments
    nets = read_nets(nets_path)
    read_spef(spef_path, nets)
    platform = read_platform(platform_path)
    samples = list(nets.values())
    present = [term for term in TERMS if sum(net["terms"][term] for net in samples) > 0]

    # ALL LONG NETS
    resistance, capacitance = fit_figures(samples, present)
    halves = [fit_figures(samples[start::2], present) for start in (0, 1)]
    accepted = {}
    for term in TERMS:
        length = sum(net["terms"][term] for net in samples)
        count = sum(1 for net in samples if net["terms"][term] >= 1.0)
        spreads = []
        for index, figures in enumerate((resistance, capacitance)):
            values = [half[index].get(term, 0.0) for half in halves]
            figure = figures.get(term, 0.0)
            spreads.append((max(values) - min(values)) / figure if figure > 0 else float("inf"))
        enough = length >= MIN_LENGTH and count >= MIN_NETS
        accepted[term] = (enough and spreads[0] <= MAX_SPREAD, enough and spreads[1] <= MAX_SPREAD, length, count,
                          spreads[0], spreads[1])

    # BY CLASS
    # A class fits only the layers that carry at least 5% of its length on at least five nets; its other layers
    # are held at the figures of all long nets.
    rows = []
    for net_class in CLASSES + ["all"]:
        members = [net for net in samples if net_class == "all" or net["class"] == net_class]
        if not members:
            continue
        class_length = sum(net["total"] for net in members)
        if net_class == "all":
            free = present
            class_res, class_cap = resistance, capacitance
        else:
            free = [term for term in present
                    if sum(net["terms"][term] for net in members) >= 0.05 * class_length
                    and sum(1 for net in members if net["terms"][term] >= 1.0) >= 5]
            held = [term for term in present if term not in free]
            class_res, class_cap = fit_figures(members, free, {t: resistance[t] for t in held},
                                               {t: capacitance[t] for t in held}) if free else ({}, {})
        if net_class == "all":
            for term in TERMS:
                if term not in present:
                    layer = term.split("_")[0]
                    rows.append([term, net_class, 0, 0.0, "", "", 0, "", "", platform[layer][0], platform[layer][1]])
        for term in free:
            layer = term.split("_")[0]
            single = [net for net in members if net["terms"][term] > 0.9 * net["total"]]
            single_res = sorted(wire_res(net) / net["total"] for net in single)
            single_cap = sorted(net["cap"] / net["total"] for net in single)
            rows.append([term, net_class, sum(1 for net in members if net["terms"][term] >= 1.0),
                         sum(net["terms"][term] for net in members), class_res[term], class_cap[term],
                         len(single), single_res[len(single) // 2] if single else "",
                         single_cap[len(single) // 2] if single else "", platform[layer][0], platform[layer][1]])
        # Whole nets, vias included, as a placement estimate sees them.
        rows.append(["effective", net_class, len(members), class_length,
                     sum(net["res"] for net in members) / class_length,
                     sum(net["cap"] for net in members) / class_length, "", "", "", "", ""])

    # TABLE
    chosen = {}
    notes = {}
    for layer in LAYERS:
        term = "M7_slice" if layer == "M7" else layer
        ok_res, ok_cap, length, count, spread_res, spread_cap = accepted[term]
        chosen[layer] = (resistance[term] if ok_res else platform[layer][0],
                         capacitance[term] if ok_cap else platform[layer][1])
        kept = [name for name, ok in (("resistance", ok_res), ("capacitance", ok_cap)) if not ok]
        if kept:
            notes[layer] = f"{layer} keeps the platform's {' and '.join(kept)}: {length:.0f} um on {count} long nets"
            if length > 0:
                notes[layer] += f", fits of the two halves {spread_res:.0%} (R) and {spread_cap:.0%} (C) apart"
    effective = {row[1]: row for row in rows if row[0] == "effective"}
    tree = [net for net in samples if net["class"] in ("trunk", "riser")]
    tree_length = sum(net["total"] for net in tree)
    signal = [net for net in samples if net["type"] != "CLOCK"]
    signal_length = sum(net["total"] for net in signal)
    if not tree or not signal:
        fail("no designed clock tree net or no signal net among the long nets")
    clock_res = sum(net["res"] for net in tree) / tree_length
    clock_cap = sum(net["cap"] for net in tree) / tree_length
    signal_res = sum(net["res"] for net in signal) / signal_length
    signal_cap = sum(net["cap"] for net in signal) / signal_length
    channel = accepted["M7_channel"]

    with open(table_path, "w") as out:
        out.write(f"# Generated by {command} from {odb} and {spef_path}; do not edit.\n")
        out.write("\n# LAYERS\n")
        comment(out, "Fitted on the routed top's nets longer than 50 um against sign-off's extraction, in kohm/um and "
                "fF/um. Vias keep the platform's per-cut figures, which are the ones sign-off extracts with.")
        for layer in LAYERS:
            if layer in notes:
                comment(out, f"{notes[layer]}.")
            if layer == "M7":
                comment(out, f"M7 is the figure over the slices, which hold {accepted['M7_slice'][2]:.0f} of the "
                        f"{accepted['M7_slice'][2] + channel[2]:.0f} um of long M7 wire. M7 in the channels fits "
                        f"{resistance['M7_channel']:.2f} ohm/um and {capacitance['M7_channel']:.3f} fF/um.")
                spread = sorted(net["cap"] / net["total"] for net in samples
                                if net["terms"]["M7_slice"] > 0.9 * net["total"])
                if spread:
                    comment(out, f"Note that the {len(spread)} nets that run over 90% on M7 over a slice extract at "
                            f"{spread[0]:.3f} to {spread[-1]:.3f} fF/um (median {spread[len(spread) // 2]:.3f}), "
                            "by their coupling to the wires beside them, so the most coupled of them are estimated low.")
            res, cap = chosen[layer]
            out.write(f"set_layer_rc -layer {layer} -resistance {res / 1000:.5E} -capacitance {cap:.5E}\n")
        out.write("\n# PLACEMENT ESTIMATES\n")
        comment(out, f"Whole long nets with their vias: the signal nets ({len(signal)} nets, {signal_length:.0f} um) "
                f"and the designed clock tree, trunk and risers ({len(tree)} nets, {tree_length:.0f} um).")
        out.write(f"set_wire_rc -signal -resistance {signal_res / 1000:.5E} -capacitance {signal_cap:.5E}\n")
        out.write(f"set_wire_rc -clock -resistance {clock_res / 1000:.5E} -capacitance {clock_cap:.5E}\n")

    with open(csv_path, "w") as out:
        out.write(f"# Generated by {command} from {odb} and {spef_path}; ohm/um and fF/um\n")
        out.write("layer,class,nets,length_um,fitted_r,fitted_c,single_layer_nets,single_layer_r,single_layer_c,"
                  "platform_r,platform_c\n")
        for row in rows:
            out.write(",".join((f"{value:.0f}" if abs(value) >= 1000 else f"{value:.4g}") if isinstance(value, float)
                               else str(value) for value in row) + "\n")

    for net_class in CLASSES:
        members = [net for net in samples if net["class"] == net_class]
        print(f"class {net_class}: {len(members)} nets, {sum(n['total'] for n in members):.0f} um")
    for term in TERMS:
        ok_res, ok_cap, length, count, spread_res, spread_cap = accepted[term]
        print(f"{term}: R {resistance.get(term, 0):.2f} ohm/um ({spread_res:.1%}, {'used' if ok_res else 'not used'}),"
              f" C {capacitance.get(term, 0):.4f} fF/um ({spread_cap:.1%}, {'used' if ok_cap else 'not used'}),"
              f" {length:.0f} um on {count} nets")
    print(f"signal {signal_res:.2f} ohm/um {signal_cap:.4f} fF/um, clock tree {clock_res:.2f} ohm/um "
          f"{clock_cap:.4f} fF/um")
    print(f"wrote {table_path} and {csv_path}")


if __name__ == "__main__":
    main(sys.argv[1:])
