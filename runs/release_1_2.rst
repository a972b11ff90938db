Release 1.2: the configuration-error flag in metal only
=======================================================

Revision 1.2 adds the configuration-error flag of interface revision 1.2
(interface note, section Configuration-error flag) to release 1.1's layout as
a change in Metal2 to Metal5 and Via1 to Via4 on the spare cells. No cell is
added, removed, moved or resized, and fill and decap stay. ``make
eco-change`` is the whole change, one scripted stage from release 1.1's final
database. The sign-off configuration is ``signoff/ouse_acq_eco1.toml``.

The change runs are named v1 to v7. Run v7 is signed off; run v8, the clean
rebuild from a fresh clone with an empty build folder, made the same
databases byte for byte (section Clean rebuild, run v8). v7 was built by
``make eco-change FLOW_CORES=8`` at commit 67d6000 into a flow variant of its
own (``ECO_VARIANT=rev12f``), beside the run before it, and then moved to
``rev12``, the folder that the sign-off configuration names. Its figures below
come from that run unless a row names another. ``runs/v7_layout.png`` is its
routed layout and ``runs/v7_change.png`` a close-up of the changed region,
with the used spares and the patch's new nets highlighted (``make
eco-pictures``).

Start database
--------------

For v1 to v7 the base flow was not run again. Their build folder was copied
from the clean rebuild f9, and every base stage was kept by its content key.
The clean rebuild v8 ran the base flow anew from an empty build folder.
Release 1.1's final database, ``eco3/6_final.odb``, has the SHA-256 of runs
f8, f9 and v8::

   13814a18ab135af463af5b01160a0116b94a4a6baefb100b1885ed861260405b  6_final.odb

Patch
-----

``eco/patch_cones.py`` compares the revision's synthesized netlist
(``rev12/1_2_yosys.v``, the base flow's synthesis on ``build/eco1/rtl``) with
release 1.1's final netlist by simulation over 4,096 biased random patterns.
Registers are matched by name. Synthesis keeps some equal registers apart and
drives the logic from a different copy in each run (the lanes' sign copies,
for example), so equal registers are first joined by refinement from their
reset values: 508 registers stand for equal ones of another name. What
remains differs as intended:

* new registers: ``u_ingest.cfg_error_q``, ``u_ingest.load_cfg_error``,
  ``u_ingest.slot_cfg_error`` and ``u_sequencer.search_cfg_error``;
* changed next state: ``u_result_cdc.u_core.data[18]`` only;
* no output port and no SRAM pin changed.

The cones of those five next states are cut at every existing net of the same
function, in either polarity, that can still take a load (fewer than the
kit's eight). The new next state of ``data[18]`` is the released one ORed
with ``FETCH & ~(...)`` of the two flag terms, so the released net stays and
feeds the patch. Four inputs that only matter where the released next state
already decides (two list energy bits and two source selects) are tied off.
The result is 19 gates of the revision's netlist with 19 inputs, which
``eco/remap.py`` maps onto the spare cells' types: 6 ``sg13g2_nand2_1``, 7
``sg13g2_nor2_1``, 3 ``sg13g2_mux2_1`` and 4 ``sg13g2_inv_2``.

Mapping
-------

``eco/map_spares.py`` gives each gate and new register a spare of its cell,
cluster by cluster, and chooses among equal existing nets the nearest (the
start pulse copies, the latch-set buffers and the source select copies have
several). A spare is left out when another net's Metal2 covers every place
where a Via1 could reach one of its pins: 52 of the 600 spares, mostly
outputs that the release routed over. A new register's clock joins a
``clk_core`` leaf whose buffer drives at most seven pins and stands within 60
um, and its reset joins the core reset net of its nearest neighbours. The
mapping report (``build/eco1/change/mapping.txt``)::

   patch cell                   cell             spare            cluster     x um     y um  connects (um to the nearest pin)
   u_ingest.cfg_error_q$_DFFE_PN0P_ sg13g2_dfrbp_1   spare_c14_dff1        14    307.4    243.8  CLK clknet_leaf_81_clk_core_regs (buffer clkbuf_leaf_81_clk_core_regs at 27.1); RESET_B net10459 17.6; spare_c12_mux0 203.1; spare_c12_nor1 206.5; spare_c14_nor1 17.9
   u_ingest.load_cfg_error$_DFFE_PN0P_ sg13g2_dfrbp_1   spare_c12_dff1        12    277.7    402.6  CLK clknet_leaf_30_clk_core_regs (buffer clkbuf_leaf_30_clk_core_regs at 44.3); RESET_B net10228 13.3; spare_c12_mux0 14.6; spare_c13_mux0 44.8; spare_c18_mux0 253.6
   u_ingest.slot_cfg_error$_DFFE_PN0P_ sg13g2_dfrbp_1   spare_c12_dff0        12    263.8    402.6  CLK clknet_leaf_26_clk_core_regs (buffer clkbuf_leaf_26_clk_core_regs at 44.2); RESET_B net10225 33.5; spare_c13_mux0 37.1; spare_c18_nand0 258.4
   u_sequencer.search_cfg_error$_DFFE_PN0P_ sg13g2_dfrbp_1   spare_c18_dff0        18    403.4    274.1  CLK clknet_leaf_72_clk_core_regs (buffer clkbuf_leaf_72_clk_core_regs at 23.2); RESET_B net10463 17.5; spare_c18_mux0 6.9; spare_c18_nand1 7.9
   _15_                         sg13g2_inv_2     spare_c24_inv0        24    600.0    315.6  _01979_ 28.3; spare_c24_nand1 10.6
   _16_                         sg13g2_inv_2     spare_c21_inv0        21    540.0    296.7  net8978 32.3; spare_c21_nand1 10.6
   _17_                         sg13g2_inv_2     spare_c12_inv0        12    270.2    406.4  spare_c13_nor1 37.0; u_ingest.config_write_q 59.9
   _18_                         sg13g2_inv_2     spare_c06_inv1         6    111.8    327.0  spare_c06_nand1 12.5; u_corr_store.wr_data\[23\] 55.9
   _19_                         sg13g2_mux2_1    spare_c18_mux0        18    406.6    277.8  spare_c12_dff1 253.6; spare_c12_mux0 268.2; spare_c13_mux0 298.4; spare_c18_dff0 6.9; spare_c18_nand1 7.2; u_sequencer.g_start\[5\].copy_q 31.2
   _20_                         sg13g2_nor2_1    spare_c14_nor0        14    291.4    247.6  _21307_ 124.9; _21321_ 121.4; spare_c14_nor1 1.9
   _21_                         sg13g2_nor2_1    spare_c12_nor0        12    261.6    406.4  spare_c13_nor0 30.2; u_corr_store.wr_data\[20\] 35.2; u_corr_store.wr_data\[21\] 43.7
   _22_                         sg13g2_nor2_1    spare_c06_nor1         6    103.2    327.0  _26383_ 98.7; spare_c06_nand1 3.8; u_corr_store.wr_data\[22\] 81.4
   _23_                         sg13g2_nand2_1   spare_c06_nand1        6     99.4    327.0  spare_c06_inv1 12.5; spare_c06_nor1 3.8; spare_c13_nor0 271.9
   _24_                         sg13g2_nor2_1    spare_c13_nor0        13    261.6    436.6  spare_c06_nand1 271.9; spare_c12_nor0 30.2; spare_c13_nor1 1.9
   _25_                         sg13g2_nor2_1    spare_c13_nor1        13    263.5    436.6  spare_c12_inv0 37.0; spare_c12_nor1 30.2; spare_c13_nor0 1.9
   _26_                         sg13g2_nor2_1    spare_c12_nor1        12    263.5    406.4  spare_c12_mux0 3.4; spare_c13_nor1 30.2; spare_c14_dff1 206.5; spare_c14_nor1 188.5
   _27_                         sg13g2_nor2_1    spare_c14_nor1        14    293.3    247.6  spare_c12_nor1 188.5; spare_c14_dff1 17.9; spare_c14_nor0 1.9
   _28_                         sg13g2_mux2_1    spare_c12_mux0        12    266.9    406.4  _21480_ 53.4; spare_c12_dff1 14.6; spare_c12_nor1 3.4; spare_c13_mux0 30.2; spare_c14_dff1 203.1; spare_c18_mux0 268.2
   _29_                         sg13g2_mux2_1    spare_c13_mux0        13    266.9    436.6  spare_c12_dff0 37.1; spare_c12_dff1 44.8; spare_c12_mux0 30.2; spare_c18_mux0 298.4; spare_c18_nand0 289.3; u_ingest.error_q 129.4
   _30_                         sg13g2_nand2_1   spare_c18_nand1       18    399.4    277.8  net10637 24.8; spare_c18_dff0 7.9; spare_c18_mux0 7.2; spare_c21_nand0 147.1
   _31_                         sg13g2_nand2_1   spare_c18_nand0       18    397.4    277.8  net10636 29.1; spare_c12_dff0 258.4; spare_c13_mux0 289.3; spare_c21_nand0 149.0
   _32_                         sg13g2_nand2_1   spare_c21_nand0       21    527.5    296.7  spare_c18_nand0 149.0; spare_c18_nand1 147.1; spare_c21_nand1 1.9
   _33_                         sg13g2_nand2_1   spare_c21_nand1       21    529.4    296.7  spare_c21_inv0 10.6; spare_c21_nand0 1.9; spare_c24_nand1 78.9
   _34_                         sg13g2_nand2_1   spare_c24_nand1       24    589.4    315.6  D of u_result_cdc.u_core.data[18]$_DFFE_PP_ 41.0; spare_c21_nand1 78.9; spare_c24_inv0 10.6

   net                                      pins estimated wire um
   _01979_                                     2              28.3
   eco12_n01                                   2              10.6
   net8978                                     9              32.3
   eco12_n02                                   2              10.6
   u_ingest.config_write_q                     5              59.9
   eco12_n03                                   2              37.0
   u_corr_store.wr_data\[23\]                  6              55.9
   eco12_n04                                   2              12.5
   u_sequencer.search_cfg_error                3              11.0
   u_ingest.load_cfg_error                     4             298.4
   u_sequencer.g_start\[5\].copy_q             5              31.2
   eco12_n07                                   2               6.9
   _21307_                                     6             124.9
   _21321_                                     4             121.4
   eco12_n08                                   2               1.9
   u_corr_store.wr_data\[21\]                  6              43.7
   u_corr_store.wr_data\[20\]                  6              35.2
   eco12_n09                                   2              30.2
   _26383_                                     4              98.7
   u_corr_store.wr_data\[22\]                  6              81.4
   eco12_n10                                   2               3.8
   eco12_n11                                   2             271.9
   eco12_n12                                   2               1.9
   eco12_n13                                   2              30.2
   u_ingest.cfg_error_q                        3             206.5
   eco12_n15                                   2             188.5
   eco12_n16                                   2              17.9
   _21480_                                     6              53.4
   eco12_n17                                   2              14.6
   u_ingest.slot_cfg_error                     3             292.4
   u_ingest.error_q                            8             129.4
   eco12_n19                                   2              37.1
   net10637                                    8              24.8
   eco12_n20                                   2             147.1
   net10636                                    8              29.1
   eco12_n21                                   2             149.0
   eco12_n22                                   2               1.9
   eco12_n23                                   2              78.9
   u_result_cdc.u_core.data_18__next           2              41.0

Spares used, by cluster and cell (24 of 600):

* ``spare_c06`` sg13g2_inv_2 x 1
* ``spare_c06`` sg13g2_nand2_1 x 1
* ``spare_c06`` sg13g2_nor2_1 x 1
* ``spare_c12`` sg13g2_dfrbp_1 x 2
* ``spare_c12`` sg13g2_inv_2 x 1
* ``spare_c12`` sg13g2_mux2_1 x 1
* ``spare_c12`` sg13g2_nor2_1 x 2
* ``spare_c13`` sg13g2_mux2_1 x 1
* ``spare_c13`` sg13g2_nor2_1 x 2
* ``spare_c14`` sg13g2_dfrbp_1 x 1
* ``spare_c14`` sg13g2_nor2_1 x 2
* ``spare_c18`` sg13g2_dfrbp_1 x 1
* ``spare_c18`` sg13g2_mux2_1 x 1
* ``spare_c18`` sg13g2_nand2_1 x 2
* ``spare_c21`` sg13g2_inv_2 x 1
* ``spare_c21`` sg13g2_nand2_1 x 2
* ``spare_c24`` sg13g2_inv_2 x 1
* ``spare_c24`` sg13g2_nand2_1 x 1

Left: 116 ``sg13g2_dfrbp_1``, 114 ``sg13g2_nand2_1``, 113 ``sg13g2_nor2_1``,
57 ``sg13g2_mux2_1``, 116 ``sg13g2_inv_2`` and all 60 ``sg13g2_buf_2``. The
buffers and inverters that the change could have used for hold were not
needed.

Hold before routing
-------------------

``eco/hold_check.tcl`` times every register on the four touched clock leaves,
with placement parasitics, on the patched database and on release 1.1's
(the worst of both corners, which is the fast one for hold)::

   endpoint                                                        hold, 1.1      hold, 1.2
   spare_c12_dff0/D                                             new register          0.257
   u_ingest.load_bin_mask[28]$_DFFE_PN1P_/D                            0.188          0.187
   u_sequencer.search_bin_mask_hi_q[11]$_DFFE_PN1P_/D                  0.186          0.185
   u_sequencer.search_bin_mask_hi_q[12]$_DFFE_PN1P_/D                  0.264          0.264
   u_ingest.state_q[4]$_DFF_PN0_/D                                     0.254          0.254
   u_ingest.word_q[23]$_DFF_PN0_/D                                     0.428          0.426
   spare_c12_dff1/D                                             new register          0.169
   u_ingest.state_q[3]$_DFF_PN0_/D                                     0.262          0.261
   u_sequencer.holding_q$_DFF_PN0_/D                                   0.193          0.193
   u_ingest.count_q[9]$_DFFE_PN0P_/D                                   0.259          0.259
   u_ingest.state_q[0]$_DFF_PN1_/D                                     0.224          0.223
   u_corr_store.din_q[19]$_DFF_PN0_/D                                  0.166          0.167
   u_ingest.header_open_q$_DFFE_PN1P_/D                                0.314          0.313
   u_ingest.s_tready$_DFFE_PN0P_/D                                     0.276          0.276
   spare_c18_dff0/D                                             new register          0.166
   u_ingest.slot_dropped[2]$_DFFE_PN0P_/D                              0.283          0.283
   u_result_cdc.u_core.g_source[0].copy_q[3]$_DFFE_PN0P_/D             0.378          0.378
   u_result_cdc.u_core.g_source[0].copy_q[2]$_DFFE_PN0P_/D             0.366          0.366
   spare_c14_dff1/D                                             new register          0.289
   u_sequencer.start_search$_DFF_PN0_/D                                0.367          0.366
   u_result_cdc.u_core.beat_q[1]$_DFFE_PN0P_/D                         0.286          0.286
   u_result_cdc.u_core.beat_q[2]$_DFFE_PN0P_/D                         0.298          0.298
   u_result_cdc.u_core.beat_q[0]$_DFFE_PN0P_/D                         0.291          0.291
   u_result_cdc.u_core.state_q[1]$_DFFE_PN0P_/D                        0.312          0.311
   u_result_cdc.u_core.g_source[2].copy_q[2]$_DFFE_PN0P_/D             0.406          0.406
   u_result_cdc.u_core.data[18]$_DFFE_PP_/D                            0.293          0.329

   release 1.1: worst hold: 0.166 ns, 22 endpoints on clknet_leaf_26_clk_core_regs, clknet_leaf_30_clk_core_regs, clknet_leaf_72_clk_core_regs, clknet_leaf_81_clk_core_regs
   revision:    worst hold: 0.166 ns, 26 endpoints on clknet_leaf_26_clk_core_regs, clknet_leaf_30_clk_core_regs, clknet_leaf_72_clk_core_regs, clknet_leaf_81_clk_core_regs

Routing
-------

``eco/route.py`` writes the patched database as DEF and reads it into a
scratch session, in which every other net's wiring becomes special wiring,
the router's patches included (the path iterator leaves those out, and run v2
routed into them). A net that only gains pins keeps its wiring: in the
scratch session its new pins are joined to a block pin on the nearest
segment of its old wiring, which is held beside it. New nets and nets that
lost a pin (spare tie nets, the released next state of ``data[18]``) are
routed whole. Global and detailed routing run on Metal2 to Metal5 only, and
the new wiring is spliced into the patched DEF, from which the database is
read again.

A new Via1 whose Metal1 pad would leave its pin changes the Metal1 mask. The
splice therefore keeps a via where release 1.1 had one, keeps a new via whose
pad lies within its pin, moves a via onto release 1.1's via on the same pin
where its pad would leave the pin or where a protruding release 1.1 pad
would be lost, and moves the remaining ones onto the pin where the pad fits.
A moved via is joined to its wire by Metal2 wire, across and then along,
under rectangles the size of the Metal2 pads::

   route: 42 nets routed whole, 22 nets given a branch to 22 new pins
   route: 66012 patches of held nets read from the DEF
   route: 37718 nets held as special wiring (555579 shapes)
   route: 0 violations left by the router
   route: shapes by layer or via Metal2 188, Metal3 142, Metal4 17, Metal5 2, Via1_XY 71, Via1_YY 86, Via2_YX 175, Via3_XY 32, Via4_YX 4
   route: Via1 pads of the changed nets: 109 as in release 1.1, 5 moved onto release 1.1's, 34 inside their pins, 0 turned to fit, 9 moved to fit,
   0 leave their pins

   moved vias:
     eco12_n02 Via1_YY by (-0.010, 0.000) um
     eco12_n08 Via1_YY to release 1.1's via by (0.000, -0.065) um
     eco12_n08 Via1_XY by (0.055, -0.995) um
     eco12_n01 Via1_YY by (-0.010, 0.000) um
     eco12_n16 Via1_YY by (0.015, 0.000) um
     spare_c18_low1 Via1_YY to release 1.1's via by (0.000, 0.055) um
     eco12_n13 Via1_YY by (0.015, 0.000) um
     _01979_ Via1_XY to release 1.1's via by (0.480, -2.100) um
     eco12_n09 Via1_XY by (0.055, -0.995) um
     eco12_n15 Via1_YY by (0.015, 0.000) um
     eco12_n15 Via1_YY to release 1.1's via by (0.000, -0.065) um
     _21321_ Via1_YY to release 1.1's via by (0.000, -0.065) um
     eco12_n03 Via1_YY by (-0.010, 0.000) um
     eco12_n04 Via1_YY by (-0.010, 0.000) um

Masks changed
-------------

``make check-gds-layers`` compares the revision's GDS with release 1.1's
layer by layer (flattened XOR) and compares every cell instance of the top::

   layer                gds      allowed     added  removed    added um2  removed um2  texts added  texts removed
   Metal2.drawing       10/0     yes           165      116      175.253       13.792            0              0
   Via1.drawing         19/0     yes            43       17        1.303        0.364            0              0
   Via2.drawing         29/0     yes           130       53        4.693        1.913            0              0
   Metal3.drawing       30/0     yes            88       18      279.434       17.084            0              0
   Via3.drawing         49/0     yes            32        0        1.155        0.000            0              0
   Metal4.drawing       50/0     yes            18        0      175.741        0.000            0              0
   Via4.drawing         66/0     yes             4        0        0.144        0.000            0              0
   Metal5.drawing       67/0     yes             2        0       10.676        0.000            0              0

   unnamed via instances of VIA_Via1_XY: 10 added, 5 removed
   unnamed via instances of VIA_Via1_YY: 33 added, 12 removed
   unnamed via instances of VIA_Via2_YX: 130 added, 53 removed
   unnamed via instances of VIA_Via3_XY: 32 added, 0 removed
   unnamed via instances of VIA_Via4_YX: 4 added, 0 removed
   0 instance differences

Sign-off
--------

``signoff run signoff/ouse_acq_eco1.toml --record`` on v7 (23 minutes at
eight cores, with the faults)::

   SIGNOFF PASS ouse_acq_eco1: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_candidate_cycles=21498 synth_cells=38801 die_area_um2=1.5369e+06 core_area_um2=1.4712e+06
     cell_area_um2=6.7991e+05 wire_length_um=1.8231e+06 power_mw=84.184 period_ns=6.982 setup_slack_ns=0.11008
     hold_slack_ns=0.10016 timed_endpoints=30144 exceptions=16 excepted_endpoints=9622 max_delays_ns=46.982

It wrote the revision's rows of ``runs/signoff.csv``. Among its items:

* equiv against the resynthesized revision netlist and rtl against the
  revision's RTL pass;
* frozen: base layers, pins, pin order, outline and ports unchanged, and
  Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged but for the 36
  nets listed under ``except`` (their Via1s, whose Metal1 the GDS comparison
  holds);
* faults: all 22 caught, the 18 of release 1.1 built under the revision's
  patch (``make eco-rtl``, and for the crossing fault a synthesis of the
  patched revision) and the four on the flag;
* mutants on the revision's RTL: 26 of 30 and 15 of 20 in control logic;
  coverage: toggles 91.6% (6,887 of 7,519), as the revision's RTL is emitted
  by ``make eco-rtl``.

``signoff run signoff/ouse_acq_eco1.toml --release`` on the same layout, in a
run of its own after the record::

   SIGNOFF PASS ouse_acq_eco1: 32 passed; not applicable: rebuilt, levels

The record check compared every figure with the row just written: 16 of 16
within 2%.


On main after the release (3a9554a), ``signoff run signoff/ouse_acq.toml``
on release 1.1's layout (eco3) gave ``SIGNOFF PASS ouse_acq: 31 passed``,
with the revision's bench in its 1.1 mode and all 18 faults caught, and ``make
eco-handoff`` rebuilt the revision's package at a clean tree of that commit
with 30 of 30 view checks.

Against release 1.1
-------------------

======================================================  =========================  =========================
Figure                                                  Release 1.1 (f8)           Revision 1.2 (v7)
======================================================  =========================  =========================
setup, func, slow / typical / fast                      +0.117 / +1.827 / +2.618   +0.110 / +1.687 / +2.533
hold, func, fast / typical / slow                       +0.100 / +0.160 / +0.262   +0.100 / +0.160 / +0.262
shift, setup / hold                                     +27.6 / +0.100             +27.6 / +0.100
hold before routing, touched leaves' registers          +0.166 (22)                +0.166 (26)
``data[18]`` data pin before routing, hold / setup      +0.293 / +3.171            +0.329 / +2.989
clock pin slew, typical                                 76.6 ps                    76.6 ps
insertion delay (own check)                             2.077 ns                   2.077 ns
idle power (own check)                                  10.3%                      10.3% (8.262 of 79.954 mW)
power on the workload, typical                          84.15 mW                   84.18 mW
static drop VDD / VSS (sign-off)                        0.276% / 0.145%            0.276% / 0.145%
feed-point drop VDD / VSS (own check)                   0.365% / 0.208%            0.365% / 0.208%
grid EM, worst shape (own check)                        25.78%                     25.78%
signal wire (sign-off)                                  1.8201 m                   1.8231 m
planted faults                                          18 of 18                   22 of 22
mutants                                                 26 of 30, 15 of 20         26 of 30, 15 of 20
======================================================  =========================  =========================

The setup figures are the worst over each corner's paths. At the slow corner
the worst path ends at the search unit's list register, as in release 1.1, 7
ps worse. At typical and fast it runs from ``s_corr_tvalid`` to the
dropped-packet count, as in release 1.1, 0.14 and 0.09 ns slower: the accept
term on that path now also drives two spare gates of the patch. Hold at every
corner is release 1.1's to the picosecond. The change adds 3.03 mm of wire to
64 nets, 1.97 mm of it on the 24 new nets (database wire lengths).


Scan cost
---------

The four new registers are off the chains, and the chains, their order and
the hand-off chain list are release 1.1's. ``eco/scan_cost.py`` counts two
stuck-at sites for each pin of the patch's gates and each used pin of the new
registers (D, CLK, RESET_B, Q), and calls a gate site testable when some
pattern of the existing nets that the patch reads shows it at
``data[18]``'s data input, with the new registers unknown::

   gate sites 118, testable 16, untestable 102
   new register sites 32 (4 registers off the chains, pins D, CLK, RESET_B, Q), all untestable
   untestable sites added 134 of 251002 in the block (0.053%)

Runs
----

Seven change runs led to the signed-off layout. Each started from the same
release 1.1 database and the same patch; what changed was the routing and the
splice.

* v1 routed every changed net whole in the scratch session. The router left
  seven shorts: other nets' Metal2 ran over spare output pins that release
  1.1 never connected, and existing pins reached anew lost their access.
  Spares whose pins no Via1 can reach are now left out, and a net that only
  gains pins keeps its wiring and gets a branch.
* v2 routed clean, but sign-off found four pins at a fanout of nine (the
  kit's limit is eight), one Metal3 short and five spacing markers where the
  held nets' router patches had not been held (the path iterator leaves
  them out), and the GDS comparison found eight Metal1 slivers, 10 to 15 nm
  wide, where new Via1 pads left their pins.
* v3 and v4 held the patches from the DEF, kept each existing net under
  eight loads, and turned or moved the pads onto their pins or onto release
  1.1's vias. v4 kept Metal1 unchanged and passed 29 checks, but the Metal2
  jogs of the moved vias left notches (six spacing markers, five M2.b) and a
  branch's via stood too close to its own old via (Via2 cut short). The run
  between them (v3) lost its files to the next change run during sign-off.
* v5 joined moved vias by rectangles over the pads and carved only the tap's
  segment out of the held wiring. A rectangle over a diagonal move of 2.1 um
  shorted to a neighbour (LVS), and tie nets' vias moved by a few nm where
  their pads already fitted left four spacing markers.
* v6 keeps a pad that fits its pin before any move, moves a via onto release
  1.1's only where a pad would leave the pin or a protruding one would be
  lost, joins along one axis and then the other, pins the router at six
  threads, and gives the read-back database the block's routing layers. It
  passed 30 checks, DRC, LVS and routing among them, and failed parasitics:
  three nets whose vias had moved were joined by rectangles alone, which the
  extraction does not follow.
* v7 adds the Metal2 wire under each joint's rectangles and is signed off.

Router thread count
~~~~~~~~~~~~~~~~~~~

``eco/route.py`` was run four times more on v7's mapped database
(``build/eco1/change/mapped.odb``) and release 1.1's eco3, outside the stage,
each into a work folder of its own: at 6, 4, 8 and again 6 threads. All four
wrote the same routed database as v7's stage, byte for byte::

   fe8be0d4665acc5287796dff710933276c9a264e1c45f488049b30351ee4f0ba  6_1_fill.odb

The spliced DEF was the same in all four and the router's DRC report empty.
The stage stays pinned at six threads (``eco/change.mk``); at 4 and 8 the
wiring did not change on this patch.

Clean rebuild, run v8
---------------------

Run v8 is a fresh clone of commit 2da39ce (main after the release; its
scripts and configurations are those of 7808abd) with an empty build folder,
on the same machine as v7. The commands, in this order::

    make signoff FLOW_CORES=8            (03:59 to 05:53 UTC, 114 min, exit 0)
    SIGNOFF PASS ouse_acq: 31 passed; not applicable: frozen, rebuilt, levels
    make signoff-eco1 FLOW_CORES=8       (05:53 to 06:55 UTC, 62 min, exit 0)
    SIGNOFF PASS ouse_acq_eco1: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/ouse_acq_eco1.toml -j 8 --record      (23 min 6 s)
    SIGNOFF PASS ouse_acq_eco1: 31 passed; not applicable: rebuilt, levels, record
    signoff run signoff/ouse_acq_eco1.toml -j 8 --release --out build/signoff_release_eco1
    SIGNOFF PASS ouse_acq_eco1: 32 passed; not applicable: rebuilt, levels    (14 min 53 s)
    make eco-handoff                     (4 min 34 s, exit 0)
    PASS views: all 30 checks on build/handoff_eco1

The base flow took 114 minutes against f9's 103: for its first hour the
router thread comparison above ran beside it on up to eight more threads.
``make signoff`` ran the base flow from synthesis to the three ECO rounds,
the hand-off package, sign-off of ``ouse_acq`` and every own check of release
1.1, all passing with f8's figures (insertion delay 2.077 ns, fanout 24, idle
power 10.3%, scan shift 9 chains of 5,013 flops, four-state, feed-point drop
0.365% and 0.208%, grid EM 25.78%, spares, decap, 30 of 30 view checks).
``make signoff-eco1`` ran the revision's RTL and synthesis (22 s), the change
stage (23 min), the revision's hand-off package, sign-off of
``ouse_acq_eco1`` and every own check of the revision, all passing with v7's
figures (insertion delay 2.077 ns, idle power 10.3%, fanout 24, feed-point
drop 0.365% and 0.208%, grid EM 25.78%, scan shift and four-state with the
four registers named, floorplan 0 failures, decap, spares, 30 of 30 view
checks, and the GDS comparison: 8 layers changed, all on the allowed list, no
instance changed).

The databases, against f8, f9 and v7::

   13814a18ab135af463af5b01160a0116b94a4a6baefb100b1885ed861260405b  eco3/6_final.odb   (f8, f9: equal)
   fe8be0d4665acc5287796dff710933276c9a264e1c45f488049b30351ee4f0ba  rev12/6_1_fill.odb (v7: equal)
   64d393d12db6c9cff0c279abcb6c6f638b0f8661f133afa417fea95040743559  rev12/6_final.odb  (v7: equal)

``signoff run --record`` rewrote the revision's rows of ``runs/signoff.csv``
with the same bytes as v7 (the clone's tree stayed clean), with the figures
of v7: setup +0.11008 ns, hold +0.10016 ns, 84.184 mW, 1.8231 m of wire,
faults 22 of 22, mutants 26 of 30 and 15 of 20. The release run's record
item compared 16 of 16 figures with those rows and passed. The revision's hand-off
package equals v7's file by file (SHA-256) but for the GDS and the three SPEF
files: the SPEF files differ only in their date line, and klayout's layout
comparison finds the two GDS files equal. The change stage at its pinned six
threads therefore rebuilds release 1.2 exactly from its commit, and the base
flow rebuilds release 1.1 exactly.


Not checked
-----------

* v8 ran at eight cores for the flow and the sign-off, as f8, f9 and v7 did;
  other counts for the base flow were not tried.
* Crosstalk, signal electromigration and metal fill, as for release 1.1.
* The moved vias' Metal2 pieces were judged by sign-off's DRC, LVS, routing
  and parasitics checks only; the router did not draw them.
* Hold before routing uses placement parasitics for the whole design and the
  platform's wire values, because the flow's per-corner values crash this
  OpenSTA's path queries in that script; sign-off's hold on the routed layout
  is the figure that counts.
* The four-state check never sees the flag set; the bench does.

