{
  "top": "lory_bfd",
  "files": [
    "build/mend/src/rtl/lory_sync.sv",
    "build/mend/src/rtl/lory_clock_gate.sv",
    "build/mend/src/rtl/lory_sram_256x64.sv",
    "build/mend/src/rtl/lory_sram_256x32.sv",
    "build/mend/src/rtl/lory_sram_64x28.sv",
    "build/mend/src/rtl/lory_sram_32x46.sv",
    "build/mend/src/rtl/lory_sram_128x64.sv",
    "build/mend/src/rtl/lory_gold.sv",
    "build/mend/src/rtl/lory_ingress.sv",
    "build/mend/src/rtl/lory_pilot_buffer.sv",
    "build/mend/src/rtl/lory_product_sum.sv",
    "build/mend/src/rtl/lory_csa_tree.sv",
    "build/mend/src/rtl/lory_square_pair.sv",
    "build/mend/src/rtl/lory_est_lane.sv",
    "build/mend/src/rtl/lory_estimator.sv",
    "build/mend/src/rtl/lory_front.sv",
    "build/mend/src/rtl/lory_log2.sv",
    "build/mend/src/rtl/lory_eesm.sv",
    "build/mend/src/rtl/lory_ctrl.sv",
    "build/mend/src/rtl/lory_report.sv",
    "build/mend/src/rtl/lory_ahb_slave.sv",
    "build/mend/src/rtl/lory_regs.sv",
    "build/mend/src/rtl/lory_bfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lory_bfd_tb",
    "files": [
      "build/mend/src/tb/sram/fakeram_256x64.v",
      "build/mend/src/tb/sram/fakeram7_256x32.v",
      "build/mend/src/tb/sram/fakeram7_64x28.v",
      "build/mend/src/tb/sram/fakeram_32x46.v",
      "build/mend/src/tb/sram/fakeram7_128x64.v",
      "build/mend/src/tb/lory_bfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=registers",
      "+test=backpressure",
      "+test=errors",
      "+test=mend_failure",
      "+test=mend_ranking",
      "+test=reset_core",
      "+test=mend_reset_fabric",
      "+test=reset_both",
      "+test=mend_hazards +results_fill=00000001853f0d4a"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mend/src/model/lory_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mend/setup.tcl",
    "sdc": [
      "constraints/lory_bfd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
