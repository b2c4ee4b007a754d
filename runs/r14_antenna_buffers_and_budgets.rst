Top at 3 to 1: antenna buffers, repair rounds in their own sessions, and the partition's budgets
================================================================================================

The top of r13 routed clean on the 2.99 to 1 floorplan, but its antenna
repair did not converge in make, and the two rounds run in scratch left 29
nets that diodes cannot repair. This run removes those nets at their cause,
runs each repair round in a session of its own, and sets the partition's
``ts`` and ``rst_n`` budgets from the top's arrivals (review row R19).

Antenna buffers
---------------

Every net that the scratch rounds of r13 left ends on a small gate far from
its driver:

.. code-block:: text

   net34694  clkbuf_16 at x = 1,049 um  ->  direct_data[4] D (0.159 um2) at x = 1,785 um, met5
             22 diodes on the net, side-area ratio 11,066 against 7,698 allowed
   net34645  buf_12 at (142, 207)       ->  u_quadrant0/scan_in[5] (0.06 um2) at (606, 579), met3 and met4
   net31857  buf_16 at x = 1,349 um     ->  u_bin_ram0 csb1 (0.06 um2) at x = 840 um, met5

The technology's side-area ratio rises with the diode area on the net, from
400 with none to at most 11,600 with 22.5 um2 of diode (52 diodes). At
2.52 um2 of met5 side wall per micron of length, 700 um into a flip-flop
input gives about 11,000, and into the 0.06 um2 that the partition's abstract
and the SRAM's view give each input pin, 200 um is already out of reach.
Diodes cannot repair these nets, and a larger gate at the end of the wire
can: a ``buf_8`` input (0.7425 um2) at the end of the same 700 um of met5
gives about 2,400, which one diode covers.

The global-route stage now puts a buffer beside every input pin that lies
more than 2,000 um per um2 of gate from its driver (Manhattan distance from
the placed pins), ``buf_8`` up to 1,485 um, larger beyond, and keeps it at
its size through the repairs (``flow/antenna_buffers.tcl``,
``ANTENNA_BUFFER_RATIO``). The limit is where a met3 or met4 run (1.69 um2
of side wall per micron) needs more than four diodes, and every net left by
the scratch rounds of r13 lay beyond 3,000. It finds 284 pins on the top of
r13: the 32 partition ``scan_in`` pins, the 44 partition ``ts`` pins, SRAM
address and select pins, and flip-flop inputs at the ends of the chain's
met5 runs.

.. list-table::
   :header-rows: 1

   * - Build (old partition, 8 threads)
     - Global route
     - First detailed route
     - Antenna nets after it
   * - c301c40 (r13)
     - 0 overflows, +0.647 ns, hold +0.034 ns
     - 0 violations
     - 329
   * - 433431d, with antenna buffers
     - 0 overflows, +0.135 ns, hold -0.012 ns
     - 0 violations
     - 245

The estimated setup slack at global route fell by 0.5 ns on paths that hold
no antenna buffer (``chain_bypass`` through the header compare to bin writer
0), from the changed routes; the routed repair stage takes it up.

Repair rounds in their own sessions
-----------------------------------

The route stage ran its antenna rounds in the session of the first route.
There the first round inserted 268 diodes and began its route at 10,013
violations, and after eight passes and 35 minutes it still had 1,304:

.. code-block:: text

   in the first route's session   10013  5272  4472  3162  2305  1924  1765  1600  1375  1304  (stopped)
   in a session of its own         3301   866   694   506   460   420   328   263   232   131

The second line is the same round in a session of its own (commit ed07ad9,
6 threads, with the partition of r13). Its first route was built again from
the same netlist and came out the same (0 violations, 245 antenna nets, 268
diodes in the round). It was stopped at 45 violations after 14 passes, so
that the clean-checkout run below had the machine to itself. The scratch rounds of r13, also each in a session of its
own, had converged in 11.5 minutes. The route stage now writes
``5_2_route_0.odb`` after the first route, and each round reads the last
one's database in a new session.

The partition's budgets
-----------------------

At global route on the top of r13 the partitions' ``ts`` pins saw data up to
4.16 ns after the mean clock, and 4.5 ns once a buffer stands beside each
pin; their ``rst_n`` pins saw it up to 7.0 ns. The partition had been closed
for 3.0 ns, with 1.47 ns left on its ``ts`` paths into the arbiter's request
registers, so flat timing would have missed by about 0.06 ns. Its input
delays are now 5.0 ns for ``ts`` and 7.5 ns for ``rst_n``, in both modes and
in its sign-off configuration. The rebuilt partition closes for them
(clean checkout, commit ed07ad9):

.. code-block:: text

   5_1_grt    setup +0.355 ns (estimate)
   5_2_route  0 violations, 15 antenna nets, 1 after the first round, 0 after the second
   eco: nothing misses, round 1 not needed
   SIGNOFF PASS rdo_quadrant: 27 passed

The first sign-off of the new budgets failed on ``sdc``, because the shift
mode still gave ``ts`` 3.0 ns against the configuration's 5.0 (commit
831aec5 fixed it).

Antenna rounds in the routed repair stage
-----------------------------------------

The routed repair stage (``flow/eco.tcl``) also repaired antennas in the
session of its own route. A round there now repairs timing, or, once timing
is met or in the last round, only the antennas that the last route left, in
a session of its own (commit ff9f0e4, four rounds at the top). It was tried
in scratch on the routed top of r13 after its two scratch rounds, with the
partition of r13:

.. code-block:: text

   eco: round 1, before: setup 1.046 ns, hold -0.014 ns, -1.25 of the worst slew and -0.12 of the worst capacitance limit left
   eco: round 1 starts with 29 antenna nets
   [INFO GRT-0015] Inserted 832 diodes.
   ...      97  20  19  19  19  19  0
   [INFO ANT-0002] Found 24 net violations.
   eco: round 1, after: setup 1.025 ns, hold -0.016 ns

The round routed clean in about 8 minutes. The 24 nets left are of the kind
that the antenna buffers remove, which that database does not have. Its setup
slack, +1.05 ns at ss on the flow's own extraction (not sign-off), is the
first routed figure of the 2.99 to 1 floorplan, and its hold and slew misses are what the timing rounds
of the stage are for.

The top with the new partition
------------------------------

``make signoff`` from a clean checkout of commit ed07ad9 built the top from
the new partition's views. Its placement and tree met setup (+0.891 ns at
the tree stage, clock spread 0.470 ns over the top's registers), but global
route ended with overflow, where the partition of r13 had left none:

.. code-block:: text

   Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
   met3      218919    51743   23.64%       1 /  0 / 18
   met4      126784    13766   10.86%       0 /  1 / 24
   Total    1018983   205848   20.20%       1 /  2 / 43

   worst slack max -5.504   tns max -20.140   worst slack min -0.044

The worst path is the one of r13, from ``chain_bypass`` through the header
compare to bin writer 0, and its loss is in one gate driving a detoured
net, which the routed repair stage would take up:

.. code-block:: text

   0.191   19.103 v _10123_/Y (sky130_fd_sc_hd__nand2_1)
   2.525   21.628 ^ _10124_/Y (sky130_fd_sc_hd__xnor2_1)
   0.036   21.663 ^ u_bin_writer0.closing_bin[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_4)

Its first detailed route did not converge like those before it. From the
tenth pass on, its passes ran on one thread for 7 to 9 minutes each, in one
region:

.. code-block:: text

   pass        0      1     2     3     4     5     6     7     8     9
   violations  14097  9017  8449  4149  2375  1636  1564  1459  1304  1198
   pass        10     11    12    13    14    15    16    17    18    19
   violations  869    636   591   549   447   391   369   1164  725   630

The run was stopped there, at the end of the session. The top on the 2.99 to 1 floorplan therefore
still has no sign-off run, and the antenna, electrical and timing figures
after repair are not known.

The middle gap holds 62,600 um2 of cells in 91,600 um2 of rows (68%) with
either partition, and the other regions stay under 32%, so the overflow
that the new partition's placement leaves is taken to come from the middle
gap's density. Run F of r13 (SRAM 1 moved 40 um left and SRAM 2 40 um
right, a middle gap of 305.9 um) was repeated in scratch from commit
8fff141 with the new partition:

.. list-table::
   :header-rows: 1

   * - Middle gap
     - Cells in it (um2), utilization
     - Tree stage WNS (ns)
     - Global route overflow
     - WNS, hold (ns, estimates)
   * - 225.9 um (clean checkout of ed07ad9)
     - 62,641, 68.4%
     - +0.891
     - 43
     - -5.504, -0.044
   * - 305.9 um (scratch)
     - 76,100, 60.9%
     - +0.705
     - 28
     - +0.213, -0.047

The placer filled the wider gap with more of the top's logic, and the
overflow fell only to 28, so the wider gap alone does not remove it. It was
not taken. The per-gcell overflow was not mapped: the congestion report of
both runs lists a single gcell, in the column strip.

What stays open
---------------

- The top's detailed route with the new partition, and the cause of the
  overflow that its placement leaves at global route.
- The top's antenna repair carried to the end in make, the routed repair
  stage, the finish stage's antenna gate, and the top's sign-off.
- Flat timing through both levels with the new budgets.
