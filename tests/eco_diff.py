#!/usr/bin/env python3
"""Compare an ECO's routed DEF with the DEF it started from.

usage: eco_diff.py START.def ECO.def CHANGES.txt

Every cell and connection that differs must be listed in CHANGES.txt, every
listed change must be found, no start cell may move, and only nets whose
connections changed may be routed again. Fill cells (FILLER and DECAP masters)
may be removed and added, but only in the rows of the new cells.
"""
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "cells"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None or not text:
                continue
            if text.startswith("- "):
                statement = [text]
            else:
                statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            if section == "cells":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
                if not match:
                    sys.exit(f"FAIL eco diff: unparsed component in {path}: {' '.join(statement)[:120]}")
                cells[words[1]] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                body = " ".join(statement)
                head = body.split(" + ")[0]
                pins = frozenset(f"{inst}/{pin}" for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                nets[words[1]] = (pins, body[len(head):])
    if not cells or not nets:
        sys.exit(f"FAIL eco diff: no components or nets read from {path}")
    return cells, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])

    expected = set()
    with open(sys.argv[3]) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                expected.add(" ".join(line.split()))
    if not expected:
        sys.exit(f"FAIL eco diff: {sys.argv[3]} lists no change")

    found = set()
    faults = []
    fill_removed = fill_added = 0
    new_rows = set()

    # cells
    for name in sorted(set(start_cells) | set(eco_cells)):
        before = start_cells.get(name)
        after = eco_cells.get(name)
        if before == after:
            continue
        master = (after or before)[0]
        if before and after:
            faults.append(f"cell {unescape(name)} changed: {before} to {after}")
        elif FILL.match(master):
            if before:
                fill_removed += 1
            else:
                fill_added += 1
        elif after:
            found.add(f"cell added {unescape(name)} {master}")
            new_rows.add(after[3])
        else:
            found.add(f"cell removed {unescape(name)} {master}")
    for name in set(start_cells) ^ set(eco_cells):
        cell = start_cells.get(name) or eco_cells.get(name)
        if FILL.match(cell[0]) and cell[3] not in new_rows:
            faults.append(f"fill cell {name} changed in a row without a new cell (y {cell[3]})")

    # connections, by pin
    def pin_nets(nets):
        result = {}
        for net, (pins, _) in nets.items():
            for pin in pins:
                result[unescape(pin)] = unescape(net)
        return result

    start_pins = pin_nets(start_nets)
    eco_pins = pin_nets(eco_nets)
    for pin in sorted(set(start_pins) | set(eco_pins)):
        before = start_pins.get(pin)
        after = eco_pins.get(pin)
        if before == after:
            continue
        if before and after:
            found.add(f"pin moved {pin} {before} -> {after}")
        elif after:
            found.add(f"pin added {pin} {after}")
        else:
            found.add(f"pin removed {pin} {before}")

    # wiring: only nets whose pins changed are routed again
    touched = {unescape(net) for net in set(start_nets) | set(eco_nets)
               if start_nets.get(net, (None,))[0] != eco_nets.get(net, (None,))[0]}
    rerouted = sorted(unescape(net) for net in set(start_nets) & set(eco_nets)
                      if start_nets[net][1] != eco_nets[net][1])
    for net in rerouted:
        if net not in touched:
            faults.append(f"net {net} routed again, but its connections did not change")

    for change in sorted(found - expected):
        faults.append(f"not in the change list: {change}")
    for change in sorted(expected - found):
        faults.append(f"listed but not made: {change}")

    print(f"start {sys.argv[1]}: {len(start_cells)} cells, {len(start_nets)} nets")
    print(f"ECO {sys.argv[2]}: {len(eco_cells)} cells, {len(eco_nets)} nets")
    print(f"changes found: {len(found)} ({len(expected)} listed)")
    for change in sorted(found):
        print(f"  {change}")
    print(f"fill cells: {fill_removed} removed, {fill_added} added, in the rows of the new cells")
    print(f"nets with changed connections: {len(touched)}; nets routed again: {len(rerouted)}")
    for net in rerouted:
        print(f"  {net}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL eco diff: {len(faults)} differences outside the change list")
        sys.exit(1)
    print("PASS eco diff: the ECO layout differs from its start only as the change list says, and no start cell moved")


if __name__ == "__main__":
    main()
