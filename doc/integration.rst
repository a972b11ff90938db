Ouse-ACQ integration
====================

Ouse-ACQ goes into the SoC as a hard macro, one flat IHP SG13G2 block with six
SRAMs. It takes correlator dumps on ``clk_core`` (163.68 MHz at grade -8,
143.22 MHz at grade -7) from the correlator bank on its west side and sends
results on ``clk_fab`` (100 MHz) to the fabric bridge on its east side. The
ports are specified in the interface note (section Ports). ``make handoff``
collects the views of the signed-off layout into ``build/handoff``, with a
manifest that gives each file's SHA-256, the commit and the flow variant, and
checks them (section Checks of the views, below).

The figures below come from run f8, the signed-off layout of release 1.1
(the README names its commit and how it was built), unless a line names
another run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout with the SRAMs
     - ``ouse_acq.gds``
   * - abstract
     - ``ouse_acq.lef``
   * - netlist, scan stitched
     - ``ouse_acq.v`` (no supply pins, for simulation and timing),
       ``ouse_acq_pg.v`` (with ``VDD`` and ``VSS``, for LVS)
   * - spare cells
     - ``ouse_acq_spares.txt``
   * - parasitics
     - ``ouse_acq_slow.spef``, ``ouse_acq_typ.spef``, ``ouse_acq_fast.spef``
   * - constraints by mode and corner
     - ``ouse_acq_func_slow.sdc`` and so on, six files
   * - timing models
     - ``ouse_acq_slow.lib`` (1.08 V, 125 C), ``ouse_acq_typ.lib``
       (1.20 V, 25 C), ``ouse_acq_fast.lib`` (1.32 V, -40 C)
   * - manifest
     - ``manifest.txt``

The macro
---------

=================  ==============================================
Item               Figure (f8)
=================  ==============================================
die                1467.84 x 1047.06 um (1.537 mm\ :sup:`2`)
core               1436.16 x 1024.38 um (1.471 mm\ :sup:`2`)
die margin         15.84 um west and east, 11.34 um south, north
SRAMs              four 256x32 in rows on the north and south
                   core edges in the west, two 64x64 facing each
                   other across the middle and east
cells              38,354 placed, 679,908 um\ :sup:`2`, without
                   fill and decap
=================  ==============================================

The macro is delivered in R0. MX (flipped north to south) is allowed. It keeps
the correlation stream on the west edge, the result stream on the east edge
and every pin on its layer, moves the scan pins to the north edge and mirrors
each pin to 1047.06 um minus its y. MY and R180 are not allowed, because they
put ``s_corr`` on the east edge, away from the correlator bank for which its
2.79 ns budget was set, and ``m_res`` on the west. The rotations are not
allowed either, because they turn the supply straps parallel to the SoC's
TopMetal2 straps and put the Metal3 edge pins across that layer's direction.
No check of ours has run on a flipped instance.

The block needs no halo for its own sake. We suggest that the SoC keeps its
cells 20 um off the west, east and south edges (the halo around the block's
own SRAMs), so that the 126 signal pins can be reached without detours. The
north edge has no pin, and the 10.71 um strip above y = 1036.35 um holds no
shape of the block and no obstruction in the LEF.

The block uses Metal1 to Metal5 and TopMetal1. Signals route on Metal2 to
TopMetal1 (1.738 m of wire, 10.1 mm of it on TopMetal1). The LEF obstructs
Metal1 to TopMetal1 over the die up to y = 1036.35 um. Nothing is drawn on
TopMetal2, which is free for the SoC's straps and routing.

The block contains no metal fill. Every row gap at least 1.92 um wide holds
decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``), 27,090 cells and 312,336 um\ :sup:`2`, 86.6% of the row area that logic cells leave free, and
the narrower gaps hold plain fill cells. Its DRC at sign-off ran the kit's
main and extra rules without the density rules. Chip-level fill must
therefore cover the block's area, working on the merged GDS because the
abstract's obstruction keeps a fill tool out, or the block's density must be
checked at the chip.

Pins
----

Every signal pin is a 0.72 um by 0.20 um rectangle at the die edge. The
positions are pin centres read from the LEF (f8 views). Each stream bus
stands in index order with bit 0 at its south end, each pin 1.68 um (four
Metal3 tracks) from the next, and its stream's control pins, clock and reset
follow the bus's top bit at the same pitch, in the order of the table.

=======  ========================  ======  =====================
Edge     Port                      Layer   Position (um)
=======  ========================  ======  =====================
west     ``s_corr_tdata[31:0]``    Metal3  y 312.48 to 364.56
west     ``s_corr_tlast``          Metal3  y 366.24
west     ``s_corr_tvalid``         Metal3  y 367.92
west     ``s_corr_tready``         Metal3  y 369.60
west     ``clk_core``              Metal3  y 371.28
west     ``rst_core_n``            Metal3  y 372.96
east     ``m_res_tdata[63:0]``     Metal3  y 277.20 to 383.04
east     ``m_res_tlast``           Metal3  y 384.72
east     ``m_res_tvalid``          Metal3  y 386.40
east     ``m_res_tready``          Metal3  y 388.08
east     ``clk_fab``               Metal3  y 389.76
east     ``rst_fab_n``             Metal3  y 391.44
south    ``scan_in[8:0]``          Metal2  x 910.08 to 1294.08
south    ``scan_out[8:0]``         Metal2  x 913.92 to 1365.12
south    ``test_mode``             Metal2  x 927.36
south    ``scan_en``               Metal2  x 933.12
=======  ========================  ======  =====================

The west group may stand anywhere between the correlation rows and the east
group anywhere beside the channel between the spectrum banks (277.1 to
770.1 um), where the pin placer put them next to the logic that they serve.
The scan pins are listed by chain under Scan and test.

Every signal pin drives, or is driven by, exactly one cell, placed at the
core edge beside the pin by the first ECO round: the cells lie 24 um
(median) and at most 60 um from their pins, cell origin to pin centre.

``m_res_tdata[62:54]`` are constant zero by the result format. ``scan_out``
is driven by the last flop of each chain, so it toggles in functional mode.
Every input, ``scan_in`` included, must be driven.

Spare cells
-----------

The layout carries 60 clusters of spare cells for a change
after tape-out in metal alone. Each holds two ``sg13g2_dfrbp_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, two
``sg13g2_inv_2`` and one ``sg13g2_buf_2`` in two rows, with three
``sg13g2_tielo`` that hold every input low. The flops are held in reset with
their clock low, so they are on no clock tree and no scan chain. Every spare
cell is fixed, and the spare gates are dont_touch.

The 60 clusters hold 120 spare flops and 480 spare gates, 11,866
um\ :sup:`2` or 1.78% of the block's cells. Every flop of the design lies
within 134.2 um of a spare flop and 134.6 um of a spare gate (Manhattan
distance between cell centres, ``make check-spares`` on f8).

``ouse_acq_spares.txt`` in the package lists every spare cell with its cell,
cluster, lower-left corner and orientation, written from the signed-off
database by ``flow/spare_list.tcl``. Each cluster's tie nets are
``spare_cNN_low0`` to ``spare_cNN_low2``.

A metal-only change uses a spare as follows. The wire of the tie net is cut
back from each spare pin to be used, on Metal2 where it leaves the pin. The
new connections are routed on Metal2 to Metal5, reaching each spare pin
through a Via1 on its Metal1 pin shape, so that no base layer and no Metal1
changes. TopMetal1 carries the supply straps and is left alone. For a spare
flop:

* ``CLK`` joins a leaf net of the ``clk_core`` or ``clk_fab`` tree, from a
  leaf buffer near the cluster that drives fewer than eight pins (the kit's
  fanout limit), so that the flop's arrival stays within the skew of its
  neighbours;
* ``RESET_B`` joins the reset net of the neighbouring flops of the same
  domain (``rst_core_n`` or ``rst_fab_n`` after its synchronizer), and ``D``
  and ``Q`` join the fixed logic.

An unused pin stays on its tie net. The changed nets must then be extracted
and timed again in both modes, because a new flop adds a sink to a tree.

Supply
------

VDD and VSS are the TopMetal1 straps of the block's grid, exposed along their
length. They are 2.2 um wide, vertical, at 75.6 um pitch for each net, and the
two nets alternate every 37.8 um. The grid joins them to the Metal1 followpins
by stacked vias and to 2.0 um Metal5 straps at 10 um pitch over each SRAM,
which cross the SRAMs' own Metal4 stripes (``VDDARRAY!`` is on VDD).

=====  ======  ===================================  ===========================
Net    Straps  Centres, x (um)                      Extent, y (um)
=====  ======  ===================================  ===========================
VDD    19      67.24 to 1428.04                     11.12 to 1035.94 or 1036.35
VSS    19      29.44 to 1390.24                     10.71 or 11.12 to 1035.94
VSS    2       1415.06, short pieces beside the     169.47 to 284.13,
               east ends of the spectrum SRAMs      766.71 to 881.37
=====  ======  ===================================  ===========================

The SoC runs its TopMetal2 straps east to west across the block and joins
every TopMetal1 strap that it crosses through TopVia2. One 0.9 um cut fills a
2.2 by 2.2 um crossing, as the kit's stock grid draws it. A SoC strap wider
than 5 um keeps 5 um to its neighbours over a parallel run of more than
50 um (the kit's TM2.bR).

The block draws 84.15 mW at the typical corner on the testbench's workload,
about 70 mA on each rail at 1.2 V. The specification's 3% static drop (36 mV)
on each rail is shared between the block and the SoC, because their drops
add. Sign-off measured 0.276% on VDD and 0.145% on VSS inside the block, with
ideal supplies along every TopMetal1 strap. Fed only where the SoC's straps
cross, through one cut each, the drop is larger. The own check
``make check-feed-ir`` measures it with the sign-off workload's power of each
instance. The stock pitch was measured on f8 (the release 1.0 figures were
0.237% and 0.216%), the coarser ones on f3 with release 1.0's cells, whose
power and grid are nearly the same. "Worst" places the SoC's straps so that a gap of
almost one pitch falls at the block's edge.

=====================  ===============  ================  ================
TopMetal2 pitch (um)   Strap placement  VDD               VSS
=====================  ===============  ================  ================
75.6 (stock, f8)       stock            4.38 mV, 0.365%   2.50 mV, 0.208%
75.6                   worst            2.90 mV, 0.242%   2.59 mV, 0.216%
302.4                  worst            6.98 mV, 0.582%   10.20 mV, 0.850%
604.8                  worst            16.40 mV, 1.367%  19.90 mV, 1.658%
982.8                  worst            27.60 mV, 2.300%  30.90 mV, 2.575%
1022                   worst            28.80 mV, 2.400%  32.00 mV, 2.667%
=====================  ===============  ================  ================

The drop stays within 3% at every pitch that crosses each of the block's
straps at least once, which holds up to 1022.6 um (the strap span less one
strap width). At coarse pitches the block takes nearly all of the 3%, so we
ask for the stock pitch of 75.6 um, which leaves the SoC 2.76% of its own.
The worst crossing then carries 0.50 mA (f8), and 3.9 mA at the coarsest
pitch (f3).
The figures leave out the SoC's straps, the package and dynamic drop.

The own check ``make check-grid-em`` compares the DC current of every supply
shape and via with the average DC limits of the technology LEF, fed as the
drop check feeds the grid. A via array shares its current evenly over its
cuts, and every wire is judged at its drawn width. The current along a
followpin is summed from its Via1 stacks and its cells, because the solver's
own rail segments are not those of the metal. The LEF states no temperature.
Its figures equal the limits of the kit's process specification (Maximum
Current Densities) for 11 years at 105 C, and we apply them as given,
without derating to the 125 C of the slow corner.

.. list-table:: Worst supply shapes, stock TopMetal2 pitch (f7)
   :header-rows: 1

   * - Layer (shape)
     - Limit
     - Width or cuts
     - VDD
     - VSS
   * - Metal1 (followpin)
     - 1 mA/um
     - 0.44 um
     - 0.113 mA, 25.8%
     - 0.103 mA, 23.5%
   * - Via1 to Via4 (stack)
     - 0.4 mA per cut
     - 5 cuts
     - 0.106 mA, 5.3%
     - 0.091 mA, 4.5%
   * - Metal4 (SRAM pin)
     - 2 mA/um
     - 2.81 um
     - 0.035 mA, 0.6%
     - 0.051 mA, 0.9%
   * - Metal5 (SRAM strap)
     - 2 mA/um
     - 2.0 um
     - 0.073 mA, 1.8%
     - 0.036 mA, 0.9%
   * - TopVia1
     - 1.4 mA per cut
     - 2 cuts
     - 0.106 mA, 3.8%
     - 0.091 mA, 3.2%
   * - TopMetal1 (strap)
     - 15 mA/um
     - 2.2 um
     - 0.549 mA, 1.7%
     - 0.395 mA, 1.2%
   * - TopVia2 (crossing)
     - 10 mA per cut
     - 1 cut
     - 0.503 mA, 5.0%
     - 0.429 mA, 4.3%
   * - TopMetal2 (SoC strap)
     - 16 mA/um
     - 2.2 um
     - 6.77 mA, 19.2%
     - 6.74 mA, 19.1%

The SoC strap's figure is the block's whole current on one 2.2 um strap fed
from one end, and current for other blocks on the same strap comes on top.
A coarser TopMetal2 pitch puts more of the block's current on each strap. At
982.8 um one VDD strap fed from one end would carry 69.3 mA, 197% of its
limit (f6), so such a pitch needs wider straps or a feed from both ends even
though its drop is within 3%.

Clocks
------

=======================  ==========  ========  =================  =======  =====
Clock                    Frequency   Period    Setup uncertainty  Hold     Edge
=======================  ==========  ========  =================  =======  =====
``clk_core``, grade -8   163.68 MHz  6.109 ns  0.21 ns            0.05 ns  west
``clk_core``, grade -7   143.22 MHz  6.982 ns  0.21 ns            0.05 ns  west
``clk_fab``              100 MHz     10.0 ns   0.3 ns             0.05 ns  east
both, shift              25 MHz      40.0 ns   as above           0.05 ns
=======================  ==========  ========  =================  =======  =====

The two clocks are asynchronous. The only path between them is the block's
own result crossing, so the SoC needs no phase or frequency relation.

The core clock's insertion delay must be at most 2.7 ns at the slow corner, to
match the correlator bank. The ``clk_core`` tree has 4,728 sinks, the six
SRAM clock pins included. Our insertion-delay check measured at most
2.077 ns at the slow corner with 5% derates and an ``sg13g2_buf_8`` driving
the pin. The Liberty files carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins, without derates and with an
ideal edge at the pin, and our view check found them equal to the flat
timing:

=========  ==========================  ==========================
Corner     ``clk_core``, 4,728 pins    ``clk_fab``, 291 pins
=========  ==========================  ==========================
slow       1.570 ns (1.389 to 1.912)   1.502 ns (1.081 to 1.785)
typical    1.027 ns (0.912 to 1.291)   0.948 ns (0.697 to 1.179)
fast       0.723 ns (0.642 to 0.934)   0.633 ns (0.496 to 0.823)
=========  ==========================  ==========================

Each figure is the mean over the flops, with the range over every clock pin
(SRAMs included) in parentheses.

The 0.6 ns left to the bank's figure at slow can be balanced by the SoC ahead
of the ``clk_core`` pin.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. Sign-off measured these means with the assumed pin
drivers and kept every register on a port path within 0.33 ns (``clk_core``)
and 0.42 ns (``clk_fab``) of them at the slow corner (limit 0.5 ns). The hand-off SDC of
each corner states them, with the port delays already added to them.

======================  ========  ========  ========
Mean arrival            Slow      Typical   Fast
======================  ========  ========  ========
``clk_core``            1.687 ns  1.092 ns  0.757 ns
``clk_fab``             1.593 ns  0.999 ns  0.661 ns
======================  ========  ========  ========

=============================  ============  ===================================
Ports, in and out              Clock         External delay, max and min
=============================  ============  ===================================
``s_corr_*``                   ``clk_core``  2.79 and 0 ns, both modes
``m_res_*``                    ``clk_fab``   5.0 and 0 ns, both modes
``scan_in``, ``scan_out``      chain's       2.0 and 0 ns in func, 10.0 and 0 ns
                               clock         in shift
``scan_en``, ``test_mode``     none          held by case analysis (0 in func, 1
                                             in shift), not timed
``rst_core_n``, ``rst_fab_n``  none          at most one ``clk_core`` period
                                             inside (6.109 ns at grade -8 and
                                             6.982 ns at grade -7 in func, 40 ns
                                             in shift), no hold check
=============================  ============  ===================================

The external delay holds the SoC's clock to output, its wire, and any skew
between its flops and the block's mean arrival. ``scan_in`` and ``scan_out``
are timed against their chain's clock. ``scan_en`` and ``test_mode`` are static
in each mode and held by case analysis, so neither sign-off nor the views time
them. Timing used 5% derates, early and late, on cells and nets, at
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). It
assumed an ``sg13g2_buf_8`` driving each clock pin and an ``sg13g2_buf_4``
every other input, and a load of 10 fF on every output but ``m_res_*``, which
has 25 fF in every mode.

At the slow corner the clock pins present 154.6 fF (``clk_core``) and
113.7 fF (``clk_fab``), most of it the wire from the pin to the tree's first
buffers. The other inputs present 2.6 to 6.6 fF (slow Liberty).

Resets
------

Each reset is asserted asynchronously and released by a ``reset_sync`` in its
own domain, two edges of that domain's clock after the pin rises. The SoC can
drive the pins from any clock or from none.

==============  ============  ==============================================
Reset           Domain        Held low from the assertion until two edges
                              of the domain's clock after the release
==============  ============  ==============================================
``rst_core_n``  ``clk_core``  ``s_corr_tready``
``rst_fab_n``   ``clk_fab``   ``m_res_tvalid``
==============  ============  ==============================================

Each reset must be held low for at least 30 ns (three ``clk_fab`` periods)
with both clocks running, because each is also sampled in the other domain to
clear that side of the result crossing (the specification, section Minimum
reset length). The testbench's ``test=reset_min`` applies exactly 30 ns,
alone and together, from random start states and in each cycle of a beat
transfer. No order is required. Either reset may be asserted alone, and the
two may be released in either order, with the outcomes that the interface
note gives in section Resets. The SRAM contents are not cleared.

Scan and test
-------------

=====  ============  =====  =====================  =====================
Chain  Clock         Flops  ``scan_in``, x (um)    ``scan_out``, x (um)
=====  ============  =====  =====================  =====================
0      ``clk_core``  590    931.20                 919.68
1      ``clk_core``  590    910.08                 915.84
2      ``clk_core``  590    921.60                 925.44
3      ``clk_core``  591    912.00                 917.76
4      ``clk_core``  590    929.28                 948.48
5      ``clk_core``  590    967.68                 1086.72
6      ``clk_core``  590    1092.48                1113.60
7      ``clk_core``  591    1294.08                1365.12
8      ``clk_fab``   291    923.52                 913.92
=====  ============  =====  =====================  =====================

The chains hold all 5,013 flops of the block, none inverted and none mixing
clocks (chain list of f8, which gives each chain's flop order, and pin
positions from the f8 LEF). The 120 spare flops are on no chain. A shift runs as follows:

* ``test_mode`` is 1, which bypasses the reset synchronizers, so the reset
  pins reach the flops directly and must be held high.
* ``scan_en`` is 1, which opens every clock gate through its ``SCE`` input
  and selects every flop's scan input.
* Both clocks run at 25 MHz, and a full load takes 591 cycles (23.64 us).
* ``scan_in`` is set up, and ``scan_out`` read, within 10 ns of the mean
  clock arrival.

Our scan shift simulation (zero delay, both clocks from one source) on the
final netlist sees every chain's pattern arrive after exactly the chain's
length (f8). In functional mode
``scan_en`` and ``test_mode`` must be 0. Only these two modes were timed, so
capture (``scan_en`` 0, ``test_mode`` 1) was not. No test patterns were
generated and no fault coverage was measured.

The SRAMs have no test access at the ports. Their wrappers tie every
``A_BIST_*`` input to 0 (``A_BIST_EN`` and ``A_BIST_CLK`` included),
``A_DLY`` to 1 and ``A_BM`` to all ones. The flops at the SRAM pins are on
the chains, but the arrays are exercised only by functional traffic.

What the views leave out or estimate
------------------------------------

* The views and sign-off use the standard-cell Liberty of the flow's platform
  (revision 0.1.3). The kit in ``$PDK_ROOT`` carries revision 0.1.4, with
  which the same netlist, parasitics and constraints gave setup +0.059 ns at
  slow and hold +0.071 ns at fast on f3's layout, against +0.221 and +0.101.
  The SoC must time the block with the revision that it signs off with.
* The kit has the SRAMs' fast view only at 1.32 V and -55 C
  (``RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C`` and its 64x64
  counterpart), while the standard cells' fast view is at -40 C. The block's
  fast Liberty and the fast sign-off use the -55 C SRAM arcs.
* The SPEF come from one extraction with the kit's ``IHP_rcx_patterns.rules``
  and the technology LEF's via resistances. The slow and fast files scale
  capacitance by 1.12 and 0.88 in their ``*C_UNIT`` line, which the reading
  tool must apply, and resistance is not scaled. They are the files that
  sign-off timed, but for the date line. Setup at slow reaches zero at 20%
  more capacitance than nominal (f3). The kit's Magic-based rule files give
  2.6 times the capacitance, which a field solution of a minimum-pitch
  Metal2 line does not support (run record of release 1.0, section
  Extraction rules).
* No crosstalk analysis was run. Coupling capacitance is timed as grounded
  capacitance, and the rules give Metal1 no coupling at all.
* No electromigration check was run on signal wires. The supply grid's DC
  current density is checked by ``make check-grid-em`` (see Supply), without
  temperature derating and at the typical corner's workload power.
* The block contains no metal fill, and its DRC did not check density.
* The netlist with supply pins lists every cell that has devices in the GDS:
  logic, tie, antenna diode and decap cells and the SRAMs. It leaves out only
  ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4`` and
  ``sg13g2_fill_8``, whose subcircuits in the kit's CDL hold no device. The
  netlist without supply pins also leaves out the decap, which has no signal
  pin.
* The Liberty models are characterized from the functional constraints
  without their drivers and loads, so the SoC's own apply. They model the
  functional mode only (``scan_en`` and ``test_mode`` have no arcs), and each
  input's setup and hold is a single figure at an ideal input slew. Shift is
  timed at the chip with the netlist, SPEF and shift constraints.
* The sign-off IR figure assumes ideal supplies along every TopMetal1 strap
  (see Supply for the drop with the SoC's straps).

Checks of the views
-------------------

``make handoff`` ends with our view check (``make check-views``), which on f8
passed all 30 items:

* The LEF, each Liberty file and both netlists give the same 16 ports
  (126 bits) with the same directions and widths. The LEF's size equals the
  die, every pin lies on its edge, ``VDD`` and ``VSS`` are TopMetal1 pins,
  and neither the LEF nor the GDS has a shape on TopMetal2.
* Each bus on the west and east edges lies in index order from the south at
  one pitch, with its edge's other pins next to it.
* Every cell instance of the GDS whose subcircuit in the kit's CDL holds a
  device is in ``ouse_acq_pg.v``, cell for cell.
* Each Liberty file agrees with the flat timing of the netlist and that
  corner's SPEF under the same constraints: 178 setup and hold and 134
  clock-to-output figures, each within 0.01 ps (tolerance 1% or 5 ps).
* The hand-off netlist, SPEF and SDC, read in plain OpenSTA, give the
  sign-off's worst setup and hold slack in each mode and corner within
  0.1 ps (func at slow: setup +0.1169 ns, the sign-off's figure).

Each hand-off SDC was also timed against the sign-off SDC on the same
layout, 250 figures for each mode and corner, within 0.05 ps.

Revision 1.2
------------

Revision 1.2 adds the configuration-error flag of interface revision 1.2
(interface note, section Configuration-error flag) to release 1.1's layout in
metal only. The macro's outline, pins, LEF, cells and their places, fill and
decap are release 1.1's, so a floorplan built around release 1.1 takes
revision 1.2 unchanged. ``make eco-handoff`` writes its package to
``build/handoff_eco1`` with the same files as release 1.1's, every view
rebuilt from the revision's layout, and ``runs/release_1_2.rst`` records the
change.

Masks. Only Metal2 to Metal5 and Via1 to Via4 differ from release 1.1's GDS
(own GDS comparison, run v7). No base layer, no Metal1, TopVia1,
TopMetal1 or TopMetal2 shape and no cell instance changes. Every new Via1
lands with its Metal1 pad inside the Metal1 of its pin, or where release 1.1
had a Via1 of the same cell.

==========  ==============  =================
Layer       Shapes added    Shapes removed
==========  ==============  =================
Metal2      165             116
Via1        43              17
Via2        130             53
Metal3      88              18
Via3        32              0
Metal4      18              0
Via4        4               0
Metal5      2               0
==========  ==============  =================

Spares used. The patch takes 24 of the 600 spare cells in seven clusters.
``ouse_acq_spares.txt`` marks each used spare with ``used``.

=========  ==================================================================
Cluster    Cells used
=========  ==================================================================
spare_c06  ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
spare_c12  two ``sg13g2_dfrbp_1``, two ``sg13g2_nor2_1``, ``sg13g2_mux2_1``,
           ``sg13g2_inv_2``
spare_c13  two ``sg13g2_nor2_1``, ``sg13g2_mux2_1``
spare_c14  ``sg13g2_dfrbp_1``, two ``sg13g2_nor2_1``
spare_c18  ``sg13g2_dfrbp_1``, two ``sg13g2_nand2_1``, ``sg13g2_mux2_1``
spare_c21  two ``sg13g2_nand2_1``, ``sg13g2_inv_2``
spare_c24  ``sg13g2_nand2_1``, ``sg13g2_inv_2``
=========  ==================================================================

Left for a later change: 116 flops, 114 NAND2, 113 NOR2, 57 MUX2, 116
inverters and 60 buffers. Every flop of the design is within 149.0 um of an
unused spare flop and 134.6 um of an unused spare gate (own spare check on
the revision), so the flop reach is now close to its 150 um guide.

Clock and reset. Each of the four new registers hangs on a ``clk_core``
leaf net whose buffer drove at most seven pins and stands within 45 um, and on the
core reset net of its neighbours. The clock tree, its buffers and the leaf
fanout of eight are otherwise release 1.1's.

Scan. The four new registers are off the scan chains. The nine chains, their
order and the chain list are release 1.1's. The patch adds 134
stuck-at fault sites that scan test cannot reach, 0.053% of the block's, the new
registers' own pins and the gates that feed only them (``eco/scan_cost.py``).

Grade -8 (release 2.0)
----------------------

Release 2.0 is the grade -8 part: the same function (interface revision 1.2)
with ``clk_core`` at 163.68 MHz (6.109 ns), eight times the front end's
20.46 MHz sample rate. It is a new layout in release 1.2's footprint, so a
SoC floorplan built for the grade -7 part (releases 1.1 and 1.2, 143.22 MHz)
takes either part with no change. It is not signed off yet; the README gives
its state, and ``runs/release_2_0.rst`` its runs.

Footprint. ``flow/ouse_acq_footprint.def`` is the floorplan view: release
1.2's die (1467.84 x 1047.06 um), its rows and its 128 pins, signal and
supply, with no components and no nets. Every signal pin has release 1.2's
layer, shape and place, and the VDD and VSS TopMetal1 pins that the SoC's
straps land on are release 1.2's (own checks ``make check-floorplan`` and
``make check-supply-pins``). The pin order, the port list and the edges
(stream and clock west, result east, scan south) do not change.

What changes for the integrator:

* ``clk_core`` is 6.109 ns with the same uncertainties (0.21 ns setup, 0.05
  ns hold). ``clk_fab`` stays at 100 MHz. The port budgets stay in absolute
  ns: the correlator bank keeps 2.79 ns each way, so the inside of the block
  has 2.73 and 3.11 ns at 6.109 ns (specification, estimate).
* Throughput is at most 21,700 core cycles a candidate, about 7,540
  candidates a second at 163.68 MHz against 6,600 at 143.22 MHz; the bench
  measures 21,500 cycles.
  Latency from the last spectrum read to the list is 17 cycles for both bins
  of a word, against 16 and 17 at grade -7.
* Power rises with the clock. Run g7, the latest complete layout (not the
  release; ``runs/release_2_0.rst``), drew 100.93 mW on the workload at
  typical, against 84.18 mW for release 1.2, with a static drop of 0.250%
  (ideal supplies), 0.350% VDD and 0.231% VSS fed at the TopMetal2 straps,
  the grid's worst shape at 35.78% of its DC current limit, and idle
  standard-cell power at 9.8% of the workload's. The release layout's
  figures replace these when it is signed off.
* Timing on g7: setup +0.329 ns at slow, +1.491 ns at typical and +2.070 ns
  at fast; hold +0.100 ns at fast; clock pin slew 90.6 ps at typical;
  insertion delay at most 1.893 ns at slow; mean clock arrival 1.553 ns
  (``clk_core``) and 0.895 ns (``clk_fab``) at slow in its Liberty view.
* Every hand-off view is rebuilt for 6.109 ns: the Liberty timing models, the
  SPEF, the SDC of each mode and corner and the netlists. The LEF's outline
  and pins are the footprint's; its obstructions follow the new layout.
* Inside the block the SRAMs are clocked 0.4 to 0.6 ns ahead of the flops that
  capture their read data, on tap buffers of their own (the correlation SRAMs
  from the ungated ``clk_core``, the spectrum banks from ``clk_spec``). The
  insertion delay limit of 2.7 ns is unchanged.

Sign-off status
---------------

Release 1.1 is signed off on run f8 (the README gives its commit and how it
was built). ``signoff run --record`` gave ``SIGNOFF PASS ouse_acq: 30
passed``, in both modes at the slow, typical and fast corners, with all 18
planted faults caught, and every own check passed. ``signoff run --release``
on the same layout gave ``SIGNOFF PASS ouse_acq: 31 passed``, with nothing open.

============================  ==========================================================
Check (f8)                    Figure
============================  ==========================================================
setup, func                   +0.117 ns at slow, +1.827 ns at typical, +2.618 ns at fast
hold, func                    +0.100 ns at fast
shift                         setup +27.6 ns, hold +0.100 ns
clock pin slew                76.6 ps at typical (limit 150 ps)
static IR drop                0.276% VDD, 0.145% VSS (limit 3%), ideal supplies
power on the workload         84.15 mW at typical
DRC, LVS, antennas, routing   no marker, no violation, decap and spares in
insertion delay (own check)   2.077 ns at most (limit 2.7 ns)
============================  ==========================================================

The hold reserve at fast is thin, the repair's 0.1 ns margin and no more.
Revision 1.2 is signed off on run v7 with its own configuration
(``signoff/ouse_acq_eco1.toml``): ``signoff run --record`` gave ``SIGNOFF PASS
ouse_acq_eco1: 31 passed`` and ``signoff run --release`` ``SIGNOFF PASS
ouse_acq_eco1: 32 passed``, with setup +0.110 ns at slow, hold +0.100 ns at
fast, 84.18 mW and the release 1.1 figures above otherwise unchanged
(``runs/release_1_2.rst``).

Release 1.0 (run f6) remains buildable from its own commit.
