Ouse-ACQ specification
======================

Ouse-ACQ refines one acquisition candidate at a time for the GNSS receiver SoC.
It stores 128 ms of 1 ms correlator dumps at eight code offsets, transforms
every 20 ms segment at each of the 20 bit-edge positions, combines the four
segments of each 80 ms window under all eight data-sign patterns, and keeps the
four strongest (offset, edge, bin, pattern, energy) tuples. It is one flat
IHP SG13G2 block with six SRAM macros and about 31,000 placed cells. The core
clock ``clk_core`` runs at 163.68 MHz (6.109 ns, speed grade -8) and the result
port at the 100 MHz fabric clock ``clk_fab``. Release 1.2 is the grade -7 part
with the same function and footprint, and runs ``clk_core`` at 143.22 MHz
(6.982 ns).

What is seen at the ports is specified in the Ouse-ACQ interface note. This
document gives the architecture, the exact arithmetic and the budgets that the
model, RTL, constraints and flow are built to.

Figures are marked by their source. *Kit* figures are read from the PDK's LEF
and Liberty views (slow corner 1.08 V 125 C, fast corner 1.32 V, with the
SRAMs' own slow and fast views). *Estimate* figures rest on the plan or on a
hand calculation and will be replaced by the run named beside them. A figure
from a synthesis, layout or sign-off run names that run (see the run table).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
     - Cells (estimate)
     - Flops (estimate)
     - Clock
   * - ``ingest``
     - ``s_corr`` slave, packet parser, registers, store writes
     -
     - 900
     - 250
     - ``clk_core``
   * - ``sequencer``
     - job, segment, sample, word and pattern counters, bank select,
       clock-gate enables, search copy of tag and masks
     -
     - 600
     - 250
     - ``clk_core``
   * - ``corr_store``
     - read mux, ``A_DOUT`` capture, sample register
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 800
     - 180
     - fft gate (read capture)
   * - ``seg_fft``
     - 32-point radix-2\ :sup:`2` single-path delay feedback transform
     -
     - 9,000
     - 1,500
     - fft gate
   * - ``spec_store``
     - word packing, bank ping-pong, ``A_DOUT`` capture
     - 2 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1,200
     - 250
     - spec gate
   * - ``combiner``
     - rotation, ``LANES`` pattern lanes, squarers
     -
     - 8,600
     - 1,300
     - spec gate
   * - ``search``
     - best pattern per bin, sorted list of four
     -
     - 2,000
     - 450
     - search gate
   * - ``result_cdc``
     - beat handshake, five-beat packet buffer, ``m_res`` master
     -
     - 900
     - 500
     - ``clk_core`` and ``clk_fab``, buffer gate

The cell counts are the plan's synthesized logic at ``LANES`` = 2 and sum to
about 24,000. The flop counts are our own estimate (about 4,700 in all). Both
are replaced by the first synthesis run.

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x32``,
``sram_64x64``, ``clock_gate`` on ``sg13g2_slgcp_1``, ``sync_2ff``,
``reset_sync``). The SRAM wrappers tie ``A_DLY`` to 1, ``A_BM`` to all ones
and every ``A_BIST_*`` input to 0. That is 848 constant pins over the six
macros (kit LEF).

Schedule
--------

A candidate is one DUMPS packet. Dump word ``w = 8t + o`` is written to SRAM
``o[2:1]`` at address ``{o[0], t[6:0]}``. Each cycle writes at most one word
into one SRAM, which suits the single-port macros. The load takes 1,025 cycles
with the header when the stream never empties.

The sequencer runs 160 jobs, offset major. Job ``j`` has offset
``o = j div 20`` and edge ``e = j mod 20``. A job lasts ``JOB_CYCLES`` (128
at ``LANES`` of 2 or more, 256 at one lane) and streams four segments of 32
samples into the transform. Sample ``n`` of segment ``s`` leaves at job cycle
``32s + n``. For ``n`` below 20 it is the dump ``t = e + 20s + n`` of offset
``o``, and above that it is zero and reads nothing. The largest ``t`` is 98.
At 256 cycles the samples go out in the first 128 cycles and the transform
idles for the rest.

The transform has a fixed latency ``FFT_LATENCY`` of 45 cycles (a localparam
of ``seg_fft``) from input index 0 to output index 0 of a frame. Its output is
written to spectrum bank ``j mod 2``. At each odd output index the pair (bin
``k``, bin ``k + 16``) is written as one word at address ``16s + k``. Once the
64 words of job ``j`` are in, the reader takes them from that bank in 16 slots
of ``JOB_CYCLES / 16`` cycles, word ``k`` ascending, reading ``s`` = 0 to 3 in
the first four cycles of the slot. Job ``j + 1`` is written to the other bank
meanwhile. The last read of job ``j`` comes five or more cycles before the
first write of job ``j + 2`` to the same bank, whatever ``FFT_LATENCY`` is,
because both are timed from the transform output.

.. list-table:: One candidate, cycles from the search start S (LANES = 2)
   :header-rows: 1

   * - Event
     - Cycle
   * - first store read (job 0, segment 0, sample 0)
     - S
   * - last store read (job 159, segment 3, sample 19)
     - S + 20,467
   * - store free
     - S + 20,468
   * - waiting DUMPS header accepted
     - S + 20,469
   * - last transform input (job 159)
     - S + 20,479
   * - last spectrum read of job 159
     - S + 20,603 + ``FFT_LATENCY``
   * - bin 31 of job 159 in the list
     - S + 20,621 + ``FFT_LATENCY``
   * - result in the fabric buffer (crossing, estimate)
     - about S + 20,700 + ``FFT_LATENCY``
   * - last dump of the next candidate
     - S + 21,493
   * - next search start
     - S + 21,498

The spectrum rows assume that the reader starts in the cycle after the last
write. A search starts (S) five cycles after its candidate's last dump when
the previous result is in the fabric buffer, and a waiting DUMPS header is
accepted at S + 20,469. The drain of the previous candidate therefore never
delays the next start while ``FFT_LATENCY`` stays below about 790 cycles.

The store is free 12 cycles before the end of job 159, because the last 12
samples are zeros. With the input stream never empty and ``m_res_tready``
high, one search start follows the other after:

- 20,468 cycles until the store is free
- 1 cycle to accept the waiting DUMPS header
- 1,024 dumps
- 5 cycles from the last dump to the search start

The steady-state period is therefore 21,498 cycles, about 7,610 candidates
per second (6,660 at grade -7). DUMPS headers are accepted at this period, and
result packets leave at it on average. Each packet crosses to ``clk_fab``
through synchronizers, so a single gap between two packets can differ from it
by a few cycles. The bench figure ``candidate_cycles`` from ``test=workload``
is the mean gap between the first beats of the result packets after the first,
so it lands within a few cycles of 21,498 (21,498 on run f8, 21,500 on run
g7). The specification's limit is 21,700 cycles (7,540 candidates per second,
6,600 at grade -7).

Back-pressure works through the same rules. A DUMPS header is accepted only
when the store is free and the length-error slot is empty, and a loaded
candidate starts only when the previous list is in the fabric buffer. A
stalled ``m_res`` therefore holds the fabric buffer, then the next start, then
the store, and finally ``s_corr_tready`` on the following header. No result is
overwritten. The length-error slot's result leaves after every result whose
header was accepted earlier.

The tag, masks and dropped-packet count are latched into a loaded set when the
DUMPS header is accepted, and copied to the search set when that candidate's
first job starts. The drain of the previous candidate keeps its own set. In
revision 1.2 the configuration-error flag travels with them (section Revision
1.2).

Arithmetic
----------

This section is the definition that the model and the RTL follow bit for bit.
Arithmetic is two's complement and nothing saturates. Every intermediate must
fit its stated width, and the model asserts that it does.

.. list-table:: Number formats
   :header-rows: 1

   * - Point
     - Format
   * - dump
     - I in bits 11:0 and Q in bits 27:16, signed 12 bit
   * - transform stages BF1, BF2, T1, BF3, BF4, T2, BF5
     - signed 13, 14, 15, 15, 16, 16, 17 bit per component
   * - spectrum word
     - bin ``k`` in bits 31:0, bin ``k + 16`` in bits 63:32, each with Q in
       the upper and I in the lower 16 bits, signed 16 bit
   * - rotated bin
     - signed 17 bit
   * - pattern sum
     - signed 19 bit
   * - energy
     - unsigned 38 bit
   * - twiddles and the 45 degree constant
     - Q1.15

Rounding
~~~~~~~~

Every rescale is ``R_s(v)``, which divides by ``2^s`` and rounds to nearest
with ties to even::

   q = v >> s                      (arithmetic shift, floor)
   r = v - (q << s)
   h = 1 << (s - 1)
   R_s(v) = q + 1  if r > h or (r == h and q is odd)
            q      otherwise

``R_s`` is odd-symmetric, so ``R_s(-v) = -R_s(v)``.

Transform
~~~~~~~~~

Segment ``s`` of job ``j`` gives ``x[n]`` for ``n`` = 0 to 31 as in Schedule,
with ``x = I + jQ``. The transform is ``X[k] = sum x[n] W32^(nk)`` with
``W32 = exp(-j 2 pi / 32)``, computed as a radix-2\ :sup:`2` decimation in
frequency with the index split ``n = 16 n1 + 8 n2 + n3``,
``n3 = 4 m1 + 2 m2 + m3`` and ``k = k1 + 2 k2 + 4 q1 + 8 q2 + 16 q3``::

   BF1 (13 bit)  a[k1][n2,n3]   = x[8 n2 + n3] + (-1)^k1 x[16 + 8 n2 + n3]
   BF2 (14 bit)  b[k1,k2][n3]   = a[k1][0,n3] + (-1)^k2 (-j)^k1 a[k1][1,n3]
   T1  (15 bit)  c[k1,k2][n3]   = b[k1,k2][n3] * W32^(n3 (k1 + 2 k2))
   BF3 (15 bit)  d[..,q1][m2,m3] = c[m3 + 2 m2] + (-1)^q1 c[4 + m3 + 2 m2]
   BF4 (16 bit)  f[..,q1,q2][m3] = d[..][0,m3] + (-1)^q2 (-j)^q1 d[..][1,m3]
   T2  (16 bit)  g[..,q1,q2][m3] = f[..][m3] * W8^(m3 (q1 + 2 q2))
   BF5 (17 bit)  h[..,q3]        = g[m3 = 0] + (-1)^q3 g[m3 = 1]
   out (16 bit)  X[k]            = R_1(h) on each component

Multiplication by ``-j`` is exact, ``(-j)(a + jb) = b - ja``. Multiplication
by a twiddle ``W = c + jd`` held as Q1.15 integers is::

   re = R_15(a c - b d)
   im = R_15(a d + b c)

with exact products and sums and one rounding per component. The
coefficients of ``W32^e`` are ``c = floor(32768 cos(2 pi e / 32) + 0.5)`` and
``d = floor(-32768 sin(2 pi e / 32) + 0.5)``. The T1 exponent runs from 0 to
21. Exponent 0 is the identity, because +1.0 does not fit Q1.15. Exponent 8
gives (0, -32768), which equals the exact ``-j``, so the RTL may bypass the
multiplier for exponents 0 and 8 with the same result. ``W8^e2`` equals
``W32^(4 e2)``: the identity, (23170, -23170), the exact ``-j`` and
(-23170, -23170) for ``e2`` = 0 to 3. For example ``W32^4`` is
(23170, -23170).

The transform takes natural order in and gives bit-reversed order out. Output
index ``t`` carries bin ``bitrev5(t)``, so an even ``t`` carries bin
``k = bitrev4(t >> 1)`` below 16 and the next odd ``t`` carries ``k + 16``.

Widths and the worst case
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample's magnitude is at most 2048 times the square root of two (2,896), and
no rotation raises a component above the magnitude. A node that ``N`` non-zero
samples reach therefore stays within 2,896 N on each component. Only samples 0
to 19 of a segment are non-zero, which sets ``N`` at each stage.

.. list-table:: Stage widths (derived here)
   :header-rows: 1

   * - Node
     - Non-zero samples
     - Bound
     - Width
     - Range
   * - BF1
     - 2
     - 4,096 (exact sum of 12-bit values)
     - 13
     - -4,096 to 4,095
   * - BF2
     - 3
     - 6,144 (exact sum)
     - 14
     - -8,192 to 8,191
   * - T1
     - 3
     - 8,688
     - 15
     - -16,384 to 16,383
   * - BF3
     - 5
     - 14,480
     - 15
     - -16,384 to 16,383
   * - BF4, T2
     - 10
     - 28,960
     - 16
     - -32,768 to 32,767
   * - BF5
     - 20
     - 57,920
     - 17
     - -65,536 to 65,535
   * - output ``X``
     - 20
     - 28,960 after ``R_1``
     - 16
     -
   * - rotated bin
     - any 16-bit input
     - 46,341
     - 17
     -
   * - pattern sum
     - four rotated bins
     - 185,364
     - 19
     -
   * - energy
     - two 19-bit squares
     - 2\ :sup:`37`
     - 38, unsigned
     -

The T1 product is the stage that an in-phase test misses. A segment with
``x[2] = x[18] = (-2048, -2048)``, ``x[10] = (2047, 2047)`` and every other
sample zero gives -8,687 at T1 for ``k1 = 0``, ``k2 = 1``, ``n3 = 2``
(exponent 4). In 14 bits that wraps to +7,697 and bins 2, 6, ... 30 come out
wrong. Three in-phase full-scale samples only reach 6,144 there. This segment
is the model case ``tests/cases/fft_overflow``.

Combiner
~~~~~~~~

Segment ``s`` starts ``20s`` ms after segment 0, so a tone in bin ``k``
advances by ``5ks`` times 45 degrees from one to the other. The combiner
rotates back by ``m = (5 k s) mod 8`` steps of -45 degrees, which is the same
for ``k`` and ``k + 16``. Both bins of a spectrum word therefore share one
rotation. ``r_s[k] = S_s[k] * W8^m`` is computed as:

#. ``m >> 1`` exact multiplications by ``-j`` (swap and negate)
#. if ``m`` is odd, ``re = R_15((a + b) 23170)`` and
   ``im = R_15((b - a) 23170)`` on the result ``a + jb``

Pattern ``p`` (0 to 7) negates segment ``s`` (1 to 3) when bit ``s - 1`` of
``p`` is set. Segment 0 is never negated::

   P_p[k] = r_0[k] + sum over s = 1..3 of (bit s-1 of p ? -r_s[k] : +r_s[k])
   E_p[k] = Re(P_p[k])^2 + Im(P_p[k])^2

Search order and ties
---------------------

The tie rules and the processing order are stated in the interface note
(section What a tuple means). The RTL realizes them as follows.

* Each bin has a best-pattern register, which takes a new energy only when it
  is strictly greater. The patterns of a bin are evaluated in ascending order,
  so those of one cycle are all higher than those of earlier cycles. Where
  several patterns of a bin are evaluated in one cycle (two lanes a bin at
  ``LANES`` = 4 take patterns ``2c`` and ``2c + 1`` in cycle ``c``), the lowest
  wins a tie among them.
* The list is offered tuples in the order offset, edge, word ``k``. Bins ``k``
  and ``k + 16`` of a word are offered together, and bin ``k`` counts as the
  earlier one.
* A tuple whose ``EDGE_MASK`` bit ``e`` or ``BIN_MASK`` bit ``k`` (from the
  search set) is clear is not offered.
* The first insertion stage forms, for each entry ``i`` and each of the two
  tuples, ``take_i = !valid_i or E > energy_i``, and compares the two tuples.
  The second places each tuple at the first ``i`` with ``take_i`` set, below
  bin ``k`` unless bin ``k + 16`` is strictly greater, shifts the entries
  below down and drops what falls past entry 3. A tuple with no ``take_i`` is
  discarded. The result equals inserting bin ``k`` and then bin ``k + 16``
  one at a time, and valid entries are always contiguous from entry 0.
* The list is cleared when a candidate's first job starts.

Clocks and clock gates
----------------------

Each root has its gates one level below it. A gate is ``sg13g2_slgcp_1``
behind ``clock_gate``, with ``SCE`` on ``scan_en`` and its enable taken
straight from a flop.

.. list-table::
   :header-rows: 1

   * - Gate
     - Root
     - Drives
     - Enable flop
     - Open
   * - fft
     - ``clk_core``
     - ``seg_fft``, ``corr_store`` capture and sample registers
     - ``sequencer``
     - from two cycles before the first read of job 0 until the last frame
       has flushed out of the transform
   * - spec
     - ``clk_core``
     - ``spec_store`` registers, ``combiner``
     - ``sequencer``
     - from the first transform output of job 0 until the last word of job
       159 has left the combiner
   * - search
     - ``clk_core``
     - ``search``
     - ``sequencer``
     - from the list clear until the list has been handed to ``result_cdc``
   * - buffer
     - ``clk_fab``
     - fabric packet buffer
     - ``result_cdc`` fabric side
     - while the synchronized request is high or the buffer holds a packet

The core enables are flop outputs of the sequencer, so each is a one-cycle path
from a leaf flop to a gate near the root. The fabric enable is a ``clk_fab``
flop fed from that side's own state, never from the core. The sequencer keeps
the fft gate open after the last frame and drives ``in_valid`` low, which the
transform takes as zeros, until the last frame is out.

The three core enables are set while the core reset is asserted and cleared in
the first cycle after it. Every gated register therefore sees clock edges
during reset. Silicon needs no clock to clear an asynchronous reset, but a
simulation from random start state does, and without this the first results
after power-up were wrong in the bench from random starts.

Ingest, the sequencer, the control of both sides of the crossing, the
synchronizers and the four correlation SRAM clock pins stay on the ungated
root. The two spectrum SRAMs are clocked by the spectrum gate. An SRAM
with ``A_MEN``, ``A_WEN`` and ``A_REN`` low draws no clock-pin power (kit), so
an idle macro costs nothing there. With no candidate loaded only the ungated
flops toggle.

Resets
------

Each reset is asserted asynchronously in its own domain and released there by a
``reset_sync`` two edges of that domain's clock after the pin rises. Its level
is also sampled by a ``sync_2ff`` in the other domain, where it clears that
domain's side of the result crossing at a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain, asynchronous
     - Other domain, sampled
   * - ``rst_core_n``
     - every ``clk_core`` flop with a reset: ingest with its registers and
       counts, sequencer, stores' control, transform, combiner, search, the
       core side of the crossing
     - fabric receive side (acknowledge, beat count), never the sender or a
       complete packet
   * - ``rst_fab_n``
     - every ``clk_fab`` flop with a reset: receive side, sender,
       ``m_res_tvalid`` and ``m_res_tlast``
     - core send side (request, beat count), which then drops each result at
       once while the level stays low

Every control flop has an asynchronous reset. Data registers that a reset
valid state always qualifies go without reset: the core beat register and the
fabric packet buffer. The SRAM contents are not cleared.

The outcomes of each reset alone and of both together are those in the
interface note (section Resets). With both low, each domain clears itself
asynchronously and the block starts empty. Note that the other domain sees a
reset only two or three of its own edges after the pin falls, so its side of
the crossing is cleared after the reset's own domain. We take the cross-domain level through
``sync_2ff`` rather than as an asynchronous clear to avoid a reset-domain
crossing. An asynchronous clear would change the receive side's flops at any
moment relative to ``clk_fab`` while the sender, which is not in reset, reads
them.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Element
     - What the pulse must do
     - Length needed
   * - assertion in its own domain
     - reach every reset pin of the domain with at least the flop's minimum
       pulse width (0.17 ns to 0.85 ns for ``RESET_B`` at the slow corner,
       kit)
     - about 1 ns
   * - release in each domain
     - nothing, because the release always takes two edges of the domain's
       own clock after the pin rises
     - none
   * - sampled copy in the other domain
     - hold the pin low across at least one clean sampling edge of the other
       clock, one period plus the flop's setup and hold window (about 0.4 ns,
       kit) plus the pulse shrink along the reset wire (0.2 ns, estimate)
     - ``rst_core_n`` 10.6 ns on ``clk_fab``, ``rst_fab_n`` 6.7 ns on
       ``clk_core``
   * - four-phase handshake
     - leave request and acknowledge both low before the next beat. The side
       in reset drops its own signal at once, the other side clears its own
       at the sampled edge, and a new request waits for the synchronized
       acknowledge to be low
     - covered by the row above
   * - port handshakes
     - ``s_corr_tready`` and ``m_res_tvalid`` fall with the asynchronous
       assertion of their own domain
     - covered by the first row

The binding element is the sampled copy on ``clk_fab``, at about 10.6 ns. We
specify three ``clk_fab`` periods (30 ns) with both clocks running. Every
alignment of such a pulse gives at least two clean samples on ``clk_fab`` and
four on ``clk_core``, which leaves more than a period of margin for the reset
tree, the corner and a source timed by either clock.

A shorter pulse that the other domain's sampler misses breaks the framing of
the crossing. A core reset that the fabric misses leaves up to four beats of
the abandoned packet in the buffer, and the first beats of the next result
complete it, so a packet mixed from two candidates is sent. A fabric reset that
the core misses leaves the core in the middle of a packet, and the fabric
takes the rest of it as the start of a new one. ``test=reset_min`` applies
the 30 ns pulse alone and together, from random start states and in each cycle
of a beat transfer.

Result crossing
---------------

Results cross from ``clk_core`` to ``clk_fab`` one 64-bit beat at a time.
The core side loads its beat register, raises the request one cycle later,
waits for the synchronized acknowledge, drops the request, and waits for the
acknowledge to fall before it loads the next beat. The fabric side captures
the beat into the packet buffer when its synchronized request is high, its
acknowledge is low and no packet is being sent, and raises the acknowledge. It
starts ``m_res`` only when all five beats are in, so ``m_res_tvalid`` never
offers a partial packet. The core reports the result as delivered to the sequencer after
the fifth acknowledge, or at once while the fabric side is in reset.

The beat register changes only while the request and the synchronized
acknowledge are both low. It is therefore stable from one core cycle before the
request rises until long after the fabric has captured it, and the capture
enable follows from the request synchronizer of the fabric domain (a qualified
crossing). Every crossing net, data and control, is bounded by
``set_max_delay`` of one ``clk_core`` period with ``-ignore_clock_latency`` and
has ``set_false_path -hold``, so the data settle well before the request can
be seen.

The beat register has no reset. A core reset that cleared it while the request
was already in the fabric's synchronizer would change the word under the
capture, and the fabric could take a corrupted fifth beat into a packet it then
counts as complete and sends. Without the reset the fabric either captures the
true fifth beat or discards the partial packet, and both outcomes are correct.

We use a four-phase handshake because its idle state, request and acknowledge
both low, is also the reset state of each side. A two-phase toggle would leave
the two sides with unequal toggles after a reset of one side and produce a
phantom beat. A beat takes two round trips through the synchronizers, about 70
to 110 ns, so a packet crosses in about 60 to 90 core cycles (estimate), well
under 1% of the candidate period.

Revision 1.2
------------

Interface revision 1.2 adds the configuration-error flag, which a register
write to an unused address sets and bit 18 of beat 0 reports (interface note,
section Configuration-error flag). The RTL carries the revision. It adds four
registers to release 1.1's, all on the ungated ``clk_core`` and cleared by
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Loads
     - From
   * - ``cfg_error_q``
     - ``ingest``
     - set by a write to an address other than 0x01, 0x02 and 0x03, cleared
       when a DUMPS header is accepted
     - registered write word and strobe
   * - ``load_cfg_error_q``
     - ``ingest``
     - with the loaded set
     - ``cfg_error_q``
   * - ``slot_cfg_error_q``
     - ``ingest``
     - when the length-error slot fills
     - ``load_cfg_error_q``
   * - ``search_cfg_error_q``
     - ``sequencer``
     - at the start step that copies the dropped count
     - ``load_cfg_error_q``

Bit 18 of the list header takes the search copy, and bit 18 of the slot header
the slot copy. Bit 18 already crosses as part of every beat, so the crossing
and the fabric side are unchanged.

The decode works on the registered write word. A write accepted in cycle
``t`` therefore sets the flag for cycle ``t + 2``. A DUMPS header that follows
it is offered in cycle ``t + 1`` at the earliest and, like every header, taken
two cycles later, in ``t + 3``. Set and clear never meet, and no write can
arrive while a DUMPS header is held.

The flag is defined for a source that keeps the interface's rules. A core
reset clears it, and after a reset that cuts a CONFIG packet, a later write of
that packet can be read as a header (interface note, section Resets). The
flag says nothing about that case. The same section corrects release 1.1's
statement on cut packets for both revisions.

The bench checks bit 18 of every result when it is built with
``OUSE_REV_1_2`` defined, as ``tb/run.sh`` and sign-off build it, and the
model case ``config_error`` is generated at revision 1.2.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 6.109 ns, ``clk_fab`` 10 ns
   * - shift
     - 1
     - 1
     - both at 40 ns (25 MHz)

There are nine chains. Chains 0 to 7 hold the ``clk_core`` flops (about 530
each, estimate) and chain 8 the ``clk_fab`` flops (about 450, estimate), so
no chain mixes clocks. The gated branches of a root belong to its chains.
Chains are stitched by location after placement. The scan ports are declared
in the RTL with ``scan_out`` tied low there.

In shift every clock gate is open through ``SCE`` on ``scan_en``, and
``test_mode`` bypasses the reset synchronizers so that the reset pins reach
the flops directly. No chain ends on a synchronizer's first stage. The flow
leaves ``scan_en`` free during repair so that shift paths get hold repair. Our
own scan shift simulation shifts a pattern through every chain.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.4:1 rectangle sized for 53% utilization (cells and macros over
the core) on the first synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78 um, 49,488 um\ :sup:`2`
     - kit LEF
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36 um, 50,489 um\ :sup:`2`
     - kit LEF
   * - six macros
     - 298,932 um\ :sup:`2`
     - kit LEF
   * - flops, 4,700 at about 50 um\ :sup:`2` (``sg13g2_dfrbpq_1`` 49.0,
       ``sg13g2_dfrbp_1`` 52.6)
     - 0.235 mm\ :sup:`2`
     - estimate
   * - other logic, 19,300 cells at about 11 um\ :sup:`2`
     - 0.212 mm\ :sup:`2`
     - estimate
   * - synthesized cell area
     - 0.45 mm\ :sup:`2`
     - estimate
   * - core area, (0.45 + 0.299) / 0.53
     - 1.413 mm\ :sup:`2`
     - derived
   * - core, rounded to 266 rows of 3.78 um and 2,930 sites of 0.48 um
     - 1,406.4 x 1,005.5 um
     - derived

The first synthesis at LANES = 2 (run s1 in runs/) gave 473,410 um\ :sup:`2` of
cells without ABC buffers, so the outline came to 1428.48 by 1020.60 um.

Up to release 1.2 the floorplan script computed the outline from the
synthesized area and the macro masters, so these figures moved with that run.
The die adds a margin for the pins, chosen so that the die keeps the 1.4:1
ratio. After scan replacement (about 64 um\ :sup:`2` a flop), the clock tree,
hold cells and repair, we expect the placed cell area to grow by about 1.3
times, to about 63% utilization (estimate).

Release 2.0 must drop into release 1.2's footprint, so its floorplan reads the
die, the core (1436.16 x 1024.38 um, 1,471,174 um\ :sup:`2`) and the signal
pins from the footprint DEF instead of sizing them. Its synthesized netlist has
508,012 um\ :sup:`2` of cells without ABC buffers, which with the macros gives
54.9% at the start, against 53% within 1% (run k1). The miss is listed in
``signoff/pending``. Meeting 54% in this core needs about 12,500
um\ :sup:`2` less cell area, and 53% about 27,200 um\ :sup:`2` less.

Macros
~~~~~~

Every SRAM has all its signal pins on one long edge (its south edge in R0,
kit LEF) and its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes upright on
Metal4. Each faces the logic that uses it, and none is rotated, so every
stripe stays upright under the Metal5 straps.

.. list-table:: Macro placement (planned positions; the floorplan script's, run r11, in the paragraph below)
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Lower-left corner (um)
   * - corr0
     - R0
     - south
     - (20, 886.7), flush with the north core edge
   * - corr1
     - R0
     - south
     - (456.6, 886.7), flush with the north core edge
   * - corr2
     - MX
     - north
     - (20, 0), flush with the south core edge
   * - corr3
     - MX
     - north
     - (456.6, 0), flush with the south core edge
   * - spectrum bank A
     - R0
     - south, into the channel
     - (540, 722.7)
   * - spectrum bank B
     - MX
     - north, into the channel
     - (540, 218.4)

Channels between macros, and between a macro and a core edge it is not flush
with, are at least 20 um. The correlation rows reach 873 um east. The
spectrum banks face each other across a channel of about 530 um, which holds
the spectrum capture registers, the write drivers and the combiner. The
transform's output enters the channel at its west mouth. Search and the core
side of ``result_cdc`` sit at the east mouth and in the free area north-east
of bank A. The fabric side sits at the east edge.

Macro coordinates come from the floorplan script, which reads the core size and
the macro masters and finds the macros by query. It also reports the planned
density of each region. The density counts the region's synthesized cell area
times the growth factor (1.3 until the first placement measures it) over the
region's free area. A region above 70% is widened or moved before placement.

.. list-table:: Region densities (estimate)
   :header-rows: 1

   * - Region
     - Units
     - Area
     - Synthesized
     - Placed
   * - west band, x below 520 um between the correlation rows
     - ingest, sequencer, ``corr_store``, ``seg_fft``
     - 0.398 mm\ :sup:`2`
     - 53%
     - 69%
   * - channel between the spectrum banks
     - ``spec_store``, ``combiner``
     - 0.345 mm\ :sup:`2`
     - 53%
     - 69%
   * - east, beyond the banks and north-east of bank A
     - ``search``, ``result_cdc``
     - 0.23 mm\ :sup:`2`
     - 24%
     - 31%

The plan's geometry (a 360 um channel starting 500 um from the west edge) gave
57% and 65% on the synthesized area, which reach about 74% and 85% once placed.
The channel was therefore widened to about 440 um and the bank pair moved to
about 540 um.

Routing later showed that global routing can cross a bank only on TopMetal1,
so logic placed north of bank A or south of bank B reached the channel by long
detours (runs r8 and r10 in runs/). The floorplan script now stands each bank
two halos and 20 um (62.5 um) from its correlation row and makes the channel
as high as the band then gives. In run r11 the correlation SRAMs sit at
(15.84, 916.94), (472.80, 916.94), (15.84, 11.34) and (472.80, 11.34), the
banks at (597.12, 790.12) in R0 and (597.12, 192.78) in MX, the channel is
533 um high, and the planned densities are 65.2% (west band), 53.9% (channel)
and 33.6% (the rest).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - west, between the correlation rows, facing ingest
     - ``clk_core``, ``rst_core_n``, ``s_corr_*``
     - 37
   * - east, facing the fabric side
     - ``clk_fab``, ``rst_fab_n``, ``m_res_*``
     - 69
   * - south, east of the correlation rows
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20

The correlator bank on the west and the fabric bridge on the east take their
buses in bit order, so ``s_corr_tdata[31:0]`` and ``m_res_tdata[63:0]`` stand
in index order with bit 0 at the south end. The pin script finds each bus's
bits by port name and places the bus, then its stream's ``tlast``, ``tvalid``
and ``tready``, then the edge's clock and reset, as one group in that order.
The pin placer chooses where along the edge the group stands, and the east
group must face the channel between the spectrum banks. With the group
beside bank B's east end in run d1, every result net turned round the bank
there, where the routing tiles have the least room.

Every pin is four tracks from its neighbour (1.68 um on Metal3). Global
routing gives Metal3 half of its tracks, so a bus at two tracks, the pin
placer's default, takes every Metal3 track where it meets the edge. In run d1
the router then needed 94 extra rounds to clear its overflow, against 4 in
f6.

Spare cells
~~~~~~~~~~~

A fix after tape-out must be made in metal alone, so the layout carries
clusters of spare cells with every input tied low and every output open. A
late fix in this design is most likely a gate in a control path (a valid,
ready or enable term), a register bit for a missed pipeline stage or a held
flag, a 2:1 select, or an inversion or a buffer on a long net. Each cluster
therefore holds the following cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_dfrbp_1``
     - 2
     - register bit with asynchronous reset, as every flop of the design
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input term, and with an inverter any AND or OR
   * - ``sg13g2_mux2_1``
     - 1
     - 2:1 select
   * - ``sg13g2_inv_2``
     - 2
     - inversion, or a small buffer as a pair
   * - ``sg13g2_buf_2``
     - 1
     - buffer on a long net
   * - ``sg13g2_tielo``
     - 3
     - hold the 20 inputs low, eight at most each

A cluster is two rows high and 27.84 um wide, 197.8 um\ :sup:`2`. The flops
have their clock, data and reset tied low, so they are held in reset, add no
sink to a clock tree and stay out of the scan chains. The clusters are placed
after global placement and resizing, before the clock tree, so that no repair
sees them. Each goes to the free spot of the core, clear of the macros and
their halos, that brings the most flops within 130 um (Manhattan distance, on
a 10 um grid) that no cluster reaches yet, until every flop is reached. The
spare gates are set dont_touch and every spare cell is fixed in place. The
flops are left without dont_touch, because a dont_touch flop stops the tree
builder.

The spare area must stay within 2% of the design's cell area, and every flop
of the design should lie within about 150 um of a spare flop and of a spare
gate, measured between cell centres on the final layout by
``make check-spares``.

Decoupling cells
~~~~~~~~~~~~~~~~

The clock gates near the roots start and stop most of the core's flops
together, so the rows carry decoupling capacitance. Before detailed routing,
decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go into every row gap
at least as wide as a ``sg13g2_decap_4`` (1.92 um), and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` complete each gap. Placed then, the decap's Metal1 is seen
by the router. Plain fill cells go into the gaps that antenna repair and
routing leave. Each ECO round takes the fill and decap out, places its cells,
and puts the decap back before it routes. ``make check-decap`` counts the
gaps without decap on the final layout.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - followpins on every row (0.44 um, the cells' rails)
   * - Metal4
     - the SRAMs' own upright stripes
   * - Metal5
     - horizontal straps over each SRAM, at least two per net (estimate 2 um
       at 20 um pitch), crossing every Metal4 stripe of the macro and joined
       to it and to TopMetal1
   * - TopMetal1
     - vertical VDD and VSS straps across the whole core (estimate 2.2 um at
       75.6 um pitch), exposed along their length as the block's supply pins,
       joined to the followpins by stacked vias
   * - TopMetal2
     - nothing, because it carries the SoC's straps

``VDDARRAY!`` joins ``VDD``. Signals route on Metal2 to Metal5, with
TopMetal1 allowed between the straps.

Static IR drop is at most 3% on each rail, which is 36 mV at the typical 1.2 V
supply where sign-off measures it. It counts from our TopMetal1 pins. The
SoC's drop on TopMetal2 comes on top and is the integrator's share. A hand
estimate with about 30 mW in all (the SRAMs about 9 mW from the kit's access
energies, the cells about 20 mW) gives 25 mA a rail and a drop of a few
millivolts (estimate), so the grid is set by the SRAM connections and routing
rather than by the limit. The full sign-off run measures it with ideal
supplies on every TopMetal1 strap. Our own feed check measures it again with
sources only where the SoC's TopMetal2 straps cross ours, one TopVia2 cut at
each crossing, at the kit's stock pitch of 75.6 um, and holds that to 3% too.
The integration note gives the figures for coarser pitches.

Timing budgets
--------------

SRAM read
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 6.109
   * - clock to ``A_DOUT`` at the slow corner, clock slew to 0.19 ns, load to
       34 fF, 64x64 at the top of the range and 256x32 up to 0.03 ns faster
       (kit)
     - 5.13 to 5.30
   * - 5% late derate
     - 0.26 to 0.27
   * - wire from the pin to the capture flop
     - 0.05
   * - capture flop setup, ``sg13g2_sdfrbp_1`` (kit)
     - 0.38
   * - setup uncertainty
     - 0.21
   * - OCV on the clock paths after the common point
     - 0.15
   * - slack with the SRAM and its capture flop at the same clock latency
     - -0.25 to -0.07
   * - SRAM clock ahead of its capture flops at the slow corner
     - 0.4 to 0.6
   * - slack
     - 0.15 to 0.53

At 6.109 ns the read misses if the SRAM is clocked with its capture flops, so
the clock tree taps each SRAM 0.4 to 0.6 ns ahead of them at the slow corner,
about one tree level. Where no tree buffer with a free fanout slot falls in
that window, the SRAM gets a tap buffer of its own. The spectrum banks tap the
spec gate's output (``clk_spec``) ahead of the spectrum capture flops. The
correlation SRAMs tap the ungated ``clk_core`` ahead of their capture flops on
the fft gate, never a point of the gated branch, because they are written
while that gate is closed. Timing uses propagated clocks, with no ideal
latency in the constraints. At 6.982 ns (grade -7) the same read had 0.76 ns
with the SRAM and its flops on one tree buffer.

``A_DOUT`` goes straight into a flop at the pin, with no logic. At the fast
corner the clock to ``A_DOUT`` is 1.85 to 1.94 ns (kit), so the lead leaves
the capture flops more than 1 ns of hold (estimate).

SRAM inputs
~~~~~~~~~~~

.. list-table:: Input constraints for clock and data slews from 0.03 to 0.19 ns (kit)
   :header-rows: 1

   * - Pins
     - Hold, slow
     - Hold, fast
     - Setup, slow
   * - ``A_ADDR``
     - 0.54 to 1.02
     - 0.20 to 0.43
     - -0.90 to -0.44
   * - ``A_DIN`` 256x32
     - 0.68 to 0.96
     - 0.25 to 0.38
     - -0.85 to -0.58
   * - ``A_DIN`` 64x64
     - 0.77 to 1.11
     - 0.28 to 0.43
     - -0.99 to -0.66
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.22 to 0.57
     - 0.08 to 0.28
     - -0.25 to 0.59

Note that the slow corner binds hold here. A launching flop gives about 0.32 ns
of clock-to-Q with early derate, so with the SRAM clocked together with its
launching flops a 64x64 data pin needs about 0.84 ns more at the slow corner
and about 0.33 ns at the fast one. The SRAM clock's lead of 0.4 to 0.6 ns
(SRAM read) brings the slow figure down to about 0.24 to 0.44 ns. One
``sg13g2_dlygate4sd3_1`` gives about 0.64 ns slow and 0.32 ns fast (kit), so
the flow adds about one delay cell a pin. With 318 timed input pins that is
about 320 cells, and about 380 with the ports and shift paths (estimate). The
inputs come from rising-edge flops, so the lead comes off their setup slack,
which stays above 3 ns with the delay cells (estimate).

Stage depth
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 6.109
   * - setup uncertainty
     - -0.21
   * - 5% of the period kept at placement
     - -0.31
   * - clock to Q, ``sg13g2_sdfrbp_1`` at 20 fF with 5% derate (kit)
     - -0.50
   * - setup, ``sg13g2_sdfrbp_1`` (kit)
     - -0.38
   * - OCV on the clock paths after the common point
     - -0.15
   * - left for logic and wire
     - 4.56

That is 4.34 ns at the slow corner's own delays, about 18 levels of
``sg13g2_xor2_1`` (0.24 ns at 10 fF, kit) or 28 of ``sg13g2_nand2_1``
(0.15 ns). At 6.982 ns (grade -7) it was 5.39 ns. We plan the deep arithmetic
at:

* the complex multiplier in four stages (partial products and first
  compression, final compression and add, the sum of the two products in
  carry-save form added in three column groups with no carry between them, and
  the join of the groups with ``R_15``)
* the transform's 45 degree rotator in three (quarter turn and pre-add, the
  terms in carry-save form added in three column groups, and the join with the
  rounding)
* each 45 degree rotator of the combiner in two. The first adds ``±re ±im``
  under coefficients decoded a cycle ahead from the segment before (segment 0
  is never rotated). The second compresses the six shifted copies that make up
  11585 and adds them from bit 6 up, with the half-unit bias in the free low
  bits of one copy and in the carry in
* each lane's pattern sum in one, a carry-save sum of the four segments and
  the ones of the subtracted segments
* each 19-bit squarer in three, on the two's complement sum, with the final add
  of the sum of squares split at bit 14 between the second and the third
* the best-pattern compare-and-select on a 38-bit energy with its index in one
  (about 2.5 ns, estimate). This is a one-cycle loop, which cannot take a
  register, so ``search_best`` is placed against the combiner's energy
  registers. If the wire from them still does not fit, each lane's energy is
  registered again beside ``search_best`` and the best-pattern register moves
  from cycle 15 to 16 (Latency to the running maximum).
* the list insertion in two, first the compares of bins ``k`` and ``k + 16``
  against each other and against the four entries, then the selection of the
  new four

The final adds of the combiner's stages are carry-select adders with blocks of
4 to 7 bits, whose block sums and carries synthesis keeps. Without that, the
area-oriented mapping turns a long adder into a ripple chain: in the first
placed trial at 6.109 ns the 37-bit sum of squares took about 37 gate levels
(5.5 ns).

Synthesis maps adders for area against the full period at the typical corner,
so they come out as ripple carry and a stage is about as deep as its longest
carry chain. The transform's rounding sums are therefore added in column groups
of at most eight bits above the rounding point, with no carry between them, and
joined in the next stage. This raised ``FFT_LATENCY`` from 43 to 45 cycles.

The transform's stages may be split freely, because its latency only needs to
stay below about 790 cycles (Schedule). A stage of the combiner or the search
that exceeds 4.56 ns is rebalanced within its existing cycles, because the
latency table's one spare cycle is kept for the lane energy registers. Every stage keeps at least 5% of the
period at placement, at the slow corner, with scan flops, clock gates, OCV and
uncertainty.

Latency to the running maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency runs from the cycle in which the ``s = 3`` address of word ``k``
is at the bank's pins (cycle 0) to the cycle in which the tuple is in the list
registers. It is fixed because nothing after the spectrum read stalls.

.. list-table:: Stage count at LANES = 2
   :header-rows: 1

   * - Cycle
     - Register stage
   * - 0
     - address and read enable of ``s = 3`` clocked into the bank
   * - 1
     - ``A_DOUT`` capture at the pin
   * - 2, 3
     - rotation of segment 3
   * - 4 to 11
     - pattern sums, patterns 0 to 7 of each bin, one a cycle in each lane
   * - 12 to 14
     - squarers, the last pattern's three stages
   * - 15
     - best-pattern register of each bin
   * - 16
     - first insertion stage, compares of both bins
   * - 17
     - second insertion stage, list takes bins ``k`` and ``k + 16``

The specification's limit is 18 cycles. With the lane energies registered
again beside ``search_best`` (Stage depth), the best-pattern register moves to
cycle 16 and both bins reach the list at 18, which leaves no cycle to spare.
The limit stays 18 cycles in either case.

A pair of bins reaches the list once every 8 cycles at ``LANES`` = 2, so the
second stage always works on entries that the first stage compared. At four
lanes both bins reach the list three cycles earlier, at 14, at three lanes at
17 as here, and at one lane eight cycles later, at 25, so one lane fails the
latency as well as the throughput. An RTL assertion in ``search`` checks on every word in
every bench run that both bins reach the list exactly at the table's cycle,
and separately that no word is still outside the list 18 cycles after its
last read. Another in ``search_list`` checks that no pair and no clear arrive
while a pair is between the two stages.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The core clock's insertion delay is at most 2.7 ns at the slow corner, to match
the correlator bank.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns, estimate)
   * - input buffer and trunk on upper metal, across about 1.3 mm to the
       search gate
     - 0.8
   * - clock gate, ``sg13g2_slgcp_1`` (0.2 to 0.3 ns, kit)
     - 0.3
   * - branches and leaves, fanout 8 (the kit's Liberty limit), four levels
     - 1.4
   * - margin
     - 0.2

The ungated branches are balanced to the gated ones. About 4,300 core sinks at
fanout 8 need about 600 tree buffers (estimate).

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each enable flop is placed beside its gate, and the gate is clocked about
0.9 ns before the flop (estimate). The one-cycle path from the flop to
``GATE`` therefore has 6.109 - 0.9 - 0.5 (clock to Q) - 0.30 (``GATE``
setup, kit) - 0.21 = 4.2 ns, before derate. The same skew gives its hold
check about 1 ns of margin (estimate).

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and sign-off
keeps each register on a port path close to that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ns)
     - Inside the block (ns)
     - Rule
   * - ``s_corr_tdata``, ``s_corr_tvalid``, ``s_corr_tlast``
     - ``clk_core``
     - 2.79
     - 6.109 - 2.79 - 0.21 - 0.38 = 2.73
     - one input buffer, then a flop near the west edge
   * - ``s_corr_tready``
     - ``clk_core``
     - 2.79
     - 6.109 - 2.79 - 0.21 = 3.11
     - flop output through one buffer
   * - ``m_res_tdata``, ``m_res_tvalid``, ``m_res_tlast``
     - ``clk_fab``
     - 5.0
     - 10 - 5.0 - 0.3 = 4.70
     - flop output through one buffer
   * - ``m_res_tready``
     - ``clk_fab``
     - 5.0
     - 10 - 5.0 - 0.3 - 0.38 = 4.32
     - reaches the send enable of the packet buffer through a buffer tree
       of about three levels

The minimum external delays are 0, so the flow adds hold delay at the port
registers where needed.

Exceptions
~~~~~~~~~~

No false or multicycle path inside a clock is planned. The crossing nets carry
``set_max_delay`` of one ``clk_core`` period with ``-ignore_clock_latency``
and ``set_false_path -hold``, because the handshake, not the clock relation,
orders them. The reset pins' paths to their synchronizers carry the same pair,
because they are asynchronous. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode. Every exception has its reason beside it in the
constraints.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver outside
     - Load outside
   * - ``clk_core``, ``clk_fab``
     - ``sg13g2_buf_8``
     - 10 fF
   * - ``m_res_*``
     - ``sg13g2_buf_4``
     - 25 fF, in every mode
   * - every other port
     - ``sg13g2_buf_4``
     - 10 fF

Each input port drives one buffer at its pin, and each output is driven by a
buffer at its pin. Placement leaves these buffers where timing pulls them, up
to 395 um inside the block in run f3, so the first ECO round moves every one
that lies more than 10 um from the core edge beside its pin back to that edge
(``flow/port_buffers.tcl``). The same round moves each register clock pin that the tree
builder hung on a branch net more than 100 um from the branch's buffer to
the nearest leaf net of that branch with room within 50 um
(``flow/clock_sinks.tcl``), because such a pin sees the slew of the whole
branch (290 ps at typical in run f7, against the 150 ps limit). No cell drives more than eight loads (the kit's Liberty
limit), clock trees included. ``A_DOUT`` may drive up to 64 fF (kit) and drives
one flop at the pin.

Register fanout
---------------

No datapath register drives more than 24 loads after placement, counted through
buffers and inverters. The flow's buffering does not count as a fix. Only
copies in the RTL do, so the following registers are replicated.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads with one copy
     - Copies
     - Loads each
   * - pattern bit of a lane
     - 36 (two components of 17 bits and the carry)
     - two per lane and component, one for each half of the segment bits
     - about 10
   * - rotation coefficients
     - 18 per term bit
     - one set per rotator and component
     - about 18
   * - rotator operand
     - about 8 (six shifted copies, the tie check, the bypass)
     - two
     - about 4
   * - bank select
     - 64 (read mux) and the write side
     - eight, one for each byte of the read mux
     - about 16
   * - each transform switch control
     - 52
     - three
     - about 18
   * - store read counters (offset, edge, sample)
     - four address buses
     - one per correlation SRAM
     - under 24
   * - spectrum address (word, segment)
     - two banks
     - one per bank
     - under 24
   * - complex multiplier operands (data and coefficient)
     - about 32 (two real products of 16 partial products)
     - one per real product
     - about 16
   * - start pulse of a candidate
     - about 140 (the search set's 76 load enables, the units' starts)
     - twelve, one for each byte or so of the search set and one for
       each start
     - about 16
   * - correlation sample select (one per SRAM)
     - 24 (the read mux's AND gates)
     - two, one for each half of the sample
     - 12
   * - correlation sample valid
     - about 30 (the transform's input gate, tag and switch controls)
     - two, one for the input gate
     - about 24 and 8
   * - header-state enable of the packet parser
     - 20 header register enables on top of the state decode
     - a copy of the HEADER state (``header_open_q``), checked equal to the
       state by an assertion
     - about 20
   * - pair offer to the list's first stage (``done_lower``, grade -8)
     - 201 counted on run g6's placement (the 103 stage registers' enables
       and the valid bits)
     - done_lower and eleven copies (``pair_copy_q``), registered from
       ``closing_lower`` as done_lower is: one for the valid bits, three for
       the small fields, four for each energy, ten bits a copy
     - about 20

The squarer operands (about 20 loads) have two copies that split the partial
products by the parity of ``j - i``, and the sign of each pattern sum has one
copy for each half of its row. The list's first stage, added for grade -8,
takes its pair through the copies in the table. Reset synchronizer outputs and ``scan_en`` are trees built by the flow
and are not datapath registers. The project's fanout check
(``make check-fanout``) counts every register of the placed design.

Sizing
------

``LANES`` (combiner lanes, 1 to 4, planned 2) is the sizing parameter. Two,
three and four lanes meet both the throughput and the latency. One lane meets
neither. Above two lanes the transform still bounds a job at 128 cycles, so
extra lanes only shorten the latency. At the first synthesis we set ``LANES``
to the value among 2, 3 and 4 whose placed count comes nearest 31,000, and the
smaller value on a tie. Each lane adds roughly 2,000 to 2,500 placed cells
(estimate). The count at two lanes is expected between 30,000 and 34,000
(synthesized 24,000 plus about 600 tree buffers, 600 scan-enable buffers, 848
ties, 700 hold cells and repair buffers, estimate).

The first placement at LANES = 2 (run p1 in runs/) holds 34,156 standard cells,
above the estimate because the area script on this kit leaves many inverters.
LANES = 1 would come nearer 31,000 but misses the throughput and the latency,
so LANES stays 2.

Idle power
----------

Standard-cell power with no candidate loaded and both clocks running must be at
most 15% of the figure under the sustained workload. At idle the three core
gates and the buffer gate are closed and no data toggle, so what remains is the
clock power of the ungated flops and of the trunk, and leakage. The ungated
flops (ingest, sequencer, crossing control and synchronizers) are about 640 of
4,700, or 14% (estimate). With the clock tree at half to two thirds of the
workload's cell power, idle lands near 7 to 10% of it. Leakage is 0.1 to
0.8 nW a cell at typical (kit), some tens of microwatts in all. The idle
target holds as long as no more than about a fifth of the flops stay ungated. Our own script compares the power of ``test=idle`` with that of
``test=workload`` on the final netlist.

Checks of our own
-----------------

Sign-off measures timing in every mode and corner, port budgets and port skew,
crossings, slew, capacitance and electrical fanout, the grid and static IR
drop, routing layers, DRC, LVS, antennas, the bench, coverage, mutants,
equivalence, the cell ceiling and the throughput goal. Our own scripts cover
the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - When
   * - footprint (die, core, signal pins), starting utilization 53% within
       1%, pin edges, bus order, macro orientation, channels, routing layers,
       scan chains
     - floorplan and scan script on the placed design and the flow settings;
       release 2.0's starting utilization is a listed miss (see Outline)
     - every landing
   * - region density at most 70% (placed estimate)
     - floorplan script
     - before placement
   * - core insertion delay at most 2.7 ns, slow corner
     - clock script on the routed design
     - full run
   * - register fanout at most 24
     - fanout script
     - after placement
   * - latency at most 18 cycles, fixed
     - RTL assertion in ``search``
     - every bench run
   * - function and list latency at ``LANES`` = 3 and 4, the other lane
       counts that meet the throughput and the latency (section Sizing)
     - the bench's 12 runs built at 3 and at 4 lanes (``make bench-lanes``),
       seen to fail on a fault of the two-lane running maximum
       (``make bench-lanes-bad``)
     - every landing
   * - idle power at most 15% of the workload
     - power script, ``test=idle`` against ``test=workload``
     - full run
   * - scan shift through every chain
     - shift simulation
     - full run
   * - no unknown control output after reset
     - four-state simulation (Icarus)
     - full run
   * - static drop at most 3% fed only at the SoC's TopMetal2 crossings
     - feed script (``make check-feed-ir``) with the workload's power
     - full run
   * - supply-grid DC current density within the technology LEF's limits,
       fed at the SoC's TopMetal2 crossings
     - grid EM script (``make check-grid-em``) with the workload's power
     - full run
   * - spare area at most 2% of the cells, every flop within about 150 um of a
       spare flop and a spare gate, spare inputs tied and outputs open
     - spare script (``make check-spares``) on the final layout
     - full run
   * - decap in every row gap at least as wide as ``sg13g2_decap_4``
     - decap script (``make check-decap``) on the final layout
     - full run
   * - hand-off views agree with each other, with the die, pin edges and bus
       order, with the GDS cell for cell (netlist with supply pins), with the
       flat timing at each corner and with the sign-off slack
     - view script (``make check-views``) on the hand-off package
     - full run, ``make handoff``
