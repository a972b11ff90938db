Routing runs r2 to r6 and ECO rounds e1 to e3
=============================================

These runs took the RTL of commit 94f0a98 from the clock tree to GDS while
the clock-tree, routing and ECO scripts were written. Their scripts are those
committed in 0c54f2b, 34af605 and f6e0cae; each run below names the change it
tried. All ran at 8 threads. Timing is at the slow corner for setup and the
fast corner for hold. Where sign-off ran, its figures are given; elsewhere
the figures are the flow's own, with the sign-off-like parasitics of
``flow/parasitics.tcl`` from run r4 on.

Detailed routing stalls over spectrum bank B (r2 to r4)
-------------------------------------------------------

Run r2 added capture flops moved next to the correlation SRAM pins, the SRAM
clock pins hung on the tree 0.1 to 0.5 ns ahead of their capture flops, and
a repair with 20% slew and capacitance margin. Global routing had no
overflow, but detailed routing stopped converging::

    [INFO DRT-0199]   Number of violations = 7689.
    [INFO DRT-0199]   Number of violations = 1577.
    ...
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 160.

149 of the 160 were Metal4 shorts to VDD and VSS inside spectrum bank B
(x 800 to 1150 um, y 234 to 299 um): search and combiner nets that global
routing took across the bank on TopMetal1 dropped their vias into the gaps
between the SRAM's own Metal4 supply stripes. Run r3 added a Metal4 routing
blockage over every macro and stalled at 155 (now shorts to the blockage),
because the crossing nets still needed vias in the one routing tile that
straddles the bank's edge.

A trial that kept Metal5 and TopMetal1 out of every macro converged, but the
nets went round the 784 um bank: setup -0.565 ns after repair. The adopted
change keeps only Metal5 out over the macros in global routing, so a crossing
stays on TopMetal1 until it has passed the macro (trial: no overflow,
TopMetal1 2.1% used, detailed routing 7,580 to 0 violations).

Run r4 added that change and stalled again at 159. Its guides were right, but
TopMetal1 wires are 1.64 um wide with 1.64 um spacing on 2.28 um tracks, so
global routing counted twice the usable crossings and detailed routing fell
back to Metal4 inside the bank. Run r5 derated TopMetal1 by 0.5 in global
routing (``flow/global_route.tcl``): TopMetal1 use fell from 4.9% to 1.0%.

Repair after global routing (r5, r6)
------------------------------------

Run r5 stopped in the global-route stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (18, 44) usage=65533 limit=3400

``repair_timing`` had been run inside an incremental routing session. The
stage now repairs, legalizes and routes the moved nets again for each repair,
as the stock stage does (``flow/post_global_route.tcl``).

Run r6 reached GDS: global route 5:36, detailed route 11:44 converging
7,237, 1,435, 1,151, 23 and 0 violations with no antenna round, 19:28 from
global route to GDS. 37,288 standard cells, 667,487 um2, 65.7% utilization
with the macros. The flow's own final report gave setup +0.062 ns and hold
+0.0035 ns with one nominal SPEF; sign-off (``--only`` the layout and timing
checks) gave setup -0.243 ns on 88 of 10,293 endpoints (TNS -9.57 ns) and
hold +0.011 ns. Every other check that ran passed. The misses were the
search's best-energy to list paths, with 1.1 ns in four wire buffers across
the die.

ECO rounds e1 to e3 on r6
-------------------------

A round reads the routed database with its own per-corner extracted
parasitics, repairs timing, legalizes with every old cell locked, routes
the touched nets again and writes a new GDS (``flow/eco.tcl``). The first
try stopped in repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin _62046_/Y net _26866_ ... found route to 1 pins, expected 2

A net whose pins all lie in one 7.2 um routing tile has no route that global
routing can read from its detailed wires. The round now removes those wires
(4,586 nets), routes every net globally first, and lets detailed routing draw
them again.

.. list-table::
   :header-rows: 1

   * - Round
     - Start (sign-off's figure)
     - After the round (sign-off)
     - Nets routed again
     - Time
   * - e1 on r6
     - -0.243 ns, TNS -9.57
     - -0.089 ns on 24 endpoints, TNS -0.82; hold +0.100
     - 207 changed and 4,586 local; 651 to 0 violations
     - 6:24
   * - e2 on e1
     - -0.089
     - -0.026 ns on 4 endpoints, TNS -0.065; hold +0.101
     - 2 changed; 269 to 0 violations
     - 7:24
   * - e3 on e2, setup margin 0.15 ns
     - -0.026
     - -0.030 ns on 3 endpoints, TNS -0.046; hold +0.101
     - 28 changed
     - 8:02

The rounds stall near -0.03 ns: the repaired nets are judged on global
routes, which read better than their extraction, and the worst paths are
search nets that cross the die. On e2's GDS, sign-off's DRC and LVS passed
(``--only drc,lvs``, 930 s and 280 s). On e3 the full sign-off ran as run
f2 (full_f2.rst).

What followed
-------------

* The last repair after global routing now keeps a 0.25 ns setup margin
  (``GRT_SETUP_SLACK_MARGIN``), since global-route parasitics read these
  nets about 0.2 ns better than extraction (r6: -0.035 ns there, -0.243 ns
  at sign-off).
* The ECO rounds are a scripted stage, ``make eco``, three rounds by default,
  each timed with the SPEF of the round before.
