#!/usr/bin/env python3
"""Checks the hand-off netlist, parasitics and mode constraints in static timing sessions."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

# Cells with no logic, which a netlist for timing or equivalence must not
# hold: taps, well taps, end caps, boundary cells, decaps and fillers.
PHYSICAL = re.compile(r"^(TAPCELL|WELLTAP|ENDCAP|BOUNDARY|DECAP|FILL)")

# The kit's slow Liberty, as the flow reads it, then the macros' own.
CELL_FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))
MACROS = ("fakeram_256x64", "fakeram7_256x34")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand",
            "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}
SESSION_TIMEOUT_S = 900


def liberty_files(lib_dir, corner):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family, release in CELL_FAMILIES:
            files.append("asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (family, vt, corner, release))
        files.append("asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner))
    files += ["%s.lib" % name for name in MACROS]
    return [os.path.join(lib_dir, name) for name in files]


def netlist_cells(path):
    """Instances of the netlist as (module, instance, cell) triples."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if not modules:
        raise ValueError("%s holds no module" % path)
    found = []
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module, body = match.groups()
        statements = body.split(";")[1:]
        for statement in statements:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            if len(words) < 2 or "(" not in statement:
                raise ValueError("%s: statement '%s' in module %s is not read by this check"
                                 % (path, " ".join(words[:4]), module))
            instance = words[1] if not words[1].startswith("(") else "?"
            found.append((module, instance.split("(")[0], words[0]))
    return modules, found


def run_session(script, env_extra, log_path):
    env = dict(os.environ, **env_extra)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "timed out after %d s" % SESSION_TIMEOUT_S
    except OSError as problem:
        return "could not start sta: %s" % problem


def read_session(label, log_path, status):
    """Failures, unloaded drivers and facts of one session's log."""
    failures = []
    unloaded = []
    facts = {"library_warnings": 0}
    stage = "start"
    ended = False
    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as problem:
        return ["%s: no log (%s)" % (label, problem)], unloaded, facts
    for line in lines:
        mark = re.match(r"handoff_netlist: (\S+) ?(.*)$", line)
        if mark:
            kind, rest = mark.groups()
            fields = rest.split()
            if kind == "stage":
                stage = rest
                ended = ended or rest == "end"
            elif kind == "no_liberty":
                failures.append("instance %s (%s) links to no Liberty cell" % (fields[0], fields[1]))
            elif kind == "instances":
                facts["instances"] = int(fields[0])
            elif kind == "partially_unannotated" and int(fields[0]) > 0:
                failures.append("%s: %s drivers only partly annotated" % (label, fields[0]))
            elif kind == "unannotated":
                facts["unannotated"] = int(fields[0])
            elif kind == "driver":
                name, net, cell, loads, ports = fields
                if int(loads) == 0 and int(ports) == 0:
                    unloaded.append((name, net, cell))
                else:
                    failures.append("%s: net %s (driver %s, %s, %s loads, %s ports) has no parasitics"
                                    % (label, net, name, cell, loads, ports))
            elif kind == "unknown_driver":
                failures.append("%s: unannotated driver %s is neither a pin nor a port" % (label, rest))
            elif kind == "clocks":
                facts["clocks"] = int(fields[0])
                if int(fields[0]) == 0:
                    failures.append("%s defines no clock" % label)
            continue
        if re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line):
            if stage == "libraries" and line.startswith("Warning"):
                facts["library_warnings"] += 1
            elif stage in ("netlist", "start", "libraries"):
                failures.append("link: %s" % line)
            else:
                failures.append("%s: %s" % (label, line))
    if status != 0 or not ended:
        last = lines[-1] if lines else "empty log"
        failures.append("%s: session ended early in stage %s (exit %s): %s" % (label, stage, status, last))
    return failures, unloaded, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tld")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's and the macros' Liberty")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="folder for the session logs")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    failures = []

    def fail(message):
        if message not in failures:
            failures.append(message)
            print("FAIL: " + message)

    # Physical cells
    try:
        modules, cells = netlist_cells(options.netlist)
    except (OSError, ValueError) as problem:
        print("FAIL: can't read the netlist: %s" % problem)
        return 1
    physical = [(instance, cell) for module, instance, cell in cells if PHYSICAL.match(cell)]
    for instance, cell in physical[:20]:
        fail("physical cell %s (%s) in %s" % (instance, cell, options.netlist))
    if len(physical) > 20:
        fail("%d physical cells in all" % len(physical))
    if options.top not in modules:
        fail("%s has no module %s" % (options.netlist, options.top))

    inputs = [options.netlist] + options.spef + options.sdc
    libs = liberty_files(options.lib_dir, options.corner)
    missing = [path for path in inputs + libs if not os.path.isfile(path)]
    for path in missing:
        fail("%s is missing" % path)
    if missing:
        return 1

    # Sessions
    # One session for each SPEF and each mode's constraints, since a
    # second SDC read into a session would add to the first.
    os.makedirs(options.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_netlist.tcl")
    base = {"CHECK_LIBS": " ".join(libs), "CHECK_NETLIST": options.netlist, "CHECK_TOP": options.top}
    sessions = [(os.path.basename(path), dict(base, CHECK_SPEF=path)) for path in options.spef]
    sessions += [(os.path.basename(path), dict(base, CHECK_SDC=path)) for path in options.sdc]
    if not sessions:
        sessions = [("link", base)]
    logs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        running = {}
        for index, (label, env) in enumerate(sessions):
            log_path = os.path.join(options.out, "session_%d_%s.log" % (index, label))
            logs[label] = log_path
            running[label] = pool.submit(run_session, script, env, log_path)
        statuses = {label: future.result() for label, future in running.items()}

    unloaded = {}
    facts = {}
    for label, _ in sessions:
        session_failures, session_unloaded, facts[label] = read_session(label, logs[label], statuses[label])
        for message in session_failures:
            fail(message)
        for name, net, cell in session_unloaded:
            unloaded.setdefault(label, []).append((name, net, cell))

    # Drivers without a load
    # A driver whose net reaches no input and no port gets no wire from
    # the router, so it has no parasitics by construction, such as a full
    # adder's CON where only SN is used. Each one is listed.
    listing = os.path.join(options.out, "unloaded_drivers.txt")
    with open(listing, "w") as handle:
        for label, drivers in unloaded.items():
            for name, net, cell in drivers:
                handle.write("%s %s %s %s\n" % (label, name, net, cell))
    summaries = {}
    for label, drivers in unloaded.items():
        kinds = collections.Counter(cell for _, _, cell in drivers)
        key = (len(drivers), ", ".join("%s %d" % item for item in sorted(kinds.items())))
        summaries.setdefault(key, []).append(label)
    for (count, kinds), labels in summaries.items():
        print("handoff_netlist: %d drivers without parasitics in %s reach no load or port (%s), left out;"
              " listed in %s" % (count, ", ".join(labels), kinds, listing))

    if failures:
        print("handoff_netlist: %d failures, logs in %s" % (len(failures), options.out))
        return 1
    instances = max(fact.get("instances", 0) for fact in facts.values())
    warnings = max(fact["library_warnings"] for fact in facts.values())
    clocks = ", ".join("%s %d clocks" % (label, facts[label].get("clocks", 0))
                       for label, env in sessions if "CHECK_SDC" in env)
    print("PASS: %s has %d instances, no physical cell, and links to the %s Liberty with no missing cell or pin;"
          " %s annotate every net with a load; %s read without warnings (%d warnings of the kit's Liberty not counted)"
          % (options.netlist, instances, options.corner,
             ", ".join(os.path.basename(path) for path in options.spef) or "no SPEF",
             clocks or "no SDC", warnings))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as problem:
        print("FAIL: handoff_netlist crashed: %r" % problem)
        sys.exit(1)
