# Revati-RDO

Revati-RDO is the segment readout aggregator of a stitched pixel sensor. One copy sits in the periphery of
each of the sensor's twelve segments. It takes hits from 128 column-group ports, packs neighbouring hits
into 32-bit hit words, sorts them into 256-cycle timestamp bins in four 512 x 32 SRAMs, and merges them
into the daisy chain that runs through the segments to the readout end, at one word per cycle (2.4 Gb/s).
An 8-bit register ring on its own clock holds the configuration. The block is built in sky130hd at
75 MHz as four copies of one hardened quadrant partition (`rdo_quadrant`) and a top level (`revati_rdo`).

![Routed top level on the 2.99 to 1 floorplan](runs/images/revati_rdo_route.png)

The routed top level on its 3,674.9 x 1,229.4 um floorplan (2.99 to 1), metal layers: the four partitions
in the top row over the four SRAMs, the merge and the chain's registers in the middle gap, and the top's
other logic in the write strip and the chain corridor. The picture is of the routed top of r23.

The specification is in `doc/` (start with `doc/interface.rst` and `doc/plan.rst`). Run records are in
`runs/`, and open items with their figures in `signoff/pending`.

## Status

The design is **not signed off**, and release 1.0 is not yet marked. The layout figures below come from
r23, one `make signoff` at commit c3118c6 with both levels built, signed off and checked in one clone, and
from r24, the same clone at 6ca0696, which rebuilt the top's routed repair stage and everything after it.
Both carry the RTL before b5d8d75, the mend of the late awaited trailer. Builds of the top with that mend
on r23's floorplan stopped at global route, where the added merge logic overflows the mouth of the middle
gap (589 to 754 overflows against 102 in r23, [r25](runs/r25_late_trailer_mend_global_route.rst)). With
the middle gap 80 um wider, as now committed, the first full build of the current RTL (r28) placed the top,
built its tree and routed globally with no overflow, and its first detailed route stalled on one violation
for 17 passes. With the router's passes ended at 30, the retry that routes the violating nets afresh left
the same shorts at the inputs of one `o21ai_0` in the chain corridor (4 violations), so the route stage stopped
([r28](runs/r28_widened_gap_first_build.rst)). No routed or signed-off layout of the current RTL exists yet. The bench,
mutant and coverage figures are those of the current RTL. A row names its run. A figure marked *estimate*
rests on the SRAM's typical-only timing view, which the kit gives for every corner (derated by 10% each
way). The partition signs off. On the top of r24 every sign-off check passes, drc, lvs, antenna, routing, ir,
clocks, setup and hold among them, except electrical (73 pins over the slew limit at ss) and the die area
and burst goals, which are open after three attempts and by the bin size. These items, with their causes,
are in `signoff/pending`, and the run records give the details. No ECO script or patch is kept: r23 to r28
are new layout runs.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sign-off, partition `rdo_quadrant` | SIGNOFF PASS | SIGNOFF PASS, 27 checks (setup +0.427 ns, hold +0.079 ns), the same figures as in r17 to r22, and `signoff run --release` PASS with 28 checks on the same databases | `make signoff`, [r23](runs/r23_reset_mends_full_run.rst) | closed |
| Sign-off, top `revati_rdo` | SIGNOFF PASS | RTL before b5d8d75, r24: 27 checks pass; open electrical (73 slew pins in `func` and `shift` at ss, worst 0.696 ns) and goals (die area, burst). Current RTL: no routed layout yet (r28: global route clean with the widened middle gap, detailed route stopped on four shorts at one cell's inputs) | `make signoff`, [r23, r24](runs/r23_reset_mends_full_run.rst), [r25](runs/r25_late_trailer_mend_global_route.rst), [r28](runs/r28_widened_gap_first_build.rst) | open |
| Setup at ss, 1.60 V, 100 C, 5% OCV, 13.333 ns | slack >= 0 | partition +0.427 ns; top *estimate* +0.268 ns on internal paths and +0.030 ns on output `byp_out_data[25]` (r24; r23: -0.096 ns there), extracted | sign-off, [r23, r24](runs/r23_reset_mends_full_run.rst) | met in the partition; top met as an *estimate* |
| Hold at the fast corner | slack >= 0 | partition +0.079 ns; top *estimate* +0.102 ns (r24) | sign-off, [r23, r24](runs/r23_reset_mends_full_run.rst) | met in the partition; top met as an *estimate* |
| Flat timing through both levels | slack >= 0 | *estimate*: `func` setup +0.108 ns at ss (`byp_out_data[25]`), hold +0.086 ns at ff; `shift` +7.613 and +0.086 ns. SRAM read path from `dout1` (changes after the falling edge of `clk1`, registered at the next rising edge) on its own: setup +5.420 ns at ss, hold +6.589 ns | `scripts/own_flat_timing.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | met as an *estimate* |
| Chain throughput | 2.4 Gb/s | 2.4001 Gb/s | bench `+test=workload`, [r23](runs/r23_reset_mends_full_run.rst) | closed |
| Chain latency | 4 cycles | 4 (2 without bypass) | bench, largest over all runs | closed |
| First local word after the upstream trailer | 5 cycles | 4 (2 without bypass) | bench | closed |
| Burst of 32 x FIFO_DEPTH hits into one quadrant, accepted hits that do not leave on `chain_out` (counted drops included) | 0 | 64 of 128 at FIFO_DEPTH 4: a bin holds 64 words, so the hits after the 64th are dropped at the full bin and counted in the trailer. Every FIFO_DEPTH from 4 to 12 gives at least 128 hits | bench `+test=burst` (commit 08691dd), [r23](runs/r23_reset_mends_full_run.rst) | open: a miss set by the bin size |
| Clock insertion, flop and SRAM pins, both levels | 6.0 ns | routed, flat: `clk` 4.829 ns at ss and 1.771 ns at ff, `ring_clk` 4.871 ns and 1.832 ns, over 23,590 `clk` and 301 `ring_clk` flip-flop and SRAM clock pins | `scripts/own_flat_timing.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Clock skew, whole domain | 0.7 ns | routed, flat: `clk` 0.801 ns at ss and 0.285 ns at ff (earliest `u_bin_ram3.write_data[20]`, latest partition flip-flops); `ring_clk` 0.275 ns and 0.112 ns. Top registers alone: 0.769 ns at ss, latest the `byp_out` registers. r18 read 0.451 ns flat. The routed balance that r23 and r24 skipped runs again from f484177, untried in a full build: in scratch on r24's routed top it left the top's registers at 4.55 to 4.80 ns | `scripts/own_flat_timing.tcl`, `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | open at ss |
| Hold buffers | under 8% of cell area | partition 2.0%; top 0.62%, flat 1.82% | `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Utilization, partitions | 50% | 49.9%, 262,975 um2 of cells and taps on 526,724 um2 of rows | `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | closed |
| Utilization, top's free area | 45% | 19.6% of the free rows, with the middle gap at 61.7%. At most about 47% with strips of zero height at 3 to 1 (`doc/plan.rst`, Main sizes) | `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | open after three attempts (r11 to r13) |
| Die area (locked goal) | at most 3,720,000 um2 | 4,518,118 um2 (3,674.94 x 1,229.44 um) | `signoff` goals, [r23](runs/r23_reset_mends_full_run.rst) | open after three attempts (r11 to r13) |
| Channels between partitions | at most 40 um | 39.10 um | `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Static IR drop, both levels added | 3% per rail | top at sign-off 1.065% (VPWR) and 1.018% (VGND); both levels added 1.088% and 1.035%, with the supply at the five spine feet on the bottom edge | `signoff` ir, `scripts/own_ir_sum.py`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Partition cells (estimate 16,000) | FIFO_DEPTH 4 to 12 | 16,531 at FIFO_DEPTH 4 | synthesis ([r01](runs/r01_fifo_depth.rst)) | set |
| Top's own cells (estimate 14,000) | | 12,584 at synthesis | sign-off size, [r23](runs/r23_reset_mends_full_run.rst) | recorded |
| Outline, about 3 to 1 | 3 to 1 | 3,674.9 x 1,229.4 um, 2.99 to 1 | `scripts/own_targets.tcl`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Top global route | no overflow | r23: 102 overflows at global route (r22: none), then routed clean. With b5d8d75 on r23's floorplan: 589 to 754 overflows at the mouth of the middle gap, and the build stops (GRT-0228). With the middle gap widened to 305.9 um: no overflow, 1,861,074 um (r28, `make signoff` at 9fd15ae and bbb7bae) | [r23](runs/r23_reset_mends_full_run.rst), [r25](runs/r25_late_trailer_mend_global_route.rst), [r28](runs/r28_widened_gap_first_build.rst) | met |
| Scan shift, partition | every chain flushes | 8 chains of 677 to 678 flops flush intact | `scripts/own_scan_sim.py rdo_quadrant`, [r23](runs/r23_reset_mends_full_run.rst) | closed |
| Scan shift, top | every chain flushes | 37 chains (32 partition chains through the top, 4 `clk` chains of 472 or 473, the `ring_clk` chain of 295) flush intact | `scripts/own_scan_sim.py revati_rdo`, [r23](runs/r23_reset_mends_full_run.rst) | met |
| Four-state simulation | no unknown control output after reset | 0 unknown samples of 4,752 | `scripts/own_xprop.py` in CI | closed |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 20/20 (survivors 6, 13 and 26); partition 29/30 and 20/20 with its own-port bench (survivor 15) | `signoff` mutants in CI at 4d6c7de, run locally | met, survivors listed |
| Coverage | 90% lines and branches | top 99.6% and 98.2%; partition 100% and 100% | `signoff` coverage in CI at 4d6c7de, run locally | closed |
| Hand-off views | every view built and read back | `make handoff_views` and `handoff_check` (10 items) pass on the databases of r23; the text views in `views/` are from r23, on which the top is not signed off | `make handoff_check`, [r23](runs/r23_reset_mends_full_run.rst) | built from a database that is not signed off |

Two limits of the requirements stay missed after three well-founded attempts on the outline (r11, r12 and
r13): the top's free area at 45% utilization and the locked die-area goal that follows from it. At 3 to 1
the free area is the SRAM row's gaps and the strips, and 45% of it would need strips of zero height. The
strips that route are 190 um in all, so the top's cells fill 19.6% of its free rows (r23) and the die is
4,518,118 um2 against 3,720,000 (`doc/plan.rst`, Main sizes). Both stand in `signoff/pending`.

The top-level bench tests every partition where it stands, and a second bench drives one partition alone
at its own ports (`tb/rdo_quadrant_tb.sv`, runs `traffic` and `resets`, given as an extra bench in the
partition's sign-off configuration). It models the partition cycle by cycle from *Revati-RDO interface*,
sections Column-group ports and Arbitration, and checks `col_ready` and every hit word in every cycle,
with `rst_n` falling at several points of a cycle in mid-traffic and hits offered during the reset and in
the first cycle after it. It catches partition mutants 3 and 98 (`active` stuck at 1), which raise
`col_ready` while `rst_n` is low and in the first cycle after it rises, where the top's accepting term
hides them. Note that sign-off counts an extra bench for coverage and mutants but not at a release, where
the partition's figures are those of the top-level bench alone (28 of 30 and 19 of 20).

Four mutants survive, partition 15 and top 6, 13 and 26. No input that the specification allows tells
them from the design, so they stay listed as survivors and are not excluded. Sign-off proved top mutant
13 equivalent at 3f22b72, on the same RTL, and left its proof undecided at 4d6c7de (ABC's conflict limit
of 500), so it counts as a survivor there. The late-trailer mend drew control mutant 101 (the count of a
closing bin moved also in the cycle of a late header at fine time 254), which the bench caught from
9b2188e on.

Top mutant 13 takes the reset off `active` in quadrant 0, so that `active` is 1 from the first edge of
`clk` on and stays 1 through every later reset. `active` is read only by the ready term of the quadrant's
FIFOs, and the top ANDs both the quadrant's `col_valid` and its `col_ready` with `accepting`, which is the
merge's `locked`. `locked` and `active` take the same synchronized reset. Let `rst_n` be sampled high at
the edge that ends cycle c, so that the `clk` domain is out of reset from cycle c + 2 (*Revati-RDO
interface*, section Resets). In cycle c + 2 the design's `active` is 0, the mutant's is 1 and `locked` is
0 in both. At the edge that ends cycle c + 2 `active` is set in both, and `locked` takes `chain_head` or a
header in the upstream stage, which the reset has cleared, so `locked` rises in cycle c + 4 at the
earliest. In every cycle in which the two values of `active` differ, `accepting` is 0, nothing is stored
and `col_ready` at the top's ports is 0 in both. The same holds however the reset ends, because `locked`
can rise only at an edge that also sets `active`. A hit offered on quadrant 0 in the first cycle after the
reset, as in the runs `resets` and `fifo`, is refused by both. Two checks outside the bench back this: an
induction proof with Yosys (`sat -tempinduct` after `clk2fflogic`, on a copy of the RTL with the SRAM and
clock-gate cells replaced by stand-ins) that `locked` implies `active` under any inputs and clock order,
and the design and the mutant run side by side through every bench run with the same outputs in every
cycle. Neither is part of the repository.

Partition mutant 15 takes the reset off `pending_valid` of group 31. Let a hit be accepted on group 31 in
cycle c - 1, so that `pending_valid` is 1 in cycle c, and let `rst_n` fall during cycle c. The design
clears `pending_valid` at once, and the mutant keeps it until the next rising edge. Both clear `active` at
once, so `col_ready` and the store enable are 0 from the fall on. The partition's `rst_n` comes from the
top's reset synchronizer, which holds it low over at least two edges, so it is still low at the edge that
ends cycle c. At that edge the mutant loads the store enable, which is 0, and agrees with the design from
cycle c + 1 on. The one trace of that edge is that the mutant writes the pending hit into entry 0 and into
the newest entry's fine time and hitmap, while the count, the indices, the window counter and the arbiter
are held in reset. After the reset the FIFO is empty with slot 0 next, and the first hit opens a new entry
there. No window is open, so that hit reads neither copy, and it overwrites all three before anything
reads them. Only a reset pulse that starts and ends between two edges shows the mutant (as an extra hit
word, seen on a copy of the RTL), and the partition's `rst_n` never does that.

Top mutant 6 puts the clock gate of entry 3 of group 13 in quadrant 2 on the inverted clock. Its latch
then follows the enable while `clk` is high, and the entry loads on the falling edge in the middle of
cycle c instead of at its end. The enable and the data come only from FIFO registers that change on rising
edges, so the entry takes the same value half a cycle early. The entry is read only by the arbiter's hit
word register, at the rising edge that ends the cycle after its grant, so the mutant shows only if an
entry is written in the cycle in which it is captured. A push writes the slot after the newest entry,
which is the head only when the FIFO is empty (nothing is granted) or full (nothing is pushed, because
`col_ready` counted the pending hit). A pack writes the newest entry in the cycle after its hit. For a
first hit in cycle t0 the last pack is written at the end of cycle t0 + 8, or at the end of cycle t1 when
a newer entry opens in cycle t1. The entry is granted in cycle t0 + 8 or t1 + 1 at the earliest and
captured at the end of the cycle after, at least one cycle after its last write. When `rst_n` falls in the
second half of a cycle the mutant may write an entry that the design leaves alone, but after a reset every
slot is pushed before it is read. Only `scan_en` held high during traffic shows the mutant (seen on a copy
of the RTL), and functional operation holds it low.

Top mutant 26 reads `bin_age < 4` in bin writer 0 as `< 5`. The two differ only for a word judged with (N
- b) mod 8 = 4, which the design drops as late and the mutant writes. A word's bin b is `ts[10:8]` in the
cycle t that accepts its first hit, and N in cycle t is the frame of `ts`, or one more from fine time 252.
The word is judged at most 139 cycles after t (*Revati-RDO interface*, section Arbitration), and N steps
once in 256 cycles, so while the timebase runs on N - b is 0 or 1 when the word is judged. A late header
moves `ts` back within its frame and leaves N as it is, so it can only delay N's next step. A mismatching
header reloads `ts` to any frame, and only then can N - b reach 4. The reload empties the bins in its own
cycle and opens the reload flush window, in which the writer drops every word for 144 cycles whatever its
bin. A word accepted up to the reload cycle is judged inside that window, and a word judged after it was
accepted after the reload and carries a bin of the new numbering. `rst_n` clears the partitions with the
writers. No run of the top-level bench sees a late word, and the partition's bench measures a longest wait
of 129 cycles from first hit to `hit_valid` under saturation, against 138 allowed.

## RTL freeze

The RTL was frozen at commit 4ce9e5a, which the top's placement reports called for (runs/r09). Two
changes since mend defects found by tests at the block's ports: 0c16fe2 (the configuration in use after an
`rst_n` alone, and the drop count of a trailer one slot late) and b5d8d75 (the drop count of a late awaited
trailer with a full bin or a skipped frame behind it). Every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message. CI checks the coverage from the freeze on.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): sign-off's lock, design, bench, mutant and coverage checks, the partition through placement with the plan check, and `signoff --early` on both levels |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` with `LEVEL=rdo_quadrant` or `LEVEL=revati_rdo` | One stage of the flow, with a database saved after each |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make handoff` | The hand-off views of both levels' final databases in `build/handoff/`: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, SDC by mode, budgets and the flat clock report |
| `make handoff_check`, `handoff_check_selftest` | The views read back as a macro and timed against flat timing, and the check's failures on bad views |
| `make model` | The Murphi models of bin ownership and slot order (outside CI) |
| `python3 model/test_model.py` | Self-checks of the cycle-accurate reference model |

`build/` holds every generated file. A stage reruns when the content of its inputs changes.

## Tools

The project needs these installed tools, and copies none of their files:

| Tool | Use |
|---|---|
| `signoff` 1.6 | Sign-off: bench, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS. Only its SIGNOFF PASS counts as signed off |
| Yosys 0.69 (with read_slang) | Synthesis |
| OpenROAD | Floorplan, power grid, placement, clock tree, routing, extraction and timing |
| Verilator 5, Icarus Verilog 13 | Testbench, scan shift and four-state simulation |
| KLayout 0.30 | GDS streaming and layout pictures |
| rumur | Murphi model checking (`make model`) |
| sky130A PDK | sky130_fd_sc_hd cells and the sky130 SRAM macros |
