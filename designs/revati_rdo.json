{
  "top": "revati_rdo",
  "files": [
    "rtl/rdo_sync.v",
    "rtl/rdo_reset_sync.v",
    "rtl/rdo_clock_gate.v",
    "rtl/rdo_group_fifo.v",
    "rtl/rdo_group_arbiter.v",
    "rtl/rdo_quadrant.v",
    "rtl/rdo_timebase.v",
    "rtl/rdo_bin_ram.v",
    "rtl/rdo_bin_writer.v",
    "rtl/rdo_bin_reader.v",
    "rtl/rdo_merge.v",
    "rtl/rdo_chain_io.v",
    "rtl/rdo_config_ring.v",
    "rtl/rdo_config_regs.v",
    "rtl/revati_rdo.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "revati_rdo_tb",
    "files": ["tb/revati_rdo_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_stimulus.hex", "tests/cases/model_expected.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=burst", "+test=latency", "+test=cluster", "+test=dead_neighbour", "+test=resets",
                 "+test=lost_trailer", "+test=overrun", "+test=ring", "+test=model", "+test=fifo",
                 "+test=reset_bypass"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdo_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "rdo_quadrant"],
  "platform": "sky130hd",
  "flow": {"config": "flow/revati_rdo.mk", "sdc": ["constraints/revati_rdo_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
