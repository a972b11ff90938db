Release 1.1: bus order, spare cells, decap, supply-grid EM
==========================================================

Release 1.1 keeps the RTL, the constraints and the outline of release 1.0
and changes the base flow: the stream buses stand in bit order, clusters of
spare cells are placed before the clock tree, and decap fills the row gaps
before detailed routing. The runs below decided the changes. f7 is the
clean rebuild of the flow, which failed sign-off on one clock pin, and f8,
f7's base flow with ECO rounds that mend that pin, is the layout that was
signed off. f9 rebuilt it from the release commit with an empty build
folder and gave the same database and figures.

Bus pins in bit order
---------------------

The pin placer of release 1.0 put each pin next to the register that it
serves, so no bus was in index order. ``flow/pins.tcl`` now reads each bus's
bit range from the netlist's ports and places ``s_corr_tdata[31:0]`` and
``m_res_tdata[63:0]`` as one ordered group each, bit 0 at the south end, with
the stream's ``tlast``, ``tvalid`` and ``tready`` and the edge's clock and
reset after the bus.

Run d1 placed the groups two Metal3 tracks apart (0.84 um, the placer's
default) and let the east group stand anywhere on the east edge. The placer
put it at 228 to 285 um, level with the east end of spectrum bank B, and
global routing needed 94 extra rounds to clear overflow (f6: 4). The
repair after global routing then stalled in incremental routing, and d1 was
stopped there. The overflow lay over the two ends of bank B (590 to 633 um
and 1353 to 1389 um in x, 180 to 216 um in y), where every result net had to
turn round the bank.

Two changes followed, both in run d2. The east group must face the channel
between the spectrum banks (277.1 to 770.1 um), and every pin stands four
tracks (1.68 um) from the next, since global routing gives Metal3 half its
tracks and a bus at two tracks takes all of them at the edge.

The flow's own slack at the slow corner, with the sign-off-like parasitic
estimates of ``flow/parasitics.tcl`` (f6 and f7 at 8 threads; d1 and d2
before the spare cells counted the SRAM read capture flops):

.. list-table::
   :header-rows: 1

   * - Stage
     - f6 (1.0)
     - d1
     - d2
     - f7 (1.1)
   * - global placement, timing-driven estimate (ns)
     - +0.195
     - +0.033
     - +0.275
     - +0.275
   * - after the tree and its repair (ns)
     - +0.020
     - -0.027
     - +0.051
     - +0.055
   * - global routing: extra rounds, wire
     - 4, 2.405 m
     - 94, 2.457 m
     - 7, 2.438 m
     - 52, 2.524 m
   * - after global routing and its repair (ns)
     - +0.121
     - stopped
     - +0.065
     - +0.114
   * - routed and extracted, before the ECO rounds (ns)
     - +0.220
     -
     - +0.142
     - +0.111
   * - sign-off, last ECO round (ns)
     - +0.221
     -
     -
     - +0.101 (f7), +0.117 (f8)

In f7 the bus order cost no slack before routing: global placement and the
tree's repair both ended better than in f6, because each stream's control pins now
sit beside its data and the clock pins nearer the middle of their edges
(``clk_core`` moved from y = 896.7 um to the west group). It cost wire. The
groups are shorter than the spread pins of f6, so the nets between them and
their registers converge on one stretch of each edge, and f7 routed 5% more
wire globally than f6. At sign-off f8 routed 1.820 m against f6's 1.738 m, and setup at slow fell
from +0.221 ns to +0.117 ns. The worst path of f8 ends at
``u_search.hold_energy[10]`` in search, not at a port.

Spare cells
-----------

``flow/spares.tcl`` runs once the design is resized after global
placement, before the clock tree. It counts the flops in 10 um bins, the
SRAM read capture flops at the places to which the tree stage moves them (25
um outside each SRAM beside its read pin), and places clusters one at a
time, each in the free bin that brings the most flops not yet reached within
130 um. Each cluster holds two ``sg13g2_dfrbp_1``, two ``sg13g2_nand2_1``,
two ``sg13g2_nor2_1``, a ``sg13g2_mux2_1``, two ``sg13g2_inv_2``, a
``sg13g2_buf_2`` and three ``sg13g2_tielo``, 197.8 um\ :sup:`2`. The mix is
derived in the specification (section Spare cells).

Run d2 placed its clusters by the flops' places at global placement only,
and its routed base had ``u_spec_store.capture_q[116]`` 191 um from the
nearest spare flop: the tree stage had moved it to its SRAM afterwards. The
search now counts those flops where they will stand, and f7 placed 60
clusters, 780 cells and 11,866 um\ :sup:`2` (``Spares:`` in the resize
log).

One of f7's clusters, ``spare_c27`` at (656.6, 151.2) um, stands in the
22 um passage between correlation SRAM 3 and bank B, beside the read capture
flops that it must reach. f7's global routing then needed 52 rounds to clear
overflow against d2's 7 (in run d3, the same code, what was left after 40
rounds lay at bank B's west end), and a buffer of the
repair that follows was legalized 172 um from where it was wanted. Keeping
clusters out of such passages was tried on the tree stage's database of run
d3 (the same code as f7): with every cluster one halo clear and never
between two macros, five bins of flops in the passage stayed beyond 150 um
of any cluster, even with 20 um more reach, so the rule was not taken.

On f8's final layout ``make check-spares`` gave 60 clusters, 120 spare flops
and 480 spare gates, 11,866 um\ :sup:`2` or 1.78% of the design's
668,042 um\ :sup:`2` of cells (limit 2%). The farthest flop lies 134.2 um
from a spare flop and 134.6 um from a spare gate (limit 150 um, Manhattan,
between cell centres, over 5,013 flops). The check failed once with a reach
limit of 120 um and once with an area limit of 1.5%. Every spare input is
held by a tie cell of its cluster, no spare output drives a net, and every
spare is fixed. Sign-off's structure, equivalence, crossings and LVS checks
passed with the spares in, with no entry for them in the configuration.

Decap
-----

The rows of release 1.0 held plain fill only, because the flow's comment
said that ``sg13g2_decap_4`` and ``sg13g2_decap_8`` break Metal1 spacing
beside some cells. No report or commit recorded that failure, so we tried to
reproduce it on f6 before changing the flow. Each layout was streamed with
the flow's own GDS step (the via count equal to the release GDS, 277,210) and
checked with the kit's deck, tables ``metal1`` and ``via1``, on the whole
block:

.. list-table::
   :header-rows: 1

   * - Layout
     - Decap placed
     - ``decap_8`` and ``decap_4``
     - Metal1 and Via1 markers
   * - f6 eco3, as released
     - none
     -
     - 0
   * - f6 eco3
     - after routing
     - 22,493 and 6,136
     - 0
   * - f6 base ``5_2_route``
     - after routing
     - 22,524 and 6,138
     - 0
   * - f6 base ``5_1_grt``, routed again
     - before routing
     - 22,531 and 6,135
     - 0

The deck flags M1.a and M1.b on a test layout with Metal1 0.10 um apart, so
it does check these rules. The decap's supply Metal1 stands 0.13 um inside
the outline of ``decap_4`` and 0.155 to 0.175 um inside ``decap_8``, and the
closest Metal1 of any other cell is 0.105 um from its edge
(``sg13g2_and2_1``), so abutment leaves at least 0.235 um against the 0.18 um
of M1.b. A decap placed after routing can therefore break M1.b only against
Metal1 that the router drew close to a site that was empty when it routed.
In this flow the router draws no Metal1 wires, only Via1 landing pads on the
cells' 0.48 um pin grid (``flow/tracks.tcl``), and none comes within
0.135 um of an empty site. The failure was most likely seen with the
platform's stock tracks, which put Via1 off that grid. We did not test that.

The flow now places decap before detailed routing, which the router then
sees, as the kit's notes advise (``flow/decap.tcl``). ``sg13g2_fill_2`` and
``sg13g2_fill_1`` complete each gap, because ``filler_placement`` stops on a
gap that its cells cannot fill. In run d2 the stock antenna repair after
routing then failed (DPL-0036 on seven diodes): every site was taken. The
flow now skips it and runs its own rounds, in the base flow and in each ECO
round. Each round takes the fill and decap out, repairs, puts the decap back,
and routes again the nets of the cells beside any decap that stands where
none stood before.

On f8's final layout ``make check-decap`` counted 27,090 decap cells,
312,336 um\ :sup:`2`, which is 86.6% of the 360,469 um\ :sup:`2` of row area
that logic cells leave free. All 11,259 row gaps of at least 1.92 um hold
decap. The rest of the free area is the ``sg13g2_fill_2`` and
``sg13g2_fill_1`` that complete the gaps. The check failed on f6 (no decap)
and on f8 with the 138 decap cells of one row taken out (8 gaps without
decap). It counts a gap as held when it holds any decap, so a wide gap with
one decap and fill would pass; in this flow ``filler_placement`` fills each
gap with decap first. Sign-off's DRC (the kit's main and extra rules) and
LVS passed on f7 and f8 with the decap in.

Drivers without parasitics
--------------------------

Every timing session of ours reported 297 drivers without parasitics. With
``report_parasitic_annotation -report_unannotated`` on f6's eco3 and the
typical SPEF of the idle-power check, they are:

* 265 ``clkload*`` cells, the dummy loads that the tree builder adds to
  balance the tree (184 inverters, 81 buffers). Their outputs connect to no
  net.
* 32 read-data outputs of the correlation SRAMs, ``A_DOUT[15:12]`` and
  ``A_DOUT[31:28]`` of each of the four. Each word holds two 12-bit samples
  in 16-bit halves (``rtl/corr_store.sv``), the top four bits of each half
  are written as zero and never read, and synthesis leaves these outputs
  unconnected.

None of them drives a load, so there is nothing to extract and nothing to
time. In release 1.1 the same sessions list 1,031 such drivers on f8: 279
dummy loads, the 720 open outputs of the 60 spare clusters, and the 32 SRAM
outputs, which on f8 sit on one-pin nets without a load. The own checks and
the view check count drivers without parasitics against a 2% guard that
tells a SPEF which does not fit the database. On f7 the spares' outputs
tripped it, so they now count only drivers on a net (32 on f8).

Supply-grid electromigration
----------------------------

``make check-grid-em`` compares the DC current of every supply shape and via
with the average DC limits (``DCCURRENTDENSITY``) of the technology LEF. It
feeds the grid as the drop check does, from the SoC's TopMetal2 straps at
75.6 um through one TopVia2 cut per crossing, with the workload's power of
each instance from sign-off. The set-up that both checks share is in
``checks/feed_setup.tcl``.

``analyze_power_grid -enable_em`` gives the current of each resistor of the
solution, with no direction or width. Each via's number of cuts comes from
``write_pg_spice`` (the cut resistance over the resistor), and every via came
out as drawn. The solver merges each followpin with the pins of the cells on
it and slices it into pieces as narrow as 5 nm, which read 900% of the limit
taken at face value, so the current along each followpin is summed from its
Via1 stacks (in) and its cells (out, at each cell's centre) instead. Where a
rail's stacks bring more than its cells draw, some stacks carry current back
up; the check tries every set of up to three reversed stacks that balances
the rail and keeps the largest current, or falls back to a bound. Stripes and
straps take the sum of the currents across each section, which can only
overstate. A via array shares its current evenly over its cuts.

The LEF states no temperature. Its figures equal the kit's process
specification (section Maximum Current Densities), which holds them for 11
years at 105 C, and we apply them without derating to the 125 C of the slow
corner.

On f6 (88.8 s, 0.93 GB) the worst shape was a VDD followpin at 21.2% of its
limit. The check failed on each bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - f6 as released
     - pass, worst 21.19% (VDD Metal1 followpin)
   * - current five times the workload's
     - fail, VDD Metal1 105.95%, VSS Metal1 100.66%
   * - at most 20% of each limit allowed
     - fail, 21.19% and 20.14%
   * - a missing power file
     - fail, no file
   * - a technology LEF without Metal1's limit
     - fail, no DC current limit for Metal1, where current flows
   * - a limit written as a width table
     - fail, unparsed line
   * - TopMetal2 pitch 982.8 um
     - fail, a VDD TopMetal2 strap at 196.78% (the block's whole current on
       one strap fed from one end)

The drop check gave the same output, line for line, before and after its
set-up moved to the shared file.

On f8 (release 1.1) the worst shape is again a VDD followpin, at 25.8% of
its limit. The other layers stay under 6%, but for the SoC's TopMetal2
strap at 19.2% (``doc/integration.rst``, section Supply).

Closure
-------

Run f7 was a clean checkout of c0c9cb3 with an empty build folder and
``make signoff FLOW_CORES=8`` (about 115 minutes). Sign-off failed two
checks::

    FAIL  clocks   14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 290.22 ps (at most 150),
          u_corr_store.g_sram[3].dump_q[15]$_DFF_PN0_/CLK; 1 of 5013 pins over
    FAIL  record   14 of 16 items passed
          fail cell_area_um2: 6.7991e+05, recorded as 6.6181e+05
          fail wire_length_um: 1.8211e+06, recorded as 1.7379e+06

The tree builder had hung that flop on ``clknet_6_42__leaf_clk_fft``, a
branch net that drives four leaf buffers, 410 um from the branch's buffer,
so the pin saw the slew of the whole branch. ``flow/clock_sinks.tcl`` now
runs as a second edit of the first ECO round: a register clock pin more
than 100 um from its branch's driver moves to the nearest leaf net of that
branch with room within 50 um, and both nets are routed again. It moved two
pins (``dump_q[15]``, 22.4 um from its new leaf buffer, and
``u_result_cdc.u_core.data[20]``, 45.9 um). The record failed because the
spares and the longer wire moved those figures by more than 2%; it was
rewritten from f8. Three own checks also failed on f7 on what 1.1 adds,
the spare flops and the spares' open outputs (section Drivers without
parasitics), and were mended.

Run f8 is a clean checkout of the commit with the new edit (676b4b1), whose
build folder took f7's base flow. Every input of the stages from synthesis
to routing was unchanged, so each was kept by its content key, and the three
ECO rounds, the views and the hand-off package ran anew (about 40 minutes).
Then, on the same layout::

    signoff run signoff/ouse_acq.toml -j 8 --record
    SIGNOFF PASS ouse_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff run signoff/ouse_acq.toml -j 8 --release --out build/signoff_release
    SIGNOFF PASS ouse_acq: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed on f8 with the commit named as release 1.1 in the
README (the view check after the fix of c67db09). ``make handoff`` at that
commit rebuilt the package (manifest: commit c67db09, tree clean) and passed
all 30 view checks in 5 minutes, and the bad-views run
(``make check-views-bad``) saw the view check fail on every one of its 12 planted faults, the swapped bus bit and the missing decap among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - f6 (1.0)
     - f8 (1.1)
   * - setup at slow, func
     - +0.221 ns
     - +0.117 ns
   * - setup at typical and fast, func
     - +1.971, +2.711 ns
     - +1.827, +2.618 ns
   * - hold at fast
     - +0.100 ns
     - +0.100 ns
   * - shift, setup and hold
     - +27.7, +0.100 ns
     - +27.6, +0.100 ns
   * - clock pin slew at typical (limit 150 ps)
     - 144.3 ps
     - 76.6 ps
   * - port skew at slow, clk_core and clk_fab (limit 0.5 ns)
     -
     - 0.332, 0.418 ns
   * - insertion delay at slow (own check, limit 2.7 ns)
     - 1.967 ns
     - 2.077 ns
   * - static drop, VDD and VSS, ideal supplies
     - 0.150%, 0.152%
     - 0.276%, 0.145%
   * - static drop fed at the stock TopMetal2 crossings (own check)
     - 0.237%, 0.216%
     - 0.365%, 0.208%
   * - supply-grid EM, worst shape (own check)
     - 21.2%
     - 25.8%
   * - power on the workload, typical
     - 83.12 mW
     - 84.15 mW
   * - idle power (own check, limit 15%)
     - 10.1%
     - 10.3%
   * - cells placed, area (without fill and decap)
     - 37,291, 661,811 um2
     - 38,354, 679,908 um2
   * - wire
     - 1.738 m
     - 1.820 m
   * - decap
     - none
     - 27,090 cells, 312,336 um2
   * - spares
     - none
     - 60 clusters, 11,866 um2
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - faults caught
     - 18 of 18
     - 18 of 18

The layout picture of f8 is ``runs/f8_layout.png`` and its congestion map
``runs/f8_congestion.png`` (``make pictures``).

Clean rebuild, run f9
~~~~~~~~~~~~~~~~~~~~~

Run f9 is a fresh clone at the release commit c67db09 with an empty build
folder, on the same machine as f8. The commands, in this order, on one
layout::

    make signoff FLOW_CORES=8            (103 min 21 s, exit 0)
    SIGNOFF PASS ouse_acq: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run signoff/ouse_acq.toml -j 8 --record          (20 min)
    SIGNOFF PASS ouse_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff run signoff/ouse_acq.toml -j 8 --release --out build/signoff_release
    SIGNOFF PASS ouse_acq: 31 passed; not applicable: frozen, rebuilt, levels
    make handoff                         (4 min 14 s, exit 0)
    PASS views: all 30 checks on build/handoff

Every own check passed in ``make signoff``, with the figures of f8
(insertion delay 2.077 ns, idle power 10.3%, largest register fanout 24,
9 scan chains of 5,013 flops, feed-point drop 0.365% and 0.208%, grid EM
25.78%, spares 1.78% at 134.2 and 134.6 um, decap 27,090 cells and 86.6%,
floorplan check 0 failures). ``signoff run --record`` rewrote
``runs/signoff.csv`` with the same bytes as f8. The eco3 database has the
same SHA-256 as f8's, the Liberty views, netlists and spare list of the
package are byte-equal to f8's, the SPEF files differ only in their date
line, and the GDS differs only in its date records (klayout's layout
comparison finds the two equal). The flow at 8 threads therefore rebuilds
release 1.1 exactly from its commit.

Reserves of f8 against extraction and Liberty
---------------------------------------------

Release 1.0 measured these on f3's layout only. On f8's hand-off package
(the netlist, the slow SPEF and the functional SDC at slow), the view
check's slack script ``checks/views_slack.tcl`` was run with the SPEF's
capacitance unit raised from sign-off's 1.12 pF, and once with the kit's
newer standard-cell Liberty in a scratch copy of the script whose library
path was changed:

.. list-table::
   :header-rows: 1

   * - Parasitics and Liberty
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup endpoint
   * - capacitance x1.12, Liberty 0.1.3 (as sign-off)
     - +0.117
     - +0.100
     - ``u_search.hold_energy[10]``
   * - capacitance x1.16
     - +0.013
     -
     - ``u_search.u_list.list_energy[134]``
   * - capacitance x1.20
     - -0.094
     -
     - the same
   * - capacitance x1.25
     - -0.230
     -
     - the same
   * - capacitance x1.12, Liberty 0.1.4 from the kit
     - -0.031
     - +0.069
     - the same

Setup at slow reaches zero at about 16.5% more capacitance than nominal
(release 1.0: 20%). With the kit's Liberty 0.1.4, f8 misses setup at slow
by 31 ps on the search unit's list registers (f3 under 0.1.4: +0.059 ns).
Sign-off, the flow and the views read the platform's 0.1.3, so neither
figure is a sign-off miss, but both are the integrator's to know: the
longer bus routes of 1.1 took the reserve that 1.0 had.

Not checked
-----------

* The spare cluster in the passage between correlation SRAM 3 and bank B
  stays, with the routing cost given under Spare cells.
* The cause of the Metal1 spacing failure that first kept decap out of the
  rows was not reproduced. The stock platform tracks were not tried.
* The grid EM check applies the LEF's limits without temperature derating,
  at the typical corner's workload power, and does not check the Metal1
  inside cell pins. Signal-net EM was not analysed.
* The decap check counts a gap as held when it holds any decap.
* The counting of drivers without parasitics in the own checks was changed
  after f7. At the release commit it was not seen to fail on a bad input.
  After the release (15f4ca8), a SPEF of f8 with every tenth net left out
  made the insertion-delay check stop on an input port that it could not
  look up, a failure for the wrong reason; the port lookup was mended, and
  on that SPEF ``check-insertion-delay`` and ``check-idle-power`` then
  failed with 3,806 of 37,770 nets without parasitics, and
  ``check-views-bad``, with the same fault in the slow SPEF of the package,
  caught all 14 of its faults. On f8's own parasitics all three pass as
  before.
