{
  "top": "pimc_top",
  "files": [
    "build/b1/rtl/pimc_pkg.sv",
    "build/b1/rtl/pimc_sync.sv",
    "build/b1/rtl/pimc_clock_gate.sv",
    "build/b1/rtl/pimc_sram_64x28.sv",
    "build/b1/rtl/pimc_sram_256x32.sv",
    "build/b1/rtl/pimc_sine_table.sv",
    "build/b1/rtl/pimc_basis.sv",
    "build/b1/rtl/pimc_lattice_product.sv",
    "build/b1/rtl/pimc_lattice_cmul.sv",
    "build/b1/rtl/pimc_lattice_rmul.sv",
    "build/b1/rtl/pimc_lattice.sv",
    "build/b1/rtl/pimc_delay_line.sv",
    "build/b1/rtl/pimc_nlms_engine.sv",
    "build/b1/rtl/pimc_nlms.sv",
    "build/b1/rtl/pimc_lane_out.sv",
    "build/b1/rtl/pimc_ring_node.sv",
    "build/b1/rtl/pimc_lane.sv",
    "build/b1/rtl/pimc_reset.sv",
    "build/b1/rtl/pimc_tx_align.sv",
    "build/b1/rtl/pimc_cfg.sv",
    "build/b1/rtl/pimc_ring_master.sv",
    "build/b1/rtl/pimc_rx_io.sv",
    "build/b1/rtl/pimc_power_meter.sv",
    "build/b1/rtl/pimc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b1/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/b1/cases",
      "+test=align +cases=build/b1/cases",
      "+test=taps +cases=build/b1/cases",
      "+test=reset +cases=build/b1/cases",
      "+test=phase +cases=build/b1/cases",
      "+test=fullscale +cases=build/b1/cases",
      "+test=status +cases=build/b1/cases",
      "+test=config +cases=build/b1/cases",
      "+test=clip +cases=build/b1/cases",
      "+test=missing +cases=build/b1/cases",
      "+test=registers +cases=build/b1/cases",
      "+test=startup +cases=build/b1/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "pimc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_top/config.mk",
    "sdc": [
      "flow/sdc/pimc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
