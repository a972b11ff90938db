import argparse
import os
import re
import sys

from simulation import CHECKS, PROJECT, CheckError, cell_models, design, liberty, read_netlist, require, run, sram_models, verilate

SCOPE = "power_top/bench/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("netlist", help="the netlist written from the same database")
parser.add_argument("--parasitics", default="extract", help="a SPEF file, 'extract' (routed database) or 'estimate'")
parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints/ouse_acq_func.sdc"))
parser.add_argument("--limit-percent", type=float, default=15.0)
parser.add_argument("--coverage-percent", type=float, default=95.0)
parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/idle_power"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()


# ACTIVITY FILES
# Verilator records each signal once, under whichever name it meets first: a net of the netlist or a pin of a
# cell. The timer reads only cell pins from a SAIF file, so every pin is written out again with the activity
# of the net that it is on.
def read_saif(path):
    """The dut scope of a Verilator SAIF file: duration, {net: record}, {(instance, pin): record}."""
    with open(path) as text:
        content = text.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", content)
    timescale = re.search(r"\(TIMESCALE\s+([^)]+)\)", content)
    if not duration or not timescale:
        raise CheckError(f"{path} has no duration or time scale")
    nets, pins = {}, {}
    path_names = []
    for token in re.finditer(r"\(INSTANCE[ \t]+([^\s()]+)|\(NET\b|\(([^\s()]+)[ \t]+(\(T0[^\n]*)\)[ \t]*$|\)", content, re.M):
        if token.group(1):
            path_names.append(token.group(1))
        elif token.group(0) == "(NET":
            path_names.append(None)
        elif token.group(2):
            scope = [name for name in path_names if name]
            if scope == ["power_top", "bench", "dut"]:
                nets[token.group(2)] = token.group(3)
            elif len(scope) == 4 and scope[:3] == ["power_top", "bench", "dut"]:
                pins[(scope[3], token.group(2))] = token.group(3)
        elif path_names:
            path_names.pop()
    return duration.group(1), timescale.group(1), nets, pins


def rewrite(module, source, target):
    """Write target with every cell pin of the netlist, and return the share of pins that had activity."""
    duration, timescale, nets, pins = read_saif(source)
    records = {}
    for name, bits in ((name, entry["bits"]) for name, entry in module["netnames"].items()):
        for index, bit in enumerate(bits):
            key = f"{name}\\[{index}\\]" if len(bits) > 1 else name
            if key in nets:
                records[bit] = nets[key]
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if len(bits) == 1 and (name, pin) in pins:
                records.setdefault(bits[0], pins[(name, pin)])
            else:
                for index, bit in enumerate(bits):
                    if (name, f"{pin}\\[{index}\\]") in pins:
                        records.setdefault(bit, pins[(name, f"{pin}\\[{index}\\]")])
    found = total = 0
    with open(target, "w") as text:
        text.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE {timescale})\n'
                   f"(DURATION {duration})\n(INSTANCE power_top\n(INSTANCE bench\n(INSTANCE dut\n(NET\n")
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if bit in records:
                    text.write(f"({name}\\[{index}\\] {records[bit]})\n" if len(port["bits"]) > 1 else f"({name} {records[bit]})\n")
        text.write(")\n")
        for name, cell in module["cells"].items():
            lines = []
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    total += 1
                    if bit in records:
                        found += 1
                        pin_name = f"{pin}\\[{index}\\]" if len(bits) > 1 else pin
                        lines.append(f"({pin_name} {records[bit]})\n")
            if lines:
                escaped = name.replace("/", "\\/")
                text.write(f"(INSTANCE {escaped}\n(NET\n{''.join(lines)}))\n")
        text.write(")))\n)\n")
    return found, total


def power(activity, parasitics, spef_out, log):
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(liberty()), CHECK_ODB=arguments.odb,
                       CHECK_SDC=arguments.sdc, CHECK_PARASITICS=parasitics, CHECK_SPEF_OUT=spef_out,
                       CHECK_ACTIVITY=activity, CHECK_SCOPE=SCOPE)
    output = run(["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), os.path.join(CHECKS, "power.tcl")],
                 log, arguments.timeout, environment=environment)
    groups = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise CheckError(f"unparsed power line '{line}' in {log}")
    found = re.search(r"^Found (\d+) unannotated drivers", output, re.M)
    unannotated = re.search(r"^UNANNOTATED ON NETS (\d+)", output, re.M)
    nets = re.search(r"^NETS (\d+)", output, re.M)
    if not found or not unannotated or not nets or re.search(r"^UNPARSED ", output, re.M):
        raise CheckError(f"no parasitic annotation report, or an unparsed line in it (see {log})")
    # Drivers that join no net need no parasitics. A few constant and unrouted nets have none either; more
    # than 2% means the parasitics were not read.
    if int(unannotated.group(1)) > 0.02 * int(nets.group(1)):
        raise CheckError(f"{unannotated.group(1)} of {nets.group(1)} nets have no parasitics (see {log})")
    annotated = re.search(r"^saif\s+(\d+)", output, re.M)
    missing = [group for group in GROUPS if group not in groups]
    if missing or not annotated:
        raise CheckError(f"no {', '.join(missing) or 'annotation'} figure in the power report (see {log})")
    return groups, int(annotated.group(1))


def main():
    os.makedirs(arguments.work, exist_ok=True)
    require(arguments.odb, arguments.netlist, arguments.sdc)
    if arguments.parasitics not in ("extract", "estimate"):
        require(arguments.parasitics)
    plusargs = design()["bench"]["plusargs"]
    runs = {"workload": [entry for entry in plusargs if "workload" in entry],
            "idle": [entry for entry in plusargs if entry.split() == ["+test=idle"]]}
    if len(runs["workload"]) != 1 or len(runs["idle"]) != 1:
        raise CheckError("the bench needs exactly one workload run and one +test=idle run")
    period = design()["clocks"][0]["period_ns"]

    # ACTIVITY FROM THE NETLIST
    module = read_netlist(arguments.netlist, arguments.work, arguments.timeout)
    sources = [os.path.join(CHECKS, "power_top.sv"), os.path.join(PROJECT, design()["bench"]["files"][0]), arguments.netlist]
    sources += cell_models(arguments.work, arguments.timeout) + sram_models()
    binary = verilate("power_top", sources, arguments.work, arguments.timeout, arguments.threads, ["--trace-saif", "--trace-underscore"])
    figures = {}
    parasitics = arguments.parasitics
    for name in ("workload", "idle"):
        recorded = os.path.join(arguments.work, f"{name}.saif")
        log = os.path.join(arguments.work, f"{name}.log")
        output = run([binary] + runs[name][0].split() + [f"+period_ns={period}", f"+activity={recorded}"], log, arguments.timeout)
        verdict = [line for line in output.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE ", "SIGNOFF "))]
        if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in verdict):
            raise CheckError(f"the bench run {runs[name][0]} did not pass on the netlist (see {log})")
        activity = os.path.join(arguments.work, f"{name}.pins.saif")
        found, pins = rewrite(module, recorded, activity)
        coverage = 100.0 * found / max(pins, 1)
        print(f"Power: {runs[name][0]}: activity on {coverage:.1f}% of {pins} cell pins")
        if coverage < arguments.coverage_percent:
            raise CheckError(f"activity on only {coverage:.1f}% of the cell pins in {runs[name][0]}")

        # POWER AT THE TYPICAL CORNER
        # A routed database is extracted once; the second session reads that SPEF.
        spef = os.path.join(arguments.work, "typical.spef")
        groups, annotated = power(activity, parasitics, spef, os.path.join(arguments.work, f"{name}.power.log"))
        if annotated < found:
            raise CheckError(f"the timer matched {annotated} of the {found} pins in {activity}")
        if parasitics == "extract":
            parasitics = spef
        figures[name] = groups
        cells = sum(groups[group][3] for group in CELL_GROUPS)
        print(f"Power: {runs[name][0]}: standard cells {1e3 * cells:.3f} mW (sequential {1e3 * groups['Sequential'][3]:.3f}, "
              f"combinational {1e3 * groups['Combinational'][3]:.3f}, clock {1e3 * groups['Clock'][3]:.3f}), "
              f"macros {1e3 * groups['Macro'][3]:.3f} mW, total {1e3 * groups['Total'][3]:.3f} mW")

    # RATIO
    workload = sum(figures["workload"][group][3] for group in CELL_GROUPS)
    idle = sum(figures["idle"][group][3] for group in CELL_GROUPS)
    if workload <= 0:
        raise CheckError("the workload shows no standard-cell power")
    ratio = 100.0 * idle / workload
    message = (f"idle standard-cell power {1e3 * idle:.3f} mW is {ratio:.1f}% of the workload's {1e3 * workload:.3f} mW, "
               f"limit {arguments.limit_percent:g}% ({os.path.basename(arguments.odb)}, typical corner)")
    if ratio > arguments.limit_percent:
        print(f"FAIL idle_power: {message}")
        sys.exit(1)
    print(f"PASS idle_power: {message}")


try:
    main()
except CheckError as error:
    print(f"FAIL idle_power: {error}")
    sys.exit(1)
