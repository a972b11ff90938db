Full pass f3: run r11 to GDS, three ECO rounds and the full sign-off
====================================================================

Run r11 took the RTL of commit d45777f (frozen) with the flow scripts of
commit a64fcf7 from synthesis to GDS: floorplan to global route at 6
threads, detailed route to the last ECO round at 8. Commit 9698857 changes
only a comment in ``flow/floorplan.tcl``. ``make eco`` then ran the three
scripted ECO rounds (eco1 to eco3), each followed by the final report, GDS
and the hand-off views. The sign-off was run on eco3::

    signoff run signoff/ouse_acq.toml -j 8 --record \
      -D results=<work>/results/ihp-sg13g2/ouse_acq/eco3 -D synthesis=<work>/results/ihp-sg13g2/ouse_acq/base

Flow
----

* Floorplan: core 1436.16 x 1024.38 um (1.402), 53.1% starting
  utilization; spectrum banks 62.5 um from their correlation rows, channel
  533 um; planned densities west band 65.2%, channel 53.9%, the rest
  33.6%.
* Placement: own fanout check passes, largest 24 loads.
* Clock tree: setup +0.020 ns, hold +0.098 ns (fast) after the post-tree
  repair.
* Global route: no overflow (100 congestion rounds), wire length 2.40 m;
  setup +0.121 ns, hold +0.100 ns.
* Detailed route: 6,973, 1,256, 1,092, 16, 0 violations, then 71 to 0 and
  9 to 0 in the antenna rounds.
* The base result, extracted as sign-off does, already met timing: setup
  +0.220 ns, hold +0.059 ns (``signoff --only slack,electrical,clocks``
  on it: pass, same figures). The rounds changed little: eco1 rerouted 48
  nets and 4,865 local ones and raised hold to +0.100 ns; eco2 and eco3
  ended at setup +0.221 ns, hold +0.101 ns.

Sign-off verdict
----------------

``SIGNOFF PASS ouse_acq: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record: the figures were written to ``runs/signoff.csv``
by this run, so not compared). 23 minutes at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.221 ns at slow (func), worst ``u_search`` offer select to
       the list; hold +0.101 ns at fast (spectrum SRAM data pins); shift
       mode setup +27.7 ns, hold +0.101 ns
   * - clocks
     - clock pin slew 144.5 ps at typical (limit 150); port skew
       0.19 ns clk_core, 0.14 ns clk_fab at slow (limit 0.5)
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - all items pass
   * - power, ir
     - 83.12 mW on ``test=workload`` at typical; drop 0.152% VSS, 0.150% VDD
       (limit 3%), with ideal supplies at the TopMetal1 pins
   * - drc, lvs, routing, antenna
     - 862 KLayout rules, no marker; 83,083 instances, 37,586 nets and 128
       ports compared; 0 opens, shorts, rule violations and antenna
       violations
   * - equiv, rtl
     - final netlist proved equal to the synthesized netlist (5,014
       registers) and to the RTL (5,505 registers, 1,172 macro inputs), with
       scan held off
   * - bench, gatesim
     - 12 runs on the RTL; on the synthesized and final netlists from three
       random starts and from all ones
   * - coverage
     - lines 99.27% (1,093 of 1,101), branches 98.39% (427 of 434)
   * - mutants
     - 26 of 30 (86.7%, 85 needed), control 15 of 20 (75%, 70 needed)
   * - crossings, structure, size, placement, macros, grid, goals
     - all items pass; ``bench_candidate_cycles`` 21,498 (at most 21,700)

Main figures (``runs/signoff.csv``): cell area 661,817 um2, core
1,471,170 um2, wire length 1.738 m, 38,785 synthesized cells.

Own checks
----------

``make own-checks`` on the same results (eco3 for the final database and
netlist, the base flow for placement and synthesis):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion_delay
     - pass: clk_core at slow with derates, 4,728 sinks including the six
       SRAM clock pins, min 1.553, mean 1.778, max 1.972 ns (limit 2.7)
   * - fanout
     - pass: largest 24 loads on r11's placement; on eco3's routed
       database also 24
   * - floorplan
     - pass: 1.402 outline, 53.1% starting utilization, keep-outs, pin
       sides, orientations, layers, nine chains. The first try crashed
       reading the synthesized database from the ECO folder, which has none;
       the check now reads it from the base flow and fails cleanly on a
       missing database (seen: ``FAIL floorplan: no database ...``)
   * - idle_power
     - pass: 7.993 mW idle against 78.895 mW on the workload, 10.1%
       (limit 15%), standard cells at typical
   * - scan_shift
     - pass: 9 chains, 5,013 flops, each pattern out after exactly its
       chain's length
   * - four_state
     - pass on the RTL and the synthesized netlist

Incident
--------

After the sign-off, ``make pictures`` with the new target that depends on
``make eco`` found ``flow/floorplan.tcl`` changed (the comment-only commit)
and started the flow again from the floorplan in the same work folder, at 2
threads. It was stopped in detailed routing. It overwrote the base folder's
floorplan to global-route databases, but not the synthesized netlist (its
inputs were unchanged) nor the eco1 to eco3 folders that were signed off.
The own fanout check had read r11's placement before that (it ran second of
the own checks, five minutes before the placement was rewritten), and the
same check on eco3's routed database gives the same largest count. The
pictures were then drawn from eco3 directly with ``flow/picture.tcl``.

Rebuild from a clean checkout (run f4)
--------------------------------------

A fresh clone of commit f81f738, with an empty build folder, ran
``make signoff FLOW_CORES=8``: synthesis to GDS, the three ECO rounds and
their views, the sign-off on eco3 and the own checks, in 70 min 38 s. It
landed on the same figures as f3: setup +0.020 ns after the tree and
+0.121 ns at global route, eco3 setup +0.221 ns (0.22088) and hold +0.101 ns
(0.10058), ``SIGNOFF PASS ouse_acq: 29 passed``, and the record check
passed (16 of 16 figures within 2% of ``runs/signoff.csv``). Every own check
passed with f3's figures (insertion 1.972 ns, fanout 24, idle 10.1%, nine
chains, four-state, floorplan). The lock check was not applicable there,
since the clone has no copy of the locked limits beside it; f3 passed it.
