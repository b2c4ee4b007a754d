Widened middle gap: the first full build of the mended top
==========================================================

r28 is the first ``make signoff`` of the current RTL (the late-trailer mend of
b5d8d75) on the floorplan whose middle gap is 80 um wider (4d6c7de). It ran
in a clean clone at 9fd15ae with the partition's build of r23 copied in, at
8 threads. The partition's stages stood apart from its routed repair and
finish, and the partition signed off again (SIGNOFF PASS; own scan, four-state
and target checks pass). The top placed, built its tree and routed globally
with no overflow, and its first detailed route then stalled on one violation.
The stall decided a change of the router's pass count (bbb7bae), and the
build was started again from global route with it. That route and its retry
left three shorts at one cell's pins, so neither build reached the routed
repair, and no routed top of the current RTL exists.

Placement, tree and global route
--------------------------------

The figures equal those of the scratch build of the same floorplan in r25.
The flow's own reports give (estimates, on the SRAM's typical-only view):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 13,421 cells, 100,046 um2 without buffers
   * - Placement
     - setup +0.308 ns; middle gap 54.9% of 124,929 um2, write strip 16.6%,
       corridor 22.2%, all free rows 18.8%
   * - Clock tree
     - setup +0.164 ns, hold +0.102 ns; top's registers 4.052 to 4.665 ns,
       SRAM clock pins 4.267 to 4.550 ns, partition flip-flops (view) 4.143 to
       4.472 ns, spread 0.613 ns; 511 clock buffers, 48 hold buffers
   * - Global route
     - no overflow, 1,861,074 um
   * - Repair on the global routes
     - 713 slew misses, 636 cells sized and 108 buffers; setup -0.091 ns
       (-0.028 ns in the repair's own figure), hold -0.037 ns

First detailed route
--------------------

With 64 passes allowed, the first detailed route came down from 15,307
violations as the scratch build had, stood at 3 after pass 28 and at 1 from
pass 43 on:

.. code-block:: text

   pass  0-14: 15307 8106 7680 2616 1571 1316 1160 994 888 525 455 312 224 153 128
   pass 15-29: 96 95 95 78 74 66 23 23 23 23 23 14 14 3 3
   pass 30-59: 3 (to 34), 2 (35 to 42), 1 (43 to 59)

Every third pass from pass 28 on works on the stubborn tiles, and those
passes grew from about 15 minutes to over 25 minutes each (pass 60 was at 20%
after 23 minutes). The other passes took seconds. The run was stopped in pass 60.

The flow already ends such stalls itself. After the router's passes,
``flow/route_retry.tcl`` takes up the wires of the nets that the violation
report names and routes them afresh around the finished wires, which cleared
a met5 jog onto a supply strap in r18 and a met4 wire beside an SRAM's
blockage in r19. With 64 passes it was reached only after about 3 more
hours. The top's pass count is now 30 (bbb7bae), so the retry starts on the
3 violations that pass 28 leaves. The antenna rounds and the routed repair
rounds use the same count.

The build from global route
---------------------------

The second build ran in the same clone at bbb7bae. Global route ran again,
since the pass count is one of the route settings in its stamp, and gave the
same result. Its detailed route repeated the first one's counts pass by pass,
but ran at about half the first build's pace on this machine (at one
reading, in pass 12, the router used 2.3 cores of its 8), and ended its 30
passes at 3 violations. The retry did not clear them:

.. code-block:: text

   retry 1: 20 33 61 61 35 35 8 8 8 7 7 5 5 4 4 4 4 3 ... 3   (30 passes)
   retry 2: 15 18 22 22 9 9 9 9 4 4 4 ... 4                    (30 passes)

The three violations are the same after the 30 passes and after the first
retry, all at one spot in the chain corridor below the middle gap's mouth,
and the second retry added a fourth beside them (a met2 short of ``_07077_``
to VPWR at (1819.92, 54.22) um):

.. code-block:: text

   violation type: Short  srcs: net:_07074_ net:_07077_
     bbox = (1822.1450, 55.8150) - (1822.4350, 55.9500) on Layer met1
   violation type: Short  srcs: net:_07074_ net:_07077_
     bbox = (1822.2200, 55.8150) - (1822.3600, 55.9500) on Layer met1
   violation type: Short  srcs: net:_01758_ net:u_merge.words_sent\[3\]
     bbox = (1821.7600, 56.5400) - (1821.9000, 56.6800) on Layer met2
   violation type: Short  srcs: net:VPWR net:_07077_      (second retry only)
     bbox = (1819.9200, 54.2150) - (1820.0600, 54.5850) on Layer met2

The met1 shorts lie over pin A1 of ``_12127_``, an ``o21ai_0`` placed
mirrored (MX) at (1822.06, 54.40) um, directly right of a tap cell. Nets
``_07074_`` and ``_07077_`` are two of its inputs. The cell's A1 and A2 pins
(li1) are 0.19 um apart, so their met1 landing pads must be staggered, and
the likely cause is that the cell's neighbours in its row and the rows above
and below (an ``a21oi_1``, two ``nor2_1`` and a ``nand2_1``, the driver of
``_01758_``) leave the router no other way in. Taking up and rerouting the
nets' wires repeated the same shorts, so the retry cannot clear them. The fix must give the router another access to
that cell: a padded placement or a larger drive of the cell, both to be
judged at the next build. The route stage fails on any violation that the
retry leaves, and the build stopped there:

.. code-block:: text

   [ERROR FLW-0063] detailed routing left 4 violations, see build/revati_rdo/reports/route_drc.rpt

The partition's sign-off and own checks passed in this build as in the
first; every check of the top failed for want of its database.

What is open
------------

- No routed and signed-off top carries b5d8d75. The README's layout figures
  are still those of r23 and r24, on the RTL before it.
- The routed clock balance of f484177 and the slew buffering of 3f22b72 have
  still run only in scratch on r24's database, so the skew of ``clk`` at ss
  stays at r23's 0.801 ns flat and 0.769 ns over the top's registers.
- The shorts at ``_12127_`` stop the top's route stage. The next build needs
  a change that gives that cell's pins another access before it can reach the
  routed repair.
