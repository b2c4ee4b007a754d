Top level, a floorplan that routes
==================================

Commits ``6fc1b1f`` to ``e4c5a2a``. Each trial placed the top with ``make place
LEVEL=revati_rdo BUILD_DIR=...`` at 5 to 8 threads and then routed it globally
from the placed database, with FastRoute's 30 congestion iterations and
``-allow_congestion``, in a session of its own. Nothing in these trials was
routed in detail or had a clock tree.

Cause
-----

Two things kept the top from routing. The first was synthesis. ABC builds
buffer trees for every net with many loads without knowing where the loads
will lie, and in the placed top about 270 of its buffer nets ran more than
600 um, up to 2.9 mm, across the die (``_12742_``, a ``clkbuf_1`` at the left
end of the column strip, drove loads 2.5 mm away at the right end). The
top's floorplan now removes those 534 buffers, and repair builds placed
trees after global placement.

The second was the middle of the die. The merge is the hub of the top, and
every bus meets there: the chain's upstream stages from the left end, its
output to the right end, the four readers' prefetch heads and the writers'
counts. In the congestion report the overflow sat in the middle 1,250 um of
the corridor and the write strip, and over the SRAMs and partitions beside
them, where nets spilled once the strips were full:

.. code-block:: text

   corridor        H  overflow  1,177   x  750 to 1,500 um
   SRAM row        V  overflow  4,977   x  750 to 2,000 um (capacity 0 over the SRAMs)
   SRAM row        H  overflow  4,084
   partition row   H  overflow  1,533   (capacity 0 over the partitions)

A net can reach met5 over an SRAM only through a gap, since met1 to met4 are
blocked there, so a full corridor spills up through the gaps and across the
SRAMs. The corridor at 80 um had about 260 horizontal tracks after the
margins, against about 150 chain nets, 130 reader-head nets and the local
wiring of the merge and readers crossing its middle.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Placement
     - HPWL (m)
     - WNS (ns)
     - Overflow
     - Verdict
   * - As in r08, for comparison
     - 1.10
     - -0.173
     - 31,531
     -
   * - Quadrant groups: each writer, reader and its mask registers held
       under its own partition and SRAM, the rest placed around them
     - 1.45
     - -1.342
     - 70,215
     - rejected, the groups' buses to the merge grew longer than the
       crowding they removed
   * - Synthesis buffers removed
     - 0.97
     - -0.061
     - 14,043 (1.88 m)
     - kept
   * - Also every SRAM gap soft-blocked
     - 0.97
     - -0.260
     - 13,648
     - kept, the gaps held 4 to 7% of cells instead of up to 60%
   * - Also a 166 um middle gap, the SRAMs packed in pairs toward the ends
       with 30 um outer gaps and 20 um end blocks
     -
     - -0.122
     - 17,785
     - rejected, the narrow outer passages overflowed with the SRAMs' side
       pins, the spines and the partitions' scan nets, and the crossing at
       1,000 to 1,250 um stayed over SRAM 1
   * - Gaps blocked, margins of 0.3 and 0.25 on met1 and met2 in place of
       0.45 and 0.35
     -
     - -0.260
     - 7,771 (1.83 m)
     - kept
   * - Gaps blocked, corridor 120 um and write strip 80 um, margins as
       before
     -
     - -0.281
     - 1,578 (1.69 m)
     -
   * - Gaps blocked, corridor 120 um and write strip 80 um, margins of 0.3
       and 0.25
     -
     - -0.281
     - 171 (1.61 m)
     - kept

Region adjustments (``set_global_routing_region_adjustment``) that would have
lowered the margins in the gaps alone gave the router 8.4 million met2
resources instead of 97,714 and 15,881 overflows. They were not used.

The quadrant groups also showed that a flattened register takes the name of
the net that it drives: the timebase's ``write_boundary`` and ``closing_bin``
registers are named ``u_bin_writer0.*`` and were first moved into writer 0's
group. The reports' worst paths then led to two RTL changes. The writers now
count without the merge's clear and the merge masks their drop flags, so the
reload from the left end no longer runs through each bin's increment and
back.

Result
------

The floorplan grows from 2,998 x 1,355 um to 2,998 x 1,417 um (2.1 to 1),
and the free area's utilization falls from 30% to 24% at placement. Both
targets were already missed, and both get worse. The routable outline comes
first. Detailed routing is the next step (r10).
