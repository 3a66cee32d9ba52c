{
  "top": "mtd_top",
  "files": [
    "rtl/mtd_clock_gate.sv",
    "rtl/mtd_sync.sv",
    "rtl/mtd_reset_sync.sv",
    "rtl/mtd_sram_256x48.sv",
    "rtl/mtd_sram_256x64.sv",
    "rtl/mtd_sram_64x64.sv",
    "rtl/mtd_branch_metric.sv",
    "rtl/mtd_acs.sv",
    "rtl/mtd_traceback.sv",
    "rtl/mtd_reversal.sv",
    "rtl/mtd_sample_buffer.sv",
    "rtl/mtd_engine_control.sv",
    "rtl/mtd_engine.sv",
    "rtl/mtd_ingest.sv",
    "rtl/mtd_output.sv",
    "rtl/mtd_regbank.sv",
    "rtl/mtd_reg_bridge.sv",
    "rtl/mtd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtd_tb",
    "files": [
      "tb/mtd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_core +seed=13",
      "+test=reset_reg +seed=4",
      "+test=reset_both +seed=5",
      "+test=r1 +seed=6",
      "+test=r2 +seed=7",
      "+test=r3 +seed=8",
      "+test=r4 +seed=9",
      "+test=stalls +seed=10",
      "+test=short +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decided_bits_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
