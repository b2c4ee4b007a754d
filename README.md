# Revati-RDO

Revati-RDO is the segment readout aggregator of a stitched pixel sensor. One copy sits in the periphery of
each of the sensor's twelve segments. It takes hits from 128 column-group ports, packs neighbouring hits
into 32-bit hit words, sorts them into 256-cycle timestamp bins in four 512 x 32 SRAMs, and merges them
into the daisy chain that runs through the segments to the readout end, at one word per cycle (2.4 Gb/s).
An 8-bit register ring on its own clock holds the configuration. The block is built in sky130hd at
75 MHz as four copies of one hardened quadrant partition (`rdo_quadrant`) and a top level (`revati_rdo`).

![Placed top level](runs/images/revati_rdo_place.png)

The placed top level: the four partitions (blank, top row) over the four SRAMs, with the top's logic in
the strips, the SRAM gaps and the corridor. Blue cells are flip-flops and green ones buffers.

The specification is in `doc/` (start with `doc/interface.rst` and `doc/plan.rst`). Run records are in
`runs/`, and open items with their figures in `signoff/pending`.

## Status

The design is **not signed off**. The figures below name the commit and the run that produced them. A
figure marked *estimate* rests on an unrouted database, ideal clocks or the SRAM's typical-only model.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sign-off, partition `rdo_quadrant` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/rdo_quadrant.toml --record`, commit cd41b07 ([r05](runs/r05_quadrant_closed.rst)) | closed |
| Sign-off, top `revati_rdo` | SIGNOFF PASS | not run: the top is placed with its clock tree, but not routed | | open |
| Setup at ss, 1.60 V, 100 C, 5% OCV, 13.333 ns | slack >= 0 | partition +0.820 ns (extracted); top -0.001 ns after its clock tree (*estimate*, placement wires) | r05; `make cts LEVEL=revati_rdo`, commit 1f65663 | partition closed, top open |
| Hold at the fast corner | slack >= 0 | partition +0.080 ns; top +0.103 ns after its tree (*estimate*) | r05; commit 1f65663 | partition closed, top open |
| Placed timing at the slow corner | within 5% of the period (-0.67 ns) | partition +1.40 ns; top -0.173 ns | `make place`, commits cd41b07 and 1f65663 | met |
| Chain throughput | 2.4 Gb/s | 2.4001 Gb/s | bench `+test=workload`, commit 35db900 | closed |
| Chain latency | 4 cycles | 4 (2 without bypass) | bench, largest over all runs | closed |
| First local word after the upstream trailer | 5 cycles | 4 (2 without bypass) | bench | closed |
| Burst of 32 x FIFO_DEPTH hits, hits lost | 0 | 0 | bench `+test=burst` | closed |
| Clock insertion, flop and SRAM pins, both levels | 6.0 ns | 4.51 ns at ss (*estimate*: partition view plus top tree on placement wires); partition alone 2.79 ns | `make cts LEVEL=revati_rdo` ([r08](runs/r08_top_cts_grt.rst)), commit 1f65663 | open until routed and timed flat |
| Clock skew, whole domain | 0.7 ns | 0.51 ns at ss (*estimate*, as above); partition alone 0.44 ns | same | open until routed and timed flat |
| Hold buffers | under 8% of cell area | partition 2.0%; top 88 buffers after its tree | `scripts/own_targets.tcl` on the partition, commit cd41b07 | closed in the partition |
| Utilization, partitions | 50% | 49.8% | partition sign-off | closed |
| Utilization, top's free area | 45% | 31.5% without channels; 6.6% to 63.1% by region | `make place LEVEL=revati_rdo`, commit 1f65663 | open |
| Channels between partitions | at most 40 um | 39.56 um | top floorplan | met |
| Static IR drop, both levels added | 3% per rail | partition 0.03%; top not run (grid estimate 1.14%) | partition sign-off | open (top) |
| Partition cells (estimate 16,000) | FIFO_DEPTH 4 to 12 | 16,531 at FIFO_DEPTH 4 | synthesis ([r01](runs/r01_fifo_depth.rst)) | set |
| Top's own cells (estimate 14,000) | | 12,121 | synthesis | recorded |
| Outline, about 3 to 1 | 3 to 1 | 2,998 x 1,355 um, 2.2 to 1 | top floorplan on the routed partition (`doc/plan.rst`, Main sizes) | open |
| Top global route | no overflow | 33,444 after the clock tree (31,531 at placement) | [r08](runs/r08_top_cts_grt.rst), [r07](runs/r07_top_congestion.rst) | open |
| Scan shift, partition | every chain flushes | 8 chains of 677 to 678 flops flush intact | `scripts/own_scan_sim.py rdo_quadrant`, commit cd41b07 | closed in the partition |
| Four-state simulation | no unknown control output after reset | 0 unknown samples of 4,752 | `scripts/own_xprop.py` in CI | closed |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20; partition 28/30 and 19/20 | `signoff --only mutants` | closed |
| Coverage | 90% lines and branches | top 99.6% and 98.4%; partition 100% and 100% | `signoff --only coverage` | measured; the RTL is not frozen yet |

Five mutants survive the bench: partition 3 and 98 (`active` stuck at 1), 15 (`pending_valid` never
reset), and top 6 (an entry's clock gate on the inverted clock) and 26 (`bin_age < 4` read as `< 5`).
Each changes nothing that an input allowed by the specification can reach at the top's ports: the top's
accepting term masks the partition's first cycle after reset, the partition's reset always spans a
clock edge, entries are never read at the edge where they are written, and a word is judged at most
two frames after its bin opened. No test catches them, and they are listed here as known weaknesses of
the bench.

## RTL freeze

The RTL is frozen at commit 4ce9e5a, the last RTL change, which the top's placement reports called for
(runs/r09). From then on an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. CI checks the coverage from the freeze on.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): sign-off's lock, design, bench, mutant and coverage checks, the partition through placement with the plan check, and `signoff --early` on both levels |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` with `LEVEL=rdo_quadrant` or `LEVEL=revati_rdo` | One stage of the flow, with a database saved after each |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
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
