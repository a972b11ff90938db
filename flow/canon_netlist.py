"""Puts the synthesized netlist in a canonical order, in place.

Yosys writes the same cells and connections from one run to the next, but not always in the same order
or with the same numbers for its anonymous cells: the buffers that keep the kept wires of the carry-select
adds on a tie cell came out in a different order and numbering in each of four syntheses of one commit
(runs g7 and r21, and two more). Placement follows the netlist's order, so the layout differed too. Here
the module's cell instances are sorted by their text with any anonymous name (_NNN_) masked, and the
anonymous names are given out again in that order from the same set of numbers. Declarations keep their
order. Named cells keep their names, so registers keep theirs.

Usage: canon_netlist.py NETLIST
"""
import re
import sys

ANONYMOUS = re.compile(r"^_\d+_$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b")
INSTANCE = re.compile(r"^(\s*\S+\s+)(\\\S+ |\S+)(\s*\()\s*$")


def fail(message):
    print(f"canon_netlist: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: canon_netlist.py NETLIST")
path = sys.argv[1]
try:
    lines = open(path).read().split("\n")
except OSError as error:
    fail(f"cannot read {path}: {error}")

starts = [i for i, line in enumerate(lines) if line.startswith("module ")]
ends = [i for i, line in enumerate(lines) if line.strip() == "endmodule"]
if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
    fail(f"{path} must hold exactly one module")
start, end = starts[0], ends[0]

# The module header runs to its first line ending in ';'.
body_start = start
while not lines[body_start].rstrip().endswith(";"):
    body_start += 1
    if body_start >= end:
        fail("no end of the module header")
body_start += 1

# Statements: attribute lines, then lines up to one that ends in ';'.
declarations = []
instances = []
statement = []
for number in range(body_start, end):
    line = lines[number]
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    first = next((text for text in statement if not text.strip().startswith("(*")), "")
    if DECLARATION.match(first):
        declarations.append(statement)
    else:
        match = INSTANCE.match(first)
        if not match:
            fail(f"line {number + 1}: a statement that is neither a declaration nor a cell: {first.strip()}")
        instances.append((statement, match))
    statement = []
if any(text.strip() for text in statement):
    fail("text after the last statement of the module")

# Each cell's key is its text with an anonymous name masked.
keyed = []
numbers = []
for statement, match in instances:
    name = match.group(2).strip()
    first = next(index for index, text in enumerate(statement) if not text.strip().startswith("(*"))
    if ANONYMOUS.match(name):
        masked = list(statement)
        masked[first] = match.group(1) + "_N_" + match.group(3)
        numbers.append(int(name[1:-1]))
        keyed.append(("\n".join(masked), True, statement, first, match))
    else:
        keyed.append(("\n".join(statement), False, statement, first, match))
keys = [entry[0] for entry in keyed]
if len(set(keys)) != len(keys):
    fail("two cells with the same text")
keyed.sort(key=lambda entry: entry[0])
numbers.sort()

output = lines[:body_start]
for statement in declarations:
    output.extend(statement)
given = iter(numbers)
for _, anonymous, statement, first, match in keyed:
    if anonymous:
        statement = list(statement)
        statement[first] = match.group(1) + f"_{next(given)}_" + match.group(3)
    output.extend(statement)
output.extend(lines[end:])
with open(path, "w") as stream:
    stream.write("\n".join(output))
print(f"canon_netlist: {path}: {len(declarations)} declarations, {len(instances)} cells, "
      f"{len(numbers)} anonymous renumbered in canonical order")
