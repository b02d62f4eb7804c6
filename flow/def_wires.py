#!/usr/bin/env python3
"""Drop the short end stubs of routed wires in a DEF that only OpenDB reads right.

The detailed router ends some wires with a stub of a few nm whose last point
has an extension of 0, inside the metal of the segment before it:

    ( 272601 3663 ) ( 272460 * ) ( 272457 * 0 )

OpenDB makes each segment a rectangle, so the segment before the stub keeps its
half-width extension past 272460 and the metal ends at 272451. KLayout's DEF
reader joins such a path into one and ends it at 272457 with no extension, so
the GDS streamed from the DEF lacks 6 nm of metal that the database has, and a
via on it is open. Where the stub lies inside the rectangle of the segment
before it, the stub adds no metal, and this script removes its last point: the
shapes that OpenDB reads do not change, and KLayout then reads the same metal.

The half-width used for an extension that the DEF does not give is the
smallest of the routing layers in the technology LEF, so a wider wire only
covers more. Only the last point of a path is dropped, only where the two
segments run the same way, and never the second point of a path.

    def_wires.py TECH_LEF DEF        rewrites DEF in place where it changes
"""

import os
import re
import sys


def half_width(lef):
    """The smallest half-width of a routing layer, in microns."""
    widths = []
    text = open(lef).read()
    for layer in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        body = layer.group(2)
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if match:
                widths.append(float(match.group(1)))
    if not widths:
        sys.exit(f"def_wires: no routing layer with a WIDTH in {lef}")
    return min(widths) / 2


def parse_element(tokens):
    """Items of one wire element (after its layer name): points as
    ('pt', x, y, ext, first_token, last_token), vias as ('via',) and anything
    else as ('other',)."""
    items = []
    x = y = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if items and items[-1][0] == "keyword":
                # RECT ( ... ) or VIRTUAL ( ... ): not a point of the path
                items[-1] = ("other",)
                i = end + 1
                continue
            if len(values) not in (2, 3):
                raise ValueError(f"point of {len(values)} values: {' '.join(tokens[i:end + 1])}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            items.append(("pt", x, y, ext, i, end))
            i = end + 1
        elif token in ("RECT", "VIRTUAL"):
            items.append(("keyword",))
            i += 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "TAPER"):
            items.append(("other",))
            i += 1 if token == "TAPER" else 2
        else:
            items.append(("via",))
            i += 1
    return items


def stub_to_drop(items, default_ext):
    """Token range of the last point where it is a stub inside the segment
    before it, else None."""
    if len(items) < 3 or items[-1][0] != "pt" or items[-2][0] != "pt":
        return None
    # The point ahead of b, past the vias placed on it
    ahead = len(items) - 3
    while ahead >= 0 and items[ahead][0] == "via":
        ahead -= 1
    if ahead < 0 or items[ahead][0] != "pt":
        return None
    a, b, c = items[ahead], items[-2], items[-1]
    if c[3] is None:
        return None
    ab = (b[1] - a[1], b[2] - a[2])
    bc = (c[1] - b[1], c[2] - b[2])
    if (ab[0] and ab[1]) or (bc[0] and bc[1]) or ab == (0, 0) or bc == (0, 0):
        return None
    same_way = (ab[0] * bc[0] > 0) or (ab[1] * bc[1] > 0)
    if not same_way:
        return None
    length = abs(bc[0]) + abs(bc[1])
    ext_b = b[3] if b[3] is not None else default_ext
    if length + c[3] > ext_b:
        return None
    return c[4], c[5]


def rewrite_net(lines, default_ext):
    """The net's statement with its stubs dropped, and how many were."""
    tokens = " ".join(lines).split()
    keep = [True] * len(tokens)
    dropped = 0
    starts = [i for i, token in enumerate(tokens)
              if token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and i and tokens[i - 1] == "+")]
    for start in starts:
        end = start + 2
        while end < len(tokens) and tokens[end] not in ("NEW", "+", ";"):
            end += 1
        element = tokens[start + 2:end]
        span = stub_to_drop(parse_element(element), default_ext)
        if span:
            for i in range(start + 2 + span[0], start + 2 + span[1] + 1):
                keep[i] = False
            dropped += 1
    if not dropped:
        return lines, 0
    kept = [token for token, flag in zip(tokens, keep) if flag]
    # One element to a line, as OpenDB writes them
    text = " ".join(kept)
    text = re.sub(r" (\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) ", r"\n      \1 ", text)
    return ["    " + text.split("\n")[0]] + text.split("\n")[1:], dropped


def main(lef, path):
    scale = None
    default_ext = None
    out = []
    dropped = 0
    in_nets = False
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    scale = int(match.group(1))
                    default_ext = round(half_width(lef) * scale)
            if re.match(r"NETS \d+ ;", line):
                if default_ext is None:
                    sys.exit(f"def_wires: no UNITS line ahead of NETS in {path}")
                in_nets = True
                out.append(line)
                continue
            if in_nets and line.startswith("END NETS"):
                if statement:
                    sys.exit(f"def_wires: a net in {path} does not end with ;")
                in_nets = False
            if in_nets and (statement or line.startswith("    - ")):
                statement.append(line)
                if line.rstrip().endswith(";"):
                    new, count = rewrite_net(statement, default_ext)
                    out.extend(new)
                    dropped += count
                    statement = []
                continue
            out.append(line)
    if in_nets:
        sys.exit(f"def_wires: no END NETS in {path}")
    if dropped:
        temporary = path + ".tmp"
        with open(temporary, "w") as handle:
            handle.write("\n".join(out) + "\n")
        os.replace(temporary, path)
    print(f"def_wires: {dropped} end stubs dropped in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
