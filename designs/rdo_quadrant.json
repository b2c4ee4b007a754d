{
  "top": "rdo_quadrant",
  "files": [
    "rtl/rdo_clock_gate.v",
    "rtl/rdo_group_fifo.v",
    "rtl/rdo_group_arbiter.v",
    "rtl/rdo_quadrant.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "revati_rdo_tb",
    "files": [
      "rtl/rdo_sync.v",
      "rtl/rdo_reset_sync.v",
      "rtl/rdo_timebase.v",
      "rtl/rdo_bin_ram.v",
      "rtl/rdo_bin_writer.v",
      "rtl/rdo_bin_reader.v",
      "rtl/rdo_merge.v",
      "rtl/rdo_chain_io.v",
      "rtl/rdo_config_ring.v",
      "rtl/rdo_config_regs.v",
      "rtl/revati_rdo.v",
      "tb/revati_rdo_tb.sv"
    ],
    "instance": "dut.u_quadrant0",
    "inc": [],
    "data": ["tests/cases/model_stimulus.hex", "tests/cases/model_expected.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=burst", "+test=latency", "+test=cluster", "+test=dead_neighbour", "+test=resets",
                 "+test=lost_trailer", "+test=overrun", "+test=ring", "+test=model", "+test=fifo",
                 "+test=reset_bypass"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdo_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/rdo_quadrant.mk", "sdc": ["constraints/rdo_quadrant_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
