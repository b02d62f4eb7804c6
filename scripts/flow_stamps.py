#!/usr/bin/env python3
"""Keep ORFS stages whose inputs have the same content as when they were built.

ORFS decides by file dates, and a fresh checkout makes every source newer than
the results that build/ kept from an earlier one. Each stage gets a key, the
hash of the previous stage's key and of its own inputs (the hook files and
its section of flow/config.mk). refresh gives the results and logs of every
leading stage whose key is unchanged one new time, and drops the keys from
the first changed stage on. record writes the keys of the stages built up to the
one named.

    flow_stamps.py refresh RESULTS_DIR
    flow_stamps.py record RESULTS_DIR STAGE
"""

import glob
import hashlib
import os
import re
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CONFIG = os.path.join(ROOT, "flow", "config.mk")

# Stage, the config.mk sections that belong to it, its result prefixes and the
# result that shows it finished
STAGES = [
    ("synth", ["SYNTHESIS"], ["clock_period.txt", "1_"], "1_synth.odb"),
    ("floorplan", ["FLOORPLAN"], ["2_"], "2_floorplan.odb"),
    ("place", ["PLACEMENT"], ["3_"], "3_place.odb"),
    ("cts", ["CLOCK TREE"], ["4_"], "4_cts.odb"),
    ("grt", ["ROUTING LAYERS", "GLOBAL ROUTE"], ["5_1_"], "5_1_grt.odb"),
    ("route", ["DETAILED ROUTE"], ["5_2_", "5_3_", "5_route"], "5_3_fillcell.odb"),
    ("eco", ["ECO"], ["5_4_"], "5_4_eco.odb"),
    ("swap", ["ROUTED SWAP"], ["5_5_"], "5_5_swap.odb"),
    ("finish", ["FINISH"], ["6_"], "6_final.odb"),
]

# Inputs that no section names
EXTRA = {
    "synth": ["rtl/*.sv", "constraints/func.sdc", "flow/dont_use.mk"],
    "floorplan": ["flow/scan_enable.tcl"],
    "place": ["flow/scan_enable.tcl", "flow/parasitics.tcl", "flow/pins.tsv"],
    "cts": ["flow/cts.tcl", "flow/cts_pre.tcl", "flow/clock_tree.tcl", "flow/cts_post.tcl", "flow/test_clock.tcl", "flow/test_ports.tcl",
            "flow/macro_hold.tcl", "flow/scan_enable.tcl"],
    "route": ["flow/via_keepout.tcl"],
    "eco": ["flow/eco.tcl", "flow/eco_session.tcl", "flow/via_keepout.tcl", "flow/test_clock.tcl", "flow/test_ports.tcl",
            "flow/scan_hold.tcl", "flow/macro_hold.tcl"],
    "finish": ["flow/def_wires.py"],
    "swap": ["flow/eco_swap.tcl", "flow/eco_swap_apply.tcl", "flow/eco_session.tcl", "flow/via_keepout.tcl", "flow/test_clock.tcl", "flow/test_ports.tcl",
             "flow/scan_hold.tcl", "flow/macro_hold.tcl"],
}


def sections():
    """Text of each capitalised section of config.mk; the lines ahead of the
    first stage's section go to synthesis, since every stage reads them."""
    known = {name for stage in STAGES for name in stage[1]}
    found = {"": []}
    current = ""
    for line in open(CONFIG):
        match = re.match(r"#\s*([A-Z][A-Z ]+)\s*$", line)
        if match and match.group(1).strip() in known:
            current = match.group(1).strip()
            found.setdefault(current, [])
        found[current].append(line)
    return {name: "".join(lines) for name, lines in found.items()}


def keys():
    text = sections()
    unknown = set(text) - {""} - {name for stage in STAGES for name in stage[1]}
    if unknown:
        sys.exit(f"flow_stamps: config.mk sections without a stage: {sorted(unknown)}")
    result = {}
    previous = ""
    for name, owned, _, _ in STAGES:
        digest = hashlib.sha256(previous.encode())
        parts = [text.get(section, "") for section in owned]
        if name == "synth":
            parts.insert(0, text[""])
        files = set()
        for part in parts:
            digest.update(part.encode())
            files.update(re.findall(r"\$\(FLOW_ROOT\)/([\w/.-]+\.\w+)", part))
        for pattern in EXTRA.get(name, []):
            files.update(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, pattern)))
        for path in sorted(files):
            full = os.path.join(ROOT, path)
            if not os.path.isfile(full):
                sys.exit(f"flow_stamps: {path}, an input of {name}, does not exist")
            digest.update(path.encode())
            digest.update(open(full, "rb").read())
        previous = digest.hexdigest()
        result[name] = previous
    return result


def outputs(results, prefixes):
    found = []
    for prefix in prefixes:
        found += glob.glob(os.path.join(results, prefix + "*"))
    return sorted(set(found))


def refresh(results):
    stamps = os.path.join(results, "stamps")
    logs = results.replace(os.sep + "results" + os.sep, os.sep + "logs" + os.sep)
    now = time.time_ns()
    current = keys()
    kept = []
    changed = False
    for name, _, prefixes, done in STAGES:
        stamp = os.path.join(stamps, name)
        valid = (not changed and os.path.isfile(stamp) and open(stamp).read().strip() == current[name]
                 and os.path.isfile(os.path.join(results, done)))
        if valid:
            # One time for every kept result and log: ORFS's finish target is
            # its report's log, which lies between results in the make graph,
            # and make rebuilds only what is strictly older than an input
            for path in outputs(results, prefixes) + outputs(logs, prefixes):
                os.utime(path, ns=(now, now))
            kept.append(name)
            continue
        changed = True
        if os.path.exists(stamp):
            os.remove(stamp)
    print(f"flow_stamps: kept {', '.join(kept) if kept else 'no stage'}")


def record(results, last):
    names = [stage[0] for stage in STAGES]
    if last not in names:
        sys.exit(f"flow_stamps: unknown stage {last}")
    stamps = os.path.join(results, "stamps")
    os.makedirs(stamps, exist_ok=True)
    current = keys()
    for name, _, _, done in STAGES[: names.index(last) + 1]:
        if not os.path.isfile(os.path.join(results, done)):
            sys.exit(f"flow_stamps: {done} is missing after {last}")
        with open(os.path.join(stamps, name), "w") as handle:
            handle.write(current[name] + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "refresh":
        refresh(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
