============================
Revati-RDO integration notes
============================

The sensor carries twelve copies of Revati-RDO, one in the periphery of each
stitched segment. Segment 0 is farthest from the readout end, and the chain and
the configuration ring run from segment 0 to segment 11 and on to the readout
end. Every frame crosses every segment from its left edge to its right edge.
These notes tell you how to connect the twelve copies, configure them, and
work around a dead segment. The port behaviour is specified in *Revati-RDO
interface*.

Ring clock and reset
====================

``ring_clk`` and ``ring_rst_n`` come from a periphery line that runs along the
whole sensor. Every segment taps the line at its left edge, and the block does
not forward either signal, so a dead segment does not stop the ring clock of
the segments after it. The ring data between neighbours is registered at both
ends on ``ring_clk``, and the 50 ns ring port budgets leave room for the
line's delay between two taps. ``ring_clk`` must run whenever ``rst_n`` is
released, because the configuration is reloaded over the ring handshake.

``clk`` and ``rst_n`` come from the backbone at the bottom centre of each
block.

Chain and ring hookup
=====================

.. list-table:: Outputs of segment k
   :header-rows: 1
   :widths: 45 55

   * - Output
     - Connects to
   * - ``chain_out_*``
     - ``chain_in_*`` of segment k+1
   * - ``byp_out_*``
     - ``byp_in_*`` of segment k+2
   * - ``ring_out_*``
     - ``ring_in_*`` of segment k+1
   * - ``ring_byp_out_*``, with ``ring_byp_out_select``
     - ``ring_byp_in_*`` of segment k+2, with ``ring_byp_in_select``

At the left end, tie ``chain_in_*`` and ``byp_in_*`` of segment 0 and
``byp_in_*`` of segment 1 low. The ring controller drives ``ring_in_*`` of
segment 0, and a second copy of the same commands, with a select of its own,
on ``ring_byp_in_*`` of segment 1, so that a dead segment 0 can be skipped.

The chain and bypass ports are timed with 6.7 ns on each side, which
leaves no time for wire between two blocks, so each connection must be a
short abutment across the stitch. A ``byp_out_*`` line to segment k+2
passes the whole length of segment k+1 (about 3.7 mm), which those budgets
do not cover. Route it on the periphery's own tracks with its own timing,
or register it once on the way. The block's bypass delay is fixed at 4
cycles from ``byp_in`` to ``chain_out``. A register on the way adds a cycle
that the block does not take back, so the frame slots of segment k+1 and of
every later segment then move one cycle later.

At the right end, the readout takes ``chain_out_*`` of segment 11 and
``byp_out_*`` of segment 10, and selects the second when segment 11 is dead.
The ring returns the same way, from ``ring_out_*`` of segment 11 and
``ring_byp_out_*`` of segment 10, so that the controller can read the ring
back.

Pins
====

Every signal pin stands on the block's edge, and the abstract gives its box.
The figures below are those of the routed block of r23, as the hand-off check
reads them from the abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - Top
     - met2
     - 2,048
     - ``col_valid``, ``col_ready`` and ``col_addr`` of the 128 column
       groups, each quadrant's 32 groups above its partition
   * - Left
     - met3
     - 97
     - ``chain_in_*``, ``byp_in_*``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*`` and ``ring_byp_in_*``
   * - Right
     - met3
     - 95
     - ``chain_out_*``, ``byp_out_*``, ``ring_out_*`` and ``ring_byp_out_*``
   * - Bottom
     - met2
     - 77
     - ``clk`` and ``rst_n`` at the centre, ``scan_en``, ``scan_in[36:0]``
       and ``scan_out[36:0]``

Supply
======

``VPWR`` and ``VGND`` enter from the backbone along the bottom edge. Connect
each net at the foot of the block's five met4 spines, at these points of the
bottom edge (x in um from the block's left edge, y = 1.0 um):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Points on met4
   * - ``VPWR``
     - 25.55, 934.51, 1,843.47, 2,752.43, 3,661.39
   * - ``VGND``
     - 13.55, 922.51, 1,831.47, 2,740.43, 3,649.39

The abstract also gives both nets on met1, met4 and met5 over the block. The
3% static drop of the requirements is shared as 1% inside the partition and
2% in the top's grid, with 8 mW in each SRAM. On the routed block of r23
sign-off's static analysis, fed at those ten points, read 1.065% on ``VPWR``
and 1.018% on ``VGND`` at the top, and the two levels added gave 1.088% on
``VPWR`` and 1.035% on ``VGND``, with 115.5 mW for the whole block at the
activity of the bench's sustained workload.

Clock
=====

``clk`` enters at the bottom centre. Its tree runs as a trunk along the chain
corridor, feeds the four partitions' clock pins through matched branches, and
hangs the top's registers and the eight SRAM clock pins on branches delayed to
the partitions' insertion delay. ``ring_clk`` enters on the left edge and has
a tree of its own. The neighbouring segments rely on the insertion delay,
because the chain and ring ports are timed against the clock at the port
flops. The figures below are from flat timing of the routed databases of
r23, late, with 5% derate, over every flip-flop and SRAM clock pin. The
typical corner was not measured.

.. list-table:: Flat clock arrival, r23, in ns
   :header-rows: 1
   :widths: 16 22 12 14 14 12

   * - Clock
     - Corner
     - Sinks
     - Latest (insertion)
     - Mean
     - Skew
   * - ``clk``
     - ss, 1.60 V, 100 C
     - 23,590
     - 4.829
     - 4.623
     - 0.801
   * - ``clk``
     - ff, 1.95 V, -40 C
     - 23,590
     - 1.771
     - 1.697
     - 0.285
   * - ``ring_clk``
     - ss
     - 301
     - 4.871
     - 4.719
     - 0.275
   * - ``ring_clk``
     - ff
     - 301
     - 1.832
     - 1.774
     - 0.112

The skew of ``clk`` at ss is 0.801 ns on this database, over the 0.7 ns
limit. The ``byp_out`` registers (4.797 ns) and the SRAM write-data registers
(4.028 ns) stand at the two ends of the top's tree, which alone spans
0.769 ns, and the latest partition flip-flops see the clock at 4.829 ns.
Run record r23 gives the cause.

Resets
======

Both resets are active low and asserted asynchronously, and each is released
through a synchronizer in its own domain (*Revati-RDO interface*, section
Resets). At power-up, hold both low together for at least two cycles of each
clock once ``clk`` and ``ring_clk`` run, because the configuration in use is
cleared only while both domains are in reset. Then load the ring as in
Configuration. Each reset may later be given alone.

Scan
====

The block has 37 scan chains, shifted at 25 MHz with ``scan_en`` high and
both resets held inactive inside the block. All chain ports are on the bottom
edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Chains
     - Clock
     - Flip-flops a chain
     - Path
   * - 0 to 31
     - ``clk``
     - 677 or 678
     - ``scan_in[8q+i]`` through chain i of partition q to ``scan_out[8q+i]``
   * - 32 to 35
     - ``clk``
     - 472 or 473
     - The top's ``clk`` registers
   * - 36
     - ``ring_clk``
     - 295
     - The ring's registers

Keep-outs
=========

The abstract blocks li1 to met5 over the whole block, so route nothing across
it. The block routes on met1 to met5 and leaves no tracks for the chip. Place
no cell closer than the pins' own boxes at the block's edges, and abut the
chain and ring connections to the neighbouring segments directly, as Chain and
ring hookup asks.

Configuration
=============

The ring is one shift register of 216 bytes. Shift the 18 bytes of segment 11
first and those of segment 0 last, each segment's bytes in the order of the
register map in *Revati-RDO interface*, section Configuration ring, and then
give one update. Set ``chain_head`` in segment 0 and the segment ID of each
segment to its position.

After power-up no segment is the head, so the chain is silent until you load
the ring. The head then starts at its next slot boundary (see *Revati-RDO
interface*, section Chain head). Every other segment locks on the first frame
header that reaches it and accepts hits from then on.

A ``rst_n`` reset of any segment keeps its configuration in use, which is in
force from the first cycle after the reset. A ``ring_rst_n`` reset clears every
holding register on the line, so load the ring again after one. The
configuration in use is not changed by it, and the chain keeps running. A
``rst_n`` between a ``ring_rst_n`` and the next load of the ring also keeps the
configuration in use, because no reload follows while the holding register
has not been loaded since the ring reset.

Dead neighbour
==============

A dead segment k is powered down and its outputs are low. Segment k+1 must
then take its chain and its ring from segment k-1 through the bypass inputs.
Because segment k+1's configuration is reachable only once its ring bypass is
on, this takes two ring passes.

1. Shift the full 216 bytes with ``bypass_next`` set in segment k-1, and give
   an update. Segments 0 to k-1 take their bytes, and the bytes meant for the
   segments after k are lost. Segment k-1 raises ``ring_byp_out_select``, and
   segment k+1 now takes its ring from segment k-1.
2. Shift 198 bytes, leaving out the 18 bytes of segment k, with
   ``bypass_next`` still set in segment k-1 and ``chain_bypass`` set in
   segment k+1, and give an update.

Segment k+1 applies ``chain_bypass`` at its next slot boundary, or at once if
its timebase is not set, and then locks on the headers that arrive through the
bypass. With a direct line from ``byp_out`` of segment k-1, the frame
slots at the readout end do not move. Frames in flight during
the change can be lost.

If segment 0 is dead, raise the controller's own select toward segment 1,
shift 198 bytes with ``chain_head`` set in segment 1, and give an update. If
segment 11 is dead, only the readout's select changes. Two dead segments next
to each other cannot be bypassed.

A later ``ring_rst_n`` clears ``bypass_next`` in segment k-1, so repeat the
first pass after it. Segment k+1 keeps ``chain_bypass`` through a ring reset
and through its own ``rst_n``, in either order.

Port budgets
============

The block's port budgets are given in *Revati-RDO plan*, section Budgets. They
are taken against the mean clock arrival at the port flops, and the
neighbouring segments rely on the port flops seeing ``clk`` within the 6.0 ns
insertion limit. The partition budgets are the block's own and do not reach the
sensor level.

Hand-off views
==============

``make`` builds the views that go to chip integration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The routed block with the four partitions and SRAMs
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing model at the slow and fast corners, written without the clock
       port's driving cell
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Clock report
     - Insertion delay and skew at every flop and SRAM clock pin through
       both levels
   * - Partition budgets
     - Input and output delays of ``rdo_quadrant``

Drivers and loads
=================

The constraints assume the drivers and loads below. Tell the block's owners
if the periphery line or the stitch crossing needs more, because the port
budgets were closed against them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Block
     - Partition
   * - Clock inputs (``clk``, ``ring_clk``)
     - ``sky130_fd_sc_hd__clkbuf_8``
     - ``sky130_fd_sc_hd__clkbuf_8``
   * - Other inputs
     - ``sky130_fd_sc_hd__buf_4``
     - ``sky130_fd_sc_hd__buf_4``
   * - Outputs
     - 20 fF (the neighbour's input buffer and about 100 um across the
       stitch)
     - 10 fF (the top's register or buffer at the pin)

The partition's Liberty views are written without the clock port's driving
cell, because the top drives the partition's ``clk`` pin from its own tree.

Building the hand-off views
===========================

``make handoff`` builds every view from the final databases of both levels
into ``build/handoff``. It reads ``build/rdo_quadrant`` and
``build/revati_rdo``, or the build folders that you name with
``HANDOFF_SOURCE``, or with ``HANDOFF_PARTITION_BUILD`` and
``HANDOFF_TOP_BUILD`` for one level at a time. It never rebuilds a level.
``HANDOFF_DIR`` moves the output, and ``HANDOFF_RUN`` names the run in the
first line of every text view and netlist.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``revati_rdo.gds``
     - The routed block. The build checks that it holds the partition's
       layout in one cell, placed four times, and the SRAM's layout from the
       PDK, also placed four times.
   * - ``revati_rdo.lef``
     - Abstract with the signal pins on their layers and edges, ``VPWR`` and
       ``VGND`` on met1, met4 and met5, and every layer from li1 to met5
       blocked over the whole block. It carries no antenna areas.
   * - ``revati_rdo_ss_100C_1v60.lib``, ``revati_rdo_tt_025C_1v80.lib``,
       ``revati_rdo_ff_n40C_1v95.lib``
     - Timing models, each written in a session with its corner alone
   * - ``revati_rdo.v``, ``rdo_quadrant.v``
     - Final netlists of both levels
   * - ``revati_rdo_flat.v``
     - The partition's module followed by the top's netlist, for your own
       flat timing
   * - ``spef/revati_rdo_CORNER.spef``, ``spef/rdo_quadrant_CORNER.spef``
     - Parasitics of both levels at the three corners, extracted from the
       final databases with the sign-off rules
   * - ``revati_rdo_func.sdc``, ``revati_rdo_shift.sdc``
     - The block's constraints for each mode, written as sign-off reads them
       on the final database, with each port delay measured from a reference
       register (``-reference_pin``)
   * - ``rdo_quadrant_func.sdc``, ``rdo_quadrant_shift.sdc``
     - The partition's constraints, written the same way
   * - ``revati_rdo_budgets.txt``, ``rdo_quadrant_budgets.txt``
     - Input and output delays of each level in the ``func`` mode, one row
       for each bus, with the reference register
   * - ``flat_clock_slow.rpt``, ``flat_clock_fast.rpt``
     - Arrival, insertion delay and skew of ``clk`` and ``ring_clk`` at every
       flip-flop and SRAM clock pin through both levels
   * - ``revati_rdo_clock_summary.txt``
     - Insertion delay, mean arrival and skew of each clock at both corners
   * - ``manifest.txt``
     - Checksum of every view

``make handoff_views`` copies the text views (abstract, models, constraints,
budgets and clock summary) into ``views`` in the repository, with a manifest
whose first line names the run. The copies there now come from the routed
databases of r23 (``make signoff`` at commit c3118c6), on which the top is
not signed off.

Timing the block from its model
===============================

The models are written from the top's final database and its extracted
parasitics, with the partition read through its own timing views, as in the
top's sign-off. No input has a driving cell in the model session. Your own
driver and wire load each pin, so a cell kept in the model would count twice,
and on a clock pin it would add to every arc. ``scan_en`` is left free, so the
models hold the arcs of both modes.

The block's port budgets count from the clock arrival at a reference register,
which ``revati_rdo_budgets.txt`` names for each clock. To time the model
against them, add that register's arrival to every input delay and subtract it
from every output delay, using the late arrival for setup and the early one for
hold. The arrivals below come from flat timing of the r23 databases by ``make
handoff_check``. The flat clock reports give the late arrival at the same
registers from an extraction of their own, 13 to 17 ps below these.

.. list-table:: Clock arrival at the reference registers, r23, in ns
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - Clock
     - Reference register
     - ss, late
     - ss, early
     - ff, late
     - ff, early
   * - ``clk``
     - ``u_config_regs.captured_config[38]$_DFFE_PP_``
     - 4.425
     - 4.003
     - 1.661
     - 1.503
   * - ``ring_clk``
     - ``u_config_ring.stages[133]$_DFFE_PN0P_``
     - 4.731
     - 4.280
     - 1.784
     - 1.614

A model reads more slack than flat timing in two ways. It keeps no on-chip
variation inside the block, because the model writer sets the derates aside,
and your own derates reach its clock-to-output arcs but not its setup and hold
checks. It also takes the longest path from the clock to each output for hold
as well as for setup. The table gives the model's slack less flat timing's for
each port group in the r23 run, at the corner where each check binds.

.. list-table:: Model against flat timing, r23, in ns
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Setup, ss
     - Hold, ff
   * - ``chain_in_*``, ``byp_in_*``
     - 0.200 to 0.267
     - 0.135 to 0.161
   * - ``chain_out_*``, ``byp_out_*``
     - 0.124
     - -0.028
   * - ``col_valid``, ``col_addr``
     - 0.092 to 0.308
     - 0.145 to 0.165
   * - ``col_ready``
     - 0.177 to 0.195
     - 0.560 to 1.252
   * - ``ring_in_data``, ``ring_byp_in_data``
     - 0.204 to 0.311
     - 0.134 to 0.175
   * - ``ring_in_shift``, ``ring_in_update``, ``ring_byp_in_shift``,
       ``ring_byp_in_update``, ``ring_byp_in_select``
     - 0.595 to 0.626
     - 0.125 to 0.212
   * - ``ring_out_*``, ``ring_byp_out_*``
     - 0.122
     - -0.030
   * - ``scan_in``
     - 0.123 to 0.187
     - 0.106 to 0.172
   * - ``scan_out``
     - 0.122 to 0.196
     - -0.046 to -0.028

The ring's shift, update and select inputs cross the block on long repeater
chains, and the on-chip variation that the model leaves out grows with the
path, so theirs is the widest setup difference.
``col_ready``'s shortest and longest paths from the clock differ by up to
1.25 ns at ff, and the model gives its hold the longest. Time those ports
flat with the hand-off netlist and parasitics if their margin at the chip
level is smaller than these figures.

Checking the views
==================

``make handoff_check`` reads the views back as you would. It compares the
abstract's size, signal pins and supply pins with the final database and
checks its obstructions on met1 to met5. It then places the block as a macro
in a small wrapper, reads the ss and ff models, applies the block's ``func``
constraints with the reference arrivals added, and times every port. Flat
timing of the hand-off netlist with both levels' parasitics and the same
constraints is the reference. The check fails on a pin that differs from the
database, a pin missing from a model, a port that one side times and the other
does not, and a difference over 1.5 ns in setup at ss or hold at ff. It writes
every port's slacks and their difference to ``port_slacks_CORNER.rpt`` and the
partition pins' flat timing to ``partition_pins.rpt``, both under
``build/handoff/check``. The clock ports, the two resets, which only a
``set_max_delay`` bounds, and ``scan_en``, which case analysis holds, are not
compared.

``make handoff_check_selftest`` runs the check on the views as built, which
must pass, and then on four broken copies, each of which must fail.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Broken view
     - Failing item
   * - ``pin_moved``
     - ``chain_in_data[0]`` moved 10 um up the left edge in the abstract
     - ``lef/pins``
   * - ``arc_missing``
     - The clock-to-output arc of ``chain_out_data[3]`` removed from the ss
       model
     - ``arcs/ss_100C_1v60``
   * - ``missing_model``
     - The ff model removed
     - could not run
   * - ``unparsed_constraint``
     - A command that the check does not know appended to the ``func``
       constraints
     - could not run

Partition budgets
=================

The partition is closed against the input and output delays below, measured
like the block's from the clock arrival at a reference register of its own. Its
drivers and loads are given in Drivers and loads. The last three columns come
from flat timing of the r23 databases (``make signoff`` at commit c3118c6) by
``make handoff_check``, as the worst of the four instances. The top's side is the time that the top's part of the worst setup
path at ss takes, from the reference register's clock arrival to an input
pin, or from an output pin to the next edge less the setup uncertainty, so you
can hold it against the delay.

.. list-table:: Partition port delays and flat timing, r23, in ns
   :header-rows: 1
   :widths: 16 10 38 12 12 12

   * - Port
     - Delay
     - Derived from
     - Top's side, ss
     - Setup slack, ss
     - Hold slack, ff
   * - ``clk``
     - none
     - The top's matched branch buffer drives it, as ``clkbuf_8``
     - none
     - none
     - none
   * - ``rst_n``
     - 7.5 in
     - The top's synchronized ``clk`` reset, a register output on a buffer
       tree over the four partitions, which arrived up to 7.0 ns after the
       mean clock at global route (run record r14)
     - 5.158
     - 5.444
     - 1.460
   * - ``ts[10:0]``
     - 5.0 in
     - The timebase register in the middle gap, through the write strip to
       the partition's bottom edge, up to 4.5 ns at global route (r14)
     - 4.104
     - 1.187
     - 0.559
   * - ``col_mask[31:0]``
     - 3.0 in
     - The configuration registers beside each bin writer in the write strip
     - 1.287
     - 3.688
     - 0.255
   * - ``col_valid[31:0]``
     - 5.5 in
     - The top's 4.7 ns port budget plus the column-port buffer and wire
     - 4.941
     - 3.269
     - 0.157
   * - ``col_addr[447:0]``
     - 5.5 in
     - As ``col_valid``
     - 4.761
     - 1.535
     - 0.283
   * - ``col_ready[31:0]``
     - 5.5 out
     - The top's 4.7 ns port budget plus the column-port buffer and wire
     - 5.468
     - 1.370
     - 0.569
   * - ``hit_valid``
     - 2.5 out
     - The wire down to the bin writer's input register in the write strip
     - 11.008
     - 0.843
     - 0.364
   * - ``hit_word[31:0]``
     - 2.5 out
     - As ``hit_valid``
     - 2.221
     - 9.742
     - 0.117
   * - ``hit_bin[2:0]``
     - 2.5 out
     - As ``hit_valid``
     - 2.114
     - 9.872
     - 0.167
   * - ``scan_in[7:0]``
     - 7.333 in
     - 55% of the period, for the chain's wire from the top's scan ports at
       the bottom edge
     - 8.139
     - 2.392
     - 0.404
   * - ``scan_out[7:0]``
     - 7.333 out
     - As ``scan_in``
     - 9.085
     - 2.572
     - 0.525
   * - ``scan_en``
     - none
     - Held by case analysis in both modes
     - none
     - none
     - none

Three groups take more on the top's side than their delay, all with positive
slack in flat timing. ``hit_valid`` also feeds the merge's count of held words
in the middle gap, a path that takes 11.0 ns on the top's side. The 2.5 ns
was meant for the wire to the bin writer, and because the partition's side is
a register output, flat timing still leaves 0.84 ns. ``scan_in`` and
``scan_out`` run from and to the top's scan ports at the bottom edge and take
8.1 and 9.1 ns of their 7.333 ns, with 2.4 and 2.6 ns left at the functional
period. In the shift mode their period is 40 ns.

This flat timing reads the block's constraints as the hand-off writes them,
with the block's port delays counted from a register of the top. The project's
own flat timing counts them from the register nearest the mean of every
register, the partitions' included, so paths that start at the block's ports,
such as those through ``col_addr``, show slightly different slack there.
