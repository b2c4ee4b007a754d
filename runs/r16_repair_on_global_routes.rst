Top: repair on the global routes, and the blocks' met4 at finish
================================================================

The routed repair stage of r15 did not converge. It repaired 383 slew and
14 capacitance misses and put in 95 hold buffers on the routed database,
which rerouted 1,145 nets, and the incremental detailed route then ran on
one thread for 64 passes and stopped at 15 violations with nets detoured
by millimetres. The top had no repair on its global routes at all, so
every miss that the routes brought in over the placement estimates was left
to that stage. This run moves that repair in front of the detailed route.
It also takes up the met4 items of the diagnostic sign-off of r15 and the
ring clock's skew.

The run is a clean clone of commit 003c81f, whose partition was rebuilt by
make and signed off (SIGNOFF PASS, 28 checks, setup +0.427 ns and hold
+0.079 ns, as in r14), with the top pulled forward commit by commit as
below. The top that was signed off was built by make from its floorplan at
commit eab7252 and from its global route on at commit ea0547c.

Repair on the global routes
---------------------------

With ``GRT_REPAIR_ROUNDS = 1`` the top now repairs once on its global
routes, as the partition does. The first try stopped at once:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'antenna_buffer35032/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _08698__tree0_3

The antenna buffers are held (dont_touch) so that timing repair cannot take
them out again, and the slew repair refuses a net with a held load. The
round now frees them around the slew repair and holds them again before the
timing repairs, as the routed repair stage already did (commit b9d2241).

The second try, on the global route of the grown blockages below (28
overflows), repaired in a few minutes. The third, on the global route with
the blockages at their own size (73 overflows), ran the slew repair for 25
minutes on one thread and then stopped with GRT-0232 (routing congestion
too high). A stack trace of the
running tool showed where the time went: every net that the repair changes
is routed again at once (``updateDirtyRoutes``), and through the overflow
left by the first route each of those routes ran the default 50 congestion
iterations. ``global_route -start_incremental`` also resets the congestion
setting, so the incremental routes did not allow the overflow that the
first route had been allowed. The round now opens the incremental route
with two congestion iterations and congestion allowed
(``GRT_REPAIR_CONGESTION_ITERATIONS = 2``), and the whole stage took about
eight minutes.

.. list-table::
   :header-rows: 1

   * - At global route
     - r15 (no repair round)
     - this run
   * - Overflow before the round
     - 77
     - 73
   * - Slew and capacitance misses found by the round
     - (left to the routed stage: 383 and 14 there)
     - 647 and 7
   * - Cells resized, buffers added, hold buffers
     - none
     - 570, 104, 25
   * - Setup, estimated at ss
     - -0.834 ns
     - -0.062 ns (one endpoint, ``u_merge.source[0]``)
   * - Hold, estimated at ff
     - +0.062 ns
     - +0.100 ns
   * - Slew pins over 0.5 ns left
     - not counted
     - 11, at most 0.56 ns

The blocks' met4 at the detailed route
--------------------------------------

The diagnostic sign-off of r15 failed lvs (444 places where a top-level
wire touches a block's inner met4), drc (276 of m4.2 near the partitions'
top edge) and macros (the database's masters lack the met4 obstructions
that their routing views leave out). The first try grew the routing
blockages that stand in for those obstructions by 0.4 um, met4's spacing to
wide metal. Its first detailed route stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 608.
   Viol/Layer        met1   met2   met4
   Metal Spacing        4      2    569
   Short                2      3     28
   [INFO DRT-0199]   Number of violations = 590.    (14th pass)

The grown blockages took in 4,208 of the grid's special shapes (the vias
from met5 onto the SRAMs' rings and the partitions' supply pins), which the
router cannot move, and it was stopped. The blockages are drawn at their
own size again. The finish stage now gives the obstructions back to the
masters from the same files and takes up the blockages, so that the final
database holds the blocks' own LEFs. Whether the wires still touch the
blocks' inner met4 is left to this run's lvs and drc.

Ring clock
----------

The early-branch delay of the register tree, which brought the main
clock's top registers within 0.25 ns of each other at the tree stage, now
runs on each clock's tree. It added 33 buffers on ``ring_clk`` and 37 on
``clk``. At the tree stage the domain of ``clk`` (top registers, SRAM clock
pins and the partitions' flip-flops from their view) spreads over
0.329 ns, 4.169 to 4.498 ns.

Detailed route and the routed repair stage
------------------------------------------

The first detailed route converged in its 14th pass (1,358 s at 8
threads), and three antenna rounds (238 nets, 250 and 8 diodes) left no
antenna nets. Extracted by the flow, the routed top had setup +0.108 ns at
ss, hold +0.095 ns at ff, 97 pins over the 0.5 ns slew limit (worst
``antenna_buffer35246/A``, 0.71 ns) and one SRAM ``dout1`` pin over its
capacitance limit.

The routed repair stage took up those misses in four rounds, all run by
make. Its first round rerouted 333 nets, against 1,145 in r15, and its
incremental detailed route ended after 11 passes with two met5 shorts. Each
round's route ran its later passes on one thread.

.. code-block:: text

   eco: round 1, before: setup 0.108 ns, hold 0.095 ns, -0.41 of the worst slew and -0.19 of the worst capacitance limit left
   eco: round 1 changed 333 nets, 301 of them routed before
   eco: round 1, after: setup 0.112 ns, hold 0.099 ns, -0.68 of the worst slew and -0.19 of the worst capacitance limit left
   eco: round 2 changed 131 nets, 114 of them routed before
   eco: round 2, after: setup 0.039 ns, hold 0.102 ns, -0.55 of the worst slew and -0.19 of the worst capacitance limit left
   eco: round 3 changed 61 nets, 48 of them routed before
   eco: round 3, after: setup 0.022 ns, hold 0.101 ns, -0.60 of the worst slew and -0.19 of the worst capacitance limit left
   eco: round 4 starts with 6 antenna nets
   eco: round 4, after: setup 0.025 ns, hold 0.101 ns, -0.60 of the worst slew and -0.19 of the worst capacitance limit left

.. list-table::
   :header-rows: 1

   * - Round
     - Nets rerouted
     - Passes
     - Violations left
     - Time
   * - 1 (repair)
     - 333
     - 11
     - 2 (met5 shorts)
     - 1,039 s
   * - 2 (repair)
     - 131
     - 6
     - 0
     - 525 s
   * - 3 (repair)
     - 61
     - 9
     - 1
     - 747 s
   * - 4 (antennas, last round)
     - 6 antenna nets
     - 9
     - 1
     - 446 s

The stage converged in time this once, in 46 minutes, but it did not do its
job: the pins over the slew limit fell from 97 to 50, while the worst slew
rose from 0.71 to 0.80 ns, because each reroute of a repaired net went round
the congestion again. Repair after routing therefore stays a last resort at
this top, and the repair on the global routes has to leave the routed
slews under the limit.

Sign-off of the routed top
--------------------------

The top as make built it, routed repair stage included, was signed off in
full in the clone:

.. code-block:: text

   SIGNOFF FAIL revati_rdo (not signed off): 22 passed; failed: macros, routing, slack, record; open: drc, lvs, electrical, goals
   FAIL  slack        fail pending/*: nothing fails under the pending row revati_rdo:slack: remove the row
   figures: ... setup_slack_ns=0.024743 hold_slack_ns=0.10055 ...
   OPEN  drc          rule/m4.2: 540, at (2343.49, 961.18), (3532.13, 881.18), ... (276 in the copy without the routed repair)
   OPEN  electrical   slew/func/ss_100C_1v60: 49 pins over; worst antenna_buffer35313/A 0.8007 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_ram2.u_sram/dout1[21] 32.87 fF (at most 27.56)
   FAIL  routing      rules/Metal_Spacing/met4: 40; rules/Short/met5: 1, VGND and net35491 at 1573.200 119.430 um
                      shorts: 9 shorts: VGND to the obstruction of u_quadrant0 on met4 at 106.950 610.640 um, ...

While the repair stage ran, a copy of the routed database was finished with
no routed repair round (``make LEVEL=revati_rdo finish ECO_ROUNDS=0``), as
the diagnostic build of r15 was, and signed off in full:

.. code-block:: text

   OPEN  electrical   slew/func/ss_100C_1v60: 96 pins over; worst antenna_buffer35246/A 0.7055 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_ram2.u_sram/dout1[21] 32.89 fF (at most 27.56)
   FAIL  slack        nothing fails under the pending row revati_rdo:slack: remove the row
   FAIL  macros       nothing fails under the pending row revati_rdo:macros: remove the row
   FAIL  routing      rules/Metal_Spacing/met4: 39, inst:u_bin_ram0.u_sram and u_bin_ram0.read_data[14] at 470.913 88.565 um, ...
                      shorts: 8 shorts: VGND to the obstruction of u_quadrant0 on met4 at 106.950 610.640 um, ...
   OPEN  lvs          macro/sky130_sram_2kbyte_1rw1r_32x512_8: 164 faults at the macro's edge: a wire touches its inner met4 at (212.51, 497.18), ...
                      macro/rdo_quadrant: 280 faults at the macro's edge: a wire touches its inner met4 at (177.53, 691.56), ...

Setup and hold now pass at the top (the slack row is removed), and macros
passes with the obstructions given back at finish. With the obstructions
back in the database, the routing check sees what the blockages had hidden
from the router: 39 places where the read-data nets of the capture
registers run on met4 closer than 0.3 um to the SRAMs' met4 at their
``dout1`` edge, and 8 where the grid's VGND touches a partition's
obstruction on met4. The router keeps no spacing to a routing blockage, so
the blockages are the cause of the first. The lvs faults are at exactly the
places of r15, on a different placement and route, so they follow fixed
structures (the grid, or the blocks' own edges) rather than signal wires;
they were not yet traced shape by shape.

Flat timing through both levels (``scripts/own_flat_timing.tcl``) on the
same databases:

.. code-block:: text

   PASS setup/func/slow: worst slack 0.117 ns (at least 0), at u_bin_writer0.write_bin[2]$_DFF_PN0_/D
   PASS hold/func/fast: worst slack 0.086 ns (at least 0), at u_quadrant2/arrival_fine[4]$_DFF_P_/SCD
   PASS flat_insertion/clk/slow: 4.804 ns (at most 6.0 ns), 23588 flip-flop and SRAM clock pins
   PASS flat_skew/clk/slow: 0.622 ns (at most 0.7 ns), earliest 4.183 ns at u_config_regs.captured_config[115]$_DFFE_PP_/CLK
   PASS flat_skew/ring_clk/slow: 0.214 ns (at most 0.7 ns), earliest 4.261 ns at hold_config[61]$_DFFE_PN0P_/CLK
   PASS flat_skew/clk/fast: 0.235 ns, flat_skew/ring_clk/fast: 0.092 ns
   PASS setup/shift/slow: worst slack 8.321 ns; hold/shift/slow: 0.299 ns

The clock report of ``scripts/own_targets.tcl`` read 1.207 ns of skew and
3.468 ns of insertion at ss where flat timing read 0.622 and 4.804 ns. Its
clock sessions extracted the routed wires but never read them back as
parasitics, so the timer saw bare wires. They now write the extraction as
SPEF and read it.

Flat timing of the build with the routed repair stage, through both
levels, passes every item at both corners and in both modes: setup
+0.035 ns at ss in ``func`` (``u_bin_writer0.write_bin[2]``), hold +0.086 ns
at ff, ``clk`` skew 0.625 ns at ss and 0.236 ns at ff, ``ring_clk`` skew
0.214 and 0.092 ns, and insertion at most 4.813 ns. The scan shift
simulation flushes every chain of both levels on its netlists.

What is left
------------

- Slew and one SRAM ``dout1`` capacitance (electrical). A trial from this
  run's tree stage repaired on the global routes with half the limit to
  spare (``GRT_REPAIR_MARGIN_PCT = 50``, commit ccca98e). Its slew repair
  was still in its first pass over the nets after 65 minutes, each changed
  net routed again at once, and it was stopped; the setting is taken out
  again, so that make builds this run's flow. The routed slews have to be
  kept under the limit by a cheaper means than a wider margin in that
  round.
- The router keeps no spacing to the routing blockages that stand in for
  the blocks' met4 obstructions (routing, 40 places at the SRAMs' ``dout1``
  edge). The obstructions can be given to the masters before the detailed
  route instead of at finish, but the grid's supply then touches the
  partitions' obstruction in 9 places, which the router cannot move, so the
  grid's vias onto the partitions' supply pins come first.
- lvs and drc at fixed places, the same in r15 and r16, not yet read shape
  by shape.
- No single ``make signoff`` run has reached the top's GDS on this
  floorplan.
