import re

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"TIE(HI|LO)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        text = open(path).read()
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            pins[master] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[master][pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
    return pins


def section(text, name):
    match = re.search(r"^%s .*?;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section in the DEF" % name)
    return match.group(1)


# components by name and the instance pins and ports of every net, names as the DEF writes them
def read_def(text):
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    nets = {}
    for entry in ("\n" + section(text, "NETS")).split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        head = re.split(r"\s\+\s|;", entry, 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, nets


# A spare is known by its connections and never by its name, because a fix
# keeps the name of a spare that it connects.
def spare_cells(components, nets, pins, macros):
    on_pin = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            on_pin[inst, pin] = net

    def master_pins(inst):
        master = components[inst]
        if master not in pins:
            raise ValueError("no LEF pins for %s of %s" % (master, inst))
        return pins[master].items()

    tie_nets = set()
    ties = []
    for inst, master in components.items():
        if TIE.match(master):
            ties.append(inst)
            for pin, (direction, use) in master_pins(inst):
                if direction == "OUTPUT" and (inst, pin) in on_pin:
                    tie_nets.add(on_pin[inst, pin])

    spares = set()
    for inst, master in components.items():
        if PHYSICAL.match(master) or TIE.match(master) or master in macros:
            continue
        unused = True
        for pin, (direction, use) in master_pins(inst):
            net = on_pin.get((inst, pin))
            if use in ("POWER", "GROUND") or (use == "CLOCK" and direction == "INPUT"):
                continue
            if direction == "INPUT" and net not in tie_nets:
                unused = False
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                unused = False
            if not unused:
                break
        if unused:
            spares.add(inst)

    for inst in ties:
        loads = [end for pin, (direction, use) in master_pins(inst) if direction == "OUTPUT"
                 for end in nets.get(on_pin.get((inst, pin)), ()) if end[0] != inst]
        if loads and all(end[0] in spares for end in loads):
            spares.add(inst)
    return spares
