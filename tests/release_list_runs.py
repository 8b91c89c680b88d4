#!/usr/bin/env python3
"""Source and run lists of make check-release-list (design review G5).

usage: tests/release_list_runs.py GRADE_JSON ECO_JSON LATE_SRC OUT

Writes into OUT three pairs of lists for the simulator's run script:
  periods.src, periods.runs  the grade's sources; the three runs that call release_list
                             (mbist_core_reset, mbist_cfg_reset, mbist_reenable) at each
                             period of PERIODS, all expected to pass
  late.src, late.runs        the same sources with the design taken from LATE_SRC, a scratch
                             copy that takes the list one edge late; the three runs at 1.0 and
                             0.90625 ns, each expected to fail on release_list's message
  stops.src, stops.runs      release 1.0's RTL with release 1.1's bench (ECO_JSON's files under
                             src_bench); the three runs that hold the stop cases, at 1.0 ns,
                             each expected to fail as runs/mbist_stop_modes.rst gives them
Each source must exist, and each list must come out with the runs named here, or it exits 1.
"""
import glob
import json
import os
import re
import sys

PERIODS = ["0.875", "0.90625", "0.9375", "0.96875", "1.0", "1.0625", "1.125", "1.25"]
LATE_PERIODS = ["1.0", "0.90625"]
RELEASE_LIST_TESTS = ["mbist_core_reset", "mbist_cfg_reset", "mbist_reenable"]
LATE_MESSAGE = "the waiting list was taken at edge 2 after mbist_en fell"
# release 1.0's first failure in each run that holds a stop case, at 1.0 ns
STOP_RUNS = {
    "mbist_stop_fault": "MBIST_STATUS reads 803fffff after a stop at cycle 769 (up(r1, w0), read of word 0)",
    "mbist_stop": "mbist_done 0 and mbist_fail 1 5 cycles after a stop at cycle 769 (up(r1, w0), read of word 0)",
    "mbist_reenable": "mbist_fail high in the run started in the first cycle after mbist_en rose again",
}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def tests_of(run):
    match = re.search(r"\+test=(\S+)", run)
    if not match:
        fail(f"a bench run without +test: {run}")
    return match.group(1).split(",")


def without_period(run):
    return re.sub(r"\s*\+period_ns=\S+", "", run).strip()


def pick(runs, name):
    chosen = [run for run in runs if name in tests_of(run)]
    if len(chosen) != 1:
        fail(f"{len(chosen)} runs hold test {name}, not one")
    return chosen[0]


def sources(design, rename=None):
    files = sorted(glob.glob("tb/models/*.sv")) + design["files"] + design["bench"]["files"]
    if rename:
        files = [rename(f) for f in files]
    for f in files:
        if not os.path.isfile(f):
            fail(f"source {f} is missing")
    return files


def write(out, name, files, runs):
    with open(os.path.join(out, name + ".src"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(out, name + ".runs"), "w") as handle:
        handle.write("\n".join(runs) + "\n")
    print(f"{name}: {len(runs)} runs")


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    grade_json, eco_json, late_src, out = sys.argv[1:]
    grade = json.load(open(grade_json))
    eco = json.load(open(eco_json))
    os.makedirs(out, exist_ok=True)

    grade_runs = [without_period(run) for run in grade["bench"]["plusargs"]]
    chosen = [pick(grade_runs, name) for name in RELEASE_LIST_TESTS]
    grade_files = sources(grade)
    write(out, "periods", grade_files,
          [f"+period_ns={p} {run}" for p in PERIODS for run in chosen])

    src = os.path.dirname(os.path.dirname(grade["files"][0]))

    def late(f):
        return late_src + f[len(src):] if f.startswith(src + "/rtl/") else f

    write(out, "late", sources(grade, late),
          [f"+period_ns={p} {run} | {LATE_MESSAGE}" for p in LATE_PERIODS for run in chosen])

    eco_src = os.path.dirname(os.path.dirname(eco["bench"]["files"][-1]))

    def stops(f):
        return eco_src + "_bench" + f[len(eco_src):] if f.startswith(eco_src + "/") else f

    write(out, "stops", sources(eco, stops),
          [f"{pick(eco['bench']['plusargs'], name)} | {text}" for name, text in STOP_RUNS.items()])


if __name__ == "__main__":
    main()
