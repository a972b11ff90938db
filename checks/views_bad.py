import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as database

from simulation import CHECKS

TOP = "ouse_acq"

parser = argparse.ArgumentParser(usage="%(prog)s package --copy FOLDER [--timeout S] -- views.py options")
parser.add_argument("package", help="the hand-off folder to copy")
parser.add_argument("--copy", required=True, help="the folder for the faulty copy; it is emptied first")
parser.add_argument("--timeout", type=int, default=3600)
split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
arguments = parser.parse_args(sys.argv[1:split])
options = sys.argv[split + 1:]


def fail(message):
    print(f"FAIL views_bad: {message}")
    sys.exit(1)


def source(name):
    path = os.path.join(arguments.package, name)
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def replace(name, pattern, replacement, flags=0):
    with open(os.path.join(arguments.copy, name)) as text:
        content = text.read()
    changed, count = re.subn(pattern, replacement, content, count=1, flags=flags)
    if count != 1:
        fail(f"the fault cannot be made in {name}: no match for {pattern}")
    with open(os.path.join(arguments.copy, name), "w") as text:
        text.write(changed)


# COPY
shutil.rmtree(arguments.copy, ignore_errors=True)
os.makedirs(arguments.copy)
for name in sorted(os.listdir(arguments.package)):
    shutil.copyfile(source(name), os.path.join(arguments.copy, name))

# FAULTS
# Each fault must turn its own check to FAIL: (check, words in its line).
expected = []

with open(os.path.join(arguments.copy, f"{TOP}.lef")) as text:
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text.read()).group(1))
replace(f"{TOP}.lef", r"  PIN m_res_tdata\[63\]\n.*?  END m_res_tdata\[63\]\n", "", re.S)
expected.append(("ports", "m_res_tdata"))
replace(f"{TOP}.lef", r"(PIN s_corr_tvalid\n.*?RECT\s+)0 ([\d.]+) 0\.72 ([\d.]+)",
        lambda match: f"{match.group(1)}{width - 0.72:.2f} {match.group(2)} {width:.2f} {match.group(3)}", re.S)
expected.append(("pin edges", "s_corr_tvalid on east"))
# Two bits of the result bus swapped.
with open(os.path.join(arguments.copy, f"{TOP}.lef")) as text:
    content = text.read()
content, count = re.subn(r"(PIN|END) m_res_tdata\[([34])\]\n",
                         lambda match: f"{match.group(1)} m_res_tdata[{7 - int(match.group(2))}]\n", content)
if count != 4:
    fail(f"the fault cannot be made in {TOP}.lef: {count} PIN and END lines of m_res_tdata[3] and [4]")
with open(os.path.join(arguments.copy, f"{TOP}.lef"), "w") as text:
    text.write(content)
expected.append(("pin order", "m_res_tdata[4] lies south of m_res_tdata[3]"))
replace(f"{TOP}.lef", r"  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 110 110 ;\n")
expected.append(("TopMetal2 in the LEF", "1 obstructions"))

# A decap left out of the netlist with supply pins.
replace(f"{TOP}_pg.v", r"\n\s*sg13g2_decap_4\s+\S+\s*\([^;]*;", "")
expected.append(("power netlist cells", "sg13g2_decap_4"))

# A strap on TopMetal2 (134/0 in the kit's layer properties).
layout = database.Layout()
layout.read(os.path.join(arguments.copy, f"{TOP}.gds"))
layout.top_cell().shapes(layout.layer(134, 0)).insert(database.DBox(100, 100, 110, 600))
os.remove(os.path.join(arguments.copy, f"{TOP}.gds"))
layout.write(os.path.join(arguments.copy, f"{TOP}.gds"))
expected.append(("TopMetal2 in the GDS", "134/0"))

# The fast view written with slow delays.
with open(os.path.join(arguments.copy, f"{TOP}_slow.lib")) as text:
    content = text.read()
os.remove(os.path.join(arguments.copy, f"{TOP}_fast.lib"))
with open(os.path.join(arguments.copy, f"{TOP}_fast.lib"), "w") as text:
    text.write(content.replace(f"library ({TOP}_slow)", f"library ({TOP}_fast)", 1))
expected.append(("Liberty fast against flat timing", "differences"))
expected.append(("clock insertion fast", "clock_tree_path"))

replace(f"{TOP}_func_slow.sdc", r"(create_clock -name clk_core -period )(\d+(\.\d+)?)",
        lambda match: f"{match.group(1)}{float(match.group(2)) - 0.3:.3f}")
expected.append(("slack func slow", "against sign-off"))

# A bound left as a Tcl expression, which the integrator's tools may not read.
replace(f"{TOP}_shift_fast.sdc", r"\Z", "set bound [expr {2 * 40.0}]\nset_max_delay $bound -from [get_ports rst_core_n]\n")
expected.append(("SDC shift fast", "not plain"))

# A tenth of the nets' parasitics left out of the slow SPEF: only drivers on a net count as lacking
# parasitics, so the flat timing and the slack checks at slow must find them over their 2% guard.
with open(os.path.join(arguments.copy, f"{TOP}_slow.spef")) as text:
    content = text.read()
head, *nets = re.split(r"(?m)^(?=\*D_NET )", content)
if len(nets) < 1000 or not nets[-1].rstrip().endswith("*END"):
    fail(f"the fault cannot be made in {TOP}_slow.spef: {len(nets)} nets")
kept = [net for number, net in enumerate(nets) if number % 10 != 5]
os.remove(os.path.join(arguments.copy, f"{TOP}_slow.spef"))
with open(os.path.join(arguments.copy, f"{TOP}_slow.spef"), "w") as text:
    text.write(head + "".join(kept))
expected.append(("flat timing slow", "nets have no parasitics"))
expected.append(("slack shift slow", "nets have no parasitics"))

# A missing view: the checks that need it cannot run, so they fail.
os.remove(os.path.join(arguments.copy, f"{TOP}_typ.spef"))
expected.append(("Liberty typ against flat timing", "cannot run"))
expected.append(("slack func typ", "cannot run"))

# CHECK
command = [sys.executable, "-u", os.path.join(CHECKS, "views.py"), arguments.copy] + options
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"views.py timed out after {arguments.timeout} s")
print(result.stdout, end="")
lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL views: ")]
missed = []
for item, words in expected:
    if not any(line.startswith(f"FAIL views: {item}: ") and words in line for line in lines):
        missed.append(item)
if result.returncode == 0:
    missed.append("exit code 0")
if missed:
    fail(f"{len(missed)} of {len(expected)} faults not caught: {', '.join(missed)}")
print(f"PASS views_bad: views.py failed on every one of the {len(expected)} faults made in {arguments.copy}")
