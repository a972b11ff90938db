Ouse-ACQ design review
======================

Ouse-ACQ stores a candidate's correlator dumps, transforms every segment,
combines the segments under all sign patterns and sends the four best tuples
across to the fabric clock. Before design work its plan was worked through
case by case, first on the plan and the requirements alone and then once more
on the unit interfaces, with the aim of breaking it. The table keeps each fault
that could be shown with a failing case, its fix as it now stands in the
specification, and the test or run that covers it.

The bench runs named below pass on the RTL of the revision that the README
names. The full sign-off runs f3 and f6 in runs/ (SIGNOFF PASS, f6 the
rebuild of release 1.0 with every planted fault caught) cover the rows that
name sign-off checks; earlier runs are named where they decided a fix.

Where the fault lives in the RTL, a patch in ``tests/cases/faults`` plants it
back, and the sign-off configuration lists it as a ``[[fault]]`` that the bench
must catch. Row 5's fault is caught by the crossing check instead, on a netlist
synthesized from the patched RTL. The faults check applies each patch to a copy
of the project and fails unless the named check fails. The runs named as catching a fault are the
ones that failed when the whole bench was run on the patched RTL
(``tb/run.sh``). Rows 7 to 10 concern the plan and the layout, so a run of the
flow or of an own script covers them and no test does.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A segment with ``x[2] = x[18] = (-2048, -2048)``,
       ``x[10] = (2047, 2047)`` and zeros elsewhere gives -8,687 after the
       W32 product (exponent 4). A 14-bit stage wraps it to +7,697, so bins
       2, 6, ... 30 are wrong. Full-scale in-phase inputs never reach it.
     - high
     - Stage widths from 2,896 times the non-zero samples reaching each node
       (13, 14, 15, 15, 16, 16, 17 bits). The model asserts every
       intermediate (specification, section Arithmetic).
     - model cases ``fft_overflow``, ``fft_overflow_spread`` and
       ``full_scale``, replayed on the RTL in ``test=bubbles``,
       ``test=config`` and ``test=core_reset``. Fault
       ``w32_stage_width.patch`` (14-bit W32 product) is caught by
       ``test=workload``, ``test=config`` and ``test=bubbles``
   * - 2
     - Candidates A and B back to back. B's header is accepted while A's last
       jobs still drain, so a single register set would give A's result B's
       tag and filter A's last tuples with B's masks.
     - medium
     - Tag and masks kept twice, latched at header acceptance and copied to
       the search set when the candidate's first job starts.
     - ``test=config`` (two candidates with different tags and masks and a
       CONFIG packet between them), model case ``masks``. Fault
       ``search_set_snapshot.patch`` (search set taken from the load set) is
       caught by ``test=config`` and seven other runs (all but ``test=idle``
       and the ``test=reset_min`` runs), with the next candidate's tag in the
       header
   * - 3
     - At ``LANES`` = 2, lanes that take bin ``k``'s patterns and then bin
       ``k + 16``'s give the two bins of a word latencies four cycles apart,
       so the latency is not one fixed figure.
     - medium
     - Half the lanes serve bin ``k`` and half bin ``k + 16``. Both bests are
       ready together, and the list takes them in consecutive cycles, at 16
       and 17 cycles.
     - RTL latency assertion in ``search``, in every bench run. Fault
       ``upper_bin_latency.patch`` (bin ``k + 16`` at 18 cycles) fails that
       assertion in every run except ``test=idle``, which searches nothing
   * - 4
     - A burst of two-word DUMPS packets (length errors) makes a result every
       two cycles, against 50 to 80 core cycles for a packet to cross. With
       the fabric stalled for longer than one load, candidate N + 2
       overwrites N + 1 in the store, because the load was never held.
     - high
     - A DUMPS header waits for a free store and an empty length-error slot,
       a candidate's first job waits until the previous list is in the
       fabric buffer, and results leave in header order.
     - ``test=short_burst``, ``test=stall`` (``m_res_tready`` low for
       several candidate periods), model case ``short_burst``, every result
       checked in order. Three faults:

       * ``first_job_wait.patch`` (first job not held for the fabric
         buffer), caught by ``test=stall`` and ``test=config``
       * ``header_slot_wait.patch`` (header not held for the slot), caught
         by ``test=short_burst`` and the three ``test=reset_min`` runs
       * ``header_store_wait.patch`` (header not held for the store), caught
         in every run that loads a candidate, first by the store port
         assertion in ``corr_store``
   * - 5
     - The fabric packet buffer's clock gate took its enable from a core
       flop. That is an unsynchronized enable on a gate of another clock,
       and a core reset would stop the buffer's clock while a complete
       packet is being sent.
     - high
     - The fabric gate's enable is a ``clk_fab`` flop fed from the fabric
       side's own state. The sequencer drives only core gates.
     - ``fabric_gate_enable_domain.patch`` (gate enable taken from the
       core's request), caught by the crossing check's synchronizer item on
       the patched netlist; crossing check in the full sign-off runs f2 and
       f3 (pass, 6 of 6 items), ``test=core_reset`` (core reset alone while a
       complete packet is being sent)
   * - 6
     - An all-zero candidate. With strictly-greater insertion against empty
       entries of energy 0 no tuple enters, and the result looks fully
       masked.
     - medium
     - An empty entry ranks below every unmasked tuple. Strictly greater
       applies only between valid entries.
     - model case ``all_zero``, replayed on the RTL in ``test=bubbles``
       (and at random in ``test=reset_min``). Fault
       ``empty_entry_rank.patch`` (empty entry ranked as energy 0) is caught
       by ``test=bubbles`` only
   * - 7
     - Spectrum banks placed R90 and R270 turn their Metal4 supply stripes
       horizontal, parallel to the Metal5 straps, so nothing connects them.
     - high
     - No SRAM is rotated. The banks face each other (R0 above, MX below)
       across the combiner channel, and Metal5 straps cross every SRAM's
       upright stripes.
     - a run, not a test: the floorplan script in CI (orientation), global
       placement in CI (an unconnected supply fails), grid and IR in the
       full sign-off run f3 (pass; drop 0.15% on each rail)
   * - 8
     - The unit counts add up to 24,000, and 24,000 plus 5,000 was given as
       31,000, so ``LANES`` would have been chosen from a wrong figure.
     - medium
     - 6,000 to 10,000 tree, scan-enable, tie, hold and repair cells come on
       top, giving 30,000 to 34,000 placed. ``LANES`` is chosen on the
       placed count.
     - a run, not a test: the first synthesis and placement, with the
       counts recorded in runs/
   * - 9
     - One copy of a pattern bit per lane drives 36 loads, the bank select 64
       and a transform switch control 52, against the limit of 24.
     - medium
     - Replication in the RTL for every register above 24 loads, listed per
       signal (specification, section Register fanout). The list also covers
       the complex multiplier's operands.
     - a run, not a test: the own fanout check (``make check-fanout``) on
       each placement, 24 registers over 24 loads on run p1 and 8 on r6;
       with the copies of commit d45777f none on r11's placement (largest
       24)
   * - 10
     - With the spectrum banks upright the gap left for the combiner and
       search was 68 to 75% full while the west band was 32% full.
     - medium
     - Floorplan redrawn (see 7). The floorplan script reports each region's
       planned density, counted on the placed area, and holds it to 70%.
     - a run, not a test: region densities of the floorplan script in run
       r11 (west band 65.2%, channel 53.9%, the rest 33.6%), congestion map
       of f3 in runs/. The banks now stand 62.5 um from the correlation rows, so
       that less logic lies beyond them (runs/floorplan_r7_r11.rst)
   * - 11
     - A core reset in the middle of a packet. The source sends the rest,
       which is parsed as a new packet. A dump word whose bits 31:28 read 1
       would start a CONFIG packet, and later dumps with bits 31:24 of 0x01
       to 0x03 would rewrite the masks for the next candidate. A register
       write at an address from 0x10 up would do the same.
     - high
     - Dump bits 31:28 repeat bit 27, every register address lies below
       0x10 and no word of a packet of unknown type has bits 31:28 of 1 or 2,
       so the remainder always has a type other than 1 and 2 and is dropped
       as one unknown packet.
     - ``test=core_reset`` (core reset in a DUMPS packet),
       ``test=malformed``, model cases ``masks`` and ``protocol``. Fault
       ``config_type_decode.patch`` (CONFIG decoded from bit 28 alone) is
       caught by ``test=core_reset``, where the rest of the cut packet is
       not counted as dropped, and by ``test=malformed``,
       ``test=short_burst`` and the three ``test=reset_min`` runs
   * - 12
     - A core reset during the fifth beat's handshake. If the reset cleared
       the beat register while the request was already in the fabric's
       synchronizer, the fabric could capture a changing word as the fifth
       beat, count the packet as complete and send it.
     - high
     - No reset on the beat register, which changes only while request and
       acknowledge are both low. The fabric either takes the true fifth beat
       or discards the partial packet.
     - ``test=reset_min`` (30 ns resets in each cycle of a beat transfer,
       then core resets in the last cycles of a searched result's crossing),
       ``test=core_reset``. Two faults:

       * ``beat_register_reset.patch`` (the core reset clears the beat
         register), caught by the last-beat resets of each of the three
         ``test=reset_min`` runs, which see a zero fifth beat
       * ``result_four_phase.patch`` (a toggle handshake in place of the
         four-phase one), caught by ``test=fab_reset`` and the three
         ``test=reset_min`` runs, where the fabric side takes a false beat
         after a reset
   * - 13
     - Dropped-packet count taken when a result is formed. Unknown packets
       that arrive during a candidate's search are then reported with that
       candidate instead of the next, and a length-error result reports
       packets that came after its own header.
     - medium
     - The count is latched and cleared when the DUMPS header is accepted
       and travels with that candidate, searched or not.
     - ``test=malformed``, model case ``protocol``. Fault
       ``dropped_count_latch.patch`` (live count read when the header is
       sent) is caught by ``test=malformed``, ``test=core_reset``,
       ``test=short_burst``, ``test=bubbles`` and the three
       ``test=reset_min`` runs
   * - 14
     - Equal energies across the two bins of a word. Offering tuples in bin
       order (0 to 31) or in word order (``k`` then ``k + 16``) keeps
       different tuples. An all-zero candidate returns bins 0, 1, 2, 3 in one
       and 0, 16, 1, 17 in the other, so the model and the RTL disagree.
     - medium
     - The order is fixed as word ``k`` ascending with bin ``k`` before bin
       ``k + 16``, in the interface note and in the model.
     - model cases ``equal_energies`` and ``all_zero``, replayed on the RTL
       in ``test=stall``, ``test=bubbles`` and ``test=reset_min``. Fault
       ``word_bin_order.patch`` (bin ``k + 16`` offered before bin ``k``) is
       caught by ``test=config`` and ``test=bubbles``

Revision 1.2
------------

The plan of revision 1.2, the configuration-error flag made in metal on
release 1.1's spare cells, was read once more against the requirements, the
released interface and the RTL where the change lands. Its rows are numbered
R11 to R15. The bench rows run with the revision switch (``OUSE_REV_1_2``) on
the RTL that ``make eco-rtl`` builds from ``rtl/`` and ``eco/rev12.patch``.
The layout rows name the change runs in ``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The first draft justified the flag by a CONFIG packet cut by a core
       reset before a write to 0x25. That word is then parsed as a DUMPS
       header: the rest loads as dumps, a short result with a foreign tag goes
       out, and the flag is 0. The released Resets section ("always type 0 or
       15") is false for such a source.
     - high
     - The flag is defined for normal operation only. The interface states
       that the source must never write an address of 0x10 or above, names
       what a cut packet then does, and the Resets section is corrected.
     - model case ``config_error`` (bad writes to 0x00, 0x04, 0x0F, 0xFF and
       to the good addresses with bits 31:28 set, before searched, short and
       long packets, two searched candidates back to back with CONFIG packets
       between them), replayed in ``test=malformed``. ``test=core_reset``
       checks the cut packet with 0x0F, 0x25 and 0x13 against the corrected
       text and both resets around a bad write; ``test=fab_reset``,
       ``test=config``, ``test=stall``, ``test=short_burst`` and
       ``test=bubbles`` carry bad writes too. Faults
       ``config_error_slot_copy``, ``config_error_clear``,
       ``config_error_search_copy`` and ``config_error_address_decode``
   * - R12
     - Spare flop ``CLK`` joined to any leaf of the logic it extends. Leaves
       were built with eight sinks, the kit's fanout limit, so a ninth fails
       the electrical check, and a branch of 100 um or more eats the fast
       corner's hold reserve of +0.100 ns.
     - medium
     - Each new register's clock joins a ``clk_core`` leaf whose buffer drives
       at most seven pins and lies within 60 um. Hold is timed on every
       register of each touched leaf before routing, and the spare buffers and
       inverters stay unused.
     - ``eco/hold_check.tcl`` in the change stage, against release 1.1 on the
       same leaves; sign-off electrical and slack checks on the revision's
       layout
   * - R13
     - The stock incremental route moves neighbouring nets and clock trunks,
       so Metal1, TopVia1 and TopMetal1 would not stay release 1.1's, and no
       diode can be added against antennas.
     - medium
     - The changed nets are routed on Metal2 to Metal5 in a scratch session
       read from the DEF, with every other net held as special wiring, and
       spliced back. A net that only gains pins keeps its wiring and gains a
       branch. A Via1 pad that would leave its pin is turned or moved onto
       the pin.
     - sign-off frozen check with Metal1, TopVia1, TopMetal1, TopVia2 and
       TopMetal2 held; ``make check-gds-layers`` on the revision's GDS against
       release 1.1's, seen to fail on a moved cell and on a shape on Metal1
       (``make check-gds-layers-bad``); sign-off antenna check
   * - R14
     - Forked copies of ingest, the sequencer, the result crossing and the
       top outside ``rtl/`` would strand the planted faults that patch those
       files, and the bench rejects any beat 0 with bits 23:18 set.
     - medium
     - The revision is a patch applied by make to a copy of ``rtl/``, so every
       planted fault applies beneath it. The bench and the model have a
       revision switch, and four new faults cover the flag.
     - sign-off faults check on ``ouse_acq_eco1``: the 18 earlier faults, with
       ``make eco-rtl`` as their build, and the four flag faults
   * - R15
     - The nearest spare cluster is not the patch: the ingest part alone needs
       about three flops, two muxes and eleven gates, so three or more
       clusters, beyond the 134 um reach figure. Stitching the flops into scan
       would need four more muxes and change the chains.
     - medium
     - The patch is mapped onto the spare list cluster by cluster before
       routing, reusing existing nets of the same function. The four flops
       stay off the chains and their untestable fault sites are counted.
     - mapping report and scan cost in ``runs/release_1_2.rst``; the scan
       shift check on the revision's layout with release 1.1's chain list

Release 2.0
-----------

The plan of release 2.0, the grade -8 part at 163.68 MHz (6.109 ns) in release
1.2's footprint, was read against the requirements, the released RTL, the
specification's budgets, the kit's SRAM timing and the flow's tree stage. Its
rows are numbered R16 to R19. From release 2.0 on, interface revision 1.2 is
written in ``rtl/`` itself: ``eco/rev12.patch`` and the metal-only stage left
main with it, and every planted fault, the four flag faults among them,
patches ``rtl/`` directly. The sign-off configuration is
``signoff/ouse_acq_g8.toml``. The runs named are in ``runs/release_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The worst path of release 1.1 ends at ``hold_energy``, the one-cycle
       running maximum of bin ``k + 16`` in the search, fed by lane 1's energy
       register. It is a loop, so no register can be added in it, and the
       spare latency cycle cannot go to every combiner stage as well.
     - high
     - The list insertion takes two stages, which uses the spare cycle: both
       bins reach the list at cycle 17. Every other combiner and search stage
       over the 4.56 ns budget is rebalanced within its cycles, and the
       transform's stages are split freely. If the loop missed at placement,
       the lane energies would be registered beside it and the best-pattern
       register moved to cycle 16.
     - placed trials with the worst paths by unit (``runs/g8_t*_placed.txt``);
       the RTL latency assertion (bound 18) in every bench run; fault
       ``list_latency_stage`` (bin ``k + 16`` at cycle 19), caught by it in
       run g6's sign-off; the loop's path is g6's worst at sign-off, +0.319 ns
       at slow (``runs/g6_paths.txt``), so the fallback was not needed. The
       list's first stage first took its pair from one register with 201
       loads (own fanout check, g6); it now has eleven copies (commits 530a8fe and
       bf525e4)
   * - R17
     - The correlation SRAMs and their input registers run on the ungated
       ``clk_core``; only their capture flops are on ``clk_fft``. Tapping the
       gated branch would lose every write made while the transform's gate is
       closed.
     - medium
     - The spectrum banks tap ``clk_spec`` and the correlation SRAMs the
       ungated ``clk_core``, each 0.4 to 0.6 ns ahead of its capture flops at
       the slow corner, on a tree buffer with a free fanout slot or a tap
       buffer of its own.
     - the own SRAM clock check (source and lead per SRAM), seen to fail on a
       correlation SRAM hung on ``clk_fft``; sign-off gatesim on the final
       netlist with loads after idle; sign-off setup and hold. On run g6 the
       check failed on two correlation SRAMs (leads up to 0.610 and 0.606 ns),
       since extraction moves the leads; the first ECO round now resizes a tap
       left near the window's edge (``flow/sram_taps.tcl``, trial g6e: all six
       inside)
   * - R18
     - The frozen check reads the start DEF and takes the core from its rows,
       so a DEF of die and pins alone reads the core as the die and fails the
       outline on every layout. The check also skips supply pins, so the
       TopMetal1 pins that the SoC's straps land on would not be held.
     - medium
     - The committed footprint DEF holds die area, rows and pins (signal and
       supply) with no components or nets. The supply pins are compared with
       it by an own check.
     - sign-off frozen check (pins, pin order, outline, ports) on
       ``ouse_acq_g8``, open as a tool item because it stops on a start that
       holds no cell (``signoff/pending``); ``make check-floorplan`` stands in
       (die, core, each signal pin's direction, layer and box), seen to fail on
       a die 1 um wider and on an output turned into an input (``make
       check-floorplan-bad``); ``make check-supply-pins``, seen to fail on a
       moved strap pin (``make check-supply-pins-bad``)
   * - R19
     - The specification sizes the outline at 53% starting utilization, and
       the floorplan check held that one figure, while release 2.0 adds
       pipeline registers and upsizing in release 1.2's outline, with the
       channel near its 70% ceiling and no room to widen.
     - medium
     - Release 2.0 is the grade -8 part only and keeps release 1.2's
       footprint. The floorplan reads its outline from the footprint DEF, the
       floorplan check holds the starting utilization to the specification's
       53% within 1%, and every region is held to 70%. Release 2.0's netlist
       gives 54.9% in that core (run k1), a miss listed in
       ``signoff/pending``. The grade -8 changes added 26,200 um\ :sup:`2` of
       cells to release 1.2's RTL, which gives 53.1% there (run a0).
     - the floorplan check on the 2.0 netlist (footprint equal, region
       densities, starting utilization as a listed miss), seen to fail on a
       die 1 um wider, on an output turned into an input and on the pending
       list without the miss's row; global routing without overflow; the
       congestion map in ``runs/``

Cases that held
---------------

These were worked through and showed no fault.

* The 1,025-word DUMPS packet, written at one word per cycle into
  single-port SRAMs.
* Dump indices up to 98, within the 128 stored.
* 20,480 cycles a candidate and 21,498 in steady state, about 7,610 a second
  at grade -8 and 6,660 at grade -7.
* One job per spectrum bank, with the writer and the reader never on the same
  bank.
* The rotation angle of -45 degrees times ``(5ks mod 8)``, equal for ``k``
  and ``k + 16``.
* The widths after the transform (16, 17, 19 and 38 bits).
* The 55-bit tuple in a 64-bit beat.
* Macro area of 0.299 mm\ :sup:`2` and a core near 1,405 by 1,004 um.
* Pins on their edges.
* SRAM read slack near 0.8 ns at the slow corner.
* SRAM input hold of 1.0 to 1.1 ns (64x64 data) at the slow corner.
* Stage depths at 6.982 ns.
* The fixed latency to the list within 18 cycles.
* Port budgets.
* Core insertion delay near 2.2 to 2.5 ns.
* Idle power near 7 to 10% of the workload.
* The release order of the two resets.
* Scan shift with every clock gate open.
