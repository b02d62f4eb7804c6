#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
DOMAINS = ["core_clk", "mac_clk", "ring_clk"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# PARSING
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


# Nets of an identifier, a bit select, a constant or a concatenation
def net_names(tokens):
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
            name = f"{name}[{tokens[index + 2]}]"
            index += 3
        names.append(name)
        index += 1
    return names


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "endmodule":
                statement = statement[1:]
                keyword = statement[0] if statement else "endmodule"
            if keyword in ("module", "endmodule", "wire"):
                continue
            if keyword in ("input", "output"):
                self.ports(keyword, statement[1:])
            elif keyword == "assign":
                equals = statement.index("=")
                left = net_names(statement[1:equals])
                right = net_names(statement[equals + 1:])
                for name, source in zip(left, right):
                    self.aliases[name] = source
            else:
                self.instance(statement)

    def ports(self, direction, tokens):
        width = None
        if tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = token.lstrip("\\")
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(bit)
                    self.drivers[bit] = ("port", bit, None)
                else:
                    self.outputs.add(bit)

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        self.masters[name] = master
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = net_names(tokens[start:end])
            pins[pin] = nets
            if pin in OUTPUT_PINS:
                for net in nets:
                    self.drivers[net] = ("cell", name, pin)
            index = end + 1
        self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        return self.drivers.get(self.resolve(net), ("none", self.resolve(net), None))


# TRACING
# Source of NET through buffers and inverters
def trace_back(netlist, net):
    inversions = 0
    for _ in range(10000):
        kind, name, pin = netlist.driver(net)
        if kind != "cell":
            return kind, name, inversions
        master = netlist.masters[name]
        if master.startswith("SDFH") and pin == "QN":
            return "flop", name, inversions
        if re.match(r"(BUF|HB\d?)x", master):
            net = netlist.pins[name]["A"][0]
            continue
        if master.startswith("INVx"):
            inversions += 1
            net = netlist.pins[name]["A"][0]
            continue
        return "cell", f"{name} ({master})", inversions
    return "loop", net, inversions


def clock_domain(netlist, flop):
    net = netlist.pins[flop]["CLK"][0]
    for _ in range(1000):
        kind, name, pin = netlist.driver(net)
        if kind != "cell":
            return None
        match = re.match(r"u_(core|mac|ring)_clock_mux\.u_mux$", name)
        if match:
            return f"{match.group(1)}_clk"
        master = netlist.masters[name]
        if re.match(r"(BUF|HB\d?|CKINV|INV)x", master):
            net = netlist.pins[name]["A"][0]
        elif master.startswith("ICG"):
            net = netlist.pins[name]["CLK"][0]
        else:
            return None
    return None


# Chains from scan_in[i] to scan_out[i], each a list of flops, and the
# errors found on the way
def find_chains(netlist, count):
    errors = []
    flops = sorted(name for name, master in netlist.masters.items() if master.startswith("SDFH"))

    # PREDECESSORS
    successor = {}
    link_inversions = {}
    for flop in flops:
        si = netlist.pins[flop].get("SI")
        if not si:
            errors.append(f"{flop}: SI is open")
            continue
        kind, source, inversions = trace_back(netlist, si[0])
        if kind == "port" and source.startswith("scan_in["):
            source = ("in", int(source[8:-1]))
        elif kind == "flop":
            source = ("flop", source)
        else:
            errors.append(f"{flop}: SI is driven by {kind} {source}, not by a scan flop or scan_in")
            continue
        if source in successor:
            errors.append(f"{source[1]} feeds the SI of both {successor[source]} and {flop}")
            continue
        successor[source] = flop
        link_inversions[flop] = inversions

    # CHAINS
    chains = []
    placed = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        kind, last, out_inversions = trace_back(netlist, port)
        if kind != "flop":
            errors.append(f"chain {index}: {port} is driven by {kind} {last}, not by a scan flop")
            chains.append(None)
            continue
        members = []
        inversions = out_inversions
        flop = successor.get(("in", index))
        while flop is not None:
            if flop in placed:
                errors.append(f"chain {index}: {flop} is already in chain {placed[flop]}")
                break
            placed[flop] = index
            members.append(flop)
            inversions += 1 + link_inversions[flop]
            if flop == last:
                break
            flop = successor.get(("flop", flop))
        if not members or members[-1] != last:
            where = members[-1] if members else f"scan_in[{index}]"
            errors.append(f"chain {index}: breaks after {where}, {port} hangs on {last}")
            chains.append(None)
            continue
        domains = {clock_domain(netlist, flop) for flop in members}
        if len(domains) != 1 or None in domains:
            errors.append(f"chain {index}: clocks {sorted(str(domain) for domain in domains)}, not one domain")
            chains.append(None)
            continue
        chains.append({"domain": domains.pop(), "invert": inversions % 2, "members": members})

    # COVERAGE
    missing = [flop for flop in flops if flop not in placed]
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, for example {', '.join(missing[:5])}")
    print(f"{len(flops)} scan flops, {len(placed)} in chains")
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", required=True, help="chain table for the bench")
    parser.add_argument("--masters", required=True, help="cell masters used by the netlist")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    with open(arguments.masters, "w") as handle:
        handle.write("\n".join(sorted(set(netlist.masters.values()))) + "\n")
    chains, errors = find_chains(netlist, arguments.chains)

    for index, chain in enumerate(chains):
        if chain:
            members = chain["members"]
            print(f"chain {index:2d} {chain['domain']:8s} {len(members):5d} "
                  f"{'inverted' if chain['invert'] else 'true':8s} {members[0]} .. {members[-1]}")

    if errors:
        for error in errors[:40]:
            print(f"TRACE ERROR {error}")
        if len(errors) > 40:
            print(f"TRACE ERROR and {len(errors) - 40} more")
        return 1

    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = [len(chain["members"]) for chain in chains]
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain["invert"]) for chain in chains) + "};\n")
        handle.write("localparam int DOMAIN [CHAINS] = '{"
                     + ", ".join(str(DOMAINS.index(chain["domain"])) for chain in chains) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
