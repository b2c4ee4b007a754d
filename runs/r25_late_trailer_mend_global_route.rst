Late-trailer mend: the top stops at global route
================================================

This record covers the runs after the RTL mend of commit b5d8d75, which keeps
the counts of every bin closed since a frame started out of a late awaited
trailer (four 13-bit entries and their total in the merge). The mend was to
go through one new ``make signoff`` together with a routed clock balance that
runs again (f484177) and a slew repair that buffers nets at full drive
(3f22b72). No top build of the mended RTL on the floorplan of r23 got past
global route. A middle gap 80 um wider routes globally with no overflow, but
the full build with it did not fit in the session, so every layout figure of
the top in the README is still that of r23 and r24, on the RTL before
b5d8d75.

How the builds were made
------------------------

Each build ran in a clone with an empty ``build/`` into which the partition's
build of r23 was copied. The partition's inputs are unchanged since e4aae85,
so its stages stood, apart from the routed repair and finish stages, which
ran again because ``flow/eco.tcl`` and the Makefile's settings changed; their
database equals r23's byte for byte, and the partition signed off again in the first build
(SIGNOFF PASS, own scan, four-state and target checks pass). All top stages
ran at 8 threads unless noted.

The merge after the mend
------------------------

Synthesized alone, ``rdo_merge`` grew from 2,034 cells (16,762 um2) to 2,475
cells (21,238 um2). The top's synthesis grew from 12,592 to 13,421 cells. The
placement's anchor holds the merge's registers in the middle gap, 536 of them
against 451 in r23, and the gap's region came to 58.7% (56.4% in r23).

Global route
------------

.. list-table:: Global route of the top, 1,018,700 gcell tracks in all
   :header-rows: 1

   * - Build
     - Change
     - Overflow (met4, met3)
     - Wire length (um)
     - Outcome
   * - r23 (RTL before the mend)
     -
     - 102 (51, 46)
     - 1,810,822
     - routed clean
   * - r25a, 3f22b72
     - as committed, density 0.55
     - 589 (385, 107)
     - 2,331,109
     - stopped, GRT-0228
   * - r25b, 034be82
     - placement density 0.50
     - 691 (460, 129)
     - 2,359,503
     - stopped, GRT-0228
   * - r26, scratch
     - density 0.55, the 85 new flip-flops left to the placer
     - 731 (630, 59)
     - 2,387,862
     - stopped by hand
   * - r26, scratch
     - the same placement, the clock tree script of ce9caae
     - 754 (641, 61)
     - 2,396,466
     - stopped by hand

In r25a the repair on the global routes found 849 slew and 6 capacitance
misses, sized 743 cells and added 466 buffers, and then read setup at
-5.473 ns over 866 endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 866 endpoints with setup violations.
          0* | ... |   -5.473 |     -240.1 |    -1175.1 |    866 | byp_out_data\[28\]$_DFF_PN0_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (131, 175) usage=65535 limit=3200
   Error: global_route.tcl, 94 GRT-0228

A scratch global route of the same tree showed the cause of most of that
figure: the clock net below tap 1 (``clknet_0_clk_tap_1``, four loads) was
routed with 1.172 pF, a detour of several millimetres, and its sinks saw the
clock 2.7 ns late (1.698 ns of slew at ``clkbuf_0_clk_tap_1``). In r25b the
repair read -2.613 ns over 107 endpoints, reset recovery into the ring's
stages, and the incremental route stopped with GRT-0228 again.

Where the overflow lies
-----------------------

Of the overflowed gcells that the congestion report lists, nearly all lie in
the chain corridor and over the lower corners of SRAM 1 and SRAM 2 next to
the middle gap, from x = 1,400 to 1,750 um and 1,950 to 2,150 um, below
y = 170 um. Most are vertical overflows on gcells of no vertical capacity
over the SRAMs (246 of the 268 vertical entries in r25a, 160 of 170 in the
last r26 build), crossed by the chain's input port
repeater nets (75 of the names), repair buffers and merge nets, which cut
over the SRAMs' corners into the gap's mouth because the corridor's tracks at
the mouth are full. The input registers, held in the gap, reach down to
y = 62 um in r25a and 76 um in r26, against 111 um in r23.

None of the three changes brought global route back near r23. Neither the
lower density nor freeing the new flip-flops moved the overflow, and the old
clock tree script gave the same, so the tree's new delay buffers are not the
cause. The added merge logic tips the mouth of the middle gap over, where
r15 had found the same limit.

Routed repair and clock balance, tried on r24's database
---------------------------------------------------------

The two routed-repair changes were tried in scratch on the routed top of r24
(RTL before the mend), since no build reached that stage:

- The clock balance on the extracted wires (f484177) added 25 delay buffers
  and left the top's registers at 4.55 to 4.80 ns, the partitions' flip-flops
  at 4.27 to 4.64 ns by their view. Without the wires read again before each
  of its rounds it had added 45 buffers and left the registers at 4.25 to
  5.25 ns. These are figures of the session, before any reroute.
- One sizing round with the new buffering (3f22b72) sized 1 driver up,
  buffered 19 nets and left 15 slew misses of the 73, all on two clock nets
  (the ``ring_clk`` trunk, routed over about 2 mm to a buffer in the middle
  gap, and the root net of tap 2), with setup +0.03 ns and hold +0.10 ns as
  before. A repair of those clock nets on the routed wires did not converge,
  since a net keeps its extracted wire in the session until it is routed
  again, and was dropped.

The control build
-----------------

To tell the mend from the flow, a scratch clone at 034be82 was given the
merge and top RTL of ce9caae back, with the placement density at 0.55, and
built to global route. It matched r23: the anchor held 451 flip-flops in the
middle gap, the gap's region came to 56.4% and the corridor to 21.8%, as in
r23, and global route left 72 overflows (met4 47, met3 24, met2 1) over
1,815,127 um of wire. The flow's changes since r23 (the tree's balance, the
routed repair) are therefore not the cause. The demand on met2 was 51,928
tracks there and 82,633 in the last r26 build, and on met1 91,552 against
106,047: the detours through the full mouth more than double what the added
logic alone needs.

Widening the middle gap
-----------------------

The outer gaps hold little logic (3% of their rows), so the two SRAMs beside
the middle gap were moved 40 um apart, SRAM 1 to x = 1,020.835 um and SRAM 2
to 2,009.795 um, which makes the gaps 185.9, 305.9 and 185.9 um wide. The
plan allows the SRAMs about 40 um off their partitions' ``hit_word`` pins. A
scratch clone at 9b2188e with that change (``MIDDLE_GAP_WIDENING = 80``)
was built to global route and then into detailed routing:

.. list-table:: Middle gap 225.9 um (r25b) and 305.9 um (scratch)
   :header-rows: 1

   * - Figure
     - 225.9 um
     - 305.9 um
   * - Middle gap's rows after placement
     - 55.4% of 91,589 um2
     - 54.9% of 124,929 um2
   * - Write strip, corridor
     - 21.7%, 24.2%
     - 16.6%, 22.2%
   * - Setup after placement (flow's report)
     - -0.086 ns
     - +0.308 ns
   * - Clock tree: top's registers, setup, hold (estimates)
     - 4.275 to 4.796 ns, +0.043, +0.099 ns
     - 4.056 to 4.673 ns, +0.164, +0.102 ns
   * - Global route overflow
     - 691
     - 0
   * - Global route wire length
     - 2,359,503 um
     - 1,861,068 um
   * - After the repair on the global routes
     - stopped, GRT-0228
     - setup -0.098 ns, hold -0.034 ns (estimates), worst slew 3.6 times its
       limit on the scan-enable tree

The first detailed route of the scratch build was still running when this
record was written. Its violation count fell more slowly than r23's, which reached
none in 15 passes, but it kept falling:

.. code-block:: text

   scratch, 305.9 um gap: 15257 8148 8072 2543 1155 920 872 704 644 490 391 276 232 186   (14 passes, 70 min)
   r23, 225.9 um gap:     13343 6520 6256 1391 566 295 164 146 91 54 34 33 9 9 0         (15 passes)

Its later passes took about 6 minutes each. The routed repair, the clock
balance on the extracted wires and the slew buffering did not run on it.

The widening is committed (4d6c7de). The full build with it, and so
the sign-off of the mended RTL, the routed clock balance and the slew
buffering, is the next run.

What is open
------------

- No routed and signed-off top carries b5d8d75. The layout figures in the
  README are those of r23 and r24, on the RTL before it.
- The skew of ``clk`` at ss stays at r23's 0.801 ns flat and 0.769 ns over the
  top's registers until a build runs the routed balance of f484177.
- The 73 slew pins of r24 stay open; the buffering of 3f22b72 has run only in
  scratch.
