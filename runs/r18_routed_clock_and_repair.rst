Top: clock balance and repair on the routed wires
=================================================

r17 left three items open on the top that the routed database decides:
the flat skew of ``clk`` at ss (0.722 ns against 0.7), 103 pins over the
0.5 ns slew limit with one SRAM ``dout1`` at 27.93 fF against 27.56, and a
routed repair round that was dropped on one met5 short. This run reads
each cause on the routed top of r17, tries each fix on a copy of that
database (the ECO stage alone, from ``5_route``), and then rebuilds both
levels in one ``make signoff`` from a clean clone.

Flat skew of clk
----------------

The flat clock report of r17 puts the earliest sinks of ``clk`` in the two
end blocks and the latest flip-flops in quadrants 0 and 1. Grouped by the
four taps of the top's register trunk, on the extracted wires of r17 at ss:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - Tap 0 (left quarter, end block and write strip)
     - 106
     - 4.130
     - 4.176
     - 4.221
   * - Tap 1 (middle gap, left half)
     - 957
     - 4.307
     - 4.520
     - 4.658
   * - Tap 2 (middle gap, right half, and right strips)
     - 739
     - 4.193
     - 4.379
     - 4.500
   * - Tap 3 (right quarter, end block)
     - 90
     - 4.159
     - 4.217
     - 4.276
   * - Partition flip-flops (flat, all four)
     - 21,688
     - 4.403
     -
     - 4.850

The tree stage had balanced all the top's sinks to 4.194 to 4.454 ns on
placement estimates. On the routed wires the dense leaves in the middle gap
came about 0.2 ns later, and the end blocks' taps did not, so the end
blocks led the partitions' latest flip-flops by 0.72 ns. The partitions'
clock pins also came 0.17 ns later than the estimate (2.21 against
2.04 ns for quadrant 0).

The first routed repair round now runs the tree script's early-branch
balance again with the extracted wires (``flow/revati_rdo/eco_clock.tcl``):
each branch whose latest sink lies more than the window (0.25 ns) before
the top's latest sink gets a ``clkbuf_4`` ahead of it, for up to eight
rounds. On the r17 database it added 66 buffers:

.. code-block:: text

   clock_tree: 66 buffers delay early branches of the register tree of clk
   top registers                         4.409    4.523    4.655   1892
   SRAM clock pins                       4.408    4.470    4.568      8
   partition flip-flops (view)           4.233    4.449    4.664      2

Repair without estimates
------------------------

The routed repair round read only the extracted wires. The resizer
estimates each net that it changes, and without an estimate in the
session it takes them for wires of no length:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

On the r17 database its first round (then routed clean, on a different
route) left 109 pins over the slew limit, worst 0.83 ns. Every one of the
worst lies on a net that the round itself had split, a ``buf_6`` at the
driver's end and 650 to 820 um of wire to an antenna buffer, most of it on
met1:

.. code-block:: text

   0.83 antenna_buffer35262/A  drv=buf_6 wire35430 dist=749 met1:673 met2:178 met3:48 met4:100 met5:96
   0.77 antenna_buffer35249/A  drv=buf_6 wire35436 dist=751 met1:221 met2:195 met3:555 met4:57 met5:124

The round now estimates every net from the placement and then reads the
extracted wires over the estimates, so unchanged nets keep their
extraction and changed ones get an estimate. After the clock balance the
new buffers' nets have none, and the repair then refuses to start
(``EST-0104 inconsistent parasitics state``), so the round estimates and
reads the wires again after the balance.

Rounds dropped on met5 shorts
-----------------------------

With estimates, the first round's route ended on three shorts and two
fresh routes of the two nets named gave the same:

.. code-block:: text

   violation type: Short  srcs: net:VGND net:net33513  bbox = (1579.30, 117.83) - (1580.90, 121.03) on Layer met5
   violation type: Short  srcs: net:VGND net:net35414  bbox = (1652.90, 117.83) - (1654.50, 121.03) on Layer met5
   violation type: Short  srcs: net:net33513 net:net35414  bbox = (1652.90, 123.30) - (1654.50, 124.90) on Layer met5

The strap at y = 117.83 to 121.03 um is the VGND met5 strap that runs over
the SRAM row's bottom edge. The global router's guides for the two nets
ran on met4 through SRAM 1's blockage (``net35414``: met4 from y = 27.6 to
144.9 um at x = 1,656 um), because the round routed the changed nets with
two congestion iterations and overflow allowed. The detailed router cannot
use met4 there and jogged the nets on met5 over the strap. With 30
congestion iterations and no overflow the incremental route takes 6 s, and
the same two nets keep to the gaps (``net35414`` on met4 at x = 1,028 um,
in the gap left of SRAM 1). A round that still ends on violations now
routes the nets that they name again, twice at most, before it is dropped.

On the r17 database the first round with these fixes changed 465 nets and
routed clean:

.. code-block:: text

   clock_tree: 66 buffers delay early branches of the register tree of clk
   [INFO RSZ-0034] Found 154 slew violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   eco: round 1 changed 465 nets, 332 of them routed before
   [INFO DRT-0199]   Number of violations = 0.
   eco: round 1, after: setup 0.226 ns, hold 0.087 ns, -0.14 of the worst slew and -0.00 of the worst capacitance limit left

It left 33 pins over the slew limit (worst 0.57 ns) and none over
capacitance, for the later rounds.

The routed top of r17 through the ECO stage of 02f6ebc
------------------------------------------------------

The ECO stage of commit 02f6ebc ran on a copy of the r17 routed database
(``5_route`` and its extraction) with the level's settings, four rounds at
8 threads, each from the last one's database, as the stage's make rule runs
them. Every round routed clean:

.. code-block:: text

   eco: round 1, after: setup 0.226 ns, hold 0.087 ns, -0.14 of the worst slew and -0.00 of the worst capacitance limit left
   eco: round 2, after: setup 0.253 ns, hold 0.101 ns, -0.27 of the worst slew and -0.00 of the worst capacitance limit left
   eco: round 3, after: setup 0.254 ns, hold 0.101 ns, -0.33 of the worst slew and -0.00 of the worst capacitance limit left
   eco: round 4, after: setup 0.254 ns, hold 0.101 ns, -0.33 of the worst slew and -0.00 of the worst capacitance limit left

The first three rounds repaired timing, and their routes left 10, 9 and 9
antenna nets. Round 4, the last, repaired those with 9 diodes and left none
(``ANT-0002 Found 0 net violations``), and so left the slews of round 3.
The finish stage then ran on the result, and after it sign-off's timing and
electrical groups (``signoff run --only timing,electrical``) and the
project's flat timing through both levels, with the partition of r17:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 31 pins over; worst antenna_buffer35261/A 0.667 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_ram2.u_sram/dout1[10] 27.61 fF (at most 27.56)
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.25439 hold_slack_ns=0.10086
   own_flat_timing: PASS flat_skew/clk/slow: 0.451 ns (at most 0.7 ns), earliest 4.404 ns at u_quadrant3/g_group[13].u_fifo.next_entry[18]$_DFF_P_/CLK
   own_flat_timing: PASS setup/func/slow: worst slack 0.269 ns (at least 0), total negative 0.000 ns, at u_bin_writer0.write_bin[2]$_DFF_P_/D
   own_flat_timing: PASS hold/func/fast: worst slack 0.086 ns (at least 0), total negative 0.000 ns, at u_quadrant2/arrival_fine[4]$_DFF_P_/SCD
   own_flat_timing: all 28 items passed

.. list-table::
   :header-rows: 1

   * - Top
     - r17 (make signoff)
     - r17 through the ECO stage of 02f6ebc
   * - Routed repair rounds kept
     - none (round 1 dropped on one short)
     - 4 of 4
   * - Setup at ss, hold at ff (sign-off)
     - +0.065 ns, +0.065 ns
     - +0.254 ns, +0.101 ns
   * - Slew pins over 0.5 ns (worst)
     - 103 (0.644 ns)
     - 31 (0.667 ns)
   * - SRAM ``dout1[10]`` capacitance (limit 27.56 fF)
     - 27.93 fF
     - 27.61 fF
   * - Flat skew of ``clk`` at ss, ff
     - 0.722 ns, 0.270 ns
     - 0.451 ns, 0.168 ns
   * - Flat insertion of ``clk`` at ss
     - 4.850 ns
     - 4.855 ns
   * - Flat setup and hold, ``func``
     - +0.076 ns, +0.084 ns
     - +0.269 ns, +0.086 ns

What is left
------------

The worst slews that remain are on the same kind of net after every round:
a repair buffer at the driver's end and 650 to 800 um of wire to an antenna
buffer, routed at about 1.5 times its Steiner length and mostly on met1
(``antenna_buffer35282/A``: 749 um apart, 791 um of met1 in 1,222 um). The
repair estimates the net at its Steiner length on met1 and met2, so it
takes the new piece for short enough, and each round moves the misses to
the next such net. The capture register of SRAM 2's ``dout1[10]`` stands
75 um left of and 38 um below the pin, with an antenna diode, and 122 um of
wire makes the 27.61 fF. The plan puts the capture registers directly at the
``dout1`` pins, which the placement does not yet hold them to.

One fix for those slews was tried on a second copy of the r17 database and
not taken. The repair estimated the changed nets at 1.5 times their Steiner
length (the signal wire resistance and capacitance per um of met1 and met2
raised by that factor), so that it would put its repeaters closer. Its first
round found 167 slew misses, inserted 97 buffers in place of 28, and changed
622 nets in place of 465. The route of those nets reached only its ninth
pass in 75 minutes, still at 620 violations, against a whole round of
35 minutes without the factor, and it was stopped. A cure that changes fewer
nets is needed: the antenna buffers at the far ends of these nets could be
placed where a repeater would stand, or the nets kept off met1.

``make signoff`` from a clean clone was started at commits 3faf3bb and
02f6ebc and stopped both times to take in the next fix; the first had
signed off the partition again (SIGNOFF PASS, 27 checks, setup +0.427 ns,
hold +0.079 ns). With four routed repair rounds the top's build takes about
an hour more than in r17, so the run from a clean clone with these changes,
the hand-off views from it and ``signoff run --release`` are left for the
next run. The copy's figures above are not those of a clean-clone run, and
the copy's drc, lvs, routing, antenna and IR checks were not run.

Capture registers at the dout1 pins
-----------------------------------

The placement stage's anchor script now also puts each reader's capture
register, the flip-flop whose D input an SRAM's ``dout1`` pin drives, beside
that pin, 8 um outside the SRAM's edge, before the rest of the logic is
placed again around the anchored registers. The placement stage alone ran
with it on a copy of the floorplan of r17 (6 threads, 1,522 s):

.. code-block:: text

   anchor: 451 flip-flops in gap_1
   anchor: 128 capture registers beside their SRAMs' dout1 pins

.. list-table::
   :header-rows: 1

   * - Placed top
     - r17
     - with the capture anchor
   * - ``dout1`` nets that reach their capture register directly
     - 44 of 128
     - 128 of 128
   * - Distance from pin to capture register, median and largest
     - 24.5 um, 114.1 um
     - 13.4 um, 18.9 um
   * - Worst setup slack at placement
     - +0.356 ns
     - +0.639 ns
   * - Middle gap (``gap_1``) and corridor utilization
     - 55.8%, 16.5%
     - 55.8%, 16.0%

In r17 the other 84 ``dout1`` nets were buffered by the placement's repair
on the way to a register farther away. The route and sign-off of this
placement have not been run.
