include = "signoff/revati_rdo.limits.toml"
design = "designs/revati_rdo.json"

# The top is four partitions, four SRAMs and about 80,000 cells flat
patience = 4

[vars]
quadrant_views = "build/rdo_quadrant/views"

[files]
synth = "build/revati_rdo/1_synth.v"
odb = "build/revati_rdo/6_final.odb"
gds = "build/revati_rdo/6_final.gds"

# Supply from the backbone along the bottom edge, at the foot of each met4 spine
# The power grid script lists these points in its reports (power_sources.txt).
[power]
sources.VPWR = [["met4", 25.55, 1.00], ["met4", 934.51, 1.00], ["met4", 1843.47, 1.00], ["met4", 2752.43, 1.00], ["met4", 3661.39, 1.00]]
sources.VGND = [["met4", 13.55, 1.00], ["met4", 922.51, 1.00], ["met4", 1831.47, 1.00], ["met4", 2740.43, 1.00], ["met4", 3649.39, 1.00]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/revati_rdo_func.sdc"]
vars = { scan_enable_case = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/revati_rdo_shift.sdc"]

# Macros
# The SRAM's LEF is the flow's run-time copy, which gives its inputs a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/revati_rdo/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The partition's views come from its own build, one session a corner; -D quadrant_views=FOLDER
# points an early run at views written from an unrouted partition
[[macro]]
name = "rdo_quadrant"
lef = "$quadrant_views/rdo_quadrant.lef"
gds = "build/rdo_quadrant/6_final.gds"
lib = { slow = "$quadrant_views/rdo_quadrant_ss_100C_1v60.lib", typical = "$quadrant_views/rdo_quadrant_tt_025C_1v80.lib", fast = "$quadrant_views/rdo_quadrant_ff_n40C_1v95.lib" }

# SRAM pins whose 0.04 ns transition limit no cell meets
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the kit's SRAM view asks 0.04 ns on its address and mask pins, below any cell's edge; the SDC holds them to 0.5 ns like its other pins"

# Shift mode: every port takes half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in functional mode: half the period of the chain's clock
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["config_request"]
reason = "the ring's request enters clk through the two flops of u_config_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge"]
reason = "the acknowledge enters ring_clk through the two flops of u_config_ring.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["hold_config"]
reason = "the holding register is stable while a request is open, and clk captures it only when the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_clk.stage2_n"]
reason = "the clk domain's synchronized reset is caught in ring_clk by the reset synchronizer u_config_ring.u_reset_sync_clk_domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_ring.stage2_n"]
reason = "the ring domain's synchronized reset is caught in clk by the reset synchronizer u_config_regs.u_reset_sync_ring_domain"

# Asynchronous resets, each into its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by u_reset_sync_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by u_reset_sync_ring"
