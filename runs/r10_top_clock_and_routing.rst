Top level, clock tree across the SRAM row and routing
====================================================

Commits ``8a66f1c`` to ``eab1c17`` and after. The partition was rebuilt from
scratch with ``make LEVEL=rdo_quadrant NUM_THREADS=8 finish``, and the top
with ``make LEVEL=revati_rdo NUM_THREADS=8``, each stage from the last
one's database.

Clean rebuild at e4c5a2a
------------------------

``make signoff`` ran once from a clean clone of commit ``e4c5a2a``, before
this record's changes. The partition was rebuilt from scratch and signed off
with the figures of r05 (SIGNOFF PASS). The top stopped in global routing
(GRT-0116, overflow), since that commit did not yet let the global route
leave overflow to the detailed router, so the top's sign-off, flat timing
and IR sum failed for want of a routed top. The scan flush of both levels
and the four-state simulation passed. It has not been run again since.

Partition patches lost in extraction
------------------------------------

The new timing repair stage on the routed database first extracted the
wires in the same session as it wrote its database. The partition's
sign-off then failed:

.. code-block:: text

   FAIL  routing  fail rules/Min_Area/met3: 541 ... _00209_ at 378.477 46.580 um
         note: no wire has a patch: extract_parasitics drops them, so write
         the database and the DEF before it
   FAIL  drc      fail rule/m3.6: 541 of 'm3.6 : min. m3 area : 0.240um2'

The stage now reads the extracted wires of the round before it from SPEF
files, writes its database before it extracts, and copies the routed
database unchanged when nothing misses. The partition's sign-off passes
again with the figures of r05 (setup +0.820 ns, hold +0.080 ns, 27 checks).

Clock nets across the SRAM row
------------------------------

The tree builder took the top's registers above and below the SRAM row as
one tree and branched it back and forth across the row. Nine clock nets
crossed it, from the root net ``clknet_0_clk_regs`` down to the leaf nets.
Placement estimates take such a net straight over the SRAMs, but below met5
a net crosses the row only in a gap or an end block, and the global router
routes the clock after the signals have taken the gaps' tracks. The port's
own net ran 3.3 mm for 0.63 mm of pin spread, through the corridor to the
third gap and back along the write strip, and a ``ring_clk`` branch went up
the die's left edge to the column strip and down a channel (5.1 mm for
0.88 mm). At the global route the setup slack read -6.5 ns.

The clock script now gives the registers above the row a tree of their
own, whose root buffer stands at the top of the middle gap, and builds the
trees with the roots' inputs open, so that the tree builder does not take
the roots for macros. Each clock net that still crosses the row gets a
repeater in the middle of a gap, and the earlier of the two register trees
is delayed at its root until their mean arrivals meet. Only the port nets
of ``clk`` and ``ring_clk`` now cross the row.

.. list-table:: Clock tree at the slow corner, placement wires
   :header-rows: 1

   * - Tree
     - Crossing nets
     - Domain spread (ns)
     - Latest sink (ns)
   * - One register tree (before)
     - 9
     - 0.784
     - 5.52
   * - Upper and lower register trees, balanced
     - 2
     - 0.449
     - 4.57

Strip heights
-------------

With the clock crossing once, the global route still left 488 overflows and
long signal detours. Counting the global-route guides that cross the middle
of the die gave about 430 horizontal nets across the write strip and 520
across the corridor, against about 290 and 440 tracks at 81 and 122 um with
the layer margins. The write strip and the corridor grow to 121.6 and
150.1 um, and the die to 2,998 x 1,485 um.

.. list-table:: Global route after the clock tree
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Clock nets 200 um over their pin spread
     - WNS (ns, estimate)
   * - Strips of 81 and 122 um
     - 488
     - 16
     - -6.48
   * - Strips of 121.6 and 150.1 um
     - 62
     - 5
     - -2.88

The worst paths left at the global route were long nets on chains of
repeaters: the capture enable of the 134 configuration registers, from
``u_config_regs.request_sync``, and the scan enable into the ring's reset.
The top's global route therefore gives the worst tenth of the paths first
claim on the tracks (``-critical_nets_percentage 10``).

Met2 under the spines
---------------------

The gaps kept their rows, so every rail that crossed a spine joined it
through a stack of vias as wide as the spine. Counting the free tracks at
mid-height in the middle gap of the floorplan database gave:

.. list-table:: Vertical tracks across the middle gap
   :header-rows: 1

   * - Rails to spines
     - met2 free of 123
     - met4 free of 61
   * - Via stacks as wide as the spines
     - 71
     - 33
   * - Four columns of vias
     - 107
     - 33

The global route used 70 to 93 vertical tracks in each gap, at its
capacity after the layer margins, and nets between the corridor and the
write strip took detours of up to 3 mm round full gaps, through the
channels and along the column strip. With four via columns a rail
(``SPINE_VIA_COLUMNS``) and the same placement and tree:

.. list-table:: Global route after the clock tree, same placement
   :header-rows: 1

   * - Rails to spines
     - Overflow
     - Wire (um)
     - Nets 500 um over their pin spread
     - WNS (ns, estimate)
     - Run time
   * - Full stacks
     - 64
     - 185,912 (demand)
     - 130
     - -2.13
     - 3 min
   * - Four via columns
     - 0
     - 169,911 (demand)
     - 86
     - -1.86
     - 36 s

Two other trials were rejected. Removing the rows from the gaps and end
blocks, but for four in the middle for the clock repeaters, left the
placer's long-wire repeaters nowhere to go and the placed WNS fell from
-0.055 to -3.35 ns. A lower met2 margin (0.1 for 0.2) took the overflow
from 62 to 39 and the WNS from -2.13 to -1.70 ns but left the detours as
they were.

Fanout trees
------------

The resizer buffers a net of many loads in a chain along its route. The
capture enable of the 134 configuration registers (``request_rise``, which
synthesis split into nets of up to 269 loads) ran through 30 repeaters in
series and missed by 2.9 ns at the global route. Placement now builds the
same placed trees as for the resets on every net of 100 loads or more
spread over 1 mm or more, seven nets in the top. With the via columns as
well the global route has no overflow and reads WNS -1.48 ns. The worst path
is then the chain output: ``accepting`` through the merge's output select
(260 loads) to ``chain_out_data[25]`` at the right end, of which 3.6 ns is
14 repeaters of wire from the middle of the die.

Detailed route and sign-off
---------------------------

The top of commit ``90478a3`` (strips of 121.6 and 150.1 um, the split
register trees, full via stacks under the spines, no fanout trees) was
routed by ``make LEVEL=revati_rdo NUM_THREADS=8``. The first detailed
route ended clean after 14 iterations; three rounds of antenna repair
added 2,062, 576 and 1,929 diodes, and each round's detailed route spent
up to 64 iterations on one or two last violations, so routing took 3 h 20
min. The routed timing repair stage was not run. The finish stage was run
by hand with the flow's own scripts, because the floorplan scripts had
changed since, and its antenna gate (12 nets) was passed over so that
sign-off could measure the rest. Streaming the GDS showed that the reader
takes a relative partition GDS path from the DEF's folder, and the flow
now passes absolute paths.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.9908 ns, chain_bypass$_DFFE_PN0P_/Q to
        u_bin_writer0.bin_count[7]$_DFFE_PN0P_/D; 448 of 6708 endpoints miss
   fail slew/func/ss_100C_1v60: 1454 pins over; worst scan_en_tree0_81_buffer/A 2.485 ns
   fail nets: 12 nets break an antenna rule: net20483 on met4 at
        u_bin_ram1.u_sram/addr0[8] (ratio 5174.93, at most 3308.48) ...
   SIGNOFF FAIL revati_rdo (not signed off): 10 passed; ... open: antenna, slack, electrical

Every other check of the run failed only on rows of ``signoff/pending``
that were written while the top was unrouted, and those rows are removed.
DRC and LVS pass with the partitions and SRAMs as black boxes.

.. list-table:: Routed top, commit 90478a3, slow corner unless named
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, top sign-off / flat timing
     - -1.991 / -1.974 ns
   * - Hold at ff, top sign-off / flat timing
     - +0.104 / +0.089 ns
   * - Flat insertion, ``clk``, ss / ff
     - 5.128 / 1.877 ns
   * - Flat skew, ``clk`` / ``ring_clk``
     - 0.768 / 0.992 ns (limit 0.7)
   * - Static IR drop, top / both levels
     - 1.41% / 1.44% (VPWR)
   * - Hold buffers, top / flat
     - 0.35% / 1.76%
   * - Free-area utilization
     - 18.9%
   * - Scan chains flushed
     - 37 of 37

The skew is set by the SRAM port 1 clock pins, which the flat report has
earliest at 4.36 ns, against the partitions' latest flops. The ``ring_clk``
branch to the right end block runs 3 mm from the left edge.

A second build with the met2 fix and the fanout trees (commit ``6923122``)
was stopped in its second antenna round to leave time for this sign-off
run. Next: route that build, run the timing repair stage, and fix the
antenna repair's last nets at the SRAM side pins and partition ``ts`` pins.
