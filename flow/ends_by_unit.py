#!/usr/bin/env python3
import re
import sys

THRESHOLDS = (0, 30, 50, 90, 100, 150)
UNITS = ("u_flatpred", "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_writer", "u_loader",
         "u_sorter", "u_seq", "u_regs", "u_memories", "u_mbist")


def unit_of(endpoint):
    name = endpoint.replace("\\", "")
    if "/" not in name and "." not in name:
        return re.sub(r"\[\d+\]$", "", name)
    head = re.split(r"[./]", name)[0]
    return head if head in UNITS else "other"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ends_by_unit.py ENDS.rpt")
    slack = {}
    end_line = re.compile(r"^(\S+) \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.rstrip()
            found = end_line.match(line)
            if found:
                name = found.group(1)
                slack[name] = min(float(found.group(2)), slack.get(name, float("inf")))
            elif line and not re.match(r"^(max_delay/setup group |-+$|\s+Required\s+Actual$|Endpoint\s+Delay)", line):
                sys.exit(f"unparsed line: {line}")
    if not slack:
        sys.exit(f"no ends in {sys.argv[1]}")
    units = sorted({unit_of(name) for name in slack})
    print(f"{'unit':<14}" + "".join(f"{'<' + str(t) + ' ps':>9}" for t in THRESHOLDS))
    for unit in units:
        counts = [sum(1 for name, value in slack.items() if unit_of(name) == unit and value < t) for t in THRESHOLDS]
        print(f"{unit:<14}" + "".join(f"{count:>9}" for count in counts))
    totals = [sum(1 for value in slack.values() if value < t) for t in THRESHOLDS]
    print(f"{'all':<14}" + "".join(f"{count:>9}" for count in totals) + f"   worst {min(slack.values()):.1f} ps")


main()
