# Ouse-ACQ

Ouse-ACQ is the acquisition handover refiner of a GNSS receiver SoC. For each
candidate that coarse acquisition hands over, it stores 128 ms of 1 ms
correlator dumps at eight code offsets, transforms every 20 ms segment for
each of the 20 bit-edge positions, combines the four segments of each 80 ms
window under all eight data-sign patterns, and returns the four strongest
(offset, edge, bin, pattern, energy) tuples on a 64-bit stream on the fabric
clock. It is one flat IHP SG13G2 block at 143.22 MHz with six SRAM macros.

![Routed layout, run f3](doc/layout.png)

The picture is the routed layout of run f3 (run r11 after its last ECO
round), drawn by `flow/picture.tcl`; its routing congestion map is
`runs/f3_congestion.png`. The block is **signed off**: `signoff run
signoff/ouse_acq.toml` on that layout gave `SIGNOFF PASS` with 29 checks
passed, in both modes at the slow, typical and fast corners (`runs/full_f3.rst`),
and the project's own checks all pass on it.

## Targets and results

Every figure below comes from run f3 unless the last column says otherwise:
the RTL of commit d45777f and the flow scripts of commit a64fcf7 (9698857
changes only a comment), taken to GDS by run r11 and three ECO rounds, then
signed off. Runs are described in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 6.982 ns, setup uncertainty 0.21 ns | setup slack +0.221 ns | f3 (sign-off) |
| Fabric clock | 10.0 ns, setup uncertainty 0.3 ns | met (worst setup over both clocks +0.221 ns) | f3 (sign-off) |
| Hold, fast corner | 0.05 ns uncertainty | +0.101 ns | f3 (sign-off) |
| Scan shift mode | 25 MHz, a quarter of the period each way at the ports | setup +27.7 ns, hold +0.101 ns | f3 (sign-off) |
| Throughput | at most 21,700 cycles a candidate | 21,498 cycles (`bench_candidate_cycles`) | f3 (sign-off goals) |
| Latency, last spectrum read to list | at most 18 cycles, fixed | 16 (bin k) and 17 (bin k+16), RTL assertion | bench, every run |
| Outline | 1.4:1 at 53% starting utilization | 1436.16 x 1024.38 um core, 1.402, 53.1% | f3 (own floorplan check) |
| Placed cells | about 31,000 (estimate) | 34,640 placed at placement (r11); 38,785 synthesized cells counted by sign-off (62,000 allowed); 661,817 um2 of cells routed | r11, f3 |
| Pin edges | stream and clocks west and east, scan south | held by `flow/check_floorplan.py` | f3, CI |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | 0 nets above TopMetal1 | f3 (sign-off routing) |
| Static IR drop | 3% per rail | 0.152% VSS, 0.150% VDD, ideal supplies at the TopMetal1 pins | f3 (sign-off) |
| Clock pin slew | 150 ps at typical | 144.5 ps | f3 (sign-off) |
| Core clock insertion delay | at most 2.7 ns | 1.553 to 1.972 ns at slow with derates | f3 (own check) |
| Register fanout | at most 24 loads after placement | largest 24 | r11 placement (own check) |
| Idle power | at most 15% of the workload | 10.1% (7.993 of 78.895 mW, typical) | f3 (own check) |
| Power on the workload | (recorded) | 83.12 mW at typical | f3 (sign-off) |
| DRC, LVS, antennas | clean | clean | f3 (sign-off) |
| Coverage | 90% of lines and branches | lines 99.27%, branches 98.39% | f3 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 | f3 (sign-off) |

## RTL freeze

The RTL is frozen at commit d45777f. Its last change replicated the
registers that the own fanout check found over 24 loads on run r6's
placement (`runs/floorplan_r7_r11.rst`). From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Coverage runs in CI (`make function`).

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The bit-exact model (`model/`) and the cases it generates (`tests/cases/`).
- The RTL at LANES = 2 (`rtl/`), frozen, with unit benches in `tests/unit/`.
- The top-level bench (`tb/`): 12 runs, passing on the RTL, on the synthesized and on the final netlist (sign-off gatesim, from three random starts and from all ones). Surviving mutants are each explained in `tb/README.rst`.
- Constraints by mode (`constraints/`), the flow to GDS with three scripted ECO rounds (`flow/`), the hand-off views (GDS, LEF, Liberty at slow, typical and fast, each from a session of its own, netlist, SPEF for each corner, SDC), the own checks (`checks/`).
- The full sign-off of run f3: `SIGNOFF PASS`, figures recorded in `runs/signoff.csv` (written by `signoff run --record`). `signoff/pending` is empty and has been removed.
- The rebuild from a clean checkout: `make signoff FLOW_CORES=8` on a fresh clone of commit f81f738 (run f4, 71 min) reproduced f3's figures exactly, with `SIGNOFF PASS` and the record check passing. Run r11 ran at 6 threads up to global route and f4 at 8, with the same slacks at each stage.

Open:

- Mutants pass with little margin: 26 of 30 (26 needed) and 15 of 20 (14 needed). The four and five survivors were worked through by hand and cannot change an output under legal inputs (`tb/README.rst`), but the tool's proofs time out on them.
- The IR figure assumes ideal supplies on every TopMetal1 pin; it says little until the SoC's feed points are known.
- Hold reserve is thin: +0.101 ns at the fast corner on the spectrum SRAM data pins, which is the 0.1 ns hold margin of the flow's repair and no more.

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
| `make eco` | three ECO rounds on the routed database, each with its own views; the last (`eco3`) is the signed-off layout |
| `make signoff FLOW_CORES=8` | everything from a clean checkout to `eco3`, then `signoff run` on it and the own checks |
| `make own-checks` | the project's own checks on the same results (`checks/`) |
| `make pictures` | layout picture and congestion map of the last ECO round |
| `tb/run.sh` | the bench's runs with Verilator, outside sign-off |
