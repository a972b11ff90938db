Runs r7 to r11: fanout copies, repair margin and the banks' place
===================================================================

All from synthesis or the floorplan, at 6 or 8 threads (4 for r9). Setup is
at the slow corner and hold at the fast corner, timed by the flow with the
sign-off-like parasitics of ``flow/parasitics.tcl``; where sign-off ran, its
figure is named.

r7: setup margin after global routing
-------------------------------------

RTL of the first fanout copies (before the valid copy was split), scripts of
f6e0cae plus a 0.25 ns setup margin in the last repair after global routing
(r6 read -0.035 ns there and -0.243 ns at sign-off). Detailed route
converged (7,252, 1,392, 1,062, 10, 1, 1, 0, then 52 to 0 in the antenna
rounds, 15:52); 971,037 um2 design area, 66% utilization.

The repair spent itself on a flow-only path: ``test_mode`` through the reset
bypass mux to 4,682 reset pins, bounded in the flow SDC at one core period::

    0* | ... | -0.469 | ... | 4682 | u_seg_fft.u_bf3.out_im\[12\]$_DFF_PN0_/RESET_B

No sign-off mode times ``test_mode`` (func holds it at 0, shift at 1), so
the flow SDC now bounds it at 30 ns, the shift period less the tester's
quarter. Sign-off (``--only slack,electrical,clocks``): setup -0.117 ns on 17
endpoints (search, ``hold_energy`` to the list), hold +0.035 ns, electrical
clean, one clock pin slew of 167 ps at typical (limit 150) on a combiner
flop south of bank B that the tree had hung on a branch buffer 226 um away
in the channel.

Own fanout check on r7's placement: one register over, the correlation
store's valid copy at 30 loads; split in two for the final RTL (d45777f).

r8: final RTL, same floorplan
-----------------------------

Fanout check at placement: pass, largest 24. Setup after the tree -0.050 ns
(TNS -0.145). At global route the stock repair started from -3.833 ns and
the stage ended at -0.548 ns (TNS -56). The worst path::

    1    0.213    3.181    2.390    5.921 ^ _47903_/Y (sg13g2_o21ai_1)

The o21ai lies at (1000, 174) um, south of bank B, and its load at (978,
325) um, north of it. Its global route went west round bank B's end, down
to the core's south edge and back, about 1,300 um: over a bank global
routing has only TopMetal1 (Metal4 is blocked there, Metal5 is kept free),
at about one track a tile, and those tracks were taken. After extraction
the base result read -0.997 ns, and two ECO rounds reached only -0.67 ns.
Stopped.

r9: channel units held in the channel (rejected)
------------------------------------------------

An inclusive placement region over the channel held the registers of the
spectrum store, combiner and search. With the registers alone held, the
placer pushed their logic out of the region (setup -2.9 ns after the tree,
run r9a); with their logic held too, it spread them along the whole channel
(-3.3 ns, r9b). A region that took in the west band beside the banks made
the placer report the rest of the core over 100% full (GPL-0301). Dropped.

r10: banks two halos from the correlation rows
----------------------------------------------

``flow/floorplan.tcl`` now stands each bank two halos (43.6 um) from its
correlation row and makes the channel between them as high as the band
gives: 571 um instead of 450, planned at 50% (west band 65%, the corners
39%). The areas beyond the banks shrink to the corners east of the
correlation rows.

* After the tree: setup +0.067 ns, TNS 0, hold +0.090 ns.
* Global route overflowed in four tiles at the ends of bank B and in the
  gap under it, then in three with Metal5 kept in the two tiles at each
  macro end; with 100 congestion rounds instead of 30 it cleared at round
  46 (Metal2 51.6%, Metal3 53.6%, Metal4 18.8%, Metal5 13.6%, TopMetal1
  1.4%).
* At global route: setup -0.170 ns, TNS -0.578, hold +0.102 ns.

r11: banks three halos out (trial)
----------------------------------

The same with a 62.5 um gap, in case the 43.6 um gap crowds the pins of
the correlation SRAMs that face it. Figures in the run table.
