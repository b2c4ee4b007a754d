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
other logic in the write strip and the chain corridor. The picture is of the routed top of r16, finished
with no routed repair round.

The specification is in `doc/` (start with `doc/interface.rst` and `doc/plan.rst`). Run records are in
`runs/`, and open items with their figures in `signoff/pending`.

## Status

The design is **not signed off**. The figures below name the commit and the run that produced them. A
figure marked *estimate* rests on an unrouted database, ideal clocks or the SRAM's typical-only model.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sign-off, partition `rdo_quadrant` | SIGNOFF PASS | SIGNOFF PASS, 27 checks, rebuilt by one `make signoff` from a clean clone of d4e43ee (setup +0.427 ns, hold +0.079 ns) | `make signoff`, [r17](runs/r17_straps_across_blocks.rst) | closed |
| Sign-off, top `revati_rdo` | SIGNOFF PASS | not yet: SIGNOFF FAIL in the same `make signoff` run, 24 checks passed; routing, drc and lvs failed only on their pending rows of the time (now removed, the three are clean); open electrical (103 slew pins, worst 0.644 ns, and one SRAM `dout1` at 27.93 fF against 27.56) and goals (die area) | `signoff run`, [r17](runs/r17_straps_across_blocks.rst) | open |
| Setup at ss, 1.60 V, 100 C, 5% OCV, 13.333 ns | slack >= 0 | partition +0.427 ns; top +0.065 ns (sign-off, extracted) | [r17](runs/r17_straps_across_blocks.rst) | met at both levels |
| Hold at the fast corner | slack >= 0 | partition +0.079 ns; top +0.065 ns (sign-off) | [r17](runs/r17_straps_across_blocks.rst) | met at both levels |
| Flat timing through both levels | slack >= 0 | `func`: setup +0.076 ns at ss (`u_bin_writer0.write_bin[2]`), hold +0.084 ns at ff; `shift`: setup +8.323 ns at ss, hold met at both corners | `scripts/own_flat_timing.tcl`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Chain throughput | 2.4 Gb/s | 2.4001 Gb/s | bench `+test=workload`, commit 35db900 | closed |
| Chain latency | 4 cycles | 4 (2 without bypass) | bench, largest over all runs | closed |
| First local word after the upstream trailer | 5 cycles | 4 (2 without bypass) | bench | closed |
| Burst of 32 x FIFO_DEPTH hits, hits lost | 0 | 0 | bench `+test=burst` | closed |
| Clock insertion, flop and SRAM pins, both levels | 6.0 ns | routed, flat: 4.850 ns at ss and 1.780 ns at ff for `clk`, 4.589 ns and 1.713 ns for `ring_clk`, over 23,588 flip-flop and SRAM clock pins | `scripts/own_flat_timing.tcl`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Clock skew, whole domain | 0.7 ns | routed, flat: `clk` 0.722 ns at ss (earliest `u_bin_ram0.write_data[31]` at 4.128 ns) and 0.270 ns at ff; `ring_clk` 0.239 ns at ss and 0.094 ns at ff (0.625 ns for `clk` at ss in r16) | `scripts/own_flat_timing.tcl`, [r17](runs/r17_straps_across_blocks.rst) | open at ss for `clk` |
| Hold buffers | under 8% of cell area | partition 2.0%; top 0.36%, flat 1.79% | `scripts/own_targets.tcl`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Utilization, partitions | 50% | 50.0% at floorplan sizing, 253,980 um2 of cells routed on a 541,820 um2 die | partition sign-off, r13 | closed |
| Utilization, top's free area | 45% | 19.1% of the free rows on the routed top of r16 (the copy finished with no routed repair round), with the middle gap at 61.1%. At most about 47% with strips of zero height at 3 to 1 (`doc/plan.rst`, Main sizes) | `scripts/own_targets.tcl`, [r16](runs/r16_repair_on_global_routes.rst) | open |
| Channels between partitions | at most 40 um | 39.10 um | top floorplan, r13 | met |
| Static IR drop, both levels added | 3% per rail | top at sign-off 1.07%; both levels added 1.093% (VPWR) and 1.04% (VGND), with the supply at the five spine feet on the bottom edge | `signoff` ir, `scripts/own_ir_sum.py`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Partition cells (estimate 16,000) | FIFO_DEPTH 4 to 12 | 16,531 at FIFO_DEPTH 4 | synthesis ([r01](runs/r01_fifo_depth.rst)) | set |
| Top's own cells (estimate 14,000) | | 12,085 at synthesis | synthesis | recorded |
| Outline, about 3 to 1 | 3 to 1 | 3,674.9 x 1,229.4 um, 2.99 to 1, measured on the routed top of r16 by the targets script, with the partition widened to 869.86 um (r13) | `scripts/own_targets.tcl`, [r16](runs/r16_repair_on_global_routes.rst) | met, top not signed off |
| Top global route | no overflow | 34 overflows before the repair round on the global routes; the detailed router resolves them, and the first route converges with no antenna nets after three repair rounds | [r17](runs/r17_straps_across_blocks.rst) | open |
| Scan shift, partition | every chain flushes | 8 chains of 677 to 678 flops flush intact | `scripts/own_scan_sim.py rdo_quadrant`, commit cd41b07 | closed in the partition |
| Scan shift, top | every chain flushes | 37 chains (32 partition chains through the top, 4 `clk` chains, 1 `ring_clk` chain) flush intact, 77 items | `scripts/own_scan_sim.py revati_rdo` on the routed netlists of r16 | met |
| Four-state simulation | no unknown control output after reset | 0 unknown samples of 4,752 | `scripts/own_xprop.py` in CI | closed |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 20/20 (r16: survivors 6, 13 and 26); partition 29/30 and 20/20 with its own-port bench (28/30 and 19/20 at a release, which counts the top-level bench only) | `signoff --only mutants` | met, survivors listed |
| Coverage | 90% lines and branches | top 99.6% and 98.4%; partition 100% and 100% | `signoff --only coverage` | closed |

One `make signoff` from a clean clone of d4e43ee rebuilt both levels to GDS with no stage run by hand (r17).
The power grid stage had run the strip straps of met4 across the partitions and SRAMs, whose routing
views carry no met4 obstruction, and those straps were the cause of the m4.2 markers, the LVS faults at
the blocks' inner met4 and the supply shorts of r15 and r16. They are now cut back to the blocks' halos,
and the SRAMs' pin-edge blockages are grown to the 0.4 um that wide met4 needs. Routing, drc and lvs are
clean. The detailed route now fails on a violation that it leaves, and the routed repair round, which left
one, was dropped. Open on the top are 103 slew pins (the long nets run on met1 through the thin strips),
one SRAM `dout1` at 1.3% over its capacitance limit, the flat skew of `clk` at ss (0.722 ns) and the
die-area and free-area goals. The hand-off views in `views/` are still those of r16.

The partition was widened to 869.86 x 622.88 um, so that the top keeps 3 to 1 with the 190 um of strips
that route, and signed off again (r13). On that outline (3,674.9 x 1,229.4 um, 2.99 to 1) the merge, the
timebase and the chain's input, delay and output registers are held together in the middle SRAM gap, and
the port budgets carry the wires to the left and right edges. Placed freely, the output registers had
gone to the right edge, and the merge's select crossed half the die to them in one cycle (-5.73 ns). With
the anchor the top reaches global route with no overflow, and eight rounds of early-branch delay bring its
clock within 0.365 ns over the whole domain at the tree stage (r13). Its first detailed route ends clean.

The antenna nets that diodes cannot repair, long nets into partition pins, SRAM pins and flip-flop inputs,
now end on a buffer with a large gate, which the global-route stage puts beside every input pin more than
2,000 um per um2 of gate from its driver (284 pins), and each antenna repair round runs in a session of
its own (r14). The partition's `ts` and `rst_n` budgets were set again from the top's arrivals (5.0 and
7.5 ns, review row R19), and the rebuilt partition signs off with them.

With the rebuilt partition the top's first detailed route stalled at several hundred met1 and met2 shorts
at the bottom of the middle gap, where the placed cells filled 97% of a 100 x 50 um box. Every top-level
cell now has one site of padding in placement, which brings that box to 70%, and the first route converges
(r15). The routed repair stage then had 1,145 nets to reroute and did not converge. The top now repairs
slew, capacitance, setup and hold once on its global routes, with two congestion iterations for each net
that the repair changes (r16). Its first route converges in 14 passes, and setup and hold then pass at
sign-off, flat through both levels at both corners, with the flat skew within 0.7 ns on both clocks (the
ring clock's tree now gets the same early-branch delay as the main clock's). The routed repair stage
converged but left 50 pins over the slew limit, because each rerouted net went round the congestion again.
The finish stage gives the SRAMs and partitions their met4 obstructions back, so the layout's LEFs are the
blocks' own (macros passes), and the routing check now shows where the router kept no spacing to the
routing blockages that stood in for them. The top is therefore not signed off on this floorplan: open are
slew and one SRAM `dout1` capacitance (electrical), met4 at the SRAMs' `dout1` edge and the grid against
the partitions' obstruction (routing), the lvs faults at the blocks' edges and 276 m4.2 markers near the
partitions' top edge (drc), and the die-area goal. A repair on the global routes with half the slew
limit to spare was tried and stopped after 65 minutes in its first pass, so the routed slews still need a
cheaper cure.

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
them from the design, so they stay listed as survivors and are not excluded.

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

The RTL is frozen at commit 4ce9e5a, the last RTL change, which the top's placement reports called for
(runs/r09). From then on an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. CI checks the coverage from the freeze on.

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
