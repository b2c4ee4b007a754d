=====================
Revati-RDO interface
=====================

Revati-RDO collects the hits of one segment of the stitched pixel sensor, sorts
them into timestamp bins, and merges them into the daisy chain that runs through
the twelve segments to the readout end. This document specifies what you see at
its ports and in its configuration registers, cycle by cycle, so that you can
verify the block from it alone. The units behind the ports are described in
*Revati-RDO plan*, and the connection of twelve segments in *Revati-RDO
integration notes*.

Conventions
===========

Every port belongs to one of two clocks. A value is *on a port in cycle c* when
it is sampled at the rising edge that ends cycle ``c``. Registered outputs change
just after a rising edge and hold for the whole cycle. Bit vectors are little
endian, and ``{a, b}`` is concatenation with ``a`` in the upper bits.

.. list-table:: Clocks and constants
   :header-rows: 1
   :widths: 25 20 55

   * - Name
     - Value
     - Meaning
   * - ``clk``
     - 13.333 ns
     - Main clock (75 MHz). Everything except the configuration ring runs on it.
   * - ``ring_clk``
     - 100 ns
     - Ring clock (10 MHz), asynchronous to ``clk``.
   * - ``FIFO_DEPTH``
     - 4
     - Entries per column-group FIFO, set by the partition's cell count at
       synthesis (see *Revati-RDO plan*, section FIFO depth). It is a
       parameter of the partition, and the top uses its default.
   * - ``READOUT_LAG``
     - 4
     - Frames between a frame's slot in the timebase and its readout on the
       chain. It is a design constant.
   * - Frame slot
     - 256 cycles
     - One frame on the chain.
   * - Bin
     - 64 words
     - Capacity of one timestamp bin of one quadrant.

Ports
=====

Top level
---------

Group ``g`` (0 to 31) of quadrant ``q`` (0 to 3) is column group ``i = 32q + g``.
It uses bit ``i`` of ``col_valid``, ``col_ready`` and the masks, and bits
``col_addr[14i+13:14i]``.

.. list-table:: Ports of ``revati_rdo``
   :header-rows: 1
   :widths: 34 8 8 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``col_valid``
     - in
     - 128
     - ``clk``
     - A hit is offered on the group
   * - ``col_ready``
     - out
     - 128
     - ``clk``
     - The group accepts a hit in this cycle
   * - ``col_addr``
     - in
     - 1792
     - ``clk``
     - Pixel address, 14 bits per group
   * - ``chain_in_valid``, ``chain_in_type``, ``chain_in_data``
     - in
     - 1, 4, 32
     - ``clk``
     - Chain from the left neighbour
   * - ``byp_in_valid``, ``byp_in_type``, ``byp_in_data``
     - in
     - 1, 4, 32
     - ``clk``
     - Chain from the segment two places upstream
   * - ``chain_out_valid``, ``chain_out_type``, ``chain_out_data``
     - out
     - 1, 4, 32
     - ``clk``
     - Chain to the right neighbour
   * - ``byp_out_valid``, ``byp_out_type``, ``byp_out_data``
     - out
     - 1, 4, 32
     - ``clk``
     - Copy of ``chain_out_*`` for the segment two places downstream
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ``ring_clk`` domain, active low
   * - ``ring_in_shift``, ``ring_in_update``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ``ring_clk``
     - Ring from the left neighbour
   * - ``ring_out_shift``, ``ring_out_update``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ``ring_clk``
     - Ring to the right neighbour
   * - ``ring_byp_in_shift``, ``ring_byp_in_update``, ``ring_byp_in_data``,
       ``ring_byp_in_select``
     - in
     - 1, 1, 8, 1
     - ``ring_clk``
     - Ring from the segment two places upstream, and its select
   * - ``ring_byp_out_shift``, ``ring_byp_out_update``,
       ``ring_byp_out_data``, ``ring_byp_out_select``
     - out
     - 1, 1, 8, 1
     - ``ring_clk``
     - Ring copy for the segment two places downstream, and its select
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - shift
     - Scan chains. Bit ``8q + c`` is chain ``c`` of quadrant ``q``, bits 35
       to 32 are the top's ``clk`` chains, and bit 36 is the ring chain.

``ring_clk`` and ``ring_rst_n`` are not forwarded. Every segment takes them from
the periphery line (see *Revati-RDO integration notes*, section Ring clock and
reset).

Partition
---------

Each quadrant is a hardened ``rdo_quadrant`` partition. The top drives its
``ts`` and ``col_mask`` and takes its hit words. Its outputs are registered
except ``col_ready``, which follows ``col_mask`` in the same cycle.

.. list-table:: Ports of ``rdo_quadrant``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, already synchronized by the top
   * - ``col_valid``, ``col_ready``
     - in, out
     - 32, 32
     - Column-group handshake, one bit per group
   * - ``col_addr``
     - in
     - 448
     - Pixel address, group ``g`` at ``[14g+13:14g]``
   * - ``col_mask``
     - in
     - 32
     - A set bit masks the group
   * - ``ts``
     - in
     - 11
     - ``{bin[2:0], fine[7:0]}`` of the top's timebase in the current cycle
   * - ``hit_valid``
     - out
     - 1
     - A hit word is on ``hit_word`` in this cycle
   * - ``hit_word``
     - out
     - 32
     - Hit word (see Hit word). Don't care while ``hit_valid`` is low.
   * - ``hit_bin``
     - out
     - 3
     - Bin of the hit word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains

Column-group ports
==================

A hit on group ``i`` is accepted in a cycle in which ``col_valid[i]`` and
``col_ready[i]`` are both high. ``col_ready`` never depends on ``col_valid`` or
``col_addr`` in the same cycle. The pixel address ``col_addr[14i+13:14i]`` is
``{column[3:0], row[9:0]}`` within the group's 16 columns and 1024 rows.

Hits are tagged and packed by 2 x 4 pixel windows of a column pair.

.. list-table:: Fields derived from a hit
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - Window (11 bits)
     - ``{column[3:1], row[9:2]}``
   * - Hitmap bit
     - ``4*column[0] + row[1:0]``
   * - Tag
     - ``ts[10:0]`` in the acceptance cycle, that is bin ``ts[10:8]`` and fine
       time ``ts[7:0]``

Ready and FIFO depth
--------------------

Each group has a FIFO of ``FIFO_DEPTH`` entries. The top drives
``col_ready[i]`` high when the segment is accepting and either the group's FIFO
holds fewer than ``FIFO_DEPTH`` entries at the start of the cycle or the group
is masked. The entries counted are those opened by hits accepted in earlier
cycles and not yet granted, so an entry granted in cycle ``g`` frees its place
from cycle ``g + 1`` (see Arbitration). The segment is accepting when the
``clk`` domain is out of reset and its timebase is set (see Timebase). A full
FIFO refuses a hit even if the hit would have been packed into its newest
entry.

A quadrant therefore accepts 4 hits in distinct windows on each of its 32
groups in consecutive cycles, 32 x 4 = 128 in all, without lowering
``col_ready``, when its FIFOs start empty.

At the partition's own ports ``col_ready`` has no accepting term. It is the
FIFO and mask condition alone. It is low while the partition's ``rst_n`` is
low and in the first cycle in which ``rst_n`` is high, because the partition
registers its own release. The top's accepting term always covers that cycle.

Masks
-----

A masked group keeps ``col_ready`` high while the segment is accepting, and
discards every hit that it accepts. Discarded hits are not counted anywhere.
Entries that the group queued before it was masked still leave normally. Masks
come from the configuration ring (see Configuration ring).

Packing
-------

A hit accepted in cycle ``t`` is ORed into the group's newest entry when that
entry is still open. The entry is open when its first hit was accepted in cycle
``t0`` with ``t - t0 <= 7``, its window equals the hit's window and its bin
equals the hit's bin. Otherwise the hit opens a new entry. An entry keeps the
fine time of its first hit.

The newest entry is eligible for the arbiter from cycle ``t0 + 8`` on, or from
the first cycle in which the FIFO holds a newer entry, whichever comes first.
Older entries are always eligible. A hit is therefore never packed into an
entry that is leaving.

Arbitration
-----------

In each cycle the partition's round-robin arbiter grants one group whose oldest
entry is eligible. It searches from a pointer that is 0 after reset and moves
to the group after the one granted. The arbiter registers its grant, so the
granted entry is taken into the hit word register in the cycle after the grant
and appears on ``hit_valid``, ``hit_word`` and ``hit_bin`` two cycles after the
grant. The bin writer in the top judges the word one cycle later, three cycles
after the grant (see Bins).

A lone hit accepted in cycle ``t`` becomes eligible when its window closes in
cycle ``t + 8``. With no other eligible entry in its quadrant it is granted in
that cycle, its word is on ``hit_valid`` in cycle ``t + 10``, and the bin writer
judges it in cycle ``t + 11``. A hit is granted at most
``32 * FIFO_DEPTH + 8`` = 136 cycles after it is accepted, and judged at most
139 cycles after.

Hit word
--------

.. list-table:: Hit word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:27
     - Column group within the quadrant (0 to 31)
   * - 26:24
     - Column pair within the group, ``column[3:1]``
   * - 23:16
     - Row quad, ``row[9:2]``
   * - 15:8
     - Fine time of the window's first hit
   * - 7:0
     - Hitmap

The quadrant is given by the chain word type (see Chain words).

Timebase
========

Each segment keeps a 24-bit timestamp ``ts`` that advances by one every cycle.
``ts[7:0]`` is the fine time, ``ts[23:8]`` the frame number (modulo 2^16) and
``ts[10:8]`` the bin. A *slot boundary* is a cycle in which the fine time is 0.
The timebase is *set* in the chain head once its configuration says that it is
the head, and in any other segment from its first frame header on. Reset clears
it.

In the chain head, ``ts`` is 0 in the first cycle after reset and counts from
there. In every other segment the frame headers set ``ts`` (see Frame slots).

Chain words
===========

The chain carries at most one word per cycle, with a valid bit, a 4-bit type and
32 bits of data, and has no back-pressure. While ``chain_out_valid`` is low,
``chain_out_type`` and ``chain_out_data`` are 0, and the same holds for
``byp_out_*``. A full slot carries a word in every cycle, 2.4 Gb/s.

.. list-table:: Word types
   :header-rows: 1
   :widths: 14 22 64

   * - Type
     - Word
     - Data
   * - 0x1
     - Frame header
     - Frame number in ``[15:0]``. The head sends 0 in ``[31:16]``.
   * - 0x2
     - Segment header
     - Segment ID in ``[27:24]``, number of hit words that follow in
       ``[9:0]``, all other bits 0
   * - 0x4 to 0x7
     - Hit word of quadrant 0 to 3
     - Hit word
   * - 0xF
     - Frame trailer
     - Frame number in ``[15:0]``, words dropped by all segments so far in
       ``[31:16]``, saturating at 65535
   * - Others
     - Unknown
     - Passed unchanged

Frame slots
===========

The slot of frame ``F`` at a segment is the 256 cycles in which its ``ts``
frame number is ``F + 4``. In that slot the segment sends, in this order, the
frame header, the upstream segments' words, its own segment header and hit
words of frame ``F``, and the frame trailer.

.. list-table:: Timing on ``chain_out`` in the slot of frame F
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Cycle
   * - Frame header ``F``
     - ``ts = (F+4)*256``, fine time 0
   * - Upstream word
     - 2 cycles after it is on ``chain_in``, or 4 cycles after it is on
       ``byp_in`` in chain bypass
   * - Segment header
     - 2 cycles after the upstream trailer is on ``chain_in``, or 4 cycles
       after it is on ``byp_in`` in chain bypass. Fine time 1 in the head.
   * - Hit words
     - Directly after the segment header, quadrant 0 first, with no gap
   * - Frame trailer
     - Directly after the last hit word, or in place of the segment header
       when no hit word is sent. Never later than fine time 255.

Chain head
----------

The head ignores ``chain_in_*`` and ``byp_in_*``. At every slot boundary it
sends the frame header of frame ``F``, where ``F + 4`` is its frame number.
After a reset it starts when its frame number first reaches 4, so its first
frame is frame 0 and the header leaves when ``ts`` is 1024, provided that the
reload has made it the head by then. The trailer carries only the head's own
drop count.

Other segments
--------------

A segment that is not the head passes every upstream word with the fixed
latency of the table above. Frame headers, upstream segment headers, upstream
hit words and unknown types pass unchanged. In place of the upstream trailer
the segment sends its own local words and trailer. The upstream segment follows
the same rules, so in normal operation its words of frame ``F`` arrive within
this segment's slot of frame ``F``, and nothing arrives between its trailer and
its next frame header.

Every frame header ``F`` that leaves ``chain_out`` in cycle ``x`` sets the
timebase so that ``ts(x) = (F+4)*256``. Before the timebase is set this is the
lock, and nothing is passed before the locking header. Once the timebase is
set, the header is a mismatch when ``ts(x - 1) + 1`` has a frame number other
than ``F + 4``. Only the frame number is compared, so a header that is late
within that frame, as after a change of the chain bypass select, moves the
slot phase and is not a mismatch. A chain head that restarts numbers its
frames from 0 again, so its first header is a mismatch wherever it falls in
the slot, unless frame 0 happens to be the frame due. On a mismatch the
segment also empties all eight bins of every quadrant, counts their words as
dropped, and opens the reload flush window (see Bins).

The trailer's frame number is the upstream trailer's. After its trailer, the
segment waits for the next frame header. A trailer that arrives while no
trailer is awaited passes unchanged. An awaited trailer that arrives after the
slot of its frame has ended passes with no local words and counts that frame's
words. The words of later frames wait for their own headers.

Slot overrun
------------

Let the segment header be due on ``chain_out`` at fine time ``f``. The segment
has ``R = 255 - f`` cycles before the trailer's last possible place. When the
frame has ``n`` hit words, it sends ``m = min(n, R - 1)`` of them after a
segment header that states ``m``. Hit words are cut from the end of the frame,
so quadrant 3's last words go first. When ``m`` is 0, no segment header is
sent. The ``n - m`` words not sent are overrun drops of frame ``F``.

A segment with no hit words for a frame sends no segment header. The head
sends at most 253 hit words in a frame.

Drop count
----------

The trailer's ``[31:16]`` is the upstream trailer's count plus this segment's
drops for the frame, saturating at 65535. The head starts from 0.

.. list-table:: Drops in this segment's trailer
   :header-rows: 1
   :widths: 45 55

   * - Drop
     - Counted in
   * - Words for bin ``F`` dropped because the bin was full
     - Trailer ``F``
   * - Overrun drops of frame ``F``
     - Trailer ``F``
   * - Late words, and words dropped in the reload flush window
     - The first trailer that leaves ``chain_out`` 4 or more cycles after the
       bin writer judged the word. A word judged before a mismatching header
       leaves ``chain_out`` is counted in the first trailer after that header.
   * - Words of bins emptied at a frame header (a mismatch, a skipped frame,
       or a header with no trailer before it), including the full-bin drops of
       an abandoned frame
     - The first trailer after that header
   * - Words of a bin emptied when it opens
     - The first trailer that leaves ``chain_out`` 2 or more cycles after the
       bin opens
   * - Local words not sent because an upstream word arrived
     - The next trailer that the segment sends

Hits refused by ``col_ready``, hits of masked groups, hits lost in a reset and
upstream words lost at a configuration change are not counted. Drops counted
in a segment that is reset before its next trailer are lost.

Bins
====

Each quadrant stores its words in eight bins, and the words of frame ``F`` go
to bin ``F mod 8``. A word with bin ``b`` is judged in the bin writer in cycle
``w``, three cycles after its grant (see Arbitration), against the frame number
``N`` of ``ts(w) + 4``. The bins therefore open and close at fine time 252,
four cycles before the slot boundary. A late header that moves the slot phase
back within a frame does not move ``N`` back. ``N`` keeps its value until the
frame number of ``ts`` changes, so every bin opens and closes once.

.. list-table:: Bin writer
   :header-rows: 1
   :widths: 40 60

   * - Condition in cycle ``w``
     - Outcome
   * - ``(N - b) mod 8 < 4`` and the bin is not full
     - Written as the bin's next word
   * - ``(N - b) mod 8 < 4`` and the bin is full
     - Dropped and counted as a full-bin drop of the bin's frame
   * - ``(N - b) mod 8 >= 4``
     - Dropped and counted as a late word
   * - Inside the reload flush window
     - Dropped and counted, whatever the bin

A bin is therefore open for the frame that it was opened for and the following
three frames. The bin of frame ``F`` opens at fine time 252 of frame ``F - 1``
and closes at fine time 252 of frame ``F + 3``. A word of frame ``F`` is
written only if it is judged before that close, and is a late word otherwise.
The wait bound of Arbitration is far shorter than three frames, so no word is
late while the timebase runs on. In a segment that is not the head, the close
comes four cycles before the frame header ``F`` is due on ``chain_out``. That
header starts the bin's readout. Its words leave in the order in which they
were written, in the local words of frame ``F``. After the trailer ``F`` the
bin is emptied for frame ``F + 8``.

If a bin still holds words when it opens, because no header read its frame,
it is emptied and its words are counted. At a frame header ``F``, the bins of
frames ``F - 3`` to ``F - 1`` are emptied and the words that they still hold
are counted, so a skipped frame is never read under a later number. The open
bins are kept, so a late header loses no words.

Reload flush window
-------------------

After a timebase reload on a mismatch, words still queued in the partitions
carry bins of the old numbering. The bin writers therefore drop and count every
word judged in the ``32 * FIFO_DEPTH + 16`` = 144 cycles that follow the
reload, that is from the cycle ``x`` in which the mismatching header leaves
``chain_out`` through ``x + 143``. The window is longer than the wait bound of
Arbitration, so no word of the old numbering is written. ``col_ready`` is not
affected.

Chain bypass
============

When the configuration bit ``chain_bypass`` is set, the segment takes its
upstream stream from ``byp_in_*`` and delays it by one hop (see Frame slots).
``chain_in_*`` is then ignored, and without ``chain_bypass`` ``byp_in_*`` is
ignored. The frame slots at the chain end do not move, because the segment two
places upstream sends its header two hops before this one.

``byp_out_*`` is a separately registered copy of ``chain_out_*``, with the same
values in the same cycle. A dead segment is taken to be powered down, so its
outputs are low.

Configuration ring
==================

The ring is a byte-wide shift chain on ``ring_clk``. Each segment holds 18
byte stages, and the twelve segments act as one shift register of 216 bytes.

Register map
------------

The first byte that you shift in for a segment ends in stage 17. Shift each
segment's bytes in the order of the table, and the segments farthest from the
ring input first.

.. list-table:: Ring stages of one segment
   :header-rows: 1
   :widths: 12 10 18 60

   * - Order
     - Stage
     - Bits
     - Field
   * - 1
     - 17
     - ``[0]``
     - ``chain_head``, this segment is the chain head
   * -
     -
     - ``[1]``
     - ``chain_bypass``, this segment takes its chain from ``byp_in_*``
   * -
     -
     - ``[2]``
     - ``bypass_next``, drives ``ring_byp_out_select`` toward the segment two
       places downstream
   * -
     -
     - ``[7:3]``
     - Reserved, stored and shifted on
   * - 2
     - 16
     - ``[3:0]``
     - ``segment_id``, sent in the segment header
   * -
     -
     - ``[7:4]``
     - Reserved, stored and shifted on
   * - 3 to 18
     - 15 to 0
     - ``[7:0]``
     - Column-group masks. Stage ``15 - j`` bit ``k`` masks group
       ``8j + k`` (0 to 127).

Every field is 0 after power-up, when both resets are asserted together (see
Resets). With all zeros the segment is not the head, has
no chain bypass and no ring bypass toward the next segments, has segment ID 0,
and masks no group.

Shift
-----

In a ring cycle in which the selected shift input is high, stage 0 takes the
selected data byte and every other stage takes the one below it. The selected
inputs are ``ring_in_*`` while ``ring_byp_in_select`` is low and
``ring_byp_in_*`` while it is high. The select acts in the same cycle.

``ring_out_data`` is loaded from stage 17 in every ring cycle, and
``ring_out_shift`` and ``ring_out_update`` are the selected shift and update
inputs one ring cycle later. A byte shifted out of a segment therefore enters
the next segment in the cycle after. ``ring_byp_out_shift``,
``ring_byp_out_update`` and ``ring_byp_out_data`` are a second registered copy
of ``ring_out_*``.

Update and handshake
--------------------

An update (the selected update input high) copies the stages into the holding
register and opens a request toward the ``clk`` domain. The request is a
four-phase request and acknowledge handshake through two-flop synchronizers.
The ``clk`` domain captures the holding register when it sees the request rise,
and applies the captured value only if the request is still high two cycles
after the capture. The holding register does not change while a request is
open. ``ring_byp_out_select`` is the holding register's ``bypass_next``,
registered.

If shift and update are high in the same cycle, the update copies the stages
as they were before that cycle's shift.

.. list-table:: Update outcome
   :header-rows: 1
   :widths: 45 55

   * - State when the update is sampled
     - Outcome
   * - No request open, ``clk`` domain out of reset
     - Holding register loaded, request opened
   * - A request open
     - Ignored, the holding register and the request are unchanged
   * - ``clk`` domain in reset, as seen in the ring domain
     - Holding register loaded, no request. The reload at the end of the
       reset carries it.

A request is closed at most 12 ring cycles after it opens, so leave at least
that long between updates. The reload after a ``clk``-domain reset is a request
too, so also leave at least 18 ring cycles after ``rst_n`` rises before the
next update.

Configuration in use
--------------------

The ``clk`` domain keeps its own copy of ``chain_head``, ``chain_bypass``,
``segment_id`` and the 128 masks. ``bypass_next`` stays in the ring domain.

.. list-table:: When a captured configuration takes effect
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Takes effect
   * - Masks
     - At once, at most 10 ``clk`` cycles after the ring edge at which this
       segment samples the update
   * - ``chain_head``, ``chain_bypass``, ``segment_id``
     - At the next slot boundary while the timebase is set, and at once while
       it is not. The frame header at that boundary still follows the old
       ``chain_head``, and that frame is in flight.

A second configuration captured before the slot boundary replaces the first.
Applying ``chain_bypass`` at once while no timebase is set lets a segment
beside a dead neighbour lock once it is configured, because its slot
boundaries only start with the header that arrives through the bypass.
Frames in flight when ``chain_head``, ``chain_bypass`` or ``segment_id``
changes can be lost, and you should not check them.

Ring bypass
-----------

A segment whose ``ring_byp_in_select`` is high takes its ring shift, update and
data from ``ring_byp_in_*``, and so skips the dead segment before it. The
select comes from ``bypass_next`` of the live segment two places upstream,
which is reachable over the ring. ``ring_byp_in_select`` selects only the ring.
The chain bypass is the segment's own ``chain_bypass`` bit, so a ring reset
cannot remove it. *Revati-RDO integration notes*, section Dead neighbour, gives
the procedure.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. If ``rst_n`` is sampled high at the
end of cycle ``c``, the ``clk`` domain is out of reset from cycle ``c + 2``,
which is the first cycle after the reset. The same holds for ``ring_rst_n``
in ring cycles. While ``scan_en`` is high both resets are held inactive inside
the block.

The configuration in use is cleared only while both domains are in reset
together, so at power-up hold both resets low for at least two cycles of each
running clock. A ``rst_n`` alone keeps it, so it is in force from the first
cycle after that reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_n``
     - FIFOs, bins, merge and timebase are cleared, and the configuration in
       use is kept. ``col_ready``, ``chain_out_valid`` and ``byp_out_valid``
       are low. Upstream words are lost. The ring keeps shifting and
       forwarding.
     - The holding register is reloaded, unless a ``ring_rst_n`` has cleared
       it and no update has loaded it since. A segment that is not the head
       passes nothing before the next frame header and locks on it. The head
       restarts ``ts`` at 0.
   * - ``ring_rst_n``
     - Stages and holding register are cleared, an open request is abandoned,
       and every ``ring_out_*`` and ``ring_byp_out_*`` is low.
     - No request is sent. The configuration in use is unchanged, and chain
       traffic is not disturbed.

The shortest ``rst_n`` reset is one that is sampled low at a single rising
edge of ``clk``. It keeps the ``clk`` domain in reset for at least two cycles,
and it gives the reload like a longer one, because the ring domain catches the
``clk`` domain's reset asynchronously before it synchronizes it, however short
the reset is against ``ring_clk``. The reload needs ``ring_clk`` running. It
changes the configuration in use only where an update was sampled during the
reset or a request was open when the reset began.

.. list-table:: Access in the first cycle after a reset
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Access
     - Outcome
   * - ``rst_n``
     - Hit on ``col_valid``
     - Not accepted. ``col_ready`` stays low until the timebase is set.
   * - ``rst_n``
     - Word on ``chain_in`` (or ``byp_in`` in chain bypass, which the reset
       keeps)
     - Taken. A frame header locks the timebase and leaves with the fixed
       latency of Frame slots. Any other word is discarded. Words one cycle
       earlier are lost.
   * - ``ring_rst_n``
     - Shift
     - Taken, stage 0 holds the byte.
   * - ``ring_rst_n``
     - Update
     - Taken, a request opens if the ``clk`` domain is out of reset.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hits on several groups in one cycle
     - All accepted. Each group has its own FIFO, and the arbiter sets the
       order.
   * - A hit for the newest entry in the cycle the arbiter pops
     - Cannot occur. The newest entry is offered only after its window has
       closed or a newer entry has opened.
   * - Bin write and bin read
     - A bin is read only at addresses written in earlier cycles, so the two
       ports never meet on one address. A word written in the last open cycle
       of its bin is delivered like any other.
   * - Four quadrants writing in one cycle
     - Order free. Each quadrant has its own SRAM.
   * - Word for a full or closed bin
     - Dropped and counted (see Bins).
   * - Header with no trailer before it
     - The open frame ends with no local words and no trailer. Its bin is
       emptied and counted. The header is handled as any header.
   * - Upstream word while this segment sends its local words or trailer
     - The upstream word keeps its fixed latency. The local words not yet
       sent and the trailer are not sent, and those words are counted.
   * - Timebase reload with words still queued
     - They are dropped and counted in the reload flush window.
   * - Update while a request is open
     - Ignored.
   * - Shift and update in one cycle
     - The update copies the stages before the shift.
   * - ``rst_n`` during a packing window, a burst, a full or closed bin,
       a frame awaiting its trailer or the reload flush window
     - All ``clk``-domain state but the configuration in use is cleared.
       Queued hits and counted drops are lost and are not reported.
   * - ``rst_n`` during a handshake
     - The request is closed, the holding register is kept, and the reload
       after the reset applies it.
   * - Update during a ``clk``-domain reset
     - The holding register takes it, and the reload applies the last one.
   * - ``ring_rst_n`` during a handshake
     - The request is abandoned. The ``clk`` domain applies either the whole
       new configuration or none of it.
   * - ``ring_rst_n`` during ring shifting
     - The shift is lost. Shift and update the ring again.
   * - Drops from several sources in one cycle
     - All counted.
