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

The chain crosses the whole block in one hop of 2 cycles. The input
register, the merge select and the output register all stand in the middle
SRAM gap, and the wires from the left edge to the input register and from the
output register to the right edge, about 1.8 mm each, are timed by the port
budgets of 6.7 ns rather than by the register-to-register cycle. The select is
not the only logic between the two registers. A trailer that passes in place
of the upstream trailer, when the segment has no local words for the frame,
carries the upstream drop count plus this segment's drops, so a 16-bit
saturating adder sits between the upstream stage and the output register as
well. The two-hop bypass adds two delay registers, also in the middle gap. No
register is added on the path, because the hop would then take 3 cycles and
the bypass path 6, against the latency limits of 4 and 5.

The first placements had the output registers at the right edge, pulled by
their ports, so the select drove 1.7 to 2.3 mm to them in one cycle, through
20 to 30 repeaters (run record r12). Anchored in the middle gap, the select's
loads are local, and the same global route went from -5.7 ns to -0.2 ns
estimated (run record r13).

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
once, with a measured insertion delay B (2.2 to 2.7 ns at the slow corner).
At the top, ``clk`` enters at the bottom centre and feeds two trees. The four
partition clock pins are reached through matched branches with latency A
(about 2.0 ns). The top's registers hang on a trunk along the corridor: a
buffer at the die's middle drives two buffers at the middles of the two
halves, and each of those drives two taps at the middles of the four
quarters. Below each tap the tree builder makes a tree for the registers of
its quarter, which lie in that quarter's gap or end block, the strips above
and below it and the corridor. The register tree and all eight SRAM clock
pins are delayed to A + B (about 4.4 ns), so every sink of the domain lands
within the skew limit of 0.7 ns, with a design target of 0.4 ns. A + B leaves
1.6 ns under the 6.0 ns insertion limit.

A clock net crosses the SRAM row only in a gap or an end block, on a repeater
in its middle, since below met5 there is no other way across the row.

The SRAM clock pins are kept off the automatic macro tree and balanced by hand.
Read data appear after the falling edge and are registered at the next rising
edge, so a late SRAM clock eats into that half cycle, and an early one shortens
the partition-to-SRAM write path. A flat report lists the clock arrival at
every flop and SRAM clock pin through both levels.

``ring_clk`` enters on the left edge and runs along the corridor on three
repeaters to the die's middle, where it takes the same trunk and taps as
``clk``. Its insertion delay is not matched to ``clk``, but its own sinks meet
the same skew limit.

Every FIFO entry has its own clock gate (``sky130_fd_sc_hd__sdlclkp`` behind
``rdo_clock_gate``), enabled when the entry is written or packed, 128 per
partition at the FIFO depth of 4. Each group's pending-hit and newest-entry
registers and the arbiter's hit word register have a gate of their own, which
gives 193 in all.

Floorplan
=========

The outline is set by the periphery strip, about three times as long as it is
high. The partitions are made as wide as that ratio allows at 50%
utilization, and the top's logic stands beside the SRAM that it serves. The
rows from the top edge down are:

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
     - 622.9 um
     - Four partitions in R0, 39.10 um channels and margins at both ends
   * - Write strip
     - 80.3 um
     - Each writer's data register along its SRAM's ``din0`` pins, the
       partitions' input and output wiring, repeaters
   * - SRAM row
     - 416.5 um
     - Four SRAMs in MX, the outer two 112.8 um in from their partitions'
       left edges and the inner two 40 um farther out, with the writers,
       readers, merge and chain registers in the gaps and end blocks between
       them
   * - Chain corridor
     - 88.0 um
     - Each reader's capture register at its SRAM's ``dout1`` pins, the
       clock trunk, repeaters

The SRAMs are mirrored about x so that port 0 faces the partition and port
1's data pins face the corridor. Each SRAM sits under its partition with its
``din0`` pins right below the partition's ``hit_word`` pins, bit for bit on
average, so the write data runs straight down the write strip. The same
offset for all four would leave three gaps of 225.9 um. SRAMs 1 and 2 then
move 40 um apart, away from the middle gap, which gives gaps of 185.9, 305.9
and 185.9 um, a left end block of 151.9 um and a right end block of 113.1 um.
The middle gap holds the merge and the chain's registers and is the only
crowded one. At 225.9 um its mouth, where the corridor's buses turn up into
it, overflowed at global route once the merge had grown by 441 cells (run
record r25). The ``din0`` pins of SRAMs 1 and 2 then sit 40 um off their
partitions' ``hit_word`` pins, a short jog in the write strip.

.. list-table:: Regions of the SRAM row
   :header-rows: 1
   :widths: 22 14 64

   * - Region
     - Width
     - Contents
   * - Left end block
     - 151.9 um
     - Ring input registers, repeaters of the chain and bypass inputs
   * - Gap 0
     - 185.9 um
     - Reader 0, writer 1, quadrant 1's masks
   * - Gap 1, the middle
     - 305.9 um
     - The merge and its select, the timebase, the chain and bypass input
       registers, the bypass delay, the chain and bypass output registers
   * - Gap 2
     - 185.9 um
     - Reader 2, writer 3, quadrant 3's masks
   * - Right end block
     - 113.1 um
     - Ring output registers, repeaters of the chain and bypass outputs

Only the middle gap's contents are held in place. After the first global
placement, the flip-flops of the merge, the timebase and the chain's input,
delay and output registers (536 in all) are moved into the middle gap in
their placed order, legalized and fixed, and the rest of the logic is placed
again around them. The other gaps are not fenced, and the per-region
utilization report shows where the cells went. The placer draws the writers
and readers toward the middle of the die, because each of them has paths of
one cycle to the merge (run record r11). Holding their registers in their
regions as well made those paths longer and timing worse (run records r12
and r13), so that needs those interfaces registered first, which is open.
Note that the SRAM's pins are not all on its sides:
``addr0[1:0]`` and ``addr1[8:7]`` are on the ``din0`` edge and ``addr1[1:0]``
and ``clk1`` on the ``dout1`` edge, so each reader drives pins in its gap, the
write strip and the corridor.

The long horizontal nets (chain and bypass words between the end blocks and
the merge, the readers' data to the merge, the ring) run on met5 over the
partition and SRAM rows, between the supply straps, with their repeaters in
the gaps, channels and strips. Below met5 a net crosses the SRAM row only in
a gap or an end block. The channels between the partitions hold no logic
other than repeaters.

The chain, bypass and ring nets between the edges and the middle gap (about
160) are repeated by the placement script rather than by the repair. The
repair spaces repeaters evenly from each net's driver, and since these nets
start and end together, it put every bit's repeater at the same few places
along the corridor, where legalization packed them into the rows under the
SRAMs. The script puts a ``buf_8`` every 280 um along the corridor, which is
about the repair's own spacing on the placement estimate, with each bit at
its own height in the corridor and with its own phase along it, one of eight
fractions of the spacing (run record r22).

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - Top
     - ``col_valid``, ``col_ready``, ``col_addr`` above their partition pins
       (2,048)
   * - Left
     - ``chain_in_*``, ``byp_in_*``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_byp_in_*`` (97), on met3 along the left end block
   * - Right
     - ``chain_out_*``, ``byp_out_*``, ``ring_out_*``, ``ring_byp_out_*`` (95),
       on met3 along the right end block
   * - Bottom
     - ``clk`` and ``rst_n`` at the centre, ``scan_en``, ``scan_in``,
       ``scan_out`` (77)
   * - Partition top
     - ``col_valid``, ``col_ready``, ``col_addr`` (512), spread over the width
   * - Partition bottom
     - ``hit_valid``, ``hit_bin``, ``hit_word`` centred 316 um from the left
       edge, over the SRAM's ``din0`` pins; ``col_mask``, ``ts``, ``scan_en``,
       ``rst_n`` centred 120 um from the left edge, toward the writer's gap;
       ``clk`` at the centre; each scan chain's ends under its eighth of the
       width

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

The partition's routed cell area, 253,900 um2, is 1.25 times its area after
scan replacement (203,800 um2), from the clock tree, its balancing and the
timing and hold repair (run record r05). At 50% utilization, with the tap
cells' share, that is a die of about 541,700 um2 (A).

The outline follows from the rows. With strips of height S in all (column
strip, write strip and corridor, including the two edge rows), the SRAM row
(416.5 um), partitions of width w and channels of c = 39.56 um, a ratio of 3
to 1 needs

  4 w + 5 c = 3 (A / w + 416.5 + S)

The partition was first sized for strips of 108.4 um (21.8, 40.1 and 46.6
um), which gives w = 832 um. Strips of that height did not route: over the
SRAM and partition rows the router has met5 alone and no vertical track, so
every net that turns or joins a strip runs in the strips, and global routing
left 7,196 overflows there (run record r11). With 141 um of write strip and
corridor the detailed router stalled beside the middle gap, and 155 um routed
clearly better (run record r12). The strips were therefore set to S = 190.0
um (21.76, 80.30 and 87.96 um, the corridor rounded up to the SRAMs' 6.9 um
grid), and with c = 39.10 um the equation becomes

  4 w^2 - 1,624 w - 1,625,400 = 0

so w = 872 um. The partition is made 869.86 um wide (a whole number of
sites), and its height follows from its area:

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Partition
     - 869.86 x 622.88 um (541,800 um2), at 50% of its core
   * - Die width
     - 4 x 869.86 + 5 x 39.10 = 3,674.9 um
   * - Die height
     - 21.76 + 622.88 + 80.30 + 416.54 + 87.96 = 1,229.4 um
   * - Aspect ratio
     - 2.99 to 1
   * - Die area
     - 4,518,100 um2
   * - Free area (die less partitions and SRAMs)
     - 4,518,100 - 4 x 541,800 - 4 x 284,500 = 1,212,900 um2, of which
       1,136,000 um2 are rows once the halos are cut
   * - Top cells
     - 197,700 um2 after placement (run record r13)
   * - Free-area utilization
     - 16.3% of the free area, 17.4% of its rows

45% of the free area cannot be met at 3 to 1 with routable strips. The free
area at 3 to 1 is the SRAM row's gaps and end blocks, the channels and the
strips. With no strips at all, the same equation with S = 5.4 um (the edge
rows) gives w = 785 um, a die of 3,336.6 x 1,112.2 um (3,711,000 um2) and
405,900 um2 of free area, in which the top's 190,000 um2 would stand at 47%.
Every um of strip height adds about 3,500 um2 of free area (the die's
width), so near 45% each um of strip costs about 0.4 points of utilization. The 190
um of strips that route bring the utilization down to about 16%, and the die
area to 4,518,100 um2 against the 3,720,000 um2 that 45% would give. Both
are listed as open.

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
a pair of 10 um spines, one partition pitch apart, each under a channel. The
rails join a spine through four columns of vias only, so that the met2 tracks
under the spines stay free for the nets that cross the SRAM row.

The met5 straps are 3.2 um wide, in pairs 54.4 um apart over the partition
and SRAM rows and one pair in each strip. They take about a quarter of the
met5 tracks (pitch 3.4 um), and the rest carry the long horizontal nets.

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
   * - Partition ``ts``
     - 5.0 ns input delay, for up to 1.8 mm of repeated wire from the
       timebase in the middle gap to the outer partitions (4.5 ns at global
       route)
   * - Partition ``col_mask``
     - 3.0 ns input delay
   * - Partition ``rst_n``
     - 7.5 ns input delay, for the reset's buffer tree across the die
       (7.0 ns at global route), which reaches asynchronous pins only
   * - Latency
     - Upstream word at most 4 cycles from the left edge to the right edge.
       First local word at most 5 cycles after the upstream trailer. The
       design's own figures are in *Revati-RDO interface*, section Frame
       slots.
   * - Chain crossing
     - About 1.8 mm of repeated wire from the left edge to the input
       register in the middle gap, within the 6.7 ns input budget, the merge
       select and the trailer's count adder between registers in that gap,
       and about 1.8 mm from the output register to the right edge, within
       the 6.7 ns output budget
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
