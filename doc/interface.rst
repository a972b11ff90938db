Ouse-ACQ interface
==================

Ouse-ACQ takes one acquisition candidate at a time as a packet of correlator
dumps on the ``s_corr`` stream, searches it, and returns one result packet per
candidate on the ``m_res`` stream. Configuration arrives as packets on the same
input stream. This note gives everything that is visible at the ports.

The note covers interface revision 1.1, which release 1.1 implements, and
revision 1.2. Revision 1.2 adds a configuration-error flag to the result
header and is otherwise the same. Where the two differ, the text names the
revision.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 163.68 MHz (6.109 ns) at grade -8, 143.22 MHz (6.982 ns)
       at grade -7
   * - ``rst_core_n``
     - in
     - 1
     -
     - west
     - core reset, asynchronous, active low
   * - ``s_corr_tdata``
     - in
     - 32
     - ``clk_core``
     - west
     - packet word
   * - ``s_corr_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - word valid
   * - ``s_corr_tlast``
     - in
     - 1
     - ``clk_core``
     - west
     - last word of a packet
   * - ``s_corr_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - word accepted when high together with ``s_corr_tvalid``
   * - ``clk_fab``
     - in
     - 1
     -
     - east
     - fabric clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     -
     - east
     - fabric reset, asynchronous, active low
   * - ``m_res_tdata``
     - out
     - 64
     - ``clk_fab``
     - east
     - result beat
   * - ``m_res_tvalid``
     - out
     - 1
     - ``clk_fab``
     - east
     - beat valid
   * - ``m_res_tlast``
     - out
     - 1
     - ``clk_fab``
     - east
     - last beat of a result packet
   * - ``m_res_tready``
     - in
     - 1
     - ``clk_fab``
     - east
     - beat taken when high together with ``m_res_tvalid``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - scan chain inputs; chains 0 to 7 on ``clk_core``, chain 8 on ``clk_fab``
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - scan chain outputs; not used in functional mode (tied low in the RTL,
       driven by the last flop of each chain once the chains are stitched)

Both streams follow AXI4-Stream. A transfer happens on a rising clock edge at
which ``tvalid`` and ``tready`` are both high. ``tvalid`` and the data of a
master must not change while ``tvalid`` is high and ``tready`` is low. The block
never makes ``m_res_tvalid`` depend on ``m_res_tready``.

On ``s_corr`` the block registers ``s_corr_tready``. It is low while no word
is offered between packets. A header is taken a fixed number of cycles after
it is first offered (two in this design), unless it is a DUMPS header that must
be held. A header offered during a core reset, or before the second
``clk_core`` edge after its release, counts as first offered at the third edge
after the release. After the header, ``s_corr_tready`` stays high, also in
cycles without a word, until the word with ``s_corr_tlast`` is taken. On
``m_res``, ``m_res_tlast`` is low whenever ``m_res_tvalid`` is low, and
``m_res_tdata`` holds the last beat sent until the next packet or a reset of
either side. After a reset, while ``m_res_tvalid`` is low, it can show beats of
a packet that the reset discarded.

Input packets
-------------

Every packet on ``s_corr`` starts with a header word and ends with the word
that carries ``s_corr_tlast``. A header with ``s_corr_tlast`` set is a
packet of one word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - packet type: 1 CONFIG, 2 DUMPS, any other value unknown
   * - 27:16
     - not read
   * - 15:0
     - candidate tag (DUMPS only)

DUMPS packet
~~~~~~~~~~~~

A DUMPS packet is the header followed by exactly 1,024 dump words, with
``s_corr_tlast`` on the last dump and on no earlier word. Dump word ``8t + o``
(counting the first dump as 0) holds millisecond ``t`` (0 to 127) of code
offset ``o`` (0 to 7).

.. list-table:: Dump word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - copies of bit 27 (sign extension of Q)
   * - 27:16
     - Q, signed 12 bit
   * - 15:12
     - not read (the source normally sign-extends I)
   * - 11:0
     - I, signed 12 bit

Bits 31:28 of a dump are not used by the search, but the source must drive
them equal to bit 27. A dump word read as a header therefore always has type 0
or 15, so the remainder of a DUMPS packet cut by a core reset is dropped as an
unknown packet (see Resets).

CONFIG packet
~~~~~~~~~~~~~

A CONFIG packet is the header followed by any number of register writes,
including none. Each write is one word and takes effect in the cycle after it
is accepted.

.. list-table:: Register write word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - register address
   * - 23:0
     - value

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits used
     - Reset value
     - Function
   * - 0x01
     - ``EDGE_MASK``
     - 19:0
     - all ones
     - bit ``e`` set lets tuples of bit-edge position ``e`` enter the list
   * - 0x02
     - ``BIN_MASK_LO``
     - 15:0
     - all ones
     - bit ``b`` set lets tuples of bin ``b`` (0 to 15) enter the list
   * - 0x03
     - ``BIN_MASK_HI``
     - 15:0
     - all ones
     - bit ``b`` set lets tuples of bin ``b + 16`` (16 to 31) enter the list

Writes to any other address, and value bits above those used, are ignored.
In revision 1.2 a write to any other address also sets the
configuration-error flag. The registers cannot be read back, and their effect
is seen in the results. They return to all ones on a core reset.

The source must never write an address of 0x10 or above. In a packet that no
reset cuts, such a write is ignored like any other, but after a core reset it
can be read as a header (see Resets).

Configuration-error flag (revision 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write whose address is not 0x01, 0x02 or 0x03 sets the
configuration-error flag. Nothing else sets it. Value bits above those used at
a register's address, a CONFIG header without writes and packets of unknown
type leave it as it is, and so do words after the 1,024th dump of a long
packet. The flag travels like the dropped-packet count. It is taken and cleared
when a DUMPS header is accepted, and it is reported in bit 18 of beat 0 of that
packet's result, whether the packet is searched, short or long. Flags set after
the last DUMPS header are reported with the next DUMPS packet that arrives.

The flag reports a driver error in normal operation. It says nothing about a
packet cut by a core reset, which clears it (see Resets). In revision 1.1 the
flag does not exist and bit 18 is zero.

Packets of unknown type
~~~~~~~~~~~~~~~~~~~~~~~

A packet whose header type is neither 1 nor 2 is accepted and discarded up to
and including the word with ``s_corr_tlast``. Every word of such a packet must
have bits 31:28 other than 1 and 2, so that the rest of one cut by a core
reset is dropped like any other (see Resets). Each such packet increments the
dropped-packet count, which saturates at 255. The count is taken and cleared
when a DUMPS header is accepted (see below), so it is reported in the result of
the next DUMPS packet in stream order, whether that packet is searched or has a
length error. Packets dropped after the last DUMPS header are reported with the
next DUMPS packet that arrives.

Acceptance of a DUMPS header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes each header word into a header register as soon as it arrives.
CONFIG and unknown headers are acted on at once. A DUMPS header is held there,
with ``s_corr_tready`` low, until both of the following hold:

- the correlation store is free, which is the case when no candidate is stored
  or the stored candidate's last dump has been read by the transform;
- the length-error slot is empty.

The header is then accepted, in the cycle after both hold. In that cycle the
tag, the current ``EDGE_MASK`` and ``BIN_MASK`` values, the dropped-packet
count and (revision 1.2) the configuration-error flag are latched for this
candidate, and the count and the flag are cleared. A CONFIG packet that
follows a DUMPS header in the stream cannot overtake it, so it affects only
later candidates.

Length errors
~~~~~~~~~~~~~

A DUMPS packet is loaded as its dumps arrive, one per cycle at most.

- If ``s_corr_tlast`` comes on the header or on a dump before the 1,024th, the
  packet is short.
- If the 1,024th dump has no ``s_corr_tlast``, the packet is long. The words
  after it are discarded up to and including the word with ``s_corr_tlast``.

Such a packet is not searched. Its result, with status short or long and no
valid tuple, is placed in the single length-error slot when its last word is
accepted. The slot's result is sent after the result of any candidate whose
header was accepted earlier, and the slot is then empty again.

Schedule and throughput
-----------------------

Once a DUMPS packet is loaded, the candidate's search starts as soon as the
previous candidate's result has entered the fabric-side packet buffer. The
search takes 160 jobs of 128 core cycles (offsets 0 to 7 in turn, bit-edge
positions 0 to 19 within each). The correlation store becomes free once the
last dump of job 159 has been read, 20,468 cycles after the search starts, and
the next DUMPS header can be accepted and its 1,024 dumps loaded while the
previous candidate's last jobs finish. With the input stream never empty and
``m_res_tready`` high, the block accepts DUMPS headers 21,498 core cycles apart,
and consecutive result packets are 21,498 core cycles apart on average. That
is about 7,610 candidates per second at grade -8 and 6,660 at grade -7. Each
result packet crosses to ``clk_fab`` through synchronizers, so the gap between
two packets can differ from the average by a few core cycles.

If ``m_res_tready`` is held low, the fabric buffer stays full, the next
candidate's search waits, and ``s_corr_tready`` stays low on the DUMPS header
after that. No result is lost or overwritten, and results leave in the order of
their DUMPS headers.

Result packets
--------------

Each accepted DUMPS header produces exactly one result packet of five 64-bit
beats, with ``m_res_tlast`` on the fifth. The fabric side starts a packet only
when all five beats are in its buffer, so the beats of a packet are offered in
consecutive cycles as long as ``m_res_tready`` is high.

.. list-table:: Beat 0, header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - candidate tag
   * - 17:16
     - status: 0 searched, 1 short, 2 long
   * - 18
     - configuration-error flag (revision 1.2), zero in revision 1.1
   * - 23:19
     - zero
   * - 26:24
     - valid tuple count, 0 to 4
   * - 31:27
     - zero
   * - 39:32
     - dropped-packet count, 0 to 255
   * - 63:40
     - zero

.. list-table:: Beats 1 to 4, tuples, best first
   :header-rows: 1

   * - Bits
     - Field
   * - 37:0
     - energy, unsigned
   * - 40:38
     - sign pattern ``p``
   * - 45:41
     - bin ``k``, 0 to 31
   * - 50:46
     - bit-edge position ``e``, 0 to 19
   * - 53:51
     - code offset ``o``
   * - 62:54
     - zero
   * - 63
     - valid

An entry without a valid tuple is all zeros. Valid tuples come first, so the
valid count equals the number of tuple beats with bit 63 set. A short or long
packet's result has valid count 0.

What a tuple means
~~~~~~~~~~~~~~~~~~

The energy of tuple ``(o, e, k, p)`` is the 80 ms coherent energy of bin ``k``
at offset ``o`` when the four 20 ms segments that start at millisecond ``e``
are combined under sign pattern ``p``. The arithmetic is defined exactly in the
specification (section Arithmetic), and every result is bit-exact against the
reference model.

The list holds the four best tuples of the candidate:

- For each ``(o, e, k)`` only the pattern with the highest energy is a
  candidate tuple; among equal energies the lowest pattern number is kept.
- A tuple whose edge bit in ``EDGE_MASK`` or bin bit in ``BIN_MASK`` is clear
  (as latched at the header) never enters the list.
- Tuples are offered to the list in processing order: ``o`` from 0 to 7, then
  ``e`` from 0 to 19, then word ``k`` from 0 to 15 with bin ``k`` before bin
  ``k + 16``.
- A tuple enters when the list has an empty entry or when its energy is
  strictly greater than that of the fourth entry. It is placed after every
  entry of equal or greater energy. Among equal energies the earlier tuple in
  processing order therefore ranks higher and is kept.

An all-zero candidate with all masks set therefore returns the tuples
``(0, 0, 0, 0)``, ``(0, 0, 16, 0)``, ``(0, 0, 1, 0)`` and ``(0, 0, 17, 0)``,
each with energy 0 and valid bit set.

Resets
------

Each reset is asserted asynchronously and released in step with its own
clock. Each also clears its own side of the result crossing in the other
domain.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` low
     - ``s_corr_tready`` is low from the assertion until two ``clk_core``
       edges after the release. The candidate being loaded or searched, the
       held header, the length-error slot, the dropped-packet count, the
       configuration-error flag and the masks are discarded (masks return to
       all ones). A result packet that is only partly in the fabric buffer is
       discarded. A packet that is complete in the fabric buffer is still
       sent.
   * - ``rst_fab_n`` low
     - ``m_res_tvalid`` is low from the assertion until two ``clk_fab``
       edges after the release. The fabric buffer is emptied, and a packet
       being sent is cut off without ``m_res_tlast``. The core side drops
       the rest of the result it was transferring and goes on with the next.
       Results finished while the fabric side is in reset are dropped.
   * - both low
     - as both rows above; the block starts empty.

A fabric reset leaves the dropped-packet count and the configuration-error
flag of the core side alone. A count or flag already taken by a DUMPS header is
lost only with the result that carries it.

After a core reset the source may still be in the middle of a packet. The
words that remain are parsed as a new packet, whose header is the first of
them. For a source that keeps the rules on dump bits 31:28, on register
addresses and on the words of packets of unknown type, that header has a type
other than 1 and 2 (0 or 15 in the rest of a DUMPS or CONFIG packet). The
packet is then discarded up to its ``s_corr_tlast`` and counted as one dropped
packet.

A source that writes an address of 0x10 or above breaks this rule when a core
reset cuts a CONFIG packet just before such a write. The write is then read as
a header:

- An address from 0x10 to 0x1F gives a CONFIG header, and the writes after it
  take effect.
- An address from 0x20 to 0x2F gives a DUMPS header whose tag is the write's
  bits 15:0. The rest of the CONFIG packet loads as dumps, and a result with
  that foreign tag goes out, short when fewer than 1,024 words follow. Its
  dropped-packet count and configuration-error flag are 0, because the reset
  cleared both. A write to 0x25 after the cut is such a case.
- A higher address gives a header of unknown type, which is dropped and
  counted as above.

The text of release 1.1 said that the rest of a cut packet always has type 0
or 15. In both revisions that holds only for the rest of a DUMPS packet, or of
a CONFIG packet from a source that never writes an address of 0x10 or above.

Each reset must be held low for at least three ``clk_fab`` periods (30 ns)
with both clocks running. The specification (section Resets) derives this
figure.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONFIG packet while a candidate is being searched
     - accepted at once; affects only DUMPS headers accepted after it
   * - DUMPS header while the store is busy or the length-error slot is full
     - held with ``s_corr_tready`` low until both are free
   * - unknown packet while a candidate is being searched
     - accepted at once and counted for the next DUMPS header
   * - length error while an earlier candidate is still being searched
     - its result waits in the slot and is sent after that candidate's result
   * - two writes to one register in one CONFIG packet
     - the later write wins
   * - results while ``m_res_tready`` is low
     - held in order; input held as described under Schedule
   * - register write to an address other than 0x01, 0x02 and 0x03
     - ignored, and in revision 1.2 it sets the configuration-error flag,
       which is reported with the next DUMPS packet
   * - core reset in the middle of any packet
     - see Resets
