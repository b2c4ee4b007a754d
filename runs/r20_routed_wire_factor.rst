Top: repair of routed slews on wires of their routed length
===========================================================

After four routed repair rounds the top of r18 kept 31 pins over the 0.5 ns
slew limit at ss, worst 0.667 ns. The repair judges a net on its Steiner
estimate, and the routes of these nets came out about twice as long, so it
left them as they were or split them with too small a buffer. This run reads those nets on the r18
database and tries changes to the routed repair round on copies of it and
of the r17 route, at 6 threads.

The nets
--------

The nets over the limit lie in and around the middle gap, and fall into two
kinds. The first crosses an SRAM row: the
repair buffer ``wire35506`` (``clkbuf_16``) stands in the gap left of SRAM 1
and the antenna buffer that it drives in the middle gap, at the same height
(y = 190 um), 736 um apart. The estimate runs straight across SRAM 1, and
the route goes down to the corridor and back, 818 um of it on met1 in
1,261 um. The second is short and crowded: ``max_length35517`` (``buf_4``,
inserted by the first try below) drives 270 um to a repair buffer in the
corridor, and the route climbs to met5 and back, 600 um and 146 fF against
about 55 fF estimated.

.. code-block:: text

   net35491 {'met1': 818, 'met2': 156, 'met3': 38, 'met4': 197, 'met5': 52}   driver wire35506 (clkbuf_16), 736 um apart
   net35502 {'met2': 2, 'met3': 64, 'met4': 224, 'met5': 308, 'met1': 5}     driver max_length35517 (buf_4), 146 fF

Tries
-----

1. Split the nets over a limit at 300 um with every other net held
   (``repair_design -max_wire_length 300``). It split 4 long wires and buffered
   9 nets with ``buf_4``, and the routes of the new pieces went round the
   crowded corridor in turn: worst 0.66 ns. Not taken.
2. Repair the nets over a limit first, with every other net held, on wires
   twice as long as their estimate (the signal wire resistance and
   capacitance per um doubled for that repair alone), then run the ordinary
   repair. From the r18 database it inserted 18 buffers in 13 nets, changed
   38 nets and routed clean: 9 pins over the limit, worst 0.52 ns. A second
   such round, on its result, took 2 nets and left 7 pins, worst 0.64 ns, on
   nets that its route had moved.
3. As 2, but with the nets within the repair margin of the slew limit (over
   0.45 ns) listed too. The second round took 44 nets, changed 97 and left
   10 pins, worst 0.555 ns. With the factor at 3 in place of 2 it changed
   138 nets and left 10 pins, worst 0.55 ns, and setup fell from +0.232 to
   +0.051 ns. The factor of 2 with the margin is kept
   (``ECO_ROUTED_WIRE_FACTOR = 2.0``).
4. Try 3 in every round, from the routed top of r17 (``5_route``), as the
   stage runs. The first round listed 153 nets, and with the ordinary repair
   and the clock balance changed 687 nets in place of 465. Its route stood at
   3,199 violations after four passes and 45 minutes, where the whole round
   had taken 35 minutes without the change, and it was stopped. The repair on
   routed lengths now starts at the second round.

.. list-table::
   :header-rows: 1

   * - Routed top after the round
     - Nets changed
     - Slew pins over 0.5 ns
     - Worst slew (ns)
     - Setup at ss (ns)
   * - r18 (four rounds of 02f6ebc)
     -
     - 31
     - 0.667
     - +0.254
   * - Try 1, split at 300 um
     - 26
     - 26
     - 0.655
     - +0.253
   * - Try 2, first round
     - 38
     - 9
     - 0.52
     - +0.245
   * - Try 2, second round
     - 9
     - 7
     - 0.64
     - +0.237
   * - Try 3, second round, factor 2
     - 97
     - 10
     - 0.555
     - +0.232
   * - Try 3, second round, factor 3
     - 138
     - 10
     - 0.55
     - +0.051

Each try is one round on a copy, read by the round's own report
(``report_check_types`` on the extraction after the route); sign-off's
electrical check was not run on them. Hold stayed at +0.101 ns.

What is left
------------

The repair on routed lengths takes the worst slew from 0.667 ns to about
0.55 ns and the count from 31 to about 10, but each round's route moves a
few neighbouring nets over the limit, most of them the scan links and port
wires of the chain's output registers at the bottom of the middle gap,
whose routes to the corridor under SRAM 2 are crowded. The change has not
run in a ``make signoff`` from a clean clone. One ``clk`` net (``clock_repair_5``, 1,040 um along the corridor
to six ``clkbuf_16``) reads 0.5004 ns at ``sram_clock_7_buffer/A`` after the
last round's antenna diodes; the repair leaves clock nets to the tree script,
which judges them in the first round only.

Taken out again
---------------

The repair was first used in a full sequence of rounds on a copy of r19's
route with the pin-band blockages (the run that r21 records). There its
second round repaired 93 nets on doubled wires and inserted 88 buffers, the
ring reset's recovery paths then stood at -1.206 ns, and the timing repair
stopped:

.. code-block:: text

   eco: round 2 repairs 93 nets near or over a limit on wires 2.0 times their estimate
   [INFO RSZ-0038] Inserted 88 buffers in 71 nets.
          0* | ... |   -1.206 | ... | ring_byp_out_data\[0\]$_DFF_PN0_/RESET_B
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The error ended the whole build, so the repair was removed from the flow
(commit 7923b52), and the routed repair rounds are again those of r18.
