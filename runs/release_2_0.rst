Release 2.0: grade -8 at 163.68 MHz in release 1.2's footprint
===============================================================

Release 2.0 is a new layout of the block with ``clk_core`` at 6.109 ns
(163.68 MHz, eight times the front end's 20.46 MHz sample rate), in the die,
rows and pins of release 1.2, so that the SoC takes either grade with no
floorplan change. The function is interface revision 1.2, now written in
``rtl/``. The sign-off configuration is ``signoff/ouse_acq_g8.toml``.

Runs of this release are named t (placed trials) and g (full passes). Every
figure below names its run. Timing before the clock tree is at the slow
corner with ideal clocks, the flow's SDC (scan flops, clock gates, 5% OCV
derates on data and the 0.21 ns uncertainty) and placement parasitics
(``make placed-paths``, ``flow/placed_paths.tcl``).

Footprint
---------

``flow/footprint.py`` writes ``flow/ouse_acq_footprint.def`` from release
1.2's final database (``rev12/6_final.odb`` of run v7, rebuilt byte for byte
by v8): the die, the 329 placement rows and the 128 pins, 126 signal pins
and the VDD and VSS pins on TopMetal1 (19 and 21 straps), with no
components and no nets. Written from release 1.1's final database (f9's
``eco3/6_final.odb``) it gives the same pins, rows and die; only the order of
the two supply pins in the file differs.

The floorplan no longer sizes the outline from the netlist.
``flow/outline.tcl`` takes the die from the DEF's ``DIEAREA`` and the core
from the bounding box of its rows (1436.16 x 1024.38 um from (15.84,
11.34)), and reports the starting utilization against that core.
``flow/footprint_pins.tcl`` places every signal pin from the DEF, and the
pin placer is left out, because it would move them. The supply pins are the
power grid's TopMetal1 straps, as before; ``make check-supply-pins``
compares them with the DEF.

Placed trials
-------------

Trial t1 is release 1.2's RTL with only the flag written in. Trial t2 adds
the list insertion in two stages and the transform's rounding sums split in
column groups, with the combiner as released. Trial t3 is run g2's placement,
with a first rebalancing of the combiner. Trial t4 is the RTL of the freeze
(commit 6166f33), with the combiner's stages rebalanced and their final adds
kept as carry-select adders. Trial t5 is the same RTL with the spectrum banks
held at release 1.2's x (commit 5ed3f36, see run g2). Excerpts are in
``runs/g8_t1_placed.txt`` to ``runs/g8_t5_placed.txt``.

.. list-table:: Worst setup slack by unit, slow corner, placed (ns)
   :header-rows: 1

   * - Unit
     - t1
     - t2
     - t3
     - t4
     - t5
   * - transform twiddle multiplier (``u_seg_fft.u_twiddle``)
     - -0.355
     - +0.119
     - not read
     - above +0.5
     - not read
   * - combiner operands (``u_combiner``)
     - -0.277
     - +0.047
     - not read
     - above +0.5
     - +0.462
   * - combiner rotators (``u_combiner.u_rotator_*``)
     - +0.105
     - -0.356
     - not read
     - above +0.5
     - above +0.5
   * - lane energies (``u_combiner.g_lane``)
     - -0.257
     - -0.156
     - +0.219
     - above +0.5
     - +0.472
   * - correlation SRAM reads (ideal clocks, no lead)
     - -0.195
     - -0.175
     - +0.149
     - +0.148
     - +0.150
   * - spectrum bank reads (ideal clocks, no lead)
     - -0.138
     - -0.038
     - +0.080
     - +0.105
     - +0.045
   * - list (``u_search.u_list``)
     - -0.059
     - above +0.5
     - not read
     - +0.103
     - above +0.5
   * - running maximum (``u_search.g_split``, search_best's loop)
     - not read
     - +0.256
     - +0.357
     - above +0.5
     - above +0.5
   * - worst data path of the block
     - -0.355
     - -0.356
     - +0.009
     - +0.103
     - +0.045
   * - starting utilization
     - 53.1%
     - 54.4%
     - 54.4%
     - 54.9%
     - 54.9%
   * - placed density, west / channel / east
     - 58.6 / 59.7 / 55.5%
     - 61.3 / 61.0 / 58.6%
     - 60.5 / 60.5 / 59.3%
     - 61.4 / 62.3 / 58.2%
     - 61.2 / 61.0 / 59.4%

The paths from ``scan_en`` to the scan-enable pins are left out of the rows:
at placement the port drives its load through one small input buffer, and
they swung from -0.40 to +0.74 ns between placements of the same netlist
before the flow builds their tree. Where such a path was a unit's worst, the
unit's data paths were not read ("not read"). Trial t3's worst data path is
the input ``s_corr_tvalid`` to the ingest's drop counter (+0.009 ns).

Placement alone moves a stage by about 0.3 ns from run to run: the
transform's unchanged second twiddle stage measured -0.026 to +0.579 ns over
five placements of the same netlist. A unit is judged on its worst data path
over the trials, not on one figure.

What each change gained:

* Running maximum (review row R16). The loop of ``search_best`` was not
  critical at placement in any trial (t1 above +0.18 ns, where a scan path was
  its unit's worst; t2 +0.256 ns; t3 +0.357 ns; t4 above +0.5 ns), so the
  fallback of registering the lane energies beside it and moving the
  best-pattern register to cycle 16 was not needed. It was written and run on
  the bench (12 of 12 runs, both bins at 18) and is not in ``rtl/``.
* List insertion in two stages. The list's compares against the four
  entries and the selection of the new four take a cycle each. Both bins of
  a word reach the list at cycle 17, and the latency assertion checks 17
  exactly and the bound of 18. A random test of 400,000 pairs matched the
  one-at-a-time insertion of release 1.2.
* Transform rounding sums. Synthesis maps these adders as ripple carry, so a
  stage is as deep as its longest carry chain. The twiddle multiplier's last
  stage (t1: -0.355 ns, 30 gate levels) and the transform rotator's out stage
  add their sums in three column groups with no carry between them and join
  them in the next stage. ``FFT_LATENCY`` rises from 43 to 45 cycles. A SAT
  proof in Yosys showed each new module equal to the old one delayed by a
  cycle.
* Combiner. The area-oriented mapping turned long adders into near-ripple
  chains: in t1 the 37-bit sum of squares took about 37 gate levels (5.5 ns).
  Every combiner stage was rebalanced within its cycles, with final adds as
  carry-select adders whose block sums and carries synthesis keeps: the
  rotators add ``±re ±im`` under coefficients decoded a cycle ahead and
  compress 11585's six shifted copies before one add, the pattern sum is
  carry-save, and the squarer splits its final add at bit 14 between its
  second and third stages. Combiner operands went from -0.277 ns (t1) to
  +0.410 ns and the lane energies from -0.257 ns to +0.348 ns on a placement of
  the same RTL with the earlier search, and both were above +0.5 ns in t4.
  Random equivalence runs against the released combiner (3.6 million cycles,
  6.4 million energies) found no mismatch; a SAT proof of the whole rotator did
  not finish in 30 minutes and is not counted.
* SRAM clock leads (review row R17). With ideal clocks the SRAM reads miss by
  up to 0.2 ns; the tree stage hangs each SRAM 0.4 to 0.6 ns ahead of its
  capture flops (Clock tree).

RTL freeze
----------

The RTL of release 2.0 is frozen at commit 6166f33. Trial t4, on that RTL,
has its worst placed data path at +0.103 ns at the slow corner, above zero and
so within the 5% of the period (0.305 ns) that the specification keeps at
placement. Its starting utilization is 54.9%, which the floorplan check then
held to a ceiling of 57% (since 8ede76d to the specification's 53% within 1%;
see Starting utilization against 53%), and every region's placed density is at
most 62.3% against 70%.

Clock tree
----------

``flow/post_cts.tcl`` hangs each SRAM on a tap buffer of its own, placed
beside the driver of the tree net that feeds it, or on a tree buffer within
150 um that falls in the window. The correlation SRAMs are fed from the
ungated ``clk_core`` and the spectrum banks from ``clk_spec``, and the stage
stops if the traced source or a lead is wrong. Capture flops more than 40 ps
from their SRAM's median arrival are moved to a nearby leaf. After the tree,
clock wires are estimated with Metal4's values, where the tree is routed; on
release 1.2's layout the platform's clock value made the leads 0.01 to 0.25
ns longer than extraction did.

Run g1 was a first pass of the flow on trial t1's placement, before these
changes. The old tap rule left the SRAMs 0.1 to 0.34 ns ahead. After the
tree, repair reached -0.218 ns, but the repair after removing rebuffer chains
strung new chains of up to 50 ``sg13g2_buf_1`` on the lane energy paths, and
legalization spread them: -1.88 ns after detailed placement. Repair at global
route stayed at -1.701 ns with 2,097 failing endpoints for over 500
iterations, and the run was stopped there. The repair after a chain removal
now only resizes (``flow/rebuffer_chains.tcl``).

First full pass, run g2
-----------------------

Run g2 is ``make signoff FLOW_CORES=8`` on a copy of the tree at 11:12, with
the RTL of trial t3 (commit 3782db2 with the combiner's first rebalancing,
whose sum of squares was split at bit 19 where the freeze splits it at 14) and
the tree stage of commit 940a0d1. It took 88 minutes from synthesis to the
third ECO round. The hand-off export then stopped on the platform's pad cell
``sg13g2_Corner``: the platform loads its pad libraries whenever
``FOOTPRINT_TCL`` is set, which commit 2241f05's ``LOAD_ADDITIONAL_FILES = 0``
now prevents. Sign-off was run on its own on the eco3 database.

.. list-table:: Run g2 by stage, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Worst endpoint
   * - after the tree (placement parasitics)
     - +0.056
     - +0.100
     -
   * - global route, after repair
     - -0.800
     - -0.009
     - ``low_total_q[18]`` of lane 1's upper energy
   * - detailed route (flow report)
     - -0.28
     -
     - the same
   * - eco2 (flow report)
     - -0.18
     -
     - the same
   * - eco3, sign-off
     - -0.390
     - +0.100
     - ``square_rows_q[49]`` to ``low_total_q[18]``, 2 of 10,589 endpoints

At the tree stage the six SRAMs were hung 0.420 to 0.561 ns ahead of their
capture flops on their own taps, with SRAM read slack of +0.310 to +0.526 ns (stage log). Sign-off of g2 (``signoff run
signoff/ouse_acq_g8.toml -j 6``, 31 minutes): 26 checks passed, among them
DRC, LVS, antennas, routing, grid, drop, power, electrical, corners,
parasitics, equivalence, gate-level simulation, bench, coverage and mutants.
It failed on:

* slack: -0.390 ns at slow on two endpoints of lane 1's upper energy, the
  stage that the freeze splits at bit 14 instead of 19;
* clocks: one clock pin slew of 219 ps against 150 ps at typical, on
  ``energy[29]`` of the same lane;
* frozen: the tool item of ``signoff/pending``;
* faults: 22 of 23 caught. The crossing fault was not, because sign-off was
  given the results folder by its real path outside the project, so the
  faults check timed the unfaulted database. ``make signoff`` passes it
  through the project's ``build`` folder, as the faults check needs;
* record: ``runs/signoff.csv`` has no row for ``ouse_acq_g8`` yet.

The own checks were run on g2's eco3 database by hand afterwards (make
targets of commit 0105da9, work folder outside the build):

* ``check-floorplan``: 0 failures; die, core and the 126 signal pins equal to
  the footprint; starting utilization 54.4%; final placed density 67.5%
  west, 67.4% channel and 66.4% east, against 70%.
* ``check-supply-pins``: failed. The VSS pins at x 1413.96 um (y 169.47 to
  284.13 and 766.71 to 881.37 um) were missing. That TopMetal1 strap exists
  only beside the spectrum banks, and g2's larger netlist had moved the banks
  19.68 um east (floorplan.tcl sizes the west band at 65% of its cells). Commit
  5ed3f36 holds the banks at release 1.2's x (597.12 um); the supply pins of
  the new floorplan then equal the footprint's (VDD 19, VSS 21 shapes), and
  the west band is planned at 67.4%.
* ``check-sram-clocks`` with eco3's slow SPEF: every source right (the four
  correlation SRAMs on the ``clk_core`` port's tree through buffers only, the
  banks on ``u_gate_spec``), leads 0.418 to 0.601 ns; correlation SRAM 1 failed
  by 1 ps at the top of the window (0.526 to 0.601 ns; 0.538 to 0.555 ns at the
  tree stage). The tree stage does not aim at the window's middle, and no ECO
  round trims the taps again.

``runs/g2_layout.png`` and ``runs/g2_congestion.png`` are g2's routed layout
and its routing congestion (``flow/picture.tcl`` on eco3). The congestion is
highest west of bank B's west end, in the band between the bank and
correlation SRAM 3 (which cells route there was not traced).

Figures of g2's sign-off: 40,221 synthesized cells, 695,290 um2 of cell
area, 1.814 m of wire, 99.05 mW on the workload at typical (release 1.2:
84.18 mW), hold +0.100 ns at fast.

Function checks on the frozen RTL
---------------------------------

``make ci`` on a fresh clone of commit 4db9402 with an empty build folder and
an empty home: the bench passed 16 of 16 items (12 runs, 21,500 cycles a
candidate), coverage reached 99.348% of lines (1,219 of 1,227) and 98.458% of
branches (447 of 454), and mutants 27 of 30 (3 others proved equivalent) and
15 of 20 in control logic (1 set aside). On g2's RTL the same checks gave 26
of 30, the survivor ``u_sequencer.list_done_q is never reset`` being
undecided there and proved here.

Runs g3 and g4
--------------

Run g3 was ``make signoff FLOW_CORES=8`` on the frozen RTL at commit 2241f05.
After the tree it had +0.021 ns of setup at slow and +0.100 ns of hold at
fast; after global route and its repair, +0.194 ns and +0.100 ns (g2 at the
same point: -0.800 ns and -0.009 ns). It was stopped in detailed routing once g2's own checks showed the
supply pins lost, since its banks stood 19.68 um east of the footprint's.
Run g4 is the same on commit 5ed3f36, with the banks at release 1.2's x.
After the tree it had +0.004 ns of setup at slow and +0.101 ns of hold at
fast, with the SRAMs 0.433 to 0.564 ns ahead of their capture flops. Commit
b72988b, made while g4 ran, keeps the taps 50 ps inside the lead window where
they can be (30 ps before), since g2 moved one lead by 46 ps from the tree
stage to extraction; no run has used it yet. After global route and its
repair g4 had +0.019 ns of setup and +0.100 ns of hold (flow), and detailed
routing ended with no violation. The flow's report on the routed database,
before the ECO rounds, gives a worst setup slack of +0.24 ns at slow and no
failing endpoint (``6_finish.rpt``). The first two ECO rounds kept +0.24 ns
in the same report, and the third round's timing on the second round's
extracted parasitics read +0.128 ns at slow with no failing endpoint. The
third round's routing was stopped with the session.

Sign-off was then run on g4's second round, the last complete one
(``signoff run signoff/ouse_acq_g8.toml -j 4`` with that round's results
folder, 25 minutes): 28 checks passed, among them slack (+0.255 ns setup at
slow, +0.097 ns hold at fast), clocks (clock pin slew 91.2 ps at typical),
electrical, corners, DRC, LVS, antennas, routing, grid, drop (0.266%), power
(99.99 mW on the workload at typical), equivalence, gate-level simulation,
bench, coverage and mutants. It failed on the record (no row yet) and on one
planted fault, ``fabric_gate_enable_domain``: its build writes the faulted
netlist as the third round's database (``tests/cases/faults/netlist.tcl``),
and this call named the second round's folder, so the crossings check read
the unfaulted layout. ``make signoff`` names the third round's, as the
fault's build expects. The frozen check stopped as its ``signoff/pending``
row says. Placed cells 39,108, cell area 699,393 um2, 1.777 m of wire.

Run g5 and the detour edit
--------------------------

Run g5 is ``make signoff FLOW_CORES=8`` on a fresh clone of commit 7ff8443
(the tap margin of b72988b included) with an empty build folder. After the
tree it had +0.065 ns of setup at slow and +0.098 ns of hold at fast, with
the six SRAMs 0.463 to 0.533 ns ahead of their capture flops; after global
route and its repair, +0.171 ns and +0.100 ns. The routed base, timed with its
own extraction at the start of ECO round 1, read -0.303 ns at slow on 5
endpoints, all from ``high_sum_q[15]`` of lane 1's upper energy; the second
round's sizing took it to -0.154 ns and the third to -0.170 ns (flow logs).
The run was stopped there.

The path (``make final-paths`` on round 1):

* the adder's gates stand south of bank B (x 880 to 930 um, y 41 to 162 um),
  but one of them, ``_44977_`` (``sg13g2_and2_2``), stands north of it at
  (883.7, 287.3) um;
* the nets into and out of it were routed round the bank's west end, and the
  long-wire repair after global routing put a buffer on each where the route
  turns, at (570.7, 226.8) and (570.7, 230.6) um, 310 um west of every pin on
  the nets: ``sg13g2_xor2_1`` drove 0.099 pF in 1.094 ns with a slew of 1.283
  ns;
* two more such buffers stood 145 and 225 um outside their nets on the way to
  the endpoint, ``energy[36]``, which is north of the bank.

Global placement takes a net's length as if the macros were not there, so it
can leave a gate across a bank from its neighbours; the ECO rounds' repair can
only resize on routed nets, since rebuffering needs estimated parasitics
(RSZ-0075 on every driver of the path). Commit f637c71 adds
``flow/detours.tcl`` to the first round's edits: on every setup path at slow
below +0.1 ns with the routed base's extraction, a buffer more than 100 um
outside the box of its driver and loads is removed and its joined net routed
again, and then a combinational gate more than 100 um from the upper median of
the cells it connects to, with a macro between, is moved there for the round's
legalization. Registers, clock cells and cells on port nets are not touched.
The edits run before the round's global routing, since removing a buffer
inside an incremental session stopped the router (GRT-0703).

Trial g5e ran round 1 alone with the edit (as committed, less the guard on
port nets, which concerns none of the cells it moved) on a copy of g5's
routed base: it
removed 6 buffers and moved 2 (``wire12479`` and ``wire12487``, from (696.0,
155.0) to beside the endpoint's register north of the bank); detailed routing
ended with no violation, and ``make final-paths`` on the round's own
extraction gave +0.363 ns of setup and +0.132 ns of hold at slow, the worst
path now correlation SRAM 2's read data (``runs/g5e_paths.txt``).

Run g6: sign-off of the whole layout, two own checks failed
-----------------------------------------------------------

Run g6 is ``make signoff FLOW_CORES=8`` in run g5's clone, brought to commit
f637c71 with the lock beside it, so that every stage up to the views was kept
by its inputs' content and the ECO rounds ran anew (85 minutes for the rounds,
the hand-off package, sign-off and the own checks). Round 1 removed the six
buffers of g5e and, unlike g5e, moved no gate: the guard on port nets that
f637c71 added counts the supply nets' pins too, so it keeps every gate (listed
under What is open). The flow read +0.290 ns of setup and +0.101 ns of hold
after the third round.

``signoff run signoff/ouse_acq_g8.toml`` (from ``make signoff``): SIGNOFF FAIL
with 30 checks passed, the lock among them. Failed: record only (no row yet);
open: frozen (the tool item). Faults 23 of 23, bench 16 of 16, mutants and
coverage, DRC, LVS, antennas, routing, grid, drop, power, electrical, corners,
parasitics, slack, clocks, equivalence and gate-level simulation passed.
Figures: setup +0.319 ns at slow, +1.426 ns at typical, +2.042 ns at fast;
hold +0.232 ns at slow, +0.163 ns at typical, +0.101 ns at fast (func; shift
setup +28.28 ns); clock pin slew 82.4 ps at typical; 100.24 mW on the
workload at typical; drop 0.284%; 41,029 synthesized cells, 703,030 um2 of
cell area, 1.772 m of wire.

The own checks, all run:

* passed: insertion delay (1.887 ns at most, limit 2.7 ns), supply pins
  (VDD 19, VSS 21 shapes equal to the footprint's), floorplan (die, core and
  126 signal pins equal to the footprint's; starting utilization 54.9%;
  placed density 68.3% west, 68.1% channel, 65.2% east), idle power (9.9%),
  scan shift (9 chains, 5,232 flops), four-state, views (30 of 30 on the
  package), feed-point drop (0.385% VDD, 0.232% VSS), grid EM (35.0% of the
  limit), spares (62 clusters, reach 137.9 um), decap (no gap without),
  reserves (below);
* failed: fanout. ``u_search.g_split.u_best_lower.done`` drove 201 loads
  after placement, against 24: the enables of the list's first stage, added
  at the RTL freeze without a copy of the pair offer. Commit 530a8fe registers
  eleven copies of it beside ``done_lower``, each enabling one group of at most
  ten stage registers (specification, section Register fanout);
* failed: SRAM clocks. Correlation SRAMs 1 and 3 led their capture flops by
  0.539 to 0.610 and 0.508 to 0.606 ns, against 0.4 to 0.6 ns (0.487 to 0.498
  and 0.525 to 0.533 ns at the tree stage). The routed tree is about 0.2 ns
  faster than the tree stage's estimate, and the taps' long wires gain most.
  Commit 80158a7 adds ``flow/sram_taps.tcl`` to round 1: each SRAM less than
  30 ps inside the window gets the tap size that leaves it deepest inside,
  timed with the routed base's extraction.

Reserves of g6's package (``make check-reserves``), setup at slow and hold at
fast in ns:

.. list-table::
   :header-rows: 1

   * - Parasitics and Liberty
     - 6.109 ns
     - 6.982 ns
   * - capacitance x1.12, Liberty 0.1.3 (as sign-off)
     - +0.319 / +0.101
     - +1.192 / +0.101
   * - capacitance x1.16
     - +0.230 / +0.102
     - +1.103 / +0.102
   * - capacitance x1.20
     - +0.142 / +0.104
     - +1.015 / +0.104
   * - capacitance x1.25
     - +0.032 / +0.105
     - +0.905 / +0.105
   * - x1.12, the kit's Liberty 0.1.4
     - +0.179 / +0.068
     - +1.052 / +0.068

The worst setup endpoint is ``best_energy[10]`` of the upper search in every
row; setup reaches zero at about x1.26 of the nominal capacitance.

Trial g6e ran round 1 with both edits on a copy of g6's routed base: the tap
edit resized four taps (correlation SRAMs 1 and 3 to ``sg13g2_buf_2``, SRAM 2
to ``sg13g2_buf_8``, bank B to ``sg13g2_buf_1``), and ``make
check-sram-clocks`` on the round's own extraction gave 0.500 to 0.513, 0.462
to 0.533, 0.500 to 0.544 and 0.419 to 0.515 ns for the four correlation
SRAMs and 0.497 to 0.514 and 0.438 to 0.532 ns for banks A and B, all inside
the window (PASS); ``make final-paths``
gave +0.263 ns of setup and +0.047 ns of hold at slow after round 1, the
later rounds repairing hold.

``runs/g6_layout.png`` and ``runs/g6_congestion.png`` are g6's routed layout
and congestion map (``make pictures``), and ``runs/g6_paths.txt`` its ten
worst setup endpoints at slow with the worst path in full (``make
final-paths``): +0.319 ns from lane 1's upper ``energy[29]`` to the upper
search's ``best_energy[10]``, where the lane's energy register drives 0.116 pF
(row R16's path), then correlation SRAM 2's read data from +0.361 ns.

Runs g7 and r21 were first started on two fresh clones of commit 80158a7
and stopped at the tree stage: synthesis had kept one of the eleven pair
copies, since they were bits of one register with equal inputs, and that
flop would have driven the loads of all of them. Commit bf525e4 writes each
copy as a process of its own, as the design's other copies are; its
synthesis keeps all eleven (``make synth``), and ``make function`` gave the
bench 16 of 16, coverage 99.357% of lines and 98.504% of branches and
mutants 27 of 30 and 15 of 20. Runs g7 and r21 are now ``make signoff
FLOW_CORES=8`` on two fresh clones of bf525e4 beside the lock, side by side:
g7 is the candidate for sign-off, r21 the clean rebuild whose final database
is to equal g7's.

The two runs parted at synthesis: their netlists differed, and so did every
database after them (SHA-256 of ``1_2_yosys.v`` to ``4_cts.odb``, all
different; after the tree g7 read +0.047 ns of setup and r21 +0.025 ns). Two
more syntheses of bf525e4 in other clones, at four and at eight threads, gave
two more netlists. With the anonymous cells' names masked and the cells
sorted, all six are the same: Yosys writes the same cells and connections, but
not always in the same order or numbering (the buffers that hold the
carry-select adds' kept wires on a tie cell, new since the RTL freeze). The
release 1.x flow had no such wires, and its rebuilds were equal. r21 was
stopped in detailed routing, since it could not equal g7. Commit 37db372 puts
the netlist in a canonical order after synthesis (``flow/canon_netlist.py``:
cells sorted by their text with anonymous names masked, those names given out
again in that order); the six netlists then have one SHA-256, the script is
idempotent, and it fails on a cut netlist. Runs h1 and h2, ``make signoff
FLOW_CORES=8`` on two fresh clones of 37db372 beside the lock, side by side,
have equal databases through the tree stage (``1_synth.odb``,
``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``)
and, after them, the same routed database and the same databases of the
first two ECO rounds (``5_route.odb``, ``6_final.odb``, ``eco1`` and ``eco2``;
only the global route's ``5_1_grt.odb`` differs, which was not looked into).
h1 was the candidate for sign-off and h2 its clean rebuild. Neither finished
its sign-off: the machine that held them was replaced, and their builds and
logs went with it.

Run g7: sign-off, and one SRAM lead over the window
---------------------------------------------------

Run g7 (bf525e4, 128 minutes with r21, h1 and h2 beside it for parts of
it): the first ECO round removed no buffer (no setup path below +0.1 ns) and
resized one tap, bank B's, to ``sg13g2_buf_1``.

``signoff run signoff/ouse_acq_g8.toml`` (from ``make signoff``): SIGNOFF FAIL
with 30 checks passed, the lock among them; failed: record only; open: frozen
(the tool item). Faults 23 of 23. Figures: setup +0.329 ns at slow, +1.491 ns
at typical, +2.070 ns at fast; hold +0.236 / +0.151 / +0.100 ns; shift setup
+27.68 ns; clock pin slew 90.6 ps at typical; 100.93 mW on the workload at
typical; drop 0.250%; 41,220 synthesized cells, 39,404 placed, 702,708 um2 of
cell area, 1.803 m of wire.

Own checks: all passed but one. Insertion delay 1.893 ns; fanout at most 24
(the pair copies work); floorplan 0 failures (starting utilization 54.9%,
placed density 68.1% west, 67.8% channel, 66.1% east); supply pins equal to the
footprint's; idle power 9.8%; scan shift (9 chains, 5,242 flops);
four-state; views 30 of 30; feed-point drop 0.350% VDD and 0.231% VSS; grid
EM 35.78%; spares (reach 138.7 um); decap; reserves (setup at slow +0.088 ns
at x1.25 of the capacitance, +0.200 ns under Liberty 0.1.4, hold at fast
+0.068 ns under it). Failed: SRAM clocks, bank B leading its capture flops by
0.437 to 0.614 ns.

``runs/g7_paths.txt`` holds g7's ten worst setup endpoints at slow and its
worst path (``make final-paths``): +0.329 ns inside lane 1's upper energy
(``high_carry_q[14]`` to ``energy[23]``), then correlation SRAM 3's read data
from +0.377 ns.

Bank B's 64 capture flops arrive over 177 ps on the routed base's extraction
(0.434 to 0.611 ns of lead with the best tap size, 0.484 to 0.661 ns as
built), against 40 ps at the tree stage (0.470 to 0.510 ns). The late ones
hang on ``clkbuf_leaf_191_clk_spec`` at 1.921 ns against 1.744 to 1.756 ns for
the early leaves; its branch runs through ``clkbuf_5_24_0_clk_spec`` and
``clkbuf_6_49__f_clk_spec``, which drive 0.138 and 0.191 pF of wire, and the
early branch's nets hold 0.041 and 0.095 pF. The tree stage times clock wires
with Metal4's values and so understates those long branch nets. A tap
resize moves the whole window and cannot close a spread that wide: the window
leaves 200 ps less the margins. h1's first round found bank B's spread at
268 ps (0.413 to 0.681 ns with the best tap), so h1 would have failed the
same check. The fix (to come) has to act on the capture flops' own clocks
after extraction, or time the tree's long branch wires on the layers they
take.

Starting utilization against 53%
--------------------------------

Since commit 8ede76d the floorplan check holds the starting utilization to the
specification's 53% within 1% again, where release 2.0's groundwork had set a
ceiling of 57%. Run k1 is ``make flow-ci FLOW_CORES=4`` on 8ede76d, on a new
machine, with the placement built in the same session from an empty build
folder. Its floorplan check reads::

  Utilization: 54.9% at the start (508012 um2 of cells, 298932 um2 of macros over 1471174 um2 of core), wanted 53% within 1%
  MISS starting utilization 54.9%, wanted 53% within 1% (listed as check-floorplan:starting_utilization)
  Floorplan checks: 0 failures and 1 listed misses on 3_3_place_gp.odb

The miss stands in ``signoff/pending``. With a copy of the list that lacks its
row, the same check fails on that item and on nothing else, and with a row for
an item that passes (the region density, tried once by hand) it fails on the
row.

We synthesized release 1.2's RTL with the flag written in (9a84247, trial
t1's) again on the same machine (run a0), for the growth since. Areas are cells without
the ``sg13g2_buf`` cells, counted from ``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Flop area (um2)
     - Cell area (um2)
     - Starting utilization
   * - a0, 9a84247 (release 1.2's RTL)
     - 5,019
     - 245,875
     - 481,846
     - 53.1%
   * - k1, 8ede76d (release 2.0's RTL)
     - 5,244
     - 256,897
     - 508,056
     - 54.9%

The 225 new flops are the rotators' split values and coefficient registers,
the transform's column-group rounding registers, and the list's stage
registers and pair copies. The other 15,200 um2 is logic, which we did not
split by change. Synthesis settings barely move the total (runs a1 to a7, on 9134331, same RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Cell area (um2)
     - Starting utilization
   * - a1
     - ``-booth``, Yosys's own Brent-Kung carry units
     - 506,994
     - 54.8%
   * - a2
     - Sklansky carry units
     - 507,009
     - 54.8%
   * - a3
     - Han-Carlson carry units
     - 505,555
     - 54.7%
   * - a4
     - ``-booth`` with the flow's Kogge-Stone carry units
     - 508,056
     - 54.9%
   * - a5 to a7
     - ABC's delay target at 8, 12 and 30 ns instead of 6.109 ns
     - 508,056
     - 54.9%

Meeting 54% in this core needs 12,500 um2 less cell area (2.5%) and 53% needs
27,200 um2 less (5.4%), about all that grade -8 added, and the timing at
6.109 ns rests on those registers and adds (trials t1 to t5). The largest
registers left are the transform's delay lines and the result buffer, which
the architecture sets. The drop-in footprint rules out a larger core. We keep
the check at 53% and list the miss.

Against release 1.2
-------------------

Run g6 beside release 1.2's signed-off run v7 (``runs/release_1_2.rst``).
g6 is not the release: it failed the own fanout and SRAM clock checks, and
its RTL lacks the pair copies of bf525e4. The column of the release run
replaces it once that run is signed off. Timing is sign-off's, in every mode
at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (v7), 6.982 ns
     - g6, 6.109 ns
   * - Setup, func (slow / typical / fast)
     - +0.110 / +1.687 / +2.533 ns
     - +0.319 / +1.426 / +2.042 ns
   * - Hold, func (slow / typical / fast)
     - fast +0.100 ns
     - +0.232 / +0.163 / +0.101 ns
   * - Scan shift, setup / hold
     - +27.6 / +0.100 ns
     - +28.28 / +0.101 ns
   * - Clock pin slew (typical)
     - 76.6 ps
     - 82.4 ps
   * - Core clock insertion delay (slow)
     - 2.077 ns
     - 1.887 ns
   * - Static drop (sign-off, ideal supplies)
     - 0.276% VDD, 0.145% VSS
     - 0.284% (worst rail)
   * - Feed-point drop, VDD / VSS
     - 0.365% / 0.208%
     - 0.385% / 0.232%
   * - Supply-grid EM, worst shape
     - 25.78%
     - 34.99%
   * - Power on the workload (typical)
     - 84.18 mW
     - 100.24 mW
   * - Idle power
     - 10.3%
     - 9.9% (9.429 of 95.412 mW)
   * - Register fanout (at most 24)
     - 24
     - 201 (fail; copies since bf525e4)
   * - SRAM clock lead (0.4 to 0.6 ns)
     - (no such limit at grade -7)
     - 0.425 to 0.610 ns (fail on two SRAMs; tap edit since 80158a7)
   * - Cells synthesized / placed
     - 38,785 / 38,354
     - 41,029 / 39,364
   * - Cell area (sign-off)
     - 679,908 um2
     - 703,031 um2
   * - Starting utilization (53% within 1%)
     - 53.1% (release 1.1's outline)
     - 54.9% (the same core; a listed miss)
   * - Placed density by region (west, channel, east)
     - not measured in this form
     - 68.3 / 68.1 / 65.2%
   * - Signal wire (sign-off)
     - 1.8231 m
     - 1.7716 m
   * - Planted faults
     - 22 of 22
     - 23 of 23
   * - Mutants
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20 (bf525e4, ``make function``)
   * - Coverage
     - toggles 91.6% (emitted RTL)
     - lines 99.357%, branches 98.504% (bf525e4, ``make function``)
   * - Candidate cycles (bench)
     - 21,498
     - 21,500

Own checks seen to fail
-----------------------

Each new or changed own check was run on a good input and on a bad one:

* ``make check-supply-pins-bad`` on release 1.2's final database: the check
  passed the footprint as written and failed on copies with a VDD strap moved
  1 um east, a VSS shape written as a polygon (an unread line), no supply pins
  and no file.
* ``make check-floorplan-bad`` on trial t4's placement: exactly one failure
  each on a die 1 um wider and on ``s_corr_tready`` turned into an input. On
  run k1's placement (8ede76d) the same, and a third case, the pending list
  without the starting utilization's row, failed on that item alone.
* ``make check-sram-clocks-bad`` on an early trial's tree stage: with
  correlation SRAM 0 hung on a ``clk_fft`` net, the check failed on its clock
  source (lead 0.394 to 0.447 ns). On release 1.2's routed layout the same
  copy failed on the source alone, its lead being inside the window.
* ``make check-reserves-bad`` on release 1.2's package: the measurement
  failed on the package without its slow SPEF; it also failed on a time-out,
  a cut SPEF, a SPEF at 1 pF and a raise too small to change any slack.
* ``make check-four-state`` on a netlist whose ``cfg_error_q`` has no reset,
  and on a bench without the bad writes: both failed, the second on the flag
  never seen set and on the four registers never leaving their reset values.
* ``checks/views_bad.py`` now shortens ``clk_core`` by 0.3 ns from whatever
  period the package's SDC gives, in place of a fixed 6.982 ns; it has not
  been run on a 2.0 package.

