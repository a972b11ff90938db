import argparse
import os
import re
import shutil
import subprocess
import sys

from simulation import CHECKS

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("footprint", help="the footprint DEF to copy")
parser.add_argument("--copy", required=True, help="the folder for the faulty copies; it is emptied first")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
MOVE = 1000  # one micron east, in database units


def fail(message):
    print(f"FAIL supply_pins_bad: {message}")
    sys.exit(1)


if not os.path.isfile(arguments.footprint):
    fail(f"no footprint {arguments.footprint}")
with open(arguments.footprint) as text:
    original = text.read()
if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;$", original, re.M):
    fail(f"{arguments.footprint} is not in units of 1/1000 um, which the moved strap assumes")
shutil.rmtree(arguments.copy, ignore_errors=True)
os.makedirs(arguments.copy)


def supply_entry(content, name):
    match = re.search(rf"^- {name} \+ NET {name} .*?;\n", content, re.M | re.S)
    if match is None:
        fail(f"no {name} pin in {arguments.footprint}")
    return match


# FAULTS
# Each case: (name, footprint text or None for a missing file, whether the check must pass, words of its line).
cases = [("reference", original, True, "PASS supply_pins: ")]

# The first VDD strap one micron east.
vdd = supply_entry(original, "VDD")
strap = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", vdd.group(0))
place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", vdd.group(0))
layer, x0, y0, x1, y1 = strap.group(1), *map(int, strap.groups()[1:])
x, y = int(place.group(1)), int(place.group(2))
moved = vdd.group(0).replace(strap.group(0), f"+ LAYER {layer} ( {x0 + MOVE} {y0} ) ( {x1 + MOVE} {y1} )", 1)
words = (f"FAIL supply_pins: VDD: {layer} ({(x + x0 + MOVE) / 1000:.3f} {(y + y0) / 1000:.3f}) to "
         f"({(x + x1 + MOVE) / 1000:.3f} {(y + y1) / 1000:.3f}) um in the footprint lies at ({(x + x0) / 1000:.3f} "
         f"{(y + y0) / 1000:.3f}) to ({(x + x1) / 1000:.3f} {(y + y1) / 1000:.3f}) um in the database")
cases.append(("moved", original.replace(vdd.group(0), moved, 1), False, words))
print(f"NOTE supply_pins_bad: VDD strap at x {(x + x0) / 1000:.3f} to {(x + x1) / 1000:.3f} um moved {MOVE / 1000:g} um east")

# A VSS shape written in a form that the check does not read.
vss = supply_entry(original, "VSS")
polygon = re.sub(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                 r"+ POLYGON \1 ( \2 \3 ) ( \4 \3 ) ( \4 \5 ) ( \2 \5 )", vss.group(0), count=1)
cases.append(("unread", original.replace(vss.group(0), polygon, 1), False, "FAIL supply_pins: unread line in pin VSS"))

# No supply pin at all.
count = int(re.search(r"^PINS (\d+) ;$", original, re.M).group(1))
bare = original.replace(vdd.group(0), "", 1).replace(vss.group(0), "", 1)
bare = re.sub(r"^PINS \d+ ;$", f"PINS {count - 2} ;", bare, count=1, flags=re.M)
cases.append(("empty", bare, False, "FAIL supply_pins: the footprint holds no VDD pin shape"))

cases.append(("missing", None, False, "FAIL supply_pins: no footprint"))

# CHECK
missed = []
for name, content, passes, words in cases:
    path = os.path.join(arguments.copy, f"footprint_{name}.def")
    if content is not None:
        with open(path, "w") as text:
            text.write(content)
    command = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), "-python",
               os.path.join(CHECKS, "supply_pins.py"), arguments.odb, path]
    print(f"NOTE supply_pins_bad: case {name}: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"case {name}: supply_pins.py timed out after {arguments.timeout} s")
    print("".join(f"  {line}\n" for line in result.stdout.splitlines() if "supply_pins" in line or "Supply" in line), end="")
    seen = any(line.startswith(words) for line in result.stdout.splitlines())
    if (result.returncode == 0) != passes or not seen:
        missed.append(f"{name} (exit code {result.returncode}, {'line' if seen else 'no line'} '{words}')")

if missed:
    fail(f"{len(missed)} of {len(cases)} cases not as expected: {'; '.join(missed)}")
print(f"PASS supply_pins_bad: supply_pins.py passed the footprint and failed the moved strap, the unread line, "
      f"the empty pin list and the missing file, in {arguments.copy}")
