Top: met4 straps across the blocks, and one make signoff from a clean clone
==========================================================================

The sign-off of r16 failed or left open four items at the blocks' met4:
drc (276 of m4.2), lvs (164 faults at the SRAMs' inner met4 and 280 at the
partitions'), routing (9 supply shorts to the partitions' obstruction and
39 met4 spacing faults at the SRAMs' pin edges) and, after the routed
repair stage, one met5 short. The markers stood at exactly the same places
in r15 and r16, on different placements and routes, so they followed a
fixed structure. This run finds it, and then rebuilds and signs off both
levels in one ``make signoff`` from a clean clone.

Straps across the blocks
------------------------

Read shape by shape in the checked GDS of r16, every m4.2 marker pairs a
partition's own met4 wire with a 1.6 um met4 strap of the top, 0.2 um
apart:

.. code-block:: text

   point 3532.13 880
      revati_rdo    (3532.23,117.83;3533.83,1226.96)   top VPWR strap
      rdo_quadrant  (3531.73,825.71;3532.03,936.85)    partition signal wire

The strap runs from the corridor to the top edge of the die, across the
SRAM row and the partition row. The power grid stage lays the strip straps
with ``add_pdn_stripe`` over the whole core and counts on pdngen to cut them
at the blocks. pdngen cuts a core grid only at a block's obstructions and
pins, and the blocks' routing views leave their met4 obstructions out
(so that the global router keeps met5 open over them; runs/r13). So 84
straps of both nets crossed the partitions, over their met4 wiring, and
others the SRAMs, over their rings. The LVS faults (a wire touches the
block's inner met4, for instance at x = 177.53 um on the strap at 176.07 to
177.67 um), the supply shorts to the partitions' obstruction and the met5
short of the routed repair stage (at a via of such a strap over SRAM 1)
all lie on these straps.

The power grid stage now cuts each strap that crosses a partition or an
SRAM back to the block's halo of 2 um, keeps its pieces below and above,
and takes up every via on the cut pieces. The macro grids' vias from met5
onto the partitions' supply pins stay.

.. code-block:: text

   pdn: 88 met4 straps cut back from the blocks, 2800 vias taken up
   [INFO PSM-0040] All shapes on net VPWR are connected.
   [INFO PSM-0040] All shapes on net VGND are connected.

After the cut no met4 shape of the top overlaps a partition, and 1,320
vias of the macro grids stand inside the partitions.

Spacing at the SRAMs' pin edges
-------------------------------

The 39 met4 spacing faults of r16 sit at the SRAMs' ``din0`` and ``dout1``
pins. At ``dout1[14]`` of SRAM 0 the wire's met4 ends 0.365 um from the
obstruction beside the pin. The SRAM's obstructions along its pin edges
touch the one over its array, so sign-off reads them as one wide shape,
which needs 0.4 um. The router reads each routing blockage alone, and a
blockage 1.04 um high is narrow metal at 0.3 um. The blockages that lie
within 2 um of an SRAM's pin edges (472 of 576) are now grown by 0.1 um.
Each still leaves 0.5 um beside its pin.

Routing violations are no longer passed over
--------------------------------------------

The logs of r16 showed that three of the four routed repair rounds ended
with one or two violations, which no stage reported:

.. code-block:: text

   5_3_eco_1.log: 50 passes, last: [INFO DRT-0199]   Number of violations = 2.
   5_3_eco_3.log: 47 passes, last: [INFO DRT-0199]   Number of violations = 1.
   5_3_eco_4.log: 45 passes, last: [INFO DRT-0199]   Number of violations = 1.

The detailed route now fails when its violation report lists a violation,
and fails when the report is missing. A routed repair round that leaves a
violation is dropped, and the stage ends with the round's input. Counted
on the report of round 4 of r16, the check finds the one violation
(``v=1``), and on the clean report of the first route none.

Layer use at the top
--------------------

The slew misses that r16 left are mostly on long nets. In the routed top
of r16 the longest nets of the repair buffers run 700 to 800 um on met1
(``net34832``: 793 um of met1 in 1,120 um), and met1 carries 587 mm of the
1,467 mm of signal wire, met5 58 mm. The global router's report of the
same database shows met1 at 32% of its tracks and met5 at 4.6%. With met1's
track margin raised from 0.3 to 0.8, so that it serves the pins only, the
global route of the r16 placement ended with 1,963 overflows against 39 and
20% more wire, since the thin strips then have too few tracks. Its
resistance-aware layer assignment (``global_route -resistance_aware``)
changed nothing (met1 32.1%, met5 4.5%). Neither was taken into the flow.

make signoff from a clean clone
-------------------------------

``make signoff`` ran once from a clean clone of commit d4e43ee with an
empty ``build/`` at 8 threads, 09:06 to 12:37 (3 h 31 min), with no stage run by hand.
It rebuilt the partition (SIGNOFF PASS, 27 checks, setup +0.427 ns, hold
+0.079 ns, as in r16) and the top to GDS. The top's first detailed route
converged (2,016 s), three antenna rounds took 272 nets to none, and the
routed repair round changed 378 nets and left one violation, so it was
dropped and the routed database went on unchanged:

.. code-block:: text

   eco: round 1, before: setup 0.065 ns, hold 0.065 ns, -0.29 of the worst slew and -0.01 of the worst capacitance limit left
   eco: round 1 changed 378 nets, 319 of them routed before
   eco: round 1 left 1 routing violations and is dropped
   SIGNOFF FAIL revati_rdo (not signed off): 24 passed; failed: routing, drc, lvs; open: electrical, goals
   FAIL  routing      pending/*: nothing fails under the pending row revati_rdo:routing: remove the row
   FAIL  lvs          pending/*: nothing fails under the pending row revati_rdo:lvs: remove the row
   FAIL  drc          pending/*: nothing fails under the pending row revati_rdo:drc: remove the row
   OPEN  electrical   slew/func/ss_100C_1v60: 103 pins over; worst _11870_/A 0.6442 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_ram2.u_sram/dout1[10] 27.93 fF (at most 27.56)
   OPEN  goals        die_area_um2 4.5181e+06 (at most 3.72e+06)
   own_flat_timing: FAIL flat_skew/clk/slow: 0.722 ns (at most 0.7 ns), earliest 4.128 ns at u_bin_ram0.write_data[31]$_DFF_P_/CLK

Routing, drc and lvs fail only on their pending rows, which are removed
here: the three items are clean. The own checks passed except the flat
skew of ``clk`` at ss (0.722 ns) and the top's utilization (19.1%, middle
gap 61.1%). The skew's cause has not yet been read.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - r16 (no routed repair)
     - this run
   * - m4.2 markers (drc)
     - 276
     - 0
   * - LVS faults at the blocks' inner met4
     - 164 and 280
     - 0
   * - Supply shorts to the partitions, met4 spacing at the SRAM pins
     - 8 and 39
     - 0 and 0
   * - Setup at ss, hold at ff
     - +0.108 ns, +0.095 ns
     - +0.065 ns, +0.065 ns
   * - Slew pins over 0.5 ns (worst), SRAM dout1 capacitance
     - 96 (0.71 ns), 32.89 fF
     - 103 (0.64 ns), 27.93 fF
   * - Flat setup and hold, ``func``
     - +0.035 ns, +0.086 ns
     - +0.076 ns, +0.084 ns
   * - Flat skew of ``clk`` at ss and ff
     - 0.625 ns, 0.236 ns
     - 0.722 ns, 0.270 ns
   * - IR drop, both levels added (VPWR, VGND)
     - 0.881%, 0.731%
     - 1.093%, 1.04%
   * - Hold buffers, top and flat
     - 0.46%, 1.80%
     - 0.36%, 1.79%

The IR drop rose with the straps that no longer cross the SRAM row, and
stays within the top's 2%. Not run in this session: the hand-off views
from these databases, and ``signoff run --release``.
