{
  "top": "pimc_lane",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/c0/pimc_sram_64x28.sv",
    "rtl/pimc_sine_table.sv",
    "rtl/c0/pimc_basis.sv",
    "rtl/c0/pimc_lattice_product.sv",
    "rtl/c0/pimc_lattice_cmul.sv",
    "rtl/c0/pimc_lattice_rmul.sv",
    "rtl/c0/pimc_lattice.sv",
    "rtl/c0/pimc_delay_line.sv",
    "rtl/c0/pimc_nlms_engine.sv",
    "rtl/c0/pimc_nlms.sv",
    "rtl/c0/pimc_lane_out.sv",
    "rtl/c0/pimc_ring_node.sv",
    "rtl/c0/pimc_lane.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "rtl/pimc_sync.sv",
      "rtl/c0/pimc_sram_256x32.sv",
      "rtl/pimc_reset.sv",
      "rtl/pimc_tx_align.sv",
      "rtl/pimc_cfg.sv",
      "rtl/pimc_ring_master.sv",
      "rtl/pimc_rx_io.sv",
      "rtl/pimc_power_meter.sv",
      "rtl/pimc_top.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/c0/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=build/c0/cases",
      "+test=align +cases=build/c0/cases",
      "+test=taps +cases=build/c0/cases",
      "+test=reset +cases=build/c0/cases",
      "+test=phase +cases=build/c0/cases",
      "+test=fullscale +cases=build/c0/cases",
      "+test=status +cases=build/c0/cases",
      "+test=config +cases=build/c0/cases",
      "+test=clip +cases=build/c0/cases",
      "+test=missing +cases=build/c0/cases",
      "+test=registers +cases=build/c0/cases",
      "+test=startup +cases=build/c0/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_lane_c0/config.mk",
    "sdc": [
      "flow/sdc/pimc_lane_func.sdc"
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
