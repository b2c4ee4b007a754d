Clean clone of e8ad781: the top routed, and three stops of the routed stages
=============================================================================

``make signoff`` ran from a clean clone of commit e8ad781 with an empty
``build/``, at 8 threads. While it ran, a copy of r19's banded route (8
threads for the route, 6 for the later stages) went ahead of it through the
antenna rounds and the routed repair stage, and each stop found there was
fixed on main and pulled into the clone before the clone reached the stage
that the fix changes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Pulled into the clone
   * - 656910a
     - a route that stops on DRT-1231 runs again in a new session
     - after the partition's route stage, before the top's synthesis
   * - 4860eaf
     - comments and the r19 record
     - before the top's placement
   * - 922c640, 7923b52
     - routed-wire repair taken out, a later repair round that stops is dropped
     - during the top's antenna rounds, before the routed repair stage
   * - c5156fe
     - antennas repaired before any further timing repair
     - during the first routed repair round
   * - a369deb
     - the routed timing repair keeps every buffer
     - during the first routed repair round

The partition's stages ran with the scripts of e8ad781, whose route and
repair stages differ from those of a369deb only in the recovery from a stop
that the partition did not meet. The top's make had read its settings before
922c640, so its environment still held ``ECO_ROUTED_WIRE_FACTOR = 2.0``,
which no script of 7923b52 or later reads. The first routed repair round ran
the script of 7923b52, with buffer removal; the later rounds ran that of
a369deb.

Partition
---------

The partition rebuilt to GDS and signed off with the same figures as r17
and r19:

.. code-block:: text

   SIGNOFF PASS rdo_quadrant: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   figures: synth_cells=16531 die_area_um2=5.4182e+05 cell_area_um2=2.5417e+05 power_mw=10.924
            setup_slack_ns=0.42675 hold_slack_ns=0.078543 timed_endpoints=22707

Top to the routed database
--------------------------

The placement anchored the same registers as in r19. The global route,
with the met3 blockages in the SRAMs' pin bands, ended with no overflow,
and the first detailed route converged in 25 passes:

.. code-block:: text

   anchor: 451 flip-flops in gap_1
   anchor: 128 capture registers beside their SRAMs' dout1 pins
   Total          1019042        207670           20.38%             0 /  0 /  0
   detail_route: round 1 starts with 243 antenna nets
   detail_route: round 2 starts with 8 antenna nets
   detail_route: round 3 starts with 1 antenna nets

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Time (s)
   * - Placement
     - +0.639
     - (ideal clocks)
     - 1,244
   * - Clock tree
     - +0.374
     - +0.099
     - 854
   * - Global route, after its repair round
     - +0.046
     - +0.105
     - 365
   * - Detailed route and three antenna rounds, extracted
     - -0.191 (TNS -1.304)
     - +0.061
     - 3,282

The route ended with no antenna left and 107 lines of slew violators in
its report, the worst at ``antenna_buffer34645/A`` (0.71 ns). No route of
this run stopped on DRT-1231.

Stops found on the copy of r19's route
--------------------------------------

The antenna round's DRT-1231 and its recovery are in the record of r19.
The copy's first routed repair round changed 612 nets and took setup from
-0.400 to +0.102 ns. Its second round then stopped in the timing repair, in
the same way with and without the routed-wire repair of r20:

.. code-block:: text

   eco: round 2 repairs 93 nets near or over a limit on wires 2.0 times their estimate
   [INFO RSZ-0038] Inserted 88 buffers in 71 nets.
          0* | ... |   -1.206 | ... | ring_byp_out_data\[0\]$_DFF_PN0_/RESET_B
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

   (without it)
   [INFO RSZ-0038] Inserted 16 buffers in 69 nets.
          0* | ... |   -0.098 | ... | ring_byp_out_data\[0\]$_DFF_PN0_/RESET_B
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

GRT-0703 comes from the incremental global router's join of two nets'
routes when the timing repair removes a buffer between them: it looks for a
route segment that ends at the buffer's pin and finds none. The error ended
the stage and the whole build. Three changes followed:

* The routed timing repair keeps every buffer (``-skip_buffer_removal``).
  On the copy, the round that had stopped repaired setup to +0.146 ns and
  went on to route its 205 changed nets.
* A repair round after the first whose repair stops with an error is
  dropped like one that leaves routing violations, and the stage ends with
  the last kept round.
* A round repairs the antennas that the last route left before any further
  timing repair, so that a dropped timing round cannot leave antennas for
  the finish stage, which fails on them. The copy's first round had left 14.

The routed-wire repair of r20 was taken out of the flow (its record has the
figures).

Routed repair stage
-------------------

The first round rebalanced the register tree with 64 buffers on the
extracted wires, repaired 183 slew pins (41 buffers, 88 resized cells), took
setup from -0.190 to +0.022 ns and hold to +0.100 ns with 58 hold buffers,
and changed 597 nets, 434 of them routed before. Its detailed route then
converged far more slowly than the same round on the copy:

.. list-table::
   :header-rows: 1

   * - Pass
     - Copy of r19 (6 threads)
     - r21 (8 threads)
     - r21 pass time (min)
   * - 0
     - 6,817
     - 12,995
     - 5.9
   * - 2
     - 2,329
     - 5,334
     - 2.5
   * - 4
     - 474
     - 3,177
     - 12.7
   * - 6
     - 131
     - 1,998
     - 5.9
   * - 8
     - 69
     - 1,352
     - 19.3
   * - 12
     - 2
     - 268
     -
   * - End
     - 0 after 14 passes, 47 min for the whole round
     - still routing after 13 passes, nearly three hours into the round

Pass 8 used 28 minutes of processor time in 19 minutes at 8 threads, so a
few workers over a crowded area held the pass. The round was run again on
a copy of r21's routed database, with a violation report after each pass.
It changed the same 597 nets and reached the same 12,995 violations. After
the second pass, 6,109 were left (4,982 shorts, 1,122 metal spacings), 90%
of them in the corridor under the middle gap and SRAM 2 (x 1,700 to
2,200 um, y 0 to 200 um), and 1,879 in one 100 x 100 um tile at x 2,100 um,
mostly on met1 (1,472) and met2 (352). The nets there are repair buffers'
nets, the fanout trees of enables and of ``scan_en``, and reader 2's queue.
The routed databases of r21 and of the copy of r19 place the same cells
there: 324 cells at 69.8% of the rows in 2,100 to 2,200 x 40 to 90 um, 133
of them buffers, and 70.0% in 1,800 to 1,900 x 100 to 200 um, against about
20% over the top's free rows. The round's new and moved cells in that
corridor tip it over what the router can clear.

One placement on a copy of r21's floorplan tried a partial placement
blockage at 40% over the corridor from x 1,600 to 2,450 um. The stage then
stopped in its placement check, which counts the tap cells under the
blockage as violations:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.

It was not followed further, and the flow is unchanged.

The run was stopped in that route when the working session ended, and
gives no repaired, finished or signed-off top.

What is open
------------

* The first routed repair round's route on this database. The corridor
  under the middle gap and SRAM 2 stands at 70% of its rows before the
  round, and the round's 64 clock, 41 repair and 58 hold buffers and the
  252 cells that its legalization moved (up to 117 um) land in or beside
  it. Its density has to come down at placement, or the round's cells
  have to be kept out of it.
* The remaining routed repair rounds with the buffer kept, the finish
  stage, the top's sign-off, flat timing and the flat clock report, the
  hand-off views, all from one clean-clone run of the current commit.
* On the copy, the kept second round left a slew of 1.01 ns at
  ``direct_data[25]$_DFF_P_/Q`` and 0.69 ns at ``bypass_type[3]``, on the
  chain registers' nets in the middle gap (the round's own extraction).
