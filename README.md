# Ouse-ACQ

Ouse-ACQ is the acquisition handover refiner of a GNSS receiver SoC. For each
candidate that coarse acquisition hands over, it stores 128 ms of 1 ms
correlator dumps at eight code offsets, transforms every 20 ms segment for
each of the 20 bit-edge positions, combines the four segments of each 80 ms
window under all eight data-sign patterns, and returns the four strongest
(offset, edge, bin, pattern, energy) tuples on a 64-bit stream on the fabric
clock. It is one flat IHP SG13G2 block at 143.22 MHz with six SRAM macros.

![Routed layout, run f6](doc/layout.png)

**Release 1.0 is commit 65d79aa.** The picture is the routed layout of run
f6, the rebuild of that commit from a clean checkout, drawn by
`flow/picture.tcl`; its routing congestion map is `runs/f6_congestion.png`.
The block is **signed off**: on f6, `make signoff` gave `SIGNOFF PASS` and
every own check passed, `make handoff` built and checked the hand-off
package, and `signoff run --release` gave `SIGNOFF PASS` (`runs/release_1_0.rst`).
Later commits change only documents and run records.

## Targets and results

Every figure below comes from run f6 unless the last column says otherwise:
commit 65d79aa from a clean checkout, synthesis to GDS, three ECO rounds (the
first moves the port buffers to their pins), sign-off and the own checks.
Runs are described in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 6.982 ns, setup uncertainty 0.21 ns | setup slack +0.221 ns | f6 (sign-off) |
| Fabric clock | 10.0 ns, setup uncertainty 0.3 ns | met (worst setup over both clocks +0.221 ns) | f6 (sign-off) |
| Hold, fast corner | 0.05 ns uncertainty | +0.100 ns | f6 (sign-off) |
| Scan shift mode | 25 MHz, a quarter of the period each way at the ports | setup +27.7 ns, hold +0.100 ns | f6 (sign-off) |
| Throughput | at most 21,700 cycles a candidate | 21,498 cycles (`bench_candidate_cycles`) | f6 (sign-off goals) |
| Latency, last spectrum read to list | at most 18 cycles, fixed | 16 (bin k) and 17 (bin k+16), RTL assertion | bench, every run |
| Outline | 1.4:1 at 53% starting utilization; die at most 1,540,000 um2 | 1436.16 x 1024.38 um core, 1.402, 53.1%; die 1,536,917 um2 | f6 (own floorplan check, sign-off goals) |
| Placed cells | about 31,000 (estimate) | 37,291 placed; 38,785 synthesized cells counted by sign-off (62,000 allowed); 661,811 um2 of cells | f6 |
| Pin edges | stream and clocks west and east, scan south | held by `flow/check_floorplan.py` and the view check | f6, CI |
| Port buffers | one cell at each signal pin | every port's cell within 60 um of its pin (median 24 um) | f6 (same layout as f5, measured there) |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | 0 wire above TopMetal1; no TopMetal2 shape in the LEF or GDS | f6 (sign-off routing, view check) |
| Static IR drop | 3% per rail | 0.152% VSS, 0.150% VDD with ideal supplies on TopMetal1; 0.216% VSS, 0.237% VDD fed at the kit's stock TopMetal2 crossings | f6 (sign-off, own feed check) |
| Clock pin slew | 150 ps at typical | 144.3 ps | f6 (sign-off) |
| Core clock insertion delay | at most 2.7 ns | at most 1.967 ns at slow with derates | f6 (own check) |
| Register fanout | at most 24 loads after placement | largest 24 | f6 placement (own check) |
| Idle power | at most 15% of the workload | 10.1% (7.992 of 78.887 mW, typical) | f6 (own check) |
| Power on the workload | (recorded) | 83.12 mW at typical | f6 (sign-off) |
| DRC, LVS, antennas | clean | clean | f6 (sign-off) |
| Coverage | 90% of lines and branches | lines 99.27%, branches 98.39% | f6 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 (28 and 19 in the `--seed 2` draw) | f6 (sign-off); seed 2 on the same RTL and bench |
| Planted faults | each caught | 18 of 18 (design review rows, assertions, crossing) | f6 (sign-off faults) |
| Hand-off views | consistent, timing within 1% or 5 ps of flat | 28 of 28 view checks pass | f6 (`make handoff`) |

## RTL freeze

The RTL logic is frozen at commit d45777f. Its last change replicated the
registers that the own fanout check found over 24 loads on run r6's
placement (`runs/floorplan_r7_r11.rst`). Commit 700a127 added assertions
only, with the synthesized netlist unchanged (same text), so that the
properties on which the surviving mutants' explanations rest are checked in
every bench run. An RTL change needs a reason from a report, a review or a
failing test, named in its commit. Coverage runs in CI (`make function`).

## What is closed and what is open

Closed, at release 1.0 (commit 65d79aa, run f6):

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The bit-exact model (`model/`) and the cases it generates (`tests/cases/`).
- The RTL at LANES = 2 (`rtl/`), frozen, with unit benches in `tests/unit/`.
- The top-level bench (`tb/`): 12 runs, passing on the RTL, on the synthesized and on the final netlist (sign-off gatesim, from three random starts and from all ones). Surviving mutants are each explained in `tb/README.rst`, and the design properties behind those explanations are RTL assertions.
- Every RTL row of the review table has a planted fault (`tests/cases/faults/`) that sign-off's faults check requires to be caught; rows 7 to 10 concern the plan and layout and are covered by runs.
- Constraints by mode (`constraints/`), the flow to GDS with three scripted ECO rounds (`flow/`), the own checks (`checks/`).
- The hand-off package (`make handoff`): GDS, LEF, netlists with and without supply pins, Liberty and SPEF at slow, typical and fast, an SDC of plain numbers for each mode and corner, and a SHA-256 manifest, with our view checks passing.
- The full sign-off of run f6 and the release bars: `SIGNOFF PASS`, figures recorded in `runs/signoff.csv` by a `signoff run --record` on f6, against which the release bars passed. `signoff/pending` is empty and has been removed.
- The rebuild from a clean checkout is repeatable: runs f5 (commit c105c56) and f6 (65d79aa) gave the same layout, and the trial t1 on the signed-off base reached the same ECO results.

Open:

- Mutants pass with little margin in the default draw: 26 of 30 (26 needed) and 15 of 20 (14 needed). The survivors cannot change an output under legal inputs (`tb/README.rst`, with assertions for the properties used), but the tool's proofs time out on them.
- Hold reserve is thin: +0.100 ns at the fast corner, the 0.1 ns hold margin of the flow's repair and no more.
- Setup reserve against extraction: setup at slow reaches zero at 20% more capacitance than the nominal rules give (sign-off's slow corner takes 12%). The kit's Magic-based rules would give 2.6 times the capacitance; a field solution supports the rules in use (`runs/release_1_0.rst`).
- The kit in `$PDK_ROOT` carries a newer standard-cell Liberty (0.1.4) than the flow's platform (0.1.3), with which setup at slow was +0.059 ns on f3's layout. Sign-off and the views use 0.1.3.
- No crosstalk or electromigration analysis, and no metal fill or density check inside the block (`doc/integration.rst`).
- The chip's own drop adds to the block's; the 3% is met by the block alone at any TopMetal2 pitch that crosses every strap, and the share between block and chip is the integrator's to agree.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`). `build/` holds
every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, generated cases unchanged, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and `signoff run --early` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place LANES=2` | synthesis, floorplan and placement, each stage rerun only when its inputs' content changes |
| `make finish`, `make views` | clock tree, routing, GDS, and the base flow's hand-off views |
| `make eco` | three ECO rounds on the routed database, each with its own views: the first moves the port buffers to their pins, the others repair timing; the last (`eco3`) is the signed-off layout |
| `make signoff FLOW_CORES=8` | everything from a clean checkout to `eco3` and the hand-off package, then `signoff run` on it (faults included) and the own checks |
| `make handoff` | after `make signoff`: the signed-off layout's views for the integrator in `build/handoff/` (GDS, LEF, netlist with and without supply pins, Liberty, SPEF and an SDC of plain numbers for each mode at slow, typical and fast, and `manifest.txt`), each SDC timed against the sign-off SDC, then the view checks (`make check-views`) |
| `signoff run signoff/ouse_acq.toml --release` | the release bars on the same layout |
| `make own-checks` | the project's own checks on the same results (`checks/`), the view and feed-point drop checks among them |
| `make pictures` | layout picture and congestion map of the last ECO round |
| `tb/run.sh` | the bench's runs with Verilator, outside sign-off |
