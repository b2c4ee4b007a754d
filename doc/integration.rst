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
or register it once on the way, and count that register in the bypass hop,
since the bypass delay inside the block assumes a direct line.

At the right end, the readout takes ``chain_out_*`` of segment 11 and
``byp_out_*`` of segment 10, and selects the second when segment 11 is dead.
The ring returns the same way, from ``ring_out_*`` of segment 11 and
``ring_byp_out_*`` of segment 10, so that the controller can read the ring
back.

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

A ``rst_n`` reset of any segment keeps its configuration, because the segment
reloads it from its holding register. A ``ring_rst_n`` reset clears every
holding register on the line, so load the ring again after one. The
configuration in use is not changed by it, and the chain keeps running.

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
bypass. The frame slots at the readout end do not move. Frames in flight during
the change can be lost.

If segment 0 is dead, raise the controller's own select toward segment 1,
shift 198 bytes with ``chain_head`` set in segment 1, and give an update. If
segment 11 is dead, only the readout's select changes. Two dead segments next
to each other cannot be bypassed.

A later ``ring_rst_n`` clears ``bypass_next`` in segment k-1, so repeat the
first pass after it. Segment k+1 keeps ``chain_bypass`` through a ring reset
and through its own ``rst_n``.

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
whose first line names the run. The copies there now come from the r10
databases (commit 90478a3), which precede the final floorplan, and will be
written again from the final databases.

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
hold. The arrivals below come from flat timing of the r10 databases by ``make
handoff_check``. The flat clock reports give the late arrival at the same
registers from an extraction of their own, within 5 ps of these.

.. list-table:: Clock arrival at the reference registers, r10, in ns
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - Clock
     - Reference register
     - ss, late
     - ss, early
     - ff, late
     - ff, early
   * - ``clk``
     - ``u_bin_reader3.queue_word2[24]$_DFFE_PP_``
     - 4.538
     - 4.106
     - 1.703
     - 1.541
   * - ``ring_clk``
     - ``hold_config[60]$_DFFE_PN0P_``
     - 2.991
     - 2.706
     - 1.139
     - 1.031

A model reads more slack than flat timing in two ways. It keeps no on-chip
variation inside the block, because the model writer sets the derates aside,
and your own derates reach its clock-to-output arcs but not its setup and hold
checks. It also takes the longest path from the clock to each output for hold
as well as for setup. The table gives the model's slack less flat timing's for
each port group in the r10 run, at the corner where each check binds.

.. list-table:: Model against flat timing, r10, in ns
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Setup, ss
     - Hold, ff
   * - ``chain_in_*``, ``byp_in_*``
     - 0.114 to 0.191
     - 0.109 to 0.133
   * - ``chain_out_*``, ``byp_out_*``
     - 0.146 to 0.149
     - -0.032 to -0.031
   * - ``col_valid``, ``col_addr``
     - 0.020 to 0.276
     - 0.146 to 0.176
   * - ``col_ready``
     - 0.146 to 0.230
     - 0.520 to 1.268
   * - ``ring_in_data``, ``ring_byp_in_data``
     - 0.137 to 0.244
     - 0.058 to 0.095
   * - ``ring_in_shift``, ``ring_in_update``, ``ring_byp_in_shift``,
       ``ring_byp_in_update``, ``ring_byp_in_select``
     - 0.747 to 0.906
     - 0.058 to 0.076
   * - ``ring_out_*``, ``ring_byp_out_*``
     - 0.036
     - -0.009
   * - ``scan_in``
     - 0.148 to 0.442
     - 0.073 to 0.150
   * - ``scan_out``
     - 0.036 to 0.232
     - -0.053 to -0.009

The ring's shift, update and select inputs cross the block on long repeater
chains of about 16 ns at ss, and 5% of that makes most of their 0.9 ns.
``col_ready``'s shortest and longest paths from the clock differ by up to
1.27 ns at ff, and the model gives its hold the longest. Time those ports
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
from flat timing of the r10 databases (commit 90478a3) by ``make
handoff_check``, as the worst of the four instances. The top's side is the
time that the top's part of the worst setup path at ss takes, from the
reference register's clock arrival to an input pin, or from an output pin to
the next edge less the setup uncertainty, so you can hold it against the delay.
These figures will be measured again on the final floorplan.

.. list-table:: Partition port delays and flat timing, r10, in ns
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
     - 3.0 in
     - The top's synchronized ``clk`` reset, a register output on a buffer
       tree over the four partitions
     - 4.684
     - 5.716
     - 1.058
   * - ``ts[10:0]``
     - 3.0 in
     - The timebase register in the corridor, through an SRAM gap to the
       partition's bottom edge
     - 4.164
     - -0.031
     - 0.736
   * - ``col_mask[31:0]``
     - 3.0 in
     - The configuration registers beside each bin writer in the write strip
     - 0.867
     - 3.910
     - 0.307
   * - ``col_valid[31:0]``
     - 5.5 in
     - The top's 4.7 ns port budget plus the column-port buffer and wire
     - 5.573
     - 3.182
     - 0.117
   * - ``col_addr[447:0]``
     - 5.5 in
     - As ``col_valid``
     - 4.625
     - 1.529
     - 0.032
   * - ``col_ready[31:0]``
     - 5.5 out
     - The top's 4.7 ns port budget plus the column-port buffer and wire
     - 5.586
     - 1.744
     - 0.665
   * - ``hit_valid``
     - 2.5 out
     - The wire down to the bin writer's input register in the write strip
     - 11.589
     - 0.528
     - 0.220
   * - ``hit_word[31:0]``
     - 2.5 out
     - As ``hit_valid``
     - 1.113
     - 10.451
     - 0.154
   * - ``hit_bin[2:0]``
     - 2.5 out
     - As ``hit_valid``
     - 1.296
     - 10.595
     - 0.194
   * - ``scan_in[7:0]``
     - 7.333 in
     - 55% of the period, for the chain's wire from the top's scan ports at
       the bottom edge
     - 7.178
     - 2.743
     - 0.408
   * - ``scan_out[7:0]``
     - 7.333 out
     - As ``scan_in``
     - 9.482
     - 1.997
     - 0.622
   * - ``scan_en``
     - none
     - Held by case analysis in both modes
     - none
     - none
     - none

Six groups take more on the top's side than their delay. ``ts`` takes
4.16 ns of its 3.0 ns, and its paths into the arbiter's request registers miss
setup by 0.031 ns at ss in flat timing, although the partition's own sign-off
passes them. On the 2.99 to 1 floorplan ``ts`` arrives up to 4.5 ns and
``rst_n`` up to 7.0 ns after the mean clock at global route, so their delays
are now 5.0 and 7.5 ns, and the partition is closed for them (run record
r14). The table keeps the delays and slacks of r10 until the top on that
floorplan is timed flat. ``hit_valid`` also feeds the merge's count of held words in the
middle of the corridor, a path that takes 11.6 ns on the top's side. The 2.5 ns
was meant for the wire to the bin writer, and because the partition's side is a
register output, flat timing still leaves 0.53 ns. ``rst_n`` takes 4.68 ns
through its buffer tree and reaches only asynchronous pins, with 5.7 ns left.
``col_valid`` and ``col_ready`` are 0.07 and 0.09 ns over, and ``scan_out``
2.15 ns over, all with positive slack.

This flat timing reads the block's constraints as the hand-off writes them,
with the block's port delays counted from a register of the top. The project's
own flat timing counts them from the register nearest the mean of every
register, the partitions' included, so paths that start at the block's ports,
such as those through ``col_addr``, show slightly different slack there.
