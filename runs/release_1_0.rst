Release 1.0: closure checks, port buffers, hand-off views
=========================================================

These runs took the signed-off layout of f3 through the release bars, moved
the port buffers to their pins, built and checked the hand-off package, and
ended in the release run from a clean checkout.

Release bars and goals on f3
----------------------------

The locked limits gained the outline goal ``die_area_um2`` at most
1,540,000. On f3's eco3 (the f4 rebuild, same files)::

    signoff run signoff/ouse_acq.toml --only lock,design,bench,placement,goals --out <goals>
    signoff run signoff/ouse_acq.toml --release -j 8 --out <release>

* Goals: ``die_area_um2`` 1,536,917 (limit 1,540,000) and
  ``bench_candidate_cycles`` 21,498 (limit 21,700), both pass. A first run
  with only ``lock,placement,goals`` gave an error on the throughput goal,
  because no bench ran to measure it.
* Release bars: ``SIGNOFF PASS ouse_acq: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``. Every figure equals f3's, the simulation time
  aside. The bars found nothing that the ordinary run had not, and the lock
  check now passes (f4 ran where the lock could not be compared).

Port buffers at their pins
--------------------------

The specification places one buffer at each signal port's pin. On f3, 105 of
the 124 signal ports had their buffer or delay cell more than 20 um from the
pin, the farthest 395 um (``m_res_tdata[22]``), and ``s_corr_tvalid``
presented 43.9 fF at slow.

``flow/port_buffers.tcl`` now runs as the first ECO round's edit: every
port's single cell that lies more than 10 um from the core edge beside its
pin is moved there, and the round legalizes and reroutes it. ``flow/eco.tcl``
had locked every cell whose master was unchanged, so a moved cell was not
legalized (DPL-0033 on the first try). It now locks only cells whose master
and location are both unchanged. The later rounds repair timing on the
extracted parasitics of the moved layout.

Trial t1, on f3's base result at 8 threads, with the flow's own slack figures:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - eco1
     - 87 cells moved, largest legalization step 36.3 um, 171 nets rerouted
     - +0.220
     - +0.059 (no repair in this round)
   * - eco2
     - 24 hold buffers, 48 nets rerouted
     - +0.220
     - +0.101
   * - eco3
     - nothing to repair
     - +0.220
     - +0.101

Sign-off on t1's eco3: ``SIGNOFF PASS``, 29 passed, setup +0.221 ns, hold
+0.100 ns, power 83.118 mW, record 16 of 16. The port cells now lie 24 um
(median) and at most 60 um from their pins, measured from cell origin to pin
centre, against 395 um before.

Hand-off package
----------------

``make handoff`` copies GDS, LEF, Liberty and SPEF from the last round's
views, writes both netlists from its database and writes an SDC for each mode
and corner with every port delay as a number. On f3's layout each hand-off
SDC gave the sign-off SDC's worst setup and hold slack and the worst slack of
every port path within 0.05 ps (250 figures per mode and corner). Plain
``sta`` reading only the hand-off files gave the same within 0.05 ps.

``make check-views`` then failed on f3's views, 4 of 28 items: each Liberty
file had ``area`` without its semicolon and ``VDD`` and ``VSS`` as signal
inputs, as ``write_timing_model`` writes them. ``flow/views.tcl`` now mends
both. The other items passed on f3:

* 16 ports of 126 bits alike in the LEF, the three Liberty files and the
  netlist; LEF size equal to the die (1467.840 x 1047.060 um); 37 pins
  west, 69 east, 20 south; ``VDD`` and ``VSS`` on TopMetal1 only; nothing
  on TopMetal2 in the LEF or the GDS.
* Liberty against flat timing: 178 setup and hold and 134 clock-to-output
  figures per corner within 0.01 ps.
* Hand-off netlist, SPEF and SDC at slow in ``sta``: setup +0.2209 ns,
  equal to sign-off's.

``make check-views-bad`` plants ten faults in a copy of the package (a
missing pin, a pin on the wrong edge, TopMetal2 shapes in LEF and GDS, the
slow Liberty as the fast one, a wrong period, a Tcl variable in an SDC, a
missing SPEF) and passes only if the check fails on each. It did on f3's
package (15 of 28 items failed) and again on f5's (13 of 28).

The per-corner SPEF equal sign-off's own parasitics files but for the date
line: one extraction with the flow's rules and the technology LEF's via
resistances, with the capacitance unit written as 1.12 pF at slow and
0.88 pF at fast, and resistance nominal at each corner.

Extraction rules
----------------

Sign-off and the views use the kit's ``IHP_rcx_patterns.rules``. The kit
also ships extraction rules made with Magic as the reference, which give 2.6
times the capacitance on this layout, almost all of it same-layer coupling.
We timed f3's eco3 with each:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Total capacitance
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - flow's rules, x1.12 and x0.88 (as sign-off)
     - 262.0 pF (nominal)
     - +0.221
     - +0.101
   * - Magic max and min rules
     - 760.6 pF (max)
     - -5.875, 1,013 endpoints
     - +0.074
   * - flow's rules, capacitance x1.20
     -
     - +0.010
     -
   * - flow's rules, capacitance x1.25
     -
     - -0.121, 14 endpoints
     -

For a minimum-width Metal2 line between two neighbours at minimum spacing a
two-dimensional field solution on the kit's process stack gives a coupling of
0.117 fF/um to each neighbour. The flow's rules give 0.118, and the Magic
rules 0.460, twice Magic's own sidewall value. The kit's own flow
configuration names the flow's rules as its default. We therefore keep them,
and record that setup reaches zero at 20% more capacitance than nominal,
where the kit's process figures allow about 20% on area capacitance.

Every timing session of ours on this layout, the reproduction of sign-off's
figures included, reports 297 drivers without parasitics. Sign-off's
parasitics check passes, and we did not find out which drivers these are.

Standard-cell Liberty revision
------------------------------

The flow, the views and sign-off read the standard-cell Liberty of the
flow's platform (revision 0.1.3). The kit in ``$PDK_ROOT`` carries revision
0.1.4. With it, f3's netlist, parasitics and hand-off constraints gave setup
+0.059 ns at slow and hold +0.071 ns at fast, against +0.221 and +0.101 ns.
Both still pass, but the reserve at slow is a quarter. The integration note
names the revision that the views were made with.

Supply fed from the chip's straps
---------------------------------

``make check-feed-ir`` times the static drop with voltage sources only where
the chip's TopMetal2 straps cross the block's TopMetal1 straps, each through
one TopVia2 cut (2.2 ohm), with the per-instance power of sign-off's workload
(83.125 mW). Sweep on f3's layout, where "worst" places the chip's straps so
that a gap of almost one pitch falls at the block's edge:

.. list-table::
   :header-rows: 1

   * - TopMetal2 pitch (um)
     - Strap placement
     - VDD drop
     - VSS drop
   * - 75.6 (the kit's stock grid)
     - stock
     - 2.84 mV, 0.237%
     - 2.59 mV, 0.216%
   * - 75.6
     - worst
     - 2.90 mV, 0.242%
     - 2.59 mV, 0.216%
   * - 302.4
     - worst
     - 6.98 mV, 0.582%
     - 10.20 mV, 0.850%
   * - 604.8
     - worst
     - 16.40 mV, 1.367%
     - 19.90 mV, 1.658%
   * - 982.8 (13 x 75.6)
     - worst
     - 27.60 mV, 2.300%
     - 30.90 mV, 2.575%
   * - 1022
     - worst
     - 28.80 mV, 2.400%
     - 32.00 mV, 2.667%
   * - 1058.4
     - a placement that misses VSS
     - no crossing, the check fails
     -

The worst points lie at the north end of a VDD strap (912, 1021 um) and on
the east edge for VSS. The drop never reaches 3% while every strap of the
block is crossed at least once, which holds up to a pitch of 1022.6 um (the
strap span less one strap width). With the sources on TopMetal1 instead of
through the cut, the stock pitch gives 1.85 and 1.87 mV, so the single cut
adds about a third. The check fails on a missing power file, on a rail with
no crossing and on a drop over its limit, each seen once. The model leaves
out the chip's straps, package and dynamic drop.

Faults and assertions
---------------------

The sign-off configuration now lists 18 ``[[fault]]`` entries, each a patch
under ``tests/cases/faults`` whose first line says it is a deliberate test
bug:

* twelve that plant the design review's RTL faults back (rows 1, 2, 3, 4, 6,
  11, 12, 13 and 14), each of which the bench must fail;
* five that break the design properties on which the surviving mutants'
  explanations rest, each of which an RTL assertion must catch;
* row 5's fault (the fabric gate's enable taken from the core's request),
  which the crossings check's synchronizer item must fail on a netlist
  synthesized from the patched RTL.

The bench first missed two of them. An empty list entry ranked like a tuple
of energy 0 went unnoticed because only ``test=reset_min`` could draw the
all-zero candidate, at random, so ``test=bubbles`` now sends it. A core reset
clearing the beat register went unnoticed because the reset sweep used
length-error results, whose last beats are zero, so each ``test=reset_min``
run now ends with core resets two to six cycles before a searched result's
first beat. The same change catches the bit-24 enable mutant of the
``--seed 2`` draw, which had survived.

The assertions (``start_apart_from_job_done`` and ``offset_after_last_read``
in ``spec_store``, ``tag_held_while_slot_full`` in ``ingest``, ``beat_held``
and ``list_beat_source_held`` in ``ouse_acq``) add no logic: the synthesized
netlist has the same text as f3's (SHA-256 588306b2...). The crossing checks
sit in the top, because any new signal in ``result_cdc_core``, even one that
synthesis removes, changed that module's mapping (144 fewer cells).

.. list-table::
   :header-rows: 1

   * - Run (on f3's layout, at the commit named)
     - Result
   * - ``--only faults`` (65d79aa's configuration)
     - 18 of 18 caught, 478 s
   * - ``--only lock,design,bench,coverage``
     - bench 16 of 16 in 20.1 s for all runs; lines 99.27%, branches 98.39%
   * - ``--only mutants``, default draw
     - 26 of 30 and 15 of 20, the same survivors as before
   * - ``--only mutants --seed 2``
     - 28 of 30 and 19 of 20

Clean rebuilds
--------------

Run f5 took a fresh clone of commit c105c56 (port buffers, mended Liberty,
hand-off package and view checks, before the faults and assertions) with an
empty build folder through ``make signoff FLOW_CORES=8`` (87 min 25 s,
sharing the machine with other runs) and ``make handoff`` (6 min 6 s). Its
synthesized netlist and its eco1 database equal t1's byte for byte, and its
rounds repeat t1's figures.

* Sign-off: ``SIGNOFF PASS ouse_acq: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults`` (the clone had no copy of the locked limits
  beside it, and its configuration listed no fault yet). Setup +0.2209 ns at
  slow, hold +0.0999 ns at fast (a scan input of ``u_sequencer``), shift
  setup +27.67 ns, clock slew 144.3 ps, drop 0.152% and 0.150%, power
  83.12 mW, record 16 of 16.
* Own checks: insertion delay 1.967 ns at most, fanout 24, idle 10.1%
  (7.992 of 78.887 mW), nine chains of 5,013 flops, four-state, floorplan,
  views 28 of 28, feed drop 0.237% VDD and 0.216% VSS at the stock pitch.
* Hand-off: six SDC, each within 0.05 ps of the sign-off SDC; view checks 28
  of 28.

The port cells lie 24 um (median) and at most 60 um from their pins, as in
t1. Setup at typical moved from +2.081 to +1.971 ns, and its worst path now
starts at ``s_corr_tvalid``, whose buffer was among those moved. We did not
look further, since the slow corner binds.

Run f6 is the release: a fresh clone of commit 65d79aa beside the locked
limits, with an empty build folder, at 8 threads. It ran ``make signoff
FLOW_CORES=8`` (100 min 40 s), then ``make handoff``, a recording run and the release bars on the same
layout. Its eco3
database equals f5's (the DEF has the same SHA-256), so the layout pictures
``f6_layout.png`` and ``f6_congestion.png`` were drawn from f5's.

* ``make signoff``: ``SIGNOFF PASS ouse_acq: 31 passed; not applicable:
  frozen, rebuilt, levels``. Lock passed, faults 18 of 18 caught (267 s),
  record 16 of 16 against f3's figures. The figures are f5's: setup
  +0.2209 ns, hold +0.0999 ns, power 83.12 mW, cell area 661,811 um2.
  Own checks all passed with f5's figures, views 28 of 28 and feed drop
  0.237% VDD, 0.216% VSS.
* ``make handoff`` (6 min): 16 files and the manifest, each SDC within
  0.05 ps of the sign-off SDC, view checks 28 of 28. The manifest begins::

      ouse_acq hard macro views
      commit 65d79aafd5658c8764375c213e1de8410b39417c
      tree clean
      run flow variant eco3, build/flow/results/ihp-sg13g2/ouse_acq/eco3
      database b4019475ea0beea4dce4e92a7b80d10c7973a0f68edb80a72d971ae738d09fcc 6_final.odb

* ``signoff run signoff/ouse_acq.toml --release -j 8`` (14 min 22 s, after
  the record run below): ``SIGNOFF PASS ouse_acq: 31 passed; not
  applicable: frozen, rebuilt, levels``, with lock, faults (18 of 18) and
  record (16 of 16) among the passes. Nothing is open.

The release bars refuse ``--record`` (the release compares with the record),
so a run of its own, ``signoff run signoff/ouse_acq.toml --record -j 8``
(23 min, ``SIGNOFF PASS``, 30 passed, faults 18 of 18), wrote
``runs/signoff.csv`` again for the moved port buffers, before the release
run. Against f3:

.. list-table::
   :header-rows: 1

   * - Figure
     - f3
     - f6
   * - setup slack, slow (ns)
     - 0.220876
     - 0.220895
   * - hold slack, fast (ns)
     - 0.100582
     - 0.099883
   * - setup slack, typical (ns)
     - 2.081
     - 1.971
   * - power on the workload (mW)
     - 83.1249
     - 83.1183
   * - cell area (um2)
     - 661,817
     - 661,811
   * - wire length (m)
     - 1.73751
     - 1.73789
   * - placed cells
     - 37,290
     - 37,291

Synthesized cells (38,785), core and die area, endpoints and exceptions are
unchanged.


