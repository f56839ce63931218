#!/usr/bin/env python3
# Routed top DEF with the pins of a change's spare table moved onto their planned nets
#
# usage: tests/cases/spares_change_def.py TABLE DEF OUT
# Only the connections change. The wires stay as routed, so the result suits the
# connectivity checks and nothing that reads the routing.

import re
import sys

COLUMNS = ["group", "region", "clock", "cell", "master", "x_um", "y_um", "orient", "inputs", "output", "change"]


def fail(text):
    print(f"spares_change_def: {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: spares_change_def.py TABLE DEF OUT")
table, source, out = sys.argv[1:]

# Planned net of every pin that the change names
planned = {}
header = None
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                fail(f"{table} has columns {fields}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            fail(f"unparsed line {number} of {table}")
        row = dict(zip(COLUMNS, fields))
        if not row["change"]:
            continue
        items = [item for item in row["inputs"].split(",") if item]
        if row["output"] != "-":
            items.append(row["output"])
        for item in items:
            pin, _, net = item.partition("=")
            if not pin or not net:
                fail(f"unparsed pin {item} on line {number} of {table}")
            planned[(row["cell"], pin)] = net

with open(source) as handle:
    text = handle.read()
section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
if not section:
    fail(f"{source} has no NETS section")

# Nets as blocks of lines, each from its '- name' line to the line that ends in ';'
blocks = []
for line in section.group(2).splitlines(keepends=True):
    if line.startswith("    - "):
        blocks.append([line])
    else:
        blocks[-1].append(line)
names = [block[0].split()[1] for block in blocks]

# Connections end where the first '+' or the closing ';' begins.
current = {}
for name, block in zip(names, blocks):
    joined = "".join(block)
    head = re.split(r"\s\+\s|\s;\s*$", joined, maxsplit=1)[0]
    for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        current[(cell, pin)] = name

moves = {key: net for key, net in planned.items() if current.get(key) != net}
added = {}
for key, net in moves.items():
    added.setdefault(net, []).append(key)
    old = current.get(key)
    if old is None:
        continue
    block = blocks[names.index(old)]
    pattern = re.compile(r" \( " + re.escape(key[0]) + " " + re.escape(key[1]) + r" \)")
    for index, line in enumerate(block):
        if pattern.search(line):
            block[index] = pattern.sub("", line, count=1)
            break

new_blocks = []
for net, pins in added.items():
    connections = "".join(f" ( {cell} {pin} )" for cell, pin in pins)
    if net in names:
        block = blocks[names.index(net)]
        first = block[0].rstrip("\n")
        head, _, rest = first.partition(" + ")
        if rest:
            block[0] = f"{head}{connections} + {rest}\n"
        elif first.endswith(" ;"):
            block[0] = f"{first[:-2]}{connections} ;\n"
        else:
            block[0] = f"{first}{connections}\n"
    else:
        new_blocks.append([f"    - {net}{connections} + USE SIGNAL ;\n"])

count = int(section.group(1)) + len(new_blocks)
nets = "".join("".join(block) for block in blocks + new_blocks)
result = text[:section.start()] + f"NETS {count} ;\n" + nets + "END NETS\n" + text[section.end():]
with open(out, "w") as handle:
    handle.write(result)
print(f"spares_change_def: {len(moves)} pins moved, {len(new_blocks)} new nets, {count} nets in {out}")
