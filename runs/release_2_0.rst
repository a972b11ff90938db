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
kept as carry-select adders. Excerpts are in ``runs/g8_t1_placed.txt`` to
``runs/g8_t4_placed.txt``.

.. list-table:: Worst setup slack by unit, slow corner, placed (ns)
   :header-rows: 1

   * - Unit
     - t1
     - t2
     - t3
     - t4
   * - transform twiddle multiplier (``u_seg_fft.u_twiddle``)
     - -0.355
     - +0.119
     - not read
     - above +0.5
   * - combiner operands (``u_combiner``)
     - -0.277
     - +0.047
     - not read
     - above +0.5
   * - combiner rotators (``u_combiner.u_rotator_*``)
     - +0.105
     - -0.356
     - not read
     - above +0.5
   * - lane energies (``u_combiner.g_lane``)
     - -0.257
     - -0.156
     - +0.219
     - above +0.5
   * - correlation SRAM reads (ideal clocks, no lead)
     - -0.195
     - -0.175
     - +0.149
     - +0.148
   * - spectrum bank reads (ideal clocks, no lead)
     - -0.138
     - -0.038
     - +0.080
     - +0.105
   * - list (``u_search.u_list``)
     - -0.059
     - above +0.5
     - not read
     - +0.103
   * - running maximum (``u_search.g_split``, search_best's loop)
     - not read
     - +0.256
     - +0.357
     - above +0.5
   * - worst data path of the block
     - -0.355
     - -0.356
     - +0.009
     - +0.103
   * - starting utilization
     - 53.1%
     - 54.4%
     - 54.4%
     - 54.9%
   * - placed density, west / channel / east
     - 58.6 / 59.7 / 55.5%
     - 61.3 / 61.0 / 58.6%
     - 60.5 / 60.5 / 59.3%
     - 61.4 / 62.3 / 58.2%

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
placement. Its starting utilization is 54.9% against the ceiling of 57%, and
every region's placed density is at most 62.3% against 70%.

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
