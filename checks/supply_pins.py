import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("footprint", help="the footprint DEF")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL supply_pins: {message}")
    sys.exit(1)


# FOOTPRINT DEF
# Every line is read, and a line of any other form fails the check, so that no supply shape is skipped.
# Pin shapes are offsets from their port's place; only the N orientation is read.
HEADER = re.compile(r'(VERSION \S+|DIVIDERCHAR "\S+"|BUSBITCHARS "\S+"|DESIGN \S+|DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)'
                    r"|ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP \d+ \d+) ;")
ENTRY = re.compile(r"- (\S+) \+ NET (\S+) (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N)( ;)?")


def read_footprint(path):
    """Supply pins of the footprint: ({name: [(layer, x0, y0, x1, y1)]}, distance units)."""
    if not os.path.isfile(path):
        fail(f"no footprint {path}")
    units = declared = None
    section = "header"
    entries = 0
    pins = {}
    entry = offsets = None
    with open(path) as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines, 1):
        content = line.strip()
        where = f"{os.path.basename(path)} line {number}"
        if not content or content.startswith("#"):
            continue
        if section == "header":
            if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", content):
                units = int(match.group(1))
            elif match := re.fullmatch(r"PINS (\d+) ;", content):
                declared = int(match.group(1))
                section = "pins"
            elif content == "END DESIGN":
                section = "end"
            elif not HEADER.fullmatch(content):
                fail(f"unread line ({where}): {content}")
        elif section == "pins":
            if content == "END PINS":
                if entry is not None:
                    fail(f"pin {entry[0]} has no closing place ({where})")
                section = "header"
            elif match := ENTRY.fullmatch(content):
                if entry is not None:
                    fail(f"pin {entry[0]} has no closing place ({where})")
                entries += 1
                entry = (match.group(1), match.group(2), match.group(4))
                offsets = None
                if entry[2] in ("POWER", "GROUND"):
                    if entry[0] in pins:
                        fail(f"supply pin {entry[0]} is given twice ({where})")
                    pins[entry[0]] = []
            elif entry is None:
                fail(f"unread line outside a pin ({where}): {content}")
            elif content == "+ PORT":
                offsets = []
            elif match := SHAPE.fullmatch(content):
                if offsets is None:
                    fail(f"shape of pin {entry[0]} outside a port ({where})")
                offsets.append((match.group(1), *map(int, match.groups()[1:])))
            elif match := PLACE.fullmatch(content):
                if not offsets:
                    fail(f"port of pin {entry[0]} without a shape ({where})")
                x, y = int(match.group(1)), int(match.group(2))
                if entry[0] in pins:
                    pins[entry[0]] += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in offsets]
                offsets = None
                if match.group(4):
                    entry = None
            else:
                fail(f"unread line in pin {entry[0]} ({where}): {content}")
        else:
            fail(f"unread line after END DESIGN ({where}): {content}")
    if section != "end":
        fail(f"{path} ends without END DESIGN")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if declared != entries:
        fail(f"{path} declares {declared} pins and holds {entries}")
    return pins, units


wanted, units = read_footprint(arguments.footprint)
for name in ("VDD", "VSS"):
    if not wanted.get(name):
        fail(f"the footprint holds no {name} pin shape")

# DATABASE
if not os.path.isfile(arguments.odb):
    fail(f"no database {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
if block.getDbUnitsPerMicron() != units:
    fail(f"the database has {block.getDbUnitsPerMicron()} units a micron, the footprint {units}")
found = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        continue
    found[bterm.getName()] = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                              for pin in bterm.getBPins() for shape in pin.getBoxes()]


# COMPARISON
# Every shape on every layer, as a multiset per pin. A shape missing from one place and an extra shape of the
# same layer and size are reported as one shape moved.
def microns(shape):
    return f"{shape[0]} ({shape[1] / units:.3f} {shape[2] / units:.3f}) to ({shape[3] / units:.3f} {shape[4] / units:.3f}) um"


problems = []
for name in sorted(set(found) - set(wanted)):
    problems.append(f"{name}: supply pin of the database, not in the footprint ({len(found[name])} shapes)")
for name in sorted(wanted):
    if name not in found:
        problems.append(f"{name}: supply pin of the footprint, not in the database")
        continue
    expected, actual = collections.Counter(wanted[name]), collections.Counter(found[name])
    missing = sorted((expected - actual).elements())
    extra = sorted((actual - expected).elements())
    layers = sorted({shape[0] for shape in found[name]})
    print(f"Supply pins: {name} {len(wanted[name])} shapes in the footprint, {len(found[name])} in the database "
          f"on {', '.join(layers) or 'no layer'}, {len(missing)} missing, {len(extra)} extra")
    for shape in list(missing):
        size = (shape[0], shape[3] - shape[1], shape[4] - shape[2])
        moved = next((other for other in extra if (other[0], other[3] - other[1], other[4] - other[2]) == size), None)
        if moved is not None:
            extra.remove(moved)
            problems.append(f"{name}: {microns(shape)} in the footprint lies at ({moved[1] / units:.3f} "
                            f"{moved[2] / units:.3f}) to ({moved[3] / units:.3f} {moved[4] / units:.3f}) um in the database")
        else:
            problems.append(f"{name}: {microns(shape)} missing from the database")
    for shape in extra:
        problems.append(f"{name}: {microns(shape)} in the database, not in the footprint")

# VERDICT
for problem in problems:
    print(f"FAIL supply_pins: {problem}")
if problems:
    print(f"FAIL supply_pins: {os.path.basename(arguments.odb)} against {os.path.basename(arguments.footprint)}: "
          f"{len(problems)} {'difference' if len(problems) == 1 else 'differences'}")
    sys.exit(1)
print(f"PASS supply_pins: {', '.join(f'{name} {len(wanted[name])} shapes' for name in sorted(wanted))} of "
      f"{os.path.basename(arguments.odb)} equal to {os.path.basename(arguments.footprint)}")
