#!/usr/bin/env python3
"""Compare two SPEF files net by net, and place each differing net against the ECO nets."""
import argparse
import math
import re
import sys
from collections import defaultdict

ECO_NETS = ["eco_mbist_stop_read_d", "eco_mbist_stop_read_tpl_d", "_059188_", "_057621_", "net7463"]

# largest spacing with a coupling term in the kit's extraction rules is 0.24 um on M1 to M7
COUPLING_REACH_UM = 0.3
BINS_UM = [0.0, COUPLING_REACH_UM, 1.0, 5.0, 20.0, 50.0]


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.total = {}
        self.ground = {}
        self.coupling = {}
        self.resistors = {}
        self.pins = {}
        self.listing = {}
        self.read()
        self.resolve()

    def fail(self, number, line, why):
        raise ParseError(f"{self.path} line {number}: {why}: {line.strip()[:100]}")

    def read(self):
        section = None
        net = None
        couplings = None
        ground = 0.0
        resistors = None
        body = []
        token = re.compile(r"\*\d+")
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                    continue
                if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    continue
                if head == "*D_NET":
                    if net is not None:
                        self.fail(number, line, "net not closed by *END")
                    if len(words) != 3:
                        self.fail(number, line, "bad *D_NET line")
                    net = words[1]
                    try:
                        self.total[net] = float(words[2])
                    except ValueError:
                        self.fail(number, line, "bad total capacitance")
                    couplings = defaultdict(float)
                    ground = 0.0
                    resistors = []
                    body = [words[2]]
                    section = "net"
                    continue
                if head == "*END":
                    if net is None:
                        self.fail(number, line, "*END outside a net")
                    self.coupling[net] = couplings
                    self.ground[net] = ground
                    self.resistors[net] = sorted(resistors)
                    self.listing[net] = hash(token.sub(lambda match: self.names.get(match[0], match[0]), "\n".join(body)))
                    net = None
                    section = "after"
                    continue
                if section == "names":
                    if len(words) != 2 or not re.fullmatch(r"\*\d+", head):
                        if head.startswith("*") and not head[1:2].isdigit():
                            section = None
                        else:
                            self.fail(number, line, "bad name map entry")
                    else:
                        self.names[head] = plain(words[1])
                    continue
                if net is not None:
                    body.append(line.strip())
                if section == "net":
                    if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        section = "net" + head[1:].lower()
                        continue
                    self.fail(number, line, "unexpected line in a net")
                if section == "netconn":
                    if head in ("*CAP", "*RES"):
                        section = "net" + head[1:].lower()
                        continue
                    if head == "*I":
                        if len(words) < 3 or ":" not in words[1]:
                            self.fail(number, line, "bad *I entry")
                        self.pins[words[1]] = net
                    elif head != "*P":
                        self.fail(number, line, "unexpected line in *CONN")
                    continue
                if section == "netcap":
                    if head == "*RES":
                        section = "netres"
                        continue
                    try:
                        if len(words) == 3:
                            ground += float(words[2])
                        elif len(words) == 4:
                            couplings[words[2]] += float(words[3])
                        else:
                            self.fail(number, line, "bad capacitor")
                    except ValueError:
                        self.fail(number, line, "bad capacitance value")
                    continue
                if section == "netres":
                    if len(words) != 4:
                        self.fail(number, line, "bad resistor")
                    try:
                        resistors.append(float(words[3]))
                    except ValueError:
                        self.fail(number, line, "bad resistance value")
                    continue
                if section == "ports" or section in (None, "after") and head.startswith("*"):
                    continue
                self.fail(number, line, "unexpected line")
        if net is not None:
            raise ParseError(f"{self.path}: the last net is not closed by *END")
        if not self.names or not self.total:
            raise ParseError(f"{self.path}: no name map or no *D_NET")

    def name_of(self, token):
        name = self.names.get(token) if token.startswith("*") else plain(token)
        if name is None:
            raise ParseError(f"{self.path}: {token} is not in the name map")
        return name

    def resolve(self):
        # a coupling node is a node of another net, or the pin of an instance on it
        named = {}
        for net in self.total:
            named[net] = self.name_of(net)
        for key in ("total", "ground", "resistors", "listing"):
            table = getattr(self, key)
            setattr(self, key, {named[net]: value for net, value in table.items()})
        coupling = {}
        for net, nodes in self.coupling.items():
            other = defaultdict(float)
            for node, value in nodes.items():
                owner = node.split(":")[0]
                if owner in named:
                    other[named[owner]] += value
                elif not owner.startswith("*"):
                    other[plain(owner)] += value
                elif node in self.pins:
                    other[named[self.pins[node]]] += value
                else:
                    other[self.name_of(owner) + "/?"] += value
            coupling[named[net]] = dict(other)
        self.coupling = coupling


def differences(first, second, tolerance):
    def same(a, b):
        return abs(a - b) <= tolerance * max(abs(a), abs(b))

    rows = {}
    for net in sorted(set(first.total) & set(second.total)):
        kinds = []
        if not same(first.total[net], second.total[net]):
            kinds.append("total")
        if not same(first.ground[net], second.ground[net]):
            kinds.append("ground")
        one, two = first.coupling[net], second.coupling[net]
        if set(one) != set(two) or any(not same(one[other], two[other]) for other in one):
            kinds.append("coupling")
        r1, r2 = first.resistors[net], second.resistors[net]
        if len(r1) != len(r2) or any(not same(a, b) for a, b in zip(r1, r2)):
            kinds.append("resistance")
        if not kinds and first.listing[net] != second.listing[net]:
            kinds.append("listing")
        if kinds:
            rows[net] = kinds
    return rows


# layout

def read_lef_vias(path):
    vias = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer and layer.startswith("M"):
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                vias[name].append((layer, x1, y1, x2, y2))
    return vias


def layer_widths(path):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


class Layout:
    def __init__(self, path, vias, widths):
        self.path = path
        self.vias = dict(vias)
        self.widths = widths
        self.rules = {}
        self.shapes = {}
        self.gcell = (570, 570)
        self.unknown_vias = set()
        self.read()

    def read(self):
        section = None
        statement = []
        via_name = None
        rule = None
        with open(self.path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS") and text.split()[3] != "1000":
                    raise ParseError(f"{self.path}: {text}, where widths and vias are read in nm")
                if text.startswith("GCELLGRID"):
                    words = text.split()
                    step = int(words[6])
                    self.gcell = (step, self.gcell[1]) if words[1] == "X" else (self.gcell[0], step)
                    continue
                if text.startswith("VIAS "):
                    section = "vias"
                    continue
                if text.startswith("NONDEFAULTRULES "):
                    section = "rules"
                    continue
                if text.startswith("NETS "):
                    section = "nets"
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section == "vias":
                    if text.startswith("- "):
                        via_name = text.split()[1]
                        self.vias[via_name] = []
                    for layer, x1, y1, x2, y2 in re.findall(r"RECT (M\d+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
                        self.vias[via_name].append((layer, int(x1), int(y1), int(x2), int(y2)))
                elif section == "rules":
                    if text.startswith("- "):
                        rule = text.split()[1]
                        self.rules[rule] = {}
                    match = re.match(r"\+ LAYER (\S+) WIDTH (\d+)", text)
                    if match and rule:
                        self.rules[rule][match[1]] = int(match[2])
                elif section == "nets" and text:
                    if text.startswith("- "):
                        statement = [text]
                    else:
                        statement.append(text)
                    if text.endswith(";"):
                        self.add_net(" ".join(statement))
                        statement = []
        if not self.shapes:
            raise ParseError(f"{self.path}: no routed net")

    def add_net(self, body):
        words = body.split(None, 2)
        if len(words) < 2:
            raise ParseError(f"{self.path}: bad net {body[:80]}")
        name = plain(words[1])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        widths = dict(self.widths)
        if rule:
            widths.update(self.rules.get(rule[1], {}))
        shapes = []
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", body)[1:]:
            tokens = part.split(" + ")[0].replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            half = widths.get(layer, 0) // 2
            last = None
            previous = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                    continue
                if token in ("TAPER", "RECT", "VIRTUAL"):
                    previous = token
                    index += 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if previous == "RECT":
                        if last is None or len(values) != 4:
                            raise ParseError(f"{self.path}: bad RECT in net {name}")
                        dx1, dy1, dx2, dy2 = (int(value) for value in values)
                        shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                        previous = None
                        continue
                    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                        raise ParseError(f"{self.path}: bad point in net {name}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = half if len(values) == 2 else int(values[2])
                    if last is not None and previous != "VIRTUAL":
                        x1, x2 = sorted((last[0], x))
                        y1, y2 = sorted((last[1], y))
                        if y1 == y2:
                            shapes.append((layer, x1 - extension, y1 - half, x2 + extension, y2 + half))
                        else:
                            shapes.append((layer, x1 - half, y1 - extension, x2 + half, y2 + extension))
                    last = (x, y)
                    previous = None
                    continue
                if last is None:
                    raise ParseError(f"{self.path}: via {token} before a point in net {name}")
                if token not in self.vias:
                    self.unknown_vias.add(token)
                for via_layer, x1, y1, x2, y2 in self.vias.get(token, []):
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index += 1
        if shapes:
            self.shapes.setdefault(name, []).extend(shapes)


def metal(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 99


def distances(shapes, others):
    """Least plan distance in DEF units on the same layer, on the same or a next layer, and on any layer."""
    same = next_layer = any_layer = math.inf
    for layer, x1, y1, x2, y2 in shapes:
        level = metal(layer)
        for other_layer, u1, v1, u2, v2 in others:
            dx = max(0, u1 - x2, x1 - u2)
            dy = max(0, v1 - y2, y1 - v2)
            if dx > any_layer and dy > any_layer:
                continue
            distance = math.hypot(dx, dy)
            any_layer = min(any_layer, distance)
            if abs(metal(other_layer) - level) <= 1:
                next_layer = min(next_layer, distance)
                if other_layer == layer:
                    same = min(same, distance)
    return same, next_layer, any_layer


def gcells(shapes, step):
    cells = set()
    for _, x1, y1, x2, y2 in shapes:
        for column in range(x1 // step[0], x2 // step[0] + 1):
            for row in range(y1 // step[1], y2 // step[1] + 1):
                cells.add((column, row))
    return cells


def bounding_box(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def overlaps(box, other, margin=0):
    return box[0] <= other[2] + margin and other[0] <= box[2] + margin and box[1] <= other[3] + margin and other[1] <= box[3] + margin


def main():
    parser = argparse.ArgumentParser(description="net by net differences of two SPEF files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="routed DEF of either extraction")
    parser.add_argument("--lef", help="technology LEF, for layer widths and vias")
    parser.add_argument("--near", nargs="+", default=ECO_NETS, help="nets to measure distances to")
    # sums of six-digit values can differ in the last bit when the lines come in another order
    parser.add_argument("--tolerance", type=float, default=1e-9, help="relative difference taken as equal")
    parser.add_argument("--rows", help="write one row per differing net to this file")
    arguments = parser.parse_args()

    try:
        first = Spef(arguments.first)
        second = Spef(arguments.second)
    except (OSError, ParseError) as error:
        print(f"ERROR cannot read SPEF: {error}", file=sys.stderr)
        return 2

    # net by net
    rows = differences(first, second, arguments.tolerance)
    only_first = sorted(set(first.total) - set(second.total))
    only_second = sorted(set(second.total) - set(first.total))
    print(f"{arguments.first}: {len(first.total)} nets")
    print(f"{arguments.second}: {len(second.total)} nets")
    print(f"only in the first: {len(only_first)} {' '.join(only_first[:10])}")
    print(f"only in the second: {len(only_second)} {' '.join(only_second[:10])}")
    print(f"nets in both that differ: {len(rows)}")
    for kind in ("total", "ground", "coupling", "resistance", "listing"):
        print(f"  {kind}: {sum(kind in kinds for kinds in rows.values())}")
    if rows:
        changes = sorted((abs(second.total[net] - first.total[net]) * 1000, net) for net in rows)
        print(f"  change of total capacitance: largest {changes[-1][0]:.4g} fF ({changes[-1][1]}), "
              f"median {changes[len(changes) // 2][0]:.4g} fF")

    near = set(arguments.near)
    touching = {net for net in rows
                if any(other in near for spef in (first, second) for other in spef.coupling.get(net, {}))}
    print(f"differing nets with a coupling capacitor to {', '.join(sorted(near))}: {len(touching)}")

    # geometry against the ECO nets
    table = []
    if arguments.defs:
        if not arguments.lef:
            print("ERROR --def needs --lef", file=sys.stderr)
            return 2
        try:
            vias = read_lef_vias(arguments.lef)
            widths = layer_widths(arguments.lef)
            layouts = [Layout(path, vias, widths) for path in arguments.defs]
        except (OSError, ParseError, ValueError) as error:
            print(f"ERROR cannot read layout: {error}", file=sys.stderr)
            return 2
        for layout in layouts:
            if layout.unknown_vias:
                print(f"note: {layout.path}: vias without shapes: {' '.join(sorted(layout.unknown_vias))}")
        targets = [shape for layout in layouts for net in near for shape in layout.shapes.get(net, [])]
        missing = [net for net in near if not any(net in layout.shapes for layout in layouts)]
        if missing or not targets:
            print(f"ERROR no wires of {' '.join(missing or sorted(near))} in the DEF files", file=sys.stderr)
            return 2
        region = bounding_box(targets)
        step = layouts[0].gcell
        target_cells = gcells(targets, step)
        print(f"wires of {len(near)} nets: {len(targets)} shapes in "
              f"({region[0] / 1000:.3f}, {region[1] / 1000:.3f}) to ({region[2] / 1000:.3f}, {region[3] / 1000:.3f}) um, "
              f"{len(target_cells)} gcells of {step[0] / 1000:.2f} x {step[1] / 1000:.2f} um")

        # wires of those nets that are in one layout only
        changed = targets
        if len(layouts) == 2:
            sets = [{shape for net in near for shape in layout.shapes.get(net, [])} for layout in layouts]
            changed = sorted(sets[0] ^ sets[1])
            print(f"wires in one layout only: {len(changed)} shapes")

        def place(net, shapes):
            box = bounding_box(shapes)
            if not overlaps(box, region, 50000):
                far = math.hypot(max(0, region[0] - box[2], box[0] - region[2]), max(0, region[1] - box[3], box[1] - region[3]))
                return (math.inf, math.inf, far, math.inf, far, False, False)
            same, next_layer, any_layer = distances(shapes, targets)
            _, changed_next, changed_any = distances(shapes, changed) if changed else (0, math.inf, math.inf)
            shared = bool(gcells(shapes, step) & target_cells)
            return (same, next_layer, any_layer, changed_next, changed_any, shared, overlaps(box, region))

        def shapes_of(net):
            found = []
            for layout in layouts:
                found = layout.shapes.get(net, found)
            return found

        reach = COUPLING_REACH_UM * 1000
        for net in sorted(rows):
            if net not in near and shapes_of(net):
                table.append((net, *place(net, shapes_of(net))))

        # every net within reach of the changed wires, whether it differs or not
        neighbours = {}
        for layout in layouts:
            for net, shapes in layout.shapes.items():
                if net in near or net in neighbours or not overlaps(bounding_box(shapes), region, reach):
                    continue
                _, next_layer, any_layer = distances(shapes, changed)
                if any_layer <= reach:
                    neighbours[net] = next_layer <= reach
        close = {net for net, next_layer in neighbours.items() if next_layer}
        print(f"nets within {COUPLING_REACH_UM} um of the changed wires on the same or a next layer: {len(close)}, "
              f"{len(close & set(rows))} of them differ")
        print(f"nets within {COUPLING_REACH_UM} um of the changed wires on any layer: {len(neighbours)}, "
              f"{len(set(neighbours) & set(rows))} of them differ")

        print(f"differing nets other than those: {len(table)} with wires, "
              f"{len([net for net in rows if net not in near]) - len(table)} without")
        columns = [("same layer", 1), ("same or next layer", 2), ("any layer", 3),
                   ("changed wires, same or next layer", 4), ("changed wires, any layer", 5)]
        print(f"  {'least distance, um':<34}  " + "".join(f"{low:g}-{high:g}".rjust(9) for low, high in zip(BINS_UM, BINS_UM[1:] + [math.inf])))
        for title, index in columns:
            counts = []
            for low, high in zip(BINS_UM, BINS_UM[1:] + [math.inf]):
                counts.append(sum(low < row[index] / 1000 <= high or low == row[index] == 0 for row in table))
            print(f"  {title:<34}  " + "".join(str(count).rjust(9) for count in counts))
        print(f"  sharing a gcell with them: {sum(row[6] for row in table)}")
        print(f"  with a wire inside their bounding box: {sum(row[7] for row in table)}")
        for title, index in columns:
            ordered = sorted(row[index] / 1000 for row in table)
            if ordered:
                print(f"  {title}: smallest {ordered[0]:.3f} um, median {ordered[len(ordered) // 2]:.3f} um, largest {ordered[-1]:.3f} um")

    if arguments.rows:
        placed = {row[0]: row for row in table}
        with open(arguments.rows, "w") as handle:
            handle.write("net\tkinds\ttotal_a_ff\ttotal_b_ff\tsame_layer_um\tnext_layer_um\tany_layer_um"
                         "\tchanged_next_um\tchanged_any_um\tshared_gcell\tin_region\tcoupled\n")
            for net, kinds in sorted(rows.items()):
                row = placed.get(net)
                figures = [f"{value / 1000:.3f}" for value in row[1:6]] + [str(row[6]), str(row[7])] if row else [""] * 7
                handle.write("\t".join([net, ",".join(kinds), f"{first.total[net] * 1000:.4f}", f"{second.total[net] * 1000:.4f}",
                                        *figures, str(net in touching)]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
