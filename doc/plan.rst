================
Revati-RDO plan
================

Revati-RDO is the segment readout aggregator of the stitched pixel sensor. One
copy sits in the periphery of each of the twelve segments, between the pixel
matrix and the backbone, and the twelve form a daisy chain toward the readout
end. It is built in sky130hd at 75 MHz as four copies of one hardened quadrant
partition, ``rdo_quadrant``, and a top level, ``revati_rdo``, that holds the
four bin SRAMs, the merge sequencer, the chain pipeline and the configuration
ring. All four partition instances (``u_quadrant0`` to ``u_quadrant3``) are
placed from one database.

This plan gives the structure, clocking, floorplan, power grid, scan and
budgets. What is seen at the ports is specified in *Revati-RDO interface*.
Sizes marked as estimates come from the first synthesis of the partition and
are replaced by the placed figures. Budgets marked as first cut are replaced
by the figures of the placed partition.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Level
     - Unit
     - Function
   * - Partition
     - ``rdo_group_fifo`` (x32)
     - Arrival tag, packing into the newest entry, ``FIFO_DEPTH`` entries in
       clock-gated registers
   * -
     - ``rdo_group_arbiter``
     - Round robin over 32 groups, one entry per cycle, registered hit word
   * - Top
     - ``rdo_timebase``
     - 24-bit timestamp, frame and slot counters, lock to the headers
   * -
     - ``rdo_bin_writer`` (x4)
     - Input register from the partition, eight bin pointers, drop counts,
       SRAM port 0
   * -
     - ``rdo_bin_ram`` (x4)
     - Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
   * -
     - ``rdo_bin_reader`` (x4)
     - SRAM port 1, read register, three-word prefetch queue
   * -
     - ``rdo_merge``
     - Upstream pass, segment header, local words, trailer, slot accounting
   * -
     - ``rdo_chain_io``
     - Input, bypass delay, output and bypass-copy registers
   * -
     - ``rdo_config_ring``
     - Ring stages, ring bypass and holding register on ``ring_clk``
   * -
     - ``rdo_config_regs``
     - Configuration in use and the reload request on ``clk``
   * -
     - ``rdo_reset_sync``, ``rdo_sync``, ``rdo_clock_gate``
     - Wrappers of the reset synchronizers, synchronizers and clock gates

Data flow
=========

A hit enters a quadrant on one of its 32 column-group ports and is tagged with
its arrival time. The group FIFO packs the hits of one 2 x 4 pixel window that
arrive within 8 cycles into its newest entry, so every entry is already a hit
word. The arbiter moves one eligible entry per cycle out of the partition. The
top's bin writer stores the word in the quadrant's SRAM, in the bin of the
frame in which the hit arrived.

Four frames later the frame's slot passes on the chain. The merge forwards the
upstream words with a fixed latency, and in place of the upstream
trailer it sends this segment's segment header, the words of the frame from the
four bins in quadrant order, and the trailer. The readers' prefetch queues let
the merge switch from upstream words to local words, and from one quadrant to
the next, with no gap. A bin closes four cycles before the slot boundary, so
the readout lag of four frames leaves at least 764 cycles between a hit's
acceptance and the close of its bin. That is more than five times the wait
bound given in *Revati-RDO interface*, section Arbitration.

The chain crosses the whole block in one cycle. Upstream words enter a register
in the left end block, pass the merge select at the centre of the corridor, and
leave from a register in the right end block. The select is not the only logic
on that path. A trailer that passes in place of the upstream trailer, when the
segment has no local words for the frame, carries the upstream drop count plus
this segment's drops, so a 16-bit saturating adder sits between the upstream
stage and the output register as well. The two-hop bypass adds two delay
registers in the left end block.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 13.333 ns, ``func``
     - Partitions, bins, merge, chain, configuration in use
   * - ``ring_clk``
     - 100 ns, ``func``
     - Ring stages, ring bypass, holding register. Asynchronous to ``clk``.
   * - both
     - 40 ns, ``shift``
     - Scan shift at 25 MHz

The two clocks meet only in the configuration handshake. The request, the
acknowledge and the ``clk`` domain's reset state cross through ``rdo_sync``. The
134-bit holding register crosses without a synchronizer, because it is stable
while a request is open and the ``clk`` domain reads it only after the
synchronized request has risen. The two clocks are therefore constrained as
asynchronous groups.

The ``clk`` tree is built in two levels. Inside the partition the tree is built
once, with a measured insertion delay B (target 2.5 ns at the slow corner).
At the top, ``clk`` enters at the bottom centre and feeds three trees. The
four partition clock pins are reached through matched branches with latency A
(target 2.3 ns). The top's registers below the SRAM row hang on a tree rooted
at the port, and those above it on a tree whose root stands at the top of the
middle gap. Both register trees and all eight SRAM clock pins are delayed to
A + B (4.8 ns), so every sink of the domain lands within the skew limit of
0.7 ns, with a design target of 0.4 ns. A + B leaves 1.2 ns under the 6.0 ns
insertion limit.

A clock net crosses the SRAM row only in a gap or an end block, on a repeater
in its middle. One tree over both bands branched back and forth across the
row, and the global router, which routes the clock after the signals, sent
such nets round through other gaps and the channels.

The SRAM clock pins are kept off the automatic macro tree and balanced by hand.
Read data appear after the falling edge and are registered at the next rising
edge, so a late SRAM clock eats into that half cycle, and an early one shortens
the partition-to-SRAM write path. A flat report lists the clock arrival at
every flop and SRAM clock pin through both levels.

``ring_clk`` has two small trees of its own from the left edge, one on each
side of the SRAM row. Its latency is not matched to ``clk``.

Every FIFO entry has its own clock gate (``sky130_fd_sc_hd__sdlclkp`` behind
``rdo_clock_gate``), enabled when the entry is written or packed, 128 per
partition at the FIFO depth of 4. Each group's pending-hit and newest-entry
registers and the arbiter's hit word register have a gate of their own, which
gives 193 in all.

Floorplan
=========

The outline's width is set by the SRAM row and its height by the partitions'
area at 50% utilization. The rows from the top edge down are:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Row
     - Height
     - Contents
   * - Column-port strip
     - 21.8 um
     - The top's column-port buffers
   * - Partition row
     - from area, see Main sizes
     - Four partitions in R0, 39.56 um channels and margins at both ends
   * - Write strip
     - 121.6 um
     - The bin writers and the configuration registers, under the
       partitions' output pins
   * - SRAM row
     - 416.5 um
     - Four SRAMs in MX, each centred under its partition. The gaps between
       them hold no cells. End blocks at both ends.
   * - Chain corridor
     - 150.1 um
     - The readers, the merge, the timebase, the chain registers at both
       ends and the clock root at the centre

The strips are wider than the first cut of 15, 15 and 40 um. With a write
strip of 15 to 31 um the bin writers ran it at 50 to 64% utilization, and the
narrow strips routed worse in trial global routes. Every bus of the top meets
at the merge in the middle of the die, and with an 80 um corridor and a 60 um
write strip the middle ran out of horizontal tracks and spilled over the
SRAMs (run record r09). With the clock tree built, about 430 nets cross the
middle of the write strip and 520 the middle of the corridor, at about 3.6
routing tracks per um of height, so the strips are 121.6 and 150.1 um high
(run record r10).
A net can cross the SRAM row below met5 only in a gap, so the gaps are kept
free of cells for those nets.

The SRAMs are mirrored about x so that port 0 faces the write strip and port
1's data pins face the corridor. The chain, bypass and ring input registers and
the bypass delay lie at the left end of the corridor, and the output and
bypass-copy registers at its right end.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - Top
     - ``col_valid``, ``col_ready``, ``col_addr`` above their quadrant (2,048)
   * - Left
     - ``chain_in_*``, ``byp_in_*``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_byp_in_*`` (97), on met3 in about 70 um
   * - Right
     - ``chain_out_*``, ``byp_out_*``, ``ring_out_*``, ``ring_byp_out_*`` (95),
       on met3 in about 70 um
   * - Bottom
     - ``clk`` and ``rst_n`` at the centre, ``scan_en``, ``scan_in``,
       ``scan_out`` (77)
   * - Partition top
     - ``col_valid``, ``col_ready``, ``col_addr`` (512)
   * - Partition bottom
     - All other partition pins (98), ``clk`` at the centre

The partitions route on met1 to met4. The top adds met5, which is the only
layer that it can use over the partitions and SRAMs.

FIFO depth
----------

The FIFO depth is the partition's sizing parameter. It was set by synthesizing
the partition at several depths (``make synth LEVEL=rdo_quadrant
FIFO_DEPTH=N``, delay-driven mapping at the slow corner) and taking the depth
whose cell count comes nearest the partition's estimate of 16,000 cells.

.. list-table:: Partition cells at synthesis
   :header-rows: 1
   :widths: 30 70

   * - ``FIFO_DEPTH``
     - Cells
   * - 4
     - 15,365 (14,643 without buffers)
   * - 5
     - 19,701
   * - 6
     - 22,761
   * - 8
     - about 25,700

Depth 4 is the nearest, and the design uses it. The burst that a quadrant
absorbs follows from it (see *Revati-RDO interface*, section Ready and FIFO
depth).

Main sizes
----------

The sizes below come from the routed partition and the placement of the top
that routes (run records r05 and r10).

.. list-table:: Sizes from the routed partition and the placed top
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Partition cell area, routed
     - 253,900 um2, 1.25 times the area after scan replacement (203,800 um2).
       The clock tree, its balancing and the timing and hold repair add the
       difference.
   * - Partition at 50%
     - 700.1 x 775.2 um. The width is the SRAM pitch, and the core height is
       253,900 / 0.5 / 690.9 = 735 um plus the tap cells' share.
   * - Die width
     - 4 x 700.1 + 3 x 39.56 + 2 x 39.56 = 2,998.3 um
   * - Die height
     - 21.8 + 775.2 + 121.6 + 416.5 + 150.1 = 1,485.1 um
   * - Aspect ratio
     - 2.0 to 1, against the periphery's 3 to 1
   * - SRAM gaps, end blocks
     - 56.6 um, 48.1 um
   * - Channels
     - 39.56 um, under the 40 um limit
   * - Top cells
     - about 189,000 um2 after placement (12,085 cells at synthesis, 11,551
       without the buffers that the floorplan removes)

The outline that the utilization targets give is derived as follows. The
die is at least as tall as a partition and an SRAM stacked (775.2 + 416.5 =
1,191.7 um), so at a width of 2,998 um no strip widths give more than 2.5 to
1. A 3 to 1 outline of this width is 999 um high. With the plan's strips (15,
15 and 40 um) that leaves the partition 512 um, which holds its routed cells
only at 71% utilization. The plan therefore keeps 50% in the partitions and
reports the aspect ratio. With 45% in the top's free area, the 189,000 um2 of
top cells need 420,000 um2 of free area. The die is then 2,170,800 um2 of
partitions, 1,138,200 um2 of SRAMs and 420,000 um2 of free area, 3,729,000
um2 in all, or 2,998 x 1,244 um (2.4 to 1) at the width above.

The outline that routes is taller. Its strips are sized for the buses that
meet at the merge (see Floorplan), so the placed top has 992,000 um2 of free
rows outside the channels and fills 19.0% of them (189,000 um2 of cells,
run record r10). Neither 45% nor 3 to 1 is met, and both are listed as open.

Utilization is checked in each region that holds logic (strips, corridor, end
blocks, gaps) as well as over the whole free area.

Power grid
==========

The partition has met1 rails and met4 straps, with its supply pins on met4.
The top adds met4 straps in the strips, channels, end blocks and every SRAM
gap, which carry the supply up across the SRAM row, and met5 straps across the
whole block. The met5 straps join each partition's met4 pins and each SRAM's
met4 ring. Supply enters from the backbone along the bottom edge.

The 3% static drop per rail is shared as 1% inside the partition and 2% in the
top grid, with 8 mW in each SRAM. The SRAMs' own ring edges alone would cost
about 0.7% of the top's 2% before any logic current, so the gap straps are
sized from the current drawn above the SRAM row. Each gap and end block holds
a pair of 10 um spines. The rails join a spine through four columns of vias
only, so that the met2 tracks under the spines stay free for the nets that
cross the SRAM row.

Scan
====

Every flop is a scan flop except both stages of each reset synchronizer and the
first stage of every other synchronizer. The reset synchronizers' outputs are
forced inactive while ``scan_en`` is high, so shifting never resets the logic.
The clock gates take ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Count
     - Length
   * - Each partition
     - 8
     - about 680 flops, from 5,422 flops at depth 4
   * - Top, ``clk`` domain
     - 4
     - set after synthesis
   * - Top, ``ring_clk`` domain
     - 1
     - about 300 flops

The chains shift at 25 MHz in the ``shift`` mode, in which ``scan_en`` is 1
and both resets are held inactive by case analysis. A scan shift simulation
runs patterns with zeros and ones through every chain at both levels.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``chain_*``, ``byp_*``
     - 6.7 ns input and output delay, ``func``
   * - ``col_*``
     - 4.7 ns, ``func``
   * - ``ring_in_*``, ``ring_out_*``, ``ring_byp_*``
     - 50 ns, ``func``
   * - Partition ``col_*`` (first cut)
     - 5.5 ns input and output delay, 4.7 ns plus the top's buffer and wire
   * - Partition ``hit_*`` (first cut)
     - 2.5 ns output delay, for the top's wire to the write register
   * - Partition ``ts``, ``col_mask``, ``rst_n``
     - 3.0 ns input delay
   * - Latency
     - Upstream word at most 4 cycles from the left edge to the right edge.
       First local word at most 5 cycles after the upstream trailer. The
       design's own figures are in *Revati-RDO interface*, section Frame
       slots.
   * - Chain crossing
     - About 2.9 mm, the merge select and the trailer's count adder in one
       cycle
   * - Clock
     - Insertion 6.0 ns, skew 0.7 ns, uncertainty 0.4 ns setup and 0.05 ns
       hold, 5% OCV, setup at ss 1.60 V 100 C, hold also at ff
   * - Hold buffers
     - Under 8% of standard-cell area, per level and flat
   * - IR drop
     - 1% in the partition, 2% in the top

Port delays are taken against the mean clock arrival. The two latency bounds
keep the chain path and the bin read from being pipelined around a late clock,
and the neighbour segments assume that the port flops see the clock within the
insertion limit.
