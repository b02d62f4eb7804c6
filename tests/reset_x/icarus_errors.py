#!/usr/bin/env python3
import re
import sys

# Icarus messages of one module, one line per kind with the lines it occurs on
path, module = sys.argv[1], sys.argv[2]
kinds = {}
with open(path) as handle:
    for line in handle:
        match = re.match(r"(\S*/)?" + module + r"\.sv:(\d+): (error|sorry|syntax error)(.*)", line.rstrip())
        if not match:
            continue
        text = (match.group(3) + match.group(4)).strip()
        if "constant selects in always_" in text:
            continue
        text = re.sub(r"'[^']*'", "'...'", text)
        kinds.setdefault(text, []).append(int(match.group(2)))
for text, lines in kinds.items():
    numbers = sorted(set(lines))
    where = f"line {numbers[0]}" if len(numbers) == 1 else f"{len(numbers)} lines, {numbers[0]} to {numbers[-1]}"
    print(f"{module}.sv ({where}): {text}")
