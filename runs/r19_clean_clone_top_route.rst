Clean clone of 0dfa835: the partition signs off, the top stops at its route
===========================================================================

``make signoff`` ran from a clean clone of commit 0dfa835 with an empty
``build/``, at 8 threads. It is the first such run with the routed clock
balance and repair of r18 and the capture registers at the ``dout1`` pins.

Partition
---------

The partition rebuilt to GDS and signed off with the same figures as r17:

.. code-block:: text

   SIGNOFF PASS rdo_quadrant: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   figures: synth_cells=16531 die_area_um2=5.4182e+05 cell_area_um2=2.5417e+05 power_mw=10.924
            setup_slack_ns=0.42675 hold_slack_ns=0.078543 timed_endpoints=22707

Top to global route
-------------------

The placement anchored the middle gap's registers and the 128 capture
registers at their SRAMs' ``dout1`` pins, as on the copy in r18:

.. code-block:: text

   anchor: 451 flip-flops in gap_1
   anchor: 128 capture registers beside their SRAMs' dout1 pins

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Time (s)
   * - Placement
     - +0.639
     - (ideal clocks)
     - 1,376
   * - Clock tree
     - +0.374
     - +0.099
     - 657
   * - Global route, after its repair round
     - -0.127 (TNS -0.182)
     - +0.105
     - 177

The global route ended with no overflow, after 22 extra iterations, where
r17's had 34 overflows allowed:

.. code-block:: text

   Total          1019438        207788           20.38%             0 /  0 /  0

First route
-----------

The detailed route ended its 64 passes on one violation and failed the
stage, which ended the top's build:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  net:net34689
           bbox = (1356.1350, 503.8200) - (1356.3900, 503.9800) on Layer met4
   [ERROR FLW-0063] detailed routing left 1 violations, see build/revati_rdo/reports/route_drc.rpt

``net34689`` drives ``din0[31]`` of SRAM 1 from a repair buffer
(``clkdlybuf4s15_2``) in the write strip, 45 um to the left. The pin is a
0.38 um wide met4 rectangle at the SRAM's top edge (x = 1,356.635 to
1,357.015 um, y = 503.44 to 504.5 um), and the SRAM's met4 obstruction beside
it, grown by 0.1 um for the wide-metal spacing (r17), ends at
x = 1,356.135 um. The net's guides run on met3 along the row at the SRAM's
edge and rise to met4 only in the pin's own cell, and the SRAM leaves met3
free in the 1.36 um between that edge and its outer ``vssd1`` ring. The
violation lies inside that band, between the blockage and the net's met4
0.245 um left of the pin, 0.255 um apart where 0.3 um is needed, which is
where the met4 of a via up from the band into the pin would stand. The
routed geometry itself was not read, since the failed stage writes no
database.

Commit 473135d makes the route stage route the nets of its last violations
again from their guides, twice at most, as the routed repair already did.
The same checkout, pulled to 473135d, rebuilt the top from its route (every
earlier stage was unchanged). Both fresh routes of ``net34689`` ended on the
same spot, so the stage failed again and the rest of the run (the routed
repair, the finish, the top's sign-off, the project's own checks and the
hand-off views) was not run:

.. code-block:: text

   detail_route: round 0 left 1 routing violations, 1 nets routed again
   detail_route: round 0 left 2 routing violations, 1 nets routed again
   [ERROR FLW-0063] detailed routing left 2 violations, see build/revati_rdo/reports/route_drc.rpt

Fix
---

The top's grid script now puts a met3 routing blockage over each SRAM's
pin bands, from each pin edge to the outer supply ring (1.36 um, read from
the SRAM's supply pins), so that its pins are reached on met4 from outside.

It was tried on a copy of r19's global route, with the same blockages added
before the detailed route, at 8 threads. The route converged to no violation
in 13 passes and 45 minutes, against one violation after 64 passes and
50 minutes without them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13179.
   [INFO DRT-0199]   Number of violations = 1344.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1464034 um.

.. list-table::
   :header-rows: 1

   * - First detailed route of the r19 top
     - 0dfa835 and 473135d
     - with the met3 blockages in the SRAMs' pin bands
   * - Violations left
     - 1 after 64 passes, then 2 after two fresh routes of the net
     - 0 after 13 passes
   * - Wire length
     - 1,463,917 um
     - 1,464,034 um

Extracted at each corner, that route reads as below, before the antenna
rounds and the routed repair that the stage and the next one would run. Each
of the 128 ``dout1`` nets has one load, its capture register, and the
largest carries 5.8 fF at ss (``report_net``), where sign-off read 27.93 fF on
r17 against the pin's limit of 27.56 fF:

.. code-block:: text

   antennas: 228
   worst slack max -0.177
   worst slack min 0.059

.. list-table::
   :header-rows: 1

   * - Route stage, extracted, flow's own report
     - r17, after three antenna rounds
     - r19's global route with the pin-band blockages (copy), first route only
   * - Setup at ss, hold at ff (ns)
     - +0.065, +0.065
     - -0.177, +0.059
   * - Slew pins over 0.5 ns (worst)
     - 103 (0.64 ns)
     - 88 (0.65 ns, ``antenna_buffer34641/A``)
   * - Largest ``dout1`` load at ss
     - 27.93 fF (sign-off, after the repair stage)
     - 5.8 fF

The first antenna round of the route stage then ran on the copy. It
inserted 256 diodes for the 228 antenna nets, and its detailed route stopped
after a minute on a pin that it could no longer reach:

.. code-block:: text

   [INFO GRT-0015] Inserted 256 diodes.
   [ERROR DRT-1231] Pin hold_config\[15\]$_DFFE_PN0P_/RESET_B does not have access point

The stop repeats at 4 and at 6 threads, and in a new session that reads the
database written after the diode insertion. No diode stands within 5 um of
the flip-flop, the insertion's legalization moved no other cell, and the
pin's net (``ring_rst_sync_n_tree0_3``, 20 pins) received no diode. Pin
access itself finds an access point for every pin (``#stdCellPinNoAp = 0``);
the router loses the pin's access point only when a worker of the first pass
takes up the routed net around it.

Three tries on the same database decided the recovery:

.. list-table::
   :header-rows: 1

   * - Try, 4 threads
     - First pass
     - End
   * - As the stage runs it
     - DRT-1231 at 50%
     - stopped
   * - Wires of ``ring_rst_sync_n_tree0_3`` taken up, new session
     - 2,830 violations
     - 0 violations after 10 passes
   * - Same session, wires taken up after the stop, routed again
     - 4,359 violations
     - 1,585 violations after 6 passes, stopped by hand

The route stage and the routed repair rounds now list the pins of such a
stop, end the session with status 75 and run again, and the new session
takes up those nets' wires before it routes. Run through the stage's own
loop at 6 threads, the round's second session routed clean and wrote its
database.

The global route of that copy was not redone with the blockages in place,
as the grid script now makes it, and the copy went no further than the
detailed route. The routed top, its repair stage and its sign-off are left
for the next ``make signoff`` from a clean clone.
