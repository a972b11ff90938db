import argparse
import csv
import math
import os
import re
import sys
import time
import traceback

from simulation import PDK, PLATFORM, PROJECT, CheckError, run

TOP = "ouse_acq"
CORNERS = ("slow", "fast")
CELL_LIBERTY = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}

# The flow's views and the sign-off extraction write the kit's nominal capacitance with its unit set to these.
SIGNOFF_SCALE = {"slow": 1.12, "fast": 0.88}

parser = argparse.ArgumentParser()
parser.add_argument("package", help="the hand-off folder")
parser.add_argument("--periods", type=float, nargs="+", default=[6.109, 6.982], help="clk_core periods in ns")
parser.add_argument("--capacitance", type=float, nargs="+", default=[1.12, 1.16, 1.20, 1.25],
                    help="slow corner capacitance over the nominal extraction")
parser.add_argument("--kit-liberty", default=os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"),
                    help="the kit's standard-cell Liberty folder, timed at sign-off's capacitance")
parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/reserves"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
arguments = parser.parse_args()


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL reserves: {kind.__name__}: {error}", flush=True)


sys.excepthook = crash

package = os.path.abspath(arguments.package)
work = os.path.abspath(arguments.work)
started = time.time()


def fail(text):
    print(f"FAIL reserves: {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"NOTE reserves: {text}", flush=True)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no file {path}")
    return path


def liberty_revision(path):
    with open(require(path), errors="replace") as text:
        match = re.search(r'revision\s*:\s*"\$Revision:\s*([\w.]+)\s*\$"', text.read(20000))
    if match is None:
        raise CheckError(f"no revision in {path}")
    return match.group(1)


# INPUTS
try:
    slack_script = require(os.path.join(PROJECT, "checks/views_slack.tcl"))
    netlist = require(os.path.join(package, f"{TOP}.v"))
    spefs = {corner: require(os.path.join(package, f"{TOP}_{corner}.spef")) for corner in CORNERS}
    constraints = {corner: require(os.path.join(package, f"{TOP}_func_{corner}.sdc")) for corner in CORNERS}
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the platform's Liberty cannot be found")
    platform_revision = {corner: liberty_revision(os.path.join(PLATFORM, "lib", CELL_LIBERTY[corner]))
                         for corner in CORNERS}
    kit_files = {corner: os.path.abspath(os.path.join(arguments.kit_liberty, CELL_LIBERTY[corner])) for corner in CORNERS}
    kit_revision = {corner: liberty_revision(kit_files[corner]) for corner in CORNERS}
except CheckError as error:
    fail(str(error))

if len(set(platform_revision.values())) != 1 or len(set(kit_revision.values())) != 1:
    fail(f"the corners' Liberty revisions differ (platform {platform_revision}, kit {kit_revision})")
platform_revision = platform_revision["slow"]
kit_revision = kit_revision["slow"]
if kit_revision == platform_revision:
    fail(f"the kit's Liberty in {arguments.kit_liberty} is the platform's revision {platform_revision}")
if any(not 0 < period < 100 for period in arguments.periods) or any(not 0.5 < scale < 3 for scale in arguments.capacitance):
    fail("a period or capacitance scale out of range")

for folder in ("sdc", "spef", "tool"):
    os.makedirs(os.path.join(work, folder), exist_ok=True)

# The slack script takes the cell Liberty from the platform under FLOW_HOME. The kit's revision is timed
# through a folder of the same layout whose files link to the kit, so the script runs unchanged.
kit_home = os.path.join(work, "kit_liberty")
os.makedirs(os.path.join(kit_home, "platforms/ihp-sg13g2/lib"), exist_ok=True)
for corner in CORNERS:
    link = os.path.join(kit_home, "platforms/ihp-sg13g2/lib", CELL_LIBERTY[corner])
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(kit_files[corner], link)


# PARASITICS
def header_unit(data, path):
    """The span and value of the capacitance unit in a SPEF header."""
    head = data[:data.find(b"*NAME_MAP") if b"*NAME_MAP" in data[:200000] else 200000]
    units = list(re.finditer(rb"^\*C_UNIT[ \t]+(\S+)[ \t]+(\S+)[ \t]*$", head, re.M))
    if len(units) != 1 or units[0].group(2) != b"PF":
        raise CheckError(f"no single capacitance unit in pF in the header of {path}")
    try:
        return units[0].span(), float(units[0].group(1))
    except ValueError:
        raise CheckError(f"unparsed capacitance unit '{units[0].group(0).decode()}' in {path}")


packaged_unit = {}
try:
    for corner in CORNERS:
        with open(spefs[corner], "rb") as text:
            _, packaged_unit[corner] = header_unit(text.read(200000), spefs[corner])
        if abs(packaged_unit[corner] - SIGNOFF_SCALE[corner]) > 1e-9:
            raise CheckError(f"{spefs[corner]} has its capacitance unit at {packaged_unit[corner]:g} pF, sign-off's "
                             f"{corner} corner writes {SIGNOFF_SCALE[corner]:g}")
except CheckError as error:
    fail(str(error))


# The fast corner's capacitance is raised in the same proportion as the slow corner's, so that a raise stands
# for an extraction error common to both corners.
def corner_units(scale):
    return {corner: SIGNOFF_SCALE[corner] * scale / SIGNOFF_SCALE["slow"] for corner in CORNERS}


def scaled_spef(corner, unit):
    if abs(unit - packaged_unit[corner]) < 1e-9:
        return spefs[corner]
    path = os.path.join(work, "spef", f"{TOP}_{corner}_c{unit:.4f}.spef")
    with open(spefs[corner], "rb") as text:
        data = text.read()
    (start, end), _ = header_unit(data, spefs[corner])
    with open(path, "wb") as text:
        text.write(data[:start] + f"*C_UNIT {unit:.6f} PF".encode() + data[end:])
    return path


# CONSTRAINTS
def period_sdc(corner, period):
    with open(constraints[corner]) as text:
        content = text.read()
    pattern = r"^(\s*create_clock\s+-name\s+clk_core\s+-period\s+)([\d.]+)(\s+\[get_ports\s+clk_core\]\s*)$"
    clocks = re.findall(r"^\s*create_clock\b.*\bclk_core\b.*$", content, re.M)
    content, count = re.subn(pattern, rf"\g<1>{period:g}\g<3>", content, flags=re.M)
    if count != 1 or len(clocks) != 1:
        raise CheckError(f"no single plain create_clock of clk_core in {constraints[corner]}")
    path = os.path.join(work, "sdc", f"{TOP}_func_{corner}_{period:g}.sdc")
    with open(path, "w") as text:
        text.write(content)
    return path


# SLACK
def slack(corner, spef, sdc, home, stem, period):
    """Worst setup and hold of one corner through the view check's slack script."""
    output = os.path.join(work, "tool", f"{stem}.tsv")
    log = os.path.join(work, "tool", f"{stem}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, FLOW_HOME=home, CHECK_CORNER=corner, CHECK_NETLIST=netlist, CHECK_SPEF=spef,
                       CHECK_SDC=sdc, CHECK_OUT=output)
    try:
        run(["sta", "-no_splash", "-no_init", "-exit", "-threads", str(arguments.threads), slack_script], log,
            arguments.timeout, environment=environment)
    except CheckError as error:
        detail = ""
        if os.path.isfile(log):
            with open(log) as text:
                lines = [line.strip() for line in text if line.startswith(("FAIL views:", "Error", "[ERROR"))]
            detail = f": {lines[-1]}" if lines else ""
        raise CheckError(f"{error}{detail}")
    if not os.path.isfile(output):
        raise CheckError(f"no results from the slack script (see {log})")
    with open(output) as text:
        rows = [line.rstrip("\n").split("\t") for line in text]
    if not rows or rows[-1] != ["complete"]:
        raise CheckError(f"the slack script stopped before its end (see {log})")
    found = {}
    for row in rows[:-1]:
        try:
            if row[0] == "annotation" and len(row) == 3:
                found["unannotated"], found["nets"] = int(row[1]), int(row[2])
            elif row[0] == "clock" and len(row) == 4:
                found.setdefault("clocks", {})[row[1]] = (float(row[2]), row[3] == "1")
            elif row[0] == "slack" and len(row) == 4 and row[1] in ("setup", "hold"):
                value = float(row[2])
                if not math.isfinite(value) or not row[3]:
                    raise ValueError
                found[row[1]] = (value, row[3])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"unparsed line '{chr(9).join(row)}' in {output}")
    for key in ("unannotated", "clocks", "setup", "hold"):
        if key not in found:
            raise CheckError(f"no {key} in {output}")
    core = found["clocks"].get("clk_core")
    if core is None or abs(core[0] - period) > 1e-6:
        raise CheckError(f"clk_core is timed at {core[0] if core else 'no'} ns, wanted {period:g} ns (see {log})")
    ideal = sorted(name for name, (_, propagated) in found["clocks"].items() if not propagated)
    if ideal:
        raise CheckError(f"clocks {', '.join(ideal)} are not propagated (see {log})")
    if found["unannotated"] > 0.02 * found["nets"]:
        raise CheckError(f"{found['unannotated']} of {found['nets']} nets have no parasitics (see {log})")
    return found


# RUN
platform_home = os.environ["FLOW_HOME"]
cases = []
for scale in arguments.capacitance:
    label = f"capacitance x{scale:.2f}, Liberty {platform_revision}"
    if abs(scale - SIGNOFF_SCALE["slow"]) < 1e-9:
        label += " (as sign-off)"
    cases.append((label, scale, platform_home, platform_revision))
cases.append((f"capacitance x{SIGNOFF_SCALE['slow']:.2f}, Liberty {kit_revision} from the kit", SIGNOFF_SCALE["slow"],
              kit_home, kit_revision))
if len({label for label, _, _, _ in cases}) != len(cases) or len(set(arguments.periods)) != len(arguments.periods):
    fail("a capacitance scale or a period is given twice")
note(f"{package}: capacitance unit {packaged_unit['slow']:g} pF at slow and {packaged_unit['fast']:g} pF at fast; "
     f"cell Liberty {platform_revision} from the platform, {kit_revision} from {arguments.kit_liberty}")

results = {}
failures = []
for label, scale, home, revision in cases:
    units = corner_units(scale)
    paths = {}
    try:
        for corner in CORNERS:
            paths[corner] = scaled_spef(corner, units[corner])
    except (CheckError, OSError) as error:
        failures.append(f"{label}: {error}")
        print(f"FAIL reserves: {label}: {error}", flush=True)
        paths = None
    for period in arguments.periods:
        entry = {"units": units, "revision": revision}
        results[(period, label)] = entry
        if paths is None:
            continue
        for corner in CORNERS:
            stem = f"{corner}_p{period:g}_c{units[corner]:.4f}_lib{revision}"
            try:
                entry[corner] = slack(corner, paths[corner], period_sdc(corner, period), home, stem, period)
            except (CheckError, OSError) as error:
                failures.append(f"{label} at {period:g} ns, {corner}: {error}")
                print(f"FAIL reserves: {label} at {period:g} ns, {corner}: {error}", flush=True)
                continue
            print(f"reserves: {period:g} ns, {label}, {corner}: setup {entry[corner]['setup'][0]:+.4f} ns, "
                  f"hold {entry[corner]['hold'][0]:+.4f} ns", flush=True)
    if paths:
        for corner in CORNERS:
            if paths[corner] != spefs[corner]:
                os.remove(paths[corner])

# A raised capacitance or another Liberty that leaves every figure as it was has not been read.
base_label = next((label for label, scale, home, _ in cases
                   if abs(scale - SIGNOFF_SCALE["slow"]) < 1e-9 and home == platform_home), None)
for period in arguments.periods:
    base = results.get((period, base_label), {})
    for label, _, _, _ in cases:
        entry = results[(period, label)]
        if label == base_label or not all(corner in base and corner in entry for corner in CORNERS):
            continue
        if all(abs(entry[corner][side][0] - base[corner][side][0]) < 1e-9 for corner in CORNERS for side in ("setup", "hold")):
            failures.append(f"{label} at {period:g} ns: every slack equals sign-off's case, so the change was not read")
            print(f"FAIL reserves: {failures[-1]}", flush=True)


# REPORT
def figure(entry, corner, side):
    return f"{entry[corner][side][0]:+.3f}" if corner in entry else "not measured"


rows = []
for period in arguments.periods:
    for label, _, _, _ in cases:
        entry = results[(period, label)]
        rows.append([f"{period:g}", label, f"{entry['units']['slow']:.4f}", f"{entry['units']['fast']:.4f}",
                     entry["revision"], figure(entry, "slow", "setup"),
                     entry["slow"]["setup"][1] if "slow" in entry else "not measured",
                     figure(entry, "fast", "hold"), entry["fast"]["hold"][1] if "fast" in entry else "not measured"])

csv_path = os.path.join(work, "reserves.csv")
with open(csv_path, "w", newline="") as text:
    writer = csv.writer(text)
    writer.writerow(["period_ns", "case", "slow_capacitance_unit_pf", "fast_capacitance_unit_pf", "cell_liberty",
                     "setup_slow_ns", "setup_endpoint", "hold_fast_ns", "hold_endpoint"])
    for row in rows:
        writer.writerow(row)

widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in
          ((1, "Parasitics and Liberty"), (5, "Setup slow"), (7, "Hold fast"))]
print(f"\n{'Period':<8}{'Parasitics and Liberty':<{widths[0] + 2}}{'Setup slow':>{widths[1]}}  "
      f"{'Hold fast':>{widths[2]}}  Worst setup endpoint")
for row in rows:
    print(f"{row[0]:<8}{row[1]:<{widths[0] + 2}}{row[5]:>{widths[1]}}  {row[7]:>{widths[2]}}  {row[6]}")
print(f"\nSlack in ns; capacitance over the nominal extraction at slow, the fast corner raised in proportion "
      f"from {SIGNOFF_SCALE['fast']:g}. CSV: {csv_path}\n")

elapsed = time.time() - started
measured = sum(1 for row in rows for index in (5, 7) if row[index] != "not measured")
if failures:
    print(f"FAIL reserves: {len(failures)} failures, {measured} of {2 * len(rows)} figures measured on {package} "
          f"({elapsed:.0f} s)")
    sys.exit(1)
print(f"PASS reserves: all {measured} figures measured on {package} ({elapsed:.0f} s)")
