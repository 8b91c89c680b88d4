#!/usr/bin/env python3
"""Report how two sets of hand-off views differ (release 1.1 against 1.0).

Usage: views_diff.py NEW_DIR OLD_DIR

A report, not a check: it lists for each view whether it is the same byte for
byte and, where not, what differs: the netlist's changed lines, the Liberty
arcs whose tables changed and by how much, the SPEF nets whose parasitics
changed, and the GDS's size. A view present in one folder only, or a Liberty
or SPEF that it cannot parse, ends it with exit 1.
"""
import difflib
import os
import re
import sys


def liberty_tables(path):
    """(pin, related pin, timing type, sense, table) -> list of numbers"""
    tables = {}
    pin = None
    related = ttype = sense = ""
    name = None
    buf = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'timing\s*\(\s*\)', text):
                related = ttype = sense = ""
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                related = match.group(1)
            match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                ttype = match.group(1)
            match = re.match(r'timing_sense\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                sense = match.group(1)
            match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', text)
            if match:
                name = match.group(1)
                continue
            if name and text.startswith("values"):
                buf = text
            elif buf is not None:
                buf += text
            if buf is not None and buf.rstrip().endswith(");"):
                numbers = [float(x) for x in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', buf[len("values"):])]
                if pin is None or not numbers:
                    raise ValueError(f"{path}: a table outside a pin, or without numbers")
                key = (pin, related, ttype, sense, name)
                tables.setdefault(key, []).append(numbers)
                buf = None
                name = None
    if not tables:
        raise ValueError(f"{path}: no timing table found")
    return tables


def spef_nets(path):
    nets = {}
    current = None
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                current = line.split()[1]
                nets[current] = []
            elif line.startswith("*END"):
                current = None
            elif current is not None:
                nets[current].append(line)
            elif line.startswith("*") and line[1:2].isdigit():
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
    if not nets:
        raise ValueError(f"{path}: no *D_NET found")
    token = re.compile(r"\*\d+")

    def named(text):
        return token.sub(lambda m: names.get(m.group(0), m.group(0)), text)

    return {names.get(k, k): named("".join(v)) for k, v in nets.items()}


def main():
    new_dir, old_dir = sys.argv[1], sys.argv[2]
    new_files = set(os.listdir(new_dir))
    old_files = set(os.listdir(old_dir))
    status = 0
    for name in sorted(new_files ^ old_files):
        print(f"{name}: only in {new_dir if name in new_files else old_dir}")
        status = 1
    for name in sorted(new_files & old_files):
        new, old = os.path.join(new_dir, name), os.path.join(old_dir, name)
        with open(new, "rb") as a, open(old, "rb") as b:
            if a.read() == b.read():
                print(f"{name}: same byte for byte")
                continue
        if name.endswith(".v") or name.endswith(".sdc") or name.endswith(".lef") or name.endswith(".txt"):
            with open(new) as a, open(old) as b:
                lines = list(difflib.unified_diff(b.readlines(), a.readlines(), n=0))
            added = [l for l in lines if l.startswith("+") and not l.startswith("+++")]
            removed = [l for l in lines if l.startswith("-") and not l.startswith("---")]
            print(f"{name}: {len(added)} lines added, {len(removed)} removed")
            for line in (removed + added)[:40]:
                print("    " + line.rstrip())
        elif name.endswith(".lib"):
            try:
                a, b = liberty_tables(new), liberty_tables(old)
            except ValueError as error:
                print(f"{name}: {error}")
                status = 1
                continue
            changed = []
            for key in sorted(set(a) | set(b)):
                if key not in a or key not in b or len(a[key]) != len(b[key]):
                    changed.append((float("inf"), key))
                    continue
                worst = 0.0
                for x, y in zip(a[key], b[key]):
                    if len(x) != len(y):
                        worst = float("inf")
                        break
                    worst = max([worst] + [abs(p - q) for p, q in zip(x, y)])
                if worst > 0:
                    changed.append((worst, key))
            changed.sort(reverse=True)
            print(f"{name}: {len(a)} tables against {len(b)}, {len(changed)} changed")
            for worst, key in changed[:8]:
                print(f"    {'/'.join(k for k in key if k)}: largest change {worst:.4g}")
        elif name.endswith(".spef"):
            try:
                a, b = spef_nets(new), spef_nets(old)
            except ValueError as error:
                print(f"{name}: {error}")
                status = 1
                continue
            added = sorted(set(a) - set(b))
            gone = sorted(set(b) - set(a))
            changed = sorted(k for k in set(a) & set(b) if a[k] != b[k])
            print(f"{name}: {len(a)} nets against {len(b)}; added {len(added)}, removed {len(gone)}, "
                  f"changed {len(changed)}")
            for net in (added + changed)[:12]:
                print(f"    {net}")
        else:
            print(f"{name}: differs, {os.path.getsize(new)} bytes against {os.path.getsize(old)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
