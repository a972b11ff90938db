import argparse
import os
import re
import sys

from simulation import (CHECKS, PDK, PROJECT, CheckError, design, find_register, liberty, read_netlist, require, run,
                        sram_models, verilog_name)

SHOWN_ERRORS = 5

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[], help="a gate netlist to run as well")
parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"), help="the design description")
parser.add_argument("--register", action="append", default=[],
                    help="a one-bit register (instance path, such as u_ingest.cfg_error_q) that must be known after reset "
                         "and leave its reset value at least once")
parser.add_argument("--testbench", default=os.path.join(CHECKS, "four_state_tb.sv"),
                    help="the testbench; another one serves to see the check fail")
parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/four_state"))
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


SUMMARY = re.compile(r"four-state: \d+ samples of 3 outputs, \d+ words accepted, \d+ result packets, "
                     r"(\d+) with the configuration-error flag$")
REGISTER_SUMMARY = re.compile(r"four-state: register (\S+) unknown at \d+ of \d+ samples, "
                              r"away from its reset value at (\d+),")


def probes(paths):
    """The testbench's register probes: each register sampled with the outputs, unknown values reported, and
    the samples counted at which it is known and differs from its value at the first sample (in reset)."""
    lines = ["module four_state_registers;", "  int errors = 0;"]
    for index in range(len(paths)):
        lines += [f"  int unknown_{index} = 0;", f"  int moved_{index} = 0;", f"  logic first_{index};",
                  f"  logic seen_{index} = 1'b0;"]
    lines += ["", "  task automatic sample(input string edge_name);"]
    for index, (name, path) in enumerate(paths.items()):
        lines += [f"    if (!seen_{index}) begin",
                  f"      first_{index} = {path};",
                  f"      seen_{index} = 1'b1;",
                  "    end",
                  f"    if (^({path}) === 1'bx) begin",
                  f"      unknown_{index}++;",
                  "      errors++;",
                  "      if (errors <= 20)",
                  f"        $display(\"%0.3f ns: unknown register: {name} is %b at %s\", $realtime, {path}, edge_name);",
                  f"    end else if ({path} !== first_{index}) begin",
                  f"      moved_{index}++;",
                  "    end"]
    lines += ["  endtask", "", "  task automatic summary(input int samples);"]
    for index, (name, path) in enumerate(paths.items()):
        lines.append(f"    $display(\"four-state: register {name} unknown at %0d of %0d samples, away from its reset value "
                     f"at %0d, %b after the first reset, %b at the end\", unknown_{index}, samples, moved_{index}, "
                     f"first_{index}, {path});")
    lines += ["  endtask", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    os.makedirs(arguments.work, exist_ok=True)
    require(arguments.design, arguments.testbench, *arguments.netlist)

    # MODELS
    # Icarus reads the kit's own four-state cell models, which include the clock gate sg13g2_slgcp_1, and
    # the SRAMs' functional models.
    cells = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")] + sram_models()
    require(*models)

    # RTL ELABORATION
    # Icarus 13 cannot index a packed array by a loop variable inside a function (seg_fft, comb_energy,
    # combiner), so the synthesis front end elaborates the RTL first, without optimization. Every register
    # and branch stays, as a multiplexer that gives an unknown result for an unknown select. A revision's
    # description lists its emitted RTL under "verilog", because its "files" hold the patch.
    top = design(arguments.design)
    files = [os.path.join(PROJECT, path) for path in top.get("verilog", top["files"])]
    require(*files)
    elaborated = os.path.join(arguments.work, "rtl_elaborated.v")
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(liberty())}; "
         f"read_slang --keep-hierarchy --ignore-assertions --top {top['top']} {' '.join(files)}; "
         f"proc; opt_clean; write_verilog -noattr {elaborated}"], os.path.join(arguments.work, "elaborate.log"), arguments.timeout)

    # RUNS
    # A register is found in the RTL by its instance path, and in a netlist as a flop, by its name or by the
    # net that its Q drives.
    failures = []
    for name, source in [("rtl", elaborated)] + [(os.path.basename(path), path) for path in arguments.netlist]:
        if source == elaborated:
            paths = {register: ".".join(["four_state_tb.dut"] + [verilog_name(part) for part in register.split(".")])
                     for register in arguments.register}
        else:
            module = read_netlist(source, arguments.work, arguments.timeout) if arguments.register else {}
            paths = {}
            for register in arguments.register:
                try:
                    cell = find_register(module, register)
                except CheckError as error:
                    raise CheckError(f"{error} {name}")
                print(f"  {name}: register {register} is flop {cell} ({module['cells'][cell]['type']})")
                paths[register] = f"four_state_tb.dut.{verilog_name(cell)}.Q"
        probe_file = os.path.join(arguments.work, f"{name}.registers.sv")
        with open(probe_file, "w") as text:
            text.write(probes(paths))

        image = os.path.join(arguments.work, f"{name}.vvp")
        compile_log = os.path.join(arguments.work, f"{name}.compile.log")
        try:
            run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", image,
                 arguments.testbench, probe_file, source] + models, compile_log, arguments.timeout)
        except CheckError:
            with open(compile_log) as text:
                unbound = re.findall(r"Unable to bind [\w/]+ `four_state_tb\.dut\.([^']+)'", text.read())
            if unbound:
                raise CheckError(f"no register {unbound[0]} in the {name} run (see {compile_log})")
            raise
        log = os.path.join(arguments.work, f"{name}.log")
        output = run(["vvp", "-n", image], log, arguments.timeout)
        lines = [line for line in output.splitlines() if line.strip() and "$finish called" not in line]
        shown = [line for line in lines if "unknown output" in line][:SHOWN_ERRORS]
        shown += [line for line in lines if "unknown register" in line][:SHOWN_ERRORS]
        shown += [line for line in lines if "wrong result" in line][:SHOWN_ERRORS]
        for line in shown + [line for line in lines if line.startswith(("four-state:", "FOUR STATE"))]:
            print(f"  {name}: {line}")
        if not lines or lines[-1] != "FOUR STATE PASS" or any("FAIL" in line for line in lines):
            failures.append(f"{name}: an output or named register unknown, a wrong result, or no finish (see {log})")

        # FLAG AND REGISTER ACTIVITY
        # A stimulus that stops setting the flag, or leaves a named register at its reset value, shows nothing
        # about those bits, so either fails the run.
        summary = [SUMMARY.fullmatch(line) for line in lines if line.startswith("four-state: ") and "samples of" in line]
        if len(summary) != 1 or summary[0] is None:
            failures.append(f"{name}: no summary line with the flagged result count (see {log})")
        elif int(summary[0].group(1)) == 0:
            failures.append(f"{name}: no result header with the configuration-error flag set and every bit known "
                            f"(see {log})")
        moved = {}
        for line in lines:
            match = REGISTER_SUMMARY.match(line)
            if match:
                moved[match.group(1)] = int(match.group(2))
        for register in arguments.register:
            if register not in moved:
                failures.append(f"{name}: no summary line for register {register} (see {log})")
            elif moved[register] == 0:
                failures.append(f"{name}: register {register} never leaves its reset value (see {log})")

    # VERDICT
    if failures:
        print("FAIL four_state: " + "; ".join(failures))
        sys.exit(1)
    named = f" and none of the {len(arguments.register)} named registers" if arguments.register else ""
    print(f"PASS four_state: no control output{named} unknown after reset, and the configuration-error flag set in a "
          f"known result header, on the RTL and {len(arguments.netlist)} netlist(s)")


try:
    main()
except CheckError as error:
    print(f"FAIL four_state: {error}")
    sys.exit(1)
