Ouse-ACQ integration
====================

Ouse-ACQ goes into the SoC as a hard macro, one flat IHP SG13G2 block with six
SRAMs. It takes correlator dumps on ``clk_core`` (143.22 MHz) from the
correlator bank on its west side and sends results on ``clk_fab`` (100 MHz)
to the fabric bridge on its east side. The ports are specified in the
interface note (section Ports). ``make handoff`` collects the views of the
signed-off layout into ``build/handoff``, with a manifest that gives each
file's SHA-256, the commit and the flow variant, and checks them
(section Checks of the views, below).

The figures below come from run f6, the rebuild of release 1.0 from a clean
checkout (the README names its commit), unless a line names another run.
Run f5, an earlier clean rebuild of the same flow and logic, gave the same
files.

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
       ``ouse_acq_pg.v`` (with ``VDD`` and ``VSS`` on every cell and SRAM,
       for LVS)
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
Item               Figure (f6)
=================  ==============================================
die                1467.84 x 1047.06 um (1.537 mm\ :sup:`2`)
core               1436.16 x 1024.38 um (1.471 mm\ :sup:`2`)
die margin         15.84 um west and east, 11.34 um south, north
SRAMs              four 256x32 in rows on the north and south
                   core edges in the west, two 64x64 facing each
                   other across the middle and east
cells              37,291 placed, 661,811 um\ :sup:`2`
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

The block contains no metal fill, and its rows hold plain fill cells and no
decoupling cells. Its DRC at sign-off ran the kit's main and extra rules
without the density rules. Chip-level fill must therefore cover the block's
area, working on the merged GDS because the abstract's obstruction keeps a
fill tool out, or the block's density must be checked at the chip.

Pins
----

Every signal pin is a 0.72 um by 0.20 um rectangle at the die edge. The
positions are pin centres read from the LEF (f6 views).

=======  ========================  ======  ===================
Edge     Port                      Layer   Position (um)
=======  ========================  ======  ===================
west     ``s_corr_tdata[31:0]``    Metal3  y 159.18 to 503.58
west     ``s_corr_tlast``          Metal3  y 414.54
west     ``s_corr_tvalid``         Metal3  y 422.94
west     ``s_corr_tready``         Metal3  y 448.14
west     ``rst_core_n``            Metal3  y 454.86
west     ``clk_core``              Metal3  y 896.70
east     ``m_res_tdata[63:0]``     Metal3  y 155.82 to 452.34
east     ``clk_fab``               Metal3  y 422.94
east     ``m_res_tlast``           Metal3  y 427.98
east     ``m_res_tready``          Metal3  y 428.82
east     ``m_res_tvalid``          Metal3  y 429.66
east     ``rst_fab_n``             Metal3  y 451.50
south    ``scan_in[8:0]``          Metal2  x 909.60 to 1253.28
south    ``scan_out[8:0]``         Metal2  x 911.52 to 1364.64
south    ``test_mode``             Metal2  x 918.24
south    ``scan_en``               Metal2  x 921.12
=======  ========================  ======  ===================

The pin placer put each pin within its edge range next to the register that
it serves, so no bus is in index order. From the south end of each edge the
bits read as follows (f6 views). The scan pins are listed by chain under Scan
and test.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits from the south end
   * - ``s_corr_tdata``
     - 22, 20, 21, 19, 18, 17, 16, 0, 2, 3, 1, 4, 5, 14, 6, 9, 13, 7, 15, 8,
       10, 12, 11, 26, 27, 25, 24, 29, 28, 30, 31, 23
   * - ``m_res_tdata``
     - 1, 23, 21, 29, 34, 22, 28, 17, 33, 52, 20, 27, 35, 31, 3, 51, 63, 24,
       32, 36, 37, 30, 41, 53, 16, 18, 25, 38, 45, 26, 19, 39, 49, 46, 50, 40,
       47, 48, 6, 44, 42, 43, 0, 2, 4, 5, 10, 9, 8, 7, 14, 11, 13, 15, 12, 62,
       59, 58, 60, 55, 57, 61, 56, 54

Every signal pin drives, or is driven by, exactly one cell, placed at the
core edge beside the pin by the first ECO round: the cells lie 24 um
(median) and at most 60 um from their pins, cell origin to pin centre.

``m_res_tdata[62:54]`` are constant zero by the result format. ``scan_out``
is driven by the last flop of each chain, so it toggles in functional mode.
Every input, ``scan_in`` included, must be driven.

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

The block draws 83.12 mW at the typical corner on the testbench's workload,
about 69 mA on each rail at 1.2 V. The specification's 3% static drop (36 mV)
on each rail is shared between the block and the SoC, because their drops
add. Sign-off measured 0.150% on VDD and 0.152% on VSS inside the block, with
ideal supplies along every TopMetal1 strap. Fed only where the SoC's straps
cross, through one cut each, the drop is larger. The own check
``make check-feed-ir`` measures it with the sign-off workload's power of each
instance. The stock pitch was measured on f6, the coarser ones on f3, whose
power and grid are the same. "Worst" places the SoC's straps so that a gap of
almost one pitch falls at the block's edge.

=====================  ===============  ================  ================
TopMetal2 pitch (um)   Strap placement  VDD               VSS
=====================  ===============  ================  ================
75.6 (stock, f6)       stock            2.84 mV, 0.237%   2.59 mV, 0.216%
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
The worst crossing then carries 0.48 mA, and 3.9 mA at the coarsest pitch.
The figures leave out the SoC's straps, the package and dynamic drop.

Clocks
------

============  ==========  ========  =================  =======  =====
Clock         Frequency   Period    Setup uncertainty  Hold     Edge
============  ==========  ========  =================  =======  =====
``clk_core``  143.22 MHz  6.982 ns  0.21 ns            0.05 ns  west
``clk_fab``   100 MHz     10.0 ns   0.3 ns             0.05 ns  east
both, shift   25 MHz      40.0 ns   as above           0.05 ns
============  ==========  ========  =================  =======  =====

The two clocks are asynchronous. The only path between them is the block's
own result crossing, so the SoC needs no phase or frequency relation.

The core clock's insertion delay must be at most 2.7 ns at the slow corner, to
match the correlator bank. The ``clk_core`` tree has 4,728 sinks, the six
SRAM clock pins included. Our insertion-delay check measured at most
1.967 ns at the slow corner with 5% derates and an ``sg13g2_buf_8`` driving
the pin. The Liberty files carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins, without derates and with an
ideal edge at the pin, and our view check found them equal to the flat
timing:

=========  ==========================  ==========================
Corner     ``clk_core``, 4,728 pins    ``clk_fab``, 291 pins
=========  ==========================  ==========================
slow       1.590 ns (1.374 to 1.784)   1.039 ns (0.895 to 1.173)
typical    1.046 ns (0.900 to 1.190)   0.678 ns (0.583 to 0.754)
fast       0.738 ns (0.632 to 0.850)   0.473 ns (0.402 to 0.535)
=========  ==========================  ==========================

Each figure is the mean over the flops, with the range over every clock pin
(SRAMs included) in parentheses.

The 0.7 ns left to the bank's figure at slow can be balanced by the SoC ahead
of the ``clk_core`` pin.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. Sign-off measured these means with the assumed pin
drivers and kept every register on a port path within 0.18 ns (``clk_core``)
and 0.14 ns (``clk_fab``) of them at the slow corner. The hand-off SDC of
each corner states them, with the port delays already added to them.

======================  ========  ========  ========
Mean arrival            Slow      Typical   Fast
======================  ========  ========  ========
``clk_core``            1.725 ns  1.117 ns  0.777 ns
``clk_fab``             1.160 ns  0.746 ns  0.508 ns
======================  ========  ========  ========

=============================  ============  ===================================
Ports, in and out              Clock         External delay, max and min
=============================  ============  ===================================
``s_corr_*``                   ``clk_core``  2.79 and 0 ns, both modes
``m_res_*``                    ``clk_fab``   5.0 and 0 ns, both modes
``scan_*``, ``test_mode``      see below     2.0 and 0 ns in func, 10.0 and 0 ns
                                             in shift
``rst_core_n``, ``rst_fab_n``  none          at most 6.982 ns (func) or 40 ns
                                             (shift) inside, no hold check
=============================  ============  ===================================

The external delay holds the SoC's clock to output, its wire, and any skew
between its flops and the block's mean arrival. Each scan port is timed
against its chain's clock, ``test_mode`` against ``clk_core`` and ``scan_en``
against both. Timing used 5% derates, early and late, on cells and nets, at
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
0      ``clk_core``  590    920.16                 914.40
1      ``clk_core``  590    909.60                 912.48
2      ``clk_core``  590    915.36                 917.28
3      ``clk_core``  591    910.56                 913.44
4      ``clk_core``  590    919.20                 948.00
5      ``clk_core``  590    968.16                 1086.24
6      ``clk_core``  590    1092.96                1112.16
7      ``clk_core``  591    1253.28                1364.64
8      ``clk_fab``   291    916.32                 911.52
=====  ============  =====  =====================  =====================

The chains hold all 5,013 flops of the block, none inverted and none mixing
clocks (chain list of f6, which gives each chain's flop order, and pin
positions from the f6 LEF). A shift runs as follows:

* ``test_mode`` is 1, which bypasses the reset synchronizers, so the reset
  pins reach the flops directly and must be held high.
* ``scan_en`` is 1, which opens every clock gate through its ``SCE`` input
  and selects every flop's scan input.
* Both clocks run at 25 MHz, and a full load takes 591 cycles (23.64 us).
* ``scan_in`` is set up, and ``scan_out`` read, within 10 ns of the mean
  clock arrival.

Our scan shift simulation (zero delay, both clocks from one source) on the
final netlist sees every chain's pattern arrive after exactly the chain's
length (f6). In functional mode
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
* No electromigration check was run on signal wires. The supply's largest
  TopVia2 current is given under Supply.
* The block contains no metal fill, and its DRC did not check density.
* The Liberty models are characterized from the functional constraints
  without their drivers and loads, so the SoC's own apply. They model the
  functional mode only (``scan_en`` and ``test_mode`` have no arcs), and each
  input's setup and hold is a single figure at an ideal input slew. Shift is
  timed at the chip with the netlist, SPEF and shift constraints.
* The sign-off IR figure assumes ideal supplies along every TopMetal1 strap
  (see Supply for the drop with the SoC's straps).

Checks of the views
-------------------

``make handoff`` ends with our view check (``make check-views``), which on f6
passed all 28 items:

* The LEF, each Liberty file and both netlists give the same 16 ports
  (126 bits) with the same directions and widths. The LEF's size equals the
  die, every pin lies on its edge, ``VDD`` and ``VSS`` are TopMetal1 pins,
  and neither the LEF nor the GDS has a shape on TopMetal2.
* Each Liberty file agrees with the flat timing of the netlist and that
  corner's SPEF under the same constraints: 178 setup and hold and 134
  clock-to-output figures, each within 0.01 ps (tolerance 1% or 5 ps).
* The hand-off netlist, SPEF and SDC, read in plain OpenSTA, give the
  sign-off's worst setup and hold slack in each mode and corner within
  0.1 ps (func at slow: setup +0.2209 ns, the sign-off's figure).

Each hand-off SDC was also timed against the sign-off SDC on the same
layout, 250 figures for each mode and corner, within 0.05 ps.

Sign-off status
---------------

Release 1.0 is signed off on run f6, the rebuild of its commit from a clean
checkout. ``make signoff`` gave ``SIGNOFF PASS ouse_acq: 31 passed``, in both
modes at the slow, typical and fast corners, with all 18 planted faults
caught, and every own check passed. ``signoff run --release`` on the same
layout gave ``SIGNOFF PASS ouse_acq: 31 passed``, with nothing open.

============================  ==========================================================
Check (f6)                    Figure
============================  ==========================================================
setup, func                   +0.221 ns at slow, +1.971 ns at typical, +2.711 ns at fast
hold, func                    +0.100 ns at fast
shift                         setup +27.7 ns, hold +0.100 ns
clock pin slew                144.3 ps at typical (limit 150 ps)
static IR drop                0.150% VDD, 0.152% VSS (limit 3%), ideal supplies
power on the workload         83.12 mW at typical
DRC, LVS, antennas, routing   no marker, no violation
insertion delay (own check)   1.967 ns at most (limit 2.7 ns)
============================  ==========================================================

The hold reserve at fast is thin, the repair's 0.1 ns margin and no more.
