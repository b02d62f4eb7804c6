#!/usr/bin/env python3
import argparse
import re
import sys

from trace_chains import Netlist, find_chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Replaces the connection of PIN on instance NAME in TEXT
def reconnect(text, name, pin, net):
    start = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {name} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"instance {name} has no single {pin} pin")
    return text[:start.start()] + edited + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["skip", "scan_enable"], required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains, errors = find_chains(netlist, 16)
    if errors or not chains[arguments.chain]:
        sys.exit("the netlist to break has scan errors already")
    members = chains[arguments.chain]["members"]
    middle = len(members) // 2

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The flop after the middle one takes its scan input from the flop
    # before it, so the middle flop drops out of the chain
    if arguments.fault == "skip":
        source = netlist.pins[members[middle - 1]]["QN"][0]
        text = reconnect(text, members[middle + 1], "SI", verilog_name(source))
        print(f"chain {arguments.chain}: SI of {members[middle + 1]} moved to the QN of {members[middle - 1]}")

    # The middle flop captures D in shift mode
    else:
        text = reconnect(text, members[middle], "SE", "1'b0")
        print(f"chain {arguments.chain}: SE of {members[middle]} tied low")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
