import os
import re
import sys

import spare_cells

DBU = 1000
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_OBSTRUCTIONS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
MODES = {
    "func": {"core_clk": 1000, "cfg_clk": 5000, "test_mode": 0, "scan_en": 0, "mbist_en": 0},
    "mbist": {"core_clk": 1000, "cfg_clk": 5000, "test_mode": 0, "scan_en": 0, "mbist_en": 1},
    "shift": {"core_clk": 10000, "cfg_clk": 10000, "test_mode": 1, "scan_en": 1, "mbist_en": 0},
}
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")

failures = []


def fail(text):
    failures.append(text)
    print("  fail " + text)


def section(text, name):
    match = re.search(r"^%s .*?;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL handoff views: no %s section in the DEF" % name)
    return match.group(1)


def bits(names):
    buses = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        buses.setdefault(match.group(1) if match else name, []).append(int(match.group(2)) if match else None)
    words = []
    for bus, indices in sorted(buses.items()):
        if indices == [None]:
            words.append(bus)
            continue
        runs = []
        for index in sorted(indices):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words.append("%s[%s]" % (bus, ",".join(str(a) if a == b else "%d:%d" % (b, a) for a, b in runs)))
    return ", ".join(words)


def rect_text(rect):
    return "(%.3f %.3f) (%.3f %.3f)" % tuple(value / DBU for value in rect)


# routed DEF: die, signal pins and the supply straps on M8 and M9
# the constraint set and its functional core period: release 1.0's unless given
def_path, handoff = sys.argv[1], sys.argv[2]
sdc_set = sys.argv[3] if len(sys.argv) > 3 else "imr"
if len(sys.argv) > 4:
    for mode in ("func", "mbist"):
        MODES[mode]["core_clk"] = int(sys.argv[4])
# a set that flops mbist_en at the pin times it in func and mbist instead of holding it
set_source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "%s_func.sdc" % sdc_set)
if os.path.isfile(set_source) and re.search(r"^set imr_mbist_en_timed 1$", open(set_source).read(), re.M):
    for mode in ("func", "mbist"):
        MODES[mode]["mbist_en"] = None
views = ["imr.gds", "imr.lef", "imr_ss.lib", "imr_ff.lib", "imr.v", "imr_ss.spef", "imr_ff.spef", "spef.txt"] + \
    ["%s_%s.sdc" % (sdc_set, mode) for mode in MODES]
missing = [view for view in views if not os.path.isfile(os.path.join(handoff, view))]
if missing or not os.path.isfile(def_path):
    print("FAIL handoff views: missing %s" % ", ".join(missing + ([def_path] if not os.path.isfile(def_path) else [])))
    sys.exit(1)
def_text = open(def_path).read()
die = tuple(int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text, re.M).groups())
def_pins = {}
for entry in ("\n" + section(def_text, "PINS")).split("\n    - ")[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
    x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry).groups())
    shapes = set()
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes.add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    def_pins[name] = (direction, shapes)
def_straps = {}
for entry in ("\n" + section(def_text, "SPECIALNETS")).split("\n    - ")[1:]:
    net = entry.split()[0]
    straps = set()
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(M[89]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry):
        half = int(width) // 2
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if x0 == x1:
            straps.add((layer, x0 - half, y0, x1 + half, y1))
        else:
            straps.add((layer, x0, y0 - half, x1, y1 + half))
    def_straps[net] = straps
layers = sorted({shape[0] for _, shapes in def_pins.values() for shape in shapes})
print("read %s: %d signal pins on %s, die %s" % (def_path, len(def_pins), ", ".join(layers), rect_text(die)))
for net in ("VDD", "VSS"):
    counts = {layer: sum(1 for strap in def_straps.get(net, ()) if strap[0] == layer) for layer in sorted(SUPPLY_LAYERS)}
    print("  %s straps in the DEF: %s" % (net, ", ".join("%d on %s" % (count, layer) for layer, count in counts.items())))
    if not all(counts.values()):
        fail("%s has no strap on M8 or M9 in the DEF" % net)


# abstract: outline, every signal pin as in the DEF, the straps as supply pins, obstructions
lef_path = os.path.join(handoff, "imr.lef")
lef_text = open(lef_path).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
if not size or (round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)) != die[2:]:
    fail("the abstract's SIZE is not the die of the DEF")
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef_text, re.S | re.M):
    shapes = set()
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.add((layer,) + tuple(round(float(value) * DBU) for value in words[1:5]))
    direction = re.search(r"DIRECTION (\w+)", body)
    use = re.search(r"USE (\w+)", body)
    lef_pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
signals = {name: pin for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
print("read %s: %d signal pins, %d supply pins" % (lef_path, len(signals), len(lef_pins) - len(signals)))
for name in sorted(set(def_pins) - set(signals)):
    fail("pin %s of the DEF is missing from the abstract" % name)
for name in sorted(set(signals) - set(def_pins)):
    fail("pin %s of the abstract is not in the DEF" % name)
mismatched = [name for name in sorted(set(def_pins) & set(signals))
              if def_pins[name][0] != signals[name][0] or def_pins[name][1] != signals[name][2]]
for name in mismatched[:5]:
    fail("pin %s differs: DEF %s %s, abstract %s %s" % (
        name, def_pins[name][0], sorted(def_pins[name][1]), signals[name][0], sorted(signals[name][2])))
if len(mismatched) > 5:
    fail("%d more pins differ in direction, layer or shape" % (len(mismatched) - 5))
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef_pins.get(net)
    if not pin or pin[1] != use:
        fail("no %s pin with USE %s in the abstract" % (net, use))
        continue
    layers = {shape[0] for shape in pin[2]}
    if layers != SUPPLY_LAYERS:
        fail("%s pin on %s, not on M8 and M9 alone" % (net, ", ".join(sorted(layers))))
    if pin[2] != def_straps.get(net):
        fail("%s pin shapes differ from the DEF's M8 and M9 straps (%d against %d)" % (
            net, len(pin[2]), len(def_straps.get(net, ()))))
    else:
        print("  %s pin: %d straps on M8 and M9, as in the DEF" % (net, len(pin[2])))
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", lef_text, re.S | re.M)
covered = set()
obstructed = set()
if obstruction:
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructed.add(layer)
        elif words[:1] == ["RECT"] and tuple(round(float(value) * DBU) for value in words[1:5]) == die:
            covered.add(layer)
for layer in sorted(SIGNAL_OBSTRUCTIONS - covered):
    fail("%s is not obstructed over the whole die" % layer)
for layer in sorted(obstructed & SUPPLY_LAYERS):
    fail("%s is obstructed, so the chip's grid cannot reach the straps" % layer)
print("  obstructions on %s" % ", ".join(sorted(obstructed)))


# timing models: one cell with the DEF's pins, at two different corners
def groups(text, keyword):
    for match in re.finditer(r'\b%s\("?([^")]*)"?\) \{' % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


models = {}
for corner, (voltage, temperature) in CORNERS.items():
    path = os.path.join(handoff, "imr_%s.lib" % corner)
    text = open(path).read()
    arcs = {}
    directions = {}
    tree = {}
    for name, body in groups(text, "pin"):
        directions[name] = re.search(r"direction : (\w+);", body).group(1)
        arcs[name] = set()
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin : "(\w+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            arcs[name].add((related.group(1) if related else name, kind))
            if kind == "max_clock_tree_path":
                tree[name] = float(re.search(r'cell_rise\(\w+\) \{\s*values\("([\d.]+)', timing).group(1))
    nominal = (float(re.search(r"nom_voltage : ([\d.]+);", text).group(1)),
               float(re.search(r"nom_temperature : ([\d.-]+);", text).group(1)))
    models[corner] = (arcs, tree)
    print("read %s: %d pins, %.2f V, %.0f C, %d timing arcs, clock tree at zero slew %s" % (
        path, len(arcs), nominal[0], nominal[1], sum(len(arc) for arc in arcs.values()),
        ", ".join("%s %.1f ps" % item for item in sorted(tree.items()))))
    if nominal != (voltage, temperature):
        fail("imr_%s.lib is at %.2f V and %.0f C, not %.2f V and %.0f C" % ((corner,) + nominal + (voltage, temperature)))
    if set(arcs) != set(def_pins):
        fail("imr_%s.lib has %d pins that the DEF lacks and lacks %d of the DEF's" % (
            corner, len(set(arcs) - set(def_pins)), len(set(def_pins) - set(arcs))))
    wrong = sorted(name for name in arcs if name in def_pins and directions[name] != def_pins[name][0].lower())
    if wrong:
        fail("imr_%s.lib gives %d pins another direction than the DEF, %s first" % (corner, len(wrong), wrong[0]))
(slow_arcs, slow_tree), (fast_arcs, fast_tree) = models["ss"], models["ff"]
if slow_arcs != fast_arcs:
    fail("the two corners have different timing arcs")
timed = {pin for name, pin_arcs in slow_arcs.items() if pin_arcs for pin in [name] + [arc[0] for arc in pin_arcs]}
untimed = [name for name in slow_arcs if name not in timed]
print("  ports in no arc: %s" % (bits(untimed) or "none"))
for clock in ("core_clk", "cfg_clk"):
    if clock not in slow_tree or clock not in fast_tree:
        fail("no clock tree path for %s in both models" % clock)
    elif not slow_tree[clock] > fast_tree[clock]:
        fail("the clock tree of %s is not slower at SS (%.1f ps) than at FF (%.1f ps)" % (
            clock, slow_tree[clock], fast_tree[clock]))


# netlist: the same ports as the DEF
netlist_path = os.path.join(handoff, "imr.v")
ports = {}
with open(netlist_path) as netlist:
    header = ""
    for line in netlist:
        header += line
        if re.match(r"\s*wire\b", line) or re.match(r"\s*\w+ \S+ \($", line):
            break
module = re.search(r"module (\w+)", header).group(1)
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", header, re.M):
    if msb:
        for bit in range(int(lsb), int(msb) + 1):
            ports["%s[%d]" % (name, bit)] = direction.upper()
    else:
        ports[name] = direction.upper()
print("read %s: module %s, %d ports" % (netlist_path, module, len(ports)))
if module != "imr_top":
    fail("the netlist's module is %s" % module)
if ports != {name: pin[0] for name, pin in def_pins.items()}:
    fail("the netlist's ports differ from the DEF's pins")


# netlist: the DEF's standard cells, taps, fill and decap aside, with the spares counted by their connections
flow_home = os.environ.get("FLOW_HOME", "")
cell_lefs = [os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
missing = [path for path in cell_lefs if not os.path.isfile(path)]
if missing:
    print("FAIL handoff views: no cell LEF %s (FLOW_HOME names the flow)" % ", ".join(missing))
    sys.exit(1)
try:
    components, nets = spare_cells.read_def(def_text)
    spares = spare_cells.spare_cells(components, nets, spare_cells.read_pins(cell_lefs), MACROS)
except ValueError as error:
    print("FAIL handoff views: %s" % error)
    sys.exit(1)
def_cells = {spare_cells.unescape(name): master for name, master in components.items()
             if master not in MACROS and not spare_cells.PHYSICAL.match(master)}
netlist_cells = {}
for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(netlist_path).read(), re.M):
    if master != "module" and master not in MACROS and not spare_cells.PHYSICAL.match(master):
        netlist_cells[name.lstrip("\\")] = master
print("  %d standard cells in the DEF, %d in the netlist, %d of them spares (every input but the clock on a tie cell, no load on any output)" % (
    len(def_cells), len(netlist_cells), len(spares)))
absent = sorted(set(def_cells) - set(netlist_cells))
if absent:
    fail("%d cells of the DEF are missing from the netlist, %s first" % (len(absent), absent[0]))
extra = sorted(set(netlist_cells) - set(def_cells))
if extra:
    fail("%d cells of the netlist are not in the DEF, %s first" % (len(extra), extra[0]))
changed = sorted(name for name in set(def_cells) & set(netlist_cells) if def_cells[name] != netlist_cells[name])
if changed:
    fail("%d cells have another master in the netlist than in the DEF, %s first (%s against %s)" % (
        len(changed), changed[0], netlist_cells[changed[0]], def_cells[changed[0]]))


# parasitics: one file a corner, for the DEF's design and ports
for corner in CORNERS:
    path = os.path.join(handoff, "imr_%s.spef" % corner)
    spef_ports = set()
    design = None
    with open(path) as spef:
        in_ports = False
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                break
            elif in_ports and line.strip():
                spef_ports.add(line.split()[0])
    print("read %s: design %s, %d ports" % (path, design, len(spef_ports)))
    if design != "imr_top" or spef_ports != set(def_pins):
        fail("imr_%s.spef is not the parasitics of imr_top with the DEF's pins" % corner)
for line in open(os.path.join(handoff, "spef.txt")):
    print("  " + line.strip())


# constraints: each mode's clocks and held pins
for mode, expected in MODES.items():
    path = os.path.join(handoff, "%s_%s.sdc" % (sdc_set, mode))
    text = open(path).read()
    found = {}
    for clock in ("core_clk", "cfg_clk"):
        match = re.search(r"create_clock -name %s -period ([\d.]+)" % clock, text)
        found[clock] = round(float(match.group(1))) if match else None
    for port in ("test_mode", "scan_en", "mbist_en"):
        match = re.search(r"set_case_analysis (\d) \[get_ports \{%s\}\]" % port, text)
        found[port] = int(match.group(1)) if match else None
    print("read %s: %s" % (path, ", ".join("%s %s" % item for item in found.items())))
    if found != expected:
        fail("%s_%s.sdc does not hold the mode's clocks and pins" % (sdc_set, mode))


# layout: the top cell, and the macros as the empty cells that the chip fills
import klayout.db

gds_path = os.path.join(handoff, "imr.gds")
layout = klayout.db.Layout()
layout.read(gds_path)
top = layout.top_cells()
names = [cell.name for cell in top]
print("read %s: top cell %s" % (gds_path, ", ".join(names)))
if names != ["imr_top"]:
    fail("the GDS has the top cells %s, not imr_top alone" % names)
else:
    box = top[0].bbox()
    outline = (box.left, box.bottom, box.right, box.top)
    print("  extent %s" % rect_text(tuple(round(value * layout.dbu * DBU) for value in outline)))
for macro in MACROS:
    cell = layout.cell(macro)
    if cell is None:
        fail("the GDS has no cell %s" % macro)
    else:
        print("  %s: %s" % (macro, "empty" if cell.bbox().empty() else "with shapes"))

if failures:
    print("FAIL handoff views: %d faults" % len(failures))
    sys.exit(1)
print("PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with %s" % def_path)
