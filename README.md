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
other logic in the write strip and the chain corridor. The picture is of the routed top of r17.

The specification is in `doc/` (start with `doc/interface.rst` and `doc/plan.rst`). Run records are in
`runs/`, and open items with their figures in `signoff/pending`.

## Status

The design is **not signed off**, and release 1.0 is not yet marked. The figures below name the commit and
the run that produced them. A figure marked *estimate* rests on an unrouted database, ideal clocks or the
SRAM's typical-only model. The last complete `make signoff` from a clean clone is r17 (commit d4e43ee).
r18 took the routed top of r17 through the routed repair stage of commit 02f6ebc, on a copy, and then through
the finish stage, sign-off's timing and electrical groups and the project's flat timing; its figures are
marked r18. The next `make signoff` from a clean clone, r19 (commit 0dfa835), signed off the partition
again and stopped at the top's first detailed route on one met4 spacing beside an SRAM pin. r21, from a
clean clone of e8ad781 with the fixes up to a369deb pulled in before the stages that they change, signed
off the partition again and routed the top with no overflow, no antenna and no routing violation, and was
stopped in the first round of the routed repair stage, so it gives no repaired or signed-off top either.
r22, from a clean clone of 064d1d8, signed off the partition again, routed the top (its first detailed
route converged in 7 passes against 25) and was stopped in its first routed repair round when the session
ended. A copy of r21's build with the top's scripts of 064d1d8, whose routed top equals r22's, went ahead
through every routed repair round; its figures are marked "r22 copy".

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sign-off, partition `rdo_quadrant` | SIGNOFF PASS | SIGNOFF PASS, 27 checks, rebuilt by one `make signoff` from a clean clone of d4e43ee (setup +0.427 ns, hold +0.079 ns), and again with the same figures from clean clones of 3faf3bb, 0dfa835 and e8ad781 | `make signoff`, [r17](runs/r17_straps_across_blocks.rst), [r19](runs/r19_clean_clone_top_route.rst), [r21](runs/r21_clean_clone_routed_repair.rst) | closed |
| Sign-off, top `revati_rdo` | SIGNOFF PASS | not yet: SIGNOFF FAIL in r17, 24 checks passed; routing, drc and lvs failed only on their pending rows of the time (now removed, the three are clean); open electrical and goals (die area). r18: timing groups pass, electrical open with 31 slew pins (worst 0.667 ns) and one SRAM `dout1` at 27.61 fF against 27.56. r19: not built past the first detailed route. r21: routed (setup -0.191 ns, hold +0.061 ns, extracted, flow's report), stopped in the first routed repair round. r22 copy: five routed repair rounds routed clean; `signoff run --only timing,antenna,routing,placement` passed 10 checks (setup +0.368 ns, hold +0.101 ns, clocks, antenna, routing) with electrical open on 33 slew pins (worst 0.782 ns) and no SRAM pin over its capacitance limit | `signoff run`, [r17](runs/r17_straps_across_blocks.rst); `signoff run --only timing,electrical`, [r18](runs/r18_routed_clock_and_repair.rst); [r19](runs/r19_clean_clone_top_route.rst), [r21](runs/r21_clean_clone_routed_repair.rst), [r22](runs/r22_port_repeaters.rst) | open |
| Setup at ss, 1.60 V, 100 C, 5% OCV, 13.333 ns | slack >= 0 | partition +0.427 ns; top *estimate* +0.065 ns (r17), +0.254 ns (r18), +0.368 ns (r22 copy) (sign-off, extracted; the top's paths include the SRAM's, on its typical-only view) | [r17](runs/r17_straps_across_blocks.rst), [r18](runs/r18_routed_clock_and_repair.rst) | met in the partition; top met as an *estimate* |
| Hold at the fast corner | slack >= 0 | partition +0.079 ns; top *estimate* +0.065 ns (r17), +0.101 ns (r18), +0.101 ns (r22 copy) (sign-off; the top's paths include the SRAM's, on its typical-only view) | [r17](runs/r17_straps_across_blocks.rst), [r18](runs/r18_routed_clock_and_repair.rst) | met in the partition; top met as an *estimate* |
| Flat timing through both levels | slack >= 0 | *estimate* (includes the SRAM paths), r18: `func` setup +0.269 ns at ss (`u_bin_writer0.write_bin[2]`), hold +0.086 ns at ff; `shift` setup +8.459 ns at ss, hold +0.086 ns at ff (r17: `func` +0.076 and +0.084 ns). The SRAM read path (`dout1` changes after the falling edge of `clk1` and is registered at the next rising edge) has no figure of its own yet | `scripts/own_flat_timing.tcl`, [r17](runs/r17_straps_across_blocks.rst), [r18](runs/r18_routed_clock_and_repair.rst) | met as an *estimate* |
| Chain throughput | 2.4 Gb/s | 2.4001 Gb/s | bench `+test=workload`, commit 35db900 | closed |
| Chain latency | 4 cycles | 4 (2 without bypass) | bench, largest over all runs | closed |
| First local word after the upstream trailer | 5 cycles | 4 (2 without bypass) | bench | closed |
| Burst of 32 x FIFO_DEPTH hits into one quadrant, accepted hits that do not leave on `chain_out` (counted drops included) | 0 | 64 of 128 at FIFO_DEPTH 4: a bin holds 64 words, so the hits after the 64th are dropped at the full bin and counted in the trailer. Every FIFO_DEPTH from 4 to 12 gives at least 128 hits | bench `+test=burst` | open: a miss set by the bin size |
| Clock insertion, flop and SRAM pins, both levels | 6.0 ns | routed, flat, r18: `clk` 4.855 ns at ss and 1.782 ns at ff, `ring_clk` 4.522 ns and 1.692 ns, over 23,588 flip-flop and SRAM clock pins | `scripts/own_flat_timing.tcl`, [r17](runs/r17_straps_across_blocks.rst), [r18](runs/r18_routed_clock_and_repair.rst) | met |
| Clock skew, whole domain | 0.7 ns | routed, flat, r18: `clk` 0.451 ns at ss and 0.168 ns at ff (r17: 0.722 ns at ss, earliest `u_bin_ram0.write_data[31]`); `ring_clk` 0.234 ns and 0.093 ns | `scripts/own_flat_timing.tcl`, [r18](runs/r18_routed_clock_and_repair.rst) | met in r18, not yet in a clean-clone run |
| Hold buffers | under 8% of cell area | partition 2.0%; top 0.36%, flat 1.79% | `scripts/own_targets.tcl`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Utilization, partitions | 50% | 50.0% at floorplan sizing, 253,980 um2 of cells routed on a 541,820 um2 die | partition sign-off, r13 | closed |
| Utilization, top's free area | 45% | 19.1% of the free rows on the routed tops of r16 and r17, with the middle gap at 61.1%. At most about 47% with strips of zero height at 3 to 1 (`doc/plan.rst`, Main sizes) | `scripts/own_targets.tcl`, [r17](runs/r17_straps_across_blocks.rst) | open after three attempts (r11 to r13) |
| Die area (locked goal) | at most 3,720,000 um2 | 4,518,100 um2 (3,674.9 x 1,229.4 um) | `signoff` goals, [r17](runs/r17_straps_across_blocks.rst) | open after three attempts (r11 to r13) |
| Channels between partitions | at most 40 um | 39.10 um | top floorplan, r13 | met |
| Static IR drop, both levels added | 3% per rail | top at sign-off 1.07%; both levels added 1.093% (VPWR) and 1.04% (VGND), with the supply at the five spine feet on the bottom edge | `signoff` ir, `scripts/own_ir_sum.py`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Partition cells (estimate 16,000) | FIFO_DEPTH 4 to 12 | 16,531 at FIFO_DEPTH 4 | synthesis ([r01](runs/r01_fifo_depth.rst)) | set |
| Top's own cells (estimate 14,000) | | 12,085 at synthesis | synthesis | recorded |
| Outline, about 3 to 1 | 3 to 1 | 3,674.9 x 1,229.4 um, 2.99 to 1, measured on the routed top by the targets script, with the partition widened to 869.86 um (r13) | `scripts/own_targets.tcl`, [r17](runs/r17_straps_across_blocks.rst) | met, top not signed off |
| Top global route | no overflow | r19, r21 and r22: no overflow (r17: 34 overflows left for the detailed router). With the met3 blockages in the SRAMs' pin bands, the first detailed route converged in 25 passes in r21, and in 7 in r22 with the chain's port nets repeated along the corridor; three antenna rounds left no antenna in both | [r17](runs/r17_straps_across_blocks.rst), [r19](runs/r19_clean_clone_top_route.rst), [r21](runs/r21_clean_clone_routed_repair.rst), [r22](runs/r22_port_repeaters.rst) | met in r22 |
| Scan shift, partition | every chain flushes | 8 chains of 677 to 678 flops flush intact | `scripts/own_scan_sim.py rdo_quadrant`, [r17](runs/r17_straps_across_blocks.rst) | closed in the partition |
| Scan shift, top | every chain flushes | 37 chains (32 partition chains through the top, 4 `clk` chains, 1 `ring_clk` chain) flush intact | `scripts/own_scan_sim.py revati_rdo`, [r17](runs/r17_straps_across_blocks.rst) | met |
| Four-state simulation | no unknown control output after reset | 0 unknown samples of 4,752 | `scripts/own_xprop.py` in CI | closed |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 20/20 (survivors 6, 13 and 26); partition 29/30 and 20/20 with its own-port bench (28/30 and 19/20 at a release, which counts the top-level bench only) | `signoff --only mutants` | met, survivors listed |
| Coverage | 90% lines and branches | top 99.6% and 98.4%; partition 100% and 100% | `signoff --only coverage` | closed |
| Hand-off views | every view built and read back | `make handoff`, `handoff_check` (10 items) and `handoff_check_selftest` (each broken view fails) pass on the databases of r17; the text views in `views/` are from r17 | `make handoff_check`, [r17](runs/r17_straps_across_blocks.rst) | built from a database that is not signed off |

Two limits of the requirements stay missed after three well-founded attempts on the outline (r11, r12 and
r13): the top's free area at 45% utilization and the locked die-area goal that follows from it. At 3 to 1
the free area is the SRAM row's gaps and the strips, and 45% of it would need strips of zero height. The
strips that route are 190 um in all, so the top's cells fill 19.1% of its free rows and the die is
4,518,100 um2 against 3,720,000 (`doc/plan.rst`, Main sizes). Both stand in `signoff/pending`.

The routed top of r17 left three items that the routed database decides. The flat skew of `clk` at ss was
0.722 ns, because the tree is balanced on placement estimates and the middle gap's dense leaves came
0.2 ns later on the routed wires while the end blocks' taps did not. The first routed repair round now
balances the register tree again with the extracted wires (66 buffers), and r18 read 0.451 ns flat. The
routed repair estimated none of the nets that it changed (EST-0027) and ended 650 to 820 um runs of met1 on
a `buf_6`; it now estimates them. Its rounds were dropped on met5 shorts at the SRAM row's bottom strap,
because the incremental global route, with overflow allowed and two congestion iterations, ran the changed
nets on met4 through the SRAMs' blockages; it now routes them with 30 iterations and no overflow, and every
round of r18 routed clean. Open on the top are 31 slew pins, the worst of them on nets of 650 to 800 um from a
repair buffer to an antenna buffer that run mostly on met1 at about 1.5 times their Steiner length, one SRAM
`dout1` at 0.2% over its capacitance limit (its capture register stood 75 um from the pin; the placement now
puts every capture register beside its pin, at 18.9 um at most on a copy of the r17 floorplan), the two area
goals, and a `make signoff` from a clean clone with these changes.

The `make signoff` of r19, from a clean clone of 0dfa835 with these changes, signed off the partition again
and stopped at the top's first detailed route, whose 64 passes ended on one met4 spacing beside SRAM 1's
`din0[31]` pin. The net's guides ran on met3 along the 1.36 um band that the SRAM leaves free between its pin
edge and its supply ring, and the violation lay in that band, 0.255 um from the grown blockage beside the
pin. The route stage now routes the nets of its last violations again (both tries ended on the same spot),
and the top's grid script blocks met3 in each SRAM's pin bands, so that the pins are reached on met4. On a
copy of r19's global route with those blockages, the detailed route ended with no violation in 13 passes,
and each SRAM `dout1` net carried at most 5.8 fF at ss, against 27.93 fF in r17. The first antenna round on that
copy inserted 256 diodes and its route then stopped on a reset pin with no access point (DRT-1231). The
router loses that pin's access point only when a worker takes up the routed net around it. A route that
stops so now lists the pins and runs again in a new session, which takes up those nets' wires first, and
the round then routed clean (runs/r19).

The copy, taken on through the routed repair stage ahead of r21, showed that every round after the first
stopped with GRT-0703, because the incremental global router could not join the routes of the two nets of
a buffer that the timing repair removed. The routed timing repair now keeps every buffer, a later round
that stops with an error is dropped like one that leaves routing violations, and a round repairs the
antennas that the last route left before any further timing repair, so that the finish stage's antenna
gate is never left to a dropped round. The repair of routed slews on wires twice their estimate (runs/r20),
which had taken single rounds on a copy of r18 from 31 slew pins to about 10, was taken out, since its
second round stopped in the same way. In r21 the first routed repair round changed 597 nets (64 clock
buffers, 41 repair and 58 hold buffers) and its detailed route began at 12,995 violations against 6,817 on
the copy, and stood at 268 after 13 passes when the run was stopped (runs/r21). Nine tenths of its
violations lay in the corridor under the middle gap and SRAM 2. The cells there were the repair's repeaters
of the chain, bypass and ring port nets: the repair spaced each net's repeaters about 300 um from its
driver, these nets start and end together, so every bit's repeater fell at the same few places, and
legalization packed 86 of them into one tile of 100 by 50 um. The placement script now repeats those 164
nets itself along the corridor, a `buf_8` every 280 um with each bit at its own height and at one of eight
phases of the spacing, and the worst corridor tile went from 85% to 70% at placement. Repeaters in the gaps
with the nets held against the repairs were tried first and dropped, because the global router still ran
the held nets through the corridor on met1 to met3, where they broke the slew limit and no repair could
reach them (runs/r22). On the copy ahead of r22 the first routed repair round then routed clean in 9
passes (47 minutes), and four more rounds followed. The fourth round, a timing round, left three antenna
nets that stopped the finish stage, so the stage now ends with up to two rounds that repair only antennas.
The next item is a `make signoff` from a clean clone that reaches the top's sign-off, which takes about
five hours at 8 threads.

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
