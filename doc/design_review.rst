========================
Revati-RDO design review
========================

Before design work began, the plan was checked against the requirements by
working concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults that could be shown with
a failing case were kept. Rows R1 to R11 come from that review of the plan,
rows C1 to C5 from the same kind of check on later changes to the
architecture, rows R12 to R18 from the review of the floorplan revised
for the outline of 3 to 1, and rows R19 to R23 from the review of the wider
partition and the chain registers in the middle gap. The fixes are part of *Revati-RDO plan* and *Revati-RDO
interface*. A row is closed when the test or run that covers it passes.

Bench runs are named by their plusargs (``+test=NAME``). ``make scan-sim`` is
the scan shift simulation and ``make place`` the placement run with its
utilization and floorplan checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A group is idle. Hit A of window W is accepted in cycle 0 and its
       entry is granted in cycle 1, while hit B of W, accepted in cycle 1, is
       packed into the same entry on the same edge. B is lost without a count,
       and at low load most clusters leave unpacked or lose hits.
     - High
     - The newest entry is offered to the arbiter only after its 8-cycle
       window has closed or a newer entry has opened. The wait bound becomes
       ``32 * FIFO_DEPTH + 8`` cycles.
     - ``+test=cluster``, ``+test=model``
   * - R2
     - The second stage of the ``rst_n`` synchronizer is a scan flop, so a 0
       shifted through it resets every ``clk`` flop, partitions included, in
       the middle of a shift. The ``ring_rst_n`` synchronizer has the same
       fault.
     - High
     - Both stages of each reset synchronizer stay off the chains, and their
       outputs are forced inactive while ``scan_en`` is high.
     - ``make scan-sim`` at both levels, with patterns that contain zeros
   * - R3
     - Segment 5 is dead. The bypass select of segment 6 is in the ring, which
       reaches segment 6 only through segment 5, so the bypass can never be
       set and every frame of segments 0 to 4 is lost. A dead segment 0 blocks
       ``chain_head`` for segment 1 in the same way.
     - High
     - Two-hop ring bypass. ``bypass_next`` in segment k drives
       ``ring_byp_out_select``, and segment k+2 then takes its ring from its
       bypass inputs.
     - ``+test=dead_neighbour``
   * - R4
     - ``rst_n`` on all segments returns them to the defaults, so no segment
       is the head and the chain stays silent until a ring update. One segment
       reset alone restarts its timestamp at 0 while the headers carry a high
       frame number, so every later frame mismatches, and with a phase offset
       a bin is read while it is open.
     - High
     - A ``rst_n`` alone keeps the configuration in use, and the ``clk``
       domain then reloads the holding register over the handshake. A segment that is not the head takes its frame number
       and phase from the headers and keeps ``col_ready`` low until the first
       one. On a mismatch it reloads its timebase, empties its bins and counts
       their words.
     - ``+test=resets``, ``+test=reset_bypass``
   * - R5
     - An upstream reset loses trailer F. The next segment sees header F+1
       while it waits for trailer F, and either sends bin F under F+1 or
       mismatches every later frame. A readout lag changed from 4 to 3 skips a
       slot, and segments that switch at different boundaries read an open
       bin.
     - High
     - The readers follow the header's frame number and empty older bins with
       a count. A header while a trailer is awaited ends the open frame with
       no local words. The readout lag is a design constant of 4.
     - ``+test=lost_trailer``, the slot-order model of ``make model``
   * - R6
     - With a 3-cycle hop, a word through the bypass leaves 6 cycles after it
       entered (limit 4), and the first local word 6 cycles after the trailer
       (limit 5).
     - High
     - Hop latency of 2 cycles (input register at the left end, merge select,
       output register at the right end) and a bypass delay of 2 cycles, which
       give 4 and 4 through the bypass.
     - ``+test=latency`` with and without bypass, ``make place`` for the
       one-cycle crossing
   * - R7
     - At depth 8 the FIFOs alone hold 7,680 scan flops (201,800 um2), 960
       8:1 read selects (61,300 um2) and 256 clock gates, about 268,000 um2
       before control, or 65% of the 700 x 660 um partition first planned.
     - High
     - The first cut is redone from flop area. About 300,000 um2 gives
       700 x 860 um at 50% and a die of about 2,950 x 1,350 um. The
       utilization targets are kept and the aspect ratio is stated. The FIFO
       depth is set by the cell count after the first synthesis.
     - Cell count of the first synthesis, ``make place``
   * - R8
     - A burst packed so that the frame fits its bins allows at most two
       windows per group, so a depth-2 FIFO passes it. An unpackable burst of
       256 windows loses 192 words at the 64-word bin whatever the depth.
     - Medium
     - Absorption means that no hit is refused at the ports. The burst uses
       one window per hit, ``col_ready`` must stay high, bin drops must be
       counted exactly in the trailer, and one more hit per group must be
       refused.
     - ``+test=burst``, ``+test=overrun``
   * - R9
     - A 20 um corridor under SRAM 0 held the chain and bypass input
       registers, the bypass delay and reader 0 at about 76% before buffers.
       Near the merge it had to carry about 200 horizontal nets on 29 met3
       tracks, and 86 side pins needed about 60 um of edge.
     - Medium
     - A 40 um corridor, end blocks for the chain and ring registers, the
       merge select at the centre, the reader buses on met5 over the SRAMs,
       and utilization checked in each region.
     - ``make place`` (global route overflow, congestion, utilization per
       region)
   * - R10
     - met5 runs horizontally and the top had met4 only in the strips and
       channels, so the supply from the bottom edge crossed the 416.5 um SRAM
       row only through the SRAMs' own ring edges. That costs about 0.7% for
       the SRAMs alone and spends the top's 2% at about 31 mW above the row.
     - Medium
     - met4 straps in every SRAM gap and end block, sized from the current
       drawn above the row.
     - Static IR check of the top with the sources on the bottom edge, and
       of the partition
   * - R11
     - ``ring_clk`` entered on the left edge with no output on the right, so
       read as a forwarded clock it leaves segment 2 without a ring clock.
     - Medium
     - ``ring_clk`` and ``ring_rst_n`` come from a periphery line that every
       segment taps, and the block does not forward them.
     - *Revati-RDO integration notes*, section Ring clock and reset, and
       ``+test=ring``
   * - C1
     - A ``ring_rst_n`` alone cleared the ring bypass select, which also chose
       the chain input, so the segment beside a dead neighbour lost every
       upstream frame until the ring was loaded again.
     - High
     - Fixed. ``chain_bypass`` is a bit of the segment's own configuration,
       kept in the ``clk`` domain, and ``ring_byp_in_select`` selects only the
       ring.
     - ``+test=dead_neighbour``, ``+test=resets``
   * - C2
     - After ``rst_n`` or power-up, a segment beside a dead neighbour has no
       timebase. Its chain bypass waited for a slot boundary, which only a
       header through the bypass could give, so it could wait forever.
     - High
     - Fixed. The configuration applies at once while no timebase is set.
     - ``+test=dead_neighbour``
   * - C3
     - The outline comes out at 2.2 to 1 against the periphery's 3 to 1,
       although a FIFO depth of 4 would meet it.
     - Medium
     - Open. Synthesis set ``FIFO_DEPTH`` to 4 from the cell count, which the
       case also suggests. The routed partition at 50% is 700.1 x 775.2 um,
       because the clock tree and the repairs add a quarter to the area after
       scan replacement, and the die comes out about 2,998 x 1,355 um, 2.2 to
       1 (*Revati-RDO plan*, section Main sizes). A partition and an SRAM
       stacked already take 1,192 um, so 3 to 1 needs the partition at 71%
       utilization. The utilization target is kept and the ratio is reported.
     - ``make place``, which reports the aspect ratio. Superseded by R12 to
       R18, which follow the revised floorplan.
   * - C4
     - A header mismatch reloads the timebase while words with bins of the old
       numbering are still queued in the partitions, and those words were
       written into the wrong frame.
     - High
     - Fixed. In the reload flush window the bin writers drop and count every
       word for ``32 * FIFO_DEPTH + 16`` cycles after the reload.
     - ``+test=lost_trailer``
   * - C5
     - A ring update during a ``clk``-domain reset opened a request that the
       ``clk`` domain could not answer. A second update in the same reset was
       then ignored, because a request was open, and was lost.
     - Medium
     - Fixed. While the ``clk`` domain is in reset no request is opened and
       an open one is closed. Updates still load the holding register, and
       the reload after the reset applies the last one.
     - ``+test=resets``
   * - R12
     - A merge register in the middle gap makes the hop 3 cycles. Through the
       bypass, delayed by one hop, a word then takes 6 cycles against 4, and
       the first local word 6 against 5.
     - High
     - Two stages as in R6. The input register, the merge select and the
       output register stand together in the middle gap, and the wires from
       the edges to those registers are timed by the 6.7 ns port budgets.
       With the output registers at the right edge the select's path crossed
       half the die in one cycle and missed by up to 5.7 ns (run records
       r12 and r13).
     - ``+test=latency``, and the placed and flat timing of the crossing at
       ss (run record r13)
   * - R13
     - With every logic unit in the gaps and end blocks (about 302,000 um2
       over 3,458 um of width), the top's 184,000 um2 of cells fill 61% of
       them while the whole free area reads 27%.
     - High
     - The strips hold logic too: each writer's data register along
       ``din0``, each reader's capture register at ``dout1``, and repeaters.
     - Per-region utilization of the placed top and the global-route
       congestion map (run records r11 to r13). At 40.1 and 46.6 um the
       strips overflowed. They were raised to 80.3 um (write strip) and
       88.0 um (corridor), and the partition widened to 869.86 um to keep
       2.99 to 1 (r13)
   * - R14
     - SRAMs centred under partitions on an 854.6 um pitch leave end blocks
       of 105.6 um, while the left one holds about 340 flops (input, bypass
       and delay registers, ring inputs, writer 0's pointers, quadrant 0's
       masks), about 81% at the first build's ratio of cell to flop area.
     - Medium
     - Each SRAM sits under its partition with ``din0`` below the
       partition's ``hit_word`` pins, 112.8 um in from the partition's left
       edge, which gives a left end block of 151.9 um and gaps of 225.9 um.
       The input, bypass and delay registers have since moved to the middle
       gap with the merge, and SRAMs 1 and 2 have moved 40 um apart, within
       the plan's allowance of about 40 um, which gives gaps of 185.9, 305.9
       and 185.9 um (run record r25).
     - Per-region utilization of the placed top (run records r11 and r13)
   * - R15
     - ``addr0[1:0]`` and ``addr1[8:7]`` are on the ``din0`` edge, and
       ``addr1[1:0]`` and ``clk1`` on the ``dout1`` edge, so a reader held to
       its gap leaves pins up to 91 um away in both strips.
     - Low
     - The readers are not fenced to their gaps, and the placer reaches
       their pins in both strips.
     - The plan check of the placed top, and the SRAM pins' slew and
       capacitance in sign-off
   * - R16
     - Hold on the write path at ff. The writer's data register sits at the
       ``din0`` pins, so its path to the SRAM is one clock-to-output delay
       (about 0.2 ns). A ``clk0`` balanced to the registers' mean with up to
       0.25 ns of spread at ff, and 0.1 ns of OCV on the unshared branch,
       leaves about -0.2 ns less the SRAM's hold time. The partition's
       ``hit_*`` registers into the writer miss by 0.1 to 0.2 ns the same way.
     - Medium
     - Each SRAM clock pin is driven by a twin of the nearest register leaf
       buffer, fed from that buffer's own input, so the unshared branch is
       one stage. Hold repair at the top, with a 0.1 ns margin, covers the
       rest of both paths, and its buffers count against the 8% limit.
     - Flat hold at ff through both levels, the flat clock report at
       ``clk0`` and ``clk1``, and the hold-buffer area per level and flat
   * - R17
     - Port delays counted from the mean clock arrival (about 4.4 ns) rather
       than the clock pin loosen every output check by that much, so a slow
       ``chain_out`` path would pass and break the neighbour's budget.
     - Medium
     - No change. Sign-off counts port budgets from the port registers' mean
       clock arrival, as a block with a propagated clock is timed, and the
       neighbours' assumption is held by the insertion limit of 6.0 ns at
       every port register, which the flat clock report checks, and by the
       skew limit at the port registers in sign-off.
     - Sign-off ``clocks`` (port skew) at both levels, the flat clock report
   * - R18
     - The partition's own registers span about 0.44 ns, which leaves about
       0.26 ns of the 0.7 ns window for the four partition branches, the
       top's register tree and the SRAM pins, and the plan gave none of them
       a share. The middle gap lies between two of the trunk's taps.
     - Low
     - The top's sinks are centred on the partitions' flip-flops by delay
       buffers at the roots of the two trees, the partition branches are
       driven alike from buffers at the partition pins, and the top's
       register tree is balanced within 0.25 ns. The taps on either side of the
       middle gap are reached through equal branches from the trunk's middle
       buffer, so the merge's registers see matched clocks.
     - The flat clock report at every flop and SRAM clock pin at ss and ff,
       and the partition's port skew in sign-off
   * - R19
     - Quadrant 0's ``ts`` pin is about 1.67 mm from the timebase in the
       middle gap. The partition's input budget of 3.0 ns leaves 2.3 ns for
       that wire after clock-to-output and OCV, while the plan's own records
       show 2.4 to 3.2 ns per mm on the repeated wires of r12. ``rst_n`` is
       in the same position.
     - High
     - The budgets are split again from the arrivals on the placed top.
       ``ts`` arrives 2.37 to 4.16 ns after the mean clock at global route in
       r13 and up to 4.5 ns in r14, where a buffer stands beside each
       partition pin, and ``rst_n`` up to 7.0 ns. The partition's input
       delays become 5.0 ns for ``ts`` and 7.5 ns for ``rst_n``, and the
       partition is closed for them. A registered copy of ``ts`` beside each
       writer was not taken, since it would shift every tag by a cycle.
     - The partition's sign-off at the new budgets and flat timing through
       both levels at ss (run record r14)
   * - R20
     - A dead segment N-1 has no feedthrough, so segment N's ``byp_in`` is
       driven over N-1 by a chip-level wire. A register-free path through
       N-1 would have 13.333 - 6.7 - 6.7 - 0.4 = -0.47 ns, so a repeated
       wire across a whole segment cannot meet both 6.7 ns budgets.
     - Medium
     - No change in the block. The two-hop lines are chip wiring outside the
       block, and the block meets the 6.7 ns budgets that the requirements
       give at its own ports. The integration notes state that the lines
       across a dead segment need their own timing, or a register in the
       periphery. The block's bypass delay is fixed at 4 cycles, so such a
       register moves the frame slots of segment k+1 and of every later
       segment one cycle later.
     - The integration notes, section Chain
   * - R21
     - The trunk's taps stand at the quarter middles, so the quarter
       boundary at 1,837.5 um splits the middle gap between two register
       trees. Two chain registers 15 um apart reach the trunk's middle buffer
       through about 1.8 mm of separate clock route, which costs 0.15 to
       0.35 ns of OCV on the select path and hold buffers at ff.
     - Medium
     - No change. The two trees are balanced to each other at their roots,
       and the register tree's early branches are delayed until every sink
       lies within 0.25 ns of the latest. The measured spread decides.
     - The tree stage's arrival report (0.365 ns over the whole domain at
       the slow corner) and flat setup and hold through both levels (run
       record r13)
   * - R22
     - The partition's own insertion B is given as 2.2 to 2.7 ns, a spread
       of 0.5 ns inside the partition before the top adds anything, against
       a design target of 0.4 ns and the limit of 0.7 ns.
     - Medium
     - No change. The partition's routed tree spreads its flip-flops over
       about 0.36 ns at the slow corner, and the top's sinks are centred on
       them.
     - The flat clock report at every flop and SRAM clock pin at ss and ff
       (run record r13)
   * - R23
     - With the chain's port registers anywhere in the 225.9 um gap, the
       output wire to the right edge is 1.7 to 1.9 mm. At 2.4 to 3.2 ns per
       mm that takes 4.1 to 6.1 ns against 5.05 to 5.4 ns left by the 6.7 ns
       budget, skew and OCV.
     - Medium
     - No change. The port paths use repeated wire on met3 to met5, and the
       routed port slack is measured. Should it fall under 0.3 ns, the input
       registers are held at the gap's left edge and the output registers
       at its right edge. The gap is 305.9 um wide since r25.
     - Sign-off ``slack`` and ``ports`` at ss with extracted parasitics, and
       the port paths' slack on the routed top (run record r13)
