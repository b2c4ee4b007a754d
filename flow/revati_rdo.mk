# Top level settings

# Design
export DESIGN = revati_rdo
export SDC_FILE ?= constraints/revati_rdo_func.sdc
export CLOCK_PORT = clk
export CLOCK_PERIOD = 13.333

# Last stage that make all reaches
FINAL_STAGE = place

# Synthesis, with the partition and the bin SRAM as black boxes
export MACROS = sky130_sram_2kbyte_1rw1r_32x512_8
export SYNTH_BLACKBOXES = rdo_quadrant
# The partition's parameter and generate variable, which the RTL reader attaches to its instances
export SYNTH_BLACKBOX_PARAMETERS = FIFO_DEPTH group
export SYNTH_KEEP_MODULES =

# Partition views from the routed partition
export PARTITIONS = rdo_quadrant

# Every script of the level counts in the stamps, since the floorplan sources
# the macro, pin and region scripts and placement the report
LEVEL_SCRIPTS = $(wildcard flow/revati_rdo/*.tcl)

# Floorplan: partitions in a row along the top edge, SRAMs below
export FLOORPLAN_TCL = flow/revati_rdo/floorplan.tcl
# The second stage of the configuration ring's reset synchronizer takes the
# name of the net it drives, so the stages are also found by structure
export SCAN_EXCLUDE_RESET_SYNCHRONIZERS = 1
# The plan check scales the floorplan's cells by the partition's measured
# growth to routing, until the top has a routed figure of its own
export CELL_AREA_GROWTH = 1.25
# Width added to the middle gap, taken in halves from the gaps beside it. At
# 225.9 um the gap's mouth overflowed 589 to 754 times at global route once
# the late-trailer mend had grown the merge by 441 cells; at 305.9 um it
# routed globally with none (runs/r25).
export MIDDLE_GAP_WIDENING = 80
FLOORPLAN_SETTINGS = CLOCK_PORT TAP_CELL TAP_DISTANCE PLACE_SITE SCAN_EXCLUDE SCAN_ENABLE_PORT \
  MIDDLE_GAP_WIDENING

# Routing views of the partitions and SRAMs, whose met4 obstructions become
# routing blockages of the top, so that met5 stays open over them
export ROUTING_VIEW_LAYER = met4

# Power grid: met4 spines in the channels, met5 over the partitions
export PDN_TCL = flow/revati_rdo/pdn.tcl
# At 10 um the spines left the top grid about 1% of drop with 12 mW in each
# partition and 8 mW in each SRAM
export SPINE_WIDTH = 10.0
# The rails join the spines through four columns of vias. Stacks as wide as
# the spines took 52 of the 123 met2 tracks in each gap, where the nets across
# the SRAM row run (runs/r10).
export SPINE_VIA_COLUMNS = 4
PDN_SETTINGS = TAP_CELL SPINE_WIDTH SPINE_VIA_COLUMNS

# Placement and routing on met1 to met5
# The density is given outright, because the core's utilization counts the
# partitions and SRAMs. Legalizing the strips moves cells far along them. A
# target of 0.50 did not ease the mouth of the middle gap (runs/r25).
export SIGNAL_LAYERS = met1-met5
export CLOCK_LAYERS = met3-met5
export PLACE_DENSITY = 0.55
# One site of padding on each side of every cell. Without it the merge's
# logic, the readers' queues and the repair buffers packed the bottom of the
# middle gap and the corridor under it to over 90%, and detailed routing
# stalled there at several hundred shorts on met1 and met2 (runs/r15).
export PLACE_PAD_SITES = 1
export REPAIR_MARGIN_PCT = 10
# Repair buffers long nets with the two largest sizes and up. With the
# smallest, slew repair strung buffers 30 to 40 um apart along nets of a
# millimetre or more, and timing repair only resized them (runs/r12).
export REPAIR_DONT_USE_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
export DETAIL_PLACE_MAX_DISPLACEMENT = 1500 1000
export FANOUT_TREE_PORTS = scan_en
export FANOUT_TREE_NETS = clk_rst_n ring_rst_sync_n
# Nets of 48 loads or more across 250 um or more get a fanout tree. With
# 100 loads across 1,000 um, repair buffered a 58-load select across 300 um
# as a chain of 17 buffers in series, 5.6 ns (runs/r15).
export FANOUT_TREE_MIN_LOADS = 48
export FANOUT_TREE_MIN_SPAN = 250
export PLACE_REPORT_TCL = flow/revati_rdo/place_report.tcl
# The merge, the timebase and the chain's port registers stand in the middle
# gap, so that the merge's select reaches the output registers in the same
# gap and the header compare starts there. The ports' budgets of 6.7 ns then
# carry the wires between those registers and the left and right edges.
# Placed freely, the output registers went to the right edge, and the
# select's path crossed half the die in 20 to 30 repeaters (runs/r13).
export PLACE_ANCHOR_TCL = flow/revati_rdo/anchor.tcl
export MIDDLE_GAP_REGISTERS = u_merge.* u_timebase.* u_chain_io.* direct_* bypass_* \
  chain_out_* byp_out_* slot_end* ts\[* header_* flush* accepting* segment_id* chain_head* \
  chain_bypass* u_bin_writer*.write_bin* u_bin_writer*.write_boundary* u_bin_writer*.closing_bin* \
  u_bin_reader*.read_bin*
# The chain's port nets between the middle gap and the left and right edges
# get repeaters along the corridor at about the repair's spacing for buf_8 on
# the placement estimate (300 um), each bit at its own height and phase
export PORT_REPEATER_TCL = flow/revati_rdo/port_repeaters.tcl
export PORT_REPEATER_CELL = sky130_fd_sc_hd__buf_8
export PORT_REPEATER_MIN_SPAN = 1000
export PORT_REPEATER_LOAD_SPREAD = 200
export PORT_REPEATER_SPACING = 280
export PORT_REPEATER_PHASES = 8
PLACE_SETTINGS = REPAIR_DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS PLACE_PAD_SITES REPAIR_MARGIN_PCT SCAN_CHAINS \
  TIE_CELL SIGNAL_WIRE_LAYERS CLOCK_WIRE_LAYERS FANOUT_TREE_PORTS SETUP_MARGIN \
  FANOUT_TREE_MIN_LOADS FANOUT_TREE_MIN_SPAN \
  FANOUT_TREE_LEAF FANOUT_TREE_BRANCH FANOUT_TREE_BUFFER PORT_BUFFER_CELL HOLD_BUFFER_CELLS

# Scan: four chains on the main clock, one on the ring clock
export SCAN_CHAINS = clk 4 32 ring_clk 1 36

# Clock tree
# The partitions' clock pins take the macro tree, which leads them by the
# partitions' own insertion delay. The top's registers hang on a trunk along
# the corridor with a tap in each quarter of the width, and the SRAM clock
# pins on the register tree, so that they see the clock with the top's
# registers. The tree script then reworks the tree for slew and skew.
export CTS_LEVEL_TCL = flow/revati_rdo_clock_tree.tcl
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Limit the clock slew at the slow corner on placement wires to the SDC's
# 0.5 ns less a margin, and at the registers' clock pins to about 0.21 ns,
# which is sign-off's 150 ps at the typical corner
export CTS_MAX_SLEW = 0.45
export CTS_MAX_REGISTER_SLEW = 0.21
# Longest run in um between the repeaters of a trunk along the corridor
export CTS_TRUNK_REPEATER_DISTANCE = 600
# Distance in um beyond which a register moves to a nearer leaf buffer
export CTS_LEAF_REACH = 100
# The partitions' own trees spread their flip-flops over about 0.44 ns, so a
# tighter window for the top's sinks only adds buffers and insertion delay
export CTS_SKEW_WINDOW = 0.25
# Each round adds at most one buffer ahead of an early branch. Three rounds
# left the top's registers 1.23 ns apart on the 3 to 1 floorplan, and eight
# rounds 0.47 ns, with the latest arrival unchanged (runs/r13).
export CTS_SKEW_ROUNDS = 8
export HOLD_MARGIN = 0.1
export HOLD_MAX_BUFFER_PCT = 10
CTS_SETTINGS = REPAIR_DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_BUFFER \
  CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_DELAY_BUFFER CTS_SKEW_BUFFER CTS_SKEW_WINDOW CTS_SKEW_ROUNDS \
  CTS_MAX_SLEW CTS_MAX_REGISTER_SLEW CTS_LEAF_REACH CTS_TRUNK_REPEATER_DISTANCE CLOCK_PORT TIE_CELL \
  REPAIR_MARGIN_PCT \
  SETUP_MARGIN HOLD_MARGIN HOLD_MAX_BUFFER_PCT SIGNAL_WIRE_LAYERS CLOCK_WIRE_LAYERS

# Routing: smaller track margins than the partition's 0.45 and 0.35 on met1
# and met2, since the top's cells fill about a third of its rows and need
# less room for pin access, little on met4, which holds no cell pins, and
# none on met5 (runs/r07, r09 and r10)
export ROUTING_LAYER_ADJUSTMENTS = met1 0.3 met2 0.2 met3 0.1 met4 0.05 met5 0
# Global routing leaves about 600 overflows where the nets between the write
# strip and the corridor cross the SRAM row beside the middle gap, and the
# detailed router, which sees every track, resolves them (runs/r10)
export GRT_ALLOW_CONGESTION = 1
# Signal nets across the SRAM row took detours of up to 3 mm round the full
# gaps, and the worst paths, long enable and reset nets on chains of
# repeaters, lost up to 3 ns there (runs/r10). The nets of the worst tenth
# of the paths take precedence in the congestion iterations.
export GRT_CRITICAL_NETS_PCT = 10
# Buffers beside the small gates at the ends of long nets. Beyond 2,000 um
# of distance per um2 of gate, a run on met3 or met4 needs more than four
# diodes, and the nets that two repair rounds left were all beyond 3,000
# (runs/r13).
export ANTENNA_BUFFER_RATIO = 2000
# Antenna repair at the top takes no ratio margin. With 30% the first round
# put 1,542 diodes into the middle gap and the router stalled at 286
# violations; with none it put 1,061, routed clean and left 54 nets of 329,
# and a second round left 29 (runs/r13).
export ANTENNA_RATIO_MARGIN = 0
# The router's passes end at 30, and the retry then routes the nets of the
# violations left from scratch. On the widened middle gap the first route
# stood at 3 violations after 28 passes and at 1 from pass 43 on, while each
# third pass (stubborn tiles) grew from 15 to over 25 minutes (runs/r28).
export DETAIL_ROUTE_ITERATIONS = 30
export ANTENNA_ROUTE_ROUNDS = 3
# Each routed repair round repairs either the antennas that the last route
# left or, with none left, timing, so rounds come in pairs. In r24 two of the
# four rounds sized up slew drivers, and the worst slew still fell from 1.24
# to 0.76 and then 0.39 of its limit over (runs/r23).
export ECO_ROUNDS = 6
# Rounds after those that repair only the antennas that the last route broke.
# The fourth round of a copy of r22 was a timing round, and its route left
# three antenna nets, which stopped the finish stage (runs/r22).
export ECO_ANTENNA_ROUNDS = 2
# Each timing round sizes up the drivers of the nets that miss their slew
# limit on the extracted wires, in place of the slew repair on estimates
export ECO_SLEW_UPSIZE = 1
# and buffers the nets whose drivers are already at their strongest
export ECO_SLEW_BUFFER = sky130_fd_sc_hd__buf_8
# The first routed timing round balances the register tree again on the
# extracted wires, with the tree script's window and skew buffers
export ECO_CLOCK_TCL = flow/revati_rdo/eco_clock.tcl
# The routed repair rounds route the nets that they change with 30
# congestion iterations and no overflow. With two iterations and overflow
# allowed, the global router ran such nets on met4 through the SRAMs'
# blockages, and the detailed router then jogged them on met5 onto the supply
# strap at the SRAM row's bottom edge, which dropped the round.
export ECO_CONGESTION_ITERATIONS = 30
# One repair round on the global routes. Left to the routed database, the
# repair of 383 slew and 14 capacitance misses and 95 hold buffers rerouted
# 1,145 nets, and the incremental detailed route did not converge in 64
# passes (runs/r15).
export GRT_REPAIR_ROUNDS = 1
# Each net that the repair changes is routed again at once. With the default
# 50 congestion iterations through the overflow left, the round ran for 25
# minutes and then stopped with GRT-0232, since the incremental routes did
# not allow congestion (runs/r16).
export GRT_REPAIR_CONGESTION_ITERATIONS = 2
ROUTE_SETTINGS = REPAIR_DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS ROUTING_LAYER_ADJUSTMENTS TIE_CELL GRT_REPAIR_ROUNDS \
  ANTENNA_RATIO_MARGIN DETAIL_ROUTE_ITERATIONS ANTENNA_ROUTE_ROUNDS REPAIR_MARGIN_PCT \
  SETUP_MARGIN HOLD_MARGIN HOLD_MAX_BUFFER_PCT SIGNAL_WIRE_LAYERS CLOCK_WIRE_LAYERS
