Top: the stalled first route at the mouth of the middle gap
=============================================================

The clean-checkout run of commit ed07ad9 (r14) reached the top's first
detailed route with the partition of r14 and stopped converging there: 369
violations at its lowest after 17 passes, 630 after 20, with the later passes
running on one thread. The same top with the partition of r13 had routed with
no violations. This run finds where the router stalled, removes the cause in
placement and judges the fix at global route.

Where the router stalled
------------------------

The global route of ed07ad9 reported 43 overflows, but only one overflowed
cell in its congestion report, in the column strip. The stalled area was
found from the router's own markers instead: the first route was run again
in scratch from the same ``5_1_grt.odb`` to its fifth pass (8 threads), with
its violations written out.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14097.
   [INFO DRT-0199]   Number of violations = 9017.
   [INFO DRT-0199]   Number of violations = 8449.
   [INFO DRT-0199]   Number of violations = 4149.
   total 1636:  Short met1 754, Short met2 398, Metal Spacing met1 261, Metal Spacing met2 155, other 68

   50 um box (x, y)     violations
   1800, 50             571
   1750, 50             432
   1850, 100            177
   1800, 100             99
   1800, 150             74

Of the 1,636 violations after the fifth pass, 1,003 lie in the 100 x 50 um
box from (1750, 50) to (1850, 100), the bottom of the middle gap and the
chain corridor under it, and nearly all of them are met1 and met2 shorts
between cell pins. That box held 4,858 um2 of cells at global route, 97% of
its area: the readers' prefetch registers (46 flip-flops of reader 0 alone),
the timebase, 45 long-wire repeaters and 19 slew buffers of the repair, and
the roots of the scan-enable and reset trees beside the clock input. The
middle gap as a whole was at 68.4%. The top of r13 had the same box at 95%
and routed, so that placement had been at the edge, and the new partition's
timing views moved it over.

The placer's target density of 0.55 holds only where its overflow
converges. The merge's registers are held in the middle gap, and the logic
between them and the four readers, whose buses enter the gap at its bottom
corners, gathered there.

Trials at placement and global route
------------------------------------

Three changes were tried in scratch from the clean checkout of ed07ad9, each
from the floorplan to global route at 4 threads. A lower target density
(0.45) was stopped early, to leave the machine to the other two.

.. list-table::
   :header-rows: 1

   * - Placement
     - Middle gap
     - Box at its bottom
     - Write strip over SRAM 1's right end
     - Tree stage setup
     - Global route
     - Setup, hold at global route (estimate)
   * - ed07ad9 as built
     - 68.4%
     - 97%
     - 31%
     - +0.891
     - 43 overflows
     - -5.504, -0.044
   * - routability-driven second placement
     - 58.7%
     - 62%
     - 77%
     - +0.398
     - 62 overflows (met4 46, met3 10, met2 6)
     - -1.226, -0.090
   * - one site of padding on each side of every cell
     - 55.9%
     - 70%
     - 65%
     - +0.225
     - 89 overflows (met4 60, met3 21, met2 5, met5 2, met1 1)
     - -0.707, +0.076

The box at the bottom is the one above, and the write-strip box is the
100 x 36 um of strip from x = 1650 um over the right end of SRAM 1, next to
the gap's top. Both changes empty the bottom of the gap, and both push some
of the merge's logic up into the write strip beside the gap's top, where the
remaining overflow lies: met4 cells at y = 490 to 510 um, x = 1,566 to
1,738 um, where the nets from that logic turn down into the gap past SRAM 1's
``din0`` pins. With padding the highest local density is lower (70% against
77%) and the estimated setup and hold are better, so the top now pads every
cell by one site in placement (``PLACE_PAD_SITES = 1``, commit b311e52). The
routability-driven placement is kept as the second choice, and its own first
route is being tried in scratch.

Note that neither change brings global route to zero overflows. The overflow
left is of one or two tracks a cell, in one place, where the first route of
r13 had converged with none.

The clean-checkout run
----------------------

``make`` from a clean clone of commit 2015877 built the partition again at
8 threads (its results equal those of r14), and the top was then built from
the same clone, pulled to commit b311e52, at 8 threads. Its placement equals
the padded trial's region for region, and the first detailed route now
converges:

.. code-block:: text

   5_1_grt    77 overflows (met4 62, met3 8, met2 6, met5 1), setup -0.715 ns, hold +0.069 ns (estimate)
   5_2_route_0  11223 5063 4941 1029 292 92 38 33 30 30 3 3 0       (10.4 min), 274 antenna nets
   5_2_route_1  293 diodes; 2971 467 395 214 152 113 12 0            (4.8 min), 9 antenna nets
   5_2_route_2  9 diodes;   215 39 20 0                              (2.3 min), 0 antenna nets
   5_2_route_3  0 antenna nets, nothing to repair

The antenna buffers and the rounds in their own sessions bring the top to
no antenna nets in three rounds, where r14 had left 45 violations in its
first round when stopped. On the extracted routes the routed top reads, at
the flow's own extraction (not sign-off):

.. code-block:: text

   eco: round 1, before: setup -0.163 ns, hold -0.013 ns, -1.30 of the worst slew and -0.22 of the worst capacitance limit left

The routability-driven trial's own first route (4 threads, scratch) fell as
12093, 5996, 5749, 1613, 557, 292 and 146 over its first seven passes, so it
would most likely have converged as well. It was stopped there.

The first routed repair round stopped at once on its slew repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'antenna_buffer35238/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _08698__tree0_3

``repair_design`` does not skip a net whose loads include a held cell. The
antenna buffers are held so that the timing repairs keep them at their size
and do not remove them, so the routed repair stage now frees them for the
slew and capacitance repair alone and holds them again before the timing
repairs (commit b9d2241).

The routed repair stage
-----------------------

With the antenna buffers free for it, the first round repaired 383 slew and
14 capacitance violations (55 buffers, 269 resized cells), 3 setup and 95
hold endpoints, and unwired 995 routed nets for its incremental route. That
route did not converge. Its later passes ran on one thread, and after all 64
passes 15 violations were left:

.. code-block:: text

   7050 1840 1575 757 597 542 539 539 520 498 489 367 326 254 227 227 225 263 167 148 131 127 127 ... 19 15 15 15
   eco: round 1, after: setup -25.509 ns, hold 0.093 ns, -50.55 of the worst slew and -9.27 of the worst capacitance limit left

The same round run again in scratch to its sixth pass (4 threads) placed
the stalled violations: 539 markers, 478 of them in x = 1,450 to 1,750 um,
y = 100 to 200 um, over the right end of SRAM 1 next to the middle gap,
mostly met5 shorts and spacing violations (274 in all) between the repair's new nets and the merge's
(``u_merge.drop_count[7]``, ``u_merge.trailer_base[3]``) and met3 shorts with
SRAM 1's own met3 (126). After the round, five merge nets carried 0.78 to
0.85 pF (``_15522_``, an ``a21oi_1``, drove 25 ns edges into
``u_merge.trailer_base[15]``): the incremental global route had sent them
round the congested met5 over SRAM 1 by millimetres. The stage was stopped
in its second round, 100 minutes in. The repair stage needs its incremental
route kept to the nets' own regions before it can close the top.

First sign-off of the 2.99 to 1 top
-----------------------------------

To find what else stands between the routed top and sign-off, the routed
database was taken through the finish stage with no repair rounds
(``make LEVEL=revati_rdo finish ECO_ROUNDS=0`` in a copy of the clean
clone, a diagnostic build and not a release) and signed off with
``signoff run signoff/revati_rdo.toml -j 8`` into a folder of its own:

.. code-block:: text

   SIGNOFF FAIL revati_rdo (not signed off): 12 passed; failed: gatesim, equiv, rtl, structure, crossings,
     macros, grid, antenna, power, ir, drc, lvs, parasitics, levels, record; open: slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - rtl, structure, equiv, crossings, gatesim, power, ir
     - the layout netlist does not load (``Cannot add cell `\clk_split_0' because a signal with the same name was already created``)
     - the clock trunk's 17 buffers had their nets' names
   * - parasitics
     - 16 of 20,716 loaded nets with no or partial parasitics (``clk_trunk_1``, ``clk_split_0`` and the other trunk nets)
     - the same names: the SPEF reader took the nets' internal nodes for the buffers' pins
   * - grid
     - 1,184 supply pins on no net (``antenna_buffer35229/VGND`` and others)
     - ``global_connect`` skips a held cell, and the antenna buffers were held before it ran
   * - antenna
     - nothing breaks the rule: the pending row is to be removed
     -
   * - slack
     - setup -0.163 ns at ss, 3 of 6,708 endpoints, from ``u_bin_reader3.queue_level[1]`` to ``byp_out_data[26]``; hold +0.021 ns
     - the select of reader 3's queue (58 loads) was buffered by placement's repair in a chain of 17 buffers in series, 5.6 ns
   * - electrical
     - 527 slew pins at ss (worst 1.148 ns at ``wire33222/A``), 6 capacitance pins (SRAM ``dout1[12]`` of ``u_bin_ram2`` at 33.72 fF against 27.56)
     - no repair round ran on the routed wires
   * - macros
     - the SRAM's and the partition's LEF differ from the ones that the layout was made with in their met4 obstructions
     - the top routes with routing views whose met4 obstructions are routing blockages of the top
   * - lvs
     - 164 places where a wire touches the SRAM's inner met4, 280 at the partition's
     - as for macros, the router kept no spacing from the blockages that stand in for those obstructions (not yet confirmed shape by shape)
   * - drc
     - 276 of m4.2 (met4 spacing 0.3 um), from (2658, 1182) to (3567, 1190) um
     - not yet read; they lie near the partitions' top edge
   * - levels, record
     - no partition run in that folder; recorded figures from r10
     - a diagnostic run outside ``make signoff``
   * - goals
     - die area 4,518,100 um2 against 3,720,000
     - the outline (listed)

Bench, coverage, mutants, design, placement, routing, corners, clocks,
exceptions, constrained and sdc passed. The project's flat timing on the
same databases (``scripts/own_flat_timing.tcl``):

.. code-block:: text

   FAIL setup/func/slow: worst slack -0.163 ns (at least 0), total negative -0.378 ns, at byp_out_data[26]$_DFF_PN0_/D
   PASS hold/func/fast: worst slack 0.079 ns (at least 0), total negative 0.000 ns
   PASS flat_insertion/clk/slow: 4.842 ns (at most 6.0 ns), 23588 flip-flop and SRAM clock pins
   FAIL flat_skew/clk/slow: 1.327 ns (at most 0.7 ns), earliest 3.516 ns at u_bin_ram0.write_data[31]$_DFF_P_/CLK
   FAIL flat_skew/ring_clk/slow: 0.754 ns (at most 0.7 ns), earliest 2.268 ns at u_config_ring.stage_col_mask[63]$_DFFE_PN0P_/CLK
   PASS flat_skew/clk/fast: 0.444 ns (at most 0.7 ns)
   FAIL annotation/revati_rdo/func/slow: 0 loaded nets without parasitics and 16 with only part of them (none allowed)

Its skew figures rest on the 16 trunk nets that were read without their
parasitics, so they are not yet a measurement of the tree. The names and the
supply pins were fixed in commit 1f118d6 (buffers named
``clk_trunk_buffer_N`` and so on, and ``global_connect`` ahead of the hold
on the antenna buffers). On the rebuilt global route no name is shared and
no supply pin is open, against 17 and 1,184 on the database above.

The diagnostic build again, with the fixes
------------------------------------------

The same copy was built again from the tree stage with commit 1f118d6's
clock tree and antenna buffer scripts (``make LEVEL=revati_rdo finish
ECO_ROUNDS=0``). Its tree and global route equal the padded trial's (setup
+0.225 ns at the tree stage, -0.707 ns and hold +0.076 ns at global route),
its first route converged in 10 passes, and three antenna rounds (291 and
10 diodes) left no antenna nets. Signed off again into a folder of its own:

.. code-block:: text

   SIGNOFF FAIL revati_rdo (not signed off): 20 passed; failed: macros, antenna, ir, drc, lvs, levels, record;
     open: slack, electrical, goals
   OPEN  slack   setup/func/ss_100C_1v60: -0.15619 ns, u_bin_reader3.queue_level[1]$_DFF_PN0_/Q to byp_out_data[26]$_DFF_PN0_/D; 6 of 6708 endpoints miss
   OPEN  electrical  slew/func/ss_100C_1v60: 530 pins over; capacitance/func/ss_100C_1v60: 6 pins over, worst u_bin_ram2.u_sram/dout1[12] 36.01 fF (at most 27.56)
   ERROR ir      drop/VPWR: power.sources: ['met4', 895.18, 1.0] lies on no wire of VPWR

Structure, equivalence, crossings, gate-level simulation, power, grid and
parasitics now pass. The IR check's supply points in the sign-off
configuration were those of the previous floorplan, and now are the spine
feet that the power grid stage lists. With them (``signoff run --only ir``):

.. code-block:: text

   PASS  ir   drop/VGND 0.41028 % (at most 2), 7.38 mV at u_bin_ram1.u_sram (1402.38, 296.23)
              drop/VPWR 0.56394 % (at most 2), 10.2 mV at clock_repair_6_buffer (2226.86, 505.92)

Levels failed because that folder holds no run of the partition, and
record because the recorded figures are those of r10. Antenna failed only
on its pending row, which is removed. Flat timing through both levels:

.. code-block:: text

   FAIL setup/func/slow: worst slack -0.155 ns (at least 0), total negative -0.563 ns, at byp_out_data[26]$_DFF_PN0_/D
   PASS hold/func/fast: worst slack 0.056 ns (at least 0)
   PASS flat_insertion/clk/slow: 4.870 ns (at most 6.0 ns), 23588 flip-flop and SRAM clock pins
   FAIL flat_skew/clk/slow: 0.735 ns (at most 0.7 ns), earliest 4.135 ns at u_config_regs.captured_config[115]$_DFFE_PP_/CLK
   FAIL flat_skew/ring_clk/slow: 0.778 ns (at most 0.7 ns), earliest 3.767 ns at hold_config[132]$_DFFE_PN0P_/CLK
   PASS flat_skew/clk/fast: 0.281 ns, flat_skew/ring_clk/fast: 0.290 ns
   PASS every annotation item: no net without its parasitics

The project's targets script on the same database: hold buffers 0.19% of
the top's cell area and 1.76% flat, the outline 2.99 to 1, the channels
39.10 um, the free area 18.8% against 45%, and the middle gap at 59.9%
against the 45% that the script allows any region. Its own clock report
over the top's 1,908 clock pins, with each partition's tree taken at its
latest, reads 1.207 ns of clk skew at ss (earliest
``u_bin_reader3.queue_word0[11]`` at 2.261 ns) and 0.430 ns at ff, where
flat timing of the same build reads 0.735 ns with its earliest pin at
4.135 ns. The two reports are not yet reconciled.

.. list-table::
   :header-rows: 1

   * - Item
     - Diagnostic build, b9d2241
     - Diagnostic build, 1f118d6
   * - Sign-off checks passed
     - 12
     - 20 (21 with ``ir``)
   * - Setup at ss, sign-off
     - -0.163 ns, 3 endpoints
     - -0.156 ns, 6 endpoints
   * - Hold at ff, sign-off
     - +0.021 ns
     - +0.053 ns
   * - Flat clk skew at ss
     - 1.327 ns (16 trunk nets without parasitics)
     - 0.735 ns
   * - Open supply pins
     - 1,184
     - 0

What is left
------------

Three causes stand between this top and sign-off, each found here and
none yet fixed:

- The routed repair stage's incremental route detours nets by millimetres
  round the met5 over SRAM 1 and does not converge.
- The routing views put the blocks' met4 obstructions back as routing
  blockages, and the layout then differs from the blocks' LEFs (macros),
  touches their inner met4 (lvs, 444 places) and breaks met4 spacing near
  the partitions' top edge (drc, 276). These were not read shape by shape.
- The select of reader 3's queue, with 58 loads, is buffered by the
  placement repair as a chain of 17 buffers in series (5.6 ns). The
  placement stage builds fanout trees only for nets of 100 loads or more
  across 1,000 um or more.

The flat skew (0.735 and 0.778 ns at ss) is within 0.08 ns of its limit,
and the middle gap stays above the 45% that the targets script allows a
region.

Fanout trees for the select chain
---------------------------------

The chain on reader 3's select lies in one place: its 58 loads span
298.5 x 35.4 um, so the placement stage's rule for fanout trees (100 loads
across 1,000 um) passed it by. With 48 loads across 250 um, 33 nets get a
tree, and the select's 17 buffers in series become 6 buffers in a tree. The
copy was built again from placement to global route (8 threads):

.. list-table::
   :header-rows: 1

   * - Fanout trees
     - Buffers on the select
     - Tree stage setup
     - Global route
     - Setup, TNS, hold at global route (estimate)
   * - 100 loads, 1,000 um
     - 17, in series
     - +0.225
     - 77 overflows
     - -0.707, -2.94, +0.076
   * - 48 loads, 250 um
     - 6, in a tree
     - +0.135
     - 42 overflows (met3 18, met4 18, met2 4, met5 2)
     - -0.834, -1.77, +0.062

The worst estimated path moves to ``accepting`` through the merge to
``u_merge.local_type[3]``, and the estimate at global route was 0.55 ns
below the routed figure in the padded build above. The top takes the new
rule (``FANOUT_TREE_MIN_LOADS = 48``, ``FANOUT_TREE_MIN_SPAN = 250``). The
same copy then ran ``make LEVEL=revati_rdo route`` on it: the first route
converged in 12 passes (11568, 5199, 4733, 913, 320, 62, 52, 52, 1, 1, 1, 0;
13 minutes), and three antenna rounds (298 and 7 diodes) left no antenna
nets. Its routed repair stage, finish and sign-off were not run.
