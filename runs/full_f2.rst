Full sign-off run f2 on ECO round e3
====================================

Run f2 was ``signoff run signoff/ouse_acq.toml -j 6`` on the GDS and
database of ECO round e3 (routing_r2_e3.rst), whose RTL is that of commit
94f0a98, with the synthesized netlist of run r6. It took 19 min.

While it ran, the RTL in the working tree was changed for register fanout
(commit d45777f). The checks that read the RTL late in the run (``rtl``, and
the bench, coverage and mutant checks) therefore compared or simulated the
newer RTL. The ``rtl`` miss below comes from that and says nothing about
either RTL. The function checks of the newer RTL are those of run m2.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed, 3 failed, 4 not applicable (frozen,
rebuilt, levels, faults: nothing of theirs is configured).

Passed: lock, design, size, structure, placement, grid, parasitics,
corners, electrical, crossings, equiv, antenna, clocks, constrained, sdc,
exceptions, power, bench, macros, lvs, coverage, routing, ir, gatesim,
mutants, drc, goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -0.030 ns at the slow corner, 3 of 10,293 endpoints, TNS
       -0.046 ns; hold +0.101 ns
     - search paths from ``hold_energy`` to the list, with 0.9 ns in four
       wire buffers after the start flop (the list and its source lie on
       either side of bank B's west end)
   * - rtl
     - 645 of 5,019 registers differ
     - the RTL had changed under the run (see above)
   * - record
     - no ``runs/signoff.csv``
     - not yet recorded

Figures from the run: 669,170 um2 of cells, wire length 1.759 m, power
83.6 mW on the bench's workload, static IR drop within 3% with ideal
supplies on the TopMetal1 pins, ``bench_candidate_cycles`` 21,498.

The crossing check passed (6 of 6 items), including the fabric packet
buffer's clock gate, whose enable comes from a ``clk_fab`` flop (review
table, row 5). Grid (7 of 7) and IR (2 of 2) passed with the Metal5 straps
over the SRAMs' upright Metal4 supply pins (row 7).
