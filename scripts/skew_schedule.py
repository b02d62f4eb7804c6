#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys
import textwrap

OFFSET_LIMIT_PS = 120
TARGET_LIMIT_PS = 15
SKEW_LIMIT_PS = 80
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_TAG = {"slow": "SS", "fast": "FF"}


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, item, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def unreadable(message):
    print(f"FAIL read: {message}")
    print("skew_schedule: 0 passed, 1 failed")
    sys.exit(1)


# Lines of clock pin, offset in ps (negative is early) and reason, the format
# that the own clock tree check takes as CHECK_OFFSETS
def read_schedule(path):
    if not os.path.isfile(path):
        unreadable(f"no schedule at {path}")
    schedule = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if re.match(r"^\s*(#.*)?$", line):
                continue
            match = re.match(r"^\s*(\S+)\s+([-+0-9.eE]+)\s+(\S.*?)\s*$", line)
            try:
                offset = float(match.group(2)) if match else None
            except ValueError:
                offset = None
            if offset is None:
                unreadable(f"{path}:{number} is not a clock pin, an offset in ps and a reason")
            if match.group(1) in schedule:
                unreadable(f"{path}:{number} schedules {match.group(1)} a second time")
            schedule[match.group(1)] = (offset, match.group(3))
    return schedule


def read_arrivals(paths):
    sinks = {}
    slacks = {}
    for path in paths:
        match = re.search(r"arrivals_(func|shift)-(slow|fast)\.tsv$", path)
        if not match or not os.path.isfile(path):
            unreadable(f"no arrivals at {path}")
        session = (match.group(1), match.group(2))
        pins = sinks.setdefault(session, {})
        macros = slacks.setdefault(session, {})
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    _, pin, clock, tree, latency, is_macro = fields
                    pins.setdefault(pin, []).append((clock, tree, float(latency), is_macro == "1"))
                elif fields[0] == "slack":
                    macros[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[2:4])
        if not pins:
            unreadable(f"{path} holds no sink")
    missing = [session for session in SESSIONS if session not in sinks]
    if missing:
        unreadable("no arrivals for " + ", ".join(f"{mode} {corner}" for mode, corner in missing))
    return sinks, slacks


def signed(value):
    return f"{value:+.0f}"


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


# The database named in the first line of an arrivals file
def sinks_header(paths):
    with open(paths[0]) as file:
        match = re.match(r"# mode \S+, corner \S+, (\S+),", file.readline())
    return match.group(1) if match else "the routed database"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("arrivals", nargs="+")
    args = parser.parse_args()

    schedule = read_schedule(args.schedule)
    sinks, slacks = read_arrivals(args.arrivals)
    verdicts = Verdicts()

    # NOMINAL
    # The mean arrival of the unscheduled sinks of each domain (clock and
    # tree root) in each mode and corner
    domains = {}
    for session, pins in sinks.items():
        for pin, entries in pins.items():
            if pin in schedule:
                continue
            for clock, tree, latency, _ in entries:
                domains.setdefault((session, clock, tree), []).append((latency, pin))
    nominal = {key: statistics.mean(latency for latency, _ in rows) for key, rows in domains.items()}

    # SCHEDULED PINS
    targets = {}
    for pin, (offset, reason) in sorted(schedule.items()):
        verdicts.add(f"offset/{pin}", abs(offset) <= OFFSET_LIMIT_PS,
                     f"{signed(offset)} ps from nominal, limit {OFFSET_LIMIT_PS} ps")
        for session in SESSIONS:
            mode, corner = session
            entries = sinks[session].get(pin)
            if not entries:
                verdicts.add(f"target/{pin}/{mode}/{corner}", False, "no clock pin of that name gets a clock")
                continue
            for clock, tree, latency, _ in entries:
                key = (session, clock, tree)
                if key not in nominal:
                    verdicts.add(f"target/{pin}/{mode}/{corner}", False, f"no unscheduled sink shares its domain {clock} {tree}")
                    continue
                target = nominal[key] + offset
                targets.setdefault(pin, {})[session] = (target, latency)
                verdicts.add(f"target/{pin}/{mode}/{corner}", abs(latency - target) <= TARGET_LIMIT_PS,
                             f"{latency:.1f} ps against a target of {target:.1f} ps ({clock} nominal {nominal[key]:.1f}"
                             f" {signed(offset)}), limit {TARGET_LIMIT_PS} ps")

    # PINS OFF THE SCHEDULE
    for (session, clock, tree), rows in sorted(domains.items()):
        mode, corner = session
        early = min(rows)
        late = max(rows)
        verdicts.add(f"skew/{mode}/{corner}/{clock}/{tree}", late[0] - early[0] <= SKEW_LIMIT_PS,
                     f"{late[0] - early[0]:.1f} ps from {early[1]} ({early[0]:.1f}) to {late[1]} ({late[0]:.1f}),"
                     f" {len(rows)} unscheduled sinks, limit {SKEW_LIMIT_PS} ps")

    # TABLE
    odb = sinks_header(args.arrivals)
    lines = [f".. Generated by scripts/skew_schedule.py from {odb} of run {args.run} and",
             f"   {args.schedule}. Written again by make skew-table, not by hand.", ""]
    columns = [f"{mode} {CORNER_TAG[corner]}" for mode, corner in SESSIONS]
    offsets = {pin: entry for pin, entry in schedule.items() if entry[0] != 0}
    if offsets:
        rows = []
        for pin, (offset, reason) in sorted(offsets.items()):
            cells = []
            for session in SESSIONS:
                if session in targets.get(pin, {}):
                    target, latency = targets[pin][session]
                    cells.append(f"{target:.0f} / {latency:.0f}")
                else:
                    cells.append("no clock")
            rows.append([f"``{pin}``", signed(offset)] + cells + [reason])
        lines += textwrap.wrap(f"Scheduled offsets in run {args.run}, with the target and the routed arrival in ps.", 78)
        lines.append("")
        lines += rst_table(["clock pin", "offset (ps)"] + columns + ["reason"], rows, [30, 8, 9, 9, 9, 9, 26])
    else:
        rows = []
        macro_pins = sorted({pin for pins in sinks.values() for pin, entries in pins.items() if entries[0][3]})
        for pin in macro_pins:
            cells = []
            clocks = []
            for session in SESSIONS:
                entries = sinks[session].get(pin, [])
                if not entries:
                    cells.append("no clock")
                    continue
                clock, tree, latency, _ = entries[0]
                if session[0] == "func":
                    clocks.append(clock)
                cells.append(f"{latency:.0f} ({signed(latency - nominal[(session, clock, tree)])})")
            inst = pin.rsplit("/", 1)[0]
            setup = [slacks[(mode, "slow")].get(inst, (None, None))[0] for mode in ("func", "shift")]
            hold = [slacks[(mode, corner)].get(inst, (None, None))[1] for mode, corner in SESSIONS]
            setup = min([value for value in setup if value is not None], default=None)
            hold = min([value for value in hold if value is not None], default=None)
            figures = f"setup {'-' if setup is None else f'{setup:.0f}'}, hold {'-' if hold is None else f'{hold:.0f}'}"
            misses = [check for check, value in (("setup", setup), ("hold", hold)) if value is not None and value < 0]
            if misses:
                reason = f"open, {' and '.join(misses)} at the macro missed"
            else:
                reason = "none needed, every path at the macro meets"
            rows.append([f"``{pin}``", ", ".join(sorted(set(clocks))) or "-"] + cells + [figures, reason])
        lines += textwrap.wrap(f"No offset is scheduled in run {args.run}. Each macro clock pin is listed with its"
                               " arrival in ps and, in parentheses, its distance from the mean of its domain, with the"
                               " worst slack in ps of the paths at the macro (setup at SS, hold at SS and FF, both"
                               " modes).", 78)
        lines.append("")
        lines += rst_table(["macro clock pin", "clock"] + columns + ["worst slack (ps)", "offset"], rows,
                           [26, 8, 8, 8, 8, 8, 16, 18])
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"skew_schedule: generated the table {args.rst} from {len(offsets)} nonzero offsets")
    print(f"skew_schedule: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
