#!/usr/bin/env python3
"""Other draws of the sustained workload: the rate that each gives.

The bench's ``workload`` case is one draw of make_workload() in
gen_cases.py, whose random generator is seeded with 11. This script makes
the same case with other seeds, so that every choice the case leaves to
chance (record kinds and widths, values, tile start offsets, which tiles
call and where) is drawn again, runs a bench binary on each draw and
prints one row a draw: the records by kind, the indices and the rate that
the bench measured.

  model/workload_draws.py GEN_CASES_DIR BENCH_BINARY OUT_DIR SEED...

GEN_CASES_DIR holds the gen_cases.py to draw with. Each draw is written to
OUT_DIR/SEED/tests/cases/ (and linked as OUT_DIR/SEED/cases/), so a bench
built to read either tests/cases/ or cases/ finds it; the bench runs in
OUT_DIR/SEED with +case=workload +seed=1 +period_ns=1.066. This is a
measurement, not a test: it exits 1 only where a run printed no rate.
"""

import collections
import concurrent.futures
import os
import re
import subprocess
import sys

CASE_SEED = 11  # the seed of make_workload(), whose draw the bench runs


def kind(data):
    header = data[0]
    if header >= 0xF0:
        return "pad"
    if header & 0xC0 == 0x80:
        return "state"
    if header & 0xC0 == 0x40:
        return "bitmask"
    # delta records of the mix: four deltas, or one to three (short)
    return "four" if header & 3 == 3 else "short"


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    gen_dir, binary, out = sys.argv[1], os.path.abspath(sys.argv[2]), sys.argv[3]
    seeds = [int(seed) for seed in sys.argv[4:]]
    sys.path.insert(0, gen_dir)
    import gen_cases

    counts = collections.Counter()
    record = gen_cases.RecordMix.record

    def counted(self):
        data = record(self)
        counts[kind(data)] += 1
        return data

    gen_cases.RecordMix.record = counted
    case_init = gen_cases.Case.__init__
    draws = {}
    for seed in seeds:
        counts.clear()
        gen_cases.Case.__init__ = (
            lambda self, name, _seed, seed=seed: case_init(self, name, seed))
        case = gen_cases.make_workload()
        folder = os.path.join(out, str(seed))
        os.makedirs(os.path.join(folder, "tests", "cases"), exist_ok=True)
        case.write_files(os.path.join(folder, "tests", "cases"))
        if not os.path.lexists(os.path.join(folder, "cases")):
            os.symlink(os.path.join("tests", "cases"), os.path.join(folder, "cases"))
        indices = sum(len(item.lanes) for item in case.model.items if item.kind == "idx")
        draws[seed] = (dict(counts), indices)
    gen_cases.Case.__init__ = case_init

    def run(seed):
        folder = os.path.join(out, str(seed))
        with open(os.path.join(folder, "run.log"), "w") as log:
            subprocess.run([binary, "+case=workload", "+seed=1", "+period_ns=1.066"],
                           cwd=folder, stdout=log, stderr=subprocess.STDOUT, check=False)
        with open(os.path.join(folder, "run.log")) as log:
            text = log.read()
        return text

    with concurrent.futures.ThreadPoolExecutor(max_workers=os.cpu_count() or 4) as pool:
        logs = dict(zip(seeds, pool.map(run, seeds)))

    missing = 0
    rates = []
    print("seed  four bitmask state short pad records indices cycles  rate   bench")
    for seed in seeds:
        kinds, indices = draws[seed]
        text = logs[seed]
        match = re.search(r"^(\d+) indices in (\d+) cycles$", text, re.M)
        fails = [line[len("BENCH FAIL: "):] for line in text.splitlines()
                 if line.startswith("BENCH FAIL: ")]
        verdict = "PASS" if "\nBENCH PASS" in text and not fails else "FAIL: " + "; ".join(fails)
        if not match:
            missing += 1
            print("%-5d no rate in %s/%d/run.log" % (seed, out, seed))
            continue
        measured, cycles = int(match.group(1)), int(match.group(2))
        if measured != indices:
            verdict += " (model gives %d indices)" % indices
        if seed != CASE_SEED:
            rates.append(measured / cycles)
        print("%-5d %4d %7d %5d %5d %3d %7d %7d %6d  %.4f  %s" % (
            seed, kinds.get("four", 0), kinds.get("bitmask", 0), kinds.get("state", 0),
            kinds.get("short", 0), kinds.get("pad", 0), sum(kinds.values()), measured,
            cycles, measured / cycles, verdict))
    if rates:
        rates.sort()
        middle = len(rates) // 2
        median = rates[middle] if len(rates) % 2 else (rates[middle - 1] + rates[middle]) / 2
        print("%d draws other than seed %d: %.4f to %.4f, median %.4f; %d below 3.2" % (
            len(rates), CASE_SEED, rates[0], rates[-1], median, sum(rate < 3.2 for rate in rates)))
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
