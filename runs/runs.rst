Runs
====

One row per run that decided something, failed ones too. Timing figures are
at the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainties; hold is at the fast corner. Before the clock tree, clocks are
ideal. Where sign-off ran, its figures are given; otherwise the flow's, with
the sign-off-like parasitics of ``flow/parasitics.tcl`` from r4 on. Records
of each run are in the files named in the last column.

The RTL logic of releases 1.0 and 1.1 is frozen at commit d45777f. Release 2.0 (grade -8, 6.109 ns) has its own runs: placed trials t1 to t5 and full passes g1 to g4, with its RTL frozen at commit 6166f33 (``release_2_0.rst``). The signed-off
layout of release 1.0 is f6, the clean rebuild of commit 65d79aa; f3 was the
signed-off layout before the port buffers were moved. The signed-off layout
of release 1.1 is f8 (``release_1_1.rst``). The signed-off layout of release 1.2 is
v7, rebuilt byte for byte by v8 (``release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s1
     - 6e444c5
     - synthesis, LANES 1 to 4
     -
     -
     -
     -
     -
     - 857,676 at LANES 2 (cells and macros)
     - first_synthesis.rst
   * - p1
     - 6e444c5
     - detailed placement, LANES 2
     - +0.196
     - 0
     - -0.53 (before hold repair)
     - not routed
     - not routed
     - 879,294 (cells 580,361, macros 298,932)
     - placement_p1.rst
   * - m1
     - 6e444c5
     - bench coverage and mutants on the RTL
     -
     -
     -
     -
     -
     -
     - coverage passed (lines and branches over 90%), mutants 24 of 30 and 15 of 20 in control logic (26 and 14 needed)
   * - f1
     - 07599ac
     - GDS and full sign-off run
     - -0.323
     - -9.158
     - -0.002
     - 0
     - 0
     - 661,536 cells (36,694), 65.3% with macros
     - full_f1.rst
   * - x1
     - 8464eac
     - crossings and structure on the f1 netlist
     -
     -
     -
     -
     -
     -
     - both pass with the crossing entries, the listed format-zero outputs and the declared scan insertion
   * - r2, r3, r4
     - RTL 94f0a98, scripts leading to 34af605
     - detailed route, stopped
     - +0.043 at global route (r2, r3), -0.512 (r4)
     - 0 (r2, r3), -1.9 (r4)
     - +0.101
     - 0
     - 160, 155, 159, stalled over bank B
     -
     - routing_r2_e3.rst
   * - r5
     - RTL 94f0a98
     - global route, crashed (GRT-0228)
     - -0.116 after the tree
     - -30.8
     - +0.099
     -
     -
     -
     - routing_r2_e3.rst
   * - r6
     - RTL 94f0a98, scripts of f6e0cae
     - GDS; sign-off timing and layout checks
     - -0.243 (sign-off)
     - -9.57
     - +0.011
     - 0
     - 0
     - 667,487 cells
     - routing_r2_e3.rst
   * - e1, e2, e3
     - on r6
     - ECO rounds to GDS
     - -0.089, -0.026, -0.030 (sign-off)
     - -0.82, -0.065, -0.046
     - +0.100, +0.101, +0.101
     -
     - 0
     - 669,170 cells (e3)
     - routing_r2_e3.rst
   * - f2
     - on e3
     - full sign-off run
     - -0.030
     - -0.046
     - +0.101
     - 0
     - 0
     - 669,170 cells
     - full_f2.rst: FAIL on slack, rtl (RTL changed under the run), record; 27 passed
   * - m2
     - d45777f
     - bench, coverage and mutants on the final RTL
     -
     -
     -
     -
     -
     -
     - all pass: 12 runs, lines 99.27%, branches 98.39%, mutants 26 of 30 and 15 of 20
   * - r7
     - fanout RTL before the valid split, f6e0cae + 0.25 ns margin
     - GDS; sign-off slack, electrical, clocks
     - -0.117 (sign-off)
     - -0.843
     - +0.035
     - 0
     - 0
     - 672,105 cells
     - floorplan_r7_r11.rst
   * - r8
     - d45777f, edc8504
     - ECO round 2, stopped
     - -0.548 at global route; -0.997 extracted
     - -56; -75
     - -0.030 extracted
     - 0
     - 0
     - 670,387 cells
     - floorplan_r7_r11.rst
   * - r9a, r9b
     - channel region trials
     - clock tree, stopped
     - -2.94, -3.30 before the post-tree repair
     -
     -
     -
     -
     -
     - floorplan_r7_r11.rst
   * - r10
     - 4df14db
     - global route, stopped
     - -0.170
     - -0.578
     - +0.102
     - 0 after 46 of 100 rounds
     -
     -
     - floorplan_r7_r11.rst
   * - r11
     - a64fcf7
     - GDS
     - +0.121 at global route; +0.220 extracted (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     -
     - full_f3.rst
   * - f3
     - r11 with eco1 to eco3
     - ECO rounds, views and the full sign-off run: SIGNOFF PASS
     - +0.221
     - 0
     - +0.101
     - 0
     - 0
     - 661,817 cells, 1,471,170 core
     - full_f3.rst, signoff.csv, f3_layout.png, f3_congestion.png
   * - f4
     - f81f738
     - clean checkout, ``make signoff FLOW_CORES=8``: GDS, ECO rounds, SIGNOFF PASS, own checks pass
     - +0.221
     - 0
     - +0.101
     - 0
     - 0
     - 661,817 cells
     - full_f3.rst (same figures as f3; record check 16 of 16)
   * - t1
     - 7074ee1 on f3's base
     - ECO rounds with the port buffers moved to their pins, then the full sign-off: SIGNOFF PASS
     - +0.221
     - 0
     - +0.100
     - 0
     - 0
     - 661,811 cells
     - release_1_0.rst
   * - f5
     - c105c56
     - clean checkout, ``make signoff FLOW_CORES=8`` (87 min) and ``make handoff``: SIGNOFF PASS, own checks and view checks pass
     - +0.221
     - 0
     - +0.100
     - 0
     - 0
     - 661,811 cells
     - release_1_0.rst
   * - f6
     - 65d79aa (release 1.0)
     - clean checkout, ``make signoff FLOW_CORES=8``, ``make handoff``, ``signoff run --record``, then ``signoff run --release``: SIGNOFF PASS, nothing open
     - +0.221
     - 0
     - +0.100
     - 0
     - 0
     - 661,811 cells, 1,471,174 core
     - release_1_0.rst, signoff.csv, f6_layout.png, f6_congestion.png
   * - d1
     - d59a9e8
     - buses in bit order at two tracks, spares, decap; stopped in the repair after global routing
     - -0.027 after the tree
     - -0.077
     - +0.100
     - 0 after 94 extra rounds
     -
     -
     - release_1_1.rst
   * - d2
     - d59a9e8 to 5c9aee1
     - pins at four tracks facing the bank channel; antenna repair among decap, then the first ECO round stopped on a diode on a port net
     - +0.142 routed
     - 0
     - +0.050
     - 0 after 7 extra rounds
     - 0 (router)
     -
     - release_1_1.rst
   * - d3
     - 3406279 to c0c9cb3
     - spares counting the SRAM read capture flops; base flow and first ECO round, stopped for f7
     - +0.111 routed
     - 0
     - +0.034
     - 0 after 52 extra rounds
     - 0 (router)
     -
     - release_1_1.rst
   * - f7
     - c0c9cb3
     - clean checkout, ``make signoff FLOW_CORES=8``: SIGNOFF FAIL on clocks (one clock pin at 290 ps) and record
     - +0.101
     - 0
     - +0.100
     - 0
     - 0
     - 679,910 cells
     - release_1_1.rst
   * - f8
     - 676b4b1 (flow), 922ad20 (record), c67db09 (checks; release 1.1)
     - f7's base flow (same inputs), new ECO rounds, ``make handoff-package``, ``signoff run --record``, own checks, ``signoff run --release``, ``make handoff``
     - +0.117
     - 0
     - +0.100
     - 0
     - 0
     - 679,908 cells, 1,471,174 core
     - release_1_1.rst, signoff.csv, f8_layout.png, f8_congestion.png
   * - f9
     - c67db09 (release 1.1)
     - fresh clone, empty build folder: ``make signoff FLOW_CORES=8`` (103 min), ``signoff run --record``, ``signoff run --release``, ``make handoff``: SIGNOFF PASS, own checks and view checks pass, record unchanged
     - +0.117
     - 0
     - +0.100
     - 0
     - 0
     - 679,908 cells, 1,471,174 core
     - release_1_1.rst (figures and database equal to f8's)
   * - v1
     - scripts before 14f57f2, on f9's eco3
     - revision 1.2 change stage: every changed net routed whole in the scratch session
     -
     -
     -
     -
     - 7 router markers: shorts where other nets' Metal2 covers a spare's output pin, and at existing pins reached anew
     - 19 patch gates, 4 flops on spares
     - release_1_2.rst
   * - v2
     - scripts before 14f57f2
     - nets that only gain pins keep their wiring and get a branch; spares with covered pins left out
     - +0.111 (sign-off on a copy)
     -
     - +0.100
     -
     - 0 router markers; sign-off: 1 Metal3 short and 5 spacing markers at held nets' patches, 4 pins at fanout 9
     - 8 Metal1 slivers where Via1 pads leave their pins
     - release_1_2.rst
   * - v3, v4
     - scripts before 14f57f2
     - patches held, fanout at most 8, Via1 pads turned, moved or put on release 1.1's vias with Metal2 jogs
     - +0.111 (v4)
     - 0
     - +0.100
     -
     - v4: 29 checks pass; routing (6 Metal2 spacing, 1 Via2 cut short) and DRC (5 M2.b) at the jogs and a branch tap
     - v3: 2 Metal1 slivers removed at a lost via; v4: Metal1 unchanged
     - release_1_2.rst
   * - v5
     - scripts before 01d7185
     - Metal2 joints as rectangles; tap segment alone carved out of the held wiring
     -
     -
     -
     -
     - LVS short: one joint rectangle over a diagonal move; 4 Metal2 spacing at tie nets' moved vias
     - Metal1 unchanged
     - release_1_2.rst
   * - v6
     - 01d7185
     - pads that fit kept before any move; L-shaped joints; router pinned at 6 threads; routing layers kept
     - +0.110 (sign-off)
     - 0
     - +0.100
     - 0
     - 0; sign-off 30 passed, parasitics failed: 3 nets open to the extraction where a moved via was joined by rectangles alone
     - 679,908 cells, no cell changed; Metal1 unchanged
     - release_1_2.rst
   * - v7
     - 67d6000 (scripts), 7808abd (release 1.2)
     - as v6, each moved via joined by Metal2 wire under the rectangles: ``signoff run --record``, ``signoff run --release``, own checks, ``make eco-handoff``
     - +0.110
     - 0
     - +0.100
     - 0
     - 0
     - 679,908 cells, no cell changed; Metal1 unchanged
     - release_1_2.rst, signoff.csv, v7_layout.png, v7_change.png
   * - v8
     - 2da39ce (scripts of 7808abd, release 1.2)
     - fresh clone, empty build folder: ``make signoff FLOW_CORES=8`` (114 min), ``make signoff-eco1 FLOW_CORES=8`` (62 min), ``signoff run --record``, ``signoff run --release``, ``make eco-handoff``: SIGNOFF PASS on both configurations, own checks and view checks pass, record unchanged
     - +0.110
     - 0
     - +0.100
     - 0
     - 0
     - 679,908 cells, no cell changed; eco3 and rev12 databases equal to f8's and v7's
     - release_1_2.rst (section Clean rebuild, run v8)
   * - t1
     - 9a84247 (RTL of release 1.2 with the flag written in)
     - placement at 6.109 ns, ``make placed-paths``
     - -0.355
     -
     -
     -
     -
     - 481,845 cell area at synthesis; starting utilization 53.1%
     - g8_t1_placed.txt, release_2_0.rst
   * - g1
     - 9a84247 (t1's placement)
     - tree, global route; stopped in global-route repair, not converging (-1.701 ns, 2,097 endpoints)
     - -1.701
     - -114.4
     -
     -
     -
     -
     - release_2_0.rst (section Clock tree)
   * - t2
     - 3782db2 with the combiner as released
     - placement, ``make placed-paths``
     - -0.356
     -
     -
     -
     -
     - 501,030; 54.4%
     - g8_t2_placed.txt
   * - t3
     - run g2's placement
     - placement, ``make placed-paths``
     - +0.009
     -
     -
     -
     -
     - 500,798; 54.4%
     - g8_t3_placed.txt
   * - g2
     - copy of the tree at 11:12 (3782db2 and a first combiner change, tree stage of 940a0d1)
     - ``make signoff FLOW_CORES=8`` to eco3 (88 min); hand-off export stopped; ``signoff run`` by hand: SIGNOFF FAIL, 26 passed (slack, clocks, faults, record, frozen)
     - -0.390
     - -0.60
     - +0.100
     -
     - 0
     - 695,290 cells; 99.05 mW
     - release_2_0.rst (section First full pass, run g2)
   * - t4
     - 6166f33 (RTL freeze)
     - placement, ``make placed-paths``
     - +0.103
     -
     -
     -
     -
     - 508,047; 54.9%
     - g8_t4_placed.txt
   * - g3
     - 2241f05 (frozen RTL)
     - ``make signoff FLOW_CORES=8``, stopped in detailed routing (banks 19.68 um east of the footprint's)
     - +0.194 (global route)
     - 0
     - +0.100
     -
     -
     -
     - release_2_0.rst (section Runs g3 and g4)
   * - t5
     - 5ed3f36 (banks at release 1.2's x)
     - placement, ``make placed-paths``; supply pins equal to the footprint
     - +0.045
     -
     -
     -
     -
     - 508,047; 54.9%
     - g8_t5_placed.txt
   * - g4
     - 5ed3f36
     - ``make signoff FLOW_CORES=8``: routed with no violation; third ECO round stopped with the session; sign-off of the second round: 28 passed, record missing, the crossing fault read the unfaulted round (called with the second round's folder)
     - +0.255 (sign-off, round 2)
     - 0
     - +0.097
     -
     - 0
     - 39,108 placed; 699,393 um2
     - release_2_0.rst (section Runs g3 and g4)
   * - g5
     - 7ff8443 (fresh clone)
     - ``make signoff FLOW_CORES=8``, stopped after the third ECO round: a gate and long-wire buffers beyond bank B on lane 1's upper energy
     - -0.303 (routed base), -0.170 (round 3, flow)
     - -0.943 (routed base)
     - +0.048 (routed base), +0.102 (round 3)
     -
     - 0
     -
     - release_2_0.rst (section Run g5 and the detour edit)
   * - g5e
     - f637c71 (detour edit) on g5's routed base
     - ECO round 1 alone, ``make final-paths``
     - +0.363 (round 1, own extraction)
     - 0
     - +0.132 at slow; fast not read
     -
     - 0
     -
     - release_2_0.rst; g5e_paths.txt
   * - g6
     - g5's base, ECO rounds at f637c71, lock beside
     - ``make signoff FLOW_CORES=8``: sign-off 30 passed, record missing, frozen open (tool); own checks failed on fanout (201) and SRAM leads (0.610 and 0.606 ns)
     - +0.319 (sign-off)
     - 0
     - +0.101
     -
     - 0
     - 703,030 um2 (sign-off)
     - release_2_0.rst (section Run g6); g6_paths.txt; g6_layout.png; g6_congestion.png
   * - g6e
     - 80158a7 (tap edit) on g6's routed base
     - ECO round 1 alone, ``make check-sram-clocks``, ``make final-paths``
     - +0.263 (round 1, own extraction)
     - 0
     - +0.047 at slow, before the later rounds' hold repair
     -
     - 0
     -
     - release_2_0.rst (section Run g6)
   * - g7
     - bf525e4 (fresh clone beside the lock; a first start on 80158a7 was stopped at the tree stage)
     - ``make signoff FLOW_CORES=8``: sign-off 30 passed, record missing, frozen open (tool); own checks all passed but SRAM clocks (bank B 0.437 to 0.614 ns)
     - +0.329 (sign-off)
     - 0
     - +0.100
     -
     - 0
     - 702,708 um2 (sign-off)
     - release_2_0.rst (section Run g7)
   * - r21
     - bf525e4 (fresh clone beside the lock)
     - stopped in detailed routing: its synthesis differed from g7's (netlist order)
     - +0.025 (after the tree)
     -
     - +0.100 (after the tree)
     -
     -
     -
     - release_2_0.rst (after run g6's pictures)
   * - h1, h2
     - 37db372 (canonical netlist; fresh clones beside the lock)
     - ``make signoff FLOW_CORES=8`` side by side: equal databases from synthesis to the second ECO round; bank B's capture spread 268 ps in round 1; sign-off not finished (the machine was replaced, and the builds went with it)
     -
     -
     -
     -
     - 0
     -
     - release_2_0.rst
   * - a0 to a7
     - 9a84247 (a0, release 1.2's RTL), 9134331 (a1 to a7); synthesis only
     - ``make floorplan``: a0 481,846 um2 of cells, 53.1%; a1 to a7 with other adder maps and ABC delay targets, 505,555 to 508,056 um2, 54.7 to 54.9%
     -
     -
     -
     -
     -
     - 505,555 to 508,056 um2 (synthesis)
     - release_2_0.rst (section Starting utilization against 53%)
   * - k1
     - 8ede76d (new machine, empty build folder)
     - ``make flow-ci FLOW_CORES=4``: floorplan check at 53% within 1% gives 54.9%, a listed miss; early sign-off partial, 4 passed
     -
     -
     -
     -
     -
     - 508,012 um2 of cells at synthesis; starting utilization 54.9%
     - release_2_0.rst (section Starting utilization against 53%)
