# Ouse-ACQ

Ouse-ACQ is the acquisition handover refiner of a GNSS receiver SoC. For each
candidate that coarse acquisition hands over, it stores 128 ms of 1 ms
correlator dumps at eight code offsets, transforms every 20 ms segment for
each of the 20 bit-edge positions, combines the four segments of each 80 ms
window under all eight data-sign patterns, and returns the four strongest
(offset, edge, bin, pattern, energy) tuples on a 64-bit stream on the fabric
clock. It is one flat IHP SG13G2 block with six SRAM macros. Release 2.0, in
work on main, is the speed grade -8 part at 163.68 MHz (6.109 ns) in the
footprint of release 1.2, the grade -7 part at 143.22 MHz.

![Routed layout of release 1.1, run f8](doc/layout.png)

## Releases

| Release | Grade, clock | Commit | Signed-off run | Rebuild from its own commit |
|---|---|---|---|---|
| 2.0 | -8, 163.68 MHz | not released | none yet (latest complete run g7, below) | `make signoff FLOW_CORES=8` on main |
| 1.2 | -7, 143.22 MHz | 7808abd | v7, rebuilt by v8 | `git checkout 7808abd`, then `make signoff FLOW_CORES=8` (release 1.1's layout) and `make signoff-eco1 FLOW_CORES=8` (the change in metal, `ouse_acq_eco1`) |
| 1.1 | -7, 143.22 MHz | c67db09 | f8, rebuilt by f9 | `git checkout c67db09`, then `make signoff FLOW_CORES=8` |
| 1.0 | -7, 143.22 MHz | 65d79aa | f6 | `git checkout 65d79aa`, then `make signoff FLOW_CORES=8` |

Each release's commit carries its own RTL, constraints, flow, checks and the
specification's limits it was signed off against. A clone of 7808abd, after
`make eco-rtl`, passed `signoff run signoff/ouse_acq_eco1.toml --only
lock,design,bench` against the current limits (3 passed; bench 16 of 16,
`bench_candidate_cycles` 21,498) while release 2.0 was in work.

## Release 2.0 (in work)

Release 2.0 is not signed off. Its figures come from the runs named, on
commits up to the one that this README is part of; `runs/release_2_0.rst`
holds the trials, the runs and what each change gained, and `runs/runs.rst`
the run table.

**Footprint.** `flow/ouse_acq_footprint.def`, written by `flow/footprint.py`
from release 1.2's final database, holds release 1.2's die (1467.84 x
1047.06 um), its 329 rows and its 128 pins, signal and supply, with no
components and no nets. The floorplan reads the die, the core and the signal
pins from it; the supply pins are the grid's TopMetal1 straps, compared with
it by `make check-supply-pins`.

**RTL freeze.** The RTL of release 2.0 was frozen at commit 6166f33: interface
revision 1.2 written in `rtl/`, the list insertion in two stages (both bins
in the list at cycle 17, the latency assertion's bound still 18), the
transform's rounding sums split in column groups (`FFT_LATENCY` 45), and the
combiner's stages rebalanced within their cycles. The placed trial on it (t4)
has its worst data path at +0.103 ns at the slow corner, a starting
utilization of 54.9% (the specification's 53% within 1% is missed, see the
open list) and regions at 61.4, 62.3 and 58.2% (ceiling 70%). One RTL change came after it, for a failing own check: commits
530a8fe and bf525e4 give the list's pair offer eleven registered copies, since
on run g6 one register drove 201 loads against the limit of 24.

**Latest complete run: g7** (a fresh clone of bf525e4 beside the lock,
`make signoff FLOW_CORES=8`). Sign-off: SIGNOFF FAIL with 30 checks passed;
failed only `record` (no `ouse_acq_g8` row before `--record`), open only
`frozen` (the tool item). Every own check passed but one: the SRAM clock
check, on spectrum bank B (lead 0.437 to 0.614 ns against 0.4 to 0.6 ns), whose
64 capture flops arrive over 177 ps once extracted (40 ps at the tree stage).
Runs h1 and h2, two fresh clones of 37db372 (the canonical netlist), had
equal databases through the second ECO round, and bank B's capture spread in
h1 was 268 ps. Their sign-off did not finish: the machine that held them was
replaced, and their results went with it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 6.109 ns, setup uncertainty 0.21 ns | +0.329 ns at slow (+1.491 typical, +2.070 fast) | g7 (sign-off) |
| Hold | 0.05 ns uncertainty | +0.100 ns at fast | g7 (sign-off) |
| Clock pin slew | 150 ps at typical | 90.6 ps | g7 (sign-off) |
| Power on the workload | (recorded) | 100.93 mW at typical (release 1.2: 84.18 mW) | g7 (sign-off) |
| DRC, LVS, antennas, routing, grid, static drop, equivalence, gate-level simulation, electrical | clean | clean; drop 0.250% | g7 (sign-off) |
| Planted faults | each caught | 23 of 23 | g7 (sign-off) |
| Throughput | at most 21,700 cycles a candidate | 21,500 cycles | g7 (sign-off bench) |
| Latency, last spectrum read to list | at most 18 cycles, fixed | 17 for both bins, RTL assertion | bench, every run |
| Footprint | release 1.2's die, rows and pins | die, core, 126 signal pins and the 19 VDD and 21 VSS shapes equal (own checks); the sign-off frozen check is open as a tool item | g7 |
| Starting utilization | 53% within 1%, on the footprint's core | 54.9% (miss, listed in `signoff/pending`) | k1 (own floorplan check) |
| Region density | at most 70% | 68.1 / 67.8 / 66.1% placed (west, channel, east) | g7 (own floorplan check) |
| Register fanout | at most 24 | 24 (g6: 201 before the pair copies) | g7 (own check) |
| SRAM clock lead | 0.4 to 0.6 ns at slow, source per SRAM | five SRAMs inside; bank B 0.437 to 0.614 ns (fail) | g7 (own check) |
| Insertion delay | at most 2.7 ns | 1.893 ns | g7 (own check) |
| Idle power | at most 15% | 9.8% | g7 (own check) |
| Feed-point drop, grid EM | 3%; DC limit | 0.350% VDD, 0.231% VSS; 35.78% of the limit | g7 (own checks) |
| Coverage | 90% of lines and branches | lines 99.357%, branches 98.504% | g7 (sign-off) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | g7 (sign-off) |
| Reserves at 6.109 ns | (measured) | +0.088 ns at capacitance x1.25; +0.200 ns setup and +0.068 ns hold under Liberty 0.1.4 | g7 (`make check-reserves`) |

### What is closed and what is open for release 2.0

Closed:

- The footprint DEF and its generator (`make footprint`); the floorplan reads die, core and signal pins from it, with the pin placer left out; the banks stand at release 1.2's x so that the grid's supply pins stay the footprint's. On g6's and g7's layouts the die, core, signal pins and supply pins equal the footprint's (own checks).
- Own checks against the footprint: `make check-floorplan` (die, core, each signal pin's direction, layer and box; starting utilization 53% within 1%; every region at most 70%), seen to fail on a die 1 um wider, on an output turned into an input and, for the starting utilization, on the pending list without that miss's row; `make check-supply-pins`, seen to fail on a moved strap pin. A failed item of the floorplan check with its own row in `signoff/pending` prints as a listed miss and leaves the check passing; a row under which nothing fails makes it fail.
- Interface revision 1.2 written in `rtl/`; the metal-only stage, `eco/` and `ouse_acq_eco1` left main. Every planted fault patches `rtl/` directly: the 22 of release 1.2 and `list_latency_stage` for review row R16 (bin k+16 at cycle 19); all 23 caught in g6's sign-off. `word_bin_order` and `list_latency_stage` were planted again on the lines of 530a8fe, the same edits.
- RTL changes from the placed trials (t1 to t5 in `runs/release_2_0.rst`), the RTL freeze at 6166f33, and the specification's stage-depth table, latency table, SRAM read budget and fanout table re-derived for 6.109 ns; review rows R16 to R19 (`doc/design_review.rst`).
- Timing at 163.68 MHz: g6 and g7 met setup at every corner with extracted parasitics in sign-off (+0.319 and +0.329 ns at slow) and hold (+0.101 and +0.100 ns at fast), with DRC, LVS and every other sign-off check but the record and the frozen tool item passing. The path that g5 missed (a gate and long-wire buffers left beyond bank B) is handled by the first ECO round (`flow/detours.tcl`).
- Register fanout: the list's pair offer has eleven registered copies (530a8fe, bf525e4); g7's own fanout check passed (largest 24).
- The SRAM clock taps of review row R17 in the tree stage, and `make check-sram-clocks` (each SRAM's clock source and its lead over its capture flops at slow), seen to fail on a correlation SRAM hung on `clk_fft`.
- The four-state check sets the configuration-error flag and names its four registers (release 1.2 left this open), seen to fail on a netlist without the flag's reset and on a bench without the bad writes.
- `make check-reserves` (6.109 and 6.982 ns, capacitance x1.12 to x1.25, the kit's Liberty 0.1.4), seen to fail on a package without its slow SPEF; measured on g6's package.
- The bench at the other lane counts that meet the throughput and the latency: `make bench-lanes` runs its 12 runs with the design built at `LANES` = 3 and 4, where the search's lower running maximum takes two patterns a cycle, a branch that sign-off's bench at the default 2 lanes never builds. `make bench-lanes-bad` plants the fault that the bench at 2 lanes cannot see (the last pattern of a bin never marked in that branch, `rtl/search_best.sv` line 48): 11 of 12 runs fail at each count, by the latency assertion in `search`, and with assertions left out the bench's watchdog fails them at the ports (`tb/README.rst`, section Other lane counts). Both are in `make ci`.
- `make ci` on fresh clones with an empty build folder and home: rc 0 at 4db9402 (9 min 46 s), at e3def69 (7 min 13 s) and, through `.ci/run`, at 772c966 (7 min 54 s) at be34961 with the canonical netlist (7 min 49 s; bench 16 of 16, coverage and mutants as above) at 04f150d (run ci1, 13 min 23 s beside a full run; bench 16 of 16, mutants 26 of 30 and 17 of 20, the floorplan check's one listed miss) at c11bc2b (run ci2, alone on the machine, 12 min 40 s; mutants 26 of 30 and 15 of 20) and at 9a0a96e with the bench at 3 and 4 lanes (run ci3, alone, 14 min 19 s; bench 16 of 16, mutants 27 of 30 and 15 of 20, `bench_lanes` and `bench_lanes_bad` passing).

Open:

- Release 2.0 is not signed off on `ouse_acq_g8`: no run yet has passed sign-off and every own check on one layout. g7 passed sign-off but for the record (and the frozen tool item) and every own check but the SRAM clock check, on bank B, whose capture flops spread over 177 ps once extracted: the tree stage times the long branch nets of `clk_spec` with Metal4's values and balances them 40 ps apart, and the first ECO round's tap resize moves the whole window but cannot narrow it. The fix is to come: act on the capture flops' clocks after extraction, or time the tree's long branch wires on the layers they take. `--record`, `--release`, the final table against release 1.2 and the clean rebuild's comparison wait for a run that passes.
- The clean rebuild: the flow since the RTL freeze was not reproducible, since Yosys wrote its anonymous cells in a different order from run to run (g7 and r21 parted at synthesis). Since 37db372 the netlist is put in a canonical order; h1 and h2 were equal from synthesis through the second ECO round (only `5_1_grt.odb` differs, not looked into); their sign-off did not finish.
- Starting utilization: 54.9% against the specification's 53% within 1% (run k1), a miss listed in `signoff/pending` (`check-floorplan:starting_utilization`). Release 2.0's netlist has 508,012 um2 of cells without ABC buffers in release 1.2's fixed core of 1,471,174 um2. Release 1.2's RTL gives 481,846 um2 (53.1%) in the same core (run a0), so the grade -8 pipeline registers and carry-select adds account for the 26,200 um2; adder maps and ABC's delay target moved the area by 0.2 points at most (runs a1 to a7). Meeting 54% needs 12,500 um2 less cell area and 53% needs 27,200 um2 less, about all that grade -8 added, which its timing rests on. The drop-in footprint rules out a larger core.
- The sign-off frozen check stops on a start that holds no cell, so it cannot compare the footprint DEF; it stays in `signoff/pending` as a tool item (tried again with signoff 1.6d on g4's layout: the same stop), and the own floorplan and supply-pin checks stand in. While it is open, sign-off gives at best SIGNOFF OPEN, not PASS.
- `flow/detours.tcl` moves no gate: its guard against cells on port nets also counts the supply nets, which have pins, so every gate is kept. In g5e, before the guard, it moved two buffers; g6 and the runs on 80158a7 remove buffers only. To be mended in a later flow change, with a run.
- Reserves on g7's package: setup at slow +0.088 ns at x1.25 of the nominal capacitance (g6: +0.032 ns), and hold at fast +0.068 ns under the kit's Liberty 0.1.4. The hold reserve at fast is the repair's 0.1 ns margin.
- With the banks held at release 1.2's x, the west band is planned at 67.4% of its cells; g6's and g7's final layouts placed it at 68.3% and 68.1% against the 70% ceiling.
- Mutants pass with no margin on the first set: 26 of 30 in runs ci1 and ci2 (with 17 and 15 of 20 on the second set), where the same RTL and bench gave 27 of 30 and 15 of 20 at bf525e4. The draw is fixed by the RTL's text, but a mutant whose harmlessness proof is still undecided after about a minute counts as a survivor, so the count moves from run to run. The survivors of both runs are four registers never reset (`search_clk_en_q`, `list_energy`, `list_done_q`, `list_valid`), a bit of the combiner's `step_next` inverted, a start copy stuck at 0 in `spec_store`'s read stop, and `error_copy_q` inverted in the tag load of `ingest`; ci2 adds `step[3]` of the combiner inverted and `tag_d` of the transform never reset. Each is worked through in `tb/README.rst` (section Surviving mutants) as leaving every output unchanged under legal inputs, `list_done_q` since this commit; the tool's proofs on them do not finish. The rotator's rebalancing rests on random equivalence runs; a SAT proof of the whole rotator did not finish.
- Coverage, mutants and sign-off's gate-level runs see the design at 2 lanes only. At 3 and 4 lanes the 24 runs of `make bench-lanes` are the only test, so a fault in code that only those counts build is caught only as far as those runs reach. One lane misses the latency by the specification and is not run at the top.
- `config_error_address_decode` is caught by `test=malformed` alone, and the faults `header_slot_wait` and `tag_held_while_slot_full` plant the same edit (both as in release 1.2).
- The four-state check takes 6.5 to 8 minutes, and checks the searched result's tuples for known bits only, not against the model.
- Not done yet: the integration notes' figures for the signed-off layout (its section gives g7's as the latest), the hand-off package and view checks of the signed-off layout (g7's package passed its 30 view checks), and the table against release 1.2 for the release run (`runs/release_2_0.rst` has it for g6).
- Carried over from release 1.1: no crosstalk, signal EM or fill analysis inside the block, the decap check counting any decap in a gap, and the chip's share of the drop.

## Grade -7 releases

This section is kept as it stood at release 1.2. The files, configurations and make targets that it names (`eco/`, `signoff/ouse_acq.toml`, `signoff/ouse_acq_eco1.toml`, `make signoff-eco1` and the like) are those of each release's own commit; main no longer holds them.

**Release 1.2 is commit 7808abd** (run v7). It adds the configuration-error
flag of interface revision 1.2 to release 1.1's layout as a change in Metal2
to Metal5 and Via1 to Via4 on the spare cells, with every cell, place, fill
and decap of release 1.1 and its Metal1 and top metals unchanged. `rtl/` and
`constraints/` stay as released; the revision's RTL is `eco/rev12.patch` on a
copy of them, and `make eco-change` makes the whole change from release 1.1's
final database in one scripted stage. Sign-off of the revision uses
`signoff/ouse_acq_eco1.toml`. On v7, `signoff run --record` gave `SIGNOFF PASS ouse_acq_eco1: 31 passed`,
`signoff run --release` gave `SIGNOFF PASS ouse_acq_eco1: 32 passed` with nothing open, every own check on the revision
passed (insertion delay 2.077 ns, idle power 10.3%, fanout 24, feed-point drop 0.365% and 0.208%, grid EM 25.78%, scan shift with release 1.1's chains, four-state with the four new registers named, floorplan, decap, spares, and 30 of 30 view checks on the revision's package), and the GDS comparison with release 1.1 found
changes on Metal2 to Metal5 and Via1 to Via4 only (`runs/release_1_2.rst`). Its
layout is `runs/v7_layout.png`, and `runs/v7_change.png` shows the changed region. Run v8
rebuilt release 1.2 from a fresh clone of 2da39ce with an empty build folder:
`make signoff` gave `SIGNOFF PASS ouse_acq: 31 passed` with release 1.1's eco3
database byte for byte (the SHA-256 of f8 and f9), `make signoff-eco1` gave
`SIGNOFF PASS ouse_acq_eco1: 32 passed` with v7's revision database byte for
byte, `--record` and `--release` passed on it with the record unchanged, and
`make eco-handoff` passed 30 of 30 view checks (`runs/release_1_2.rst`,
section Clean rebuild, run v8).

**Release 1.1 is commit c67db09.** It adds to release 1.0 the stream
buses in bit order, clusters of spare cells, decap in every row gap and an
own check of the supply grid's current density, with the RTL, constraints
and outline unchanged. The picture is the routed layout of run f8, drawn
by `flow/picture.tcl`; its routing congestion map is `runs/f8_congestion.png`.
The block is **signed off** on f8: `signoff run --record` gave `SIGNOFF PASS`,
every own check passed, the view checks passed on the hand-off package, and
`signoff run --release` gave `SIGNOFF PASS ouse_acq: 31 passed` with nothing open (`runs/release_1_1.rst`). Run f9
rebuilt release 1.1 from a clean checkout of c67db09 with an empty build
folder in one `make signoff FLOW_CORES=8` (103 minutes): `SIGNOFF PASS`,
every own check passed, and `signoff run --record` rewrote
`runs/signoff.csv` with the same bytes as f8. How f8 and f9 were built is
set out under What is closed and what is open.

**Release 1.0 is commit 65d79aa** (run f6, `runs/release_1_0.rst`), which
still builds from its own commit.

### Release 1.1 figures

Every figure below comes from run f8 unless the last column says otherwise;
the clean rebuild f9 gave the same figures (sign-off record, own checks and
view checks):
synthesis to GDS, three ECO rounds (the first moves the port buffers to
their pins and two clock pins to leaf nets), sign-off and the own checks.
Runs are described in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 6.982 ns, setup uncertainty 0.21 ns | setup slack +0.117 ns (f6: +0.221) | f8 (sign-off) |
| Fabric clock | 10.0 ns, setup uncertainty 0.3 ns | met (worst setup over both clocks +0.117 ns) | f8 (sign-off) |
| Hold, fast corner | 0.05 ns uncertainty | +0.100 ns | f8 (sign-off) |
| Scan shift mode | 25 MHz, a quarter of the period each way at the ports | setup +27.6 ns, hold +0.100 ns | f8 (sign-off) |
| Throughput | at most 21,700 cycles a candidate | 21,498 cycles (`bench_candidate_cycles`) | f8 (sign-off goals) |
| Latency, last spectrum read to list | at most 18 cycles, fixed | 16 (bin k) and 17 (bin k+16), RTL assertion | bench, every run |
| Outline | 1.4:1 at 53% starting utilization; die at most 1,540,000 um2 | 1436.16 x 1024.38 um core, 1.402, 53.1%; die 1,536,917 um2 | f8 (own floorplan check, sign-off goals) |
| Placed cells | about 31,000 (estimate) | 38,354 placed (780 of them spares), without fill and decap; 38,785 synthesized cells counted by sign-off (62,000 allowed); 679,908 um2 of cells | f8 |
| Pin edges and bus order | stream and clocks west and east, scan south; buses in bit order | `s_corr_tdata[31:0]` and `m_res_tdata[63:0]` in index order from the south at 1.68 um, control pins, clock and reset next to them | f8 (own floorplan check, view check), CI |
| Port buffers | one cell at each signal pin | every port's cell moved to the core edge beside its pin by the first ECO round | f8 |
| Spare cells | at most 2% of the cell area; every flop within about 150 um of a spare flop and gate | 60 clusters, 1.78%; 134.2 um to a spare flop, 134.6 um to a spare gate | f8 (own spare check) |
| Decap | in every row gap of a `sg13g2_decap_4` or wider | 27,090 cells, 312,336 um2 (86.6% of the free row area), 0 of 11,259 gaps without | f8 (own decap check) |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | 0 wire above TopMetal1; no TopMetal2 shape in the LEF or GDS | f8 (sign-off routing, view check) |
| Static IR drop | 3% per rail | 0.145% VSS, 0.276% VDD with ideal supplies on TopMetal1; 0.208% VSS, 0.365% VDD fed at the kit's stock TopMetal2 crossings | f8 (sign-off, own feed check) |
| Supply-grid EM | DC limits of the technology LEF | worst shape 25.8% of its limit (a VDD followpin); the SoC's TopMetal2 strap 19.2% | f8 (own grid EM check) |
| Clock pin slew | 150 ps at typical | 76.6 ps | f8 (sign-off) |
| Core clock insertion delay | at most 2.7 ns | at most 2.077 ns at slow with derates | f8 (own check) |
| Register fanout | at most 24 loads after placement | largest 24 | f8 placement (own check) |
| Idle power | at most 15% of the workload | 10.3% (8.226 of 79.916 mW, typical) | f8 (own check) |
| Power on the workload | (recorded) | 84.15 mW at typical | f8 (sign-off) |
| DRC, LVS, antennas | clean | clean, decap and spares in | f8 (sign-off) |
| Coverage | 90% of lines and branches | lines 99.27%, branches 98.39% | f8 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 (28 and 19 in the `--seed 2` draw, on release 1.0) | f8 (sign-off) |
| Planted faults | each caught | 18 of 18 (design review rows, assertions, crossing) | f8 (sign-off faults) |
| Hand-off views | consistent, timing within 1% or 5 ps of flat | 30 of 30 view checks pass, bus order and GDS-to-netlist cells among them | f8 (`make check-views`) |

### Release 1.2 against release 1.1

Figures of run v7 (sign-off of `ouse_acq_eco1` and the own checks on the
revision), beside f8's. Both timing columns are sign-off's, in every mode at
every corner.

| Figure | Release 1.1 (f8) | Revision 1.2 (v7) |
|---|---|---|
| Setup, func (slow / typical / fast) | +0.117 / +1.827 / +2.618 ns | +0.110 / +1.687 / +2.533 ns |
| Hold, func (fast) | +0.100 ns | +0.100 ns |
| Scan shift (setup / hold) | +27.6 / +0.100 ns | +27.6 / +0.100 ns |
| Hold before routing, registers of the four touched clock leaves (placement parasitics) | +0.166 ns, 22 registers | +0.166 ns, 26 registers |
| Clock pin slew (typical) | 76.6 ps | 76.6 ps |
| Core clock insertion delay | 2.077 ns | 2.077 ns |
| Static IR drop, VDD / VSS | 0.276% / 0.145% | 0.276% / 0.145% |
| Feed-point drop, VDD / VSS | 0.365% / 0.208% | 0.365% / 0.208% |
| Supply-grid EM, worst shape | 25.8% | 25.78% |
| Power on the workload (typical) | 84.15 mW | 84.18 mW |
| Idle power | 10.3% | 10.3% (8.262 of 79.954 mW) |
| Register fanout | 24 | 24 |
| Cells, area | 38,354 placed, 679,908 um2 | the same cells in the same places (sign-off frozen check, GDS comparison) |
| Signal wire (sign-off) | 1.8201 m | 1.8231 m |
| Masks changed | | Metal2 to Metal5, Via1 to Via4; no base layer, Metal1, TopVia1, TopMetal1 or TopMetal2 shape, no instance |
| Spares | 600 unused; reach 134.2 / 134.6 um | 24 used in 7 clusters; reach to the unused 149.0 / 134.6 um |
| Scan chains | 9 chains, 5,013 flops | the same chains and order; the 4 new registers on none |
| Planted faults | 18 of 18 | 22 of 22 (the 18, built under the revision patch, and 4 on the flag) |
| Mutants | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 (revision RTL) |
| Coverage | lines 99.27%, branches 98.39% | toggles 91.6% (the revision's RTL is emitted, so sign-off counts toggles) |
| Hand-off views | 30 of 30 view checks | 30 of 30 view checks on `build/handoff_eco1` |


#### What was closed and open at release 1.2


Closed, at release 1.2 (7808abd, run v7, rebuilt by v8):

- Interface revision 1.2 (`doc/interface.rst`, section Configuration-error flag, and the corrected Resets section) and the specification beside 1.1; the model and the bench with a revision switch, the bench covering every case of review row R11 with the flag checked bit-exact in every result; four planted faults on the flag, caught; coverage (toggles, as the revision's RTL is emitted: 91.6%) and mutants (26 of 30 and 15 of 20) on the revision's RTL in CI.
- The change in metal (`eco/`): the patch derived from the resynthesized netlist, mapped onto 24 spare cells in seven clusters, routed on Metal2 to Metal5 with every other net held, and spliced back. Mapping report, hold before routing, masks changed, scan cost and the table against f8 in `runs/release_1_2.rst`; review rows R11 to R15 in `doc/design_review.rst`.
- Sign-off of `ouse_acq_eco1` on v7 with the release bars, and every own check on the revision with the GDS comparison against release 1.1.
- The revision's hand-off package (`make eco-handoff`), with the spare list marking the used spares, and the integration notes' section on revision 1.2; rebuilt at 3a9554a with a clean tree, 30 of 30 view checks.
- The clean rebuild v8 (fresh clone of 2da39ce, empty build folder, eight cores): base flow and `signoff run` on `ouse_acq` (SIGNOFF PASS, 31 passed, every own check passing), eco3 `6_final.odb` SHA-256 13814a18... as f8 and f9; the change stage, `signoff run` on `ouse_acq_eco1` (SIGNOFF PASS, 32 passed, every own check and the GDS comparison passing), rev12 `6_final.odb` SHA-256 64d393d1... as v7; `--record` (31 passed, `runs/signoff.csv` unchanged) and `--release` (32 passed) on it; `make eco-handoff` with 30 of 30 view checks, the package equal to v7's but for date lines.
- The change stage's router gave the same routed database at 4, 6 and 8 threads (four runs of `eco/route.py` on v7's mapped database); the stage stays pinned at six.
- The base configuration still signs off: `signoff run signoff/ouse_acq.toml` on release 1.1's layout at 3a9554a gave `SIGNOFF PASS ouse_acq: 31 passed`, with the bench in its 1.1 mode.

Closed, at release 1.1 (c67db09, runs f8 and f9):

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The bit-exact model (`model/`) and the cases it generates (`tests/cases/`).
- The RTL at LANES = 2 (`rtl/`), frozen, with unit benches in `tests/unit/`.
- The top-level bench (`tb/`): 12 runs, passing on the RTL, on the synthesized and on the final netlist (sign-off gatesim, from three random starts and from all ones). Surviving mutants are each explained in `tb/README.rst`, and the design properties behind those explanations are RTL assertions.
- Every RTL row of the review table has a planted fault (`tests/cases/faults/`) that sign-off's faults check requires to be caught; rows 7 to 10 concern the plan and layout and are covered by runs.
- Constraints by mode (`constraints/`), the flow to GDS with three scripted ECO rounds (`flow/`), the own checks (`checks/`).
- The stream buses in bit order on their edges, spare cell clusters, decap in every row gap, and the supply grid's DC current density checked against the technology LEF (`runs/release_1_1.rst`).
- The 297 drivers without parasitics of release 1.0 are explained: the tree's dummy loads and unread SRAM outputs, none of which drives a load (`runs/release_1_1.rst`). The own checks count only drivers on a net against their 2% guard. Commit 15f4ca8, after the release, lets that count look up input ports too; with a tenth of f8's nets left out of the SPEF, the insertion-delay, idle-power and view checks then fail with 3,806 of 37,770 nets without parasitics.
- The hand-off package (`make handoff`): GDS, LEF, netlists with and without supply pins (the latter with every cell that has devices, decap included), Liberty and SPEF at slow, typical and fast, an SDC of plain numbers for each mode and corner, the spare cell list and a SHA-256 manifest, with our view checks passing.
- The sign-off of run f8 and the release bars, and the clean rebuild f9, below.

How f8 and f9 were built. Run f7, a clean checkout of c0c9cb3 with an empty build folder and `make signoff FLOW_CORES=8`, failed sign-off on one clock pin (290 ps against 150 ps) and on the record, whose figures the new cells had moved. Commit 676b4b1 added an edit to the first ECO round for that pin; the later commits up to c67db09 change only the record, the own checks and documents. f8 is a clean checkout of 676b4b1 whose build folder took f7's base flow (synthesis to routing, every input of those stages unchanged, so each stage was kept by its content key) and ran the three ECO rounds and the hand-off package anew. On f8, `signoff run --record` gave `SIGNOFF PASS ouse_acq: 30 passed` and wrote `runs/signoff.csv`, every own check passed, and `signoff run --release` gave `SIGNOFF PASS ouse_acq: 31 passed` with nothing open. Run f9 is a clean checkout of c67db09 with an empty build folder: `make signoff FLOW_CORES=8` took 103 minutes and gave `SIGNOFF PASS ouse_acq: 31 passed` with every own check passing (insertion delay 2.077 ns, idle power 10.3%, spares 134.2 and 134.6 um, decap 27,090 cells, grid EM 25.8%, 30 of 30 view checks); on the same layout `signoff run --record` gave `SIGNOFF PASS ouse_acq: 30 passed` and rewrote `runs/signoff.csv` unchanged, `signoff run --release` gave `SIGNOFF PASS ouse_acq: 31 passed` with nothing open, and `make handoff` rebuilt the package and passed all 30 view checks. The eco3 database has the same SHA-256 as f8's.

Open at release 1.2 (these stay with that layout; release 2.0 is a new layout and carries over only those listed under release 2.0):

- The frozen check counts every Via1 on Metal1. The 36 nets whose Via1s differ from release 1.1's are listed under `[frozen] except`, with the reason; the Metal1 mask itself is held by `make check-gds-layers`, which compares the merged shapes.
- Fourteen new Via1s were moved after routing so that their Metal1 pads stay on their pins or on release 1.1's vias, joined by short Metal2 pieces (up to 2.1 um; `runs/release_1_2.rst`). DRC, LVS and the routing check pass on them; the router did not draw them.
- After the change, the farthest flop is 149.0 um from an unused spare flop (150 um guide), so the next change near the ingest will have to reach further.
- The patch adds 134 stuck-at sites that scan test cannot reach (0.053% of the block's), the new registers' own pins and the gates that feed only them.
- The four-state check shows the four new registers never unknown after reset, but its stimulus never sets the flag.

- One spare cluster stands in the 22 um passage between correlation SRAM 3 and bank B, beside the read capture flops that it must reach. Global routing then needs 52 extra rounds to clear overflow there (7 without it, run d2). Keeping clusters out of passages left flops beyond 150 um (`runs/release_1_1.rst`).
- Setup reserve at slow is +0.117 ns (+0.221 ns on release 1.0): the bus groups and the spares cost wire (1.820 m against 1.738 m).
- Mutants pass with little margin in the default draw: 26 of 30 (26 needed) and 15 of 20 (14 needed). The survivors cannot change an output under legal inputs (`tb/README.rst`, with assertions for the properties used), but the tool's proofs time out on them.
- Hold reserve is thin: +0.100 ns at the fast corner, the 0.1 ns hold margin of the flow's repair and no more.
- Setup reserve against extraction: on f8, setup at slow reaches zero at about 16.5% more capacitance than the nominal rules give (+0.013 ns at 16%, -0.094 ns at 20%; sign-off's slow corner takes 12%), against 20% on release 1.0. The kit's Magic-based rules would give 2.6 times the capacitance; a field solution supports the rules in use (`runs/release_1_0.rst`).
- The kit in `$PDK_ROOT` carries a newer standard-cell Liberty (0.1.4) than the flow's platform (0.1.3). With it, release 1.1 (f8's package) misses setup at slow by 31 ps (-0.031 ns on the search unit's list registers; hold at fast +0.069 ns); release 1.0 (f3's layout) had +0.059 ns. Sign-off, the flow and the views use 0.1.3 (`runs/release_1_1.rst`, Reserves of f8).
- No crosstalk analysis, no electromigration analysis of signal wires, and no metal fill or density check inside the block. The grid EM check applies the LEF's limits without temperature derating (`doc/integration.rst`).
- The chip's own drop adds to the block's; the 3% is met by the block alone at any TopMetal2 pitch that crosses every strap, and the share between block and chip is the integrator's to agree. Coarse pitches overload a single TopMetal2 strap fed from one end (EM check at 982.8 um).
- The decap check counts a row gap as held when it holds any decap; in this flow each gap is filled with decap first.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`). `build/` holds
every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, generated cases unchanged, `signoff run signoff/ouse_acq_g8.toml --only lock,design,bench,coverage,mutants`, the bench at 3 and 4 lanes and on a fault only they build (`make bench-lanes`, `make bench-lanes-bad`), the flow through global placement with its checks and `signoff run --early` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan (die, rows and signal pins from `flow/ouse_acq_footprint.def`) and placement, each stage rerun only when its inputs' content changes |
| `make placed-paths` | the placed database's worst setup paths by unit at the slow corner, with ideal clocks |
| `make finish`, `make views` | clock tree, routing, GDS, and the base flow's hand-off views |
| `make eco` | three ECO rounds on the routed database, each with its own views: the first moves the port buffers to their pins, far register clock pins to leaf nets and removes long-wire buffers left beyond a macro on near-failing setup paths (`flow/detours.tcl`), the others repair timing; the last (`eco3`) is the layout that is signed off |
| `make final-paths` | the ten worst setup endpoints of the last ECO round at slow, with its own extraction |
| `make signoff FLOW_CORES=8` | everything from a clean checkout to `eco3` and the hand-off package, then `signoff run signoff/ouse_acq_g8.toml` on it (faults included) and the own checks |
| `make handoff` | after `make signoff`: the layout's views for the integrator in `build/handoff/` (GDS, LEF, netlist with and without supply pins, Liberty, SPEF and an SDC of plain numbers for each mode at slow, typical and fast, and `manifest.txt`), then the view checks (`make check-views`) |
| `signoff run signoff/ouse_acq_g8.toml --release` | the release bars on the same layout |
| `make own-checks` | the project's own checks on the same results (`checks/`): insertion delay, fanout, floorplan against the footprint, supply pins against the footprint, SRAM clock sources and leads, idle power, scan shift, four-state, views, feed-point drop, supply-grid EM, spares, decap, and the reserves at 6.109 and 6.982 ns |
| `make check-supply-pins-bad`, `make check-floorplan-bad`, `make check-sram-clocks-bad`, `make check-views-bad`, `make check-reserves-bad` | each own check on a bad input, passing only when the check fails on it |
| `make pictures` | layout picture and congestion map of the last ECO round |
| `make footprint FOOTPRINT_SOURCE=...` | writes `flow/ouse_acq_footprint.def` from release 1.2's final database (`rev12/6_final.odb`, built at 7808abd) |
| `tb/run.sh` | the bench's 12 runs with Verilator, outside sign-off; `LANES=3` or `LANES=4` builds the design at that many combiner lanes |
| `make bench-lanes`, `make bench-lanes-bad` | the bench's 12 runs at 3 and at 4 lanes; the same on `tests/cases/lane_faults/candidate_last_lost.patch`, passing only when some run fails at each count |
