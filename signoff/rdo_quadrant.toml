include = "signoff/rdo_quadrant.limits.toml"
design = "designs/rdo_quadrant.json"

[files]
synth = "build/rdo_quadrant/1_synth.v"
odb = "build/rdo_quadrant/6_final.odb"
gds = "build/rdo_quadrant/6_final.gds"

# The top's bin SRAM, for the top-level bench that tests the partition where it stands
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The partition at its own ports, where the top's accepting term does not cover its reset
[[extra_bench]]
top = "rdo_quadrant_tb"
files = ["tb/rdo_quadrant_tb.sv"]
plusargs = ["+test=traffic", "+test=resets"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdo_quadrant_func.sdc"]
vars = { scan_enable_case = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/rdo_quadrant_shift.sdc"]

# Port budgets, derived from the top's
# Column ports: the top's 4.7 ns plus 0.8 ns for its column-port buffer and wire
[[timing.port]]
name = ["col_valid", "col_addr"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["col_ready"]
output_ns = [0.0, 5.5]

# Hit words: the top's wire to its bin writer's input register
[[timing.port]]
name = ["hit_valid", "hit_word", "hit_bin"]
output_ns = [0.0, 2.5]

# Timestamp, masks and reset: launched by top registers, the timestamp from the
# timebase in the middle gap up to 1.8 mm away, the reset through its buffer tree
[[timing.port]]
name = ["ts"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["col_mask"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 7.5]

# Scan ports: the top's half period plus 2 ns of the top's wire at 25 MHz
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Drivers and loads
[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
